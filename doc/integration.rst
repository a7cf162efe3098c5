LAIWU-IVE integration
=====================

LAIWU-IVE is a hard block that converts option quotes into implied volatilities. The chip carries four
instances, one for each feed group. Each instance takes quotes from its market-data decoder on the west
edge, sends results to the trigger block on the east edge, and is loaded over a register ring that
passes through all four. This guide gives what you need to place, connect, time and load the instances.
Figures marked as the plan's in the specification stay so until the first sign-off run replaces them.

Instances and the ring
----------------------

The ring is one daisy chain through the four instances. Connect ring_out_valid and ring_out_data of each
instance to ring_in_valid and ring_in_data of the next, and give all four the same ring_clk and
ring_rst_n. An instance's hop count is the number of instances between the ring master and it, 0 to 3.
Each instance delays the byte stream by one ring_clk cycle. A frame whose hop count is 4 or more passes
every instance and returns to the master with status 0x00.

The frames, targets and status codes are given in the interface document, section Register ring.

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

The budget is the delay outside the block, counted from the mean clock arrival at the block's port
registers, as input delay for inputs and output delay for outputs. The load column gives the load that the
block's outputs are timed with. Every input was timed with a BUFx4_ASAP7_75t_R driver, so drive
each input with at least that strength. In functional mode the scan ports have 40% of their clock's
period. Chains 0 to 14 and scan_en belong to clk and chain 15 to ring_clk.

Clocks and resets
-----------------

============ ============ ============ =================================================
Clock        Functional   Shift        Source
============ ============ ============ =================================================
clk          1.111 ns     10 ns        the chip's PLL
ring_clk     10 ns        10 ns        asynchronous to clk in every mode
============ ============ ============ =================================================

rst_n and ring_rst_n are active low and asynchronous, and each is synchronized inside the block. Hold
each low for at least 3 ring_clk periods (30 ns). You can apply them in any order, together, or one
alone. While the core is in reset, q_ready and r_valid stay low and the ring answers in reset. A core
reset keeps the tables, contexts and forwards, but returns the limit registers to their reset values, so
you must write any limits of your own again after it.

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

The block's supply pins, VDD and VSS, are the M9 straps: 22 of each, 1.6 um wide, running north to
south every 10.8 um, VSS 3.2 um west of VDD. Its grid uses M8 and M9 for power, and its signals use
M1 to M7. The block holds its own static drop within 3% per rail at the workload's power. Drops add
between levels, so the chip's grid must deliver the supply to the M9 pins within the chip's own share of
the drop.

Sign-off feeds the grid only where the chip's supply bumps stand, not over every strap. The block expects
VDD and VSS bumps alternating on an array 43.2 um apart in x and 45 um in y, 15 of each net over the block,
each on an M9 strap of its net. The points, in um from the die's lower-left corner:

===== ======================================================================================
Net   Feed points (x, y)
===== ======================================================================================
VDD   x 7.36, 93.76, 180.16 at y 11, 101 and 191; x 50.56, 136.96, 223.36 at y 56 and 146
VSS   x 47.36, 133.76, 220.16 at y 11, 101 and 191; x 4.16, 90.56, 176.96 at y 56 and 146
===== ======================================================================================

If the chip's bumps stand further apart, the block's drop is larger than the sign-off figure.

The keep-out of 10 x 10 um, centered at 60% of the block's width and 40% of its height, is left for the
chip's process and voltage monitor. The block places no cells and no M1 to M4 wiring there.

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
Liberty                     laiwu_ive_MODE_CORNER.lib          timing model of the ports, for func and
                                                               shift at SS, FF and TT
Routed netlist              laiwu_ive.v,                       gate-level netlist, for simulation,
                            laiwu_ive_supplies.v               equivalence and scan patterns, the
                                                               second with supply connections
SPEF                        laiwu_ive.spef                     parasitics of the routed block
SDC                         laiwu_ive_func.sdc,                the block's constraints, one file a mode,
                            laiwu_ive_shift.sdc                with the port budgets resolved
Sign-off reports            build/signoff/REV/                 timing, layout, power and the checks
=========================== ================================== ==========================================

Each Liberty view is written in an OpenROAD session that loads only its own corner, because a session
with several corners gives the fast view the slow corner's clock-to-output delays. The views leave out
the BUFx4_ASAP7_75t_R input driver that the SDC gives, so that your own driver is counted once. The SRAMs
have a typical view only, so arcs that pass through an SRAM are estimates at SS and FF. The kit's
extraction rules have one corner, so one SPEF serves every corner.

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
