# Huffman decoder unit flow

UNIT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
UNIT_ROOT := $(abspath $(UNIT_DIR)/../../..)

export PLATFORM = ihp-sg13g2
export DESIGN_NAME = huffman_unit
export DESIGN_NICKNAME = huffman_unit
export WORK_HOME = $(UNIT_ROOT)/build/unit_huffman
export NUM_CORES = 4

# Sources
export VERILOG_FILES = $(UNIT_ROOT)/rtl/common/rie_clock_gate.sv \
                       $(UNIT_ROOT)/rtl/lane/lane_regs.sv \
                       $(UNIT_ROOT)/rtl/lane/lane_link_rx.sv \
                       $(UNIT_ROOT)/rtl/lane/lane_record.sv \
                       $(UNIT_ROOT)/rtl/lane/lane_aligner.sv \
                       $(UNIT_ROOT)/rtl/lane/lane_huffman.sv \
                       $(UNIT_DIR)/huffman_unit.sv
export SDC_FILE = $(UNIT_DIR)/huffman_unit.sdc

# Map at the slow corner, where the loop must close
export LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
# Map for a shorter period, so that the mapper keeps the loop's logic shallow
# and leaves room for the wires that placement adds.
export ABC_CLOCK_PERIOD_IN_PS = 5000

# Synthesis
# Keep out the complex gates that the kit has in one drive strength only.
# Placed on a long net, such a gate can only be buffered behind, which
# setup repair does not do, and they cost the loop over a nanosecond.
export DONT_USE_CELLS = sg13g2_a221oi_1 sg13g2_a22oi_1 sg13g2_mux4_1 \
                        sg13g2_nand3_1 sg13g2_nand3b_1 sg13g2_nand4_1 \
                        sg13g2_o21ai_1
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
# The area script maps for delay and gives faster logic here than the speed script.
export ABC_AREA = 1

# Floorplan
export CORE_UTILIZATION = 52
# Remove the buffer chains that the mapper builds on wide fanouts, so that
# placement repair builds trees in their place.
export REMOVE_ABC_BUFFERS = 1
export POST_FLOORPLAN_TCL = $(UNIT_DIR)/scan.tcl

# Placement
export GPL_TIMING_DRIVEN = 1
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(UNIT_DIR)/remove_chains.tcl
