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

# Give each SRAM its own clock buffer beside its clock pin, fed by a driver placed beside a clock-tree tap.
# Hung on the tap itself, the long wire to the buffer delayed the tap's subtree by up to 28 ps at the fast
# corner in run base-r6, and moved the flops' mean arrival by 7 ps.
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]

# Keep each SRAM's advance over the flops' mean clock arrival within 20 to 100 ps at both corners. At FF, 20 ps
# and the 60 ps from a pocket register's clock to the SRAM pin (QN and its inverter) meet the SRAM's 55 ps hold
# and 8 ps uncertainty, and at SS 100 ps still leaves the address stage into the SRAM the data stage's 750 ps.
set advance_low 20.0
set advance_high 100.0

# Mean flop clock arrival at the fast and the slow corner
proc flop_means {} {
    set slow [lmap pin [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "name == CLK"] {
        get_property $pin arrival_max_rise
    }]
    list [mean_flop_arrival] [expr {[tcl::mathop::+ {*}$slow] / [llength $slow]}]
}

# Slow-corner arrival at the output of a tap's buffer
proc slow_tap_arrival {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [get_property [get_pins [[$iterm getInst] getName]/Y] arrival_max_rise]
        }
    }
    error "cts: tap $net has no driver"
}

# Manhattan distance from a tap to a point, in um
proc tap_distance {tap x y} {
    expr {(abs([lindex $tap 1] - $x) + abs([lindex $tap 2] - $y)) / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# Advance of an SRAM's clock over the flops' mean, at both corners
proc sram_advances {inst means} {
    set pin [get_pins [$inst getName]/clk]
    list [expr {[lindex $means 0] - [get_property $pin arrival_min_rise]}] \
        [expr {[lindex $means 1] - [get_property $pin arrival_max_rise]}]
}

# Least margin of some advances to the window, negative when one is outside
proc window_margin {advances} {
    set margin 1e9
    foreach advance $advances {
        set margin [expr {min($margin, $advance - $::advance_low, $::advance_high - $advance)}]
    }
    return $margin
}

# Pick the untried tap whose predicted advances keep the widest margin, with a delay from tap to SRAM of
# intercept + slope * distance + curve * distance^2 at each corner. A charge of 0.05 ps/um favours near taps,
# since a long wire's delay is the least certain part of the estimate.
proc pick_tap {taps tried x y means intercepts shapes} {
    set best ""
    set best_margin -1e9
    foreach tap $taps {
        if {[dict exists $tried [lindex $tap 0]]} continue
        set distance [tap_distance $tap $x $y]
        set advances [lmap mean $means arrival [lrange $tap 3 4] intercept $intercepts shape $shapes {
            lassign $shape slope curve
            expr {$mean - $arrival - $intercept - $slope * $distance - $curve * $distance ** 2}
        }]
        set margin [expr {[window_margin $advances] - 0.05 * $distance}]
        if {$margin > $best_margin} {
            set best $tap
            set best_margin $margin
        }
    }
    return [list $best $best_margin]
}

# Fit delay = intercept + slope * distance + curve * distance^2 by least squares, returning slope and curve
proc fit_delay_shape {points} {
    set sums [lrepeat 5 0.0]
    set moments [lrepeat 3 0.0]
    foreach point $points {
        lassign $point distance delay
        for {set power 0} {$power < 5} {incr power} {
            lset sums $power [expr {[lindex $sums $power] + $distance ** $power}]
        }
        for {set power 0} {$power < 3} {incr power} {
            lset moments $power [expr {[lindex $moments $power] + $delay * $distance ** $power}]
        }
    }
    lassign $sums s0 s1 s2 s3 s4
    lassign $moments m0 m1 m2
    set determinant [expr {$s0 * ($s2 * $s4 - $s3 * $s3) - $s1 * ($s1 * $s4 - $s3 * $s2) + $s2 * ($s1 * $s3 - $s2 * $s2)}]
    if {abs($determinant) < 1e-9 * $s0 * $s2 * $s4} { return "" }
    set slope [expr {($s0 * ($m1 * $s4 - $s3 * $m2) - $m0 * ($s1 * $s4 - $s3 * $s2) + $s2 * ($s1 * $m2 - $m1 * $s2)) / $determinant}]
    set curve [expr {($s0 * ($s2 * $m2 - $m1 * $s3) - $s1 * ($s1 * $m2 - $m1 * $s2) + $m0 * ($s1 * $s3 - $s2 * $s2)) / $determinant}]
    return [list $slope $curve]
}

# Feed an SRAM's driver from a tap, and put the driver on the tap's buffer for legalisation
proc hang_driver {driver tap} {
    set input [$driver findITerm A]
    if {[$input getNet] ne "NULL"} { $input disconnect }
    $input connect [lindex $tap 0]
    $driver setLocation [lindex $tap 1] [lindex $tap 2]
    $driver setPlacementStatus PLACED
}

# Build the drivers and buffers, with a first pick by the fast-corner arrival, aiming 40 ps ahead of the mean
# with 30 ps for the two buffers
set means [flop_means]
set tap_lists {}
set hookups {}
foreach entry $srams {
    lassign $entry inst root
    if {![dict exists $tap_lists $root]} {
        dict set tap_lists $root [lmap tap [tree_taps $root] { list {*}$tap [slow_tap_arrival [lindex $tap 0]] }]
    }
    if {![llength [dict get $tap_lists $root]]} { error "cts: no clock-tree tap below [$root getName] for [$inst getName]" }
    set pin [$inst findITerm clk]
    set box [$pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set name [string map {. _ / _} [$inst getName]]
    set driver [odb::dbInst_create $block $buffer_master sram_clock_driver_$name]
    set buffer [odb::dbInst_create $block $buffer_master sram_clock_buffer_$name]
    set trunk [odb::dbNet_create $block sram_clock_trunk_$name]
    set net [odb::dbNet_create $block sram_clock_$name]
    $trunk setSigType CLOCK
    $net setSigType CLOCK
    [$driver findITerm Y] connect $trunk
    [$buffer findITerm A] connect $trunk
    [$buffer findITerm Y] connect $net
    $pin connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set tap [best_tap [dict get $tap_lists $root] $x $y [expr {[lindex $means 0] - 70.0}]]
    hang_driver $driver $tap
    lappend hookups [list $inst $driver $root $x $y $tap {}]
}

# Measure every SRAM on its tap, then try another tap for each SRAM whose best margin so far is under 12 ps,
# at most five times. The delay's shape is fitted over every measurement, and each SRAM keeps its own intercept.
set shapes {{0.3 0.0} {0.5 0.0}}
set history {}
for {set round 1} {1} {incr round} {
    estimate_parasitics -placement
    set means [flop_means]
    set samples {}
    set measured {}
    foreach hookup $hookups {
        lassign $hookup inst driver root x y tap tried
        set advances [sram_advances $inst $means]
        set delays [lmap mean $means advance $advances arrival [lrange $tap 3 4] { expr {$mean - $advance - $arrival} }]
        set distance [tap_distance $tap $x $y]
        lappend samples [list $distance $delays]
        lappend history [list $distance {*}$delays]
        dict set tried [lindex $tap 0] [list [window_margin $advances] $tap]
        lappend measured [list $inst $driver $root $x $y $tap $tried]
    }
    set hookups $measured

    # Fit the shape at each corner, keeping the last one when the fit fails
    set shapes [lmap corner {1 2} shape $shapes {
        set fitted [fit_delay_shape [lmap point $history { list [lindex $point 0] [lindex $point $corner] }]]
        expr {$fitted eq "" ? $shape : $fitted}
    }]

    # Try a new tap where it promises more than the best one measured
    set moved 0
    set next {}
    foreach hookup $hookups sample $samples {
        lassign $hookup inst driver root x y tap tried
        lassign $sample distance delays
        set best_margin [tcl::mathfunc::max {*}[lmap {net result} $tried { lindex $result 0 }]]
        if {$round < 5 && $best_margin < 12.0} {
            set intercepts [lmap delay $delays shape $shapes {
                lassign $shape slope curve
                expr {$delay - $slope * $distance - $curve * $distance ** 2}
            }]
            lassign [pick_tap [dict get $tap_lists $root] $tried $x $y $means $intercepts $shapes] choice predicted
            if {$choice ne "" && $predicted > $best_margin} {
                hang_driver $driver $choice
                set tap $choice
                incr moved
            }
        }
        lappend next [list $inst $driver $root $x $y $tap $tried]
    }
    set hookups $next
    puts [format "cts: SRAM clock round %d, delay %.2f ps/um and %.4f ps/um2 at the fast corner, %.2f and %.4f at the slow, %d drivers moved" \
        $round {*}[lindex $shapes 0] {*}[lindex $shapes 1] $moved]
    if {!$moved} break
}

# Return each SRAM to the tap that measured best
set hookups [lmap hookup $hookups {
    lassign $hookup inst driver root x y tap tried
    set best_margin -1e9
    dict for {net result} $tried {
        lassign $result margin candidate
        if {$margin > $best_margin} {
            set best_margin $margin
            set best $candidate
        }
    }
    if {[lindex $best 0] ne [lindex $tap 0]} { hang_driver $driver $best }
    list $inst $driver $root $x $y $best
}]
detailed_placement
estimate_parasitics -placement

# Report each SRAM's advance, and stop when one is outside the window
set means [flop_means]
set outside {}
foreach hookup $hookups {
    lassign $hookup inst driver root x y tap
    set advances [sram_advances $inst $means]
    puts [format "cts: SRAM %-26s advance %5.1f ps at the fast corner, %5.1f ps at the slow corner, from %s at %.0f um" \
        [$inst getName] {*}$advances [[lindex $tap 0] getName] [tap_distance $tap $x $y]]
    if {[window_margin $advances] < 0.0} { lappend outside [$inst getName] }
}
puts [format "cts: flop mean clock arrival %.1f ps at the fast corner, %.1f ps at the slow corner" {*}$means]
if {[llength $outside]} {
    error "cts: SRAM clock advance outside $advance_low to $advance_high ps at a corner: $outside"
}

# Restitch the scan chains leaf by leaf, ahead of hold repair
source flow/scan_order.tcl
scan_order $build_dir/scan_chains.txt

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
