# Scan replace and stitch

# Swap every flop for its scan twin and tie its enable to scan_en
proc scan_replace {} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set scan_enable [[$block findBTerm scan_en] getNet]

    # Collect the flops first, since the swap rebuilds each instance
    set flops {}
    foreach inst [$block getInsts] {
        if {[regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> size flavour]} {
            lappend flops [list $inst SDFHx${size}_ASAP7_75t_$flavour]
        }
    }

    foreach entry $flops {
        lassign $entry inst scan_name
        set name [$inst getName]
        set nets {}
        foreach pin {D CLK QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst

        # Rebuild the flop under its own name, with SI left open until stitching
        set scan_flop [odb::dbInst_create $block [$db findMaster $scan_name] $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
        }
        [$scan_flop findITerm SE] connect $scan_enable
    }
    puts "scan: replaced [llength $flops] flops"
    return [llength $flops]
}

# Follow a clock net back through gates and buffers to its port
proc clock_source {net} {
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} { set input [$inst findITerm A] }
        if {$input eq "NULL"} { return "" }
        set net [$input getNet]
    }
    return ""
}

# Find the scan flop fed by a net, looking through buffers and inverters
proc next_flop {net} {
    set flops {}
    set others 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]

        # Skip scan inputs and scan_out gates, so that a stitched chain hides no synchronizer
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} continue
        if {[string match scan_out_gate_* [$inst getName]]} continue
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "D"} {
            lappend flops $inst
        } elseif {[regexp {^(INV|BUF)} $master]} {
            set found [next_flop [[$inst findITerm Y] getNet]]
            if {$found eq ""} { incr others } else { lappend flops $found }
        } else {
            incr others
        }
    }
    if {[llength $flops] == 1 && $others == 0} { return [lindex $flops 0] }
    return ""
}

# Tell whether a flop's data comes from another clock or straight from a port
proc foreign_data {flop domain domains} {
    set net [[$flop findITerm D] getNet]
    for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]]} { return 1 }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return 0 }
        set master [[$driver getMaster] getName]
        if {[string match SDFH* $master]} {
            return [expr {[dict get $domains [$driver getName]] ne $domain}]
        }
        if {![regexp {^(INV|BUF)} $master]} { return 0 }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}

# Group flops into units by clock domain, each synchronizer's stages together with the first stage ahead
proc scan_units {flops domains} {
    set taken {}
    set units {clk {} ring_clk {}}
    set synchronizers 0
    foreach flop $flops {
        set name [$flop getName]
        set domain [dict get $domains $name]
        if {[dict exists $taken $name] || ![foreign_data $flop $domain $domains]} continue
        set stages [list $flop]
        set next [next_flop [[$flop findITerm QN] getNet]]
        while {$next ne "" && [dict get $domains [$next getName]] eq $domain && ![dict exists $taken [$next getName]] && [llength $stages] < 4} {
            lappend stages $next
            set next [next_flop [[$next findITerm QN] getNet]]
        }
        if {[llength $stages] < 2} continue
        foreach stage $stages { dict set taken [$stage getName] 1 }
        lassign [[lindex $stages 0] getLocation] x y
        dict lappend units $domain [list $x $y $stages]
        incr synchronizers
    }
    foreach flop $flops {
        if {[dict exists $taken [$flop getName]]} continue
        lassign [$flop getLocation] x y
        dict lappend units [dict get $domains [$flop getName]] [list $x $y [list $flop]]
    }
    puts "scan: [llength $flops] flops, $synchronizers synchronizers kept in order"
    return $units
}

# Order units along a snake: up the west half of their box, down the east half
proc snake {units} {
    set xs [lsort -real [lmap unit $units { lindex $unit 0 }]]
    set middle [lindex $xs [expr {[llength $xs] / 2}]]
    set west {}
    set east {}
    foreach unit $units {
        if {[lindex $unit 0] < $middle} { lappend west $unit } else { lappend east $unit }
    }
    return [concat [lsort -real -index 1 $west] [lsort -real -decreasing -index 1 $east]]
}

# Stitch 15 balanced clk chains and one ring_clk chain by location, gate scan_out with scan_en
proc scan_stitch {report} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set core_chains 15

    # Sort flops by clock domain
    set domains {}
    set flops {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set source [clock_source [[$inst findITerm CLK] getNet]]
        if {$source ni {clk ring_clk}} {
            puts "scan: [$inst getName] has clock source '$source', put on a clk chain"
            set source clk
        }
        dict set domains [$inst getName] $source
        lappend flops $inst
    }

    # Keep each synchronizer's stages together, first stage ahead of the next
    set units [scan_units $flops $domains]

    # Cut the clk flops into vertical stripes of equal count
    set core_units [lsort -real -index 0 [dict get $units clk]]
    set total 0
    foreach unit $core_units { incr total [llength [lindex $unit 2]] }
    set chains {}
    set group {}
    set count 0
    set chain 0
    foreach unit $core_units {
        lappend group $unit
        incr count [llength [lindex $unit 2]]
        if {$chain < $core_chains - 1 && $count >= ($chain + 1) * $total / double($core_chains)} {
            lappend chains [snake $group]
            set group {}
            incr chain
        }
    }
    lappend chains [snake $group]
    lappend chains [snake [dict get $units ring_clk]]

    # Wire each chain from scan_in through QN to SI
    set channel [open $report w]
    set and_master [$db findMaster AND2x2_ASAP7_75t_R]
    set scan_enable [[$block findBTerm scan_en] getNet]
    for {set index 0} {$index < [llength $chains]} {incr index} {
        set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
        set length 0
        foreach unit [lindex $chains $index] {
            foreach flop [lindex $unit 2] {
                [$flop findITerm SI] connect $previous
                set previous [[$flop findITerm QN] getNet]
                puts $channel "$index [$flop getName]"
                incr length
            }
        }

        # Gate scan_out so that it stays low while scan_en is low
        set port [$block findBTerm "scan_out\[$index\]"]
        $port disconnect
        set output [odb::dbNet_create $block "scan_out_gated\[$index\]"]
        $port connect $output
        set gate [odb::dbInst_create $block $and_master "scan_out_gate_$index"]
        [$gate findITerm A] connect $previous
        [$gate findITerm B] connect $scan_enable
        [$gate findITerm Y] connect $output
        set box [$port getBBox]
        $gate setLocation [$box xMin] [$box yMin]
        $gate setPlacementStatus PLACED
        puts "scan: chain $index holds $length flops"
    }
    close $channel
    remove_dead_drivers
}

# Remove buffers and ties whose outputs no longer drive anything
proc remove_dead_drivers {} {
    set block [ord::get_db_block]
    set removed 1
    set total 0
    while {$removed} {
        set removed 0
        foreach inst [$block getInsts] {
            if {![regexp {^(BUF|TIEHI|TIELO)} [[$inst getMaster] getName]]} continue
            set net NULL
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal]} { set net [$iterm getNet] }
            }
            if {$net ne "NULL" && ([$net getITermCount] > 1 || [$net getBTermCount] > 0)} continue
            odb::dbInst_destroy $inst
            if {$net ne "NULL"} { odb::dbNet_destroy $net }
            incr removed
        }
        incr total $removed
    }
    puts "scan: removed $total dead buffers and ties"
}
