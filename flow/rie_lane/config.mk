# Lane synthesis settings

include $(dir $(lastword $(MAKEFILE_LIST)))../common/platform.mk

export DESIGN_NAME = rie_lane
export DESIGN_NICKNAME = rie_lane

# Sources from the design description
DESIGN_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('$(PROJECT_ROOT)/designs/rie_lane.json'))['files']))")
export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/,$(DESIGN_FILES))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_ROOT)/flow/rie_lane/func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 8474

# SRAM views
export ADDITIONAL_LEFS = $(SRAM_LEF)
export ADDITIONAL_GDS = $(SRAM_GDS)
export ADDITIONAL_LIBS = $(SRAM_SLOW_LIB)

# Map for the slow corner, where the clock is specified
export LIB_FILES = $(SLOW_LIB_FILES)

# Synthesis
# Keep the units as modules, so that paths and areas can be read by unit.
export SYNTH_HIERARCHICAL = 1
# Map with the area script, which gives faster logic than the speed script on this kit.
export ABC_AREA = 1
# ORFS reads this only in its own floorplan step, so the lane's floorplan
# stage strips the buffers itself.
export REMOVE_ABC_BUFFERS = 1
