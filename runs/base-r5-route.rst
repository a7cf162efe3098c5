Base revision, clean-checkout rebuild (in progress)
===================================================

This run is ``make signoff THREADS=12 SIGNOFF_ARGS=--record`` on a clean clone of commit ``7f7674e``,
started with an empty build folder. It is the first run of the whole target from a clean checkout.
This record gives what the run had done when the work stopped: the detailed route finished clean, and
the timing ECO stage was repairing the routed database. Finishing and the sign-off had not run, so
nothing below is signed off.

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
Detailed route, violations      28,524, 2,721,  30,524, 3,150, 1,698, 55, 9, 7, 7, 0 over eight
                                1,409, 33, 0    iterations, 11,397 s at 12 threads, peak 41.8 GB
Routed parasitics, setup / hold +8.44 / -8.93   -10.99 / -4.66 ps, TNS -11.4 ps (the ECO stage's
                                                reading of the extracted SPEF, before repair)
Routed parasitics, slew misses  35              14 pins, worst 0.344 ns (_112670_/A)
=============================== =============== ================================================

Reading
-------

The tie-fed port buffers are fixed: none of the routed slew misses is on them. The rest did not come
out as intended. The hold repair at global route, which reroutes every change, took 67 minutes for 2,778
buffers and spent 5.4 ps of setup there. On the routed parasitics setup then misses by 11 ps where
base-r4 met it by 8.4 ps. Hold (-4.66 ps against -8.93 in the same reading) and slew (14 pins against 35)
improved but still miss. The detailed route took 3.2 hours against base-r4's 2.0.

The larger hold margin at global route is therefore not the fix. Hold belongs at the clock-tree stage,
on placement parasitics, where it costs minutes, with the setup paths it shares read first. The slew
margin needs to cover 7% more than the routed reading on internal nets.

The ECO stage went on to repair the routed database and started its detailed route over the whole die
when the work stopped.
