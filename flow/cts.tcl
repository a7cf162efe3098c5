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

# Build the tree
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx16f_ASAP7_75t_R -sink_clustering_enable
repair_clock_nets

# Bring each leaf buffer to the centre of its registers when the tree builder left it more than 10 um away.
# The small gated trees' leaf buffers sat up to 69 um from their registers in run base-r3, and such a
# leaf wire missed the 60 ps clock slew at TT behind u_handshake.request_clk. Dummy loads move along.
proc recentre_leaf_buffers {limit} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set moved 0
    foreach inst [$block getInsts] {
        if {![string match clkbuf* [$inst getName]]} continue
        set output [$inst findITerm Y]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
        set sum_x 0.0
        set sum_y 0.0
        set sinks 0
        set loads {}
        set leaf 1
        foreach iterm [[$output getNet] getITerms] {
            set sink [$iterm getInst]
            if {$sink eq $inst} continue
            if {[string match clkload* [$sink getName]]} { lappend loads $sink; continue }
            if {[string match clkbuf* [$sink getName]]} { set leaf 0; break }
            set box [$sink getBBox]
            set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
            set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
            incr sinks
        }
        if {!$leaf || !$sinks} continue
        set box [$inst getBBox]
        set x [expr {int($sum_x / $sinks)}]
        set y [expr {int($sum_y / $sinks)}]
        set distance [expr {(abs($x - ([$box xMin] + [$box xMax]) / 2) + abs($y - ([$box yMin] + [$box yMax]) / 2)) / double($units)}]
        if {$distance <= $limit} continue
        foreach cell [concat [list $inst] $loads] {
            $cell setLocation $x $y
            $cell setPlacementStatus PLACED
        }
        incr moved
    }
    return $moved
}
puts "cts: moved [recentre_leaf_buffers 10.0] leaf buffers to the centre of their registers"
detailed_placement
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

# Follow a clock net back through buffers to the net that the tree was built from
proc tree_root {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} { return $net }
        set net [[$driver findITerm A] getNet]
    }
    return $net
}

# List the tree's buffered nets below one root, with their places and fast-corner arrivals
proc tree_taps {root} {
    set taps {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match clkbuf* [$inst getName]]} continue
        set output [$inst findITerm Y]
        if {$output eq "NULL" || [$output getNet] eq "NULL" || [tree_root [$output getNet]] ne $root} continue
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        lappend taps [list [$output getNet] $x $y [get_property [get_pins [$inst getName]/Y] arrival_min_rise]]
    }
    return $taps
}

# Pick the tap nearest a wanted arrival, with wire length weighed in
proc best_tap {taps x y wanted} {
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    set best ""
    set best_cost 1e9
    foreach tap $taps {
        lassign $tap net tap_x tap_y arrival
        set distance [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / double($units)}]
        set cost [expr {abs($arrival - $wanted) + 0.5 * $distance}]
        if {$cost < $best_cost} {
            set best $tap
            set best_cost $cost
        }
    }
    return $best
}

# Give each SRAM its own clock buffer, fed from the tap whose fast-corner arrival sets the advance
set sram_advance 40.0
set buffer_delay 15.0
set flop_mean [mean_flop_arrival]
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set tap_lists {}
set hookups {}
foreach entry $srams {
    lassign $entry inst root
    if {![dict exists $tap_lists $root]} { dict set tap_lists $root [tree_taps $root] }
    set pin [$inst findITerm clk]
    set box [$pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set wanted [expr {$flop_mean - $sram_advance - $buffer_delay}]
    set tap [best_tap [dict get $tap_lists $root] $x $y $wanted]
    set name [string map {. _ / _} [$inst getName]]
    set buffer [odb::dbInst_create $block $buffer_master sram_clock_buffer_$name]
    set net [odb::dbNet_create $block sram_clock_$name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [expr {$tap eq "" ? $root : [lindex $tap 0]}]
    [$buffer findITerm Y] connect $net
    $pin connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend hookups [list $inst $buffer $root $x $y $wanted]
}
detailed_placement
estimate_parasitics -placement

# Correct each pick once by its measured error, then report the advance
proc sram_advance {inst} {
    expr {$::flop_mean - [get_property [get_pins [$inst getName]/clk] arrival_min_rise]}
}
foreach hookup $hookups {
    lassign $hookup inst buffer root x y wanted
    set error [expr {$sram_advance - [sram_advance $inst]}]
    if {abs($error) < 8.0} continue
    set tap [best_tap [dict get $tap_lists $root] $x $y [expr {$wanted - $error}]]
    if {$tap eq ""} continue
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect [lindex $tap 0]
}
estimate_parasitics -placement
foreach hookup $hookups {
    set inst [lindex $hookup 0]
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

# Repair setup at the slow corner
repair_timing -setup -repair_tns 100 -max_iterations $repair_iterations -max_utilization 70

# Free the kit's hold buffers, which the platform's xp pattern bars, for hold repair only
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_R */HB2xp67_ASAP7_75t_R */HB3xp67_ASAP7_75t_R */HB4xp67_ASAP7_75t_R}]
repair_timing -hold -hold_margin 5 -max_utilization 70
set_dont_use $dont_use

# Legalise
detailed_placement
check_placement
puts "cts: repair took [expr {[clock seconds] - $started}] s"

# Report, with the SRAM inputs' hold at the fast corner
estimate_parasitics -placement
report_design_area
report_flavours cts

# Report the spread of the flops' clock arrivals at both corners
foreach {corner property} {slow arrival_max_rise fast arrival_min_rise} {
    set arrivals [lsort -real [lmap pin [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "name == CLK"] {
        get_property $pin $property
    }]]
    set count [llength $arrivals]
    puts [format "cts: flop clock arrival at the %s corner: min %.0f, 5%% %.0f, median %.0f, 95%% %.0f, max %.0f ps" $corner \
        [lindex $arrivals 0] [lindex $arrivals [expr {$count / 20}]] [lindex $arrivals [expr {$count / 2}]] \
        [lindex $arrivals [expr {$count * 19 / 20}]] [lindex $arrivals end]]
}
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay min -corner fast -to [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*"] -filter "direction == input && name != clk"] -format end -group_path_count 5
write_db $build_dir/4_cts.odb
