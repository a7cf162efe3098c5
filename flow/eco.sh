#!/bin/sh
# Timing ECO rounds

# Check a round's router markers on the written database. The router's checker runs in each marker's box
# on the round's database and on the routed database before the stage, and the round fails on any finding
# that the routed database does not have. ECO_MARKER_PLANT=1 plants an obstruction on the first marker of
# the round's database, where the check must fail.
normalize() {
    awk '/violation type/ { if (line != "") print line; line = $0; next } { line = line " " $0 } END { if (line != "") print line }' "$1" |
        sed 's/[[:space:]]\+/ /g' | sort -u
}
check_markers() {
    work="build/$REV/eco_markers"
    rm -rf "$work"
    count=$(grep -c "violation type" "build/$REV/eco_markers.rpt")
    echo "eco: round $1, checking $count router markers on the written database"
    for tag in route eco; do
        case $tag in route) db="build/$REV/5_route.odb" ;; eco) db="build/$REV/5_3_eco.odb" ;; esac
        plant=0
        [ $tag = eco ] && plant=${ECO_MARKER_PLANT:-0}
        MARKER_DB=$db MARKER_REPORT="build/$REV/eco_markers.rpt" MARKER_WORK="$work/$tag" MARKER_PLANT=$plant THREADS=2 \
            openroad -no_init -exit flow/eco_markers.tcl > "$work.$tag.log" 2>&1 &
    done
    wait
    boxes=0
    new=0
    for tag in route eco; do
        grep -q "eco_markers: done" "$work.$tag.log" || { tail -20 "$work.$tag.log"; echo "eco: marker check on the $tag database failed"; return 1; }
    done
    for base in "$work"/route/box_*.rpt; do
        report="$work/eco/$(basename "$base")"
        [ -f "$report" ] || { echo "eco: marker check wrote no $report"; return 1; }
        normalize "$base" > "$base.sorted"
        normalize "$report" > "$report.sorted"
        extra=$(comm -13 "$base.sorted" "$report.sorted")
        if [ -n "$extra" ]; then
            echo "$extra"
            new=$((new + $(echo "$extra" | wc -l)))
        fi
        boxes=$((boxes + 1))
    done
    total=$(cat "$work"/eco/box_*.rpt | grep -c "violation type")
    echo "eco: round $1, check_drc in $boxes marker boxes: $total findings, $new not on the routed database"
    [ "$new" -eq 0 ]
}

# Run one session a round until a round finds nothing to repair, changes nothing, or the rounds are spent
rm -f "build/$REV/eco_done"
for round in 1 2 3 4; do
    echo "eco: starting round $round"
    rm -f "build/$REV/eco_markers.rpt"
    ECO_ROUND=$round openroad -no_init -exit flow/eco.tcl || exit 1
    if [ -f "build/$REV/eco_markers.rpt" ]; then
        check_markers $round || { echo "eco: round $round wrote routing violations"; exit 1; }
    fi
    if [ -f "build/$REV/eco_done" ]; then
        exit 0
    fi
done
echo "eco: no round ended the stage"
exit 1
