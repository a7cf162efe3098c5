# Spare cell finder

set kinds {inv buf nand2 nor2 aoi21 oai21 ao22 aoi22 xor2 xnor2 tiehi tielo flop}
set kind [expr {[info exists ::env(SPARE_KIND)] ? $::env(SPARE_KIND) : ""}]
set at [expr {[info exists ::env(SPARE_AT)] ? $::env(SPARE_AT) : ""}]
set wanted [expr {[info exists ::env(SPARE_COUNT)] ? $::env(SPARE_COUNT) : 5}]
set rev [expr {[info exists ::env(REV)] ? $::env(REV) : "base"}]
set database [expr {[info exists ::env(SPARE_DB)] ? $::env(SPARE_DB) : "build/$rev/6_final.odb"}]

# Check the request before reading anything
if {$kind ni $kinds} {
    puts "find_spares: FAIL unknown kind '$kind', give SPARE_KIND as one of: $kinds"
    exit 1
}
if {[llength $at] != 2 || ![string is double -strict [lindex $at 0]] || ![string is double -strict [lindex $at 1]]} {
    puts "find_spares: FAIL SPARE_AT '$at' is not a point, give it as \"x y\" in um"
    exit 1
}
if {![string is integer -strict $wanted] || $wanted < 1} {
    puts "find_spares: FAIL SPARE_COUNT '$wanted' is not a positive count"
    exit 1
}
if {![file exists $database]} {
    puts "find_spares: FAIL no database $database"
    exit 1
}
lassign $at x y

read_db $database
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
puts "find_spares: $database, $kind spares nearest $x $y um"

# Measure the distance to each spare of the kind
set found {}
foreach inst [$block getInsts] {
    if {![regexp "^spare_\\d\\d_${kind}_\\d+\$" [$inst getName]]} continue
    set box [$inst getBBox]
    set centre_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
    set centre_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
    lappend found [list [expr {abs($centre_x - $x) + abs($centre_y - $y)}] $inst $centre_x $centre_y]
}
if {![llength $found]} {
    puts "find_spares: FAIL no spare of kind $kind in $database"
    exit 1
}

# List the nearest, each with its pins and their nets
set nearest [lrange [lsort -real -index 0 $found] 0 [expr {$wanted - 1}]]
puts "find_spares: [llength $nearest] of [llength $found], distance is Manhattan to the cell's centre"
foreach entry $nearest {
    lassign $entry distance inst centre_x centre_y
    puts [format "find_spares: %-20s %-22s centre %7.2f %7.2f um  %6.2f um away  %s %s" \
        [$inst getName] [[$inst getMaster] getName] $centre_x $centre_y $distance [$inst getOrient] [$inst getPlacementStatus]]
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            set text open
        } else {
            set loads [expr {[$net getITermCount] + [$net getBTermCount] - 1}]
            set text "[$net getName], $loads other pins"
        }
        puts [format "find_spares:     %-4s %-6s %s" [$mterm getName] [string tolower [$mterm getIoType]] $text]
    }
}
