# Spare cells

# Kinds and counts of one cluster, RVT. AO22 with an inverter stands in for the MUX2 that the library lacks.
set spare_mix {
    inv INVx2 2
    buf BUFx2 1
    nand2 NAND2x1 2
    nor2 NOR2x1 2
    aoi21 AOI21x1 1
    oai21 OAI21x1 1
    ao22 AO22x1 1
    aoi22 AOI22x1 1
    xor2 XOR2x1 1
    xnor2 XNOR2x1 1
    tiehi TIEHIx1 1
    tielo TIELOx1 1
    flop SDFHx1 2
}

# Cluster grid over the core, before points in macros move to the nearest row
set spare_columns 9
set spare_rows 8

# Find the nearest point of any row to a point, and the row
proc nearest_row_point {x y} {
    set best ""
    set best_distance Inf
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        set px [expr {min(max($x, [$box xMin]), [$box xMax])}]
        set py [expr {min(max($y, [$box yMin]), [$box yMax])}]
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$distance < $best_distance} {
            set best [list $row $px]
            set best_distance $distance
        }
    }
    return $best
}

# Create the spare clusters: gates with inputs tied low and outputs open, dont_touch; flops with D, SI and SE
# tied low and their clock on clk, so that the tree builder takes them as sinks (a dont_touch flop stops it)
proc insert_spares {} {
    global spare_mix spare_columns spare_rows
    set block [ord::get_db_block]
    set db [ord::get_db]
    set units [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set clock_net [[$block findBTerm clk] getNet]
    set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]
    set x_step [expr {[$core dx] / double($spare_columns)}]
    set y_step [expr {[$core dy] / double($spare_rows)}]

    # Move each grid point to its nearest row, and drop a point that lands near one already taken
    set points {}
    for {set column 0} {$column < $spare_columns} {incr column} {
        for {set line 0} {$line < $spare_rows} {incr line} {
            set x [expr {[$core xMin] + ($column + 0.5) * $x_step}]
            set y [expr {[$core yMin] + ($line + 0.5) * $y_step}]
            lassign [nearest_row_point $x $y] row px
            set py [[$row getBBox] yMin]
            set crowded 0
            foreach point $points {
                if {abs([lindex $point 1] - $px) < 0.5 * $x_step && abs([lindex $point 2] - $py) < 0.5 * $y_step} { set crowded 1 }
            }
            if {!$crowded} { lappend points [list $row $px $py] }
        }
    }

    # Lay each cluster along its row, centred on its point and kept inside the row
    set site [[[lindex [$block getRows] 0] getSite] getWidth]
    set width [expr {2 * ([$tie_master getWidth] + 2 * $site)}]
    foreach {kind cell count} $spare_mix {
        incr width [expr {$count * ([[$db findMaster ${cell}_ASAP7_75t_R] getWidth] + 2 * $site)}]
    }
    set cluster 0
    set area 0.0
    set kept {}
    set kept_nets {}
    foreach point $points {
        lassign $point row px py
        set name [format spare_%02d $cluster]
        set box [$row getBBox]
        set x [expr {max([$box xMin], min($px - $width / 2, [$box xMax] - $width))}]

        # Tie nets for the gates and for the flops
        set ties {}
        foreach group {gates flops} {
            set tie [odb::dbInst_create $block $tie_master ${name}_tie_$group]
            set net [odb::dbNet_create $block ${name}_tie_${group}_net]
            [$tie findITerm L] connect $net
            dict set ties $group [list $tie $net]
        }
        set cells [list [lindex [dict get $ties gates] 0] [lindex [dict get $ties flops] 0]]
        lappend kept {*}$cells
        lappend kept_nets [lindex [dict get $ties gates] 1] [lindex [dict get $ties flops] 1]

        foreach {kind cell count} $spare_mix {
            set master [$db findMaster ${cell}_ASAP7_75t_R]
            for {set index 1} {$index <= $count} {incr index} {
                set inst [odb::dbInst_create $block $master ${name}_${kind}_$index]
                if {$kind eq "flop"} {
                    set tie_net [lindex [dict get $ties flops] 1]
                    foreach pin {D SI SE} { [$inst findITerm $pin] connect $tie_net }
                    [$inst findITerm CLK] connect $clock_net
                } else {
                    set tie_net [lindex [dict get $ties gates] 1]
                    foreach iterm [$inst getITerms] {
                        if {[$iterm isInputSignal]} { $iterm connect $tie_net }
                    }
                    lappend kept $inst
                }
                lappend cells $inst
            }
        }

        # Place the cells side by side, two sites apart for the padding on both sides
        foreach inst $cells {
            set master [$inst getMaster]
            $inst setOrient [$row getOrient]
            $inst setLocation [expr {int(round(($x - [$box xMin]) / double($site))) * $site + [$box xMin]}] $py
            $inst setPlacementStatus PLACED
            set x [expr {$x + [$master getWidth] + 2 * $site}]
            set area [expr {$area + [$master getWidth] * [$master getHeight] / double($units * $units)}]
        }
        incr cluster
    }

    # Keep the spare gates, the tie cells and their nets from repair, once their supplies are joined, since
    # global_connect passes over dont_touch cells
    global_connect
    foreach inst $kept { $inst setDoNotTouch 1 }
    foreach net $kept_nets { $net setDoNotTouch 1 }
    puts [format "spares: %d clusters on a %d x %d grid, %.0f um2 with their tie cells" $cluster $spare_columns $spare_rows $area]
    return $cluster
}

# Fix the spares where the legaliser put them
proc fix_spares {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match spare_* [$inst getName]]} {
            $inst setPlacementStatus FIRM
            incr count
        }
    }
    puts "spares: $count cells fixed in place"
}
