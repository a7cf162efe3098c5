# Hand-off views

source flow/setup.tcl
set database [expr {[info exists ::env(HANDOFF_DB)] ? $::env(HANDOFF_DB) : "$build_dir/6_final.odb"}]
set view $::env(HANDOFF_VIEW)
set handoff_dir $build_dir/handoff
file mkdir $handoff_dir

# Read one mode's constraints over the routed clock tree
proc read_mode {mode {sdc_file ""}} {
    if {$sdc_file eq ""} { set sdc_file constraints/$mode.sdc }
    set ::env(SIGNOFF_MODE) $mode
    set ::clock_tree_built 1
    read_sdc $sdc_file
    set_propagated_clock [all_clocks]
}

# Cut a rectangle into rectangles around the openings, band by band between their y edges, then join pieces
# of one x span that touch across a band edge
proc cut_around {outline openings} {
    lassign $outline left bottom right top
    set edges [list $bottom $top]
    foreach opening $openings {
        lassign $opening x1 y1 x2 y2
        lappend edges [expr {min(max($y1, $bottom), $top)}] [expr {min(max($y2, $bottom), $top)}]
    }
    set edges [lsort -integer -unique $edges]

    set pieces {}
    foreach y1 [lrange $edges 0 end-1] y2 [lrange $edges 1 end] {
        set spans {}
        foreach opening $openings {
            lassign $opening x1 low x2 high
            if {$low < $y2 && $high > $y1} { lappend spans [list $x1 $x2] }
        }
        set x $left
        foreach span [lsort -integer -index 0 $spans] {
            lassign $span x1 x2
            if {$x1 > $x} { lappend pieces [list $x $y1 [expr {min($x1, $right)}] $y2] }
            set x [expr {max($x, $x2)}]
        }
        if {$x < $right} { lappend pieces [list $x $y1 $right $y2] }
    }

    set joined {}
    foreach piece $pieces {
        lassign $piece x1 y1 x2 y2
        set below -1
        foreach index [lsearch -all -exact -index 3 $joined $y1] {
            if {[lindex $joined $index 0] == $x1 && [lindex $joined $index 2] == $x2} { set below $index }
        }
        if {$below >= 0} {
            lset joined $below 3 $y2
        } else {
            lappend joined $piece
        }
    }
    return $joined
}

# Write database units as microns for the LEF
proc microns {values} {
    return [join [lmap value $values { expr {$value / double($::units)} }]]
}

# Sign-off report of the same database, copied when it exists. HANDOFF_SIGNOFF_REPORT=required makes a missing
# or stale report an error, as after a sign-off run.
if {$view eq "report"} {
    set required [expr {[info exists ::env(HANDOFF_SIGNOFF_REPORT)] && $::env(HANDOFF_SIGNOFF_REPORT) eq "required"}]
    set signoff_dir [expr {[info exists ::env(HANDOFF_SIGNOFF_DIR)] ? $::env(HANDOFF_SIGNOFF_DIR) : "build/signoff/$rev"}]
    set report $signoff_dir/report.json
    set target $handoff_dir/${top}_signoff.json
    file delete -force $target

    # Refuse a report of another database, since the command names each input with its checksum
    set problem ""
    if {![file exists $report]} {
        set problem "no sign-off report $report"
    } elseif {![file exists $database]} {
        set problem "no database $database"
    } else {
        set channel [open $report]
        set text [read $channel]
        close $channel
        set checksum [lindex [exec sha256sum $database] 0]
        if {![regexp [format {"%s":\s*"([0-9a-f]+)"} [string map {. \\.} $database]] $text -> reported]} {
            set problem "$report names no checksum of $database"
        } elseif {$reported ne $checksum} {
            set problem "$report was made from another $database (checksum $reported, now $checksum)"
        }
    }
    if {$problem ne ""} {
        if {$required} { error "handoff: $problem" }
        puts "handoff: sign-off report not copied, $problem"
        exit
    }
    file copy -force $report $target
    regexp {"verdict":\s*"(\w+)"} $text -> verdict
    puts "handoff: copied $report to [file tail $target] (verdict $verdict)"
    exit
}

# Layout views: abstract, netlist, parasitics and one SDC a mode
if {$view eq "layout"} {
    # Stop without the monitor's keep-out and corridor, which the flow exports
    set metals {M1 M2 M3 M4 M5 M6 M7 M8 M9}
    foreach name {KEEPOUT CORRIDOR CORRIDOR_LAYERS} {
        if {![info exists ::env($name)] || [llength $::env($name)] == 0} { error "handoff: $name is not set" }
    }
    foreach layer $::env(CORRIDOR_LAYERS) {
        if {$layer ni $metals} { error "handoff: corridor layer $layer is not one of $metals" }
    }
    load_design $database
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]

    # Read the monitor's keep-out and corridor, given in um
    foreach name {KEEPOUT CORRIDOR} {
        lassign [lmap value $::env($name) { expr {round($value * $units)} }] x1 y1 x2 y2
        if {[llength $::env($name)] != 4 || $x1 >= $x2 || $y1 >= $y2} {
            error "handoff: $name is '$::env($name)', not x1 y1 x2 y2 in um"
        }
        set opening($name) [list $x1 $y1 $x2 $y2]
    }

    # Stop when the database marks another keep-out, since the abstract would then open a hole over wires
    set marked {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] eq $opening(KEEPOUT)} {
            lappend marked [[$box getTechLayer] getName]
        }
    }
    if {[lsort $marked] ne {M1 M2 M3 M4}} {
        set found [expr {[llength $marked] ? [join [lsort $marked] {, }] : "no layer"}]
        error "handoff: $database obstructs the keep-out $::env(KEEPOUT) on $found, not on M1 to M4"
    }

    # Find the M5 strap segments over the keep-out, where the chip joins the monitor's supply. The M6 straps
    # there get no port, since the monitor could reach them only through these M5 straps.
    lassign $opening(KEEPOUT) keep_left keep_bottom keep_right keep_top
    foreach net_name {VDD VSS} {
        set ports($net_name) {}
        foreach wire [[$block findNet $net_name] getSWires] {
            foreach shape [$wire getWires] {
                if {[$shape isVia] || [[$shape getTechLayer] getName] ne "M5"} continue
                set x1 [expr {max([$shape xMin], $keep_left)}]
                set y1 [expr {max([$shape yMin], $keep_bottom)}]
                set x2 [expr {min([$shape xMax], $keep_right)}]
                set y2 [expr {min([$shape yMax], $keep_top)}]
                if {$x1 < $x2 && $y1 < $y2} { lappend ports($net_name) [list $x1 $y1 $x2 $y2] }
            }
        }
        if {[llength $ports($net_name)] == 0} { error "handoff: no M5 strap of $net_name crosses the keep-out" }
    }

    # Write the abstract and read it back. Neither of the tool's modes leaves the openings, since
    # -bloat_occupied_layers covers the whole block on every layer and -bloat_factor follows the wires.
    write_abstract_lef -bloat_occupied_layers $handoff_dir/$top.lef
    set channel [open $handoff_dir/$top.lef]
    set lines [split [read -nonewline $channel] \n]
    close $channel

    # Cut the obstructions from the die area. The tool's stop at the bounding box of the block's shapes, which
    # leaves a strip under the die's top edge open (0.8 um in run base-r10).
    set die [$block getDieArea]
    if {[$die xMin] != 0 || [$die yMin] != 0} { error "handoff: the die does not start at 0 0 as the abstract does" }
    set outline [list 0 0 [$die xMax] [$die yMax]]

    # Add the M5 segments to the supply pin's one port, where the tool puts all of its straps, and replace
    # each metal layer's obstruction with the die cut around its openings
    set output [open $handoff_dir/$top.lef.new w]
    set pin ""
    set layer ""
    set obstruction 0
    set done {}
    foreach line $lines {
        regexp {^\s*PIN\s+(\S+)\s*$} $line -> pin
        if {[info exists ports($pin)] && $pin ni $done && [regexp {^\s*END\s*$} $line]} {
            puts $output "      LAYER M5 ;"
            foreach box $ports($pin) { puts $output "        RECT  [microns $box] ;" }
            lappend done $pin
        }

        if {[regexp {^\s*OBS\s*$} $line]} {
            set obstruction 1
            set pin ""
        }
        if {$obstruction} { regexp {^\s*LAYER\s+(\S+)} $line -> layer }
        if {$obstruction && [regexp {^\s*END\s*$} $line]} {
            foreach metal $metals {
                set openings {}
                if {$metal in {M1 M2 M3 M4}} { lappend openings $opening(KEEPOUT) }
                if {$metal in $::env(CORRIDOR_LAYERS)} { lappend openings $opening(CORRIDOR) }
                puts $output "    LAYER $metal ;"
                foreach box [cut_around $outline $openings] { puts $output "     RECT  [microns $box] ;" }
            }
            set obstruction 0
            set layer ""
            lappend done OBS
        }
        if {$obstruction && $layer in $metals} continue
        puts $output $line
    }
    close $output
    if {[lsort $done] ne {OBS VDD VSS}} { error "handoff: $top.lef gave only '$done' of VDD, VSS and OBS" }
    file rename -force $handoff_dir/$top.lef.new $handoff_dir/$top.lef
    puts "handoff: $top.lef opens the keep-out on M1 to M4 and the corridor on $::env(CORRIDOR_LAYERS), with\
        [llength $ports(VDD)] VDD and [llength $ports(VSS)] VSS ports on M5 over the keep-out"

    write_verilog $handoff_dir/$top.v
    write_verilog -include_pwr_gnd $handoff_dir/${top}_supplies.v

    # Extract once and write the result under each corner's name, since the kit's rules have a single corner
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    file delete -force $handoff_dir/$top.spef
    set first [lindex [dict values $corner_code] 0]
    write_spef $handoff_dir/${top}_$first.spef
    if {![file exists $handoff_dir/${top}_$first.spef]} { error "handoff: no parasitics extracted from $database" }
    foreach code [lrange [dict values $corner_code] 1 end] {
        file copy -force $handoff_dir/${top}_$first.spef $handoff_dir/${top}_$code.spef
    }
    puts "handoff: wrote $top.lef, $top.v, ${top}_supplies.v and [join [lmap code [dict values $corner_code] {string cat ${top}_ $code .spef}] {, }]"

    # Write each mode's constraints with the port budgets resolved against the routed tree
    foreach mode {func shift} {
        read_mode $mode
        write_sdc -no_timestamp $handoff_dir/${top}_$mode.sdc
        puts "handoff: wrote ${top}_$mode.sdc"
    }
    exit
}

# Timing views, one corner a session, since a session with several corners gives the fast view the slow
# corner's clock-to-output delays
lassign [split $view :] corner mode
set code [dict get $corner_code $corner]
set corners [list $corner]
load_design $database
read_spef -corner $corner $handoff_dir/${top}_$code.spef

# Leave out the SDC's input driver and output loads. The model counts a driver into every input arc, and adds
# each table load on top of the SDC's load, so the result link's table read 52 ps high at SS in run base-r6.
file mkdir $build_dir/handoff_work
set sdc_copy $build_dir/handoff_work/${top}_${mode}_$corner.sdc
set input [open constraints/interfaces.sdc]
set text [read $input]
close $input
set interfaces_copy $build_dir/handoff_work/${top}_${mode}_$corner.interfaces.sdc
set output [open $interfaces_copy w]
puts $output [regsub -line -all {^(set_driving_cell|set_load) .*$} $text {}]
close $output
set input [open constraints/$mode.sdc]
set text [read $input]
close $input
set output [open $sdc_copy w]
puts $output [string map [list constraints/interfaces.sdc $interfaces_copy] $text]
close $output

# Stop when a driver or load survives in either copy, as one set inside a loop would
foreach file [list $interfaces_copy $sdc_copy] {
    set input [open $file]
    set text [read $input]
    close $input
    if {[regexp -line {^[^#]*\m(set_driving_cell|set_load)\M} $text]} { error "handoff: $file still sets a driver or load" }
}
read_mode $mode $sdc_copy

# Write the Liberty view. Note that write_timing_model leaves out the SDC's derates and clock uncertainty.
set library ${top}_${mode}_$code
write_timing_model -library_name $library -cell_name $top $handoff_dir/$library.lib
puts "handoff: wrote $library.lib at the $corner corner in $mode mode"
