Timing ECO on run base-r6's routed database
============================================

These runs took run base-r6's routed database (``5_route.odb`` and ``5_route.spef`` of the clean clone at
commit ``7019f57``) through the timing ECO stage, to find why its reroute left about 1,400 violations a
pass, and to show the stage repairing and rerouting that database. They ran on this machine, in a scratch
folder with the flow of the commit named in each row, and are not ``make`` runs.

Cause
-----

The router was run on the routed database loaded unchanged, with one incremental pass (the stage's first
router step) and its report written after that pass. With nothing changed, it stopped with DRT-1231 on
the same scan-enable pin as in base-r6, and after that net was unrouted it marked 1,348 violations:

.. code-block:: text

   Viol/Layer          M1     M2     M3     M4
   Metal Spacing      688    644      2      0
   Recheck              0      4      4      2
   Short                0      2      1      0
   [INFO DRT-0199]   Number of violations = 1348.

1,285 of them name a clock net, nearly all the root nets of the gated trees (``clknet_0_*``), and the
other net is VDD or VSS: the pin vias of those nets against the M1 and M2 rails. The clock tree gives its
root nets a non-default rule with double spacing. Read back from the database, the router holds the
nets' existing pin vias to that spacing, which it did not do while it routed them, and which the
sign-off deck does not have (run base-r6 passed drc). The same pass with the rule removed from all 358
nets that had one found 15 violations, every one on the unrouted scan-enable net that the pass was still
routing. The stage now removes the rules before it reroutes.

DRT-1231 comes back on the same pin (``u_slots.u_file.slot\[2\].token\[68\]$_DFF_P_/SE``, net2168) whenever
the database is read again, although every signal pin has a preferred access point stored in it. The
stage's retry, which unroutes that net and routes again, costs about three minutes.

================================================ ============ ===================== ============== ===========
Router pass on base-r6's routed database           Threads      Violations after it   Time           Peak RSS
================================================ ============ ===================== ============== ===========
Unchanged, rules kept (stopped by DRT-1231)        8            not reached           4.8 min        19.7 GB
Unchanged, rules kept, net2168 unrouted            8            1,348                 34 min [#]_    22.5 GB
Unchanged, rules removed, net2168 unrouted         8            15 (all on net2168)   11.1 min       21.1 GB
================================================ ============ ===================== ============== ===========

.. [#] The machine was shared with other runs at the time.

Repair and reroute
------------------

With the rules removed (commit ``512eae7``), the stage repaired base-r6 and rerouted it in one session:

.. code-block:: text

   eco: setup -5.35 ps, hold -8.24 ps, 6 slew and 0 capacitance violations
   eco: round 1, 54 cells added, moved or resized, 107 nets to reroute
   eco: unrouted net2168, whose pin u_slots.u_file.slot\[2\].token\[68\]$_DFF_P_/SE had no access point
   [INFO DRT-0199]   Number of violations = 94.
   eco: 0 routing violations after step {7 -2 3 8 32 8 0.95 0 1}

The repair added 5 slew buffers and 47 hold buffers and resized 2 cells. The incremental pass took 7.4
minutes and left 94 violations, and one pass over the tiles with violations cleared them in 58 s. The
stage took 920 s at 8 threads, with a peak of 25.1 GB. On the rerouted database's extraction, setup read
+1.63 ps and hold +2.01 ps, but 3 slew violations remained (``free_push$_SDFF_PN0_/SI`` 0.328 ns): the
nets that the slew repair split had no parasitics at all (EST-0027), so the repair read them as clean.

The stage then estimated every net before it read the SPEF, so that split nets would have parasitics,
and repaired in rounds. Its first round cleared the slew violations (setup +1.57 ps, 0 slew violations),
but on the rerouted database's extraction the second round's hold repair found
``u_slots.u_file.result_all[143]$_DFF_P_/SI`` at -0.50 ps and ended at +2.02 ps without a change. This
happened again with the second round in a session of its own (``flow/eco.sh``, commit ``4acb783``), so it
is the estimate that the repair makes again over every net, not the first round's leftovers. The stage
now reads the extraction alone, as in the first attempt, and runs each round in a session of its own from
the last round's extraction, at most three rounds, stopping when a round finds nothing to repair or
changes nothing. A net that a round splits is then judged on its extraction in the next round. That
version has not been run on base-r6's database.

Router memory
-------------

The first detailed route of base-r6 peaked at 41.3 GB at 12 threads. Its memory grows with the share of
tiles routed, not with threads:

============================================ ========= ====================================
Route                                          Threads   Memory at 10% of iteration 0
============================================ ========= ====================================
base-r6 detailed route (base revision)          12        14.8 GB (35.3 GB at its end)
final revision, global route of run final-r2    6         13.9 GB (stopped there for memory)
============================================ ========= ====================================

On the reloaded database, 8 threads held 11.5 GB at 10% and 16.9 GB at 20% of the pass, and the same pass
with jemalloc in place of the C library's allocator held 11.0 and 15.8 GB, so the growth is routing data
kept for the tiles already done, not the allocator's free lists. Fewer threads do not let two routes of
this block share the 47 GB of this machine. ``make signoff`` therefore builds the two revisions side by
side but gives the router to one of them at a time through a lock (``build/router.lock``), with
``ROUTE_THREADS`` for the router's own thread count.

Not done
--------

The memory at 8 threads was not measured on a first route of the same database, and the whole route at
6 threads was not run.
