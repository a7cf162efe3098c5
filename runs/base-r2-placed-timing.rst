Base revision, placed timing
============================

This run took the RTL and flow of commit ``107c782`` through ``make place REV=base THREADS=8``. It shows
that the placed design meets 1.111 ns at the slow corner, with scan flops, clock gates, the 5% OCV derate
and the setup uncertainty, before the clock tree is built.

.. image:: images/base-r2-place.png
   :width: 480

Cause and fix
-------------

The first placement (base-r1) missed by 422 ps. Reading its 698 failing paths showed two causes. Most
internal paths were wide adds that ABC had rebuilt as ripple chains of 24 to 28 cells, because its
default script relaxes every adder to the full 1,111 ps target. The port paths carried too much logic
behind ``r_ready`` and ``q_valid``, whose budgets leave 550 to 700 ps.

The fixes were made where the cause was:

- Synthesis maps with a 700 ps ABC target, which keeps the parallel-prefix adders.
- The intake and guess split their wide carry adds into carry-select halves (entry to token 19 cycles,
  one more than before).
- The result link has a spare register, so ``r_ready`` only acts on output enables.
- ``q_ready`` comes from a register, and the quote link captures the word whenever it is ready, so
  ``q_valid`` reaches only the valid, allocation and ready flops.
- The retire step multiplies a registered, Booth-encoded 1/sqrt T.
- Placement ends with ``repair_timing -setup`` on the paths that still fail.

Results
-------

=========================== ============ ============== ============
Figure                      base-r1      before repair  with repair
=========================== ============ ============== ============
Worst setup slack, SS       -422 ps      -274 ps        +10 ps
Total negative slack        -91.8 ns     -4.05 ns       0
Failing endpoints           698          97             0
Placed cells                96,366       92,692         92,693
Standard-cell area          17,124 um2   16,406 um2     16,406 um2
Utilization                 49.5%        49.6%          49.6%
=========================== ============ ============== ============

The middle column is the same RTL placed without the final repair. Its 97 failures were all on
``q_valid`` to the link's ready register, a path of ten cells that ABC had built without knowing the
late arrival. The repair sized 17 cells and moved 13 to LVT.

Lines from the placement log::

    [INFO RSZ-0099] Repairing 97 out of 97 (100.00%) violating endpoints...
    [INFO RSZ-0051] Resized 17 instances: 4 up, 0 up match, 0 down, 13 VT
    place: cells R 81749, L 10885, SL 59, SLVT share 0.1%
    worst slack max 10.14
    tns max 0.00

Design review R3 asks for the decision stage and the slot-file read. ``make report-paths`` gives::

    paths: decision stage, token        worst slack   523.5 ps  u_loop.step_negative_22 -> exit_token[22]
    paths: decision stage, status       worst slack   439.4 ps  u_loop.step_negative_22 -> exit_done
    paths: loop head choice             worst slack   474.8 ps  u_core_reset.second_stage -> head_valid
    paths: slot-file read               worst slack   256.8 ps  u_slots.pick_select[11] -> u_slots.ready_token[112]

The decision stage has ample margin because its comparisons are made a stage earlier, and the 40-way
slot-file read has its own stage.

Congestion
----------

.. image:: images/base-r2-congestion.png
   :width: 480

The placer's estimate shows no hot spot in the band or the pockets. No global route was run on this
database.

Not checked in this run
-----------------------

Timing uses placement parasitics and ideal clocks. Hold, the clock tree, routing, DRC, power and IR drop
were not run on this RTL.
