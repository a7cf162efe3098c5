Base revision, global-route estimate against extraction
=======================================================

Run base-r6 met setup by 0.42 ps and hold by 5.00 ps at global route, and its routed database then
missed setup by 5.6 ps, hold by 5.3 ps at FF and the slew limit on 6 pins (runs/base-r6.rst). This
record compares the global route's parasitic estimate with the extracted parasitics of the same cells,
net by net, finds where the misses come from, and tests global-route margins that cover them. Nothing
here was routed in detail, so the proposed stage is judged only by its global-route reading.

What was run
------------

Every session ran at 4 threads in a scratch folder laid out like the project's root, with links to run
base-r6's databases and to the sign-off command's parasitics of that run.

1. ``flow/global_route.tcl``, unchanged, from base-r6's ``4_cts.odb``, with the procedures that
   ``scripts/correlate_parasitics.py --write-procs`` writes sourced at its end to dump the stage's own
   estimate. Each of three such runs wrote a ``5_1_grt.odb`` identical to base-r6's (same MD5) in 7 to
   9 minutes (370 to 405 s of repair). The last one read:

   .. code-block:: text

      [INFO RSZ-0032] Inserted 512 hold buffers.
      route: repair took 370 s
      worst slack max 0.42
      worst slack min 5.00

2. ``scripts/correlate_parasitics.py --signoff-spef SS.spef FF.spef --estimate-dir DUMPS``, which times
   ``5_route.odb`` with ``5_route.spef`` and with the sign-off parasitics, then compares every net and
   endpoint with the dumps of step 1 (6 minutes). With the sign-off parasitics it reads the sign-off
   run's misses exactly:

   .. code-block:: text

      correlate: signoff read
      worst slack max -5.55
      worst slack min -5.32
      correlate: signoff, 15 hold, 1 setup and 6 slew misses

3. The same script without ``--estimate-dir``, which estimates from the global route saved in
   ``5_1_grt.odb``:

   .. code-block:: text

      worst slack max 0.42
      worst slack min -25.71
      correlate: WARNING, 1001 EST-0026 lines: the saved global route misses pins, so this estimate
      differs from the global-route session's own
4. A copy of the global-route stage with the changes proposed at the end, from the same ``4_cts.odb``.

The saved global route does not reproduce the stage. Step 3 prints EST-0026 (a pin that the route does
not reach) until the tool stops at 1,000 messages, and reads hold -25.7 ps on
``alloc_sequence[18]`` where the stage read +5.00 ps. Against the stage's own estimate, 9,967 of
102,617 nets differ in resistance or capacitance, 107 of them by more than 5% and 0.1 fF of capacitance.
The capture clock of ``result_all[249]`` arrives 10.8 ps earlier there, because the load of
``clkbuf_leaf_29_clk`` reads 26.6 fF against 29.2. The tables below therefore use the stage's own dumps.
Note also that an estimate written with ``estimate_parasitics -spef_file`` and read back appears to
leave out the capacitance at pin nodes, which moved setup at global route from +0.42 to +12.34 ps.

The two extractions agree. ``5_route.spef`` and the sign-off parasitics give the same misses (setup
-5.35 and -5.55 ps, hold -5.45 and -5.32 ps) and layer fits within 1%, except 6% on M7's capacitance, so
only the sign-off figures follow.

Layers
------

Each column is a least-squares fit of the signal nets' wire capacitance and total resistance against
their length on each layer, global-route length for the estimate and routed length for the extraction.

=====  =============  ============  ==============  =============  ===============  ==============
Layer  setRC R        Rules R       Extracted R     setRC C        Estimate fit C   Extracted C
       (ohm/um)       (ohm/um)      (ohm/um)        (fF/um)        (fF/um)          (fF/um)
=====  =============  ============  ==============  =============  ===============  ==============
M2     46.2           29.7          30.0            0.185          0.166            0.166
M3     36.3           31.3          31.3            0.154          0.142            0.154
M4     20.3           18.0          17.9            0.189          0.180            0.178
M5     19.3           19.0          18.6            0.172          0.169            0.153
M6     11.9           11.9          11.4            0.176          0.173            0.171
M7     12.5           12.5          11.9            0.147          0.146            0.175
=====  =============  ============  ==============  =============  ===============  ==============

The extraction uses the rules' resistance, which the fit recovers within 5% on every layer. The
platform's ``setRC.tcl`` gives M2 55%, M3 16% and M4 13% more. Capacitance per micron agrees within 1% on
M2, M4 and M6, and is 8% higher on M3, 9% lower on M5 and 20% higher on M7 (34 nets). Per micron, the
estimate is close. Its larger error is length: the global route counts nets under 10 um at 1.7 times
their routed length.

Classes
-------

Routed over estimated, mean with the 10th and 90th percentile. Wire delay is the worst load's arrival
less the driver's at SS. Path R runs from the driver to the worst load.

==========================  =======  ===================  ===================  ===================  ===================
Class                       Nets     C ratio              Wire delay ratio     Path R ratio         Length ratio
==========================  =======  ===================  ===================  ===================  ===================
Clock trunk, spacing rule   358      0.64 (0.44 to 0.75)  0.85 (0.74 to 0.98)  0.91 (0.65 to 1.12)  0.80 (0.53 to 0.95)
Clock trunk, default rule   430      0.86 (0.69 to 1.02)  0.89 (0.77 to 1.01)  0.94 (0.83 to 1.07)  0.84 (0.77 to 0.91)
Clock leaf                  1,823    0.80 (0.61 to 0.96)  0.86 (0.64 to 1.09)  0.99 (0.81 to 1.18)  0.70 (0.58 to 0.81)
Scan links, failing hold    14       0.71 (0.49 to 0.91)  0.80 (0.63 to 0.97)  0.96 (0.67 to 1.30)  0.70 (0.52 to 0.90)
Scan links, all             23,026   0.70 (0.45 to 0.95)  0.98 (0.73 to 1.25)  0.93 (0.66 to 1.22)  0.68 (0.45 to 0.91)
Slew misses                 3        1.21 (1.16 to 1.28)  1.57 (1.34 to 1.72)  0.97 (0.96 to 0.98)  0.98 (0.96 to 0.98)
Setup path                  14       0.89 (0.64 to 1.16)  1.25 (0.92 to 1.72)  0.98 (0.64 to 1.21)  0.76 (0.47 to 0.95)
Signal, all                 100,006  0.63 (0.30 to 0.96)  1.01 (0.77 to 1.27)  0.90 (0.63 to 1.20)  0.63 (0.33 to 0.92)
Signal, under 10 um         85,233   0.59 (0.28 to 0.89)  0.92 (0.70 to 1.17)  0.88 (0.62 to 1.20)  0.59 (0.31 to 0.85)
Signal, 10 to 25 um         6,639    0.87 (0.71 to 1.03)  1.02 (0.80 to 1.26)  1.02 (0.85 to 1.23)  0.84 (0.70 to 0.95)
Signal, 25 to 50 um         5,119    0.91 (0.69 to 1.08)  1.09 (0.86 to 1.34)  1.05 (0.90 to 1.22)  0.86 (0.76 to 0.97)
Signal, 50 to 100 um        2,664    0.93 (0.73 to 1.10)  1.08 (0.84 to 1.33)  1.01 (0.90 to 1.16)  0.93 (0.86 to 0.98)
Signal, 100 to 200 um       286      0.96 (0.79 to 1.14)  1.08 (0.86 to 1.35)  0.98 (0.90 to 1.07)  0.96 (0.92 to 0.98)
Signal, 200 um and over     65       0.88 (0.76 to 0.98)  0.96 (0.81 to 1.11)  0.97 (0.94 to 1.02)  0.99 (0.99 to 0.99)
Signal, mostly M2           42,148   0.60 (0.31 to 0.89)  0.95 (0.71 to 1.20)  0.91 (0.61 to 1.25)  0.60 (0.34 to 0.87)
Signal, mostly M3           44,348   0.60 (0.26 to 0.95)  1.02 (0.81 to 1.24)  0.88 (0.63 to 1.18)  0.59 (0.28 to 0.88)
Signal, mostly M4           10,509   0.83 (0.58 to 1.04)  1.01 (0.78 to 1.27)  0.94 (0.76 to 1.16)  0.81 (0.63 to 0.96)
Signal, mostly M5           1,051    0.91 (0.69 to 1.14)  1.06 (0.80 to 1.35)  0.99 (0.92 to 1.07)  0.94 (0.87 to 0.98)
Signal, mostly M6           1,916    0.95 (0.68 to 1.19)  1.13 (0.81 to 1.53)  0.98 (0.93 to 1.05)  0.95 (0.90 to 0.99)
Signal, mostly M7           34       1.06 (0.91 to 1.24)  1.12 (0.91 to 1.39)  0.98 (0.94 to 1.02)  0.96 (0.93 to 0.98)
==========================  =======  ===================  ===================  ===================  ===================

No class is lengthened by routing: a routed net is never longer than its global route on average, and
the slew nets keep 96 to 98% of it. Short nets carry much less capacitance than estimated, but their wire
delays are under 0.1 ps either way. Long nets on M5 to M7 read 6 to 13% more wire delay.

The clock is estimated badly in two ways. The 358 upper trunk nets carry the tree's spacing rule (double
spacing on M4 to M6) and extract at 0.128 fF/um against the estimate's 0.169, since the layer values do
not know the rule. Leaf nets extract at 0.166 fF/um but are 28% shorter than globally routed. The line
``set_wire_rc -clock -layer M5`` in ``flow/setup.tcl`` does not reach this estimate at all. In a test
session, changing ``set_wire_rc -clock`` left every clock net's capacitance under
``estimate_parasitics -global_routing`` unchanged, while changing M5's ``set_layer_rc`` changed it. It
serves only the placement estimate and the clock tree's own balancing.

Hold misses
-----------

The 15 FF misses are 14 scan inputs and one D input in seven register groups, not only scan inputs of
``u_slots.u_file.result_all``. All figures in ps, at FF, global route / sign-off parasitics. Skew is the
capture clock less the launch clock, data runs from the launch clock to the endpoint.

===========================================  =============  =============  =====  =====  ===========
Endpoint                                     Launch clock   Capture clock  Skew   Data   Slack
===========================================  =============  =============  =====  =====  ===========
u_slots.u_file.result_all[249]/SI            259.0 / 226.7  277.8 / 258.9  +13.4  -1.5   9.6 / -5.3
u_slots.u_file.result_all[12]/SI             259.1 / 226.8  276.1 / 257.6  +13.8  -0.7   9.9 / -4.6
u_slots.u_file.result_all[24]/SI             258.2 / 225.9  276.5 / 257.8  +13.6  -0.8   11.2 / -3.0
u_slots.u_file.result_all[776]/SI            253.6 / 219.3  277.5 / 253.0  +9.8   -1.5   8.4 / -2.8
u_loop.token_stage[1333]/SI                  281.0 / 242.8  331.0 / 295.8  +3.1   -1.2   5.3 / -2.0
u_loop.token_stage[862]/SI                   280.8 / 242.2  329.5 / 294.9  +4.0   -2.1   7.7 / -1.9
u_slots.u_file.identity_all[273]/SI          255.9 / 222.1  271.7 / 249.1  +11.3  -0.0   9.5 / -1.6
u_slots.u_file.result_all[143]/SI            240.8 / 210.9  268.3 / 246.0  +7.6   -5.0   12.3 / -1.5
u_slots.ready_token[57]/SI                   258.7 / 225.0  277.8 / 252.0  +8.0   -0.4   7.0 / -1.1
u_loop.cstar_long[5]/SI                      278.1 / 234.9  309.2 / 271.9  +5.9   -1.0   7.4 / -0.9
u_slots.u_file.result_all[46]/D              238.8 / 208.6  277.0 / 257.6  +10.9  -2.7   12.6 / -0.8
u_slots.ready_token[61]/SI                   258.7 / 223.9  277.8 / 252.1  +9.0   -1.6   9.9 / -0.7
u_loop.token_8[89]/SI                        280.9 / 242.8  330.1 / 294.9  +2.9   -0.7   6.0 / -0.6
u_slots.u_file.rsqrt_all[372]/SI             242.3 / 215.3  282.2 / 256.2  +1.0   -2.0   5.0 / -0.3
u_slots.u_file.rsqrt_all[808]/SI             242.0 / 215.1  281.4 / 256.5  +2.1   -1.1   5.3 / -0.2
===========================================  =============  =============  =====  =====  ===========

Every miss comes from the clock. Routed, the launch clock arrives 27 to 43 ps earlier and the capture
clock 18 to 37 ps earlier, so the skew grows by 1 to 14 ps, while the data path gets 0 to 5 ps faster.
At ``result_all[249]`` the launch clock runs through nine buffers of the ``clk_regs`` tree, whose upper
nets carry the spacing rule, and arrives 32.3 ps earlier. The capture clock runs through three tree
buffers, three delay buffers, the slot's result clock gate and two buffers behind it, and arrives only
18.9 ps earlier. The tree balanced these branches with delay buffers against trunk wire that the estimate makes
slow. Routed, that wire speeds up and the buffers do not.

Over the whole design, endpoints that read under 20 ps of hold at global route lost up to 16.0 ps, and
1% of those between 10 and 20 ps lost more than 9.5 ps. Endpoints under 50 ps of setup lost up to
13.7 ps, although setup gained 26 to 42 ps on average.

Setup miss
----------

The path from ``u_slots.u_done.read_pointer[1]`` to ``u_slots.result_select[37]/D`` lost 13.3 ps: 4.5 ps
of data delay, 1.2 ps of clock (launch 57.4 ps and capture 58.6 ps earlier), 4.5 ps of pessimism removal
(38.9 to 34.4 ps, since the shared clock path got faster) and 3.2 ps of setup time (the D slew rose from
92 to 105 ps). The data delay splits into 17.8 ps gained on the first nine stages, whose nets are short,
and 22.3 ps lost from ``_110797_`` on, the wire into D included. The path, global route / sign-off
parasitics, with each stage's output net:

================  ===========  ======  ===========  ===============  =============  ==========================
Driver            Cell         Loads   C (fF)       Stage (ps)       Length (um)    Routed layers (um)
================  ===========  ======  ===========  ===============  =============  ==========================
read_pointer[1]   SDFHx1 (QN)  3       2.7 / 2.6    103.5 / 101.1    7.4 / 5.5      M2 2, M3 3
_110494_          INVx1        8       5.8 / 5.4    64.5 / 60.5      6.3 / 4.3      M2 3, M3 2
_110495_          NAND2x1      6       5.3 / 5.0    59.9 / 56.4      14.8 / 10.9    M2 6, M3 5
_110518_          BUFx2        10      10.6 / 9.7   60.5 / 57.9      37.0 / 27.5    M2 11, M3 13, M4 4
_110760_          OA21x2       1       0.7 / 0.5    50.5 / 48.3      2.3 / 0.7      M2 1
_110761_          OA211x2      1       1.4 / 1.2    61.2 / 59.9      4.6 / 4.1      M2 4
_110766_          OR3x1        1       0.8 / 0.6    49.6 / 48.1      2.9 / 1.4      M3 1
_110767_          OA211x2      1       2.3 / 2.3    67.2 / 66.2      10.3 / 8.9     M4 8
_110787_          OR3x1        1       1.6 / 1.7    57.5 / 58.1      4.6 / 4.3      M3 4
_110797_          NAND2x1      4       17.4 / 18.0  128.4 / 130.5    90.1 / 85.3    M2 3, M3 14, M4 8, M5 37, M6 24
_112397_          INVx1        2       1.9 / 1.9    87.0 / 92.0      3.4 / 2.2      M2 1, M3 1
_112457_          NOR2x1       4       4.8 / 4.8    63.4 / 63.9      7.4 / 5.6      M2 3, M3 3
_112458_          NAND2x1      3       12.1 / 13.5  91.2 / 96.9      53.0 / 50.6    M4 18, M6 31
_112459_          OAI22x1      1       3.5 / 4.1    74.8 / 83.0      18.2 / 16.8    M5 15
================  ===========  ======  ===========  ===============  =============  ==========================

The cause is placement with weak drivers. ``_110797_`` sits at (65, 115) um and drives three loads at
(31, 165) and one at (63, 128), at 292 ps of slew. ``_112458_`` at (31, 167) then drives 51 um of wire to
loads 32 um east and 17 um west, and the register is at (13, 182). Both are NAND2x1 on 50 to 85 um of
wire, which extract 4 to 14% above the estimate at 0.18 to 0.21 fF/um. At global route the endpoint had
7.7 ps and the net 280 ps of slew, under both repair targets, so nothing touched it. Buffering
``_110797_``'s net fixes it at the cause: in the tested stage below, the design repair put two buffers
on it, the stage fell from 128 to 58 ps and the endpoint read +85.7 ps.

Slew misses
-----------

================  =======================  ==========  ==============  =====  =============  =============  ===========
Net               Driver                   Load, at    Length (um)     C      C per um       Worst slew     Layers
                                                                       ratio  (fF/um)        (ps)
================  =======================  ==========  ==============  =====  =============  =============  ===========
_050624_          _111073_ AO221x1,        _111074_/B  108.9 / 107.2   1.28   0.170 / 0.221  259.2 / 341.8  M5 94, M6 10
                  (168, 13)                (156, 107)
_003945_          free_push_slot[1] QN,    _112670_/A  96.9 / 95.3     1.19   0.174 / 0.211  283.7 / 340.7  M6 83, M5 9
                  (72, 123)                (159, 115)
_023534_          rcpi_address[7] QN,      _146583_/A  96.3 / 92.9     1.16   0.165 / 0.198  278.2 / 323.1  M5 71, M3 15
                  (27, 128)                (21, 42)
================  =======================  ==========  ==============  =====  =============  =============  ===========

The six pins lie on these three nets. Routing did not lengthen them. Each is a weak driver (an x1 gate
or a scan flop's QN) with one distant load 92 to 107 um away, beside a neighbouring scan input on two of
them, mostly on M5 or M6, and each extracts at the
top of the spread of such nets (long M5 and M6 nets range from 0.125 to 0.21 fF/um between the 10th and
90th percentile). The estimate gives every net the layer's mean, so it cannot see this. Over the design,
nets above 200 ps of estimated slew read 0.97 of it routed on average, 1.28 at the 99th percentile and
1.39 at most.

Proposal and its test
---------------------

Layer resistance in ``flow/setup.tcl``, after the M8 and M9 lines, so that the estimate uses the rules'
values that extraction uses:

.. code-block:: tcl

   # Give M2 to M4 the extraction rules' resistance, which the platform sets 55%, 16% and 13% higher
   set_layer_rc -layer M2 -resistance 2.97e-2 -capacitance 1.84542e-1
   set_layer_rc -layer M3 -resistance 3.13e-2 -capacitance 1.53955e-1
   set_layer_rc -layer M4 -resistance 1.80e-2 -capacitance 1.89434e-1

This is the only layer correction the rules support. It does not touch the misses, which come from clock
capacitance and from coupling on single nets, and its effect was not measured apart from the margins.
No ``set_layer_rc`` can express the clock's spacing rule without moving every signal net on M4 to M6, so
the margins in ``flow/global_route.tcl`` carry the residual:

.. code-block:: tcl

   repair_design -slew_margin 25
   repair_timing -setup -setup_margin 15 -repair_tns 100 -max_iterations $repair_iterations -max_utilization 70
   repair_timing -hold -hold_margin 17 -max_utilization 70

The slew margin of 25% (240 ps) covers routed slew up to 1.33 times the estimate. The setup margin of
15 ps covers the worst setup loss of 13.7 ps. The hold margin of 17 ps covers the worst hold loss of
16.0 ps. The copy of the stage ran from base-r6's ``4_cts.odb``:

.. code-block:: text

   [INFO RSZ-0038] Inserted 364 buffers in 176 nets.
   [INFO RSZ-0046] Found 7487 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 2948 hold buffers.
   route: repair took 4498 s
   worst slack max 4.22
   worst slack min 17.00

=====================================  ===========================  ==========================
Global-route reading                   Unchanged stage (base-r6)    Proposed stage
=====================================  ===========================  ==========================
Setup, worst                           +0.42 ps                     +4.22 ps
Endpoints under 15 ps of setup         12                           3
Hold, worst                            +5.00 ps                     +17.00 ps
Highest signal slew                    287.8 ps                     240.0 ps
Slew repair                            98 buffers on 49 nets,       364 buffers on 176 nets,
                                       2 cells resized              32 cells resized
Setup repair                           1 buffer out, 2 in,          11 buffers in, 5 cells
                                       4 cells to faster Vt         to faster Vt
Hold buffers                           512                          2,948
Repair time at 4 threads               370 to 405 s                 4,498 s
Cells                                  102,797                      109,986
Design area (report_design_area)       29,437 um2 (63%)             30,177 um2 (64%)
The 15 hold misses, FF                 +5.0 to +12.6 ps             +49.8 to +59.5 ps
result_select[37]/D, SS                +7.7 ps                      +85.7 ps
The six slew pins, SS                  252.5 to 283.7 ps            26.1 to 113.8 ps
=====================================  ===========================  ==========================

Each watched endpoint and pin now holds more than the margin that routing ate in base-r6: the hold
misses needed 5.3 to 14.9 ps, the setup endpoint 13.3 ps, and the slew pins a reading under 240 ps. The
hold repair, though, spent the setup margin. It keeps setup only above zero, and
``u_loop.low_sum_17[22]/D`` fell to +4.22 ps (71.0 ps in base-r6, which gained 23 ps when routed). The
cost is 2,436 more hold buffers and about 68 more minutes, as in base-r5, whose 12 ps margin also took over an
hour.

Reading
-------

- The estimate per micron is close to extraction on signal layers. The misses come from three things
  the estimate cannot know: the clock trunk's spacing rule, the leaf nets' shorter routes, and coupling
  on single long nets. Routing lengthened nothing.
- Hold is a clock problem. The cheaper fix lies at the clock tree, which balanced its gated branches
  with delay buffers against a trunk that routes faster than estimated. Building the tree with the
  routed clock wire, or without the spacing rule on the trunk, should remove most of the skew shift.
  The routed trunk with the rule reads 18.5 ohm/um and 0.128 fF/um, the leaves 24.0 ohm/um and
  0.166 fF/um, and ``set_wire_rc -clock`` takes one value for both. Neither change was run.
- In the tested stage the slew margin of 25% repaired all three slew nets and the setup path, for 266
  more buffers. The hold margin of 17 ps is the costly part.

Not run or not checked
----------------------

- The proposed stage was not routed in detail or extracted, so whether the margins survive routing is not
  shown. Its 2,948 hold buffers add wire of their own.
- The clock-tree change above was not run.
- The layer-resistance change was not measured on its own.
- Hold repair with ``-setup_margin`` (so that it keeps the setup margin) was not tried.
- The saved global route of ``5_1_grt.odb`` misses pins (EST-0026) and is also what the detailed router
  reads. Why the saved route differs from the stage's own was not traced.
