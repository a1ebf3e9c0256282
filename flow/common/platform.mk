# Run-time platform and SRAM views

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export PROJECT_ROOT

# Platform built by scripts/kit_setup.py
export PLATFORM = ihp-sg13g2
export PLATFORM_DIR = $(PROJECT_ROOT)/build/platform/ihp-sg13g2

# SRAM views
SRAM = RM_IHPSG13_1P_512x32_c2_bm_bist
export SRAM_LEF = $(PLATFORM_DIR)/lef/$(SRAM).lef
export SRAM_GDS = $(PLATFORM_DIR)/gds/$(SRAM).gds
export SRAM_SLOW_LIB = $(PLATFORM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
export SRAM_TYP_LIB = $(PLATFORM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib
export SRAM_FAST_LIB = $(PLATFORM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib

# SRAM cells that have no layout of their own
# The SRAM's GDS leaves its bit-cell kit's corner, edge and tap cells empty, so
# the GDS merge is told to accept them, as the flow's platform does.
GDS_ALLOW_EMPTY := RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

# Timing corners, macros included
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_SLOW_LIB)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(SRAM_FAST_LIB)
export TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(SRAM_TYP_LIB)

# Threads
export NUM_CORES = 8
