LAIWU-IVE integration
=====================

LAIWU-IVE is a hard block that converts option quotes into implied volatilities. The chip carries four
instances, one for each feed group. Each instance takes quotes from its market-data decoder on the west
edge, sends results to the trigger block on the east edge, and is loaded over a register ring that
passes through all four. This guide gives what you need to place, connect, time and load the instances.
Every measured figure stands in a table that ``scripts/handoff_figures.py`` writes from the finished build
of both revisions, and each table names the runs that it comes from. The tables here are those of release
1.0, runs base-r10 (base revision) and final-r6 (final revision), which both passed sign-off (section
Sign-off status).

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

The block's signal pins stand on the west, east and south edges and none on the north edge. Each is one
shape at the block's edge, on M4 on the west and east edges and on M5 on the south edge. The final
revision has the same outline and pins, so you can place either revision in the same footprint. The
figures' generator compares the two revisions' routed pins and stops when any of them differs.

.. include:: handoff_figures.rst
   :start-after: .. start of pin edges
   :end-before: .. end of pin edges

The positions below are pin centres in um from the block's lower-left corner, as the routed layouts give
them. Buses run in index order, bit 0 first.

.. include:: handoff_figures.rst
   :start-after: .. start of pin order
   :end-before: .. end of pin order

Ports
-----

=================================== ====== ========== ========== ======= =======================================
Ports                               Side   Clock      Budget     Load    Connect to
=================================== ====== ========== ========== ======= =======================================
q_valid, q_data[95:0], q_ready      west   clk        400 ps     5 fF    the market-data decoder, adjacent
r_valid, r_data[95:0], r_ready      east   clk        560 ps     20 fF   the trigger block, across a channel
ring_in_valid, ring_in_data[7:0]    south  ring_clk   4 ns               previous instance or ring master
ring_out_valid, ring_out_data[7:0]  south  ring_clk   4 ns       10 fF   next instance or ring master
clk                                 south                                core clock
rst_n                               south  clk, fall  50 ps              core reset
ring_clk                            south                                ring clock
ring_rst_n                          south  ring_clk,  4 ns               ring reset
                                           fall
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

Both clocks were signed off with a 50% duty cycle. The port budgets count from the mean clock arrival
at the block's port registers, which the sign-off command measures at each corner as follows, in ns. The
two revisions have clock trees of their own, so balance your tree to the figures of the revision that
you place.

.. include:: handoff_figures.rst
   :start-after: .. start of clock arrival
   :end-before: .. end of clock arrival

The specification limits how far each port register's clock may arrive from the mean. The table gives
the worst register of each clock over the three corners, and how many registers exceed the limit.

.. include:: handoff_figures.rst
   :start-after: .. start of port registers
   :end-before: .. end of port registers

The clock pins' slew at TT, the smallest pulse-width slack and the skew over all clock pins are as
follows.

.. include:: handoff_figures.rst
   :start-after: .. start of clock figures
   :end-before: .. end of clock figures

=========== ========== ======================= ============================================
Reset       Active     Minimum length          Enters the block through
=========== ========== ======================= ============================================
rst_n       low        30 ns (3 ring_clk       a two-flop synchronizer on clk, and gates on
                       periods)                q_ready, r_valid and the core's take of a
                                               ring access
ring_rst_n  low        30 ns (3 ring_clk       a two-flop synchronizer on ring_clk, and gates
                       periods)                on ring_out_valid and the node's post
=========== ========== ======================= ============================================

Both resets can change at any time, and the specification, section Minimum reset lengths, derives their
length. You can apply them in any order, together, or one alone. While rst_n is low, q_ready and r_valid
are low from the first rising edge of clk, and while ring_rst_n is low, so is ring_out_valid. For a fall
to act at the next edge, drive rst_n so that it falls within 50 ps of a rising edge of clk, and
ring_rst_n within 4 ns of a rising edge of ring_clk, counted like the links' input delays. While the core
is in reset the ring answers in reset. A core reset keeps the tables, contexts and forwards, but returns
the limit registers to their reset values, so you must write any limits of your own again after it. A
forward update taken less than the forward hold before the reset may be lost, so send it again.

Scan
----

Scan uses 16 chains. Chains 0 to 14 hold the clk flops and are balanced in length, and chain 15 holds
the ring_clk flops. Shift with scan_en high and both clocks at 10 ns. scan_out is low while scan_en is
low. The block's clock gates open when scan_en is high, so every flop shifts.

The scan flops (SDFHx*) have only an inverting output, so every flop in a chain inverts the data that it
passes on. Your patterns must allow for that inversion at each flop. The routed netlist gives the order
of every chain. Spare flops (section Spare cells) are on no chain.

Sign-off holds scan_en constant in each mode by case analysis, so it does not time a change of scan_en,
and the shift mode's SDC gives scan_en a budget of 4 ns after the clock edge that nobody times either.
Your tester must therefore meet the following at the block's pins. Change scan_en within 4 ns after a
shift-clock edge and keep it stable through the next edge, so that it is stable for one full shift cycle
before the edge that follows a change. It may change again only after that edge. The scan-enable report
(``make report-scan-enable``) measures what this leaves on the routed database. Inside the block, scan_en
needs its new value at the pin 2.4 ns (base revision) and 3.1 ns (final revision) before the clk edge at
SS, and its old value held 0.2 ns after the edge at FF, against at least 6 ns that the 4 ns budget leaves
before the next edge (runs base-r10 and final-r6).

Supplies and keep-out
---------------------

The block's supply pins, VDD and VSS, are its M9 straps, which run north to south over the whole block.
The westmost VSS shape stands inside the pin margin west of the core. Under them the grid has M8 straps
running east to west. The grid uses M8 and M9 for power, and the signals use M1 to M7.

.. include:: handoff_figures.rst
   :start-after: .. start of supply pins
   :end-before: .. end of supply pins

.. include:: handoff_figures.rst
   :start-after: .. start of straps
   :end-before: .. end of straps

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

Fed at these points, the block's static drop at the power of the bench's workload (TT) is as follows,
against the specification's 3% per rail.

.. include:: handoff_figures.rst
   :start-after: .. start of drop
   :end-before: .. end of drop

Drops add between levels, so your grid must deliver the supply to these points within the chip's own
share.

.. include:: handoff_figures.rst
   :start-after: .. start of chip share
   :end-before: .. end of chip share

If the chip's bumps stand further apart, the block's drop is larger than the sign-off figure.

Keep-out
~~~~~~~~

The block leaves a keep-out of 10 x 10 um for the chip's process and voltage monitor, centred at 60% of
the core's width and 40% of its height. The core starts 2.16 um inside each edge of the block, so the
keep-out spans x 138.813 to 148.813 um and y 76.540 to 86.540 um from the block's lower-left corner. It
holds no cells and no M1 to M4 wiring, and the rows and their M1 and M2 rails stop about 1 um short of
it. The block's signal wires and supply straps above M4 pass over it.

From release 1.1 the block also keeps an access corridor free of its own wiring on M5, so that the
monitor's signals can leave the keep-out. The corridor runs from the keep-out to the block's south edge,
from x 140.400 to 142.560 um and from y 0 to 86.540 um in the block's coordinates, between two pairs of M5
supply straps, and holds 45 M5 tracks. Bring the monitor's signals up to M5 inside the keep-out within
the corridor's x range, and route them south on M5 to the block's edge. M6 stays obstructed over the
corridor, since the block's M6 straps and signal wires cross it. The abstract of release 1.1 opens exactly
the keep-out on M1 to M4 and the corridor on M5, and obstructs everything else on M1 to M9. The monitor
takes its supply from the block's M5 straps over the keep-out, which the abstract offers as M5 ports of
VDD and VSS. The pair beside the corridor is VSS at x 142.800 to 142.920 um and VDD at x 142.992 to
143.112 um, and a second pair stands at x 148.200 to 148.512 um.

The monitor's instance overlaps the block's outline by design. The kit's technology file has no overlap
layer, so the abstract's outline stays a rectangle, and your chip's overlap check must allow that one
instance.

Release 1.0 has no corridor, and its abstracts do not open the keep-out. Their obstructions cover the
whole block on M1 to M9, so with release 1.0 you must cut the keep-out out of the M1 to M4 obstructions
before you place the monitor there, and plan the monitor's connections together with the block's layout.
The table gives what the routed layouts and the abstracts of the release runs hold in and over the
keep-out.

.. include:: handoff_figures.rst
   :start-after: .. start of keep-out
   :end-before: .. end of keep-out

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
each corner's name. The table compares each of them with the sign-off command's own parasitics of that
corner. The sign-off report is copied only when it was made from the same database, which the report's
checksum of the database shows. After ``make signoff`` a missing or stale report stops the hand-off.

.. include:: handoff_figures.rst
   :start-after: .. start of parasitics
   :end-before: .. end of parasitics

Timing views
~~~~~~~~~~~~

Each Liberty view is written in an OpenROAD session that loads only its own corner, because a session
with several corners gives the fast view the slow corner's clock-to-output delays. The session reads the
routed block with that corner's SPEF and a copy of the mode's SDC without the input driver and the output
loads. Your own driver is then counted once, and each output table carries the whole load at its index
points, which the last table of this section gives. The setup and hold arcs are scalars, taken with an
ideal edge at the input pin.

The views carry nominal delays. The writer, write_timing_model, leaves out the SDC's 5% derates (10% on
the SRAMs) and the clock uncertainty. Apply your own uncertainty at the top, and allow for the block's
derates as follows:

- Clock-to-output arcs read below the block's derated timing by the shares in the table below. A late
  derate on the block's arcs at the top equal to the largest of them covers them.
- Setup and hold arcs of the inputs read low by the figures in the table below, because the derates act
  on the data path and the clock tree in opposite directions inside the block. A derate on the block's
  arcs does not restore this, so add the margins of the second table to your input paths.

.. include:: handoff_figures.rst
   :start-after: .. start of liberty views
   :end-before: .. end of liberty views

The figures come from the project's own Liberty check (section Checking the timing views). Each range
runs over the bits, both edges and both checks, and each figure is the block's derated timing less the
view. The margins below are those of functional mode. The check's output gives the figure of every bit,
and those of scan_in in the shift views.

.. include:: handoff_figures.rst
   :start-after: .. start of input margins
   :end-before: .. end of input margins

Some ports have no arcs, as listed below. q_data[49:40] are not connected and r_data[11:0] are constant.
In the shift views some chains' scan_in and scan_out have no arcs either, because OpenSTA does not time
registers behind a clock gate whose test enable is held high, and the first and last flops of those
chains sit behind clock gates. Time those ports from the routed netlist. The last row gives the load
index of the views' output tables.

.. include:: handoff_figures.rst
   :start-after: .. start of no arcs
   :end-before: .. end of no arcs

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
to the pin, so the outputs differ from the timer more than the inputs do. Section Timing views gives the
largest difference of each view. A view, pin, arc, table point, report line or file that is missing or
cannot be read fails the check, and an arc that the timer cannot find fails too. The check leaves out
the insertion arcs of clk and ring_clk and the arcs of rst_n and ring_rst_n, which rest on set_max_delay
bounds. ``make self-tests`` runs the check on broken views (one delay moved by 20 ps, one setup arc
removed, the SS view in the place of FF, a missing file and a file cut in half) and requires it to fail
on each of them.

Spare cells
-----------

From release 1.1 the layout carries clusters of spare cells spread over the logic band and the SRAM
pockets, so that a change of a few gates can be made in metal alone. Each cluster holds these cells:

- gates INVx2, BUFx2, NAND2x1, NOR2x1, AOI21x1, OAI21x1, AO22x1, AOI22x1, XOR2x1 and XNOR2x1, and an
  inverter that makes a multiplexer with an AO22x1 or AOI22x1, because the library has no MUX2,
- TIEHI and TIELO cells,
- SDFHx1 flops.

A spare is named ``spare_<cluster>_<kind>_<n>``. The gates' inputs are tied to their cluster's tie net and
their outputs are left open. The spare flops are on the clock tree of clk and off the scan chains, with
D, SI and SE tied, so they hold no state and take no part in scan shift.

To make a metal-only change:

1. Find the nearest spare of each kind that you need with ``scripts/find_spares.tcl``.
2. Disconnect the spare's inputs from the cluster's tie net.
3. Connect the spare into the changed nets.
4. Route the changed nets in metal, leaving every cell where it stands.

A spare flop is already clocked, so a change rewires only its D and QN.

Decap
-----

From release 1.1 DECAP cells fill a share of the free sites in every row before routing, and the timing
ECO stage removes those in the way of its own changes. The kit gives the DECAP cells no Liberty view, so
sign-off's power and static drop figures leave them out, their leakage included.

Sign-off status
---------------

Release 1.0 is commit 98581d7. Its flow, RTL, constraints and sign-off configuration are those of commit
c1bde56, and ``make signoff`` from a fresh clone of that commit made runs base-r10 (base revision) and
final-r6 (final revision). Both revisions passed sign-off, and each revision's hand-off report carries
its PASS.

.. include:: handoff_figures.rst
   :start-after: .. start of verdicts
   :end-before: .. end of verdicts

Their setup, hold and pulse-width slacks in each mode and corner, in ps, are as follows.

.. include:: handoff_figures.rst
   :start-after: .. start of slack
   :end-before: .. end of slack

Both revisions also passed the release bars (``signoff run --release``) on the same databases. The
run's steps after an interruption were run by hand in the same clone, and the README, section Release
1.0, lists what stays open.

Spare cells, decap and the monitor's corridor come with release 1.1, which is not signed off yet, so the
sections on them give no figures. The specification's sections Spare cells, Decap and Monitor corridor
give the figures of the first run with them (base-r11).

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
