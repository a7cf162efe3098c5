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
    load_design $database
    write_abstract_lef -bloat_occupied_layers $handoff_dir/$top.lef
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
