Base revision r10 and final revision r6: ``make signoff`` of both from a clean clone of commit c1bde56
======================================================================================================

Run final-r5 signed the final revision off on the clock tree stage of commit bea8087, but the base
revision had been taken only to global route on that stage (base-r9, runs/final-r5.rst). This run builds
and signs off both revisions on one flow, from a fresh clone of commit ``c1bde56``, whose stage inputs
are those of commit bea8087:

.. code-block:: text

   git clone <project> fullrun5
   make signoff THREADS=7 ROUTE_THREADS=12 SIGNOFF_ARGS=--record

It ran from 01:37 to about 07:07 UTC on 2026-12-25, and was interrupted once, as the next section says.

What happened
-------------

The two revisions ran side by side (``make -j2``) through global route, then took turns at the router's
lock. The base revision routed first (5,411 s), then the final revision (5,477 s), and the base's ECO stage
ran before the final's.

- The base revision's sign-off run started while the final revision's ECO stage was routing. The final
  revision's ECO stage holds up to 44.5 GB (base's: 26.8 GB), and a sign-off run holds up to about 20 GB
  beside it, so the machine's 47 GB ran out and the kernel stopped the ECO stage's router. A trial sign-off
  run of ``--release`` on run final-r5's databases, started by hand in another clone at the same time,
  added to the load; it was stopped first. ``make signoff-revision REV=final`` failed on the stopped stage.
- The base revision's ``make signoff-revision`` went on and passed (below). The outer ``make signoff`` was
  stopped before it could start its two comparisons, and the rest was run by hand in the same clone, with
  the same settings:

  .. code-block:: text

     make signoff-revision REV=final THREADS=7 ROUTE_THREADS=12 SIGNOFF_ARGS=--record
     make compare-netlists THREADS=4 ROUTE_THREADS=12
     make check-pins-routed THREADS=7 ROUTE_THREADS=12

  The first restart of the final revision's ECO stage was stopped again by the kernel (the base's
  sign-off run was in its drop analysis, its largest step); the second, started once that step was
  over, passed while the base revision's last sign-off checks, own checks and self-tests ran beside it.
  Make redid only the ECO stage and what follows it: every earlier stage's inputs were unchanged.
- A first ``make compare-netlists`` was started without ``ROUTE_THREADS``. The router's thread count is an
  input of the route stage, so make began the base revision's route again; it was stopped within a
  minute, before it wrote a database, and the stage's input record was put back as it was, content and
time stamp. The base
  route's own log was overwritten by the stopped start; its figures below were read from the run's log.

Commit fd53506 makes ``make signoff-revision`` take the router's lock for its sign-off run, so that a
sign-off run never shares the machine with a route or an ECO stage, and the README says to give
``ROUTE_THREADS`` with every make call that may reach the route stage.

Reproduction
------------

The final revision's routed and finished databases, DEF and netlist are the same bytes as run final-r5's
(checksums of 5_route.odb, 6_final.odb, 6_final.def and 6_final.v compared with those in run final-r5's
clone). The two GDS files have the same size and differ in 1,232 bytes; the first differences are the
stream's date fields (day and hour), and the rest were not decoded. The tree and global-route figures of
both revisions equal those of runs final-r5 and base-r9, as the table shows: at a fixed thread count the
flow repeated exactly.

Clock tree and global route
---------------------------

======================================= ============================ ============================
Figure                                  base-r10 (base-r9)           final-r6 (final-r5)
======================================= ============================ ============================
Leaves split at macros                  23 (23)                      53 (53)
Port registers over 25 ps at the tree,  12, worst 48.7 ps at         36, worst 27.3 ps (same)
after the moves                         alloc_sequence[15] (same)
Hold buffers at the tree                1,227 (1,227)                1,198 (1,198)
Global route, setup and hold            +0.98 ps, +5.00 ps (same)    +2.85 ps, +5.02 ps (same)
Register clock pins over 45 ps at SS,   12, all SRAM clock pins,     12, all SRAM clock pins,
global route                            worst 83.9 ps                worst 81.6 ps
======================================= ============================ ============================

Route, ECO and sign-off
-----------------------

=============================== ============================================ ============================================
Figure                          base-r10                                     final-r6
=============================== ============================================ ============================================
Detailed route, 12 threads      5,411 s, peak 43.3 GB; 28,719, 3,023, 1,622, 5,477 s, peak 45.2 GB; 29,563, 3,038, 1,912,
                                38, 3, 3 and 0 violations                    23 and 0 violations
Routed SPEF, before the ECO     setup +13.59 ps, hold -3.12 ps, 11 slew pins setup +23.45 ps, hold -1.17 ps, 11 slew pins
ECO stage                       14 cells, 27 nets rerouted, 519 s, peak      18 cells, 35 nets rerouted, 1,031 s, peak
                                26.8 GB; no violation left                   44.5 GB; no violation left
Sign-off verdict                SIGNOFF PASS, 27 passed                      SIGNOFF PASS, 27 passed
Setup, func SS                  +13.6 ps (u_slots.u_done.read_pointer[1] to  +24.1 ps (u_guess.inverse_carry_s11[5] to
                                u_slots.result_select[37])                   rcpi_inverse[9])
Hold, worst corner              +2.2 ps at FF (a scan input,                 +2.2 ps at FF (u_intake.u_fwd's SRAM input
                                u_intake.log_fraction_s8[0]/SI)              wd_in[32])
Signal slew at SS               0 pins over, worst 0.316 ns                  0 pins over, worst 0.319 ns
Clock slew at TT                31.2 ps                                      38.0 ps
Port skew, clk, SS / TT / FF    33.4 / 33.7 / 33.4 ps (0 of 205 over),       43.0 / 42.1 / 40.8 ps (0 of 205 over),
                                worst alloc_sequence[15]                     worst msg_kind[1]
Clock skew                      92.0 ps                                      134.3 ps
Cell area                       17,526 um2                                   17,715 um2
Cells routed                    98,056                                       99,189
Wire length                     769,080 um                                   800,605 um
Power, workload at TT           109.18 mW                                    109.82 mW
Static drop, VDD / VSS          1.33% / 1.26%                                1.32% / 1.22%
=============================== ============================================ ============================================

The base revision's worst port register read 48.7 ps on the tree stage's placement estimate and 33.4 ps
routed, so the 12 registers that the port-register step left over its 25 ps aim did not come near the
55.6 ps limit. Against run base-r8 (the tree stage before commit bea8087), port skew fell from 40.8 to
33.4 ps, clock slew from 38.3 to 31.2 ps, and setup rose from +10.4 to +13.6 ps.

The sign-off runs:

.. code-block:: text

   signoff run signoff/ive_base.toml -j 7 --out build/signoff/base --record
   SIGNOFF PASS ive_base: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   signoff run signoff/ive_final.toml -j 7 --out build/signoff/final --record
   SIGNOFF PASS ive_final: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Lock is not applicable in a clone; ``signoff lock`` in the project passes. Both runs' figures are in
runs/signoff.csv.

Release runs
~~~~~~~~~~~~

Both revisions were then judged against the release bars, in the same clone and on the same databases,
each beside other work of this run (``-j 4``):

.. code-block:: text

   signoff run signoff/ive_base.toml --release -j 4 --out build/signoff/base-release
   SIGNOFF PASS ive_base: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   signoff run signoff/ive_final.toml --release -j 4 --out build/signoff/final-release
   SIGNOFF PASS ive_final: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

At a release the command also compares the main figures with runs/signoff.csv (check ``record``: 21 of
21 items passed on each revision). The release runs' figures were not recorded; the file holds those
of the two sign-off runs above.

Own checks and comparisons
--------------------------

In each revision's ``make signoff-revision``, after its sign-off run and hand-off views:

- ``make own-checks``: scan shift PASS (all 16 chains shift in the routed netlist), four-state reset PASS
  (6 runs without an unknown control output), floorplan and layout checks PASS (utilization 49.6% (base)
  and 50.1% (final) at placement, nets routed on M1 to M7, SLVT 0.4%, 16 chains), Liberty views PASS
  (6 of 6 within tolerance).
- ``make self-tests``: the scan-shift self-test failed chains 3 and 9 as planted, the reset check caught
  2 of 2 mutants, the Liberty check judged 7 of 7 views as expected, and the floorplan check's self-test
  failed each broken database as expected.

Then, by hand in the same clone:

- ``make check-pins-routed``: PASS, 253 pins equal in name, net, direction, use, layer, shape and place,
  on the routed DEF and on the LEF abstracts; each self-test found its moved pin.
- ``make compare-netlists`` (4 threads, 918 s): COMPARE PASS on the two routed netlists. Of 14,525 results,
  13,210 are equal and 1,315 superseded, each within the supersede window; no mismatch. The final side's
  workload ran at 3.202 cycles a quote, with 156 of 3,072 results superseded.

Hand-off views: ``make handoff`` wrote, for each revision, the GDS, the LEF abstract, the routed netlist
with and without supplies, SPEF for SS, TT and FF, the resolved SDC of each mode, Liberty for each mode at
SS, TT and FF, and the sign-off report (verdict PASS).

Not done in this run
--------------------

- The version of ``make signoff`` with the sign-off run under the router's lock (commit fd53506) has not
  run end to end; this run is the version before it, finished by hand as described above.
- ``make report-sram-clocks`` (each SRAM's clock advance and input hold) was not run on these databases;
  its last figures are run base-r8's.
- The local ``.ci/run`` was not run on the commits that record this run. They change documents, run
  records and the Makefile's ``signoff-revision`` target, which ``make ci`` does not call.
