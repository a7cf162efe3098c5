# Detailed route

source flow/setup.tcl
load_design $build_dir/5_1_grt.odb
set started [clock seconds]

# Route in detail on the global route's guides
set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -output_drc $build_dir/route_drc.rpt -verbose 1
puts "route: detailed route took [expr {[clock seconds] - $started}] s"

# ASAP7's technology LEF has no antenna rules, so this finds nothing; it runs to show that
check_antennas
report_flavours route
write_db $build_dir/5_route.odb
