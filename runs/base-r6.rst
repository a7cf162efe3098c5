Base revision, make signoff from a clean checkout
=================================================

This run is ``make signoff THREADS=12 SIGNOFF_ARGS=--record`` in a clean clone of commit ``4898330``,
started with an empty build folder. It is the first run of the whole target that reached the sign-off
command. The timing ECO stage stopped the target twice. After each fix the clone was brought to the
new commit (``fc06a23``, ``9124dd0``, then ``69663df``) and ``make signoff`` was started again in it. Make
redoes a stage only when the content of its inputs changes, so synthesis to extraction ran once and the
ECO stage onward ran again.

Changes from base-r5
--------------------

Global route repairs hold to 5 ps again, as in base-r4. In base-r5 the 12 ps margin took 67 minutes and
setup at the routed reading fell to -11 ps, while hold still missed by 4.7 ps.

Flow
----

=============================== ==================================================================
Stage                           base-r6
=============================== ==================================================================
Synthesis to placement          10 minutes; placed setup +9.12 ps (the same as base-r4 and base-r5)
Clock tree                      266 s; 5,685 hold buffers; setup +4.08 ps, hold +4.22 ps
Global route                    402 s; 0 overflow, 24.4% of resources; 98 slew buffers on 49 nets,
                                512 hold buffers; setup +0.42 ps, hold +5.00 ps
Detailed route                  4,730 s at 12 threads, peak 41.3 GB; 28,297, 2,757, 1,611, 33, 3,
                                3 and 0 violations over seven iterations
Routed SPEF, before the ECO     setup -5.35 ps (TNS -7.1 ps, 2 endpoints), hold -8.24 ps (TNS -40 ps),
                                6 slew pins, worst 0.341 ns (_111074_/B)
ECO repair                      5 slew buffers, 2 cells resized for setup, 47 hold buffers
=============================== ==================================================================

The setup misses end at u_slots.result_select[37], and the worst hold miss at a scan input of
u_slots.u_file.result_all[249], the same register group as in base-r4.

ECO stage
---------

The first ECO attempt used a plain ``detailed_route`` over 138 changed cells and 285 unrouted nets. It
stopped after about ten minutes:

.. code-block:: text

   [ERROR DRT-1231] Pin u_slots.u_file.slot\[2\].token\[68\]$_DFF_P_/SE does not have access point
   Error: eco.tcl, 97 DRT-1231

The pin belongs to net2168, a scan-enable net of 68 pins that the ECO had not unrouted. The stage now
catches DRT-1231, unroutes the nets of the pins that the router names, and routes again, at most four
times. It also steps the router: one incremental pass in tiles of 14 gcells, then passes that rip up
only at violations. A second attempt failed on a ``tee`` call that passed the steps unsubstituted. The
third retried once for net2168, left 1,697 violations after the incremental pass, and stopped again on
``u_slots.pick_slot[5]$_DFF_P_/SI`` (net4734) in the next pass.

In that attempt the legaliser had moved 84 untouched cells next to the new buffers. The stage now locks
every cell that the repair did not add or resize while it legalises. With that, 54 cells changed and
108 nets were unrouted, but the incremental pass still left 1,426 violations, and both pins above lost
their access points again. Each pass over the die took 10 to 20 minutes at about 40 GB, so the stepped
router saved little over a plain route on this block.

The ECO was then switched off by default (``ECO=0``, commit ``82dbbe9``), so the stage passes the routed
database through, and ``make signoff`` ran on from there. Finishing took 108 s, the GDS and picture 30 s.

Sign-off
--------

``signoff run signoff/ive_base.toml -j 12 --out build/signoff/base --record`` (signoff 1.6d), from
``make signoff`` at commit ``7019f57``, took 29 minutes. The lock check was not applicable, because the
clone had no locked limits beside it.

.. code-block:: text

   PASS  structure, placement, bench, design, crossings, equiv, coverage, grid, lvs, macros, gatesim,
         parasitics, corners, rtl, mutants, power, drc, exceptions, constrained, sdc, clocks, ir,
         routing, goals, size
   N/A   lock, frozen, antenna (the kit has no antenna rules), rebuilt, levels, faults, record
   OPEN  slack        29 of 36 items passed
   OPEN  electrical   11 of 13 items passed
   SIGNOFF OPEN ive_base (not signed off): 25 passed; open: slack, electrical

.. code-block:: text

   fail setup/func/SS: -0.005552 ns, u_slots.u_done.read_pointer[1]$_SDFFE_PN0P_/QN to
        u_slots.result_select[37]$_DFFE_PP_/D; 1 of 47361 endpoints miss
   fail hold/func/FF: -0.00532 ns, u_result.fetch_word[54]$_DFFE_PP_/QN to
        u_slots.u_file.result_all[249]$_DFF_P_/SI; 15 of 47227 endpoints miss, by 0.02719 ns in all
   fail hold/func/SS: -0.002172 ns (3 endpoints), hold/func/TT: -0.000477 ns (1), the same in shift
   fail slew/func/SS: 6 pins over; worst _111074_/B 0.3418 ns, _112670_/A 0.3407 ns (at most 0.32),
        the same in shift

Setup in shift mode has +473 ps. Figures: cell area 18,010 um2, 102,797 cells, wire length 764,611 um,
power 109.3 mW (60.8 mW of it the SRAMs' stated power), static drop 1.54% on VDD and 1.45% on VSS, clock
slew 37.7 ps, coverage 99.6% of lines and 99.5% of branches, mutants 29 of 30 and 19 of 20.

Hand-off views
--------------

``make handoff`` wrote the LEF, both netlists, the SPEF, one SDC a mode and six Liberty views in about
eight minutes. At SS the view gives 747 ps from clk to r_valid at the smallest load, and at FF 425 ps,
so each view carries its own corner's delays.

Own checks
----------

.. code-block:: text

   SCAN SHIFT PASS (16 chains on 6_final.v, 306 s)
   xcheck: PASS, 6 runs without an unknown control output (RTL and 6_final.v, 144 s)
   check_floorplan on 3_place.odb and 6_final.odb: all items passed (utilisation judged on the placed
   database only: 49.6%)
   self-tests: check_floorplan, scan_shift (chains 3 and 9 broken, both found) and xcheck (2 of 2
   mutants caught) each failed on their bad inputs as expected

``make signoff`` ended without an error from make, since SIGNOFF OPEN leaves every miss on the pending
list (exit 0).
The hand-off views were written again at commit ``d26daeb``, which only moved the Liberty sessions'
SDC copies out of the hand-off folder.

Reading
-------

- From a clean checkout, the target now builds, signs off, writes the hand-off views and runs the own
  checks without a hand step, in about two and a half hours at 12 threads without the ECO stage (79
  minutes of it detailed routing).
- The misses are small and sit in the same register groups as in base-r4. Routing moved hold by 10 to
  13 ps and setup by 6 ps against the global-route reading. The ECO stage repairs them on the routed
  SPEF in minutes, but its reroute does not yet finish, so it is off by default.
- Not run: the ECO stage's reroute to the end, and any route of the final revision.
