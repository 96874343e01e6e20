# Parasitics of a routed database, in a session of its own: extraction
# rewrites the wires it reads (it drops the router's patches and leaves
# segments that the detailed router refuses with DRT-1010), so a session
# that goes on to route must not extract.

source [file dirname [file normalize [info script]]]/open.tcl
read_db $::env(EXTRACT_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)

source $flow_dir/spef_corners.tcl
write_corner_spefs $::env(EXTRACT_SPEF)
