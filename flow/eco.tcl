# Timing ECO on the routed database

source flow/setup.tcl
load_design $build_dir/5_route.odb
set ::clock_tree_built 1
read_constraints
set started [clock seconds]

# Last detailed-routing iteration, empty for the router's own end; a capped run leaves violations
set route_end_iteration [expr {[info exists ::env(ROUTE_END_ITERATION)] ? $::env(ROUTE_END_ITERATION) : ""}]
set block [ord::get_db_block]

# Time on the routed database's extracted parasitics, read from the extraction stage's SPEF so that the
# router's patches stay on the wires
read_spef $build_dir/5_route.spef
puts "eco: before repair"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Record each net's pins and each cell's master and place
proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
}
proc snapshot {} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        dict set nets [$net getName] [net_pins $net]
    }
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return [list $nets $cells]
}
lassign [snapshot] nets_before cells_before

# Pass a capped route through unchanged, since rerouting would first clear all its violations, and pass
# any route through when asked (ECO=0): the router's changed-net pass visits the whole die, about 30 minutes
# an iteration at 12 threads
set eco_wanted [expr {![info exists ::env(ECO)] || $::env(ECO) ne "0"}]
if {$route_end_iteration ne "" || !$eco_wanted} {
    if {$route_end_iteration ne ""} {
        puts "eco: skipped, the detailed route stopped after iteration $route_end_iteration"
    } else {
        puts "eco: skipped on request (ECO=0)"
    }
    global_connect
    write_db $build_dir/5_3_eco.odb
    exit
}

# Repair on the extracted timing, with the global router's grid open for the changes
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.2
global_route -start_incremental
repair_design
repair_timing -setup -repair_tns 100 -max_iterations $repair_iterations -max_utilization 75
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_R */HB2xp67_ASAP7_75t_R */HB3xp67_ASAP7_75t_R */HB4xp67_ASAP7_75t_R}]
repair_timing -hold -hold_margin 2 -max_utilization 75
set_dont_use $dont_use
detailed_placement

# Unroute every net whose pins changed, or whose cells moved or changed size
set changed_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $now} {
        dict set changed_cells $name 1
    }
}
set rerouted 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    set pins [net_pins $net]
    set touched [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins}]
    foreach pin $pins {
        if {[dict exists $changed_cells [lindex $pin 0]]} { set touched 1 }
    }
    if {!$touched} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr rerouted
}
puts "eco: [dict size $changed_cells] cells added, moved or resized, $rerouted nets to reroute"
global_route -end_incremental -congestion_report_file $build_dir/congestion_eco.rpt

# Route the changed nets in detail
if {$rerouted > 0} {
    detailed_route -output_drc $build_dir/eco_drc.rpt -verbose 1
}
puts "eco: took [expr {[clock seconds] - $started}] s"

# Report on the routed result
# Tie the new cells' supply pins, and write the database before extraction drops the patches
global_connect
write_db $build_dir/5_3_eco.odb

# Report on the rerouted result
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_flavours eco
