Base revision, sign-off of the clean route
==========================================

This run judged the layout of run base-r4 (runs/base-r4-route.rst): a clean detailed route, no timing
ECO stage (``ECO=0``), M8 and M9 straps widened at finishing. The command was
``signoff run signoff/ive_base.toml -j 12 --out build/signoff/base-r4 --record`` (signoff 1.6d), with
the workload ``+test=workload`` running ring_clk at its signed-off 10 ns. It took 46 minutes. The own
checks ran beside it.

Verdicts
--------

.. code-block:: text

   PASS  lock, size, structure, design, bench, coverage, placement, crossings, equiv, mutants, grid,
         lvs, macros, gatesim, rtl, parasitics, corners, power, exceptions, constrained, sdc, ir,
         routing, goals
   N/A   frozen, rebuilt, antenna (the kit has no antenna rules), levels, faults, record
   OPEN  slack        30 of 36 items passed
   OPEN  electrical   11 of 13 items passed
   FAIL  drc          3 of 4 items passed: only the stale pending row ive_base:drc:rule/*
   FAIL  clocks       16 of 17 items passed: only the stale pending row ive_base:clocks:slew/*
   SIGNOFF FAIL ive_base (not signed off): 24 passed; failed: drc, clocks; open: slack, electrical

The pending rows for drc, clocks, routing, lvs, setup, power and ir were left from run base-r3. After
this run, every row with nothing failing under it was removed from signoff/pending. The run was not
repeated after that change.

Misses
------

.. code-block:: text

   fail hold/func/FF: -0.005903 ns, u_result.fetch_word[54]$_DFFE_PP_/QN to
        u_slots.u_file.result_all[249]$_DFF_P_/SI; 16 of 47227 endpoints miss, by 0.04344 ns in all
   fail hold/func/SS: -0.002977 ns; 2 endpoints.  hold/func/TT: -0.001723 ns; 3 endpoints
        (the same in shift)
   fail slew/func/SS: 35 pins over; worst _147216_/Y 0.4692 ns (at most 0.32) (the same in shift)

The five hold paths in the FF report all end on scan inputs of u_slots.u_file.result_all flops.

Figures
-------

.. code-block:: text

   setup slack +8.7 ps; wire length 767,297 um; cell area 17,990 um2
   power 109.28 mW: internal 60.75, switching 16.95, leakage 1.58; clock 12.26, sequential 20.41,
         combinational 15.80, macros 60.81 (the SRAMs' stated power)
   static drop: VDD 1.54% (10.8 mV at sram_clock_buffer_u_loop_u_cdfb_u_ram), VSS 1.45% (10.2 mV)

A probe before this run judged power and ir on run base-r3's layout with the workload at 10 ns. It
found 3.82% drop on VDD at u_loop.u_rcpg.u_ram with 1.6 um M8 and M9 straps, and 1.77% once the same
layout's straps were widened to 4 um. That probe's configuration pointed at a modified database and
is not part of the repository.

Own checks
----------

.. code-block:: text

   SCAN SHIFT PASS (16 chains on 6_final.v, 584 s)
   xcheck: PASS, 6 runs without an unknown control output (RTL and 6_final.v, 548 s)
   check_floorplan on 6_final.odb: all items passed (utilisation judged on the placed database only)

Reading
-------

- The cell padding, the clock leaf fix and a router left to finish together cleared every layout check.
  Which of them the route needed was not measured: the first iteration left as many violations as in
  base-r3.
- The remaining misses are what the timing ECO stage repairs. Its changed-net route is too slow as it
  stands (README, section Open points).
