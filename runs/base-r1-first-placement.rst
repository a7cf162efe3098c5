Base revision, first placement
==============================

This run took the full-size RTL of commit ``e7755c1`` through the flow of commit ``1992829`` (synthesis,
scan replacement, floorplan, power grid and placement) with ``make place REV=base THREADS=8``. It
decided the slot count and listed the paths that the RTL must shorten.

.. image:: images/base-r1-place.png
   :width: 480

Results
-------

============================== ==================== ===========================================
Item                           Result               Source
============================== ==================== ===========================================
Synthesised cells              93,533               ``build/base/synth_stat.txt``
Flops after scan replacement   24,624               ``scan: replaced 24624 flops``
Placed cells                   96,366               ``place: cells R 84545, L 11769, SL 52``
Standard-cell area             17,124 um2           floorplan check
Utilization                    49.5%                floorplan check, rows left by macros and keep-out
Core                           239.65 x 201.42 um   aspect 1.19
Worst setup slack, SS          -422 ps              ``worst slack max -422.44``
Total negative slack           -91.8 ns             ``tns max -91815.81``
Global route overflow          0                    trial global route, 25.9% of the M2-M7 resources
============================== ==================== ===========================================

Lines from the placement log::

    [INFO RSZ-0038] Inserted 2619 buffers in 692 nets.
    Design area 28555 um^2 59% utilization.
    place: cells R 84545, L 11769, SL 52, SLVT share 0.1%
    worst slack max -422.44
    tns max -91815.81

The project's floorplan check passed every item (utilization, aspect, keep-out, pin sides, macro
orientation, layers, 16 scan chains of 1,611 or 1,612 flops and one ring chain of 455), and
``signoff run signoff/ive_base.toml --early`` passed lock, placement (taps), sdc, constrained and
exceptions on this database.

Size and slot count
-------------------

The plan's 48,000 cells are exceeded by a factor of two. The exact-width multipliers of the intake,
guess and loop (about 25,000 and 27,000 cells in unit synthesis) and the flops that carry the 156-bit
token down the loop account for most of the difference, and the slot file is 544 cells a slot against
the plan's 440. Following design review R8, SLOTS is set to 40, the legal value nearest the planned
size, which removes about 4,400 cells, and the planned size is corrected in the specification. No
function is cut. The bench accepts 40 to 64 slots, and 40 slots still leave the Little's-law need of
about 30 slots covered at one quote every 4 cycles.

Timing
------

Placement ran without timing repair, so the slack is that of the mapped netlist with placement
parasitics. The 698 failing endpoints fall into a few groups:

========================================================= ========= ===================================
Path                                                      Slack     Cause
========================================================= ========= ===================================
``r_ready`` to ``r_data``                                 -422 ps   560 ps input budget, then the
                                                                    done-queue pick in the same cycle
forward update 1/F carry add to ``update_inverse``        -350 ps   carry add and normalisation in one
                                                                    stage
slot-file read of 1/sqrt T to the retire multiply         -300 ps   48-way read feeds partial products
loop: density sum, k x 1/v sum, step carry                -300 ps   wide carry-propagate add followed by
                                                                    a shift or clamp in the same stage
``q_valid`` to the free-list count                        -250 ps   400 ps input budget, then the
                                                                    allocation logic
========================================================= ========= ===================================

The decision stage (``step_21`` to ``candidate_22``, -200 ps) and the slot-file read into the head
prefetch register were not the worst paths. The fix is in the RTL: each of these stages is split or
registered, as the next run records.

Congestion
----------

The map below is the placer's congestion estimate (RUDY), drawn by ``make pictures``. A trial global
route of the same database on M2 to M7, with the flow's layer adjustments, ended without overflow and
used 25.9% of the resources (M2 48.9%, M3 42.4%, M4 34.3%). The band between the macro rows and the
pockets shows no hot spot, so the floorplan stays.

.. image:: images/base-r1-congestion.png
   :width: 480

Not checked in this run
-----------------------

Hold, clock tree, detailed routing, DRC, power and IR drop were not run. The trial global route ran
outside the flow's stages and left no database.
