..
   ============================================================
   2026-12-24-lane-timing-tests.rst
   Lane timing tests and the constraint audit time-out
   ============================================================

=============================================
Lane timing tests and constraint audit time
=============================================

1 Slice whole run on a rebuilt layout
=====================================

Both levels were rebuilt from commit 21a312a on an empty build folder, and
the slice was signed off in full on that layout with sign-off 1.6d. Every
figure of the layout equals that of the run on commit 1a0d811: setup
+22.0 ps at SS, hold +8.7 ps at FF, shift setup +7.51 ns, die
266.382 x 169.560 um, 65.1% utilization, drop 0.396% on VDD, and no router or
deck DRC marker. The verdict was FAIL for two reasons. The mutant check was
still open at 20 of 30. The constraint audit, which feeds the sdc,
exceptions, constrained and clocks checks, also stopped at its time-out:

::

   ERROR sdc          0 of 1 items passed, 5709 s
           error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out)

The audit runs on one thread for each mode and searches the paths from every
port and register. At 76,000 cells it needs more than the default hour.
With ``patience = 8`` in both sign-off configurations, the four checks
passed when run alone on the same layouts, as listed in the following table.

=======  ==========================================  ============  ========
Level    Checks                                      Time          Commit
=======  ==========================================  ============  ========
slice    sdc, exceptions, constrained, clocks: PASS  5,340 s       561bb19
top      sdc, exceptions, constrained, clocks: PASS  2,450 s       561bb19
=======  ==========================================  ============  ========

The audit counted about 114,900 timed endpoints in the slice, and 34,825 in
the top with 1,954 endpoints under its ten exceptions.

2 Lane timing at the ports
==========================

The slice survivors changed only when a lane gets a bank, how a galloping
probe steps, or which buffered word is offered. The counts stay right, so no
run saw them. The lanes run now sends bursts of tasks through every slice:
searches whose probes meet on bank 1 and then on bank 0, buffer slots that go
stale and are refilled, and a task that lane 3 takes ahead while a two-word
task runs. The bench runs four reference lane models (the cycle-exact lane
model of the specification) with a bank allocation of one slice on the same
lists, and the performance counters (PERF_CYCLES and PERF_IDS) must equal
the reference figures at one lane phase that all bursts agree on.

The results are listed in the following table. The figures after the change
come from sign-off's bench, coverage and mutant checks at both levels and its
gatesim check of the slice, all on the bench of commit dd2b140. The figures
before come from the whole slice run of section 1 (commit 21a312a) and, for
the top, from commit 2feec0d, with the same bench.

==============================  ======================  ======================
Check                           Before                  After (dd2b140)
==============================  ======================  ======================
Slice mutants, all              20 of 30 (66.7%)        26 of 30 (86.7%)
Slice mutants, control          18 of 20                19 of 20
Top mutants, all                26 of 30                27 of 30
Top mutants, control            19 of 20                19 of 20
Slice coverage                  PASS                    PASS
Slice gate-level runs           PASS                    PASS, 12 of 12
Bench time, all runs            49.9 s                  64.6 s
==============================  ======================  ======================

3 Open
======

Four slice mutants survive, and they are listed as weaknesses of the bench.
The reasons given were found by reasoning on the RTL and were not proved.

- A buffer slot's clock gate with its clock inverted. The slot then loads at
  the falling edge of its own write cycle with the same return word, and a
  slot being written is pending, so nothing reads it in that half cycle.
- The reset term of a slot's clock gate enable stuck at 0, in the all draw
  and the control draw. A slot is read only after a return word has made it
  full, and the value kept through reset could show only through a window
  left valid after reset.
- The reset term of the task word's clock gate enable inverted. The word is
  read only while its registered valid is set, and both enables load it then.
- The first ID of list A inverted in an offer's pick of lane 1. It changes
  which candidate is offered for one cycle after a bank 7 grant, and only a
  second bank 7 grant to lane 1 in the next cycle would show it. No burst
  that moves the counters was found.

The catches of three mutants depend on the exact order and cycle of the new
steps after their core reset: with the bursts in another order, the stale
slot mutant escaped. The reference slice takes two timings that the
specification does not give: a waiting task goes to the lowest free lane in
the cycle it arrives, and results are taken within a few cycles. Both held in
every burst.

The bench now takes 64.6 s in all as sign-off measures it with four runs
side by side (49.9 s before), over the 40 s that the bench is given, which
makes the gate-level and mutant checks slower. Run one at a time on a lightly
loaded machine, the runs took about 49 s against 45.5 s before.

The whole slice run has not been repeated with the new bench and the longer
audit time-out, so the top's levels check stays open.
