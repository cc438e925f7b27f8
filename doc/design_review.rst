..
   ============================================================
   design_review.rst
   Findings of the plan reviews and their cover
   ============================================================

=========================
Bushbuck-TCE Plan Review
=========================

1 Result
========

The plan was reviewed twice against the requirements by reading alone. The
first review worked concrete cases through the plan for ordinary operation,
limits, errors and mode changes, and recomputed its budgets. The second took
the reset, fill and count-store cases below. Each finding is listed in the
following table with the failing case, its severity, the fix now in the
specification, and the test or run that covers it. The status says whether
that test exists and passes on the design of release 1.0.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 17 10

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
     - Status
   * - R1
     - Eight lanes that each request only their next word reach 5.25 banks
       per cycle, about 2.75 IDs per lane-cycle against a goal of 3.6.
     - high
     - Sixteen prefetch slots per list, two per bank, an offer for every
       wanted bank, banks that propose and lanes that accept one proposal,
       and next-task lookahead (specification, sections 4.5 to 4.7). A first
       fix with one offer per lane and eight slots reached only 2.67.
     - cycle model (3.82 at four lanes); bench ``test=workload`` (3.965)
     - covered
   * - R2
     - Triangle {100, 9000, 9001}: rejecting tasks with an endpoint outside
       the window drains vertex 100 as 0 in every pass.
     - high
     - Each endpoint inside the window is updated, the other is dropped and
       counted; only a task with no endpoint inside is rejected.
     - bench ``test=counts``
     - covered
   * - R3
     - The platform's macro models OR a write into the old word, so a row
       written 1 then 2 reads 3.
     - high
     - The project's own macro models with a plain write, named as the
       macros' models; read data used only in the cycle after the access.
     - bench ``test=counts``
     - covered
   * - R4
     - B = {7, 20, 41} at offsets 5 to 7 shares word 1 with ID 30 of another
       list; A = {9, 20, 30, 41} counts 3 instead of 2 if only trailing IDs
       are masked.
     - high
     - IDs below the start offset in the first word are masked as well as
       those past the end, in windows and probes.
     - lane bench; bench ``test=workload``
     - covered
   * - R5
     - A core reset after 4 of 16 beats: the 12 owed beats are written into
       the next fill's slice after release.
     - high
     - The owed-beat count is kept through a core reset and cleared only at
       power-on; owed beats are discarded and no AR is issued until it is
       zero.
     - bench ``test=reset_core``
     - covered
   * - R6
     - A core reset with 7 tasks queued leaves the gated pointers unchanged,
       and the queue sends stale tasks after release.
     - high
     - The clock gate of every register that takes a reset opens while its
       domain's reset is asserted.
     - four-state reset check; bench ``test=reset_core``
     - covered
   * - R7
     - From a random power-up state ``axi_arvalid`` may be 1 at the first
       edge; a task taken as ``rst_n`` falls is dropped.
     - high
     - Handshake outputs are ANDed with the register behind their reset
       synchronizer, so they fall at a clock edge and a transfer taken at that
       edge is taken on both sides.
     - bench ``test=reset_both``, ``test=reset_core`` and ``test=apb``, with
       a task and a count taken at the first edge after ``rst_n`` falls
     - covered
   * - R8
     - Single-port queue macros move 0.5 tasks per cycle when written and
       read together, and the workload was undefined.
     - medium
     - Queue rates and the bypass are stated (section 5.2); the workload is
       fixed (section 8.2).
     - bench ``test=workload``
     - covered
   * - R9
     - A count with two flipped bits is updated and written back with fresh
       check bits, and drains clean.
     - medium
     - A double error is written back as the poison codeword, never
       forwarded, recorded, and drained as all ones.
     - bench ``test=counts``
     - covered
   * - R10
     - Start 8,100 with length 200 wraps the word address, and a descriptor
       with bit 30 set is accepted.
     - medium
     - Start plus length above 8,192 and non-zero bits 31:28 are rejected,
       each with its own counter.
     - bench ``test=workload``, ``test=apb``
     - covered
   * - R11
     - The plan's 62% of free area reads 69% as the tools count it.
     - medium
     - Utilization is counted as the tools count it (cells, taps and macros
       over the core), and the outlines are derived again.
     - floorplan check of the placed slice
     - covered
   * - R12
     - The top's M9 mesh with bumps 50 um apart drops 2.4 to 5.1% against a
       2% share.
     - medium
     - 0.5% for the slice fed where the top's M7 straps cross its pins, 2.5%
       for the top, bumps about 40 um apart per rail.
     - sign-off ``ir`` at both levels: 0.40% in the slice (8d9d5ee), 2.00%
       at the top (807cb1d)
     - covered
   * - R13
     - Only M6 crosses the keep-out east to west, 625 tracks against about
       880 signals.
     - medium
     - The fill bus on M6 above the keep-out, one broadcast task bus, the
       east slices' results merged east of it, no slice pins or top M6 straps
       beside or across it.
     - top global and detailed routing with the hardened slices: 14 tracks
       over adjusted capacity and none short of real tracks at global route,
       router DRC 0 in the whole sign-off run of 807cb1d
     - covered
   * - S1
     - The router retires an R beat that the fill unit saw refused, because
       ``axi_rready`` fell asynchronously with ``rst_n`` 200 ps before an
       edge; the owed count is then one too high, and no AR is ever issued
       again.
     - high
     - The AXI channel state is reset only at power-on and keeps running
       through a core reset alone, so both sides see every handshake at a
       clock edge; a pending ``axi_arvalid`` is held until ``axi_arready``.
     - bench ``test=reset_core``
     - covered
   * - S2
     - A task that gallops on a list just filled can probe the bank before
       the list's last word, still queued behind probes, is written.
     - high
     - A fill is complete only when the slice has acknowledged every beat as
       written; tasks on a list wait for that, and a region is refilled only
       when idle (section 3.7).
     - bench ``test=workload`` (refill under probes)
     - covered
   * - S3
     - The count banks power up random, so most vertices are poisoned at
       their first update, and a core reset in mid-pass leaves partial
       totals.
     - medium
     - After every core reset the accumulator writes the zero codeword to all
       rows before ``task_ready`` rises; the macro models start random.
     - bench ``test=reset_both``, ``test=reset_core``, ``test=counts``
     - covered
