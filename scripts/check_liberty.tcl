# Liberty views against the routed layout

source flow/setup.tcl
set started [clock seconds]

# Report a step as it happens
proc progress {text} {
    puts [format "check_liberty: %s (%d s)" $text [expr {[clock seconds] - $::started}]]
    flush stdout
}

# Note a failure of the whole session, which fails every view it judges
set session_failures {}
proc session_fail {text} {
    lappend ::session_failures $text
    progress "FAIL $text"
}

# View, corner and the files the views were written from
if {![info exists ::env(LIBERTY_VIEW)] || ![regexp {^(slow|fast|typical):(func|shift)$} $::env(LIBERTY_VIEW) -> corner mode]} {
    puts "check_liberty: FAIL LIBERTY_VIEW must be CORNER:MODE, for example slow:func"
    exit 1
}
set code [dict get $corner_code $corner]
set handoff_dir $build_dir/handoff
set view_files "$handoff_dir/${top}_${mode}_$code.lib"
if {[info exists ::env(LIBERTY_FILES)]} { set view_files $::env(LIBERTY_FILES) }
set netlist $handoff_dir/$top.v
set spef $handoff_dir/${top}_$code.spef
set sdc_copy $build_dir/handoff_work/${top}_${mode}_$corner.sdc
set detail_dir $build_dir/liberty_check
file mkdir $detail_dir
progress "$mode mode at $code ($corner), views: [join $view_files {, }]"

# Tolerance between a view and the timer, in ps and as a share of the timer's figure
set tolerance_ps 2.0
set tolerance_share 0.01

# Table points nearest the loads of the specification (5 fF on q_ready, 20 fF on the result link, 10 fF on the
# ring and scan outputs)
set table_loads {q_ready 5.76 r_valid 23.04 r_data* 23.04 ring_out* 11.52 scan_out* 11.52}
proc table_load {port} {
    foreach {pattern load} $::table_loads {
        if {[string match $pattern $port]} { return $load }
    }
    error "no table load for $port"
}

# Port groups, each with the clock of its arcs
set groups {
    {output clk {r_valid r_data[*]}}
    {output clk {q_ready}}
    {output ring_clk {ring_out_valid ring_out_data[*]}}
    {input clk {q_valid q_data[*]}}
    {input clk {r_ready}}
    {input ring_clk {ring_in_valid ring_in_data[*]}}
}

# Scan ports in shift mode, chains 0 to 14 on clk and chain 15 on ring_clk
if {$mode eq "shift"} {
    set core_chains {}
    for {set chain 0} {$chain < 15} {incr chain} { lappend core_chains $chain }
    lappend groups [list output clk [lmap chain $core_chains {string cat scan_out \[ $chain \]}]]
    lappend groups {output ring_clk {scan_out[15]}}
    lappend groups [list input clk [lmap chain $core_chains {string cat scan_in \[ $chain \]}]]
    lappend groups {input ring_clk {scan_in[15]}}
}

# Ports that may have neither an arc nor a timed path: the reserved quote bits, which are not connected, and
# the result bits held at zero. In shift mode OpenSTA leaves a scan port untimed when its chain ends on a flop
# behind a clock gate, since the gate's test enable is held high.
set untimed {}
for {set bit 40} {$bit <= 49} {incr bit} { lappend untimed q_data\[$bit\] }
for {set bit 0} {$bit <= 11} {incr bit} { lappend untimed r_data\[$bit\] }
proc may_be_untimed {port} {
    if {[lsearch -exact $::untimed $port] >= 0} { return 1 }
    return [expr {$::mode eq "shift" && [string match scan_* $port]}]
}

# Find the brace that closes the group opened at index open
proc block_end {text open} {
    set depth 0
    set position $open
    while {1} {
        set next_open [string first "\{" $text $position]
        set next_close [string first "\}" $text $position]
        if {$next_close < 0} { return -1 }
        if {$next_open >= 0 && $next_open < $next_close} {
            incr depth
            set position [expr {$next_open + 1}]
        } else {
            incr depth -1
            set position [expr {$next_close + 1}]
            if {$depth == 0} { return $next_close }
        }
    }
}

# Split a Liberty list of numbers, failing on anything that is not a number
proc numbers {text} {
    set result {}
    foreach item [split [string map {"\\\n" " "} $text] ", \t\n"] {
        if {$item eq ""} continue
        if {![string is double -strict $item]} { error "not a number: $item" }
        lappend result $item
    }
    return $result
}

# Read a view into a dict keyed by pin, related pin, timing type and group, each holding its index and values
proc read_view {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    if {![regexp -indices {cell\s*\(\s*"?laiwu_ive"?\s*\)\s*\{} $text cell_match]} { error "no cell laiwu_ive in $file" }

    # Fail a view cut short between two pin groups, which parse on their own
    if {[block_end $text [lindex $cell_match 1]] < 0} { error "group of cell laiwu_ive not closed" }
    set view [dict create pins {} arcs {}]
    set start 0
    while {[regexp -indices -start $start {(?:^|\s)pin\("([^"]+)"\)\s*\{} $text match name_range]} {
        set pin [string range $text {*}$name_range]
        set open [expr {[lindex $match 1]}]
        set close [block_end $text $open]
        if {$close < 0} { error "group of pin $pin not closed" }
        set body [string range $text $open $close]
        dict lappend view pins $pin
        set timing_start 0
        while {[regexp -indices -start $timing_start {timing\(\)\s*\{} $body timing_match]} {
            set timing_open [lindex $timing_match 1]
            set timing_close [block_end $body $timing_open]
            if {$timing_close < 0} { error "timing group of pin $pin not closed" }
            set timing [string range $body $timing_open $timing_close]
            set related ""
            regexp {related_pin\s*:\s*"([^"]+)"} $timing -> related
            if {![regexp {timing_type\s*:\s*(\w+)} $timing -> type]} { error "timing group of pin $pin without timing_type" }
            foreach group {cell_rise cell_fall rise_constraint fall_constraint} {
                if {![regexp "$group\\s*\\(\\s*(\\w+)\\s*\\)\\s*\\{(\[^\}\]*)\\}" $timing -> template content]} continue
                set index {}
                regexp {index_1\s*\(\s*"([^"]*)"\s*\)} $content -> index
                if {![regexp {values\s*\(\s*"([^"]*)"\s*\)} $content -> values]} { error "$group of pin $pin without values" }
                set index [numbers $index]
                set values [numbers $values]
                if {$template eq "scalar" && [llength $values] != 1} { error "$group of pin $pin: scalar with [llength $values] values" }
                if {$template ne "scalar" && [llength $values] != [llength $index]} { error "$group of pin $pin: [llength $index] loads but [llength $values] values" }
                dict set view arcs [list $pin $related $type $group] [list $index $values]
            }
            set timing_start [expr {$timing_close + 1}]
        }
        set start [expr {$close + 1}]
    }
    if {[llength [dict get $view pins]] == 0} { error "no pins in $file" }
    return $view
}

# Read every view before the long part of the session
set views [dict create]
foreach file $view_files {
    if {![file exists $file]} {
        dict set views $file error "view missing: $file"
        progress "FAIL view missing: $file"
        continue
    }
    if {[catch {read_view $file} view]} {
        dict set views $file error "view not parsed: $view"
        progress "FAIL view $file not parsed: $view"
        continue
    }
    dict set views $file view $view
    progress "read $file: [llength [dict get $view pins]] pins, [dict size [dict get $view arcs]] arc groups"
}

# Stop early when no view can be judged or a file of the layout is missing
if {[llength [lsearch -all -inline [dict values $views] {view *}]] == 0} { session_fail "no view could be read" }
foreach file [list $netlist $spef $sdc_copy] {
    if {![file exists $file]} { session_fail "file missing: $file" }
}
if {[llength $session_failures] > 0} {
    foreach file $view_files {
        if {[dict exists $views $file error]} { puts "check_liberty: FAIL [file tail $file]: [dict get $views $file error]" }
        puts "check_liberty: verdict $file FAIL"
    }
    exit 1
}

# Load the routed netlist with this corner only, since a session with several corners mixes their delays
set corners [list $corner]
load_design $netlist
progress "loaded $netlist"
read_spef -corner $corner $spef
progress "read $spef"

# Read the SDC copy that the views were written from, with the clock tree built
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $sdc_copy
set_propagated_clock [all_clocks]
progress "read $sdc_copy"

# Cut the reset pins' paths, which reach q_ready, r_valid and ring_out_valid through one gate each. Their
# combinational arcs would otherwise stand in for those outputs' clock-to-output arcs, and they are not
# judged here.
set_false_path -from [get_ports {rst_n ring_rst_n}]
progress "reset pins' paths cut, their combinational arcs not judged"

# Put the table load on each checked output and an ideal edge on every input, as the views assume
set checked_ports {}
foreach group $groups {
    lassign $group direction clock patterns
    set ports {}
    foreach pattern $patterns {
        set found [get_ports -quiet $pattern]
        if {[llength $found] == 0} { session_fail "no port matches $pattern" }
        foreach port $found { lappend ports [get_full_name $port] }
    }
    set ports [lsort -dictionary -unique $ports]
    lappend checked_ports [list $direction $clock $ports]
    if {$direction eq "output"} {
        foreach port $ports { set_load [table_load $port] [get_ports $port] }
    }
}
set_input_transition 0 [all_inputs]

# Read the parasitics again, because a load set after them is timed without the net's wire
read_spef -corner $corner $spef
progress "set the table loads and read $spef again"

# Run a report into a string, failing when the command fails
proc capture {args} {
    sta::redirect_string_begin
    set failed [catch {{*}$args} message]
    set text [sta::redirect_string_end]
    if {$failed} { error "[lindex $args 0] failed: $message" }
    return $text
}

# Require every driver with loads to be annotated
set annotation [capture report_parasitic_annotation -report_unannotated]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    session_fail "annotation report not parsed"
} else {
    set loaded 0
    set listing 0
    foreach line [split $annotation "\n"] {
        if {[regexp {^Found (\d+) unannotated} $line]} { set listing 1; continue }
        if {[regexp {^Found (\d+) partially unannotated drivers} $line -> partial]} {
            if {$partial != 0} { session_fail "$partial drivers partly without parasitics" }
            set listing 0
            continue
        }
        if {!$listing || [string trim $line] eq ""} continue
        set name [string trim $line]
        if {[llength [get_pins -quiet $name]] > 0} {
            set net [get_nets -quiet -of_objects [get_pins $name]]
            set connections 1
        } elseif {[llength [get_ports -quiet $name]] > 0} {
            set net [get_nets -quiet $name]
            set connections 0
        } else {
            session_fail "unannotated driver $name not found"
            continue
        }
        if {$net ne "" && $net ne "NULL" && [llength [get_pins -quiet -of_objects $net]] > $connections} {
            incr loaded
            if {$loaded <= 5} { session_fail "driver $name has loads but no parasitics" }
        }
    }
    if {![info exists partial]} { session_fail "annotation report not parsed" }
    progress "parasitics: $unannotated drivers unannotated, $loaded of them with loads"
}

# Run one path report and pick out its lines, or return none when the timer finds no path
proc path_report {args} {
    set text [capture report_checks {*}$args -format full -digits 3]
    if {[string match "*No paths found*" $text]} { return none }
    set report [dict create edges {} port {} arrival {} uncertainty {} pessimism {} check {} slack {} type {}]
    foreach line [split $text "\n"] {
        if {[regexp {^Path Type: (max|min)} $line -> type]} {
            dict set report type $type
        } elseif {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+clock (\S+) \((rise|fall) edge\)\s*$} $line -> delay time clock edge]} {
            dict lappend report edges [list $clock $edge $time]
        } elseif {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+([\^v])\s+(\S+) \((in|out)\)\s*$} $line -> delay time transition port]} {
            dict set report port [list $port $transition $time]
        } elseif {[regexp {^\s*(-?[\d.]+)\s+data arrival time\s*$} $line -> time] && [dict get $report arrival] eq ""} {
            dict set report arrival $time
        } elseif {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+clock uncertainty\s*$} $line -> delay]} {
            dict set report uncertainty $delay
        } elseif {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+clock reconvergence pessimism\s*$} $line -> delay]} {
            dict set report pessimism $delay
        } elseif {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+library (setup|hold) time\s*$} $line -> delay time check]} {
            dict set report check $check
        } elseif {[regexp {^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)\s*$} $line -> slack]} {
            dict set report slack $slack
        }
    }
    return $report
}

# Measure an output's clock-to-output delay, or an input's setup or hold, as the views define them
proc measure {direction clock port transition check} {
    set mark [expr {$transition eq "rise" ? "^" : "v"}]
    set delay_type [expr {$check eq "hold" ? "min" : "max"}]
    if {$direction eq "output"} {
        set report [path_report -${transition}_to [get_ports $port] -path_delay max]
    } else {
        set report [path_report -${transition}_from [get_ports $port] -to [get_clocks $clock] -path_delay $delay_type]
    }
    if {$report eq "none"} { return none }

    # Every line that the figure rests on must be there
    set edges [dict get $report edges]
    lassign [dict get $report port] found_port found_mark port_time
    foreach key {arrival slack} {
        if {[dict get $report $key] eq ""} { error "no $key line" }
    }
    if {[dict get $report type] ne $delay_type} { error "path type '[dict get $report type]', not $delay_type" }
    if {$found_port ne $port} { error "report names port '$found_port'" }
    if {$found_mark ne $mark} { error "report gives the $found_mark edge at the port" }
    if {[llength $edges] != 2} { error "[llength $edges] clock edge lines" }
    lassign [lindex $edges 0] launch_clock launch_edge launch_time
    lassign [lindex $edges 1] capture_clock capture_edge capture_time
    if {$direction eq "output"} {
        if {$launch_clock ne $clock} { error "launched by $launch_clock, not $clock" }
        return [expr {[dict get $report arrival] - $launch_time}]
    }
    if {$capture_clock ne $clock || $capture_edge ne "rise"} { error "captured at $capture_clock $capture_edge" }
    if {[dict get $report check] ne $check} { error "no library $check time line" }
    if {[dict get $report uncertainty] eq "" || [dict get $report pessimism] eq ""} { error "no uncertainty or pessimism line" }

    # Take out the uncertainty and pessimism, which the views leave to the integration
    set margin [expr {[dict get $report uncertainty] + [dict get $report pessimism]}]
    if {$check eq "setup"} {
        return [expr {$capture_time + $margin - $port_time - [dict get $report slack]}]
    }
    return [expr {$port_time - $capture_time - $margin - [dict get $report slack]}]
}

# List every arc to measure: port, group of the view, timing type and check
set measurements {}
foreach entry $checked_ports {
    lassign $entry direction clock ports
    foreach port $ports {
        if {$direction eq "output"} {
            foreach transition {rise fall} {
                lappend measurements [list $direction $clock $port $transition "" cell_$transition rising_edge]
            }
        } else {
            foreach check {setup hold} {
                foreach transition {rise fall} {
                    lappend measurements [list $direction $clock $port $transition $check ${transition}_constraint ${check}_rising]
                }
            }
        }
    }
}

# Measure with the SDC's derates, then without them, since write_timing_model leaves derates out
set figures [dict create]
foreach pass {derated nominal} {
    if {$pass eq "nominal"} { unset_timing_derate }
    set count 0
    foreach measurement $measurements {
        lassign $measurement direction clock port transition check group type
        if {[catch {measure $direction $clock $port $transition $check} figure]} {
            session_fail "report for $port $type $transition ($pass) not parsed: $figure"
            set figure error
        }
        dict set figures [list $pass $port $type $group] $figure
        incr count
        if {$count % 100 == 0} { progress "$pass timing: $count of [llength $measurements] arcs measured" }
    }
    progress "$pass timing: [llength $measurements] arcs measured"
}

# Judge each view against the nominal timing and give the derates' share beside it
set any_failed 0
foreach file $view_files {
    set failures $session_failures
    if {[dict exists $views $file error]} { lappend failures [dict get $views $file error] }
    set rows {}
    set summary [dict create]
    if {[dict exists $views $file view]} {
        set view [dict get $views $file view]
        set pins [dict get $view pins]
        set arcs [dict get $view arcs]
        foreach measurement $measurements {
            lassign $measurement direction clock port transition check group type
            set nominal [dict get $figures [list nominal $port $type $group]]
            set derated [dict get $figures [list derated $port $type $group]]
            set key [list $port $clock $type $group]
            set label "$port $type $transition"
            set summary_key [list [regsub {\[\d+\]$} $port {[*]}] $type $transition]
            if {$nominal eq "error" || $derated eq "error"} {
                lappend failures "$label: timer report not parsed"
                continue
            }
            if {[lsearch -exact $pins $port] < 0} {
                lappend failures "$label: pin missing from the view"
                continue
            }
            if {![dict exists $arcs $key]} {
                if {$nominal eq "none" && $derated eq "none"} {
                    if {![may_be_untimed $port]} {
                        lappend failures "$label: neither an arc in the view nor a timed path"
                        continue
                    }
                    lappend rows [format "%-18s %-13s %-4s %10s %10s %9s  no arc, no timed path" $port $type $transition - - -]
                    dict lappend summary $summary_key [list none $port]
                    continue
                }
                lappend failures "$label: arc missing from the view, the timer gives [format %.3f $nominal] ps"
                continue
            }
            if {$nominal eq "none" || $derated eq "none"} {
                lappend failures "$label: the view has an arc but the timer finds no path"
                continue
            }
            lassign [dict get $arcs $key] index values
            set load ""
            if {$direction eq "output"} {
                set load [table_load $port]
                set position -1
                for {set i 0} {$i < [llength $index]} {incr i} {
                    if {abs([lindex $index $i] - $load) < 1e-4} { set position $i }
                }
                if {$position < 0} {
                    lappend failures "$label: no table point at $load fF"
                    continue
                }
                set value [lindex $values $position]
            } else {
                set value [lindex $values 0]
            }
            set difference [expr {$value - $nominal}]
            set tolerance [expr {max($::tolerance_ps, $::tolerance_share * abs($nominal))}]
            set derate_gap [expr {$derated - $value}]
            set verdict [expr {abs($difference) <= $tolerance ? "pass" : "FAIL"}]
            if {$verdict eq "FAIL"} {
                lappend failures [format "%s: view %.3f ps, timer %.3f ps, difference %+.3f ps beyond %.2f ps" $label $value $nominal $difference $tolerance]
            }
            lappend rows [format "%-18s %-13s %-4s %10.3f %10.3f %+9.3f %7.2f %+9.3f %s %s" $port $type $transition $value $nominal $difference $tolerance $derate_gap $verdict $load]
            dict lappend summary $summary_key [list judged $port $value $nominal $difference $tolerance $derate_gap $verdict $load]
        }
    }

    # Write every row, then one line a port group and arc
    set detail $detail_dir/[file rootname [file tail $file]].rows
    set channel [open $detail w]
    puts $channel "# $file against $netlist, $spef and $sdc_copy, $mode mode at $code"
    puts $channel [format "%-18s %-13s %-4s %10s %10s %9s %7s %9s" port arc edge view timer difference tolerance derates]
    foreach row $rows { puts $channel $row }
    dict for {summary_key entries} $summary {
        lassign $summary_key name type transition
        set judged [lsearch -all -inline -index 0 $entries judged]
        set without [lsearch -all -inline -index 0 $entries none]
        if {[llength $judged] == 0} {
            puts [format "check_liberty: row|%s|%s|%s|%s|%s|0|%d|-|-|-|-|-|-|-|-" $mode $code $name $type $transition [llength $without]]
            continue
        }
        set worst [lindex $judged 0]
        foreach entry $judged {
            if {abs([lindex $entry 4]) > abs([lindex $worst 4])} { set worst $entry }
        }
        set gaps [lmap entry $judged {lindex $entry 6}]
        set verdict [expr {[llength [lsearch -all -index 7 $judged FAIL]] > 0 ? "FAIL" : "pass"}]
        lassign $worst - port value nominal difference tolerance - - load
        puts [format "check_liberty: row|%s|%s|%s|%s|%s|%d|%d|%s|%s|%.3f|%.3f|%+.3f|%.2f|%+.1f..%+.1f|%s" \
            $mode $code $name $type $transition [llength $judged] [llength $without] $port $load $value $nominal \
            $difference $tolerance [tcl::mathfunc::min {*}$gaps] [tcl::mathfunc::max {*}$gaps] $verdict]
    }
    foreach failure [lrange $failures 0 19] { puts "check_liberty: FAIL [file tail $file]: $failure" }
    if {[llength $failures] > 20} { puts "check_liberty: FAIL [file tail $file]: [expr {[llength $failures] - 20}] more in $detail" }
    foreach failure $failures { puts $channel "FAIL $failure" }
    close $channel
    progress "wrote $detail"
    if {[llength $failures] > 0} { set any_failed 1 }
    puts "check_liberty: verdict $file [expr {[llength $failures] == 0 ? "PASS" : "FAIL"}]"
}
if {$any_failed} { exit 1 }
