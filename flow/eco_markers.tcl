# Router markers checked on a written database

read_db $::env(MARKER_DB)
set_thread_count $::env(THREADS)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set work $::env(MARKER_WORK)
file mkdir $work

# Read the markers' boxes and layers from the router's report
set channel [open $::env(MARKER_REPORT)]
set report [read $channel]
close $channel
set markers [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $report]
if {![llength $markers]} { error "eco_markers: no marker in $::env(MARKER_REPORT)" }

# Merge the markers' boxes, grown by 2 um, into the boxes to check
set boxes {}
foreach {match x1 y1 x2 y2 layer} $markers {
    lappend boxes [list [expr {$x1 - 2.0}] [expr {$y1 - 2.0}] [expr {$x2 + 2.0}] [expr {$y2 + 2.0}]]
}
set merged 1
while {$merged} {
    set merged 0
    set result {}
    foreach box $boxes {
        set joined 0
        for {set i 0} {$i < [llength $result]} {incr i} {
            lassign [lindex $result $i] a1 b1 a2 b2
            lassign $box x1 y1 x2 y2
            if {$x1 <= $a2 && $a1 <= $x2 && $y1 <= $b2 && $b1 <= $y2} {
                lset result $i [list [expr {min($a1, $x1)}] [expr {min($b1, $y1)}] [expr {max($a2, $x2)}] [expr {max($b2, $y2)}]]
                set joined 1
                set merged 1
                break
            }
        }
        if {!$joined} { lappend result $box }
    }
    set boxes $result
}
puts "eco_markers: [expr {[llength $markers] / 6}] markers in [llength $boxes] boxes"

# Plant an obstruction over the first marker when asked, to see the check fail once
if {[info exists ::env(MARKER_PLANT)] && $::env(MARKER_PLANT) eq "1"} {
    lassign [lrange $markers 1 5] x1 y1 x2 y2 layer_name
    set layer [[ord::get_db_tech] findLayer $layer_name]
    odb::dbObstruction_create $block $layer [expr {round(($x1 - 0.3) * $dbu)}] [expr {round(($y1 - 0.3) * $dbu)}] \
        [expr {round(($x2 + 0.3) * $dbu)}] [expr {round(($y2 + 0.3) * $dbu)}]
    puts "eco_markers: planted an obstruction on $layer_name at ($x1, $y1)"
}

# Check each box in the router's own checker
set index 0
foreach box $boxes {
    lassign $box x1 y1 x2 y2
    drt::check_drc -box [list [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] [expr {round($x2 * $dbu)}] \
        [expr {round($y2 * $dbu)}]] -output_file $work/box_$index.rpt
    puts [format "eco_markers: box %d (%.1f %.1f %.1f %.1f) checked" $index $x1 $y1 $x2 $y2]
    incr index
}
puts "eco_markers: done, $index boxes"
