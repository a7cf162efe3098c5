Final revision, first placement
===============================

This run took the final revision (designs/final.json, define ``IVE_SUPERSEDE``) of commit ``40384f0``
through ``make place REV=final THREADS=4``, on the base revision's outline, pins and flow of commit
``7f7674e``. It shows how much logic superseded-quote retirement adds and that the placed design meets
1.111 ns at the slow corner.

.. image:: images/final-r1-place.png
   :width: 480

Results
-------

=============================== ================= =================
Figure                          base (same flow)  final-r1
=============================== ================= =================
Synthesized area                25,122.6 um2      25,259.4 um2
Design area with the macros     27,833 um2        27,997 um2
Cells over free rows            49.6%             50.1% (16,570 um2)
Placed cells                    92,704            93,671
Worst setup slack, SS           +9.12 ps          +4.72 ps
Total negative slack            0                 0
Scan chains                     16                16 (15 of 1,510-1,511 flops, 1 of 455)
=============================== ================= =================

The base column is the base revision placed by the same flow, in the first stages of the clean-checkout
run of commit ``7f7674e``.

The floorplan check (``scripts/check_floorplan.tcl`` with ``REV=final``) passed every item: utilization
50.1% against 54% +/- 4, aspect 1.190, keep-out, 98/98/55 pins on the west, east and south edges, 12
tables, supply pins on M9, SLVT 0.1%, 16 chains. ``scripts/check_pins.py`` found the 253 pins of the
base and final placed databases equal in name, net, direction, use, layer, shape and place.

Worst paths through the new logic, at placement parasitics and SS:

=============================================== ===========
Path                                            Slack
=============================================== ===========
arriving context number to a slot's flag        +437.8 ps
arriving side to a slot's flag                  +491.5 ps
slot flags to the picked exit flag              +678.2 ps
early exit slot to the picked exit flag         +467.5 ps
picked exit flag to the waiting queue           +249.2 ps
=============================================== ===========

The worst path of the design, ``q_valid`` to the quote link's ready register, does not pass through the
new logic. The compare and the pick stay out of the decision stage (design review R4).

Function (``signoff run signoff/ive_final.toml --only design,bench,coverage,mutants``): design, bench (11
runs), coverage (99.6% of lines, 99.3% of branches) and mutants (28 of 30 and 19 of 20) passed. The one
new survivor, u_intake.ratio_s9[4] inverted in the put's upper-bound compare, was caught once the limits
run sent its bound quotes spaced apart (commit ``b3da443``): mutants then 29 of 30 and 19 of 20, with only
the two survivors that the base revision also has. Bench
figures: 3.202 cycles a quote, 3.166 passes a quote, 52 and 24 cycles of latency. Routing and sign-off of
the final revision were not run.
