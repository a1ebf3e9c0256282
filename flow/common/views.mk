# Hand-off views

.PHONY: views views-lane views-top lane-views

VIEW_THREADS := 2
VIEW_SCRIPTS := flow/common/views.tcl flow/common/ports.tcl flow/common/corners.tcl
TOP_VIEWS := $(BUILD)/views/rie_top

views: views-lane views-top

# Run one view session: level, view, database, folder and more variables
define view_session
	mkdir -p $(4)/work
	LEVEL=$(1) VIEW=$(2) VIEW_DB=$(3) VIEWS_DIR=$(4) $(5) \
	  $(OPENROAD) -no_init -exit -threads $(VIEW_THREADS) -log $(4)/work/$(2).log flow/common/views.tcl
endef

# Lane views
# The top reads the lane's LEF and Liberty from here (VIEWS). They come from
# the routed lane. LANE_VIEW_DB can name the lane's clock-tree or placed
# database instead, to start the top early; its figures are then estimates.
LANE_VIEW_DB ?= $(LANE)/6_final.odb

lane-views: $(VIEWS)/rie_lane.lef $(VIEWS)/rie_lane_slow.lib $(VIEWS)/rie_lane_typ.lib $(VIEWS)/rie_lane_fast.lib

views-lane: lane-views $(VIEWS)/rie_lane.gds $(VIEWS)/rie_lane.v $(VIEWS)/rie_lane_func.sdc $(VIEWS)/rie_lane_shift.sdc

$(VIEWS)/rie_lane.gds: $(LANE)/6_final.gds
	mkdir -p $(@D)
	cp $< $@

# Record which lane database the abstract and the Liberty come from
# The record is rewritten as make starts whenever LANE_VIEW_DB names another
# database, so that the views follow it even where it is older than they are.
LANE_VIEW_RECORD := $(VIEWS)/work/view_db.txt
ifneq ($(wildcard $(LANE_VIEW_RECORD)),)
ifneq ($(file < $(LANE_VIEW_RECORD)),$(LANE_VIEW_DB))
$(file > $(LANE_VIEW_RECORD),$(LANE_VIEW_DB))
endif
endif

$(LANE_VIEW_RECORD):
	mkdir -p $(@D)
	echo '$(LANE_VIEW_DB)' > $@

# Keep the blockage box of 4.8 um around the core
$(VIEWS)/rie_lane.lef: $(LANE_VIEW_DB) $(LANE_VIEW_RECORD) $(VIEW_SCRIPTS)
	$(call view_session,rie_lane,lef,$(LANE_VIEW_DB),$(VIEWS),BLOCKAGE_MARGIN=4.8)

# Drop the driving cell and the loads, which write_timing_model would count into every arc
$(VIEWS)/work/liberty.sdc: flow/rie_lane/func.sdc
	mkdir -p $(@D)
	grep -v -e '^set_driving_cell' -e '^set_load' $< > $@

$(VIEWS)/rie_lane_%.lib: $(LANE_VIEW_DB) $(LANE_VIEW_RECORD) $(VIEWS)/work/liberty.sdc $(VIEW_SCRIPTS)
	$(call view_session,rie_lane,$*,$(LANE_VIEW_DB),$(VIEWS),LIBERTY_SDC=$(VIEWS)/work/liberty.sdc)

$(VIEWS)/rie_lane.v $(VIEWS)/rie_lane_power.v $(VIEWS)/rie_lane.spef &: $(LANE)/6_final.odb $(VIEW_SCRIPTS)
	$(call view_session,rie_lane,netlist,$(LANE)/6_final.odb,$(VIEWS))

$(VIEWS)/rie_lane_%.sdc: flow/rie_lane/%.sdc $(LANE)/6_final.odb $(VIEWS)/rie_lane.spef $(VIEW_SCRIPTS)
	$(call view_session,rie_lane,$*,$(LANE)/6_final.odb,$(VIEWS),MODE_SDC=$<)

# Top views
# As the lane's, with the lanes' own Liberty at each corner. The abstract
# keeps the shapes' own blockages, since the TopMetal2 straps run to the
# die's east and west edges.
TOP_CORNER_LIBS := SLOW_LIB_FILES="$(SLOW_LIB_FILES) $(VIEWS)/rie_lane_slow.lib" \
  TYP_LIB_FILES="$(TYP_LIB_FILES) $(VIEWS)/rie_lane_typ.lib" \
  FAST_LIB_FILES="$(FAST_LIB_FILES) $(VIEWS)/rie_lane_fast.lib"

views-top: $(TOP_VIEWS)/rie_top.gds $(TOP_VIEWS)/rie_top.lef $(TOP_VIEWS)/rie_top_slow.lib $(TOP_VIEWS)/rie_top_typ.lib $(TOP_VIEWS)/rie_top_fast.lib \
  $(TOP_VIEWS)/rie_top.v $(TOP_VIEWS)/rie_top_func.sdc $(TOP_VIEWS)/rie_top_shift.sdc

$(TOP_VIEWS)/rie_top.gds: $(TOP)/6_final.gds
	mkdir -p $(@D)
	cp $< $@

$(TOP_VIEWS)/rie_top.lef: $(TOP)/6_final.odb $(VIEW_SCRIPTS)
	$(call view_session,rie_top,lef,$(TOP)/6_final.odb,$(TOP_VIEWS))

$(TOP_VIEWS)/work/liberty.sdc: flow/rie_top/func.sdc
	mkdir -p $(@D)
	grep -v -e '^set_driving_cell' -e '^set_load' $< > $@

$(TOP_VIEWS)/rie_top_%.lib: $(TOP)/6_final.odb $(VIEWS)/rie_lane_%.lib $(TOP_VIEWS)/work/liberty.sdc $(VIEW_SCRIPTS)
	$(call view_session,rie_top,$*,$(TOP)/6_final.odb,$(TOP_VIEWS),LIBERTY_SDC=$(TOP_VIEWS)/work/liberty.sdc $(TOP_CORNER_LIBS))

$(TOP_VIEWS)/rie_top.v $(TOP_VIEWS)/rie_top_power.v $(TOP_VIEWS)/rie_top.spef &: $(TOP)/6_final.odb $(VIEWS)/rie_lane_slow.lib $(VIEW_SCRIPTS)
	$(call view_session,rie_top,netlist,$(TOP)/6_final.odb,$(TOP_VIEWS),$(TOP_CORNER_LIBS))

$(TOP_VIEWS)/rie_top_%.sdc: flow/rie_top/%.sdc $(TOP)/6_final.odb $(TOP_VIEWS)/rie_top.spef $(VIEWS)/rie_lane_slow.lib $(VIEW_SCRIPTS)
	$(call view_session,rie_top,$*,$(TOP)/6_final.odb,$(TOP_VIEWS),MODE_SDC=$< $(TOP_CORNER_LIBS))
