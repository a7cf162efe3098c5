Base revision, clean-checkout rebuild (in progress)
===================================================

This run is ``make signoff THREADS=12 SIGNOFF_ARGS=--record`` on a clean clone of commit ``7f7674e``,
started with an empty build folder. It is the first run of the whole target from a clean checkout.
This record gives what the run had done when the work stopped; the detailed route, the later stages
and the sign-off had not finished, so nothing below is signed off.

Changes from base-r4
--------------------

- Placement moves each output-port buffer that a tie cell feeds to its port, with a tie cell of its
  own. In base-r4 the twelve buffers of the constant ``r_data[11:0]`` sat at one tie cell on the west
  edge and drove 240 um of wire to the east pins, which gave 12 of its 35 slew misses (up to 0.469 ns).
- Global route repairs slew to 10% under the limit. In base-r4, 23 nets that met 0.32 ns there read
  up to 0.342 ns on the routed parasitics.
- Global route repairs hold to 12 ps instead of 5. In base-r4, hold that read +5.0 ps there came out at
  -5.9 ps at FF in sign-off, on scan inputs behind the slot file's clock gates.

Results so far
--------------

=============================== =============== ================================================
Stage                           base-r4         base-r5
=============================== =============== ================================================
Placement, worst setup, SS      +9.12 ps        +9.12 ps, 92,704 cells; the 12 tie-fed port
                                                buffers now at their ports, no slew miss on them
Clock tree, setup / hold        +4.08 / +4.22   +4.08 / +4.22 ps, 5,685 hold buffers (unchanged)
Global route, setup / hold      +5.82 / +5.00   +0.42 / +12.00 ps, 0 overflow, 24.4% of resources
Global-route hold buffers       479             2,778 (5,286 endpoints under 12 ps)
Global-route repair time        500 s           4,039 s
Slew repair at global route     12 misses left  98 buffers on 49 nets, none left
Cells after global route        102,665         107,553, 64% of the core with the macros
Detailed route, violations      28,524, 2,721,  30,524, 3,150, 1,698, 55, 9, 7, 7 after the first
                                1,409, 33, 0    seven iterations (39, 58, 34, 20, 8, 6 and 6
                                                minutes), peak 41.8 GB
=============================== =============== ================================================

Reading
-------

The 12 ps hold margin is what base-r4's routed parasitics called for, but the hold repair at global
route, which reroutes every change, took 67 minutes for 2,778 buffers, and it spent 5.4 ps of setup
slack. The detailed route took longer to converge than base-r4's and was still clearing its last
violations. Whether the margin is enough, and whether the slew fix holds on the routed parasitics,
waits for this run's sign-off. Repairing hold to the larger margin at the clock-tree stage, on
placement parasitics, would cost minutes instead of an hour; that is the next change to judge.
