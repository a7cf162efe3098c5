Base revision, first full sign-off run
======================================

This run judged the routed base revision of run base-r3: the flow of commit ``9f21a21`` with
``make final REV=base THREADS=8 ROUTE_END_ITERATION=0``, so the detailed route stopped after its first
iteration with 28,487 router violations and the timing ECO stage passed the database through. The command
was ``signoff run signoff/ive_base.toml -j 10 --out build/signoff/base --record`` (signoff 1.6d), with
the workload named ``test=workload`` in the configuration. The own checks ran beside it.

.. image:: images/base-r3-route.png
   :width: 480

Verdicts
--------

.. code-block:: text

   PASS  lock, size, design, structure, bench, placement, coverage, equiv, crossings, mutants, gatesim,
         grid, macros, rtl, parasitics, corners, exceptions, constrained, sdc
   N/A   frozen, rebuilt, antenna (the kit has no antenna rules)
   FAIL  lvs          5 of 7 items passed, 859 s
   FAIL  drc          2 of 18 items passed, 1787 s
   FAIL  electrical   11 of 13 items passed, 1847 s
   FAIL  slack        29 of 36 items passed, 1856 s
   FAIL  clocks       14 of 16 items passed, 2563 s
   FAIL  routing      4 of 45 items passed, 4269 s
   ERROR power, ir    the workload was named without its ring_ns plusarg
   N/A   levels, faults, record (18 figures written to runs/signoff.csv)
   SIGNOFF FAIL ive_base (not signed off): 20 passed; failed: routing, power, ir, drc, lvs, slack,
   clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Misses
------

.. code-block:: text

   fail setup/func/SS: -0.01314 ns (at least 0), u_guess.inverse_s12[5]$_DFF_P_/QN to
        u_guess.quotient_sum_s13[17]$_DFF_P_/D; 4 of 47361 endpoints miss, by 0.03388 ns in all
   fail hold/func/FF: -0.011456 ns (at least 0), u_intake.slot_s12[0]$_DFF_P_/QN to
        u_slots.u_file.rsqrt_all[871]$_DFF_P_/SI; 24 of 47227 endpoints miss, by 0.06395 ns in all
   fail hold/func/SS: -0.004789 ns; hold/func/TT: -0.007679 ns (the same in shift)
   fail slew/func/SS: 67 pins over; worst _147216_/Y 0.4837 ns (at most 0.32)
   fail slew/func/TT (clocks): 62.814 ps (at most 60), core_data[50]$_DFF_P_/CLK; 13 of 23026 pins over
   fail shorts: 1395 shorts (lvs); routing: 2238 shorts
   routing: rules/Min_Area/M2 27570, rules/Lef58EolKeepOut/M2 7623, rules/Corner_Spacing/M3 6411,
        rules/Short/M2 1775, rules/Corner_Spacing/M4 1373 and 36 more items
   note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it
   fail gds/wires: 50 wires, vias or pins of the database are missing from the GDS (all on M2)
   fail rule/V1.M2.EN.2: 26559; rule/M3.S.6: 1604; rule/M2.S.6: 321; rule/M4.AUX.3: 94; rule/M4.S.2: 80;
        and 11 more rules, on 105 of the die's 525 windows

A second run, ``--only power,ir``, with the workload named ``test=workload,ring_ns=1.25``, stopped on the
workload's ring clock:

.. code-block:: text

   fail period/ring_clk: the workload test=workload,ring_ns=1.25 runs ring_clk at 1.25 ns, and the mode
        func signs it off at 10 ns; pass the bench that period in power.workload

Reading
-------

- Timing is close on this dirty route: 4 setup endpoints within 13.1 ps and 24 hold endpoints within
  11.5 ps at FF, before any ECO. The ECO stage repairs such misses on a clean route.
- The shorts and most of the router's rule markers follow from the unfinished detailed route.
- The routing check's note found the cause of the Min_Area/M2 markers and, most likely, of the
  V1.M2.EN.2 DRC markers: the ECO stage extracted parasitics and then wrote the database, and extraction
  drops the router's patches. Extraction is now a stage of its own that writes a SPEF for the ECO
  stage, and the ECO stage writes its database before it extracts for its report.
- The 50 M2 shapes missing from the GDS are not explained yet.
- The clock-slew miss is on the ring request registers, 149 flops behind one clock gate (u_handshake.request_clk).
- Power and static drop need a workload with ring_clk at 10 ns. Loading the tables over the ring at that
  rate makes the gate-level run about 8 times longer.

Own checks on the same build:

.. code-block:: text

   scan: 23026 flops in 16 chains, 639668 instances
   chain  0 clk      length  1505 cycles  1601 PASS   (chains 1 to 14 alike)
   chain 15 ring_clk length   455 cycles  1601 PASS
   SCAN SHIFT PASS
   xcheck: PASS, 6 runs without an unknown control output
   check: PASS utilisation  49.6% (cells 16406 um2 over 33105 um2 of rows), target 50% +/- 4
   check: FAIL keep-out     at 143.81 81.54 um, 1 intruders {{u_loop.u_decision.v_next\[22\] M4}}  (routed)
   check: PASS slvt         0.3% (330 of 102802 cells), limit 25%  (routed)

Layout again with the patches kept
----------------------------------

After the extraction stage was split out (commit ``921e4aa``), the ECO, finishing and GDS stages were
run again on the same route (``make final REV=base THREADS=8 ROUTE_END_ITERATION=0``), and drc and lvs
judged again (``signoff run signoff/ive_base.toml --only drc,lvs -j 4 --out build/signoff/base-layout``).
The other checks were not run again; timing from the extraction stage's SPEF in the ECO stage read
setup -13.14 ps and hold -10.32 ps.

.. code-block:: text

   FAIL  lvs          6 of 8 items passed, 388 s
         fail shorts: 1432 shorts
         (gds/wires passes: the 50 missing M2 shapes were the router's patches)
   FAIL  drc          3 of 17 items passed, 1992 s
         rule/M4.AUX.3: 102; rule/M4.S.2: 94; rule/M4.S.1: 66; rule/M5.S.2: 6; rule/V3.W.1: 5;
         9 more rules with 1 or 2 markers, on 105 of the die's 525 windows
         (gds/wires passes; V1.M2.EN.2, 26,559 markers before, is gone)
