# Top synthesis settings with the lane as a black box from its RTL
# CI uses this netlist for the early sign-off of the top's constraints, which
# needs no view of the lane.

include $(dir $(lastword $(MAKEFILE_LIST)))../common/platform.mk

export DESIGN_NAME = rie_top
export DESIGN_NICKNAME = rie_top_rtl

# Sources from the design description, the lane's included for its ports
DESIGN_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('$(PROJECT_ROOT)/designs/rie_top.json'))['files']))")
export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/,$(DESIGN_FILES))
export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES = rie_lane
export SDC_FILE = $(PROJECT_ROOT)/flow/rie_top/func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 8474

# SRAM views
export ADDITIONAL_LEFS = $(SRAM_LEF)
export ADDITIONAL_GDS = $(SRAM_GDS)
export ADDITIONAL_LIBS = $(SRAM_SLOW_LIB)
export LIB_FILES = $(SLOW_LIB_FILES)

# Synthesis as in the top's flow
export SYNTH_HIERARCHICAL = 1
export ABC_AREA = 1
