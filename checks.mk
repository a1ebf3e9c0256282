# Project checks

.PHONY: checks checks-test flat-timing clock-tree utilization hold-buffers current-density scan-shift reset-xcheck rebank

STA ?= sta
CHECKS := $(BUILD)/checks
CHECK_THREADS := 2
KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
TECH_LEF := $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_tech.lef

# Final databases and netlists from the flow
LANE_FINAL := $(LANE)/6_final
TOP_FINAL := $(TOP)/6_final

# Netlists, parasitics and supply currents from each level's sign-off run
LANE_SIGNOFF := $(BUILD)/signoff/rie_lane
TOP_SIGNOFF := $(BUILD)/signoff/rie_top
LANES := u_lane0 u_lane1 u_lane2 u_lane3
SPEF_NAME_slow := slow_1p08V_125C
SPEF_NAME_fast := fast_1p32V_m40C

checks: flat-timing clock-tree utilization hold-buffers current-density scan-shift reset-xcheck rebank

# Tests of the checks on hand-made inputs
checks-test:
	$(PYTHON) -m unittest discover -s tests/checks -v

# Flat timing, one session for each mode and corner
flat-timing:
	mkdir -p $(CHECKS)
	status=0; \
	for mode in func shift; do \
	  for corner in slow fast; do \
	    case $$corner in slow) spef=$(SPEF_NAME_slow) lib="$(SLOW_LIB_FILES)";; fast) spef=$(SPEF_NAME_fast) lib="$(FAST_LIB_FILES)";; esac; \
	    MODE=$$mode CORNER=$$corner LIBERTY="$$lib" TOP=rie_top LANES="$(LANES)" \
	      TOP_NETLIST=$(TOP_SIGNOFF)/layout/final.v LANE_NETLIST=$(LANE_SIGNOFF)/layout/final.v \
	      TOP_SPEF=$(TOP_SIGNOFF)/parasitics/$$spef.spef LANE_SPEF=$(LANE_SIGNOFF)/parasitics/$$spef.spef \
	      SDC=flow/rie_top/$$mode.sdc \
	      timeout 3600 $(STA) -no_init -threads $(CHECK_THREADS) -exit scripts/flat_timing.tcl \
	      > $(CHECKS)/flat_timing_$${mode}_$$corner.log 2>&1 || status=1; \
	    grep '^flat_timing:' $(CHECKS)/flat_timing_$${mode}_$$corner.log || status=1; \
	  done; \
	done; \
	exit $$status

# Insertion delay and skew across both levels at each corner, then the lane alone
clock-tree:
	mkdir -p $(CHECKS)
	status=0; \
	for corner in slow fast; do \
	  case $$corner in slow) spef=$(SPEF_NAME_slow) lib="$(SLOW_LIB_FILES)";; fast) spef=$(SPEF_NAME_fast) lib="$(FAST_LIB_FILES)";; esac; \
	  CORNER=$$corner LIBERTY="$$lib" TOP=rie_top LANES="$(LANES)" INSERTION_LIMIT=5.1 SKEW_LIMIT=0.7 LANE_PIN_LIMIT=3.1 \
	    TOP_NETLIST=$(TOP_SIGNOFF)/layout/final.v LANE_NETLIST=$(LANE_SIGNOFF)/layout/final.v \
	    TOP_SPEF=$(TOP_SIGNOFF)/parasitics/$$spef.spef LANE_SPEF=$(LANE_SIGNOFF)/parasitics/$$spef.spef \
	    SDC=flow/rie_top/func.sdc \
	    timeout 3600 $(STA) -no_init -threads $(CHECK_THREADS) -exit scripts/clock_tree.tcl > $(CHECKS)/clock_tree_top_$$corner.log 2>&1 || status=1; \
	  grep '^clock_tree:' $(CHECKS)/clock_tree_top_$$corner.log || status=1; \
	  CORNER=$$corner LIBERTY="$$lib" TOP=rie_lane INSERTION_LIMIT=2.0 SKEW_LIMIT=0.4 \
	    TOP_NETLIST=$(LANE_SIGNOFF)/layout/final.v TOP_SPEF=$(LANE_SIGNOFF)/parasitics/$$spef.spef \
	    SDC=flow/rie_lane/func.sdc \
	    timeout 1800 $(STA) -no_init -threads $(CHECK_THREADS) -exit scripts/clock_tree.tcl > $(CHECKS)/clock_tree_lane_$$corner.log 2>&1 || status=1; \
	  grep '^clock_tree:' $(CHECKS)/clock_tree_lane_$$corner.log || status=1; \
	done; \
	exit $$status

# Utilization at the floorplan and in the final layout
utilization:
	timeout 900 $(OPENROAD) -python -exit scripts/utilization.py rie_lane \
	  --floorplan $(LANE)/2_floorplan.odb --final $(LANE_FINAL).odb --target 52
	timeout 900 $(OPENROAD) -python -exit scripts/utilization.py rie_top \
	  --floorplan $(TOP)/2_floorplan.odb --final $(TOP_FINAL).odb

# Hold buffer area at each level
hold-buffers:
	timeout 900 $(OPENROAD) -python -exit scripts/hold_buffers.py rie_lane $(LANE_FINAL).odb
	timeout 900 $(OPENROAD) -python -exit scripts/hold_buffers.py rie_top $(TOP_FINAL).odb

# Supply current density from each level's drop analysis
current-density:
	timeout 1800 $(OPENROAD) -python -exit scripts/current_density.py \
	  $(LANE_SIGNOFF)/ir/VDD.current.csv $(LANE_SIGNOFF)/ir/VSS.current.csv \
	  --layout $(LANE_SIGNOFF)/layout/final.odb --tech-lef $(TECH_LEF)
	timeout 1800 $(OPENROAD) -python -exit scripts/current_density.py \
	  $(TOP_SIGNOFF)/ir/VDD.current.csv $(TOP_SIGNOFF)/ir/VSS.current.csv \
	  --layout $(TOP_SIGNOFF)/layout/final.odb --tech-lef $(TECH_LEF)

# Scan shift through every chain of each level
scan-shift:
	$(PYTHON) scripts/scan_shift.py --top rie_lane --netlist $(LANE_FINAL).v \
	  --clock clk --hold rst_n=1 --threads $(CHECK_THREADS) --work $(CHECKS)/scan_shift
	$(PYTHON) scripts/scan_shift.py --top rie_top --netlist $(LANE_FINAL).v --netlist $(TOP_FINAL).v \
	  --clock clk --clock pclk --hold rst_n=1 --hold presetn=1 --threads $(CHECK_THREADS) --work $(CHECKS)/scan_shift

# Control outputs after reset, on the synthesized netlists
LANE_CONTROLS := tile_ready pix_valid pix_first pix_last cfg_ack cfg_error status_decode_error status_header_error status_idle
TOP_CONTROLS := s_axis_tready dma_credit m_axi_awvalid m_axi_wvalid m_axi_wlast m_axi_bready apb_pready apb_pslverr irq

reset-xcheck:
	$(PYTHON) scripts/reset_xcheck.py --top rie_lane --netlist $(LANE)/1_synth.v \
	  --clock clk=8.474 --reset rst_n --outputs "$(LANE_CONTROLS)" --work $(CHECKS)/reset_xcheck
	$(PYTHON) scripts/reset_xcheck.py --top rie_top --netlist $(LANE)/1_synth.v --netlist $(TOP)/1_synth.v \
	  --clock clk=8.474 --clock pclk=20 --reset rst_n --reset presetn --outputs "$(TOP_CONTROLS)" --work $(CHECKS)/reset_xcheck

# No 512x64 in any netlist or DEF
# The lane's netlists define rie_lane, which the top's netlists and DEF instantiate.
rebank:
	$(PYTHON) scripts/rebank_check.py $(LANE)/1_synth.v $(LANE_FINAL).v $(LANE_FINAL).def \
	  $(TOP)/1_synth.v $(TOP_FINAL).v $(TOP_FINAL).def
