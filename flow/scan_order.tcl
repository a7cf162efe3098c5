# Scan chain order by clock leaf

source flow/scan.tcl

# Follow a net back through buffers to the pin or port that drives it
proc chain_driver {net} {
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return $bterm }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} { return $driver }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

# Read a chain back from its scan_out gate: the flops in shift order, the net at the first SI, and
# for each flop the net that feeds the next SI
proc trace_chain {index} {
    set block [ord::get_db_block]
    set gate [$block findInst "scan_out_gate_$index"]
    if {$gate eq "NULL"} { error "scan: chain $index has no scan_out gate" }
    set net [[$gate findITerm A] getNet]
    set flops {}
    set outputs {}
    while {1} {
        set driver [chain_driver $net]
        if {$driver eq ""} { error "scan: chain $index breaks after [llength $flops] flops" }
        if {[string match *dbBTerm* $driver]} {
            if {[$driver getName] ne "scan_in\[$index\]"} { error "scan: chain $index starts at [$driver getName]" }
            return [list $flops $net $outputs]
        }
        set flop [$driver getInst]
        if {![string match SDFH* [[$flop getMaster] getName]] || [[$driver getMTerm] getName] ne "QN"} {
            error "scan: chain $index passes [$flop getName]"
        }
        if {[dict exists $outputs [$flop getName]]} { error "scan: chain $index loops at [$flop getName]" }
        dict set outputs [$flop getName] $net
        set flops [linsert $flops 0 $flop]
        set net [[$flop findITerm SI] getNet]
    }
}

# Name the driver of a flop's clock net, its leaf
proc clock_leaf {flop} {
    set net [[$flop findITerm CLK] getNet]
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { return [[$iterm getInst] getName] }
        }
    }
    return [$flop getName]
}

# Tell whether a flop's clock passes a clock gate, following the tree's buffers back
proc behind_gate {flop} {
    set net [[$flop findITerm CLK] getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return 0 }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} { return 1 }
        if {![regexp {^(BUF|INV)} $master]} { return 0 }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}

# Find the unit nearest a point, other than one unit
proc nearest_unit {units x y {other ""}} {
    set best ""
    set best_distance Inf
    foreach unit $units {
        if {$unit eq $other} continue
        set distance [expr {abs([lindex $unit 0] - $x) + abs([lindex $unit 1] - $y)}]
        if {$distance < $best_distance} {
            set best $unit
            set best_distance $distance
        }
    }
    return $best
}

# Visit units nearest first, starting from a point
proc nearest_path {units x y} {
    set path {}
    while {[llength $units]} {
        set best 0
        set best_distance Inf
        for {set index 0} {$index < [llength $units]} {incr index} {
            lassign [lindex $units $index] unit_x unit_y
            set distance [expr {abs($unit_x - $x) + abs($unit_y - $y)}]
            if {$distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
        }
        set unit [lindex $units $best]
        lappend path $unit
        set units [lreplace $units $best $best]
        lassign $unit x y
    }
    return $path
}

# Sum the distances between neighbouring flops of a chain, in um
proc chain_length {flops} {
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    set total 0
    set previous ""
    foreach flop $flops {
        lassign [$flop getLocation] x y
        if {$previous ne ""} { set total [expr {$total + abs($x - [lindex $previous 0]) + abs($y - [lindex $previous 1])}] }
        set previous [list $x $y]
    }
    return [expr {$total / double($units)}]
}

# Count a chain's links between leaves, and those from a free leaf into a gated one
proc leaf_changes {flops} {
    set changes 0
    set into_gated 0
    set previous ""
    foreach flop $flops {
        set leaf [clock_leaf $flop]
        set gated [behind_gate $flop]
        if {$previous ne "" && $leaf ne [lindex $previous 0]} {
            incr changes
            if {$gated && ![lindex $previous 1]} { incr into_gated }
        }
        set previous [list $leaf $gated]
    }
    return [list $changes $into_gated]
}

# Restitch every chain so that the flops of one clock leaf follow each other. A link within a leaf has its
# whole clock path in common and needs no hold buffer. In run base-r6, stitched by place alone, hold repair
# at the tree put 5,499 of its 5,685 buffers on links between leaves, and the 14 scan inputs that missed
# hold once routed were on unbuffered links between leaves.
proc scan_order {report} {
    set block [ord::get_db_block]
    set chain_count 16
    set ring_chain 15

    # Read the chains as stitched
    set chains {}
    set heads {}
    set outputs {}
    set domains {}
    set flops {}
    for {set index 0} {$index < $chain_count} {incr index} {
        lassign [trace_chain $index] chain head chain_outputs
        lappend chains $chain
        lappend heads $head
        set outputs [dict merge $outputs $chain_outputs]
        set domain [expr {$index == $ring_chain ? "ring_clk" : "clk"}]
        foreach flop $chain {
            dict set domains [$flop getName] $domain
            lappend flops $flop
        }
    }
    set total 0
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} { incr total }
    }
    if {[llength $flops] != $total || [dict size $domains] != $total} {
        error "scan: chains hold [llength $flops] flops ([dict size $domains] distinct) of $total"
    }

    # Keep synchronizers whole, and check that the stitch kept them whole too
    set units [scan_units $flops $domains]
    set unit_of {}
    dict for {domain list} $units {
        foreach unit $list {
            dict set unit_of [[lindex $unit 2 0] getName] $unit
        }
    }
    foreach chain $chains {
        for {set position 0} {$position < [llength $chain]} {incr position} {
            set name [[lindex $chain $position] getName]
            if {![dict exists $unit_of $name]} continue
            set stages [lindex [dict get $unit_of $name] 2]
            if {[lrange $chain $position [expr {$position + [llength $stages] - 1}]] ne $stages} {
                error "scan: synchronizer at $name is not whole in its chain"
            }
        }
    }

    # Order each chain by leaf: each kind of leaf, gated or free, along a snake, the units of a leaf
    # nearest first. A link from a free leaf into a gated one missed hold after routing in run base-r6
    # (8 of 14 misses): the two trees share only the clk port, and the routed free tree came out about
    # 12 ps faster against the gated trees than global route had estimated.
    set hold_master [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]
    set hold_cells 0
    set channel [open $report w]
    set before_length 0.0
    set after_length 0.0
    set before_changes 0
    set after_changes 0
    set before_into_gated 0
    set after_into_gated 0
    for {set index 0} {$index < $chain_count} {incr index} {
        set chain [lindex $chains $index]
        set kinds {1 {} 0 {}}
        set last ""
        foreach flop $chain {
            if {![dict exists $unit_of [$flop getName]]} continue
            set last [dict get $unit_of [$flop getName]]
            set gated [behind_gate $flop]
            set leaves [dict get $kinds $gated]
            dict lappend leaves [clock_leaf $flop] $last
            dict set kinds $gated $leaves
        }
        set leaf_count [tcl::mathop::+ {*}[lmap leaves [dict values $kinds] { dict size $leaves }]]

        # Keep the first and last units, since the nets from scan_in and to the scan_out gate carry the
        # buffers that placement's repair put on their long wires to the ports. Start with the first unit's
        # kind, which leaves at most one link a chain from a free leaf into a gated one.
        set first [dict get $unit_of [[lindex $chain 0] getName]]
        set first_gated [behind_gate [lindex $chain 0]]
        set kinds [list [dict get $kinds $first_gated] [dict get $kinds [expr {!$first_gated}]]]
        set kinds [lsearch -all -inline -not -exact $kinds {}]

        # Line up the leaves, the first unit's leaf ahead and the last unit's leaf behind
        set sequence {}
        set last_group ""
        foreach leaves $kinds {
            set groups {}
            dict for {leaf members} $leaves {
                set sum_x 0.0
                set sum_y 0.0
                foreach unit $members {
                    set sum_x [expr {$sum_x + [lindex $unit 0]}]
                    set sum_y [expr {$sum_y + [lindex $unit 1]}]
                }
                set group [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}] $members]
                if {[lsearch -exact $members $first] >= 0} {
                    if {[lsearch -exact $members $last] >= 0} {
                        set group [list {*}[lrange $group 0 1] [lsearch -all -inline -not -exact $members $last]]
                        set last_group [list {*}[lrange $last 0 1] [list $last]]
                    }
                    set sequence [linsert $sequence 0 $group]
                } elseif {[lsearch -exact $members $last] >= 0} {
                    set last_group $group
                } else {
                    lappend groups $group
                }
            }
            lappend sequence {*}[snake $groups]
        }
        if {$last_group ne ""} { lappend sequence $last_group }

        # Walk the leaves, holding the first unit at the start and the last unit at the end
        lassign $first x y
        set order {}
        foreach group $sequence {
            set members [lsearch -all -inline -exact -not [lindex $group 2] $first]
            set members [lsearch -all -inline -exact -not $members $last]
            set path [nearest_path $members $x $y]
            if {[lsearch -exact [lindex $group 2] $first] >= 0} { set path [linsert $path 0 $first] }
            if {[lsearch -exact [lindex $group 2] $last] >= 0 && $last ne $first} { lappend path $last }
            foreach unit $path {
                lappend order {*}[lindex $unit 2]
                lassign $unit x y
            }
        }
        if {[lsort [lmap flop $order { $flop getName }]] ne [lsort [lmap flop $chain { $flop getName }]]} {
            error "scan: chain $index lost or gained flops in ordering"
        }

        # Rewire from the head net to the first SI, and from each flop's old scan output to the next SI.
        # The old output is the QN net, or the output of a buffer that placement's repair put between
        # QN and SI, which then keeps serving the link.
        foreach flop $chain { [$flop findITerm SI] disconnect }
        set gate [$block findInst "scan_out_gate_$index"]
        [$gate findITerm A] disconnect
        set previous [lindex $heads $index]
        set previous_gated 1
        foreach flop $order {
            set gated [behind_gate $flop]

            # Delay a link from a free leaf into a gated one by a hold cell, since routing took up to
            # 24 ps from such a link's hold slack in run base-r6
            if {$gated && !$previous_gated} {
                set cell [odb::dbInst_create $block $hold_master "scan_hold_${index}_$hold_cells"]
                set net [odb::dbNet_create $block "scan_hold_net_${index}_$hold_cells"]
                [$cell findITerm A] connect $previous
                [$cell findITerm Y] connect $net
                lassign [$flop getLocation] x y
                $cell setLocation $x $y
                $cell setPlacementStatus PLACED
                set previous $net
                incr hold_cells
            }
            [$flop findITerm SI] connect $previous
            set previous [dict get $outputs [$flop getName]]
            set previous_gated $gated
            puts $channel "$index [$flop getName]"
        }
        [$gate findITerm A] connect $previous

        set before_length [expr {$before_length + [chain_length $chain]}]
        set after_length [expr {$after_length + [chain_length $order]}]
        lassign [leaf_changes $chain] changes into_gated
        incr before_changes $changes
        incr before_into_gated $into_gated
        lassign [leaf_changes $order] changes into_gated
        incr after_changes $changes
        incr after_into_gated $into_gated
        puts "scan: chain $index holds [llength $order] flops on $leaf_count leaves, $changes links between leaves"
    }
    close $channel
    puts "scan: $after_changes links between leaves, were $before_changes; $after_into_gated from a free leaf into a gated one, were $before_into_gated"
    puts [format "scan: flop to flop distance %.0f um, was %.0f um" $after_length $before_length]
    puts "scan: $hold_cells hold cells on links from a free leaf into a gated one"
}
