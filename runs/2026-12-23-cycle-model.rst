..
   ============================================================
   2026-12-23-cycle-model.rst
   Cycle model runs that set the allocation
   ============================================================

===========================================
Cycle model: bank allocation and lane count
===========================================

1 Runs
======

The cycle model (``model/tce_cycle_model.sv``) runs one slice's lane models,
its bank allocation and the bank access pipeline on the workload of the
specification, section 8.2: 28 resident lists of 256 IDs drawn from a pool of
1,024 IDs, at least 24 tasks per lane, every result checked against a direct
intersection. The figure is the IDs consumed per lane and cycle over the
cycles in which every lane holds a task. It is made by
``scripts/run_lane_bench.sh --cycle-model``.

2 First allocation
==================

In the first allocation each lane offered one bank per cycle, chosen from
eight prefetch slots per list by a rotating phase, and each bank arbiter
chose among the lanes that offered to it. The figures are listed in the
following table (seeds 1 to 4).

======  ============  =================================================
LANES   Figure        Seen
======  ============  =================================================
8       2.64 to 2.67  requests in 97.5% of lane-cycles, grants in 67.9%
4       3.13 to 3.17  spreading the phases gave 3.46
======  ============  =================================================

At eight lanes the lane fired in 65% of its cycles. It waited 20.1% of them
for a head word that had not been granted and 11.7% for a word in flight. Each
grant carried 3.93 IDs and task switches cost 3.2%, so wasted words were not
the cause. About 30% of the offers met another lane on the same bank.

3 Second allocation
===================

Each lane now offers every bank that it wants, each bank proposes one lane,
and each lane accepts one proposal, with 16 slots per list so that a lane
wants most banks in most cycles. Trials of this allocation in scratch copies
of the model gave the figures in the following table.

==================================  =======  =======  =======
Allocation                          LANES 8  LANES 6  LANES 4
==================================  =======  =======  =======
two iterations, 8 slots per list    3.42     3.62     3.74
two iterations, 16 slots per list   3.83     3.85     3.88
one iteration, 16 slots per list    3.73     --       3.85
==================================  =======  =======  =======

One iteration with 16 slots was chosen, because a second iteration would not
fit the allocation into one cycle at 851 ps. Its figures with the final
rules of the specification, section 4.5, are listed in the following table.

======  =========================  =====
LANES   Seeds 1 / 2 / 3 / 4        Mean
======  =========================  =====
6       3.81 / 3.82 / 3.77 / 3.82  3.81
8       3.74 / 3.77 / 3.72 / 3.79  3.75
4       3.82 / 3.81 / 3.79 / 3.87  3.82
======  =========================  =====

At six lanes 0.973 grants are made per lane-cycle and 73% of the bank cycles
are used. The figure barely moves with the lane count, so the count was set
by size. With 16 slots a lane synthesizes to about 14,600 cells, and the
slice's first synthesis gives the counts in the following table.

======  ========  =================  ============
LANES   Cells     Area (um2, macros  SLVT share
                  included)
======  ========  =================  ============
4       75,329    24,072             14.4%
5       90,354    26,760             15.9%
6       108,875   (not recorded)     (not recorded)
======  ========  =================  ============

``LANES`` was set to 4, nearest the planned 74,000 cells. The six-lane count
comes from a hierarchical trial synthesis; the others from the project's
synthesis script.

4 Not covered
=============

The model has no refill or probe traffic, since the lists are resident and
the workload does not gallop. Its lanes are the lane model, which the lane
bench holds to the RTL cycle by cycle.
