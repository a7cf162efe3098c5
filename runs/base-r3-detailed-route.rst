Base revision, first detailed route
===================================

This run took the global route of run base-r3 (no overflow, setup +0.38 ps, hold +5.0 ps after repair)
into detailed routing with ``make route REV=base THREADS=8``, the router left to run until clean. It was
stopped during the second iteration, since at its rate it would have needed several more hours.

Global route
------------

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              597172        290287           48.61%             0 /  0 /  0
   M3             1076472        415753           38.62%             0 /  0 /  0
   M4             1000618        321944           32.17%             0 /  0 /  0
   M5             1087130        134245           12.35%             0 /  0 /  0
   M6              901080        155096           17.21%             0 /  0 /  0
   M7              798972          5267            0.66%             0 /  0 /  0
   Total          5461444       1322592           24.22%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 946124 um
   [INFO GRT-0014] Routed nets: 101978

M2's resource is already halved by the layer adjustment of 0.5, so its real use is about 24% of its
tracks, and M3's 0.35 leaves it at about 25%. M5 to M7 carry little.

Detailed route
--------------

Pin access took about 8 minutes. The first iteration took 55 minutes on 8 threads and peaked at 35.9 GB:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 28487.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    361      0    269      0     20      0      1      0
   EOL                  0   1168      0    136      0    142      0     10      0      1      0      0
   Metal Spacing       86    571      0   1480      0    594      0    253      0     13      0      4
   Recheck             10   6076      0   3623      0    924      0    183      0      9      0      0
   Short                0   1964     69    591     22    452     45    168      4     17      0      0
   eolKeepOut           0   7764      0    607      0    760      0     81      0      9      0      0
   [INFO DRT-0267] cpu time = 07:03:46, elapsed time = 00:55:19, memory = 34363.73 (MB), peak = 35881.30 (MB)
   Total wire length = 762049 um.
   Total number of vias = 1085265.

The second iteration reached 20% after 17 minutes, about as slow as the first, and the run was stopped
there. Two thirds of the violations are on M2 and the V1 landings below it: end-of-line keep-outs,
shorts and rechecks where cells' M1 pins are reached. The global route does not show M2 as full, so
the cause lies in pin access at this cell density (108,719 cells on 33,105 um2 of rows), not in
global congestion. Finding and removing it is the next work on the layout.

Decision
--------

To reach a complete sign-off run, the route was run again with ``ROUTE_END_ITERATION=0``, which stops
the router after its first iteration and keeps its violations (run base-r3 in the run table). The timing
ECO stage passes such a capped route through unchanged, since rerouting would first clear all its
violations.
