#!/bin/sh
# Timing ECO rounds

# Run one session a round until a round finds nothing to repair, changes nothing, or the rounds are spent
rm -f "build/$REV/eco_done"
for round in 1 2 3 4; do
    echo "eco: starting round $round"
    ECO_ROUND=$round openroad -no_init -exit flow/eco.tcl || exit 1
    if [ -f "build/$REV/eco_done" ]; then
        exit 0
    fi
done
echo "eco: no round ended the stage"
exit 1
