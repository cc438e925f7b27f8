..
   ============================================================
   2026-12-24-signoff-pass.rst
   Whole sign-off runs of the base and the stepping B ECO
   ============================================================

=====================================================
Whole sign-off runs of the base and of stepping B
=====================================================

1 Slice, base
=============

The whole run of the slice was made with sign-off 1.6d on commit 8d9d5ee
(``signoff run signoff/tce_slice.toml -j 8 --record``), on the layout that was
rebuilt from commit 21a312a; the slice's RTL, constraints and flow have not
changed since. It took 6,390 s, most of it in the constraint audit (6,380 s,
one thread a mode). The verdict was:

::

   SIGNOFF PASS tce_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Frozen, rebuilt, levels and faults have nothing to judge at this level, the
kit has no antenna rules, and the record check wrote its figures instead of
comparing them. The notes that the run printed, and what they leave out, are:

- rtl: 4 of 85,217 compare points (``g_lane[2].u_lane.count[1]``,
  ``g_lane[2].u_lane.result_data[65]``, ``g_lane[3].u_lane.count[1]`` and one
  more) rest on 20,000 random cycles, not on a proof. The own proof of the
  laid-out netlist against the RTL (``make equivalence-slice-final``), which
  has no such gap, passed in CI on the same layout (clean clone of 22f5a1e).
- drc: the deck ran on 92 of the die's 459 windows, which sign-off draws; the
  61,765 stock-class markers of the kit's deck are not judged.
- lvs: ASAP7 has no LVS deck, so the GDS's metal and vias were traced to the
  cells' pins and no device was extracted.
- power and ir: the SRAM's power is only what its Liberty and
  ``power.macro_mw`` give, so power and drop are estimates; activity comes
  from a run without cell delays, so glitch power is left out.
- bench: the six bench runs took 74 s in all, over the 40 s that
  ``designs/tce_slice.json`` allows for a quick gate simulation and mutant
  run; it is a note, not a failure.

The figures of the run are given in the following table.

===================================  =========================================
Figure                               Value
===================================  =========================================
Setup slack, func (SS, TT, FF)       +21.98, +259.6, +356.4 ps
Hold slack, func (SS, TT, FF)        +26.3, +16.4, +8.7 ps
Setup slack, shift (SS)              +7,507.6 ps
Clock latency and skew (SS)          282 ps, 54 ps; clock slew 43.6 ps
Die, core                            266.382 x 169.560 um (45,168 um2),
                                     43,303 um2
Utilization, placed cells            65.1%, 89,852 (76,088 synthesized)
Router violations, deck DRC          0, 0
Static IR drop                       0.396% (2.77 mV), bar 0.5%
Power                                74.05 mW, 67.4 mW of it in the banks
Coverage                             100% lines, 100% branches
Mutants (all, control)               26 of 30 (86.7%), 19 of 20 (95%)
Timed endpoints, exceptions          114,872, 2 (0 endpoints excepted)
===================================  =========================================

The surviving mutants are those listed with their reasons in Lane timing
tests and constraint audit time, section 2: 0, 8, 18 and 25 of all mutants
and 96 of the control mutants.

2 Top, base
===========

The whole run of the top was made with sign-off 1.6d on commit 807cb1d
(``signoff run signoff/tce_top.toml -j 8 --record``), after the slice's run
of section 1, on the top's layout rebuilt from commit 21a312a with the views
of that slice. A first start of the run on commit 5d50841 was stopped after
21 minutes: sign-off reads ``signoff/pending`` when a run starts, and the
``tce_top:levels`` row, which the slice's pass had made stale, would have
failed the levels check. Commit 807cb1d removed the row, and the run took
about 8,100 s, most of it in the deck DRC (7,835 s), beside the stepping B
slice's run. The verdict was:

::

   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS tce_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The notes follow those of the slice: the deck ran on 563 of the die's 2,814
windows and its 405,531 stock-class markers are not judged; the slices and
the SRAMs were traced to their LEF pins, not checked inside; the top is timed
by the slice's Liberty views as given, not flat (the flat check of commit
9c4b02e stands for that); the SRAMs' power and the drop are estimates. The
figures of the run are given in the following table.

===================================  =========================================
Figure                               Value
===================================  =========================================
Setup slack, func (SS)               +14.8 ps
Hold slack, func (FF, SS)            +4.3 ps, +6.5 ps
Setup slack, shift (SS)              +4,476 ps
Clock latency and skew (SS)          766 ps, 40 ps; clock slew 46.2 ps
Die, core                            661.770 x 413.640 um (273,735 um2),
                                     269,107 um2
Utilization, placed cells            74.7%, 34,289 top cells (322,098 at all
                                     levels)
Router violations, deck DRC          0, 0
Static IR drop                       2.00% at most, bar 2.5%
Power                                343.7 mW
Coverage                             100% lines, 99.75% branches
Mutants (all, control)               27 of 30 (90%), 19 of 20 (95%)
Timed endpoints, exceptions          34,825, 10 (1,954 endpoints excepted)
===================================  =========================================

The top's surviving mutants in this draw are 0 (``rtl/tce_lane.sv:313``,
``|list_remaining[10:4]`` stuck at 1 in ``list_far``), 10 (the fill error
counter's clear term stuck at 1 in its clock gate enable), 17
(``fill_valid_pin`` stuck at 0 in the slice's ``fill_idle``) and 104 of the
control mutants (``~short_head_full`` stuck at 0 in ``window_drop``). They
have not been given tests yet; each is listed as a weakness.

3 Stepping B, slice
===================

The ECO is described in Stepping B, section 4 (the README of
``eco/stepping_b``). It was built on
commit f4bcb08 from the base layout of section 1, and the whole run of the
stepping B slice was made with sign-off 1.6d on that commit
(``signoff run signoff/tce_slice_b.toml -j 4 --record``), beside the top's
run. It took about 8,460 s. The verdict was:

::

   PASS  frozen       5 of 5 items passed, 818 s
           note: clock_tree: frozen.except allows 8 changes
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS tce_slice-b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The figures of the run are given in the following table.

===================================  =========================================
Figure                               Value
===================================  =========================================
ECO disturbance (goal at most 300)   89: 37 cells added, 32 resized, 20
                                     moved, 0 removed; 124 nets rerouted
Frozen                               pins, pin order, outline, clock tree
                                     (the 8 new flops listed)
Setup slack, func (SS)               +21.96 ps (base +21.98 ps)
Hold slack, func (FF, SS)            +8.7 ps, +26.4 ps
Setup slack, shift (SS)              +7,505.8 ps
Router violations, deck DRC          0, 0
Static IR drop, power                0.396%, 74.07 mW
Coverage                             100% lines, 100% branches
Mutants (all, control)               26 of 30 (86.7%), 18 of 20 (90%)
Synthesized cells                    76,834 (stepping B RTL)
===================================  =========================================

The surviving mutants are the base's 0, 8, 18, 25 and 96, and control mutant
100: ``~refill_turn`` stuck at 1 in the stepping B probe win, which is the
base's arbitration. The bench's counts and timings do not show it, because
no test yet checks when a waiting refill is granted at the slice's ports;
this is a listed weakness, and the arbiter bench of ``make arb-bench``, which
does check it, runs on the arbiter alone.

4 Stepping B, top
=================

The whole run of the stepping B top was started on commit e306a41
(``signoff run signoff/tce_top_b.toml -j 8 --record``) after the slice's run.
Its frozen check stopped at once:

::

   ERROR frozen       0 of 1 items passed, 21 s
           error run: frozen.start is the final layout itself

because the configuration gave the base top's DEF both as the start and as
the final layout. Commit b0e8a2f gives the stepping B top its own copy of the
DEF that its GDS was streamed from, and ``--only frozen`` then passed 8 of 8
items (ports, netlist, placement, base layers, pins, pin order, outline,
clock tree). By the time this record was written, 47 minutes into the run,
25 checks had passed (among them bench, coverage, gatesim, rtl,
equiv, slack, clocks, sdc, power, ir and lvs); drc, mutants, levels, goals
and record had not ended. The run could not end before this record was
committed, so the stepping B top has no verdict yet: its whole run has to be
made again on commit b0e8a2f or later.
