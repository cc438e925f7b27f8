..
   ============================================================
   2026-12-26-top-mends-signoff.rst
   Sign-off of the top with its three mends
   ============================================================

========================================
Sign-off of the top with its three mends
========================================

1 Cause and fix
===============

Three defects of the top's own logic were seen at the engine's ports. A
``FILL_CTRL.GO`` whose first beat plus beats reached 1,024 wrapped below 512
in the fill unit's 10-bit sum and was accepted, so the fill asked for up to
1,023 beats and wrote over the slice's other lists. The read data register
of ``tce_regs`` has no reset, and its clock gate opened in every cycle of a
core reset, so an APB read acknowledged just before the reset returned the
reset state's value with PSLVERR low. The APB slave's captured access had
the same cause in the other direction during an APB reset. ``tce_top`` had a
``LANES`` parameter that fed only ``ID``, while the slices kept their own
default.

The sum is now taken in 11 bits (e3063ba). The two gates open on their load
alone, and the four-state reset check fails if either opens in reset; it
failed so on the RTL of 1c014a8. A first change passed ``LANES`` to the
slices as a parameter override (e3063ba). The whole sign-off run of the
slice started on a435591 refused it within 8 minutes:

::

    FAIL  design       13 of 14 items passed
            fail bench/parameters: 4 overrides of the design's parameters
    ERROR mutants      the bench does not build: Parameter not found: 'LANES'

A hardened slice is instantiated with no parameter override, and its netlist
has no parameter. The run was stopped, and since 9decd0c both levels take
their lanes from the macro ``TCE_LANES`` (4 if undefined). With the default,
the macro leaves both synthesis netlists as they were with the parameter
(e3063ba), and the slice netlist equals that of 1c014a8.
The tests of f15ec43 and ``make lanes-id`` fail on the RTL of 1c014a8 and
pass on 9decd0c (commit messages). The top was laid out anew from the
mended RTL, with no ECO of the routed top.

2 Run
=====

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_STAGGER=24`` was started at
01:48 in a clean clone of 9decd0c whose build folder was empty. The layouts
took 9 min. The stepping B slice started 24 min after the base slice, in
place of 36, with four jobs. The used memory, sampled every 20 s, peaked at
39.9 GB at 02:50. The runs are listed in the following table.

==============  ==  ===============  ==========================================
Run             -j  Time             Verdict
==============  ==  ===============  ==========================================
tce_slice       7   01:56 to 02:46   SIGNOFF PASS, 27 passed
tce_slice-b     4   02:20 to 03:35   SIGNOFF PASS, 28 passed
tce_top         7   02:46 to 04:05   SIGNOFF PASS, 28 passed, levels among them
tce_top-b       7   03:35 to 05:00   SIGNOFF PASS, 29 passed, frozen and levels
                                     among them
==============  ==  ===============  ==========================================

``make signoff`` printed a wall time of 197 min and exit 1, 130 min less
than the release run of 8f65b15. The own checks that read the runs took 6 min
after the stepping B top. The exit comes from two own checks (section 4).
The base routing checks of the final layouts (``routed-slice``,
``routed-top``, ``routed-cells`` and ``check-routed-faults``) did not run
inside it, because they follow the failed fault of the top proof in their
rule, and were run by hand on the same build at 03:16. They pass, and every
kept fault is refused.

3 Figures
=========

The figures of the four runs are listed in the following table, which
``scripts/release_table.py`` wrote from their reports, with the SLVT shares
of ``2026-12-26-top-mends-slvt.txt`` from the run's own checks of the final
netlists. The top's figures against those of the release run of 8f65b15 are
listed in the second table.

.. include:: 2026-12-26-top-mends-table.rst

=============================  ====================  ====================
Top figure                     8f65b15 (release)     9decd0c
=============================  ====================  ====================
Setup WNS (SS)                 +52.3 ps              +40.7 ps
Hold (FF, SS)                  +8.1 ps, +13.0 ps     +7.4 ps, +24.9 ps
Clock insertion, skew (SS)     538 ps, 42 ps         563 ps, 35 ps
``pclk`` mean arrival (SS)     130.9 ps              112.0 ps
Own tree spread (SS, TT, FF)   44.9, 34.4, 31.7 ps   44.5, 42.0, 42.0 ps
Power                          343.8 mW              344.8 mW
Mutants (all, control)         29 of 30, 19 of 20    29 of 30, 19 of 20
=============================  ====================  ====================

The slices' layouts are those of 8f65b15. Their mutant draw changed with the
top's RTL: 26 of 30 are caught, against 27, because mutant 27 (the ended
task's test in ``tce_lane_buffer``, ``!owner_next[s]`` inverted) survives.
The test added in 2d5c7b7 fails with that mutant in one slice or in all four
and passes without it, and the slice's mutant check in a rehearsal of CI on
ed8b442 caught 27 of 30, mutant 27 among them.

4 Own checks and misses
=======================

The own checks of the run are listed in the following table.

=====================================  =====================================
Check                                  Result
=====================================  =====================================
Scan shift, both revisions             every chain passes (8 slice and 36
                                       top chains)
Floorplan targets, placed and final    pass, both revisions
Proofs of the laid-out slice and top   EQUIVALENT
Stepping B synthesis proof             EQUIVALENT; its fault is refused
Fault of the top proof                 FAIL: no answer (exit 2 after 7
                                       min), where it must be refused
SLVT share of the final netlists       10.9% slice, 10.8% top with its
                                       slices, both revisions
Routing checks of the final layouts    pass, both revisions
Flat timing, both revisions            +21.9 ps setup at SS, +7.3 ps hold
                                       at FF; the fault at 600 ps fails
                                       as it must
Clock report                           FAIL: top tree spread 44.5 ps at
                                       SS, 42.0 ps at TT and FF, against
                                       40 ps (44.3 and 41.9 ps in stepping
                                       B); level difference 16.4 ps
=====================================  =====================================

The top proof's fault turns the netlist's first AND2x2 into an OR. On this
netlist that gate lies behind ``u_spine_trunk.result_data_out[135]`` on the
way to the count banks, and the checker found no relation between the
registers within its budget, so the fault was neither refused nor passed.
The same job with both resets named and held for 10 cycles also ended with
no answer after 1,270 s. The fault is kept, and the check stays failed.

The flow's leaf flavour step judged the spread on its own extraction at
34.3 ps. Sign-off's extraction gives the SRAM clock pins their earliest
arrival at 578.7 ps and the registers their latest at 623.2 ps at SS, so
the step's target of 35 ps left no room for the difference between the two
extractions (3.4 ps on the layout of 2c96cda, 10.2 ps here).

5 Hand-off
==========

``make handoff THREADS=3`` ran on the run's build from 05:06 to 05:10. It
wrote the views of both levels and revisions (1.2 GB a revision) and
``MANIFEST.json``. Every LEF check passes, and so do both slices' Liberty
checks. Each top's Liberty check still fails two ``pclk`` items, so the rule
exits with 2. The BUFx4 root lowered sign-off's ``pclk`` means to 112.0,
79.4 and 61.5 ps at SS, TT and FF, and the views to 78.9 to 91.6, 59.3 to
68.0 and 48.1 to 54.5 ps, so the TT and FF means still lie nearer the next
slower view, 15.8 and 10.2 ps above their own views' midpoints. ``clk`` lies within 22 ps of its
views' midpoints, inside the check's 25 ps.
