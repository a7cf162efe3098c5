# Decision stage and slot-read paths

source flow/setup.tcl
set database [expr {[info exists ::env(REPORT_DB)] ? $::env(REPORT_DB) : "$build_dir/3_place.odb"}]
load_design $database
read_constraints
estimate_parasitics -placement

# Report the worst path into each group of registers
proc worst_into {label pattern} {
    set pins [get_pins -quiet $pattern]
    if {[llength $pins] == 0} {
        puts "paths: FAIL $label matches no register pin ($pattern)"
        exit 1
    }
    set path [lindex [find_timing_paths -path_delay max -to $pins -group_path_count 1] 0]
    set slack [get_property $path slack]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    puts [format "paths: %-28s worst slack %7.1f ps  %s -> %s" $label $slack $start $end]
}

worst_into "decision stage, token" {*exit_token*/D}
worst_into "decision stage, status" {*exit_done*/D *exit_status*/D}
worst_into "loop head choice" {*head_token*/D *head_valid*/D}
worst_into "slot-file read" {*ready_token*/D}
puts [format "paths: %-28s worst slack %7.1f ps" "whole design" [sta::worst_slack -max]]
