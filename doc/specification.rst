LAIWU-IVE specification
=======================

LAIWU-IVE turns option quotes into implied volatilities. A quote arrives on the quote link with its
sequence number, strike context number, side and price. The intake turns it into a forward-normalized
call price c* and a log-moneyness k, the initial guess gives a first total volatility v = σ√T, and the
loop runs Newton steps on v until the quote converges. The result, σ with a status, leaves on the result
link in the order in which quotes finish. The block is one flat ASAP7 partition clocked at 900 MHz with
12 SRAMs, and the chip carries four instances of it.

This document is the plan of the block. What you see at the ports and registers is given in the
interface document, and the reference model computes every result of this document bit for bit.
Cycle counts below are those of the RTL, measured by its unit benches and the top-level bench. Cell
counts and timing figures name the run that measured them.

Overview and data flow
----------------------

Data flows from the west edge to the east edge.

======================== ================================================ ========================= ======
Unit                     Job                                              Memories                  Cycles
======================== ================================================ ========================= ======
Quote link               Registers the word, tells a quote from a         none                      1
                         forward update, takes a free slot
Intake                   Reads the context and then the forward, forms    CTX0 to CTX3, FWD, LOG    11
                         c* and k, maps a put to a call by parity,
                         checks the no-arbitrage bounds
Initial guess            Rational approximation of v, starting bracket    RCPI                      10
Slot control             Holds every quote in flight, chooses the token   flip-flops                2
                         that enters the loop, retires finished quotes
Loop                     One Newton or bisection step a pass              RCPV, CDFA, CDFB, DENS,   22
                                                                          RCPG
Retire and result link   σ = v' × 1/√T, status, result word, valid/ready  none                      6
Register ring            8-bit daisy chain on ring_clk, loads tables,     none
                         contexts and limits
======================== ================================================ ========================= ======

Two revisions are built from one RTL tree, with the same outline and pins.

The base revision's RTL is frozen at commit 107c782. After the freeze an RTL change needs a reason from a
report, a review or a failing test, and names it in its commit. The outline was derived from the frozen
RTL (section Floorplan).

========= ===============================================================================================
Revision  Function
========= ===============================================================================================
base      Everything in this document except section Final revision. It never produces the
          superseded status.
final     The base with superseded-quote retirement, built with the define IVE_SUPERSEDE. It must give
          the base's result for every quote that it does not supersede.
========= ===============================================================================================

Arithmetic
----------

Every value is an integer code, and its format is given in Q notation (Qm.n has m integer and n fraction
bits). In the formulas below, ``>>`` is an arithmetic shift that rounds toward minus infinity, also for
negative values, ``sat(x, a, b)`` limits x to the range a to b, and ``lz24(x)`` counts the leading zeros
of x in 24 bits. Products are exact until they are shifted.

Number formats
~~~~~~~~~~~~~~

=============================== ================ =============================================================
Quantity                        Name             Format
=============================== ================ =============================================================
Price, forward                  C, F             unsigned Q16.16
Strike                          K                (1 + f / 2^17) × 2^(e − 16), e 5 bits, f 17 bits
Square root of expiry time      sqrt_t           unsigned Q2.10
Its reciprocal                  rsqrt_t          unsigned Q6.16
Reciprocal of the forward       m, s             1/F = (m / 2^23) × 2^(s − 32), m in [2^23, 2^24), s 6 bits
Strike over forward, e^k        r                unsigned Q2.22
Log-moneyness ln(K/F)           k                signed Q3.20
Normalized quote price          c*               unsigned Q0.24
Total volatility and bracket    v, lo, hi        unsigned Q2.22
d1, d2                          d1, d2           signed Q4.19, saturated
N(d), n(d)                      N, n             unsigned Q0.24, N reaches 2^24 (25 bits)
Model price and its difference  c(v), D          signed, scale 2^24
Newton step                     step             signed Q2.22
Volatility                      σ                unsigned Q8.24, saturated at 2^32 − 1
Table value                     value            unsigned, Q1.31 for 1/x, Q0.32 for the others
Table slope                     slope            two's complement, scale of the value
=============================== ================ =============================================================

The limit formats are given in the interface document, section Limit registers.

Tables
~~~~~~

Each table memory holds 256 words of a value and a slope, so that one read and one multiply interpolate.
RCPI, RCPV and RCPG hold the same contents, and CDFA and CDFB are two copies of one table.

================= ============ =============== ========================== =========== ==========
Memory            Function     Argument x      Intervals                  Fraction    Value
                                                                          bits        scale
================= ============ =============== ========================== =========== ==========
RCPI, RCPV, RCPG  1/x          1 ≤ x < 2       256 of 1/256               15          2^31
LOG               ln x         1 ≤ x < 2       256 of 1/256               15          2^32
CDFA, CDFB        N(−x)        0 ≤ x < 6       128 of 1/64 below 2,       13, 14      2^32
                                               128 of 1/32 from 2
DENS              n(x)         0 ≤ x < 6       as CDFA                    13, 14      2^32
================= ============ =============== ========================== =========== ==========

For the interval from a to a + w, with f the function, the word is::

    error = (f(a) + f(a + w)) / 2 − f(a + w/2)
    value = round((f(a) − error / 2) × scale), limited to 0 .. 2^32 − 1
    slope = round((f(a + w) − f(a)) × scale)

The chord is moved by half its error at the interval's midpoint, which splits the interpolation error
between the ends and the middle. A lookup at an index and a fraction of F bits gives::

    y = value[index] + ((slope[index] × fraction) >> F)

The 1/x and ln x tables take a 24-bit mantissa M in Q1.23 with its top bit set. The index is M[22:15]
and the fraction M[14:0]. ``rcp(T, M)`` below is this lookup in table T, with a result in Q1.31, and
``ln(M)`` is the lookup in LOG, with a result in Q0.32.

The normal tables take d in Q4.19. With a = min(\|d\|, 2^23 − 1)::

    a ≥ 6 × 2^19:   y = 0
    a < 2 × 2^19:   index = a >> 13,                  fraction = a[12:0], 13 bits
    otherwise:      index = 128 + ((a − 2^20) >> 14),  fraction = (a − 2^20)[13:0], 14 bits
    tail(d) = max(y, 0) >> 8                            Q0.24

N(d) is tail(d) from CDFA or CDFB when d < 0, and 2^24 − tail(d) otherwise. n(d) is the same lookup
in DENS.

The loop keeps 31 bits of the interpolated result of RCPV and RCPG, and uses slope bits 25:0 of RCPV,
CDFA, CDFB, DENS and RCPG. The arithmetic above therefore holds where the value and value + slope of each
RCPV and RCPG word lie from 0 to 2^31 − 1, and the slopes of those five tables from −2^25 to 2^25 − 1.
Every word of the contents above does.

Forward word
~~~~~~~~~~~~

A forward update turns F into the FWD word. A zero forward gives the word 0. Otherwise::

    z = leading zeros of F in 32 bits,  p = 31 − z
    M = (F << z)[31:8]                      mantissa of F, Q1.23
    q = rcp(RCPI, M)                        1/M, Q1.31
    q ≥ 2^31:   m = q >> 8,  s = 48 − p
    otherwise:  m = q >> 7,  s = 47 − p
    word = F << 32 | s << 24 | m

Intake arithmetic
~~~~~~~~~~~~~~~~~

The quote's context gives e, f, sqrt_t, rsqrt_t and the forward number, and the forward word gives m and
s. A zero m marks the quote as bounds. The strike is divided by the forward as a mantissa and an exponent::

    P = (2^17 + f) × m                      K/F mantissa product, Q2.40
    P[41] = 1:  R = P >> 18,          j = e + s − 47
    otherwise:  R = (P >> 17)[23:0],  j = e + s − 48

K/F is then (R / 2^23) × 2^j. The ratio exponent j must lie in −8 to 1. Outside that range the quote is
bounds, and j is taken as 0 for the steps that follow. The log-moneyness, e^k and the normalized price
are::

    k = (ln(R) + j × 2977044472) >> 12      Q3.20, the constant is ln 2 in Q0.32
    r = R >> (1 − j)                        K/F, Q2.22
    c = (C × m × 2) >> (48 − s)             C/F, Q0.24

Note that e^k is K/F taken from the product, not from the table value of k. A put is mapped to a call by
put-call parity on the normalized prices, c = c + 2^24 − 4r. The quote is bounds when \|k\| exceeds
k_limit, or when c does not lie strictly between max(2^24 − 4r, 0) and 2^24. A bounds quote carries c*,
k and r as 0. Otherwise c* is c.

Initial guess arithmetic
~~~~~~~~~~~~~~~~~~~~~~~~

The bracket comes from the σ limits times √T::

    lo = sat((sigma_min × sqrt_t) >> 8, 1, 2^24 − 1)
    hi = sat((sigma_max × sqrt_t) >> 8, 0, 2^24 − 1)

A bracket with no code strictly inside it (hi < lo + 2) is degenerate, and the quote is then bounds.
A bounds quote starts with v = 2, lo = 1 and hi = 3. Otherwise the first v is
v0 = √(2π) (2c* − (1 − r)) / (1 + r), computed with RCPI::

    a = 2c* − 2^24 + 4r                      2c* − (1 − r), Q0.24
    b = 2^24 + 4r                            1 + r, Q0.24
    p = position of the leading one of b
    q = rcp(RCPI, b >> (p − 23))
    u = (a × q) >> (p + 7)                   a / b, Q0.24
    v = (u × 10513561) >> 24                 the constant is √(2π) in Q2.22
    v = sat(v, lo + 1, hi − 1)

The last step clamps v into the open bracket.

Loop pass
~~~~~~~~~

One pass computes d1 = −k/v + v/2 and d2 = d1 − v, the model price c(v) = N(d1) − r N(d2) and its
derivative with respect to v, which is exactly n(d1)::

    z  = lz24(v)
    g  = rcp(RCPV, (v << z)[23:0])                           1/v mantissa
    t  = (k × g) >> (33 − z)                                 k/v, Q4.19
    d1 = sat((v >> 4) − t, −2^23, 2^23 − 1)
    d2 = sat(d1 − (v >> 3), −2^23, 2^23 − 1)
    N1 = N(d1) from CDFA,  N2 = N(d2) from CDFB,  n1 = n(d1) from DENS
    D  = N1 − ((r × N2) >> 22) − c*

When n1 is not zero, the Newton step is D / n1, computed with RCPG::

    y    = lz24(n1)
    h    = rcp(RCPG, (n1 << y)[23:0])
    step = (D × h) >> (32 − y)                               Q2.22

The bracket then closes on v from the side that D shows. When D > 0, hi becomes v, and otherwise lo
becomes v. The new v is chosen with the updated bracket::

    n1 ≠ 0 and (step = 0 or lo < v − step < hi):   v' = v − step
    otherwise:                                      v' = (lo + hi) >> 1

A step that rounds to zero keeps v, although v is now an end of the bracket. The move is then zero and
the quote converges. Without this rule the zero step fails the open-bracket test, and the quote bisects
away from a solved v and runs to the pass limit.

After the pass the decision stage checks, in this order:

1. A bounds quote finishes with status bounds after its one pass.
2. When \|v' − v\| ≤ step_tol, the quote finishes as converged.
3. When the passes made, this one included, reach max(pass_limit, 1), the quote finishes with status
   pass limit.
4. Otherwise the token returns with v', lo, hi and the pass count increased by one.

The test uses the move of v and never the price difference D. A low-vega quote (deep in or out of the
money, or a short expiry) can show a D of a few codes while v is still far from the root, because
v − v_true is about D / n(d1). A price test would report such a quote converged with a wrong volatility.

Retire arithmetic
~~~~~~~~~~~~~~~~~

The volatility is σ = v' × 1/√T, with the v' of the last pass::

    σ = min((v' × rsqrt_t) >> 14, 2^32 − 1)      Q8.24

σ is 0 for status bounds and superseded. The passes field of the result is the pass count, 1 to 31.

Accuracy
--------

The accuracy is specified over expiries of 0.05 to 2 years, σ of 0.08 to 1.0, and \|k\| up to the total
volatility σ√T (and at most 1), for calls and puts. The worst relative σ error over this domain is
1.6e-3. It is largest for short-dated, low-volatility quotes near the \|k\| bound, and is set by the
arithmetic, not the RTL, because the reference model gives the same words.

The model's accuracy run draws quotes evenly over a region on a forward of 100, prices each in double
precision, and rounds the price and strike to their codes. The reference σ is the double-precision
inversion of the coded price, scaled by the coded 1/√T, which leaves only the error of the block's
arithmetic. It is measured on converged quotes whose vega, as dC/dσ, is at least 0.01. You run it from
the model folder, for example::

    python3 ive_accuracy.py --quotes 1000000 --spread 1 --seed 13

    quotes 1000000, statuses {0: 1000000}
    compared 1000000, worst relative sigma error 1.347e-03

The stated worst error rests on these runs of 1,000,000 quotes each:

================================================================ ====== ============== =======================
Region drawn                                                     Seeds  Pass limit     Worst relative σ error
================================================================ ====== ============== =======================
the whole domain                                                 11-14  none           1.189e-3, 1.228e-3,
                                                                                       1.347e-3, 1.248e-3
T 0.05 to 0.1, σ 0.08 to 0.12                                    21-22  none           1.530e-3, 1.523e-3
T 0.05 to 0.08, σ 0.08 to 0.1, \|k\| 0.85 to 1 of its bound      31-33  9, 9 and 5     1.571e-3, 1.561e-3,
                                                                                       1.557e-3
================================================================ ====== ============== =======================

In the four runs over the whole domain, 272 to 306 quotes in a million exceed 5e-4, and 6 to 11 exceed
1e-3. The last region (``--years 0.05 0.08 --volatility 0.08 0.1 --moneyness 0.85 1``) is about 20,000
times as dense as the whole domain. Its worst case is a put at
T = 0.074, σ = 0.0810 and k = 0.0219, which converged in 5 passes. A few quotes in a million of that
region end at the pass limit of 12 instead of converging, and are not compared.

A sample of 2,000 quotes over the whole domain (``--quotes 2000 --spread 1``, seed 1) gives a worst error of
5.25e-4 and a mean of 3.236 passes. With ``--spread 2`` the quotes reach twice the \|k\| bound, and the
same sample gives 1,998 converged and 2 at the pass limit, a mean of 4.158 passes and a worst error of
1.10e-3.

The model check (``make model-check``) repeats the 2,000-quote sample and fails when its worst error
exceeds 1e-3, and draws 20,000 quotes in the last region of the table and fails when one exceeds 1.6e-3.

The tables limit the accuracy, not the convergence test. With step_tol cut from 8 codes to 1
(``--step-tol 1``) the worst error of the 2,000-quote sample is 5.307e-04 against 5.248e-04, while the mean
grows to 4.720 passes. The worst cases of both 2,000-quote samples are the same short-dated put
(T = 0.133 years, σ = 0.112), at k = 0.036 and 0.071, which took 5 and 10 passes.

Convergence becomes linear when \|k\| / v^2 is large. The slope of the interpolated price with respect to v
is N'(d1) (k/v^2 + 1/2) − r N'(d2) (k/v^2 − 1/2), where N' is the slope of the interpolated CDF. With the
exact CDF the two k/v^2 terms cancel and the slope is n(d1). The slope of each table interval differs from
the density inside it, and that difference is multiplied by k/v^2. The Newton step then divides by a
derivative that is off by a fixed fraction, and each pass removes only part of the error.

Intake
------

Every message from the link, quote or forward update, and every ring access to an intake memory (CTX, FWD,
LOG or RCPI) enters the intake pipeline at its head, at most one a cycle. Each intake memory is read or
written at one fixed stage. Two messages therefore never meet on one memory port, and messages take effect
in the order in which they enter. When the ring asks for the entry cycle, the link gives it to the ring
access and holds q_ready low in that cycle.

A quote reads its CTX word (memory n[10:9], word n[8:1], half n[0] for context n), then the FWD word of
its forward number, then LOG. The initial guess reads RCPI.

A forward update reads RCPI at the stage where a quote's initial guess reads it, and writes F and 1/F into
one FWD word a few stages later. Quotes read FWD at an earlier stage. A forward update therefore holds the
link from the cycle after it is taken until its FWD write is done. This forward hold is 13
cycles of the intake, and q_ready stays low for 14 cycles after the update is taken. Ring accesses and quotes both wait behind it, and the quote that follows an update therefore reads
the new word.

A forward update and n quotes need 15 + n link cycles, and the throughput target gives the n quotes 4n
cycles. The link therefore keeps up with one forward update for every 5 quotes. The loop, at about 3.2
passes a quote, is the tighter limit, and the workload run measures the throughput with one forward
update for every 64 quotes.

Slot control
------------

Slot control holds SLOTS slots (40, accepted 40 to 64), one for each quote in flight. A slot holds the
quote's sequence number, context number and side, 1/√T for the retire step, the token while it waits to
enter the loop, and the result while it waits for the result link. The token that runs through the loop
is 156 bits: v, lo, hi, k, r and c* (24 bits each), the slot number (6), the pass count (5) and the
bounds flag.

=========== ========================================================== ===================================
State       Meaning                                                    Leaves when
=========== ========================================================== ===================================
free        on the free list                                           the link takes a quote into it
waiting     token parked in the slot, slot number on the waiting       the token enters the loop head
            queue, or quote still in the intake
in loop     token in the loop                                          the token finishes or parks
done        result in the slot, slot number on the done queue          the result link passes the word
=========== ========================================================== ===================================

The link needs a free slot to take any message, although a forward update does not occupy one. A quote
whose token comes out of the initial guess is parked in its slot and queued as waiting.

In every cycle slot control chooses what enters the loop head in the next cycle, in this order:

1. A bubble that a ring access to a loop table has reserved.
2. A returning token, which the decision stage found unconverged.
3. The oldest waiting slot, taken from the waiting queue in order.

A returning token that meets a reserved bubble is parked in its slot and queued as waiting. Without this
rule a loop full of unconverged tokens would never give a ring access its bubble. A finished token writes
its result into its slot, and the done queue keeps finished slots in the order in which they finished.
The loop never stalls. Back-pressure on the result link only fills slots until the link stops taking
quotes.

A ring access to a loop table travels in its bubble and uses each table's port in the stage where a
quote would read it. A CDF write puts the same word into CDFA and CDFB in that stage. A write is done in
the cycle its table takes the word (loop stage 1 for RCPV, 9 for CDF and DENS, 14 for RCPG), and a read
once its word is registered, at stage 17. Slot control has one store port, so a bubble waits in any
cycle in which a returning token would have to park while a new token is written. The bubble still
reaches the head within SLOTS + 2 cycles of its request, so an access is done within SLOTS + 19 cycles. What a quote in
flight sees during a table write is given in the interface document, section Where requests meet.

Loop
----

The loop takes one token a cycle and takes 23 cycles from the head to the exit registers. It
reads its tables in three rounds: RCPV for 1/v, then CDFA, CDFB and DENS in one stage for N(d1), N(d2)
and n(d1), then RCPG for 1/n(d1). Each read takes an address stage and a data stage. Each multiply forms
Booth partial products and reduces them to two rows in one stage, and adds the rows in the next.

The decision stage compares for convergence, checks the bracket and chooses what enters the loop head in
the next cycle. This choice must settle in one cycle. The loop signals the slot number of the token that
will exit one cycle early, so that slot control and the retire step can read that slot's fields from a
register.

Retire and result link
----------------------

A finished token leaves on the result link 7 cycles after its exit. The retire step reads the slot's 1/√T, multiplies,
saturates σ and writes σ, status and pass count into the slot. The result link takes done slots in the
order of the done queue, builds the result word of the interface document, section Result link, and
frees the slot when the word is taken. r_valid and r_data come straight from flops, and a spare register lets
r_ready act only on the output enables, so held results leave one a cycle.

Register ring
-------------

The ring is an 8-bit daisy chain on ring_clk. Each node passes every byte one ring_clk cycle later,
takes a 21-byte frame whose hop count is 0, and fills in the data bytes of a fetch and the status byte.
The frames, operations and status codes are given in the interface document, section Register ring.

A node posts an accepted write or read to the core through a toggle handshake. The request toggle
crosses into clk through a two-flop synchronizer, and the acknowledge toggle returns through another.
The target, address and data are held from the post until the acknowledge, and their paths into clk are
bounded to one clk period (1.111 ns) rather than timed. The core side sends a limit access to its
registers, an intake memory access into the intake entry, and a loop table access into a bubble.

Each half of the handshake is reset by its own reset and by a synchronized copy of the other domain's reset,
and both toggles restart together. An access that is open at either reset ends as dropped and is never
performed later. The outcome of the last access (open, done, dropped or idle) is held in a register on the
ring side. A core reset does not clear it. A write cut by a core reset therefore shows as dropped in the
next status or fetch frame, even though its own frame reported it accepted. Only a ring reset clears the
outcome, to idle.

ring_in_valid is high through every byte of a frame. After a ring reset, and after the node's reset
synchronizer releases, the node ignores its input until it has seen ring_in_valid low. A frame that ends
before its 21st byte is never decoded. Together these rules ensure that the rest of a frame cut by a
reset is never decoded as an access.

Clocks, resets and modes
------------------------

========== ============ ============ =======================================================
Clock      func         shift        Notes
========== ============ ============ =======================================================
clk        1.111 ns     10 ns        core, from the chip's PLL
ring_clk   10 ns        10 ns        asynchronous to clk in every mode
========== ============ ============ =======================================================

func is specified and signed off at a clk period of 1.111 ns only, and the minimum reset lengths and
the ring's bounds below are derived from it.

rst_n resets the core and ring_rst_n the ring. Both can change at any time, and each enters its own
domain through a two-flop synchronizer. Every flop has a synchronous reset or none, because no ASAP7
scan flop has an asynchronous reset. No flop behind a clock gate has a reset, and every reader of such a
flop is qualified by a flop that has one, so a reset needs no open gate.

The synchronized reset comes two edges after the pin falls, so each pin's level also closes its ports
from the first edge. rst_n gates q_ready, r_valid and the result link's take of a word, and the core's
taking of a new ring request. ring_rst_n gates ring_out_valid and the node's post. The node loads the
request words on an accepted access whatever the pin does, so a toggle never crosses without its words.
These gates are timed from the pin's fall like inputs, rst_n with a budget of 50 ps and ring_rst_n with
the ring's 4 ns. A rise reaches only gates that the synchronized reset still holds closed, and a flop
that samples a fall while it changes is cleared by the synchronized reset two edges later.

A core reset clears slots, pipelines, both links and
the core half of the handshake, and returns the limits to their reset values. SRAM contents survive it.
A ring reset clears the ring node and its half of the handshake, and its synchronized copy holds the
core half idle. The core then never sees a request that was not made. The interface document, section
Resets, lists what each reset clears as you see it at the ports.

Each reset can be applied alone, and the two can be applied in any order or together. During a core
reset alone the ring keeps passing frames and answers in reset. During a ring reset alone the core keeps
converting quotes.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

A two-flop synchronizer passes a level for certain only when the level is present at two rising edges
of its clock, because the first sample can resolve either way. A level meets two edges whatever its
phase only when it lasts longer than two periods. The synchronizer of the sending domain can shorten a
pulse by one of its own periods.

=========== ================================================================= ====================
Reset       Must be seen by                                                   Need
=========== ================================================================= ====================
rst_n       clk synchronizer: 2 × 1.111 ns                                    > 2.2 ns
            ring half, through a ring_clk synchronizer on the synchronized    > 1.1 + 2 × 10
            core reset, which can be one clk period shorter than the pin      = 21.1 ns
ring_rst_n  ring_clk synchronizer: 2 × 10 ns                                  > 20 ns
            core half, through a clk synchronizer on the synchronized ring    > 2 × 1.111
            reset, which lasts at least one ring_clk period                   = 2.2 ns
=========== ================================================================= ====================

Both needs exceed two ring_clk periods. Each reset must therefore last at least 3 ring_clk periods (30 ns).
The handshake's round trip is a request leg of up to 3 clk periods (3.3 ns) and an acknowledge leg of up to
3 ring_clk periods (30 ns). A request that is crossing when a core reset starts lands within 3.3 ns, while
the core half is still held, and ends as dropped. The acknowledge of that drop reaches the ring side up to
30 ns later, and until then the node refuses new accesses.

Modes and scan
~~~~~~~~~~~~~~

The modes are func (scan_en low) and shift (scan_en high, both clocks at 10 ns). Scan uses 16 chains.
Chains 0 to 14 hold the clk flops, balanced in length, and chain 15 holds the ring_clk flops. The flow
swaps flops for SDFHx* scan flops and stitches them by location after placement. After the clock tree it
orders each chain again so that flops on one clock leaf follow each other, and puts a hold cell (HB4xp67)
on the one link a chain may keep from an ungated leaf into a gated one. Such a link shares only the clk
port between launch and capture, so routing's earlier clock arrival on the ungated tree took up to 24 ps
of its hold. The chains' first and last flops stay where placement put them. These cells have only a QN
output, and every chain therefore inverts. scan_out is gated by scan_en and so is constant in func.
Clock gates are ICGx* cells behind the project's wrapper, with their test enable on scan_en. Every flop
shifts in shift mode. The spare flops of section Spare cells are on no chain.

Timing budgets
--------------

A clk stage has 1,111 ps. The following budget leaves about 860 ps for logic and wire.

=============================================================== ==========
Item                                                            ps
=============================================================== ==========
Period                                                          1,111
Setup uncertainty, 3% of the period                             − 33
Scan flop clock-to-output at SS, with derate                    − 125
Scan flop setup at SS, with derate                              − 32
Clock on-chip variation                                         − 15
Left before the derate of the logic                             906
Left for logic and wire after the 5% derate (906 / 1.05)        about 860
=============================================================== ==========

The SRAM clock-to-output of 218 ps becomes 240 ps under the 10% derate that applies to a macro with a
typical view only. A table read therefore takes an address stage and a data stage, and the data stage has
about 750 ps left for the wire to the interpolation. A 24 x 24 multiply takes two stages. The decision
stage and the slot file's 48-way read are the paths to watch. Hold uses an uncertainty of 8 ps and is
checked at FF. The SRAMs' hold of 50 ps (55 ps with derate) is met at FF. Each SRAM's clock advance over
the flops' mean arrival is held between 20 and 100 ps at both FF and SS, because an advance built from
buffers at SS shrinks to about half at FF. At FF, 20 ps and the 60 ps from a register's clock to the SRAM
pin cover the derated hold and the uncertainty. At SS, 100 ps still leaves the address stage the data
stage's 750 ps. Sign-off allows the port registers 5% of the period (55.6 ps) from the mean at every
corner, and the tree builder balances them no better than other flops. The tree stage therefore moves
each port register of clk that lies more than 25 ps from the mean, by the placement estimate, to a nearby
net of its own tree that brings it nearer. A clock leaf whose registers a macro parts is split, each
group on the far side getting a leaf buffer of its own, because the global router routes a leaf as a
signal, low and around the macro. Flops and clock buffers are RVT. LVT and SLVT serve timing repair, and
SLVT stays at or below 25% of cells.

The budgets count from the mean clock arrival at the port registers, and every port meets a flop with
little or no logic between. The time left inside the block is the period less the budget, the uncertainty
and the scan flop's setup or clock-to-output.

=========================== ============ ============ ======= =================================
Ports                       Clock        Budget       Load    Left inside the block
=========================== ============ ============ ======= =================================
q_valid, q_data             clk          400 ps                about 650 ps, pin to flop
q_ready                     clk          400 ps       5 fF    about 550 ps, flop to pin
r_ready                     clk          560 ps                about 490 ps, pin to flop
r_valid, r_data             clk          560 ps       20 fF   about 390 ps, flop to pin
ring_in_*, ring_out_*       ring_clk     4 ns         10 fF   about 5.7 ns
rst_n, its fall             clk          50 ps                 about 470 ps, pin to r_valid
ring_rst_n, its fall        ring_clk     4 ns                  about 1.7 ns, pin to ring_out_valid
scan_in, scan_out           clk or       4 ns in      10 fF
                            ring_clk     shift
=========================== ============ ============ ======= =================================

In func the scan ports have 40% of their clock's period. Every input is driven by BUFx4_ASAP7_75t_R.

The latency without contention, entry to result, is as follows. The totals are the bench's
``+test=latency`` figures.

================================= ============= ==========
Segment                           Cycles        Bound
================================= ============= ==========
Link, intake and initial guess    20
Slot write and first issue        2
Loop pass, and each further pass  23 and 24     30
Retire and result link            7
Quote that converges in one pass  52            60
================================= ============= ==========

The loop takes one token a cycle and can finish one quote every p cycles at p passes a quote. The
target of one quote every 4 cycles keeps the loop 75% busy at 3 passes and 81% busy at the
3.24 passes of the accuracy run. With \|k\| up to twice the total volatility the mean is 4.16 passes, and
the loop can then finish one quote every 4.16 cycles at best. The throughput target therefore applies to
the domain of section Accuracy.

By Little's law, about (52 + 2 × 24) / 4 = 25 quotes are in flight at the target rate with 3 passes. The
40 slots cover bursts, slow quotes and results held off by the result link. SLOTS may lie between 40
and 64. The first placement measured twice the planned cells, so SLOTS is 40, the legal value nearest the
planned size.

Floorplan
---------

The plan estimated 48,000 placed cells. The first synthesis and placement measured about twice that,
mostly in the exact-width multipliers and in the flops that carry the loop's token, so the planned size
is corrected to the measured one. The unit figures come from synthesis of each unit alone at the slow
corner, and the total from run base-r2.

======================================= ============ ==========================================
Part                                    Plan         Measured
======================================= ============ ==========================================
Slot file and slot control              21,000       26,098 at 48 slots (544 a slot)
Loop datapath and pipeline              16,000       27,211
Intake and initial guess                9,000        27,892
Ring, retire, links and control         2,000        about 3,000
Synthesised total, 40 slots                          90,122
Placed total, 40 slots                  48,000       92,693 (16,406 um2 of cells)
======================================= ============ ==========================================

================= =================== ====== ================
Macro             Size                Count  Area
================= =================== ====== ================
fakeram_256x128   16.72 x 84 um       4      5,618 um2
fakeram_256x64    16.72 x 42 um       8      5,618 um2
All                                   12     11,236 um2
================= =================== ====== ================

Every pin of a macro is on one vertical M4 edge. The macros therefore stand in pairs, the west one mirrored
(MY) and the east one unrotated (R0), with their pin edges facing a shared pocket about 20 um wide. A pocket
holds each memory's own address, write-data and read-data registers, its interpolation and the hold buffers
that its inputs need, and counts as placeable area. A pair with its pocket is about 53 um wide, so six pairs
take about 320 um of the north and south edges together. The macros stand against the north and south core
edges, because rows under 14 um beside a macro get no taps.

================ ===================================================================================
Row              Macros, west to east
================ ===================================================================================
North            CTX0 and CTX1, CTX2 and CTX3, FWD and LOG
South            RCPI, the clock, reset, ring and scan pins, RCPV and CDFA, CDFB and DENS, RCPG
================ ===================================================================================

The band between the rows holds the rest of the logic, from the quote link in the west through the
intake, initial guess and slot file to the retire step in the east, and the loop wraps around the
keep-out. The keep-out is 10 x 10 um, centered at 60% of the width and 40% of the height, and takes no
cells and no M1 to M4 routing. The quote link's pins are on the west edge, the result link's on the east
edge, and the ring, clock, reset and scan pins on the south edge. Whether the band and the pockets route
is shown by the congestion map of the first placement. If they do not, the floorplan changes and the
utilization stays.

Signals use M1 to M7. The grid has M1 and M2 rails on every row, M5 straps (0.12 um wide) and M6 straps
(0.288 um) every 5.4 um, which also cross the SRAMs' M4 supply pins, M7 straps (0.544 um) every 5.4 um
that join M6 to M8, M8 straps (1.7 um, two of each net every 10.8 um) and M9 straps (4 um) every
10.8 um, with the block's supply pins on M9. The kit's LEF caps M8 at 2 um, and sign-off takes M8 and M9
at the same sheet resistance as M7, so the top straps are as wide as the rules allow.
Sign-off feeds the grid at the chip's bump points, given in the integration notes, section Supplies and
keep-out. The static drop stays within 3%
per rail at the workload's power, with 2 mW per 256x64 and 3.5 mW per 256x128 macro (30 mW for the 12).

Utilization is the placed standard-cell area over the core area that the macros, their halos and the
keep-out leave free. The plan's 9,500 um2 of cells gave about 30,300 um2 of core, for example 190 x 160 um.

The outline is fixed at RTL freeze, from the measured cell area of the frozen RTL, and both revisions use
it:

============================================= ====================================================
Quantity                                      Value
============================================= ====================================================
Placed standard-cell area, base revision      16,406 um2 (run base-r3, ``make place``)
Rows needed at 50%                            16,406 / 0.50 = 32,812 um2
Core area taken by macros, halos and keep-out 13,747 um2 (11,236 of macros, 100 of keep-out, the
                                              rest halos and rows too short for cells)
Core area                                     32,812 + 13,747 = 46,559 um2
Core at aspect 1.19                           sqrt(46,559 x 1.19) = 235.4 um wide, 197.8 um high
Core, on the site and row grid                236.088 x 198.450 um (4,372 sites, 735 rows), aspect 1.190
Die, with 2.16 um for the pins on each side   240.408 x 202.770 um
Rows left free                                33,105 um2, filled to 49.6%
Final revision, planned at 8% more logic      about 17,700 um2, about 54% of the same rows
Final revision, placed                        16,570 um2, 50.1% of the same rows (run final-r1,
                                              ``make place REV=final``)
============================================= ====================================================

The final revision came out at about 1% more cell area, not 8%: its compare reads the context number
and side that the slot file already holds, and adds only a flag and an occupied bit a slot.

The flow takes the core size from ``CORE_SIZE`` in ``flow/flow.mk``.

Spare cells
-----------

The layout carries spare cells so that a change of a few gates can be made in metal alone once the base
layers are made. They stand in clusters, each of the following cells in RVT, about 1% of the placed
standard-cell area in all:

=========== ============== ====== ===================================================
Kind        Cell           Count  Use
=========== ============== ====== ===================================================
inv         INVx2          2      inversion, and with ao22 a 2-to-1 multiplexer
buf         BUFx2          1      a buffer or a delay
nand2       NAND2x1        2
nor2        NOR2x1         2
aoi21       AOI21x1        1
oai21       OAI21x1        1
ao22        AO22x1         1      with inv, the 2-to-1 multiplexer that the library lacks
aoi22       AOI22x1        1
xor2        XOR2x1         1      comparison and parity
xnor2       XNOR2x1        1
tiehi       TIEHIx1        1      a constant for a changed input
tielo       TIELOx1        1
flop        SDFHx1         2      a register, the scan flop that the design uses
=========== ============== ====== ===================================================

A cluster's cells are named ``spare_<cluster>_<kind>_<n>``. Two more tie cells a cluster,
``spare_<cluster>_tie_gates`` and ``spare_<cluster>_tie_flops``, hold every input of its spare gates and
the D, SI and SE inputs of its spare flops low. The outputs of the spare gates are open, and the gates, the
tie cells and their nets are dont_touch. The spare flops' clock is on clk from placement on, so the clock
tree takes them as sinks, and they are not dont_touch, since a dont_touch flop stops the tree builder. A
change that uses a spare flop therefore rewires only its D and QN and leaves the tree as it is. Spare
flops are on no scan chain, and the chain reorder, the floorplan check's chain count and every mean of
the flops' clock arrival leave them out.

The flow creates the clusters in the placement stage, after the chains are stitched, on a grid of 9
columns and 8 rows over the core. A grid point in a macro or its halo moves to the nearest row, and a
point that lands within half a grid step of a cluster already placed is dropped. The cells of a cluster
lie side by side in one row, two sites apart, and are fixed once legalized. On the base revision this
gives 68 clusters, 1,156 spare cells and 136 tie cells, 157 um2 in all (run base-r11).

Every row site has a spare of each kind within 40 um, the Manhattan distance to the spare's centre, so
that a change's new wires stay short against the 1.111 ns period. The floorplan check measures the reach
of each kind from points 1 um apart along every row and fails above 40 um. On the base revision's
placement the worst reach is 35.5 um, for inv at the core's east edge (run base-r11).

Each spare flop's clock pin switches every cycle while its data stays low. From the kit's TT Liberty at a
20 ps clock slew, a flop draws 0.604 fJ a cycle and loads the tree with 0.477 fF, and the power analysis
of sign-off, which adds the Liberty's VDD and VSS groups, counts 1.30 uW a flop at 900 MHz. The 136 spare
flops add about 0.18 mW on that count, 0.16% of the workload's 109.18 mW (run base-r10), without the tree
buffers that drive them (the cell estimates, section Spare flops).

Decap
-----

The kit's DECAP cells are placed at the end of the global-route stage, after the last timing repair and
before detailed routing. Each gap between cells in a row takes decap in the middle half of its sites, from
DECAPx10, DECAPx6 and DECAPx4 in RVT, so that at least a quarter of the gap stays free on each side. The
smallest of these cells is 10 sites wide, so only gaps of 20 sites or more take any. The timing ECO stage
removes the decap within 1 um of each cell that it adds or resizes, in its row and the rows next to it,
before it legalizes, and reports the count. Fillers take what is left after routing.

The target follows from the workload's charge. At TT the block draws 109.18 mW at 0.7 V and 900 MHz (run
base-r10), 173 pC a cycle. Decap that had to supply a whole cycle's charge within 5% droop (35 mV) would
need 4.95 nF. The DECAP cells hold 15 to 17 fF/um2 at TT, so even every free site of the base revision
(15,237 um2 at global route) would hold about 250 pF, 5% of that figure. The cycle's charge is therefore
carried by the grid from the chip's bumps and by the chip's own decoupling, which the integration notes
leave to the chip, and the block's decap serves the fast local steps of current after each clock edge.
Its share is set by the room that the timing ECO stage needs, half of each gap, which gives:

=========================================== ====================================================
Quantity                                    Base revision, run base-r11
=========================================== ====================================================
Decap cells after the ECO stage             15,947 (3,361 DECAPx10, 4,680 DECAPx6, 7,906 DECAPx4)
Area                                        3,186 um2, 20.9% of the free sites
Capacitance at TT, estimated                50.5 pF, 1.08 fF per um2 of core
Charge within 5% droop                      1.8 pC, 1.0% of a cycle's, the block's mean current for
                                            11 ps
Leakage at TT, estimated                    0.22 uA, 0.15 uW
=========================================== ====================================================

The kit has no Liberty view of the DECAP cells, so sign-off's power and drop figures leave them out. Their
capacitance and leakage are estimates from ngspice runs of the kit's extracted cell netlists with its
BSIM-CMG models (the cell estimates, section Decap cells).

Monitor corridor
----------------

The chip places its monitor in the keep-out. Its signals leave through a corridor held free of the
block's wires by a routing blockage on M5, from the keep-out to the block's south edge:

=================== ==================================================================================
Item                Value
=================== ==================================================================================
Keep-out            x 138.813 to 148.813 um, y 76.540 to 86.540 um, no cells and no M1 to M4 wires
Corridor            x 140.400 to 142.560 um, y 0 to 86.540 um, on M5, 45 tracks at the 0.048 um pitch
=================== ==================================================================================

The corridor runs south because that edge is the nearest that holds no pins at this x. It uses M5, the
vertical layer above the SRAMs' obstruction, since CDFA stands below the keep-out and blocks M1 to M4. It
lies between two pairs of M5 supply straps, so it takes no strap. M3 is blocked by CDFA, and M7 could be
reached from the keep-out only through M6, whose straps and signal wires cross the corridor. The
monitor's supply comes from the M5 straps over the keep-out, which the abstract gives as ports of VDD and
VSS.

Final revision
--------------

The final revision retires a quote early when a newer quote on the same context number and side
arrives while it is still in flight. The older quote then leaves with status superseded, σ 0 and the
pass count of the exit at which it retires, and its slot is freed like that of any finished quote.

Each slot has a superseded flag. In the cycle after the link stage, the context number and side of an
arriving quote are compared with those of every occupied slot, and a match sets that slot's flag in a
register. A slot is occupied from the cycle after its quote is taken until its result word is taken,
so quotes still in the intake or the initial guess are compared too. The flag clears when the slot is
freed and when it is taken again. The newer quote's own slot is therefore never flagged by its own
arrival. One cycle before a token leaves the loop, slot control picks that slot's flag by the slot
number and registers it. A token whose registered flag is set retires as superseded at that exit,
whatever the pass's outcome, bounds and pass limit included. A same-cycle match is not used, because
the compare over every slot and the pick would then sit in the decision stage, about 1.1 ns.

Only quotes that are taken compare:

============================================= ==========================================================
Message on the quote link                     Effect on the superseded flags
============================================= ==========================================================
Quote, taken                                  compared with every occupied slot, also when it is later
                                              found bounds, because the compare comes long before the
                                              intake's checks
Quote, offered while q_ready is low           none until the edge at which it is taken
Forward update                                none, it has no context and occupies no slot
Word of a reserved type                       none
============================================= ==========================================================

A newer quote supersedes every older quote in flight with the same context and side. A quote with a
different side or a different context number is never superseded, and a result word that already waits
in its slot is never changed. A core reset clears the flags with the slots.

Supersede window
~~~~~~~~~~~~~~~~

Each pass of a token ends at an exit, a clk edge inside the block. Take a as the clk edge at which
q_valid and q_ready are both high for the newer quote. An older quote on the same context and side is
judged at each of its exits e as follows.

================== ==================================================================================
Exit edge          Older quote at this exit
================== ==================================================================================
e ≤ a + 1          not seen. The pass ends as in the base revision: the quote finishes with its own
                   result, or goes round again and is superseded at its next exit
e ≥ a + 2          superseded, with the pass count of this exit (1 for the first exit)
================== ==================================================================================

The older quote therefore retires at its first exit at or after a + 2, unless it finishes before then.

You can place the exits from the pins. A quote taken at edge a0 while no other token waits for the
loop head has its first exit at a0 + 44. A quote taken one edge after another has every exit 2 edges
later than alone, because its token goes through the waiting queue. Each further pass ends 24 edges after the one before, because a
returning token enters the loop head at once, whatever else waits. Only a ring access to a loop table
can park a returning token and delay its later exits. A parked token is queued as waiting (section
Slot control), so each of its later exits comes as many edges later as it waits. The result word of an exit, superseded or not,
is taken at edge e + 8 when the result link is idle (r_ready high and no other word waiting), and
r_valid is first high at that edge. This gives the 52 cycles of a one-pass quote, 44 + 8.

For example, an older quote taken at a0 converges in three passes when it is alone. Its exits are at
a0 + 44, a0 + 68 and a0 + 92, and its result is taken at a0 + 100.

==================== ======================================================================
Newer quote taken    Older quote's result
==================== ======================================================================
a0 + 1 to a0 + 42    superseded at the first exit, pass count 1, taken at a0 + 52
a0 + 43 to a0 + 66   superseded at the second exit, pass count 2, taken at a0 + 76
a0 + 67 to a0 + 90   superseded at the third exit, pass count 3, taken at a0 + 100
a0 + 91 and later    its converged result, taken at a0 + 100
==================== ======================================================================

The final revision must give the base revision's result word for every quote that it does not
supersede. Its timing can differ, because a superseded quote leaves the loop early and frees the loop
head for the quotes that wait.
