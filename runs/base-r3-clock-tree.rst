Base revision, clock tree and hold
==================================

These runs took the placed database of the frozen RTL through the clock-tree stage (``make cts REV=base
THREADS=8``) and decided how the tree and hold repair are built. Figures are at placement parasitics,
with the flow's constraints (func, scan_en left free so that shift paths are timed too).

First tree
----------

The first clock-tree stage put delay buffers ahead of each clock gate, sized from the gap between the
gate's flops and the ungated flops at the slow corner, and repaired hold with a 10 ps margin:

.. code-block:: text

   [INFO RSZ-0046] Found 10168 endpoints with hold violations.
       0 |       0 |       0 |            0 |    +0.0% | -86.110 | -37004.781 | intake_ring_read_data[91]$_SDFFCE_PN0P_/SI
   final |       0 |    9967 |            0 |    +3.5% | -42.672 | -1258.455 | intake_ring_read_data[91]$_SDFFCE_PN0P_/SI
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

Diagnosis, from the loads of the hold buffers and the worst paths at the fast corner:

- 9,791 of the 9,967 hold buffers drive a scan flop's SI pin. A shift path is a flop's QN straight into
  the next flop's SI, about 35 ps at FF, so the 10 ps margin on top of the 8 ps hold uncertainty made
  almost every link of the 16 chains a repair.
- The worst paths ended on flops clocked about 107 ps after their launching flop (339 against 232 ps at
  FF). Those flops sat behind gates that the delay buffers had pushed late.

Tree variants
-------------

The tree alone was built four ways on the same placement, and the flops' clock arrivals compared at the
fast corner, split into flops behind a clock gate and the rest (23,026 flops):

=========================== ============================ ============================ ===============
Tree                        Gated flops, 5% / median /   Free flops, 5% / median /    Hold violators
                            95% (ps)                     95% (ps)                     (of them SI)
=========================== ============================ ============================ ===============
stock                       207 / 223 / 234              234 / 240 / 257              3,242 (3,113)
``-balance_levels``         207 / 223 / 234              234 / 240 / 257              3,242 (3,113)
``-no_insertion_delay``     247 / 278 / 286              194 / 201 / 223              7,355 (2,878)
both                        247 / 278 / 286              194 / 201 / 223              7,355 (2,878)
=========================== ============================ ============================ ===============

The stock tree keeps the gated branches within about 20 ps of the free ones, so the delay buffers were
dropped, and the hold margin is 5 ps at the tree and at global route.

Result
------

Run base-r3, stock tree, SRAM clocks hung on taps that give them their advance at FF, hold margin 5 ps:

.. code-block:: text

   [INFO RSZ-0046] Found 5666 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 5699 hold buffers.
   cts: flop clock arrival at the slow corner: min 325, 5% 457, median 487, 95% 525, max 563 ps
   cts: flop clock arrival at the fast corner: min 166, 5% 218, median 235, 95% 263, max 294 ps
   worst slack max 1.56
   worst slack min 4.65

The hold buffers fell from 9,967 to 5,699, and hold is met. The SRAM advance at FF came out at 5.5 to
47.7 ps against the 40 ps aimed at; the SRAM input pins keep at least 9.2 ps of hold slack at FF. At
global route, after repair, setup was +0.38 ps and hold +5.0 ps with no overflow (24.2% of the routing
resources used).
