..
   ============================================================
   2026-12-25-release-run.rst
   One make signoff under the release bars
   ============================================================

=======================================
One make signoff under the release bars
=======================================

1 Run
=====

``make signoff SIGNOFF_FLAGS=--release`` was started at 08:40 in a clean
clone of 8f65b15 whose build folder was empty. ``make layouts`` built both
revisions of both levels to GDS in 14 min. The base slice's run then started
at 08:54, beside the own checks that read only the layouts, and the stepping
B slice's 36 min later with four jobs, as the Makefile orders them. Each top
started when its slice had passed. The used memory of the machine, sampled
every 20 s, peaked at 42.5 GB at 09:50, while both slices ran. The runs are
listed in the following table.

==============  ==  ===============  ====================================================
Run             -j  Time             Verdict
==============  ==  ===============  ====================================================
tce_slice       7   08:54 to 10:40   SIGNOFF PASS under the release bars, 28 passed
tce_slice-b     4   09:30 to 11:52   SIGNOFF PASS under the release bars, 29 passed
tce_top         7   10:40 to 13:05   SIGNOFF PASS under the release bars, 29 passed,
                                     levels among them
tce_top-b       7   11:52 to 14:01   SIGNOFF PASS under the release bars, 30 passed
==============  ==  ===============  ====================================================

``make signoff`` printed a wall time of 327 min and exit 1. The own checks
that read the runs took 6 min after the stepping B top. The exit comes from
the clock check alone (section 3).

A sign-off run of part of the checks of the top of 2c96cda (run record
Routed flavour step of the top's leaf clock buffers) ran beside it from
10:40 to 10:56 in another clone. The kernel ended one of that run's tools
when the machine reached 46.3 GB at 10:49, having been set to take that run
first. The release run lost nothing.

2 Figures
=========

The figures of the four runs are listed in the following table, which
``scripts/release_table.py`` wrote from their reports, with the SLVT shares
of ``2026-12-25-release-slvt.txt`` from the release run's own checks of the
final netlists.

.. include:: 2026-12-25-release-table.rst

3 Own checks
============

The own checks of the release run are listed in the following table.

=====================================  =====================================
Check                                  Result
=====================================  =====================================
Scan shift, both revisions             every chain passes (8 slice and 36
                                       top chains)
Floorplan targets, placed and final    pass
Proofs of the laid-out slice and top   EQUIVALENT; their faults are refused
Stepping B synthesis proof             EQUIVALENT; its fault is refused
SLVT share of the final netlists       10.9% at every level and revision
Flat timing, both revisions            +21.9 ps setup at SS, +8.8 ps hold at
                                       FF, in both revisions; the fault at
                                       600 ps fails as it must
Clock report, both revisions           FAIL at SS in both revisions: top
                                       tree spread 44.9 ps against 40 ps;
                                       34.4 and 31.7 ps at TT and FF pass
=====================================  =====================================

4 Hand-off
==========

``make handoff`` ran on the release run's build from 14:02 to 14:05
(193 s). It wrote the views of both levels and revisions, 11 files a level
and 1.2 GB a revision, and ``MANIFEST.json``. Every LEF check passes, and so
do both slices' Liberty checks. Each top's Liberty check fails two items on
``pclk``: sign-off's TT and FF means (97.1 and 78.1 ps) lie nearer the next
slower view, because the views have no driving cell and the port's driver
adds 10 to 24 ps before the BUFx24 root. The rule therefore exits with 2.
``clk`` lies within 5 ps of its views.
