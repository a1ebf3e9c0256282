# Stage set-up

# Open a database with both corners' Liberty, the mode's SDC and the layer RC
proc open_stage {database} {
  define_corners {*}$::env(CORNERS)
  foreach corner $::env(CORNERS) {
    foreach library $::env([string toupper $corner]_LIB_FILES) {
      read_liberty -corner $corner $library
    }
  }
  read_db $database
  read_sdc $::env(SDC_FILE)
  source $::env(PLATFORM_DIR)/setRC.tcl

  # Free the test pins
  # The functional SDC holds them low, but the flow leaves them free so that
  # repair also sees the shift paths.
  unset_case_analysis [get_ports scan_en]
  unset_case_analysis [get_ports test_mode]
}
