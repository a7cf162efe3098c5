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

# Layout views: abstract, netlist, parasitics and one SDC a mode
if {$view eq "layout"} {
    load_design $database
    write_abstract_lef -bloat_occupied_layers $handoff_dir/$top.lef
    write_verilog $handoff_dir/$top.v
    write_verilog -include_pwr_gnd $handoff_dir/${top}_supplies.v

    # Extract once, since the kit's rules have a single corner
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $handoff_dir/$top.spef
    if {![file exists $handoff_dir/$top.spef]} { error "handoff: no parasitics extracted from $database" }
    puts "handoff: wrote $top.lef, $top.v, ${top}_supplies.v and $top.spef"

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
set corners [list $corner]
load_design $database
read_spef -corner $corner $handoff_dir/$top.spef

# Leave out the SDC's input driving cell, or the model counts that driver into every input arc
file mkdir $build_dir/handoff_work
set sdc_copy $build_dir/handoff_work/${top}_${mode}_$corner.sdc
set input [open constraints/interfaces.sdc]
set text [read $input]
close $input
set interfaces_copy $build_dir/handoff_work/${top}_${mode}_$corner.interfaces.sdc
set output [open $interfaces_copy w]
puts $output [regsub -line -all {^set_driving_cell .*$} $text {}]
close $output
set input [open constraints/$mode.sdc]
set text [read $input]
close $input
set output [open $sdc_copy w]
puts $output [string map [list constraints/interfaces.sdc $interfaces_copy] $text]
close $output
read_mode $mode $sdc_copy

# Write the Liberty view and report what it holds
set library ${top}_${mode}_[dict get $corner_code $corner]
write_timing_model -library_name $library -cell_name $top $handoff_dir/$library.lib
puts "handoff: wrote $library.lib at the $corner corner in $mode mode"
