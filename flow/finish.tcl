# Finishing

source flow/setup.tcl

# Time one mode at one corner when called for it, in a session of its own, as sign-off does. One corner a
# session also gives each corner its own register for the port budgets' mean clock arrival.
if {[info exists ::env(FINISH_TIMING)]} {
    lassign [split $::env(FINISH_TIMING) :] mode corner
    set code [dict get $corner_code $corner]
    set corners [list $corner]
    load_design $build_dir/6_final.odb
    read_spef $build_dir/6_final.spef
    report_parasitic_annotation

    # Read the mode's constraints over the routed clock tree
    set ::env(SIGNOFF_MODE) $mode
    set ::clock_tree_built 1
    read_sdc constraints/$mode.sdc
    set_propagated_clock [all_clocks]

    # Report each side's worst slack, total negative slack and worst path. Read the path right after the search,
    # since a later slack query frees it and reading it then crashed the timer.
    foreach side {max min} check {setup hold} {
        set slack [expr {[sta::time_sta_ui [sta::worst_slack_cmd $side]] / 1000.0}]
        set total [expr {[sta::time_sta_ui [sta::total_negative_slack_cmd $side]] / 1000.0}]
        set path [lindex [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1] 0]
        if {$path eq ""} { error "finish: no $check path in $mode at $code" }
        set ends "[get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"
        puts [format "timing: %s_slack_%s_%s_ns %.6f %.6f %s" $check $mode $code $slack $total $ends]
    }

    # Count register clock pins that no rising clock edge reaches
    set unclocked {}
    foreach pin [all_registers -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e9} { lappend unclocked [get_full_name $pin] }
    }
    puts "timing: unclocked $mode $code [llength $unclocked] [lindex $unclocked 0]"

    # List the SRAM inputs' worst hold, since hold at FF is the SRAMs' tightest margin
    if {$mode eq "func" && $corner eq "fast"} {
        report_checks -path_delay min -to [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*"] -filter "direction == input && name != clk"] -format end -group_path_count 5
    }
    exit
}

load_design $build_dir/5_3_eco.odb

# Fill the empty sites in every flavour, without decaps that could meet the routed wires
set fillers {}
foreach flavour $flavours {
    lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fillers
global_connect
check_placement

# Write the final views
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v
report_design_area
report_flavours finish

# Extract the finished database in a session of its own, as sign-off does, because 5_3_eco.spef is missing or
# left from an earlier build when the ECO stage passes the route through. An extraction in this session never
# reached the timer, which then timed runs base-r10 and final-r6 without wire parasitics (hold -41.93 and
# -49.87 ps).
set spef $build_dir/6_final.spef
file delete -force $spef
puts "finish: extracting 6_final.odb"
exec env EXTRACT_DB=$build_dir/6_final.odb EXTRACT_SPEF=$spef openroad -no_init -exit flow/extract.tcl >@ stdout 2>@ stderr
if {![file exists $spef]} { error "finish: extraction wrote no $spef" }

# Time each mode at each corner
set figures {}
set unclocked {}
foreach mode {func shift} {
    foreach corner [dict keys $corner_code] {
        set code [dict get $corner_code $corner]
        puts "finish: timing $mode at $code"
        if {[catch {exec env FINISH_TIMING=$mode:$corner openroad -no_init -exit flow/finish.tcl 2>@1} output]} {
            puts $output
            error "finish: timing of $mode at $code failed"
        }
        puts $output
        set found 0
        foreach {line name slack total path} [regexp -all -inline -line {^timing: (\w+_ns) (\S+) (\S+) (.*)$} $output] {
            lappend figures [list $name $slack $total $path]
            incr found
        }
        if {$found != 2 || ![regexp -line {^timing: unclocked \w+ \w+ (\d+) ?(.*)$} $output -> count example]} {
            error "finish: timing of $mode at $code printed no slack or clock count"
        }
        dict set unclocked $mode $code [list $count $example]
    }
}

# Summarize under sign-off's figure names
puts "finish: 6_final.odb on 6_final.spef, one session a mode and corner with propagated clocks"
puts [format "finish: %-26s %10s %10s  %s" figure "slack ns" "TNS ns" "worst path"]
foreach figure $figures {
    lassign $figure name slack total path
    puts [format "finish: %-26s %10.6f %10.6f  %s" $name $slack $total $path]
}
foreach mode {func shift} {
    set worst {}
    foreach check {setup hold} {
        set best {}
        foreach figure $figures {
            if {![regexp "^${check}_slack_${mode}_(\\w+)_ns$" [lindex $figure 0] -> code]} continue
            if {$best eq "" || [lindex $figure 1] < [lindex $best 0]} { set best [list [lindex $figure 1] $code] }
        }
        lappend worst [format "%s %.6f ns (%s)" $check {*}$best]
    }
    puts "finish: $mode worst [join $worst {, }]"
}

# Say what sign-off times that this report leaves out
set differences 0
dict for {mode codes} $unclocked {
    dict for {code entry} $codes {
        lassign $entry count example
        if {$count == 0} continue
        puts "finish: differs from sign-off in $mode at $code, $count register clock pins get no rising clock edge (such as $example)"
        incr differences
    }
}
if {$differences} {
    puts "finish: registers without a rising clock edge are untimed here. A clock gate with SE held at 1 passes only a falling edge in the kit's Liberty, and sign-off times the registers behind it."
}
puts "finish: not reported here: pulse width, minimum period, slew, capacitance and fanout"
