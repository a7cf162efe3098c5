#!/bin/sh
# Floorplan check self-test

cd "$(dirname "$0")/.." || exit 1
build=${CHECK_WORK:-build/check_selftest}
source=${CHECK_SOURCE:-build/base/3_place.odb}
limit=${CHECK_TIMEOUT:-900}

# Work on a copy, since the flow may rewrite the placed database meanwhile
mkdir -p $build
rm -f $build/*.odb $build/*.rc $build/make_bad.log
if [ ! -f "$source" ]; then
    echo "check_selftest: FAIL no database $source"
    exit 1
fi
for tool in openroad timeout; do
    if ! command -v $tool > /dev/null; then
        echo "check_selftest: FAIL $tool not found"
        exit 1
    fi
done
cp "$source" $build/good.odb
echo "check_selftest: source $source"

# Write the bad databases, each from a fresh read of the good one
cat > $build/make_bad.tcl << 'EOF'
set folder [file dirname [info script]]

proc fresh {} {
    set db [odb::dbDatabase_create]
    odb::read_db $db $::folder/good.odb
    set ::units [[[$db getChip] getBlock] getDbUnitsPerMicron]
    return $db
}

proc save {db name} {
    odb::write_db $db $::folder/$name.odb
    odb::dbDatabase_destroy $db
    puts "make_bad: wrote $name"
}

# Find the keep-out blockage
proc keepout_box {block} {
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {![$blockage isSoft] && [$box getDX] == 10 * $::units && [$box getDY] == 10 * $::units} { return $blockage }
    }
    error "no keep-out blockage"
}

# Add a straight signal wire on a net without one
proc add_wire {db net layer x1 y1 x2 y2} {
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    $encoder newPath [[$db getTech] findLayer $layer] ROUTED
    $encoder addPoint $x1 $y1
    $encoder addPoint $x2 $y2
    $encoder end
}

# Remove every fourth row, so that the cells fill a third more of the rest
set db [fresh]
set block [[$db getChip] getBlock]
set index 0
foreach row [$block getRows] {
    if {$index % 4 == 1} { odb::dbRow_destroy $row }
    incr index
}
save $db utilisation

# Narrow the core to an aspect of 1.4, keeping the keep-out centre and the north and south edges
set db [fresh]
set block [[$db getChip] getBlock]
set core [$block getCoreArea]
set centre [expr {[$core xMin] + 0.6 * [$core dx]}]
set width [expr {[$core dy] / 1.4}]
set left [expr {round($centre - 0.6 * $width)}]
$block setCoreArea [odb::new_Rect $left [$core yMin] [expr {$left + round($width)}] [$core yMax]]
save $db aspect

# Remove the keep-out blockage
set db [fresh]
set block [[$db getChip] getBlock]
odb::dbBlockage_destroy [keepout_box $block]
save $db keep-out

# Route a signal across the keep-out on M2
set db [fresh]
set block [[$db getChip] getBlock]
set box [keepout_box $block]
set y [expr {([[$box getBBox] yMin] + [[$box getBBox] yMax]) / 2}]
add_wire $db [$block findNet q_valid] M2 [expr {[[$box getBBox] xMin] - 5 * $units}] $y [expr {[[$box getBBox] xMax] + 5 * $units}] $y
save $db keep-out-wire

# Route a signal along the monitor's corridor on M5
set db [fresh]
set block [[$db getChip] getBlock]
lassign [lmap value $::env(CORRIDOR) { expr {round($value * $units)} }] x1 y1 x2 y2
set x [expr {($x1 + $x2) / 2}]
add_wire $db [$block findNet q_valid] M5 $x [expr {$y1 + 10 * $units}] $x [expr {$y1 + 30 * $units}]
save $db keep-out-corridor

# Move an inverter into the keep-out
set db [fresh]
set block [[$db getChip] getBlock]
set box [keepout_box $block]
foreach inst [$block getInsts] {
    if {[string match INVx1_* [[$inst getMaster] getName]]} break
}
$inst setLocation [expr {[[$box getBBox] xMin] + 2 * $units}] [expr {[[$box getBBox] yMin] + 2 * $units}]
save $db keep-out-cell

# Move q_valid to the east edge
set db [fresh]
set block [[$db getChip] getBlock]
set bterm [$block findBTerm q_valid]
set bpin [lindex [$bterm getBPins] 0]
set pin_box [lindex [$bpin getBoxes] 0]
set layer [$pin_box getTechLayer]
set low [$pin_box yMin]
set high [$pin_box yMax]
set right [[$block getDieArea] xMax]
odb::dbBPin_destroy $bpin
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin $layer [expr {$right - ([$pin_box xMax] - [$pin_box xMin])}] $low $right $high
$bpin setPlacementStatus PLACED
save $db pins

# Turn CTX0 from MY to R0
set db [fresh]
set block [[$db getChip] getBlock]
set inst [$block findInst u_intake.u_ctx0.u_ram]
set status [$inst getPlacementStatus]
$inst setPlacementStatus PLACED
$inst setOrient R0
$inst setPlacementStatus $status
save $db macros

# Route a signal on M8, away from the keep-out
set db [fresh]
set block [[$db getChip] getBlock]
add_wire $db [$block findNet q_valid] M8 [expr {10 * $units}] [expr {10 * $units}] [expr {20 * $units}] [expr {10 * $units}]
save $db layers

# Feed chain 3's first flop from scan_in[4]
set db [fresh]
set block [[$db getChip] getBlock]
set nets [list [[$block findBTerm "scan_in\[3\]"] getNet]]
set first ""
while {[llength $nets] && $first eq ""} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
        set master [[[$iterm getInst] getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDFH* $master] && $pin eq "SI"} { set first $iterm }
        if {[regexp {^(BUF|HB)} $master] && $pin eq "A"} { lappend nets [[[$iterm getInst] findITerm Y] getNet] }
    }
}
if {$first eq ""} { error "no flop on scan_in\[3\]" }
$first disconnect
$first connect [[$block findBTerm "scan_in\[4\]"] getNet]
save $db scan

# Swap R and L cells for their SLVT twins until 30% of the cells are SLVT
set db [fresh]
set block [[$db getChip] getBlock]
set cells {}
set slvt 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $name] || ![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} $name -> base flavour]} continue
    if {$flavour eq "SL"} { incr slvt } else { lappend cells [list $inst $base] }
}
set goal [expr {int(0.3 * ($slvt + [llength $cells]))}]
foreach entry $cells {
    if {$slvt >= $goal} break
    lassign $entry inst base
    set master [$db findMaster ${base}_ASAP7_75t_SL]
    if {$master ne "NULL" && [$inst swapMaster $master]} { incr slvt }
}
if {$slvt < $goal} { error "only $slvt of $goal cells swapped to SLVT" }
save $db slvt

# Remove the first cluster's xor2 spare
set db [fresh]
set block [[$db getChip] getBlock]
set spare [$block findInst spare_00_xor2_1]

# Leave the case unwritten on a database without spares, so that it fails for want of its database
if {$spare eq "NULL"} {
    puts "make_bad: no spare_00_xor2_1 in the good database, spares not written"
    odb::dbDatabase_destroy $db
} else {
    # Clear dont_touch on the cell and its nets first, since odb refuses to destroy a dont_touch cell
    # (ODB-0362) or to take a pin off a dont_touch net (ODB-0372)
    $spare setDoNotTouch 0
    foreach iterm [$spare getITerms] {
        if {[$iterm getNet] ne "NULL"} { [$iterm getNet] setDoNotTouch 0 }
    }
    odb::dbInst_destroy $spare
    save $db spares
}
EOF

echo "check_selftest: making bad databases"
start=$(date +%s)
if ! timeout $limit openroad -no_init -exit $build/make_bad.tcl > $build/make_bad.log 2>&1; then
    tail -n 20 $build/make_bad.log
    echo "check_selftest: FAIL could not make the bad databases"
    exit 1
fi
grep "^make_bad:" $build/make_bad.log

# Run the check on every database, four at a time
cases="good utilisation aspect keep-out keep-out-wire keep-out-corridor keep-out-cell pins macros layers scan slvt spares"
running=0
for name in $cases; do
    (
        CHECK_DB=$build/$name.odb THREADS=1 timeout $limit openroad -no_init -exit scripts/check_floorplan.tcl \
            > $build/$name.log 2>&1
        echo $? > $build/$name.rc
    ) &
    running=$((running + 1))
    if [ $running -ge 4 ]; then
        wait
        running=0
    fi
done
wait

# Pass a case only when it fails exactly the item it breaks and prints every item
items="utilisation aspect keep-out pins macros layers slvt scan spares"
misses=0
for name in $cases; do
    case $name in
        good) expected="" ;;
        keep-out-*) expected="keep-out" ;;
        *) expected=$name ;;
    esac
    failed=$(grep "^check: FAIL" $build/$name.log | awk '{print $3}' | sort | tr '\n' ' ' | sed 's/ $//')
    printed=$(grep -c -E "^check: (PASS|FAIL) " $build/$name.log)
    code=$(cat $build/$name.rc 2> /dev/null || echo none)
    verdict=PASS
    if [ "$failed" != "$expected" ] || [ "$printed" -ne "$(echo $items | wc -w)" ]; then
        verdict=FAIL
    fi
    if [ -z "$expected" ] && [ "$code" != 0 ]; then
        verdict=FAIL
    fi
    if [ -n "$expected" ] && { [ "$code" = 0 ] || [ "$code" = 124 ] || [ "$code" = none ]; }; then
        verdict=FAIL
    fi
    [ $verdict = PASS ] || misses=$((misses + 1))
    printf "check_selftest: %-4s %-14s failed {%s}, expected {%s}, %d items printed, exit %s\n" \
        $verdict $name "$failed" "$expected" "$printed" "$code"
    grep "^check: FAIL" $build/$name.log | sed 's/^/    /'
done

# Expect a missing database to fail the check
CHECK_DB=$build/missing.odb timeout $limit openroad -no_init -exit scripts/check_floorplan.tcl > $build/missing.log 2>&1
code=$?
if [ $code -ne 0 ] && grep -q "^check: FAIL no database" $build/missing.log; then
    echo "check_selftest: PASS missing        failed with no database, exit $code"
else
    echo "check_selftest: FAIL missing        exit $code"
    misses=$((misses + 1))
fi

echo "check_selftest: $(($(date +%s) - start)) s"
if [ $misses -ne 0 ]; then
    echo "check_selftest: FAIL $misses cases"
    exit 1
fi
echo "check_selftest: PASS"
