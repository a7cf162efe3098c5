LAIWU-IVE interface
===================

LAIWU-IVE takes option quotes and forward updates on the quote link and returns one result word per quote
on the result link. Tables, strike contexts and limits are loaded over the register ring. This document
gives everything that you can see at the ports and registers. The arithmetic behind each result is given
in the specification, section Arithmetic, and the reference model computes it bit for bit.

Ports
-----

=================== ====== ===== ========== =================================================
Port                Dir    Width Clock      Use
=================== ====== ===== ========== =================================================
clk                 in     1                core clock, 1.111 ns
rst_n               in     1     async      core reset, active low
q_valid             in     1     clk        quote link, word offered
q_data              in     96    clk        quote link, word
q_ready             out    1     clk        quote link, word taken when high with q_valid
r_valid             out    1     clk        result link, word offered
r_data              out    96    clk        result link, word
r_ready             in     1     clk        result link, word taken when high with r_valid
ring_clk            in     1                register ring clock, 10 ns, asynchronous to clk
ring_rst_n          in     1     async      ring reset, active low
ring_in_valid       in     1     ring_clk   ring input, high for every byte of a frame
ring_in_data        in     8     ring_clk   ring input byte
ring_out_valid      out    1     ring_clk   ring output, high for every byte of a frame
ring_out_data       out    8     ring_clk   ring output byte
scan_en             in     1                scan shift enable, low in functional mode
scan_in             in     16               scan chain inputs
scan_out            out    16               scan chain outputs, low while scan_en is low
=================== ====== ===== ========== =================================================

Both links use the usual valid/ready rule. A word moves in a cycle where valid and ready are both high
at the rising edge of clk. Once r_valid is high, r_data holds and r_valid stays high until the word
is taken. q_ready does not depend on q_valid or q_data.

Quote link
----------

Each word on the quote link is a quote or a forward update, told apart by its type field. Reserved
fields are ignored.

=========== ========== ===================================================
Bits        Field      Meaning
=========== ========== ===================================================
95:94       type       0 quote, 1 forward update, 2 and 3 reserved
93:62       sequence   quote: sequence number, returned in the result
61:51       context    quote: strike context number, 0 to 2,047
50          side       quote: 0 call, 1 put
49:40       reserved
39:32       forward    forward update: forward number, 0 to 255
31:0        value      quote: price C; forward update: forward F
=========== ========== ===================================================

Prices and forwards are unsigned with 16 fraction bits (Q16.16), in the same currency unit as the
strike. A word of a reserved type is taken and discarded.

q_ready is high when the core is out of reset, a slot is free and no earlier message holds the link.
When every slot is taken, q_ready rises at most two rising edges of clk after the edge at which a result
word is taken. A forward update holds the link from the cycle after it is taken until its forward word
has been written, which is given as the forward hold in the specification, section Intake. Every
message, quote or forward update, needs a free slot to be taken, although a forward update does not
occupy one.

Result link
-----------

=========== ========== ===================================================
Bits        Field      Meaning
=========== ========== ===================================================
95:64       sequence   the quote's sequence number
63:32       sigma      implied volatility, unsigned Q8.24, saturated
31:29       status     see the status codes below
28:24       passes     loop passes the quote made, 1 to 31
23:13       context    the quote's strike context number
12          side       the quote's side
11:0        zero
=========== ========== ===================================================

Status codes:

====== ============= =============================================================================
Code   Name          Meaning
====== ============= =============================================================================
0      converged     the last move of v was within the step tolerance
1      pass limit    the quote reached the pass limit first; sigma is from the last v'
2      bounds        the normalized price lies outside the no-arbitrage bounds, the log-moneyness
                     lies outside the moneyness limit, the forward is zero, K/F lies outside
                     2^-8 to 4, or the σ limits leave no code strictly inside the bracket; sigma
                     is 0
3      superseded    a newer quote on the same context and side arrived; sigma is 0. The base
                     revision never produces this code
4 to 7 reserved      never produced
====== ============= =============================================================================

Results leave in the order in which quotes finish, not in the order in which they arrived. A quote
with status bounds makes one loop pass like any other.

Register ring
-------------

The ring is an 8-bit daisy chain on ring_clk through the four instances of the chip. Each node
passes every byte it receives to its output one ring_clk cycle later. It changes only the bytes
of a frame that addresses it, as described below.

Frames
~~~~~~

A frame is exactly 21 bytes, with ring_in_valid high for each of them. ring_in_valid must be low
for at least one ring_clk cycle between frames. A node takes a frame as addressed to it when its
hop count is 0, and otherwise passes it on with the hop count reduced by one.

====== ======== =====================================================================
Byte   Field    Meaning
====== ======== =====================================================================
0      hop      node count to skip; the node that sees 0 is addressed
1      command  bits 7:6 operation, bits 3:0 target, bits 5:4 zero
2      addr_hi  address bits 15:8
3      addr_lo  address bits 7:0
4-19   data     128 bits, byte 4 holds bits 127:120
20     status   sent as 0; the addressed node fills it in
====== ======== =====================================================================

Every node passes the hop count on reduced by one, so the addressed node passes 0xFF. A frame shorter
than 21 bytes is acted on by no node. It is passed on with its hop count reduced and, where it was a
fetch to the node, with the data bytes that the node filled in. A refused
access gets the first code that applies, in the order in reset, bad target, busy.
After a ring reset, and after the node's own reset synchronizer releases, a node ignores and passes
nothing until it has seen ring_in_valid low, so that the rest of a cut frame is never decoded. The first
byte of a frame is taken at the earliest at the fourth rising edge of ring_clk after ring_rst_n rises,
with ring_in_valid low at the third. A frame that starts earlier is ignored whole.

Operations:

====== ========= ========================================================================
Code   Name      Action
====== ========= ========================================================================
0      status    reports the outcome of the last access in the status byte; no access
1      write     writes data to target and address
2      read      posts a read of target and address
3      fetch     returns the data of the last read, which a write leaves as it is, in the data
                 bytes, and the outcome of the last access in status
====== ========= ========================================================================

A status or fetch frame reports the outcome as it stands when byte 4 of the frame reaches the node.

Status byte as the addressed node fills it in:

====== ============== ====================================================================
Code   Name           Meaning
====== ============== ====================================================================
0x00   none           no node took the frame (the master sees its own 0)
0x01   accepted       the write or read was posted to the core
0x02   busy           refused, an earlier access is still open
0x03   in reset       refused, the core is in reset or its reset is still being seen
0x04   bad target     refused, the target or address does not exist or is read-only
0x10   open           status and fetch: the last access has not finished
0x11   done           status and fetch: the last access was performed
0x12   dropped        status and fetch: a reset cut the last access, which was not performed
0x13   idle           status and fetch: no access since the ring reset
====== ============== ====================================================================

Every write and read that is accepted ends as done or dropped, never both, and a dropped access is
never performed later. The outcome is held on the ring side and a core reset does not clear it, so
you must send a status or fetch frame after each write that matters and retry the write when it
reports dropped. Only a ring reset clears the outcome, to idle. A read's data is valid in a fetch
frame only when its status is done.

Targets and addresses
~~~~~~~~~~~~~~~~~~~~~

====== ========= =========== ======== ===============================================
Target Name      Address     Data     Contents
====== ========= =========== ======== ===============================================
0      CTX       0 to 1,023  128 bits two strike contexts, numbers 2a and 2a+1
1      FWD       0 to 255    64 bits  forward F and 1/F
2      LOG       0 to 255    64 bits  ln x table
3      RCPI      0 to 255    64 bits  1/x table of the initial guess
4      RCPV      0 to 255    64 bits  1/x table for 1/v
5      CDF       0 to 255    64 bits  normal tail table, written to CDFA and CDFB together, read from CDFA
6      CDFB      0 to 255    64 bits  read only, the second copy
7      DENS      0 to 255    64 bits  normal density table
8      RCPG      0 to 255    64 bits  1/x table for 1/vega
9      LIMITS    0 to 4      32 bits  limit registers
====== ========= =========== ======== ===============================================

Data of fewer than 128 bits sits in the low bits of the data bytes (bytes 12 to 19 for 64 bits), and in
a fetch the data bytes above them read as 0. Other targets and addresses are refused as bad target.

Context word
~~~~~~~~~~~~

A CTX word holds context 2a+1 in bits 127:64 and context 2a in bits 63:0. Context n lives in memory
CTX0 to CTX3 by n[10:9], word n[8:1], half n[0].

=========== ============ ==================================================================
Bits        Field        Meaning
=========== ============ ==================================================================
63:56       forward      forward number of the strike's expiry
55:51       k_exponent   strike exponent e, strike K = (1 + f / 2^17) x 2^(e - 16)
50:34       k_fraction   strike fraction f
33:22       sqrt_t       square root of the expiry time in years, unsigned Q2.10
21:0        rsqrt_t      reciprocal square root of the expiry time, unsigned Q6.16
=========== ============ ==================================================================

Forward word
~~~~~~~~~~~~

============ ============ ===============================================================
Bits         Field        Meaning
============ ============ ===============================================================
63:32        forward      F, unsigned Q16.16
31:30        zero
29:24        shift        s, so that 1/F = (m / 2^23) x 2^(s - 32)
23:0         mantissa     m, in [2^23, 2^24), or 0 for a zero forward
============ ============ ===============================================================

A forward update computes the word from F as the specification, section Forward word, says. A forward
written over the ring is taken as given, so you must write words in this form.

Table words
~~~~~~~~~~~

Every table has 256 words of two fields. The value is unsigned and the slope is two's complement.

=========== ======== ========================================================================
Bits        Field    Meaning
=========== ======== ========================================================================
63:32       value    the table's function at the start of the interval, less half the
                     largest chord error of the interval
31:0        slope    the change of the function across the interval
=========== ======== ========================================================================

The ranges, scales and the interpolation are given in the specification, section Tables. The reference
model's generator writes the contents that the specification assumes. RCPV and RCPG keep 31 bits of the
interpolated result, and RCPV, CDF, DENS and RCPG use slope bits 25:0. Keep the value and value + slope of
each RCPV and RCPG word from 0 to 2^31 − 1, and the slopes of those four tables from −2^25 to 2^25 − 1.
The contents of the specification, section Tables, do.

Limit registers
~~~~~~~~~~~~~~~

======= ============ ======= =============== ==========================================================
Address Name         Bits    Reset value     Meaning
======= ============ ======= =============== ==========================================================
0       step_tol     23:0    0x000008        convergence: largest move of v, unsigned Q2.22 (1.9e-6)
1       pass_limit   4:0     12              largest number of loop passes, 1 to 31 (0 reads as 1)
2       sigma_min    23:0    0x0051EC        lower bracket sigma, unsigned Q4.20 (0.02)
3       sigma_max    23:0    0x500000        upper bracket sigma, unsigned Q4.20 (5.0)
4       k_limit      23:0    0x100000        largest magnitude of log-moneyness, unsigned Q3.20 (1.0)
======= ============ ======= =============== ==========================================================

Unused bits read as 0 and are ignored on write. A core reset returns every limit to its reset value.

Resets
------

================ ================================================================== ===================
Reset            Clears                                                             Minimum low time
================ ================================================================== ===================
rst_n            slots, pipelines, both links, limits, the core side of the ring    3 ring_clk periods
                 handshake. SRAM contents survive. A forward update taken less
                 than the forward hold before the reset may be lost, so send it
                 again.
ring_rst_n       the ring node, its frame decoder, its side of the handshake and    3 ring_clk periods
                 the outcome register
================ ================================================================== ===================

Each reset pin closes its own ports from the first rising edge of its clock at which it is low, and
the logic behind them is reset through a two-flop synchronizer. While rst_n is low, q_ready and r_valid
are low, so no quote or result word moves, and the core takes no new ring access. While ring_rst_n is
low, ring_out_valid is low and the node posts no access. For a fall to act at the next edge, rst_n must
fall within 50 ps, and ring_rst_n within 4 ns, after a rising edge of its clock, counted like the links'
input delays. A later fall acts from the edge after. A rise can come at any time, and the first quote
can be taken at the fourth rising edge of clk after rst_n rises (the fifth for a rise close to an edge).

The ring node answers in reset to every access while it sees the core in reset. It sees each edge of
rst_n more than one clk period plus one ring_clk period, and at most two of each (22.2 ns), after the
edge. An access that a core reset cuts ends as dropped and is never performed later, while a write that
its memory took before the reset ends as done. An access that the node posted before ring_rst_n fell is
still performed, but the ring reset clears the outcome register, so it reads idle.

Where requests meet
-------------------

================================================ =====================================================
Case                                             Outcome
================================================ =====================================================
Forward update, then a quote on that forward     the quote uses the new forward
Quote, then a forward update on its forward      the quote uses the old forward
Ring write to a context or forward, and a quote  messages take effect in the order in which they enter
                                                 the intake, and the ring access and the quote link
                                                 never enter in one cycle
Ring access to an intake memory during a         the access waits until the update's write is done
forward update
Ring write to a loop table                       performed in a bubble that slot control leaves at the
                                                 loop head, within the bubble wait given in the
                                                 specification, section Slot control
CDF write                                        CDFA and CDFB change in the same cycle
Table write while quotes are in flight           each table read of a pass sees the table as it was
                                                 when that read was made; a pass can therefore mix old
                                                 and new words of different tables, and a quote that
                                                 spans the write can finish on either
Limit write while quotes are in flight           each stage sees the old or the new value; write limits
                                                 while the block is idle
Result link held off                             finished quotes wait in their slots, and q_ready falls
                                                 once every slot is taken
All slots taken                                  q_ready is low until a result leaves
Two quotes on one context                        independent; both give results in the base revision.
                                                 In the final revision, a newer quote on the same side
                                                 retires the older one as superseded (the
                                                 specification, section Final revision)
A quote on the context and side of a token that  in the final revision, supersedes it at the token's
a ring access has parked                         next exit, like any token in flight
================================================ =====================================================
