# Timing ECO on the routed database

source flow/setup.tcl
set round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
set source_name [expr {$round == 1 ? "5_route" : "5_3_eco"}]
load_design $build_dir/$source_name.odb
set ::clock_tree_built 1
read_constraints
set started [clock seconds]

# Last detailed-routing iteration, empty for the router's own end; a capped run leaves violations
set route_end_iteration [expr {[info exists ::env(ROUTE_END_ITERATION)] ? $::env(ROUTE_END_ITERATION) : ""}]
set block [ord::get_db_block]

# Time on the extracted SPEF of the routed or the last round's database, without estimates under it. With
# placement estimates read first, the repair estimated every net again over the extraction, and a -0.50 ps
# hold miss on run base-r6's rerouted database read +2.02 ps and was left. Nets that a round splits have no
# parasitics until the next round's extraction (EST-0027), so a slew repair can need a second round. Each
# corner reads the SPEF for itself, as sign-off does.
foreach corner $corners {
    read_spef -corner $corner $build_dir/$source_name.spef
}
puts "eco: round $round, timing $source_name.odb"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Count the misses that the repair works on
proc misses {} {
    set slack_max [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set slack_min [sta::time_sta_ui [sta::worst_slack_cmd min]]
    set slews [sta::max_slew_violation_count]
    set capacitances [sta::max_capacitance_violation_count]
    puts [format "eco: setup %.2f ps, hold %.2f ps, %d slew and %d capacitance violations" \
        $slack_max $slack_min $slews $capacitances]
    expr {($slack_max < 0.0) + ($slack_min < 0.0) + $slews + $capacitances}
}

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

# Pass a capped route through unchanged, since rerouting would first clear all its violations, pass any
# route through when asked (ECO=0), and stop when nothing is left or the rounds are spent
set eco_wanted [expr {![info exists ::env(ECO)] || $::env(ECO) ne "0"}]
set last_round [expr {[info exists ::env(ECO_LAST_ROUND)] ? $::env(ECO_LAST_ROUND) : 3}]
set left [misses]
if {$route_end_iteration ne "" || !$eco_wanted || !$left || $round > $last_round} {
    if {$route_end_iteration ne ""} {
        puts "eco: skipped, the detailed route stopped after iteration $route_end_iteration"
    } elseif {!$eco_wanted} {
        puts "eco: skipped on request (ECO=0)"
    } elseif {!$left} {
        puts "eco: round $round, nothing left to repair"
    } else {
        puts "eco: misses left after $last_round rounds"
    }
    if {$round == 1} {
        global_connect
        write_db $build_dir/5_3_eco.odb
    }
    close [open $build_dir/eco_done w]
    exit
}

# Drop the clock tree's non-default rules before rerouting. Read back from the database, the router holds the
# pin vias of the tree's root nets to the rule's double spacing, and on run base-r6's route it marked 1,348
# spacing violations against the M1 and M2 rails that the deck does not have. Without the rules it found none.
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} { $net setNonDefaultRule NULL }
}

# Route the changed nets in detail, stepping the router. A plain detailed_route visits every tile of the die
# in its first two iterations (18 minutes each in run base-r6). One incremental pass in tiles of 14 gcells
# (ripup mode 3) routes only the open nets, and the later passes (mode 0) visit only tiles with violations.
# The fields are tile size, offset, maze iterations, DRC, marker and fixed-shape costs, marker decay,
# ripup mode and guide following.
set route_steps {
    {14 0 3 8 0 8 0.95 3 1}
    {7 -2 3 8 32 8 0.95 0 1}
    {7 -5 3 8 32 8 0.95 0 1}
    {7 0 8 8 32 8 0.95 0 1}
    {7 -3 8 8 32 8 0.95 0 1}
    {7 -1 8 8 32 8 0.95 0 1}
    {7 -4 8 8 32 8 0.95 0 1}
    {7 -2 8 8 32 8 0.95 0 1}
}
proc route_steps {steps drc_file} {
    detailed_route -single_step_dr -output_drc $drc_file -verbose 1
    foreach step $steps {
        drt::step_dr {*}$step
        puts "eco: [drt::detailed_route_num_drvs] routing violations after step {$step}"
        if {[drt::detailed_route_num_drvs] == 0} break
    }
    drt::step_end
}

# Repair on the present parasitics, legalise, unroute what changed, route it and extract again
lassign [snapshot] nets_before cells_before

# Repair with the global router's grid open for the changes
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

# Remove the decap next to each new or resized cell, within a micron on either side in its row and the rows
# above and below, so that the legaliser finds sites near its nets
set units [$block getDbUnitsPerMicron]
set reach [expr {round(1.0 * $units)}]
set windows {}
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} continue
    set box [$inst getBBox]
    foreach row_y [list [expr {[$box yMin] - [$box getDY]}] [$box yMin] [expr {[$box yMin] + [$box getDY]}]] {
        dict lappend windows $row_y [list [expr {[$box xMin] - $reach}] [expr {[$box xMax] + $reach}]]
    }
    incr changed
}
set removed 0
set removed_area 0.0
foreach inst [$block getInsts] {
    if {![string match DECAP* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    if {![dict exists $windows [$box yMin]]} continue
    foreach window [dict get $windows [$box yMin]] {
        lassign $window left right
        if {[$box xMin] < $right && [$box xMax] > $left} {
            set removed_area [expr {$removed_area + [$box getDX] * [$box getDY] / double($units * $units)}]
            odb::dbInst_destroy $inst
            incr removed
            break
        }
    }
}
puts [format "eco: round %d, %d decap cells (%.1f um2) removed beside %d new or resized cells" $round $removed $removed_area $changed]

# Legalise only the new and resized cells. In run base-r6 the legaliser also moved 84 untouched cells.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name] || [$inst getPlacementStatus] ne "PLACED"} continue
    if {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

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
puts "eco: round $round, [dict size $changed_cells] cells added, moved or resized, $rerouted nets to reroute"
global_route -end_incremental -congestion_report_file $build_dir/congestion_eco.rpt
if {$rerouted == 0} {
    puts "eco: round $round changed nothing"
    if {$round == 1} {
        global_connect
        write_db $build_dir/5_3_eco.odb
    }
    close [open $build_dir/eco_done w]
    exit
}

# Route, unrouting the nets of pins that lost their access points and routing again. The router stopped so on
# a scan-enable pin of run base-r6 that the ECO had not touched, as it also does on that database unchanged.
proc route_with_retries {} {
    global block build_dir route_steps
    set attempt 0
    while {[catch {tee -variable ::route_log [list route_steps $route_steps $build_dir/eco_drc.rpt]} message]} {
        set pins [regexp -all -inline {Pin (\S+) does not have access point} $::route_log]
        incr attempt
        if {$message ne "DRT-1231" || ![llength $pins] || $attempt > 3} { error "eco: detailed route failed: $message" }
        foreach {line pin} $pins {
            set split [string last / $pin]
            set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
            set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
            set wire [$net getWire]
            if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
            puts "eco: unrouted [$net getName], whose pin $pin had no access point"
        }
    }
}
route_with_retries

# Keep the router's markers for a check on the written database. In run base-r7 the passes over tiles
# with violations kept 45 markers, which also came back after their 24 nets were unrouted and routed
# again twice. The router's checker, run on the written database, found none of them there.
set left [drt::detailed_route_num_drvs]
puts "eco: round $round, $left routing violations left in the router"
if {$left > 0} {
    file copy -force $build_dir/eco_drc.rpt $build_dir/eco_markers.rpt
}

# Write the database, and extract it in a session of its own, which keeps the router's patches on the
# wires here
global_connect
write_db $build_dir/5_3_eco.odb
exec env EXTRACT_DB=$build_dir/5_3_eco.odb EXTRACT_SPEF=$build_dir/5_3_eco.spef \
    openroad -no_init -exit flow/extract.tcl >@ stdout 2>@ stderr
puts "eco: round $round took [expr {[clock seconds] - $started}] s"

# Report on the result, whose timing the next round reads from its extraction
report_flavours eco
