# Floorplan

source flow/setup.tcl
source flow/scan.tcl
load_design $build_dir/1_synth.v
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Swap flops for scan flops ahead of sizing, since they are a quarter larger
scan_replace

# Measure the standard-cell area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($units * $units)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts [format "floorplan: cells %.0f um2, macros %.0f um2" $cell_area $macro_area]

# Size the core for the target utilisation, unless the outline is frozen
set utilisation 0.50
set aspect 1.19

# Allow 6% for the buffers that placement repair adds
set placement_growth 1.06
set halo 2.0
set keepout_size 10.0
set row_height 0.270
set site_width 0.054
if {[info exists ::env(CORE_SIZE)] && $::env(CORE_SIZE) ne ""} {
    lassign $::env(CORE_SIZE) core_width core_height
} else {
    # Count each macro's halo as two 42 um strips, since the macros stand on the core edges
    set blocked [expr {$macro_area + 12 * 2 * $halo * 42.0 + $keepout_size * $keepout_size}]
    set core_area [expr {$cell_area * $placement_growth / $utilisation + $blocked}]
    set core_width [expr {sqrt($core_area * $aspect)}]
    set core_height [expr {$core_area / $core_width}]
}
set core_width [expr {round($core_width / $site_width) * $site_width}]
set core_height [expr {round($core_height / $row_height) * $row_height}]

# Leave a margin for the pins between the die and core edges
set margin [expr {8 * $row_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
puts [format "floorplan: core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height $die_width $die_height]

# Find a table's macro by its master and instance path
proc table_macro {table} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [regexp "(^|\[./\])u_${table}\[./\]u_ram\$" [$inst getName]]} {
            return $inst
        }
    }
    error "floorplan: no macro for table $table"
}

# Place a macro by its lower-left corner, rounded onto the M4 pitch towards the core's inside
proc put_macro {table x y orientation} {
    set inst [table_macro $table]
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set units [$block getDbUnitsPerMicron]
    set core_middle [expr {([$core yMin] + [$core yMax]) / 2.0 / $units}]
    set y [expr {$y > $core_middle ? floor($y / 0.048 + 1e-6) * 0.048 : ceil($y / 0.048 - 1e-6) * 0.048}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
        error "floorplan: $table leaves the core"
    }
    lassign [$inst getLocation] lx ly
    puts [format "floorplan: %-5s %-26s %s at %.3f %.3f" $table [$inst getName] $orientation [expr {$lx / double($units)}] [expr {$ly / double($units)}]]
}

# Lay the north row: three back-to-back pairs with pin pockets between
set macro_width 16.72
set pocket 20.0
set core_left $margin
set core_right [expr {$margin + $core_width}]
set core_top [expr {$margin + $core_height}]
set north_span [expr {6 * $macro_width + 3 * $pocket}]
set spare [expr {$core_width - $north_span}]
if {$spare < 0} { error "floorplan: the north row needs $north_span um" }
if {$spare / 2 >= 14.0} {
    set end_gap [expr {$spare / 2}]
    set north_pocket $pocket
} else {
    set end_gap 0.0
    set north_pocket [expr {$pocket + $spare / 3}]
}
set x [expr {$core_left + $end_gap}]
foreach {west east} {ctx0 ctx1 ctx2 ctx3 fwd log} {
    set height [expr {[string match ctx* $west] ? 84.0 : 42.0}]
    put_macro $west $x [expr {$core_top - $height}] MY
    set x [expr {$x + $macro_width + $north_pocket}]
    put_macro $east $x [expr {$core_top - $height}] R0
    set x [expr {$x + $macro_width}]
}

# Lay the south row: RCPI at the west corner, then the pin gap, two pairs, and RCPG at the east corner
set south_pocket $pocket
set pin_gap [expr {$core_width - 6 * $macro_width - 3 * $south_pocket}]
if {$pin_gap < 14.0} { error "floorplan: the south pin gap is only $pin_gap um" }
put_macro rcpi $core_left $margin MY
set south_pins_left [expr {$core_left + $macro_width + $halo}]
set x [expr {$core_left + $macro_width + $pin_gap}]
set south_pins_right [expr {$x - $halo}]
foreach {west east} {rcpv cdfa cdfb dens} {
    put_macro $west $x $margin MY
    set x [expr {$x + $macro_width + $south_pocket}]
    put_macro $east $x $margin R0
    set x [expr {$x + $macro_width}]
}
put_macro rcpg [expr {$core_right - $macro_width}] $margin R0

# Mark the keep-out: no cells, and no M1-M4 wires. Its place is given to the flow and must stand at 60% of
# the core width and 40% of its height.
set keepout_x [expr {$core_left + 0.6 * $core_width - $keepout_size / 2}]
set keepout_y [expr {$margin + 0.4 * $core_height - $keepout_size / 2}]
lassign $::env(KEEPOUT) given_x given_y given_right given_top
if {abs($given_x - $keepout_x) > 0.01 || abs($given_y - $keepout_y) > 0.01 || abs($given_right - $given_x - $keepout_size) > 0.001 || abs($given_top - $given_y - $keepout_size) > 0.001} {
    error [format "floorplan: keep-out given at %s, where the core puts it at %.3f %.3f" $::env(KEEPOUT) $keepout_x $keepout_y]
}
set keepout [lmap value $::env(KEEPOUT) { expr {round($value * $units)} }]
odb::dbBlockage_create $block {*}$keepout
foreach layer {M1 M2 M3 M4} {
    odb::dbObstruction_create $block [[[ord::get_db] getTech] findLayer $layer] {*}$keepout
}
puts "floorplan: keep-out $::env(KEEPOUT)"

# Hold the monitor's corridor from the keep-out to the south edge free of the block's wires. It lies between
# two M5 supply straps, so it takes no strap, and over CDFA, whose obstruction stops at M4.
set corridor [lmap value $::env(CORRIDOR) { expr {round($value * $units)} }]
foreach layer $::env(CORRIDOR_LAYERS) {
    odb::dbObstruction_create $block [[[ord::get_db] getTech] findLayer $layer] {*}$corridor
}
puts "floorplan: corridor $::env(CORRIDOR) on $::env(CORRIDOR_LAYERS)"

# Cut rows at the macros and around the keep-out, leaving 1 um to it so that rail vias clear its obstruction
cut_rows -halo_width_x $halo -halo_width_y $halo
set clearance [expr {round(1.0 * $units)}]
set cut [list [expr {[lindex $keepout 0] - $clearance}] [expr {[lindex $keepout 1] - $clearance}] \
    [expr {[lindex $keepout 2] + $clearance}] [expr {[lindex $keepout 3] + $clearance}]]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] <= [lindex $cut 0] || [$box xMin] >= [lindex $cut 2] || [$box yMax] <= [lindex $cut 1] || [$box yMin] >= [lindex $cut 3]} continue
    set name [$row getName]
    set site_object [$row getSite]
    set orient [$row getOrient]
    set pitch [$site_object getWidth]
    lassign [$row getOrigin] row_x row_y
    set left_sites [expr {([lindex $cut 0] - $row_x) / $pitch}]
    set right_x [expr {int(ceil(([lindex $cut 2] - $row_x) / double($pitch))) * $pitch + $row_x}]
    set right_sites [expr {([$box xMax] - $right_x) / $pitch}]
    odb::dbRow_destroy $row
    if {$left_sites > 0} {
        odb::dbRow_create $block ${name}_west $site_object $row_x $row_y $orient HORIZONTAL $left_sites $pitch
    }
    if {$right_sites > 0} {
        odb::dbRow_create $block ${name}_east $site_object $right_x $row_y $orient HORIZONTAL $right_sites $pitch
    }
}
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master

# Place pins evenly along a stretch of one edge, on that edge's layer
proc spread_pins {names edge low high} {
    set die [[ord::get_db_block] getDieArea]
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    if {$edge in {west east}} {
        set layer M4
        set pitch 0.048
        set offset 0.012
        set x [expr {$edge eq "west" ? [$die xMin] / double($units) : [$die xMax] / double($units)}]
    } else {
        set layer M5
        set pitch 0.048
        set offset 0.012
        set y [expr {[$die yMin] / double($units)}]
    }
    set step [expr {($high - $low) / [llength $names]}]
    set position [expr {$low + $step / 2}]
    foreach name $names {
        set track [expr {round(($position - $offset) / $pitch) * $pitch + $offset}]
        if {$edge in {west east}} {
            place_pin -pin_name $name -layer $layer -location [list $x $track] -pin_size {0.3 0.024} -force_to_die_boundary
        } else {
            place_pin -pin_name $name -layer $layer -location [list $track $y] -pin_size {0.024 0.3} -force_to_die_boundary
        }
        set position [expr {$position + $step}]
    }
    puts [format "floorplan: %d pins on the %s edge from %.2f to %.2f um" [llength $names] $edge $low $high]
}

# Bus names in bit order
proc bus {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} { lappend bits "$name\[$bit\]" }
    return $bits
}

# Quote link on the west edge, above RCPI
set west_low [expr {$margin + 42.0 + $halo}]
set west_high [expr {$end_gap > 0 ? $core_top - $halo : $core_top - 84.0 - $halo}]
spread_pins [concat q_valid [bus q_data 96] q_ready] west $west_low $west_high

# Result link on the east edge, between RCPG and LOG
set east_low [expr {$margin + 42.0 + $halo}]
set east_high [expr {$end_gap > 0 ? $core_top - $halo : $core_top - 42.0 - $halo}]
spread_pins [concat r_ready r_valid [bus r_data 96]] east $east_low $east_high

# Clocks, resets, ring and scan on the south edge, between RCPI and RCPV
set south_names [concat [bus scan_in 16] scan_en ring_in_valid [bus ring_in_data 8] ring_rst_n ring_clk \
    clk rst_n ring_out_valid [bus ring_out_data 8] [bus scan_out 16]]
spread_pins $south_names south $south_pins_left $south_pins_right

write_db $build_dir/2_1_floorplan.odb
