# Decap

# Decap cells from the widest, RVT. The two smallest are left out: with them run base-r10's global route took 33,061
# decap cells for 4,726 um2, and without them 16,346 for 3,263 um2, and every cell adds to the router's load.
set decap_masters {DECAPx10 DECAPx6 DECAPx4}

# Share of each gap's sites that decap takes, in the middle of the gap, and the smallest gap that takes any.
# insert_decap fills the regions of worst drop first and up to a total, with no bound on a region's share,
# so the timing ECO stage could find no site beside the cells that it resizes or the hold buffers it adds.
set decap_share 0.5
set decap_smallest_gap 8

# Fill the middle of every gap between placed cells in every row with decap, leaving the rest of the gap free
proc insert_decap_cells {} {
    global decap_masters decap_share decap_smallest_gap
    set block [ord::get_db_block]
    set db [ord::get_db]
    set units [$block getDbUnitsPerMicron]
    set masters [lmap name $decap_masters { $db findMaster ${name}_ASAP7_75t_R }]

    # Index the placed cells by row height
    set by_row {}
    foreach inst [$block getInsts] {
        if {![$inst isPlaced]} continue
        set box [$inst getBBox]
        if {[[$inst getMaster] isBlock]} continue
        dict lappend by_row [$box yMin] [list [$box xMin] [$box xMax]]
    }

    set count 0
    set area 0.0
    set free_sites 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set site [[$row getSite] getWidth]
        set y [$box yMin]
        set spans [expr {[dict exists $by_row $y] ? [lsort -integer -index 0 [dict get $by_row $y]] : {}}]

        # Walk the gaps between the cells of the row
        set edge [$box xMin]
        foreach span [concat $spans [list [list [$box xMax] [$box xMax]]]] {
            lassign $span left right
            if {$right <= [$box xMin] || $left >= [$box xMax] + 1} continue
            set gap_sites [expr {($left - $edge) / $site}]
            if {$gap_sites > 0} { incr free_sites $gap_sites }
            if {$gap_sites >= $decap_smallest_gap} {
                set fill [expr {int(floor($gap_sites * $decap_share))}]
                set x [expr {$edge + (($gap_sites - $fill) / 2) * $site}]
                set end [expr {$x + $fill * $site}]
                foreach master $masters {
                    while {$x + [$master getWidth] <= $end} {
                        set inst [odb::dbInst_create $block $master decap_$count]
                        $inst setOrient [$row getOrient]
                        $inst setLocation $x $y
                        $inst setPlacementStatus PLACED
                        set x [expr {$x + [$master getWidth]}]
                        set area [expr {$area + [$master getWidth] * [$master getHeight] / double($units * $units)}]
                        incr count
                    }
                }
            }
            set edge [expr {max($edge, $right)}]
        }
    }
    global_connect
    set free_area [expr {$free_sites * double([[[lindex [$block getRows] 0] getSite] getWidth]) * [[[lindex [$block getRows] 0] getSite] getHeight] / ($units * $units)}]
    puts [format "decap: %d cells, %.0f um2, %.1f%% of %.0f um2 of free sites" $count $area [expr {100.0 * $area / $free_area}] $free_area]
    return $count
}
