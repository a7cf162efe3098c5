# Clock tree

source flow/setup.tcl
load_design $build_dir/3_place.odb
read_constraints
set started [clock seconds]
set block [ord::get_db_block]

# Take the SRAMs off the clock net, since the tree builder would clock them 150 ps early on a macro tree
set srams {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    lappend srams [list $inst [$pin getNet]]
    $pin disconnect
}

# Estimate clock wires on M5, whose resistance is a third of the platform's default
set_wire_rc -clock -layer M5
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx16f_ASAP7_75t_R -sink_clustering_enable
repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts "cts: tree took [expr {[clock seconds] - $started}] s"

# Mean clock arrival at the flops, at the fast corner
proc mean_flop_arrival {} {
    set total 0.0
    set count 0
    foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "name == CLK"] {
        set total [expr {$total + [get_property $pin arrival_min_rise]}]
        incr count
    }
    return [expr {$total / $count}]
}

# Hang each SRAM on the tree net whose fast-corner arrival is the advance ahead of the flops
set sram_advance 40.0
set flop_mean [mean_flop_arrival]
set target [expr {$flop_mean - $sram_advance}]
set units [$block getDbUnitsPerMicron]
set taps {}
foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]]} continue
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    set arrival [get_property [get_pins [$inst getName]/Y] arrival_min_rise]
    lassign [$output getAvgXY] found x y
    lappend taps [list [$output getNet] $x $y $arrival]
}
foreach entry $srams {
    lassign $entry inst root
    lassign [[$inst findITerm clk] getAvgXY] found x y
    set best ""
    set best_cost 1e9
    foreach tap $taps {
        lassign $tap net tap_x tap_y arrival
        set distance [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / double($units)}]
        if {$distance > 60.0} continue
        set cost [expr {abs($arrival - $target) + 0.2 * $distance}]
        if {$cost < $best_cost} {
            set best $net
            set best_cost $cost
        }
    }
    if {$best eq ""} { set best $root }
    [$inst findITerm clk] connect $best
}
estimate_parasitics -placement

# Move an SRAM that is still late one level up the tree, at most three times
proc sram_advance {inst} {
    set arrival [get_property [get_pins [$inst getName]/clk] arrival_min_rise]
    return [expr {$::flop_mean - $arrival}]
}
foreach entry $srams {
    set inst [lindex $entry 0]
    set pin [$inst findITerm clk]
    for {set step 0} {$step < 3 && [sram_advance $inst] < $sram_advance - 10.0} {incr step} {
        set driver ""
        foreach iterm [[$pin getNet] getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || [[$driver getMaster] isSequential] || [$driver findITerm A] eq "NULL"} break
        set parent [[$driver findITerm A] getNet]
        $pin disconnect
        $pin connect $parent
        estimate_parasitics -placement
    }
    puts [format "cts: SRAM %-26s advance %.1f ps at the fast corner" [$inst getName] [sram_advance $inst]]
}

# Time with the built tree, so port budgets count from the registers' mean arrival
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_skew
puts "cts: setup before repair"
report_worst_slack -max
report_tns

# Repair setup, then hold with a margin at both corners
repair_timing -setup -repair_tns 100 -max_utilization 70
repair_timing -hold -hold_margin 10 -max_utilization 70
detailed_placement
check_placement
puts "cts: repair took [expr {[clock seconds] - $started}] s"

# Report, with the SRAM inputs' hold at the fast corner
estimate_parasitics -placement
report_design_area
report_flavours cts
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay min -corner fast -to [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*"] -filter "direction == input && name != clk"] -format end -group_path_count 5
write_db $build_dir/4_cts.odb
