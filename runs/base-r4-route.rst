Base revision, first clean detailed route
=========================================

Run base-r4 is the flow of commit ``9b9eef7`` on the frozen RTL (107c782). It differs from base-r3 in
three ways: cells keep a free site on each side in detailed placement, far leaf clock buffers move to
their registers, and the M8 and M9 supply straps widen at finishing. The stages ran as
``make global-route REV=base THREADS=8``, then ``make route REV=base THREADS=12``, then
``make final REV=base THREADS=12 ECO=0``. The router used 12 threads because it ran alone. Its memory did
not grow with the thread count: 33.8 GB at half the first iteration on 4 threads, 31.1 GB on 12.

.. image:: images/base-r4-route.png
   :width: 480

Placement and clock tree
------------------------

.. code-block:: text

   place: 92,693 cells, utilisation 49.6%, setup +9.12 ps (placement parasitics, ideal clocks)
   cts: moved 63 leaf buffers to the centre of their registers
   cts: SRAM advance at FF from -2.8 to 54.6 ps (aim 40); base-r3 had 5.5 to 47.7 ps
   cts: 5,685 hold buffers; setup +4.08 ps, hold +4.22 ps
   global route: 0 overflow, 24.49% of resources; 479 more hold buffers; setup +5.82 ps, hold +5.00 ps

The small gated clock trees had leaf buffers up to 69 um from their registers; one such leaf wire
missed the 60 ps clock slew at TT in base-r3. After the move, the worst ring request register clock slew
is 38.8 ps at SS on global-route parasitics. The worst flop clock slew anywhere is 56.5 ps, and the SRAM
clock pins reach 80 ps. These figures come from a probe script on 5_1_grt.odb that was not committed.

Three SRAMs got a clock advance below 10 ps: u_intake.u_log 0.9 ps, u_loop.u_dens -2.8 ps and
u_loop.u_rcpg 7.3 ps. The tap search found no earlier tap near them. Their setup is still met at this
stage, and sign-off judges it.

Detailed route
--------------

.. code-block:: text

   iteration   violations   elapsed (12 threads)
   0           28,524       34 min
   1            2,721       45 min
   2            1,409       25 min
   3               33       12 min
   4                0        1 min
   total 7,095 s, peak 40.7 GB; wire length 767,533 um, 1,065,836 vias

The first iteration left about as many violations as base-r3's (28,487), so the cell padding did not
change it. The route came clean because it was left to run. Base-r3's attempt had been stopped in
its second iteration, which is the longest.

ECO stage
---------

On the extraction stage's SPEF, before any repair: setup +8.44 ps, hold -8.93 ps. The ECO stage was started
once. It repaired 6 slew nets with 9 buffers and 62 hold endpoints with 59 hold buffers, then unrouted
384 nets. After 20 minutes its changed-net detailed route was 70% through a first iteration over the whole
die, at 42 GB, so it was stopped to leave time for sign-off. The database went to finishing without
the ECO (``ECO=0``), so the hold misses stay.

Finishing
---------

81 M8 and M9 straps were widened from 1.6 to 4.0 um. The routed database has 102,665 cells (SLVT 0.4%).
The project's own floorplan check on 6_final.odb passes every item, the keep-out included. Utilisation is
54.3% there and is judged only on the placed database.
