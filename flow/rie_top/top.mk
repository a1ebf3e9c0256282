# Top flow

.PHONY: top-synth top-floorplan top-pdn top-sources top-place top-report

TOP := $(BUILD)/rie_top
TOP_THREADS := 8

# Lane views, as handed off (flow/common/views.mk)
VIEWS := $(BUILD)/views/rie_lane

TOP_SOURCES := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('designs/rie_top.json'))['files']))")
TOP_ORFS := $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/rie_top/config.mk WORK_HOME=$(TOP)/orfs NUM_CORES=$(TOP_THREADS) LANE_VIEWS=$(VIEWS)
TOP_RESULTS := $(TOP)/orfs/results/$(PLATFORM)/rie_top/base
TOP_STAGE_SCRIPTS := flow/common/open.tcl flow/common/tracks.tcl

# Run one session with the lane's views in both corners
define top_stage
	mkdir -p $(TOP)/logs
	STAGE_DIR=$(TOP) SDC_FILE=flow/rie_top/func.sdc QT_QPA_PLATFORM=offscreen NUM_CORES=$(TOP_THREADS) \
	  SLOW_LIB_FILES="$(SLOW_LIB_FILES) $(VIEWS)/rie_lane_slow.lib" \
	  FAST_LIB_FILES="$(FAST_LIB_FILES) $(VIEWS)/rie_lane_fast.lib" \
	  $(OPENROAD) -no_init -exit -threads $(TOP_THREADS) -log $(TOP)/logs/$(1).log flow/rie_top/$(1).tcl
endef

# Top synthesis

top-synth: $(TOP)/1_synth.odb

$(TOP)/1_synth.odb: $(PLATFORM_DIR)/manifest.txt $(TOP_SOURCES) designs/rie_top.json flow/common/platform.mk flow/rie_top/config.mk flow/rie_top/func.sdc $(VIEWS)/rie_lane.lef $(VIEWS)/rie_lane_slow.lib $(VIEWS)/rie_lane_fast.lib
	$(TOP_ORFS) clean_synth
	$(TOP_ORFS) synth
	cp $(TOP_RESULTS)/1_2_yosys.v $(TOP)/1_synth.v
	cp $(TOP_RESULTS)/1_synth.odb $@

# Top stages

top-floorplan: $(TOP)/2_floorplan.odb

$(TOP)/2_floorplan.odb: $(TOP)/1_synth.odb $(TOP_STAGE_SCRIPTS) flow/common/scan.tcl flow/rie_top/plain_flops.txt flow/rie_top/floorplan.tcl flow/rie_top/pins.tcl
	$(call top_stage,floorplan)

top-pdn: $(TOP)/3_pdn.odb

$(TOP)/3_pdn.odb: $(TOP)/2_floorplan.odb flow/rie_top/pdn.tcl
	$(call top_stage,pdn)

# Check the committed feed points against the grid
# Sign-off reads its supply feed points from signoff/rie_top.sources.toml,
# which a change of the die leaves stale.
top-sources: $(TOP)/power_sources.toml

$(TOP)/power_sources.toml: $(TOP)/3_pdn.odb scripts/power_sources.py signoff/rie_top.sources.toml
	$(OPENROAD) -python -exit scripts/power_sources.py $< $@
	diff -u signoff/rie_top.sources.toml $@ || { echo "signoff/rie_top.sources.toml does not match the grid: write it again with scripts/power_sources.py"; rm -f $@; false; }

top-place: $(TOP)/4_place.odb

$(TOP)/4_place.odb: $(TOP)/3_pdn.odb $(TOP_STAGE_SCRIPTS) flow/common/scan.tcl flow/common/report.tcl flow/rie_top/place.tcl
	$(call top_stage,place)

# Lane link budgets and the placement picture
# top-gds makes them too, once the GDS is written, so that a failing report
# costs no routing.
top-report: $(TOP)/reports/4_place_links.rpt

$(TOP)/reports/4_place_links.rpt: $(TOP)/4_place.odb $(TOP_STAGE_SCRIPTS) flow/rie_top/report.tcl
	$(call top_stage,report)

# Clock tree, routing and final views

.PHONY: top-cts

top-cts: $(TOP)/5_1_cts.odb

$(TOP)/5_1_cts.odb: $(TOP)/4_place.odb $(TOP_STAGE_SCRIPTS) flow/common/report.tcl flow/rie_top/cts.tcl flow/rie_top/trunk.tcl flow/rie_top/clock.tcl
	$(call top_stage,cts)

.PHONY: top-grt

top-grt: $(TOP)/5_2_grt.odb

$(TOP)/5_2_grt.odb: $(TOP)/5_1_cts.odb $(TOP_STAGE_SCRIPTS) flow/common/report.tcl flow/common/cells.tcl flow/rie_top/global_route.tcl flow/rie_top/hold.tcl flow/rie_top/clock.tcl
	$(call top_stage,global_route)

.PHONY: top-drt top-final top-gds

top-drt: $(TOP)/5_3_drt.odb

$(TOP)/5_3_drt.odb: $(TOP)/5_2_grt.odb $(TOP_STAGE_SCRIPTS) flow/common/report.tcl flow/common/cells.tcl flow/common/extract.tcl \
  flow/common/ports.tcl flow/common/corners.tcl flow/rie_top/detail_route.tcl flow/rie_top/routing.tcl flow/rie_top/mend.tcl \
  flow/rie_top/mend_read.tcl flow/rie_top/hold.tcl flow/rie_top/func.sdc flow/rie_top/shift.sdc
	$(call top_stage,detail_route)

# Final database
# The top has no change stage of its own on its routed database. Routed again
# in a new session, the detailed router cut trunk wires and the clk net's
# segment from its pin (RCX-0114 at extraction), so the repairs on the
# extracted wires are made inside the detail-route stage, whose router keeps
# its own design between passes (flow/rie_top/mend.tcl).
top-final: $(TOP)/6_final.odb

$(TOP)/6_final.odb: $(TOP)/5_3_drt.odb $(TOP_STAGE_SCRIPTS) flow/common/ports.tcl flow/common/corners.tcl flow/rie_top/final.tcl flow/rie_top/clock.tcl
	$(call top_stage,final)

# Top GDS
# KLayout finds the LEFs from the DEF's folder, so the technology file is
# made there. The lanes and SRAMs are merged from their own GDS. The SRAM's
# LEF names bit-cell parts that its GDS leaves empty, which the stock flow
# allows as well. Give LANE_GDS another path to stream the top before the
# lane is routed.
LANE_GDS ?= $(BUILD)/rie_lane/6_final.gds

# The top's sign-off also times the lanes at the typical corner, which the
# flow doesn't load, so the lane's typical view is written here too.
top-gds: $(TOP)/6_final.gds $(TOP)/power_sources.toml $(TOP)/reports/4_place_links.rpt $(VIEWS)/rie_lane_typ.lib

$(TOP)/6_final.gds: $(TOP)/6_final.odb $(LANE_GDS)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(PLATFORM_DIR)/sg13g2.lyt --output $(TOP)/klayout.lyt \
	  --lef-files $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_LEF) $(VIEWS)/rie_lane.lef \
	  --reference-dir $(TOP) --map-files $(PLATFORM_DIR)/sg13g2.map
	QT_QPA_PLATFORM=offscreen GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' klayout -zz -rd design_name=rie_top -rd in_def=$(TOP)/6_final.def \
	  -rd in_files="$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(SRAM_GDS) $(LANE_GDS)" -rd seal_file="" \
	  -rd out_file=$@ -rd tech_file=$(TOP)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(TOP)/logs/gds.log 2>&1 || (tail -20 $(TOP)/logs/gds.log; rm -f $@; false)
