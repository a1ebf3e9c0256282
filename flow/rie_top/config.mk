# Top synthesis settings

include $(dir $(lastword $(MAKEFILE_LIST)))../common/platform.mk

export DESIGN_NAME = rie_top
export DESIGN_NICKNAME = rie_top

# Sources from the design description
# The lane's own sources stay out. rie_lane is a hardened macro here, so
# synthesis sees it only as a black-box cell from its Liberty view.
DESIGN_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('$(PROJECT_ROOT)/designs/rie_top.json'))['files']))")
export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/,$(filter-out rtl/lane/%,$(DESIGN_FILES)))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_ROOT)/flow/rie_top/func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 8474

# Lane views
LANE_VIEWS ?= $(PROJECT_ROOT)/build/views/rie_lane
export LANE_LEF = $(LANE_VIEWS)/rie_lane.lef
export LANE_SLOW_LIB = $(LANE_VIEWS)/rie_lane_slow.lib
export LANE_FAST_LIB = $(LANE_VIEWS)/rie_lane_fast.lib

# Macro views
export ADDITIONAL_LEFS = $(SRAM_LEF) $(LANE_LEF)
export ADDITIONAL_GDS = $(SRAM_GDS)
export ADDITIONAL_LIBS = $(SRAM_SLOW_LIB) $(LANE_SLOW_LIB)

# Timing corners, both macros included
export SLOW_LIB_FILES += $(LANE_SLOW_LIB)
export FAST_LIB_FILES += $(LANE_FAST_LIB)

# Map for the slow corner, where the clock is specified
export LIB_FILES = $(SLOW_LIB_FILES)

# Synthesis
# Keep the units as modules, so that paths and areas can be read by unit.
export SYNTH_HIERARCHICAL = 1
# Map with the area script, whose mapping is faster here than the speed script's.
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1

# Threads
export NUM_CORES = 4
