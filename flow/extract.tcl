# Parasitics of the routed database

source flow/setup.tcl
set database [expr {[info exists ::env(EXTRACT_DB)] ? $::env(EXTRACT_DB) : "$build_dir/5_route.odb"}]
set spef [expr {[info exists ::env(EXTRACT_SPEF)] ? $::env(EXTRACT_SPEF) : "$build_dir/5_route.spef"}]
load_design $database

# Extract in a session of its own, since extraction drops the router's patches from the wires it reads
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef
