LAIWU-IVE integration
=====================

LAIWU-IVE is a hard block that converts option quotes into implied volatilities. The chip carries four
instances, one for each feed group. Each instance takes quotes from its market-data decoder on the west
edge, sends results to the trigger block on the east edge, and is loaded over a register ring that
passes through all four. This guide gives what you need to place, connect, time and load the instances.
Every measured figure names the run that made it. Neither revision is signed off yet, and section
Sign-off status says what is still open.

Instances and the ring
----------------------

The ring is one daisy chain through the four instances. Connect ring_out_valid and ring_out_data of each
instance to ring_in_valid and ring_in_data of the next, and give all four the same ring_clk and
ring_rst_n. An instance's hop count is the number of instances between the ring master and it, 0 to 3.
Each instance delays the byte stream by one ring_clk cycle. A frame whose hop count is 4 or more passes
every instance and returns to the master with status 0x00.

The frames, targets and status codes are given in the interface document, section Register ring.

Pins
----

The block is 240.408 x 202.770 um. Its signal pins stand on the west, east and south edges and none on
the north edge. Each is a shape 0.024 um wide and 0.3 um deep at the block's edge, on M4 on the west and
east edges and on M5 on the south edge. The positions below are pin centres in um from the block's
lower-left corner, as the abstract of run base-r6 gives them. Buses run in index order, bit 0 first.

====== ===== ====================================== =================== =================
Edge   Layer Pins, in order                         From                To
====== ===== ====================================== =================== =================
west   M4    q_valid                                y 46.956
west   M4    q_data[0] to q_data[95]                y 48.492            y 196.284
west   M4    q_ready                                y 197.820
east   M4    r_ready                                y 46.956
east   M4    r_valid                                y 48.492
east   M4    r_data[0] to r_data[95]                y 50.028            y 197.820
south  M5    scan_in[0] to scan_in[15]              x 21.516            x 41.100
south  M5    scan_en                                x 42.396
south  M5    ring_in_valid                          x 43.692
south  M5    ring_in_data[0] to ring_in_data[7]     x 45.036            x 54.156
south  M5    ring_rst_n                             x 55.452
south  M5    ring_clk                               x 56.748
south  M5    clk                                    x 58.092
south  M5    rst_n                                  x 59.388
south  M5    ring_out_valid                         x 60.684
south  M5    ring_out_data[0] to ring_out_data[7]   x 61.980            x 71.100
south  M5    scan_out[0] to scan_out[15]            x 72.444            x 91.980
====== ===== ====================================== =================== =================

Neighbouring pins are 1.536 to 1.584 um apart on the west and east edges and 1.296 to 1.344 um apart on
the south edge. The final revision has the same outline and pins. Its placed database was compared with
the base's in run final-r1, and its routed database and LEF abstract in runs final-r4 and final-r6; every pin matched
in name, net, direction, use, layer, shape and place.

Ports
-----

=================================== ====== ========== ========== ======= =======================================
Ports                               Side   Clock      Budget     Load    Connect to
=================================== ====== ========== ========== ======= =======================================
q_valid, q_data[95:0], q_ready      west   clk        400 ps     5 fF    the market-data decoder, adjacent
r_valid, r_data[95:0], r_ready      east   clk        560 ps     20 fF   the trigger block, across a channel
ring_in_valid, ring_in_data[7:0]    south  ring_clk   4 ns               previous instance or ring master
ring_out_valid, ring_out_data[7:0]  south  ring_clk   4 ns       10 fF   next instance or ring master
clk, rst_n                          south                                core clock and reset
ring_clk, ring_rst_n                south                                ring clock and reset
scan_en, scan_in[15:0]              south  clk or     4 ns in            the chip's scan controller
                                           ring_clk   shift
scan_out[15:0]                      south  clk or     4 ns in    10 fF   the chip's scan controller
                                           ring_clk   shift
=================================== ====== ========== ========== ======= =======================================

The budget is the delay outside the block, as input delay for inputs and output delay for outputs. It
counts from the mean clock arrival at the block's port registers, not from the clock pin, so the budgets
hold when the registers outside the block are clocked at the same time as the block's own. Balance your
clock tree to the insertion delays in section Clocks and resets. The load column gives the load that the
block's outputs are timed with. Every input was timed with a BUFx4_ASAP7_75t_R driver, so drive each
input with at least that strength. In functional mode the scan ports have 40% of their clock's period.
Chains 0 to 14 and scan_en belong to clk and chain 15 to ring_clk. q_data[49:40] are reserved and not
connected inside the block, and r_data[11:0] are constant zero.

Clocks and resets
-----------------

============ ============ ============ =================================================
Clock        Functional   Shift        Source
============ ============ ============ =================================================
clk          1.111 ns     10 ns        the chip's PLL
ring_clk     10 ns        10 ns        asynchronous to clk in every mode
============ ============ ============ =================================================

Both clocks were signed off with a 50% duty cycle. The smallest pulse-width slack was 0.483 ns, on clk
at SS in functional mode (run base-r6). The mean clock arrival at the port registers, as the sign-off
command of run base-r6 measured it, is as follows.

============ ========== ========== ========== ===================================================
Clock        SS         TT         FF         Port registers off the mean at SS
============ ========== ========== ========== ===================================================
clk          0.419 ns   0.306 ns   0.243 ns   at most 47.7 ps (limit 55.6 ps), 205 registers
ring_clk     0.314 ns   0.235 ns   0.190 ns   at most 21.0 ps (limit 500 ps), 53 registers
============ ========== ========== ========== ===================================================

=========== ========== ======================= ============================================
Reset       Active     Minimum length          Enters the block through
=========== ========== ======================= ============================================
rst_n       low        30 ns (3 ring_clk       a two-flop synchronizer on clk
                       periods)
ring_rst_n  low        30 ns (3 ring_clk       a two-flop synchronizer on ring_clk
                       periods)
=========== ========== ======================= ============================================

Both resets are asynchronous at the pins, and the specification, section Minimum reset lengths, derives
their length. You can apply them in any order, together, or one alone. While the core is in reset,
q_ready and r_valid stay low and the ring answers in reset. A core reset keeps the tables, contexts and
forwards, but returns the limit registers to their reset values, so you must write any limits of your own
again after it.

Scan
----

Scan uses 16 chains. Chains 0 to 14 hold the clk flops and are balanced in length, and chain 15 holds
the ring_clk flops. Shift with scan_en high and both clocks at 10 ns. scan_out is low while scan_en is
low. The block's clock gates open when scan_en is high, so every flop shifts.

The scan flops (SDFHx*) have only an inverting output, so every flop in a chain inverts the data that it
passes on. Your patterns must allow for that inversion at each flop. The routed netlist gives the order
of every chain.

Supplies and keep-out
---------------------

The block's supply pins, VDD and VSS, are its M9 straps. Each net has 22 pin shapes, 4 um wide, running
north to south from y 2.151 to y 200.619 um every 10.8 um, and each VSS shape lies 5.4 um west of a VDD
shape. The westmost VSS shape starts at x 1.06 um, inside the pin margin west of the core. Under them the
grid has M8 straps 1.7 um wide running east to west, two of each net every 10.8 um. The grid uses M8 and
M9 for power, and the signals use M1 to M7.

Sign-off feeds the grid only where the chip's supply bumps stand, not over every strap. The block expects
VDD and VSS bumps alternating on an array 43.2 um apart in x and 45 um in y, 15 of each net over the block,
each on an M9 pin of its net and at least 0.9 um inside its edges. The points, in um from the block's
lower-left corner, are:

===== ======================================================================================
Net   Feed points (x, y)
===== ======================================================================================
VDD   x 7.36, 93.76, 180.16 at y 11, 101 and 191; x 50.56, 136.96, 223.36 at y 56 and 146
VSS   x 47.36, 133.76, 220.16 at y 11, 101 and 191; x 4.16, 90.56, 176.96 at y 56 and 146
===== ======================================================================================

Fed at these points, the block dropped 1.54% on VDD and 1.45% on VSS at 109.3 mW (TT, the bench's
workload) in run base-r6, against the specification's 3% per rail. Drops add between levels, so your grid
must deliver the supply to these points within the chip's own share. Under a chip limit of 3% per rail,
that share is 1.46% on VDD and 1.55% on VSS. If the chip's bumps stand further apart, the block's drop is
larger than the sign-off figure.

Keep-out
~~~~~~~~

The block leaves a keep-out of 10 x 10 um for the chip's process and voltage monitor, centred at 60% of
the core's width and 40% of its height. The core starts 2.16 um inside each edge of the block, so the
keep-out spans x 138.813 to 148.813 um and y 76.540 to 86.540 um from the block's lower-left corner
(run base-r6). It holds no cells and no M1 to M4 wiring, and the rows and their M1 and M2 rails stop 1 um
short of it. The block's wires and supply straps on M5 to M9 pass over it. In run base-r6, 22 signal
segments on M5 and M6 and the supply straps of M5 to M9 cross the keep-out.

The abstract does not show the keep-out. Its obstructions cover the whole block on M1 to M9, so you must
cut the keep-out out of the M1 to M4 obstructions before you place the monitor there. Plan the monitor's
connections together with the block's layout, because the block's own wires and straps run over it on
M5 and above.

Hand-off
--------

Each revision is delivered with the same outline and pins, so you can place either one in the same
footprint. ``make handoff REV=base`` (or ``REV=final``) writes the views from the finished database into
``build/REV/handoff/``, and ``make signoff`` writes them too.

=========================== ================================== ==========================================
View                        File                               Use
=========================== ================================== ==========================================
GDS                         laiwu_ive.gds                      layout for the chip's assembly
LEF                         laiwu_ive.lef                      abstract with pins, obstructions and
                                                               supply pins, for placement and routing
                                                               (section Keep-out)
Liberty                     laiwu_ive_MODE_CORNER.lib          timing model of the ports, for func and
                                                               shift at SS, FF and TT
Routed netlist              laiwu_ive.v,                       gate-level netlist, for simulation,
                            laiwu_ive_supplies.v               equivalence and scan patterns, the
                                                               second with supply connections
SPEF                        laiwu_ive_SS.spef,                 parasitics of the routed block, one file
                            laiwu_ive_FF.spef,                 a corner
                            laiwu_ive_TT.spef
SDC                         laiwu_ive_func.sdc,                the block's constraints, one file a mode,
                            laiwu_ive_shift.sdc                with the port budgets resolved
Sign-off report             laiwu_ive_signoff.json             the sign-off command's verdict, figures
                                                               and checks for this database
=========================== ================================== ==========================================

The kit has a single set of extraction rules, so the three SPEF files hold the same extraction under
each corner's name. In run base-r6 that extraction equals the sign-off command's own parasitics at SS,
FF and TT, line for line apart from the date. The sign-off report is copied only when it was made from
the same database, which the report's checksum of the database shows. After ``make signoff`` a missing
or stale report stops the hand-off.

Timing views
~~~~~~~~~~~~

Each Liberty view is written in an OpenROAD session that loads only its own corner, because a session
with several corners gives the fast view the slow corner's clock-to-output delays. The session reads the
routed block with that corner's SPEF and a copy of the mode's SDC without the input driver and the output
loads. Your own driver is then counted once, and each output table carries the whole load at its index
points (1.44 to 92.16 fF). The setup and hold arcs are scalars, taken with an ideal edge at the input pin.

The views carry nominal delays. The writer, write_timing_model, leaves out the SDC's 5% derates (10% on
the SRAMs) and the clock uncertainty. Apply your own uncertainty at the top, and allow for the block's
derates as follows:

- Clock-to-output arcs read 5.1 to 5.4% below the block's derated timing. A late derate of 5.4% on the
  block's arcs at the top covers them.
- Setup and hold arcs of the inputs read 13 to 46 ps low, because the derates act on the data path and
  the clock tree in opposite directions inside the block. A derate on the block's arcs does not restore
  this, so add the margins of the table below to your input paths.

==================== ================== ================== ==================
Inputs               SS                 TT                 FF
==================== ================== ================== ==================
q_valid, q_data      24.1 to 45.6 ps    18.0 to 34.3 ps    14.5 to 27.8 ps
r_ready              26.3 to 33.4 ps    20.4 to 25.4 ps    16.8 to 20.9 ps
ring_in_valid,       20.5 to 38.9 ps    15.8 to 28.0 ps    13.0 to 21.4 ps
ring_in_data
==================== ================== ================== ==================

The margins are the own Liberty check's figures for run base-r6 in functional mode (section Checking the
timing views). Each range runs over the bits, both edges and both checks, and each figure is the block's
derated timing less the view. The check's output gives the figure of every bit, and those of scan_in in
the shift views.

The shift views have no arcs for scan_in and scan_out of chains 0, 1 and 15. OpenSTA does not time
registers behind a clock gate whose test enable is held high, and the first and last flops of those
chains sit behind clock gates. Time those chains' ports from the routed netlist.

The kit gives the SRAMs a typical view only, which every corner uses with a 10% derate. Timing figures of
paths through an SRAM at SS and FF are therefore estimates, and so is the static drop, which rests on the
SRAMs' stated power. The port arcs of the views meet flops, not SRAMs.

Checking the timing views
~~~~~~~~~~~~~~~~~~~~~~~~~

``make check-liberty`` holds each of the six Liberty views against the routed netlist and its SPEF, one
OpenROAD session a view at the view's corner, with the SDC copy that the view was written from. It
compares, for every bit:

- the clock-to-output delay of r_valid, r_data and q_ready (clk) and of ring_out_valid and ring_out_data
  (ring_clk), rising and falling, at the index point nearest the specified load: 23.04 fF on the result
  link, 5.76 fF on q_ready and 11.52 fF on the ring,
- setup and hold of q_valid, q_data and r_ready against clk and of ring_in_valid and ring_in_data against
  ring_clk, for rising and falling data,
- in the shift views, the same for scan_in and scan_out.

Input pins get an ideal edge, as in the views. The timer's figure is taken without the uncertainty and
with the derates removed, which is what the views hold, and the derates' share is reported beside it. A
view passes when every figure lies within 2 ps or 1% of the timer's, whichever is larger. The view's
index point is the output driver's own delay at that load, while the timer adds the wire from the driver
to the pin, and that difference reached 2.0 ps at SS in run base-r6. Input checks agreed within 0.002 ps.
A view, pin, arc, table point, report line or file that is missing or cannot be read fails the check,
and an arc that the timer cannot find fails too. The check leaves out the insertion arcs of clk and
ring_clk and the arcs of rst_n and ring_rst_n, which rest on set_max_delay bounds. ``make self-tests`` runs the check on broken views (one
delay moved by 20 ps, one setup arc removed, the SS view in the place of FF, a missing file and a file
cut in half) and requires it to fail on each of them.

On run base-r6's own views the check failed every view. Their clock-to-output tables counted the SDC's
output load twice, which put the result link 52 ps high at SS (r_valid rising at 23.04 fF, 802.6 ps
against 750.7 ps), 24 ps high at FF and 34 ps high at TT. The views are now written without the SDC's
output loads. Written again so from run base-r6's database, all six views pass.

Sign-off status
---------------

Both revisions are signed off on one flow, as release 1.0: ``make signoff`` from a fresh clone of commit
c1bde56 gave SIGNOFF PASS for the base revision in run base-r10 (setup +13.6 ps at SS, hold +2.2 ps at
FF, clock slew 31.2 ps at TT, port skew 33.4 ps at SS) and for the final revision in run final-r6 (setup
+24.1 ps, hold +2.2 ps, clock slew 38.0 ps, port skew 43.0 ps). Each revision's hand-off report carries
its PASS. The two revisions' 253 pins are equal on the routed databases and on the LEF abstracts (``make
check-pins-routed`` in the same clone). The run's steps after an interruption were run by hand in the
same clone; the README, section Release 1.0, lists what stays open.

The base revision never produces the superseded status. The final revision retires a quote as
superseded when a newer quote on the same context and side arrives, and otherwise gives the base's
results.

Loading the block
-----------------

After power-up, reset both domains and load each instance over the ring before you send quotes:

1. Write the tables LOG, RCPI, RCPV, CDF, DENS and RCPG, 256 words each. ``make tables`` writes their
   contents as one 64-bit word a line in hexadecimal. Line n goes to address n, the rcp file serves
   RCPI, RCPV and RCPG, and the cdf file serves CDF, which writes both copies.
2. Write the limit registers that differ from their reset values.
3. Write the strike contexts, two to a CTX word.
4. Send a forward update on the quote link for each forward in use. The update computes 1/F. If you
   write FWD over the ring instead, you must write the word in the form that the interface document
   gives.

A node takes one access at a time. Send a status frame after each write and read its status byte:

========== ==============================================================
Status     Action
========== ==============================================================
done       go on with the next write
open       send the status frame again
dropped    a reset cut the write, so write it again
========== ==============================================================

A write frame whose own status byte reads busy or in reset was refused, and you must send it again. A
status of 0x00 means that no node took the frame, which points to a wrong hop count. At two frames of
21 bytes and one idle cycle each, a write takes at least 44 ring_clk cycles, so loading every table,
context and forward of one instance over the ring (2,816 words) takes at least 1.24 ms.

The throughput target of one quote every 4 cycles holds with up to one forward update for every 8
quotes (the specification, section Intake). Write tables and limits only while the block is idle. What a
quote in flight sees during such a write is given in the interface document, section Where requests
meet.
