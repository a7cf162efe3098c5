# Detailed route

source flow/setup.tcl
load_design $build_dir/5_1_grt.odb
set started [clock seconds]

# Last detailed-routing iteration, empty for the router's own end; a capped run leaves violations
set route_end_iteration [expr {[info exists ::env(ROUTE_END_ITERATION)] ? $::env(ROUTE_END_ITERATION) : ""}]

# Route in detail on the global route's guides, stopping after a given iteration when asked
set_routing_layers -signal $signal_layers -clock $clock_layers
set options [list -output_drc $build_dir/route_drc.rpt -verbose 1]
if {$route_end_iteration ne ""} {
    lappend options -droute_end_iter $route_end_iteration
    puts "route: detailed route stops after iteration $route_end_iteration, with the violations left then"
}
detailed_route {*}$options
puts "route: detailed route took [expr {[clock seconds] - $started}] s"

# ASAP7's technology LEF has no antenna rules, so this finds nothing; it runs to show that
check_antennas
report_flavours route
write_db $build_dir/5_route.odb
