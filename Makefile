# Euonymus-RIE build

PYTHON ?= python3
OPENROAD ?= openroad
BUILD := $(CURDIR)/build

include flow/common/platform.mk

.PHONY: platform lane-synth lane-floorplan lane-pdn lane-gpl lane-place lane-cts lane-grt lane-drt lane-eco lane-final lane-gds lane-gpl-check lane-check top-synth-rtl test cases

# Run-time platform

platform: $(PLATFORM_DIR)/manifest.txt

$(PLATFORM_DIR)/manifest.txt: scripts/kit_setup.py
	$(PYTHON) scripts/kit_setup.py --out $(PLATFORM_DIR)

# Lane flow

LANE := $(BUILD)/rie_lane
LANE_SOURCES := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('designs/rie_lane.json'))['files']))")
LANE_ORFS := $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/rie_lane/config.mk WORK_HOME=$(LANE)/orfs
LANE_RESULTS := $(LANE)/orfs/results/$(PLATFORM)/rie_lane/base
STAGE_SCRIPTS := flow/common/open.tcl flow/common/tracks.tcl

define lane_stage
	mkdir -p $(LANE)/logs
	STAGE_DIR=$(LANE) SDC_FILE=flow/rie_lane/func.sdc $(2) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -exit -threads $(NUM_CORES) -log $(LANE)/logs/$(1).log flow/rie_lane/$(1).tcl
endef

lane-synth: $(LANE)/1_synth.odb

$(LANE)/1_synth.odb: $(PLATFORM_DIR)/manifest.txt $(LANE_SOURCES) designs/rie_lane.json flow/common/platform.mk flow/rie_lane/config.mk flow/rie_lane/func.sdc
	$(LANE_ORFS) clean_synth
	$(LANE_ORFS) synth
	cp $(LANE_RESULTS)/1_2_yosys.v $(LANE)/1_synth.v
	cp $(LANE_RESULTS)/1_synth.odb $@

lane-floorplan: $(LANE)/2_floorplan.odb

$(LANE)/2_floorplan.odb: $(LANE)/1_synth.odb $(STAGE_SCRIPTS) flow/common/scan.tcl flow/rie_lane/plain_flops.txt flow/rie_lane/floorplan.tcl flow/rie_lane/pins.tcl
	$(call lane_stage,floorplan)

lane-pdn: $(LANE)/3_pdn.odb

$(LANE)/3_pdn.odb: $(LANE)/2_floorplan.odb flow/rie_lane/pdn.tcl
	$(call lane_stage,pdn)

lane-gpl: $(LANE)/4_1_gpl.odb

$(LANE)/4_1_gpl.odb: $(LANE)/3_pdn.odb $(STAGE_SCRIPTS) flow/common/scan.tcl flow/rie_lane/global_place.tcl flow/rie_lane/pins.tcl
	$(call lane_stage,global_place)

lane-place: $(LANE)/4_place.odb

$(LANE)/4_place.odb: $(LANE)/4_1_gpl.odb $(STAGE_SCRIPTS) flow/common/report.tcl flow/rie_lane/place.tcl
	$(call lane_stage,place)

lane-cts: $(LANE)/5_1_cts.odb

$(LANE)/5_1_cts.odb: $(LANE)/4_place.odb $(STAGE_SCRIPTS) flow/common/report.tcl flow/rie_lane/cts.tcl
	$(call lane_stage,cts)

lane-grt: $(LANE)/5_2_grt.odb

$(LANE)/5_2_grt.odb: $(LANE)/5_1_cts.odb $(STAGE_SCRIPTS) flow/common/report.tcl flow/rie_lane/global_route.tcl
	$(call lane_stage,global_route)

lane-drt: $(LANE)/5_3_drt.odb

$(LANE)/5_3_drt.odb: $(LANE)/5_2_grt.odb $(STAGE_SCRIPTS) flow/common/report.tcl flow/common/route.tcl flow/rie_lane/detail_route.tcl
	$(call lane_stage,detail_route)

LANE_ECO_LAST := 5_6_eco

lane-eco: $(LANE)/$(LANE_ECO_LAST).odb

ECO_SCRIPTS := flow/common/report.tcl flow/common/route.tcl flow/common/extract.tcl flow/common/ports.tcl flow/common/eco.tcl flow/common/cells.tcl flow/common/corners.tcl flow/rie_lane/eco.tcl

# The change stage runs three times, each time on its input's own extraction
define lane_eco
	mkdir -p $(LANE)/logs
	STAGE_DIR=$(LANE) SDC_FILE=flow/rie_lane/func.sdc EXTRACT_DB=$(LANE)/$(1).odb EXTRACT_SPEF=$(LANE)/$(1).spef \
	  $(OPENROAD) -no_init -exit -threads $(NUM_CORES) -log $(LANE)/logs/extract_$(1).log flow/common/extract.tcl
	STAGE_DIR=$(LANE) SDC_FILE=flow/rie_lane/func.sdc ECO_FROM=$(1) ECO_TO=$(2) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -exit -threads $(NUM_CORES) -log $(LANE)/logs/$(2).log flow/rie_lane/eco.tcl
endef

$(LANE)/5_4_eco.odb: $(LANE)/5_3_drt.odb $(STAGE_SCRIPTS) $(ECO_SCRIPTS)
	$(call lane_eco,5_3_drt,5_4_eco)

$(LANE)/5_5_eco.odb: $(LANE)/5_4_eco.odb $(STAGE_SCRIPTS) $(ECO_SCRIPTS)
	$(call lane_eco,5_4_eco,5_5_eco)

$(LANE)/5_6_eco.odb: $(LANE)/5_5_eco.odb $(STAGE_SCRIPTS) $(ECO_SCRIPTS)
	$(call lane_eco,5_5_eco,5_6_eco)

$(LANE)/5_7_eco.odb: $(LANE)/5_6_eco.odb $(STAGE_SCRIPTS) $(ECO_SCRIPTS)
	$(call lane_eco,5_6_eco,5_7_eco)

# Delay the symbol loop's window clock on the routed database
# The stage puts two buffers ahead of the window registers' leaf buffers and
# routes the changed nets again (flow/rie_lane/loop_clock.tcl).
LANE_FINAL_FROM := 5_7_clock

$(LANE)/5_7_clock.odb: $(LANE)/$(LANE_ECO_LAST).odb $(STAGE_SCRIPTS) flow/common/report.tcl flow/common/route.tcl flow/common/eco.tcl flow/rie_lane/loop_clock.tcl
	$(call lane_stage,loop_clock,CLOCK_FROM=$(LANE_ECO_LAST) CLOCK_TO=5_7_clock)

lane-final: $(LANE)/6_final.odb

$(LANE)/6_final.odb: $(LANE)/$(LANE_FINAL_FROM).odb $(STAGE_SCRIPTS) flow/common/ports.tcl flow/common/corners.tcl flow/rie_lane/final.tcl
	$(call lane_stage,final,FINAL_FROM=$(LANE_FINAL_FROM))

# Lane GDS
# KLayout finds the LEFs from the DEF's folder, so the technology file is
# made there.
lane-gds: $(LANE)/6_final.gds

$(LANE)/6_final.gds: $(LANE)/6_final.odb
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(PLATFORM_DIR)/sg13g2.lyt --output $(LANE)/klayout.lyt \
	  --lef-files $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_LEF) \
	  --reference-dir $(LANE) --map-files $(PLATFORM_DIR)/sg13g2.map
	QT_QPA_PLATFORM=offscreen GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' klayout -zz -rd design_name=rie_lane -rd in_def=$(LANE)/6_final.def \
	  -rd in_files="$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(SRAM_GDS)" -rd seal_file="" \
	  -rd out_file=$@ -rd tech_file=$(LANE)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(LANE)/logs/gds.log 2>&1 || (tail -20 $(LANE)/logs/gds.log; rm -f $@; false)

# Items of the floorplan check that signoff/pending lists as open
LANE_OPEN_ITEMS :=

# Hold the lane's global placement to the floorplan, constraint and rebank checks
lane-gpl-check: $(LANE)/4_1_gpl.odb
	$(PYTHON) scripts/log_check.py $(LANE)/logs/floorplan.log $(LANE)/logs/pdn.log $(LANE)/logs/global_place.log
	$(PYTHON) scripts/rebank_check.py $(LANE)/1_synth.v $(LANE)/4_1_gpl.def
	$(OPENROAD) -python scripts/floorplan_check.py --floorplan $(LANE)/2_floorplan.odb --placed $(LANE)/4_1_gpl.odb $(LANE_OPEN_ITEMS)

lane-check: $(LANE)/4_place.odb
	$(PYTHON) scripts/rebank_check.py $(LANE)/1_synth.v $(LANE)/4_place.def
	$(OPENROAD) -python scripts/floorplan_check.py --floorplan $(LANE)/2_floorplan.odb --placed $(LANE)/4_place.odb $(LANE_OPEN_ITEMS)

# Top netlist with the lane as a black box, for the early sign-off in CI
TOP_RTL := $(BUILD)/rie_top_rtl

top-synth-rtl: $(TOP_RTL)/1_synth.v

$(TOP_RTL)/1_synth.v: $(PLATFORM_DIR)/manifest.txt designs/rie_top.json flow/rie_top/config_rtl.mk flow/rie_top/func.sdc
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/rie_top/config_rtl.mk WORK_HOME=$(TOP_RTL)/orfs NUM_CORES=4 \
	  $(TOP_RTL)/orfs/results/$(PLATFORM)/rie_top_rtl/base/1_2_yosys.v
	# Drop the parameter list that the black-box instances keep, which the timer cannot read
	sed -e 's/^\( *rie_lane\) #($$/\1/' -e '/^ *\.HUFF_SYMBOLS(/d' -e 's/^ *) \(u_lane[0-9] (\)$$/  \1/' \
	  $(TOP_RTL)/orfs/results/$(PLATFORM)/rie_top_rtl/base/1_2_yosys.v > $@

include flow/rie_top/top.mk
include flow/common/views.mk

# Floorplan record tables from each level's final database
.PHONY: floorplan-record floorplan-record-lane floorplan-record-top

floorplan-record: floorplan-record-lane floorplan-record-top

floorplan-record-lane:
	$(OPENROAD) -python -exit scripts/floorplan_record.py rie_lane $(LANE)/6_final.odb doc/floorplan_lane.rst

floorplan-record-top:
	$(OPENROAD) -python -exit scripts/floorplan_record.py rie_top $(TOP)/6_final.odb doc/floorplan_top.rst

# Model checks and both benches

cases:
	$(PYTHON) -m model.gen_cases

test:
	$(PYTHON) -m model.test_model
	$(PYTHON) scripts/bench.py designs/rie_lane.json
	$(PYTHON) scripts/bench.py designs/rie_top.json

include checks.mk

# Sign-off of both levels
# Every level is rebuilt to GDS from the committed files, its hand-off views
# are written, and it is judged by the sign-off command and the project's own
# checks. A failing level doesn't stop the others, so that every miss is known.
# Each run writes its figures to runs/signoff.csv. The top's run at four
# jobs takes about 49 GB, so a 48 GB machine needs swap for it.
SIGNOFF_JOBS ?= 4

.PHONY: signoff
signoff:
	$(MAKE) lane-gds
	$(MAKE) top-gds
	status=0; \
	$(MAKE) views || status=1; \
	signoff run signoff/rie_lane.toml -j $(SIGNOFF_JOBS) --record || status=1; \
	signoff run signoff/rie_top.toml -j $(SIGNOFF_JOBS) --record || status=1; \
	$(MAKE) checks || status=1; \
	exit $$status
