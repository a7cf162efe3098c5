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

# Give the registers that a macro parts from their leaf buffer a leaf buffer of their own on their side. The
# tree builder clusters sinks without regard to macros, and the global router routes a leaf net as a signal,
# low and around the macro: in run final-r4 the leaf of u_slots.u_file.slot[24].identity_clock drove four
# registers across u_intake.u_ctx0's SRAM by an 85 um detour on M2 and M3 (clock slew 122 ps at SS at global
# route, 102.8 ps at TT routed). The new buffer hangs on the leaf buffer's own input net, which then drives only
# buffers and is routed on the clock layers over the macro, and it stands at the leaf's level of the tree.
proc macro_boxes {} {
    set boxes {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $boxes
}

# Tell whether a horizontal or vertical segment passes through a box
proc segment_crosses {x1 y1 x2 y2 box} {
    lassign $box left bottom right top
    expr {max($x1, $x2) > $left && min($x1, $x2) < $right && max($y1, $y2) > $bottom && min($y1, $y2) < $top}
}

# Tell whether both L-shaped paths between two points pass through a macro
proc macro_between {x1 y1 x2 y2 boxes} {
    foreach corner [list [list $x2 $y1] [list $x1 $y2]] {
        lassign $corner cx cy
        set blocked 0
        foreach box $boxes {
            if {[segment_crosses $x1 $y1 $cx $cy $box] || [segment_crosses $cx $cy $x2 $y2 $box]} { set blocked 1; break }
        }
        if {!$blocked} { return 0 }
    }
    return 1
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc split_leaves_at_macros {} {
    set block [ord::get_db_block]
    set boxes [macro_boxes]
    set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
    set split 0
    set moved 0
    set unsplit {}
    foreach inst [$block getInsts] {
        if {![string match clkbuf* [$inst getName]]} continue
        set output [$inst findITerm Y]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} continue

        # Group the registers on the net so that no macro stands between the members of a group
        set groups {}
        foreach iterm [[$output getNet] getITerms] {
            set sink [$iterm getInst]
            if {$sink eq $inst || [regexp {^(BUF|INV|ICG)} [[$sink getMaster] getName]] || [[$sink getMaster] isBlock]} continue
            lassign [centre $sink] sx sy
            set placed 0
            for {set index 0} {$index < [llength $groups]} {incr index} {
                lassign [lindex $groups $index 0] gx gy
                if {![macro_between $gx $gy $sx $sy $boxes]} {
                    lset groups $index [concat [lindex $groups $index] [list [list $sx $sy $iterm]]]
                    set placed 1
                    break
                }
            }
            if {!$placed} { lappend groups [list [list $sx $sy $iterm]] }
        }
        if {[llength $groups] < 2} continue
        if {![string match BUF* [[$inst getMaster] getName]]} {
            lappend unsplit [$inst getName]
            continue
        }

        # The largest group keeps the leaf buffer; each other group gets a buffer of its own
        set groups [lsort -command {apply {{a b} { expr {[llength $b] - [llength $a]}}}} $groups]
        set name [string map {. _ / _ \\ {} [ _ ] _} [$inst getName]]
        set count 0
        foreach group [lrange $groups 1 end] {
            incr count
            set buffer [odb::dbInst_create $block $master clkbuf_split_${count}_$name]
            set net [odb::dbNet_create $block clknet_split_${count}_$name]
            $net setSigType CLOCK
            [$buffer findITerm A] connect [[$inst findITerm A] getNet]
            [$buffer findITerm Y] connect $net
            set sum_x 0.0
            set sum_y 0.0
            foreach member $group {
                lassign $member sx sy iterm
                $iterm disconnect
                $iterm connect $net
                set sum_x [expr {$sum_x + $sx}]
                set sum_y [expr {$sum_y + $sy}]
            }
            $buffer setLocation [expr {int($sum_x / [llength $group])}] [expr {int($sum_y / [llength $group])}]
            $buffer setPlacementStatus PLACED
            incr moved [llength $group]
        }
        puts "cts: leaf [$inst getName] split at macros into [llength $groups] leaves, sizes [lmap group $groups { llength $group }]"
        incr split
    }
    puts "cts: split $split leaves at macros, $moved registers moved; [llength $unsplit] leaves with registers on both sides of a macro left as they are, their driver no buffer: $unsplit"
}
split_leaves_at_macros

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
    foreach pin [flop_clock_pins] {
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
    set slow [lmap pin [flop_clock_pins] {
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

# Hold the port registers' clock near the flops' mean. Sign-off holds every register on a port path within 5%
# of the period of its clock's mean at each corner (55.6 ps on clk). In run final-r4 one branch of the tree
# clocked 17 port registers of clk up to 62.7 ps late at SS, and no step looked at them. A port register more
# than port_window from the mean at either corner moves to the net of its own tree (below the same root, so
# never past a clock gate) whose arrival, with the wire to the register, comes nearest the mean.
set port_window 25.0
set port_limit 55.5

# Name the clock port behind a clock net, through the tree's buffers and clock gates; empty when none
proc clock_port {net} {
    for {set depth 0} {$depth < 48} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return "" }
        set master [[$driver getMaster] getName]
        if {[regexp {^(BUF|INV)} $master]} {
            set net [[$driver findITerm A] getNet]
        } elseif {[string match ICG* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } else {
            return ""
        }
        if {$net eq "NULL"} { return "" }
    }
    return ""
}

# The registers on paths from and to the functional ports (scan ports and clocks aside) that clk clocks
proc port_registers {} {
    set names {}
    foreach port [all_inputs] {
        set name [get_full_name $port]
        if {[string match scan_* $name] || $name in {clk ring_clk}} continue
        foreach pin [get_fanout -from $port -endpoints_only -flat] { dict set names [get_full_name [get_cells -of_objects $pin]] 1 }
    }
    foreach port [all_outputs] {
        if {[string match scan_* [get_full_name $port]]} continue
        foreach pin [get_fanin -to $port -startpoints_only -flat] { dict set names [get_full_name [get_cells -of_objects $pin]] 1 }
    }
    set registers {}
    foreach name [dict keys $names] {
        set inst [sta::sta_to_db_inst [get_cells $name]]
        if {[[$inst getMaster] isBlock]} continue
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
        if {[clock_port [$clock_pin getNet]] ne "clk"} continue
        lappend registers $inst
    }
    return $registers
}

# Clock arrival of a register's clock pin, or of a driver's output, at the fast and the slow corner
proc pin_arrivals {inst pin} {
    set sta_pin [get_pins [$inst getName]/$pin]
    list [get_property $sta_pin arrival_min_rise] [get_property $sta_pin arrival_max_rise]
}

# Offsets of a register's clock from the flops' mean at both corners, and the larger magnitude
proc port_offsets {inst means} {
    set offsets [lmap arrival [pin_arrivals $inst CLK] mean $means { expr {$arrival - $mean} }]
    list $offsets [tcl::mathfunc::max {*}[lmap offset $offsets { expr {abs($offset)} }]]
}

# Move each port register outside the window to the tree net that brings it nearest the mean. The wire from a
# net to the register is taken as the register's present wire delay plus 0.3 ps/um (fast) and 0.5 ps/um
# (slow) of added distance; a net more than 25 um away is not taken, since a long wire on a trunk net delays
# its whole subtree, and 0.3 ps/um is charged to favour near nets. A net takes at most 4 moved registers,
# and each one it has already taken is charged 2 ps: in a trial without that cap, 30 registers moved onto one
# trunk net of the base revision delayed its whole subtree, and the next round moved them back.
proc hold_port_registers {registers window} {
    global port_takers
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set means [flop_means]
    set tap_lists {}
    set moved 0
    foreach inst $registers {
        lassign [port_offsets $inst $means] offsets worst
        if {$worst <= $window} continue
        set clock_pin [$inst findITerm CLK]
        set net [$clock_pin getNet]
        set root [tree_root $net]
        if {![dict exists $tap_lists $root]} {
            dict set tap_lists $root [lmap tap [tree_taps $root] { list {*}$tap [slow_tap_arrival [lindex $tap 0]] }]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} continue
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set dbox [$driver getBBox]
        set present [expr {(abs(([$dbox xMin] + [$dbox xMax]) / 2 - $x) + abs(([$dbox yMin] + [$dbox yMax]) / 2 - $y)) / double($units)}]
        set local [lmap register [pin_arrivals $inst CLK] source [pin_arrivals $driver Y] { expr {$register - $source} }]
        set best ""
        set best_cost $worst
        foreach tap [dict get $tap_lists $root] {
            lassign $tap tap_net tap_x tap_y fast slow
            if {$tap_net eq $net} continue
            set taken [expr {[dict exists $port_takers $tap_net] ? [dict get $port_takers $tap_net] : 0}]
            if {$taken >= 4} continue
            set distance [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / double($units)}]
            if {$distance > 25.0} continue
            set added [expr {max(0.0, $distance - $present)}]
            set predicted [list [expr {$fast + [lindex $local 0] + 0.3 * $added}] [expr {$slow + [lindex $local 1] + 0.5 * $added}]]
            set cost [expr {2.0 * $taken + 0.3 * $distance + [tcl::mathfunc::max {*}[lmap arrival $predicted mean $means { expr {abs($arrival - $mean)} }]]}]
            if {$cost < $best_cost} {
                set best $tap_net
                set best_cost $cost
            }
        }
        if {$best eq ""} continue
        $clock_pin disconnect
        $clock_pin connect $best
        dict incr port_takers $best
        lappend ::port_moves [list $clock_pin $net $best]
        puts [format "cts: port register %s moved from %s to %s, offsets %+.1f and %+.1f ps at the fast and the slow corner, %.1f ps expected" \
            [$inst getName] [$net getName] [$best getName] {*}$offsets $best_cost]
        incr moved
    }
    return $moved
}

# Report the port registers' offsets at both corners, and stop when one is outside the limit
proc report_port_registers {registers window limit} {
    set means [flop_means]
    set outside 0
    set worst_name ""
    set worst 0.0
    foreach inst $registers {
        lassign [port_offsets $inst $means] offsets magnitude
        if {$magnitude > $window} {
            incr outside
            if {$limit < 1e9} {
                puts [format "cts: port register %s %+.1f ps at the fast corner, %+.1f ps at the slow, on %s" \
                    [$inst getName] {*}$offsets [[[$inst findITerm CLK] getNet] getName]]
            }
        }
        if {$magnitude > $worst} {
            set worst $magnitude
            set worst_name [$inst getName]
        }
    }
    puts [format "cts: %d port registers of clk, %d over %.0f ps from the flops' mean at a corner, worst %.1f ps at %s" \
        [llength $registers] $outside $window $worst $worst_name]
    if {$worst > $limit} { error "cts: port register $worst_name is [format %.1f $worst] ps from the flops' mean, over $limit ps" }
    return $worst
}

set port_register_list [port_registers]
set port_takers {}
# A round whose moves leave the worst port register further from the mean is undone, and the moves stop there
set port_worst [report_port_registers $port_register_list $port_window 1e9]
for {set round 1} {$round <= 3} {incr round} {
    set port_moves {}
    set moved [hold_port_registers $port_register_list $port_window]
    estimate_parasitics -placement
    puts "cts: port register round $round moved $moved"
    if {!$moved} break
    set worst [report_port_registers $port_register_list $port_window 1e9]
    if {$worst > $port_worst} {
        foreach move [lreverse $port_moves] {
            lassign $move clock_pin from to
            $clock_pin disconnect
            $clock_pin connect $from
            dict incr port_takers $to -1
        }
        estimate_parasitics -placement
        puts "cts: port register round $round undone"
        break
    }
    set port_worst $worst
}
report_port_registers $port_register_list $port_window $port_limit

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
    set arrivals [lsort -real [lmap pin [flop_clock_pins] {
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
