LAIWU-IVE design review
=======================

The plan was reviewed from the requirements and the plan alone, by working concrete cases through it and
recomputing its budgets. Rows R1 to R10 are the faults found there. Rows R11 to R16 are later failing cases
that also held for the plan. Rows S1 to S8 come from reading the plan of release 1.1 (spare cells, decap,
the monitor's corridor, scan enable and a one-call release) against the released flow, its run records and
the sign-off command's documentation. Every fix is part of the specification. The test column names testbench runs by
their plusargs and flow runs by their stage.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - ID
     - Severity
     - Failing case
     - Fix, or the reason for none
     - Test or run
   * - R1
     - serious
     - A core reset alone arrives while a ring write to a loop table waits for its bubble. The core's
       acknowledge toggle resets to 0, the ring side sees request equal to acknowledge and reports the
       lost write as done. After a ring reset alone with an odd number of finished accesses, the core
       sees a request that was never made and writes word 0 of CTX0 from a cleared bus.
     - Each half of the handshake is reset by its own reset and by a synchronized copy of the other
       domain's reset. An access open at either reset ends as dropped and is never performed. Both
       resets last at least 3 ring_clk periods.
     - ``+test=reset_core``, ``+test=reset_ring``, ``+test=reset_both`` (each reset alone in mid-handshake, in each cycle of a transfer between the
       clocks, both together, an access in the first cycle after each reset), ``+test=ring``. No table
       word may change without a reported done.
   * - R2
     - serious
     - A forward update that closely follows a quote reads RCPI in the same cycle as that quote's
       initial guess. The quote's bracket then uses 1/F of another forward, or FWD stores a wrong 1/F
       and every later quote on that forward converges to a wrong σ. A ring access placed in a link
       hold meets an update in FWD or RCPI the same way.
     - Every link message and every ring access to an intake memory travels down the intake pipeline,
       and each intake memory is used at one fixed stage. A forward update holds the link until its FWD
       write. The specification states the forward-update rate at which the throughput target holds.
     - ``+test=forward`` (updates at every offset from 0 to 24 cycles after a quote, ring accesses to
       FWD and RCPI during updates), ``+test=workload`` with updates at the stated rate.
   * - R3
     - serious
     - The stage budget was taken as 960 ps. The scan flop's clock-to-output at SS (about 126 ps with
       derate), its setup (32 ps) and clock OCV (about 15 ps) leave about 860 ps, and every one-cycle
       stage was sized on the larger figure.
     - The stages, the decision stage and the slot file's read are sized on 860 ps.
     - First placement (timing at SS with scan flops, clock gates, OCV and uncertainty, the decision
       stage's path reported), sign-off timing of runs base-r3, base-r4 and base-r6 at SS, TT and FF in both modes (setup met in base-r4,
       missed by 5.6 ps on one endpoint in base-r6 without the timing ECO stage),
       ``+test=latency``.
   * - R4
     - serious
     - In the final revision a same-cycle supersede match puts the 48-way compare and the pick of the
       exiting slot's flag into the decision stage, about 1,120 ps of cells before wire against a
       1,111 ps period.
     - The match is registered in the slot's flag, and the decision stage reads one registered bit
       picked a cycle early. The specification states the window in which an older token leaves before
       it is judged.
     - Final-revision bench ``+test=supersede`` (designs/final.json): a newer quote at every offset from
       +1 to +104 around a three-pass quote's exits and at ±4 offsets around each window edge of a
       five-pass quote, each result checked against the window in the specification, section Final
       revision; every traffic test with ``+revision=final`` compares each result that is not superseded
       with the base's word. A phase of the same test parks the older token with a ring access to a loop
       table around its exits and checks that the newer quote supersedes it at the delayed exit. The
       limits, reset and table-write runs send repeated quotes on distinct contexts, so that their results
       are compared with the base's word in the final revision too. The test fails on the base revision. Placed timing of the final revision at
       SS: +4.7 ps, the compare and the pick at +438 ps or more (run final-r1). Routed, after the ECO stage, the final
       revision's setup is +8.8 ps at SS and its hold +1.5 ps at FF (run final-r4), and +24.1 ps and +2.2 ps
       on the clock tree stage of commit bea8087 (runs final-r5 and final-r6, the same databases).
   * - R5
     - serious
     - Soft-blocked pin channels 10 um wide, counted as placeable, made the logic rows about 70% dense at
       50% utilization, and rows under 14 um beside a macro get no taps. The sketched north row of
       seven macros with channels needed more than the outline's 190 um.
     - Macros stand in pairs with their pin edges facing a shared pocket of about 20 um, which holds
       each memory's registers, interpolation and hold buffers. Six pairs take about 320 um of the
       north and south edges. If the band does not route, the floorplan changes, not the utilization.
     - First placement (congestion map and layout picture), global route of runs base-r3 and base-r4 (no overflow), the clean detailed routes of runs base-r4 and base-r6
       and the floorplan check (utilization, keep-out, pin sides, macro orientation).
   * - R6
     - minor
     - A synchronous reset does not reach slot-state flops behind a closed clock gate. Slots left in
       loop after a reset in mid-traffic are never freed, and after enough resets q_ready stays low. At
       power-up those flops are unknown and r_valid can be X.
     - No flop behind a clock gate has a reset, and every reader of such a flop is qualified by a flop
       that has one, so a reset needs no open gate.
     - The four-state reset simulation ``scripts/xcheck.py`` (``make own-checks``): Icarus from an unknown
       state with quotes and ring frames in flight, on the RTL and on the routed netlist, after
       power-up and after each reset alone; no control output unknown. ``+test=reset_core``,
       ``+test=reset_ring``, ``+test=reset_both`` (repeated core resets in mid-traffic, then full
       throughput), ``+test=stress``.
   * - R7
     - minor
     - CDFA and CDFB were written by two ring frames about 180 cycles apart. A quote converging in
       between computes N_new(d1) − r N_old(d2) and returns a σ that no table set gives.
     - CDFA and CDFB are one ring target written in one bubble. The interface states what a quote in
       flight during a table write can see.
     - ``+test=table_writes`` (a CDF write during traffic, results checked against the model for the old and
       the new table).
   * - R8
     - minor
     - The estimate of 350 cells a slot was low. The slot's fields need about 214 flops and three
       48-way read ports, about 440 cells, so 48 slots take about 21,000 cells.
     - The size estimate uses 440 cells a slot. SLOTS is set within 40 to 64 to come nearest the
       planned size. If 40 slots still miss it, the planned size is corrected and no function is cut.
     - First synthesis and first placement, with the cell count and the chosen SLOTS recorded.
   * - R9
     - minor
     - An SRAM clock advance of 50 ps built from buffers at SS shrinks to about 28 ps at FF. With the
       55 ps derated hold and 8 ps uncertainty, the SRAM inputs have no hold margin at FF on about
       2,000 pins.
     - The advance is set and checked at FF, and hold buffers on SRAM inputs are counted in the
       estimates.
     - The clock-tree stage (advance at FF and the SRAM input pins' worst hold slack reported, run
       base-r3: advance 5.5 to 47.7 ps, SRAM input hold at least +9.2 ps; runs base-r4 and base-r6: advance -2.8 to 54.6 ps),
       global route, and sign-off timing of runs base-r3, base-r4 and base-r6 at SS, TT and FF. From
       run base-r7 the tree holds each SRAM's advance within 20 to 100 ps at FF and SS (25.1 to 46.2 ps
       at FF). On the routed databases of runs base-r8 and final-r4, ``make report-sram-clocks`` reads
       20.0 to 48.1 ps and 27.0 to 47.1 ps at FF, with SRAM input hold at least +3.1 and +14.6 ps, and
       sign-off passes hold at FF in both.
   * - R10
     - serious
     - Found while applying the fixes. A returning token always took the loop head, so with the loop
       full of unconverged tokens a ring access to a loop table never got its bubble.
     - A returning token waits in its slot when the head is reserved for a bubble.
     - ``+test=table_writes`` (ring writes to each loop table while the loop is full).
   * - R11
     - serious
     - A ring access to FWD collides with a forward update on the FWD port, or is overwritten by the
       update's later write.
     - Ring accesses enter the intake like link messages, and a forward update holds both the link and
       ring accesses until its write. Messages take effect in the order in which they enter.
     - ``+test=forward``, ``+test=ring``.
   * - R12
     - serious
     - A ring write cut by a core reset had already been reported accepted in its own frame, and the
       ring master took it as performed.
     - The outcome register on the ring side, kept through a core reset, reports done or dropped in a
       status or fetch frame.
     - ``+test=reset_core``, ``+test=reset_ring``, ``+test=reset_both``, ``+test=ring``.
   * - R13
     - serious
     - A convergence test on the price difference reports a low-vega quote converged while its
       volatility is still wrong.
     - Convergence is tested on the move of v only.
     - ``+test=limits`` (deep in and out of the money, short expiries), the accuracy run
       ``python3 model/ive_accuracy.py --quotes 2000 --spread 1``.
   * - R14
     - serious
     - After a ring reset, the rest of a cut frame could be decoded as an access.
     - ring_in_valid is high through every frame, a node ignores its input after reset until it has seen
       ring_in_valid low, and a truncated frame is discarded.
     - ``+test=reset_core``, ``+test=reset_ring``, ``+test=reset_both`` (a ring reset in each byte of a frame), ``+test=ring``.
   * - R15
     - minor
     - Found while writing the reference model. A Newton step that rounds to zero at a bracket end sent
       the quote into bisection and on to the pass limit.
     - A zero step keeps v and counts as converged.
     - The accuracy run ``python3 model/ive_accuracy.py --quotes 2000 --spread 1`` (every quote
       converged), ``+test=limits``.
   * - R16
     - serious
     - A reset pin falls a fraction of a period after an edge. The links and the ring node see only the
       synchronized reset, which rises two edges later, so up to three quotes are taken and never
       answered, three result words leave, and ring bytes pass. A write frame whose status byte comes at
       the first low ring_clk edge is posted and performed.
     - Each pin's level gates its ports and posts: rst_n closes q_ready, r_valid and the core's taking of
       a ring access, and ring_rst_n closes ring_out_valid and the node's post. The fall is timed to
       the pin's clock (rst_n 50 ps, ring_rst_n 4 ns). The release stays synchronous.
     - ``+test=reset_edge``, and every bench run and the four-state check judging each edge at which a
       reset pin is low. Sign-off timing of the pins' paths to the ports.
   * - S1
     - serious
     - Spare flops made dont_touch stop the clock tree builder (ODB-0370). Spare flops with their clock
       tied off are unclocked registers, which fail the constraint check and spoil every mean of the
       flops' clock arrival that the tree stage and the SRAM clock report take.
     - Spare gates are dont_touch. Spare flops are on the clock tree from placement on, not dont_touch,
       with D, SI and SE tied low, so a later change rewires only D and QN.
     - Tree stage and sign-off with the spares in, and the spare flops' clock power stated in the
       specification.
   * - S2
     - serious
     - Spare scan flops created before stitching join the chains, and the stitch's removal of dead
       drivers deletes every unloaded spare buffer and tie cell. Created after stitching, they make the
       chain reorder after the tree stop ("chains hold N flops of M") and the floorplan check's chain
       count fail.
     - Spares carry the prefix ``spare_`` and are created after stitching. The chain reorder, the chain
       count of the floorplan check and the flops' mean clock arrival skip the prefix. Spare flops are
       on no chain.
     - Placement and tree stages with spares, ``scripts/scan_shift.py`` and the floorplan check on the
       routed database.
   * - S3
     - serious
     - An abstract opened only at the keep-out still leaves the monitor's pins unreachable. The block's
       M1 to M4 obstructions surround the hole, and its M5 to M7 wires and straps cover it. The kit's
       technology file has no overlap layer, so the monitor always overlaps the block's rectangular
       outline.
     - A corridor from the keep-out to the south edge is held free of the block's wires on M5 by a
       routing blockage. The abstract opens the keep-out on M1 to M4 and the corridor on M5 only. The integration notes say that the monitor overlaps the outline by design and where its
       supply comes from.
     - ``scripts/check_abstract.py`` and its self-test, and the floorplan check's wire search of the
       corridor on the routed database.
   * - S4
     - serious
     - The router holds up to 45 GB and the final revision's ECO stage 44.5 GB of the machine's 47 GB.
       Only the route, the ECO stage and the sign-off run took the router's lock, so the other
       revision's finishing, GDS, hand-off sessions and Liberty check still ran beside them, and decap
       adds to what the router holds. The kernel stopped an ECO stage twice this way in run base-r10.
     - ``make signoff`` takes both revisions to global route side by side, then routes and repairs each
       in turn, and runs the rest of both side by side with every heavy step under the router's lock.
       Each stage prints the peak memory of its largest process.
     - One revision with spares and decap routed alone first, with its peak recorded, then the one-call
       ``make signoff`` from a fresh clone.
   * - S5
     - serious
     - Decap placed in every free site before routing leaves the timing ECO stage no room. The stage
       locks every unchanged cell, so new hold buffers and upsized cells can't be legalized near their
       nets.
     - Decap takes the middle half of each gap between cells, and the ECO stage removes the decap
       within 1 um of each new or resized cell, in its row and the rows next to it, before it
       legalizes, and reports the count.
     - ECO stage of both revisions with decap, with the removed count.
   * - S6
     - minor
     - The library has no MUX2.
     - Spare AO22 cells with a spare inverter stand in.
     - The spare mix in the specification.
   * - S7
     - minor
     - The DECAP cells have no Liberty view, so sign-off's power and drop don't see them.
     - Their capacitance and leakage are estimates from the kit's cell netlists and transistor models,
       with the source stated.
     - The specification.
   * - S8
     - minor
     - A scan-enable report at SS only misses the tester's hold side.
     - The report gives scan_en's latest arrival at SS and its earliest at FF at every SE and clock-gate
       test-enable pin. The integration notes keep the shift mode's 4 ns budget and say that it is not
       timed.
     - ``scripts/report_scan_enable.tcl`` on the routed database.
