# Lane clock tree

source flow/common/open.tcl
open_stage $::env(STAGE_DIR)/4_place.odb
set block [ord::get_db_block]

# Release the symbol array's region
# The region guides global placement only. Kept, it held the tree's buffers
# outside it, away from the 96 clock gates and their registers inside: with
# it released the latest register came 0.26 ns sooner (2.05 against 2.31 ns
# behind the pin) and setup after the tree read -0.42 ns instead of -0.55 ns.
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# Build the tree from the clk pin
# The cells' fanout limit of 8 binds the tree too, so leaves are clustered by
# eight at most, in two levels to keep the tree shallow. The clock gates and
# SRAMs form a tree of their own, clustered as tightly as the registers', and
# both are balanced by level.
clock_tree_synthesis \
  -root_buf sg13g2_buf_16 \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_enable \
  -sink_clustering_size 8 \
  -sink_clustering_max_diameter 60 \
  -macro_clustering_size 8 \
  -macro_clustering_max_diameter 100 \
  -sink_clustering_levels 2 \
  -distance_between_buffers 250 \
  -balance_levels \
  -repair_clock_nets
detailed_placement

# Read the budgets again from the built tree
# The port budgets count from the mean clock arrival, which the tree has just set.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# Report the tree
estimate_parasitics -placement
report_clock_latency -clock clk
report_clock_skew

# Repair setup, then hold at both corners
# The SRAM inputs need hold buffers at the fast corner.
repair_timing -setup -max_passes 10 -repair_tns 50
repair_timing -hold -hold_margin 0.05
detailed_placement
check_placement -verbose

# Report and save
source flow/common/report.tcl
finish_stage 5_1_cts -placement
