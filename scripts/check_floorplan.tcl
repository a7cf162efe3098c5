# Floorplan and scan check

source flow/setup.tcl
source flow/scan.tcl
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/3_place.odb"}]
if {![file exists $database]} {
    puts "check: FAIL no database $database"
    exit 1
}
read_db $database
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set misses 0
puts "check: $database"

# Print one item and count a miss
proc verdict {item passed detail} {
    puts [format "check: %-4s %-12s %s" [expr {$passed ? "PASS" : "FAIL"}] $item $detail]
    if {!$passed} { incr ::misses }
}

# Tell whether two boxes overlap
proc overlaps {a b} {
    expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}
}

# Collect signal wire segments on some layers that cross a box
proc wires_in {block keepout {layers {M1 M2 M3 M4}}} {
    set found {}
    set decoder [odb::dbWireDecoder]
    foreach net [$block getNets] {
        set wire [$net getWire]

        # Decode every wire, since getBBox returns an optional that Tcl cannot read
        if {$wire eq "NULL"} continue
        $decoder begin $wire
        set layer ""
        set previous ""
        while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
            if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
                set layer [[$decoder getLayer] getName]
                set previous ""
            } elseif {$opcode in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
                set layer [[$decoder getLayer] getName]
            } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
                set point [lrange [$decoder getPoint] 0 1]
                if {$previous ne "" && $layer in $layers} {
                    lassign $previous x1 y1
                    lassign $point x2 y2
                    if {min($x1, $x2) <= [$keepout xMax] && max($x1, $x2) >= [$keepout xMin] && min($y1, $y2) <= [$keepout yMax] && max($y1, $y2) >= [$keepout yMin]} {
                        lappend found "[$net getName] $layer"
                        break
                    }
                }
                set previous $point
            }
        }
    }
    return $found
}

set die [$block getDieArea]
set core [$block getCoreArea]
set core_width [expr {[$core dx] / $units}]
set core_height [expr {[$core dy] / $units}]

# Utilisation: cells over the rows that macros, halos and the keep-out leave
set targets {base 50.0 final 54.0}
set target [expr {[dict exists $targets $rev] ? [dict get $targets $rev] : 50.0}]
set tolerance 4.0
set cell_area 0.0
set unplaced 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / ($units * $units)}]
    if {![$inst isPlaced]} { incr unplaced }
}
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [$box dx] * [$box dy] / ($units * $units)}]
}
set utilisation [expr {100.0 * $cell_area / $row_area}]
set detail [format "%.1f%% (cells %.0f um2 over %.0f um2 of rows), target %.0f%% +/- %.0f, %d unplaced" $utilisation $cell_area $row_area $target $tolerance $unplaced]

# The specification's utilisation is the placed figure; later stages add tree and hold buffers
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "place"}]
if {$stage eq "place"} {
    verdict utilisation [expr {abs($utilisation - $target) <= $tolerance && $unplaced == 0}] $detail
} else {
    puts [format "check: %-4s %-12s %s" SKIP utilisation "$detail; judged on the placed database only"]
    if {$unplaced} { verdict placed 0 "$unplaced cells unplaced" }
}

# Aspect of the core
set aspect [expr {max($core_width, $core_height) / min($core_width, $core_height)}]
verdict aspect [expr {$aspect >= 1.0 && $aspect <= 1.3}] [format "%.3f (core %.2f x %.2f um)" $aspect $core_width $core_height]

# Keep-out: 10 x 10 um at 60% of the width and 40% of the height
set centre_x [expr {[$core xMin] / $units + 0.6 * $core_width}]
set centre_y [expr {[$core yMin] / $units + 0.4 * $core_height}]
set keepout ""
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2 / $units}]
    set y [expr {([$box yMin] + [$box yMax]) / 2 / $units}]
    if {![$blockage isSoft] && abs($x - $centre_x) < 0.2 && abs($y - $centre_y) < 0.2 \
        && abs([$box getDX] / $units - 10.0) < 0.01 && abs([$box getDY] / $units - 10.0) < 0.01} {
        set keepout $box
    }
}
if {$keepout eq ""} {
    verdict keep-out 0 [format "no 10 x 10 um hard blockage centred at %.2f %.2f um" $centre_x $centre_y]
} else {
    set intruders {}
    foreach inst [$block getInsts] {
        if {[overlaps [$inst getBBox] $keepout]} { lappend intruders [$inst getName] }
    }
    foreach row [$block getRows] {
        if {[overlaps [$row getBBox] $keepout]} { lappend intruders "row [$row getName]" }
    }
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] && [[$box getTechLayer] getName] in {M1 M2 M3 M4} && [overlaps $box $keepout]} {
                    lappend intruders "[$net getName] [[$box getTechLayer] getName]"
                    break
                }
            }
        }
    }
    lappend intruders {*}[wires_in $block $keepout]

    # Hold the monitor's corridor free of signal wires on its layers, under an obstruction on each
    lassign [lmap value $::env(CORRIDOR) { expr {round($value * $units)} }] x1 y1 x2 y2
    set corridor [odb::Rect]
    $corridor init $x1 $y1 $x2 $y2
    lappend intruders {*}[lmap found [wires_in $block $corridor $::env(CORRIDOR_LAYERS)] { string cat "corridor " $found }]
    foreach layer $::env(CORRIDOR_LAYERS) {
        set held 0
        foreach obstruction [$block getObstructions] {
            set box [$obstruction getBBox]
            if {[[$box getTechLayer] getName] eq $layer && [$box xMin] <= $x1 && [$box yMin] <= $y1 && [$box xMax] >= $x2 && [$box yMax] >= $y2} { set held 1 }
        }
        if {!$held} { lappend intruders "corridor not blocked on $layer" }
    }
    set covered {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box xMin] <= [$keepout xMin] && [$box yMin] <= [$keepout yMin] && [$box xMax] >= [$keepout xMax] && [$box yMax] >= [$keepout yMax]} {
            lappend covered [[$box getTechLayer] getName]
        }
    }
    set missing {}
    foreach layer {M1 M2 M3 M4} {
        if {$layer ni $covered} { lappend missing $layer }
    }
    verdict keep-out [expr {![llength $intruders] && ![llength $missing]}] \
        [format "at %.2f %.2f um, %d intruders {%s}, obstruction missing on {%s}" $centre_x $centre_y [llength $intruders] [lrange $intruders 0 4] $missing]
}

# Pin sides: quote link west, results east, the rest south
set wrong {}
set sides {west 0 east 0 south 0}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set expected [expr {[string match q_* $name] ? "west" : [string match r_* $name] ? "east" : "south"}]
    set box [$bterm getBBox]
    set side [expr {[$box xMin] == [$die xMin] ? "west" : [$box xMax] == [$die xMax] ? "east" : [$box yMin] == [$die yMin] ? "south" : "other"}]
    set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
    if {$side ne $expected || $layer ni {M4 M5 M6 M7}} { lappend wrong "$name $side $layer" }
    if {[dict exists $sides $side]} { dict incr sides $side }
}
verdict pins [expr {![llength $wrong]}] "$sides, [llength $wrong] misplaced {[lrange $wrong 0 4]}"

# Macro orientation: pairs face a shared pocket, singles face the logic
proc table_macro {table} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [regexp "(^|\[./\])u_${table}\[./\]u_ram\$" [$inst getName]]} { return $inst }
    }
    return ""
}
proc pin_side {inst} {
    set sum 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set box [$iterm getBBox]
        set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2.0}]
        incr count
    }
    set box [$inst getBBox]
    return [expr {$sum / $count < ([$box xMin] + [$box xMax]) / 2.0 ? "west" : "east"}]
}
set faults {}
foreach {west east} {ctx0 ctx1 ctx2 ctx3 fwd log rcpv cdfa cdfb dens} {
    set a [table_macro $west]
    set b [table_macro $east]
    if {$a eq "" || $b eq ""} { lappend faults "$west/$east missing"; continue }
    set pocket [expr {([[$b getBBox] xMin] - [[$a getBBox] xMax]) / $units}]
    if {[$a getOrient] ne "MY" || [$b getOrient] ne "R0" || [pin_side $a] ne "east" || [pin_side $b] ne "west" || $pocket < 14.0 || $pocket > 40.0} {
        lappend faults [format "%s %s %s / %s %s %s, pocket %.1f um" $west [$a getOrient] [pin_side $a] $east [$b getOrient] [pin_side $b] $pocket]
    }
}
foreach {table orient side} {rcpi MY east rcpg R0 west} {
    set a [table_macro $table]
    if {$a eq ""} { lappend faults "$table missing"; continue }
    if {[$a getOrient] ne $orient || [pin_side $a] ne $side} { lappend faults "$table [$a getOrient] pins [pin_side $a]" }
}
foreach table {ctx0 ctx1 ctx2 ctx3 fwd log} {
    set a [table_macro $table]
    if {$a ne "" && ([[$a getBBox] yMax] > [$core yMax] || [$core yMax] - [[$a getBBox] yMax] > 0.1 * $units)} { lappend faults "$table off the north core edge" }
}
foreach table {rcpi rcpv cdfa cdfb dens rcpg} {
    set a [table_macro $table]
    if {$a ne "" && ([[$a getBBox] yMin] < [$core yMin] || [[$a getBBox] yMin] - [$core yMin] > 0.1 * $units)} { lappend faults "$table off the south core edge" }
}
verdict macros [expr {![llength $faults]}] "12 tables, [llength $faults] faults {[lrange $faults 0 3]}"

# Routing layers: signals up to M7 in the flow's settings and the database, supply pins on M9
set faults {}
if {$top_signal_layer ne "M7" || $signal_layers ne "M2-M7"} { lappend faults "flow signal layers $signal_layers" }
set top_level [[[[ord::get_db] getTech] findLayer M7] getRoutingLevel]
set decoder [odb::dbWireDecoder]
set routed 0
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    incr routed
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode ni [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} continue
        set layer [$decoder getLayer]
        if {[$layer getRoutingLevel] > $top_level} { lappend faults "[$net getName] on [$layer getName]"; break }
    }
}
foreach net {VDD VSS} {
    set pins {}
    foreach bterm [[$block findNet $net] getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] { lappend pins [[$box getTechLayer] getName] }
        }
    }
    if {[lsort -unique $pins] ne "M9"} { lappend faults "$net pins on {[lsort -unique $pins]}" }
}
verdict layers [expr {![llength $faults]}] "signals M1-M7 with $routed nets routed, supply pins on M9, [llength $faults] faults {[lrange $faults 0 3]}"

# SLVT share: at most a quarter of the standard cells. Taps, fillers and decaps are left out of
# both counts, since they carry no logic and the flow adds them by area.
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $name] || ![regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour]} continue
    incr cells
    if {$flavour eq "SL"} { incr slvt }
}
set share [expr {100.0 * $slvt / max($cells, 1)}]
verdict slvt [expr {$cells > 0 && $share <= 25.0}] [format "%.1f%% (%d of %d cells), limit 25%%" $share $slvt $cells]

# Follow a net back through buffers to a port or a driving pin
proc through_buffers {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return $bterm }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} { return $driver }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

# Tell whether a flop is a synchronizer's first stage: foreign data, and one flop's D as its only functional load
proc first_stage {flop domains} {
    if {![foreign_data $flop [dict get $domains [$flop getName]] $domains]} { return 0 }
    set nets [list [[$flop findITerm QN] getNet]]
    set flops 0
    set others 0
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[string match SDFH* $master] && $pin eq "SI" || [string match scan_out_gate_* [$inst getName]]} continue
            if {[string match SDFH* $master] && $pin eq "D"} {
                incr flops
            } elseif {[regexp {^(BUF|HB)} $master]} {
                lappend nets [[$inst findITerm Y] getNet]
            } else {
                incr others
            }
        }
    }
    return [expr {$flops == 1 && $others == 0}]
}

# Scan chains: trace each scan_out back to its scan_in
set flops 0
set domains {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        dict set domains [$inst getName] [clock_source [[$inst findITerm CLK] getNet]]

        # Count the spare flops out, since they stand off the chains
        if {![string match spare_* [$inst getName]]} { incr flops }
    }
}
set chains {}
set faults {}
set stitched 0
for {set index 0} {$index < 16} {incr index} {
    set source [through_buffers [[$block findBTerm "scan_out\[$index\]"] getNet]]
    if {$source eq "" || [string match *dbBTerm* $source] || ![string match AND2* [[[$source getInst] getMaster] getName]]} {
        lappend faults "scan_out\[$index\] not gated"
        continue
    }
    set gate [$source getInst]
    set gated 0
    set step ""
    foreach pin {A B} {
        set found [through_buffers [[$gate findITerm $pin] getNet]]
        if {[string match *dbBTerm* $found] && [$found getName] eq "scan_en"} { set gated 1 } else { set step $found }
    }
    if {!$gated} { lappend faults "scan_out\[$index\] not gated by scan_en" }
    set length 0
    set clocks {}
    set last ""
    while {$step ne "" && ![string match *dbBTerm* $step] && [string match SDFH* [[[$step getInst] getMaster] getName]] && $length <= $flops} {
        set flop [$step getInst]
        if {$last eq ""} { set last $flop }
        incr length
        dict set clocks [dict get $domains [$flop getName]] 1
        set step [through_buffers [[$flop findITerm SI] getNet]]
    }
    if {![string match *dbBTerm* $step] || [$step getName] ne "scan_in\[$index\]"} {
        lappend faults "chain $index does not reach scan_in\[$index\]"
    }
    if {$last ne "" && [first_stage $last $domains]} {
        lappend faults "chain $index ends on the synchronizer stage [$last getName]"
    }
    set expected [expr {$index == 15 ? "ring_clk" : "clk"}]
    if {[dict keys $clocks] ne $expected} { lappend faults "chain $index clocked by {[dict keys $clocks]}" }
    lappend chains $length
    incr stitched $length
}
if {[llength $chains] == 16} {
    set core_lengths [lrange $chains 0 14]
    set spread [expr {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths]}]
    if {$spread > 4} { lappend faults "chains 0-14 differ by $spread flops" }
}
if {$stitched != $flops} { lappend faults "$stitched of $flops scan flops on chains" }
verdict scan [expr {![llength $faults]}] "[llength $chains] chains, lengths {$chains}, [llength $faults] faults {[lrange $faults 0 3]}"

# Name a pin's net, or say that it is open
proc net_name {net} {
    expr {$net eq "NULL" ? "no net" : [$net getName]}
}

# Tell whether an output pin drives nothing
proc open_output {iterm} {
    set net [$iterm getNet]
    expr {$net eq "NULL" || ([$net getITermCount] == 1 && [$net getBTermCount] == 0)}
}

# List a cell's supply pins that are not on VDD or VSS
proc loose_supplies {inst} {
    set loose {}
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [net_name [$iterm getNet]]
        if {$net ne [expr {$type eq "POWER" ? "VDD" : "VSS"}]} { lappend loose "[$inst getName]/[[$iterm getMTerm] getName] on $net" }
    }
    return $loose
}

# Follow a clock net back through buffers to a port, and count the buffers
proc clock_path {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        if {$net eq "NULL"} { return [list "no net" $depth] }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [list [$bterm getName] $depth] }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return [list "no driver on [$net getName]" $depth] }
        set master [[$driver getMaster] getName]
        if {![string match BUF* $master]} { return [list "$master [$driver getName]" $depth] }
        set net [[$driver findITerm A] getNet]
    }
    return [list "no port within 32 buffers" $depth]
}

# Find the largest Manhattan distance from a row sample to its nearest point, and that sample
proc reach {samples points} {
    set points [lsort -real -index 0 $points]
    set positions [lmap point $points { lindex $point 0 }]
    set count [llength $points]
    set worst -1.0
    set where {}
    foreach row $samples {
        lassign $row y xs
        set offsets [lmap point $points { expr {abs($y - [lindex $point 1])} }]

        # Sweep right for the nearest point on the left of each sample
        set lefts {}
        set best Inf
        set j 0
        foreach x $xs {
            while {$j < $count && [lindex $positions $j] <= $x} {
                set best [expr {min($best, [lindex $offsets $j] - [lindex $positions $j])}]
                incr j
            }
            lappend lefts [expr {$best + $x}]
        }

        # Sweep left for the nearest point on the right
        set best Inf
        set j [expr {$count - 1}]
        for {set i [expr {[llength $xs] - 1}]} {$i >= 0} {incr i -1} {
            set x [lindex $xs $i]
            while {$j >= 0 && [lindex $positions $j] >= $x} {
                set best [expr {min($best, [lindex $offsets $j] + [lindex $positions $j])}]
                incr j -1
            }
            set distance [expr {min([lindex $lefts $i], $best - $x)}]
            if {$distance > $worst} {
                set worst $distance
                set where [list $x $y]
            }
        }
    }
    return [list $worst $where]
}

# Spare cells: the mix of each cluster, its ties, the flops' clock and the reach of each kind
set spare_reach 40.0
set spare_mix {
    inv INVx2_ASAP7_75t_R 2
    buf BUFx2_ASAP7_75t_R 1
    nand2 NAND2x1_ASAP7_75t_R 2
    nor2 NOR2x1_ASAP7_75t_R 2
    aoi21 AOI21x1_ASAP7_75t_R 1
    oai21 OAI21x1_ASAP7_75t_R 1
    ao22 AO22x1_ASAP7_75t_R 1
    aoi22 AOI22x1_ASAP7_75t_R 1
    xor2 XOR2x1_ASAP7_75t_R 1
    xnor2 XNOR2x1_ASAP7_75t_R 1
    tiehi TIEHIx1_ASAP7_75t_R 1
    tielo TIELOx1_ASAP7_75t_R 1
    flop SDFHx1_ASAP7_75t_R 2
}
set spare_masters {}
set spare_counts {}
foreach {kind master count} $spare_mix {
    dict set spare_masters $kind $master
    dict set spare_counts $kind $count
}

# Sort the spares and their tie cells by cluster
set members {}
set tie_cells {}
set clusters {}
set faults {}
set total 0
set firm 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} continue
    if {[regexp {^spare_(\d\d)_tie_(gates|flops)$} $name -> cluster group]} {
        dict set tie_cells "$cluster $group" $inst
    } elseif {[regexp {^spare_(\d\d)_([a-z0-9]+)_\d+$} $name -> cluster kind] && [dict exists $spare_masters $kind]} {
        dict lappend members "$cluster $kind" $inst
    } else {
        lappend faults "$name is no spare kind"
        continue
    }
    dict set clusters $cluster 1
    incr total
    if {[$inst getPlacementStatus] eq "FIRM"} {
        incr firm
    } else {
        lappend faults "$name [$inst getPlacementStatus], not FIRM"
    }
}

# Hold every cluster from 00 up to the full mix and its two tie cells
set indices [lsort -integer [lmap cluster [dict keys $clusters] { scan $cluster %d }]]
set last [expr {[llength $indices] ? [lindex $indices end] : -1}]
for {set index 0} {$index <= $last} {incr index} {
    set cluster [format %02d $index]
    if {$index ni $indices} {
        lappend faults "cluster $cluster missing"
        continue
    }
    dict for {kind count} $spare_counts {
        set found [expr {[dict exists $members "$cluster $kind"] ? [llength [dict get $members "$cluster $kind"]] : 0}]
        if {$found != $count} { lappend faults "cluster $cluster holds $found $kind, not $count" }
    }
    foreach group {gates flops} {
        if {![dict exists $tie_cells "$cluster $group"]} { lappend faults "cluster $cluster has no tie_$group cell" }
    }
}

# Check every spare's master and supplies, then the gates: dont_touch, inputs on the cluster's gate tie, outputs open
set depths {}
dict for {key insts} $members {
    lassign $key cluster kind
    foreach inst $insts {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {$master ne [dict get $spare_masters $kind]} { lappend faults "$name is $master" }
        lappend faults {*}[loose_supplies $inst]
        if {$kind eq "flop"} continue
        if {![$inst isDoNotTouch]} { lappend faults "$name not dont_touch" }
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
            set pin [[$iterm getMTerm] getName]
            if {[$iterm isOutputSignal]} {
                if {![open_output $iterm]} { lappend faults "$name/$pin drives [net_name [$iterm getNet]]" }
            } elseif {[net_name [$iterm getNet]] ne "spare_${cluster}_tie_gates_net"} {
                lappend faults "$name/$pin on [net_name [$iterm getNet]]"
            }
        }
    }
}

# Check the flops: not dont_touch, D, SI and SE on the flop tie, QN open. Their clock must come from clk through
# buffers alone, since spare flops belong on the ungated tree, so a clock gate or an inverter on the way fails.
dict for {key insts} $members {
    lassign $key cluster kind
    if {$kind ne "flop"} continue
    foreach inst $insts {
        set name [$inst getName]
        if {[$inst isDoNotTouch]} { lappend faults "$name dont_touch" }
        foreach pin {D SI SE} {
            set net [[$inst findITerm $pin] getNet]
            if {[net_name $net] ne "spare_${cluster}_tie_flops_net"} { lappend faults "$name/$pin on [net_name $net]" }
        }
        if {![open_output [$inst findITerm QN]]} { lappend faults "$name/QN drives [net_name [[$inst findITerm QN] getNet]]" }
        lassign [clock_path [[$inst findITerm CLK] getNet]] source depth
        if {$source eq "clk"} {
            lappend depths $depth
        } else {
            lappend faults "$name/CLK comes from $source after $depth buffers"
        }
    }
}

# Check the tie cells: supplies, TIELO, each driving its own net, which feeds only its cluster's gates or flops
dict for {key tie} $tie_cells {
    lassign $key cluster group
    set name [$tie getName]
    set master [[$tie getMaster] getName]
    lappend faults {*}[loose_supplies $tie]
    if {$master ne "TIELOx1_ASAP7_75t_R"} {
        lappend faults "$name is $master"
        continue
    }
    set net [[$tie findITerm L] getNet]
    if {[net_name $net] ne "${name}_net"} {
        lappend faults "$name drives [net_name $net]"
        continue
    }
    if {[$net getBTermCount]} { lappend faults "${name}_net reaches a port" }
    foreach iterm [$net getITerms] {
        set load [[$iterm getInst] getName]
        set pin [[$iterm getMTerm] getName]
        if {$load eq $name} continue
        set kind ""
        regexp "^spare_${cluster}_(\[a-z0-9\]+)_\\d+\$" $load -> kind
        if {$group eq "gates" && (![dict exists $spare_masters $kind] || $kind eq "flop")} {
            lappend faults "${name}_net feeds $load/$pin"
        }
        if {$group eq "flops" && ($kind ne "flop" || $pin ni {D SI SE})} {
            lappend faults "${name}_net feeds $load/$pin"
        }
    }
}

# Count the kinds
set counts {}
dict for {kind master} $spare_masters {
    set count 0
    dict for {key insts} $members {
        if {[lindex $key 1] eq $kind} { incr count [llength $insts] }
    }
    dict set counts $kind $count
    if {$count == 0} { lappend faults "no spare $kind" }
}
set ties {gates 0 flops 0}
dict for {key tie} $tie_cells { dict incr ties [lindex $key 1] }
set listed [join [lmap {kind count} $counts { string cat "$kind $count" }] ", "]
puts [format "check: %-4s %-12s %s" "" spares "[llength $indices] clusters, $listed, tie cells [dict get $ties gates] for gates and [dict get $ties flops] for flops, $firm of $total FIRM"]
if {[llength $depths]} {
    puts [format "check: %-4s %-12s %s" "" spares "[llength $depths] spare flops clocked from port clk through [tcl::mathfunc::min {*}$depths] to [tcl::mathfunc::max {*}$depths] buffers, no clock gate"]
}

# Sample every row along its centre line each micron
set step 1.0
set samples {}
set sampled 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
    set left [expr {[$box xMin] / $units}]
    set right [expr {[$box xMax] / $units}]
    set xs {}
    for {set i 0} {$left + $i * $step < $right} {incr i} { lappend xs [expr {$left + $i * $step}] }
    lappend xs $right
    lappend samples [list $y $xs]
    incr sampled [llength $xs]
}
puts [format "check: %-4s %-12s %s" "" spares [format "reach is the Manhattan distance to the nearest spare's centre from row centre lines sampled every %.1f um, %d rows, %d points, limit %.1f um" $step [llength $samples] $sampled $spare_reach]]

# Measure each kind's reach
set reaches {}
set worst_kind ""
set worst -1.0
dict for {kind master} $spare_masters {
    set points {}
    dict for {key insts} $members {
        if {[lindex $key 1] ne $kind} continue
        foreach inst $insts {
            set box [$inst getBBox]
            lappend points [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]]
        }
    }
    if {![llength $points] || ![llength $samples]} {
        lappend reaches "$kind none"
        continue
    }
    lassign [reach $samples $points] distance where
    lappend reaches [format "%s %.1f" $kind $distance]
    if {$distance > $spare_reach} { lappend faults [format "%s reach %.1f um at %.1f %.1f" $kind $distance {*}$where] }
    if {$distance > $worst} {
        set worst $distance
        set worst_kind [format "%s %.1f um at %.1f %.1f" $kind $distance {*}$where]
    }
}
puts [format "check: %-4s %-12s %s" "" spares "reach in um: [join $reaches {, }]"]
set worst_text [expr {$worst_kind eq "" ? "no reach" : "worst reach $worst_kind"}]
verdict spares [expr {![llength $faults]}] "[llength $indices] clusters, $total cells, $worst_text, [llength $faults] faults {[lrange $faults 0 3]}"

if {$misses} {
    puts "check: $misses items missed"
    exit 1
}
puts "check: all items passed"
