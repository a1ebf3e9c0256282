# Stage end

# Check the grid, report timing in functional mode and save the stage
proc finish_stage {stage parasitics {paths 20}} {
  set reports $::env(STAGE_DIR)/reports
  file mkdir $reports

  # Check the supplies reach every cell and macro, the added cells included
  global_connect
  check_power_grid -net VDD
  check_power_grid -net VSS

  # Return to functional mode
  # The flow leaves the test pins free for repair, and the functional mode holds them low.
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]

  # Fail on unconstrained paths
  if {![check_setup -verbose]} {
    error "$stage: the functional constraints leave paths unconstrained"
  }

  # Report timing at both corners
  estimate_parasitics {*}$parasitics
  report_worst_slack -max
  report_tns -max
  report_worst_slack -min
  report_tns -min
  report_checks -corner slow -path_delay max -group_path_count $paths -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 3 > $reports/${stage}_setup.rpt
  report_checks -corner fast -path_delay min -group_path_count $paths -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 3 > $reports/${stage}_hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.rpt
  report_design_area

  # Save the stage and its picture
  write_db $::env(STAGE_DIR)/$stage.odb
  write_def $::env(STAGE_DIR)/$stage.def
  save_image -width 800 $::env(STAGE_DIR)/$stage.png
}
