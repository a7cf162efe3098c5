# Scan-enable arrivals on a routed database

source flow/setup.tcl
set database [expr {[info exists ::env(REPORT_DB)] ? $::env(REPORT_DB) : "$build_dir/6_final.odb"}]
set spef [expr {[info exists ::env(REPORT_SPEF)] ? $::env(REPORT_SPEF) : "$build_dir/6_final.spef"}]
set shown 5

# Stop on a missing input
foreach file [list $database $spef] {
    if {![file exists $file]} {
        puts "scan_enable: FAIL no $file"
        exit 1
    }
}
puts "scan_enable: $database with $spef at SS and FF"
load_design $database
foreach corner $corners {
    read_spef -corner $corner $spef
}

# Read the shift constraints, then free scan_en, which they hold high, so that its arrivals are propagated
set ::env(SIGNOFF_MODE) shift
set ::clock_tree_built 1
read_sdc constraints/shift.sdc
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
sta::worst_slack_cmd max
puts "scan_enable: shift constraints read, scan_en free"

# Collect the enable and clock pins of the scan flops and clock gates, spares aside
set enables {}
set spares 0
foreach {kind pattern} {flop SDFH* gate ICG*} {
    set cells [get_cells -filter "ref_name =~ $pattern"]
    if {[llength $cells] == 0} continue
    set clock_pins {}
    foreach pin [get_pins -of_objects $cells -filter "name == CLK"] {
        dict set clock_pins [get_full_name [$pin instance]] $pin
    }
    foreach pin [get_pins -of_objects $cells -filter "name == SE"] {
        set cell [get_full_name [$pin instance]]
        if {[string match spare_* $cell]} {
            incr spares
            continue
        }
        if {![dict exists $clock_pins $cell]} {
            puts "scan_enable: FAIL no clock pin on $cell"
            exit 1
        }
        lappend enables [list $kind $pin [dict get $clock_pins $cell]]
    }
}
puts "scan_enable: skipped $spares enable pins of spare cells (spare_*), whose SE is tied low"
if {[llength $enables] == 0} {
    puts "scan_enable: FAIL no SE pin found"
    exit 1
}

# Stop on an enable pin that scan_en does not reach
set reached {}
foreach pin [get_fanout -from [get_ports scan_en] -flat] {
    dict set reached [get_full_name $pin] 1
}
foreach enable $enables {
    set name [get_full_name [lindex $enable 1]]
    if {![dict exists $reached $name]} {
        puts "scan_enable: FAIL $name is not driven from scan_en"
        exit 1
    }
}

# Read a pin's latest or earliest arrival at one corner in ps, over both edges, or only the clock's rising edge
proc arrival {pin corner side {clock_edge 0}} {
    set vertex [lindex [$pin vertices] 0]
    set found {}
    foreach edge [expr {$clock_edge ? "rise" : "rise fall"}] {
        set paths [$vertex path_iterator $edge $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ (\S+) [v^](?:min|max) (\S+) ([v^])( \(clock prop\))?} [$path tag] -> at clock launch propagated]} continue
            if {$at ne $corner || $clock_edge != ($propagated ne "") || ($clock_edge && $launch ne "^")} continue
            set time [expr {[$path arrival] * 1e12}]
            if {$found eq "" || ($side eq "max" ? $time > [lindex $found 0] : $time < [lindex $found 0])} {
                set found [list $time $clock]
            }
        }
        $paths finish
    }
    if {$found eq ""} {
        puts "scan_enable: FAIL no $side arrival at $corner on [get_full_name $pin]"
        exit 1
    }
    return $found
}

# Measure every enable pin against its cell's clock pin
set port [sta::get_port_pin_error pin [get_ports scan_en]]
set port_late [lindex [arrival $port slow max] 0]
set port_early [lindex [arrival $port fast min] 0]
puts [format "scan_enable: scan_en's arrival at its port from the shift constraints, %.1f ps latest at SS, %.1f ps earliest at FF" $port_late $port_early]
set rows {}
foreach enable $enables {
    lassign $enable kind pin clock_pin
    set enable_late [lindex [arrival $pin slow max] 0]
    set enable_early [lindex [arrival $pin fast min] 0]
    lassign [arrival $clock_pin slow min 1] clock_early clock
    set clock_late [lindex [arrival $clock_pin fast max 1] 0]
    set period [get_property [get_clocks $clock] period]
    lappend rows [list [get_full_name $pin] $kind $clock \
        [expr {$period + $clock_early - $enable_late}] \
        [expr {$enable_early - $clock_late}] \
        [expr {$enable_late - $port_late - $clock_early}] \
        [expr {$clock_late - ($enable_early - $port_early)}]]
}

# Count the pins by kind and clock
set counts {}
foreach row $rows {
    dict incr counts "[lindex $row 1] [lindex $row 2]"
}
puts "scan_enable: [llength $rows] enable pins: [join [lmap {key count} $counts { string cat $count " " $key }] {, }]"

# State what the margins leave out
puts "scan_enable: margins are arrival differences without the cells' own setup and hold times"
puts "scan_enable: ring_clk pins count from ring_clk's edge at its port, taken to come with clk's, from which scan_en's input delay counts"

# Report each figure's worst pins and its summary
set figures {
    3 increasing "shift constraints, SS" "margin before the capturing edge, with scan_en's 4 ns input budget"
    4 increasing "shift constraints, FF" "margin after the edge, with scan_en's zero minimum input delay"
    5 decreasing "from the port, SS" "time scan_en must be at its port before the clock edge at the clock port"
    6 decreasing "from the port, FF" "time scan_en must hold after the clock edge at the clock port"
}
foreach {column order title meaning} $figures {
    set sorted [lsort -real -$order -index $column $rows]
    puts "scan_enable: $title, $meaning"
    foreach row [lrange $sorted 0 [expr {$shown - 1}]] {
        puts [format "scan_enable:   %9.1f ps  %-8s %-5s %s" [lindex $row $column] [lindex $row 2] [lindex $row 1] [lindex $row 0]]
    }
    set worst {}
    foreach row $sorted {
        if {![dict exists $worst [lindex $row 2]]} { dict set worst [lindex $row 2] [format "%.1f ps on %s at %s" [lindex $row $column] [lindex $row 2] [lindex $row 0]] }
    }
    puts "scan_enable: $title, worst of [llength $rows] pins: [join [dict values $worst] {, }]"
}
