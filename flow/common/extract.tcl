# Parasitic extraction

# Extract in a session of its own
# Extraction rewrites the routed wires' order and drops the router's patches,
# which the detailed router then refuses as non-orthogonal wires (DRT-1010),
# so a database that is routed again is never extracted in the same session.
set ::clock_tree_built 1
source flow/common/open.tcl
open_stage $::env(EXTRACT_DB)
source flow/common/ports.tcl
free_instance_names
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
puts "extract: wrote $::env(EXTRACT_SPEF)"
