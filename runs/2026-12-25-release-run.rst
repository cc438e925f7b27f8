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
tce_top-b       7   11:52 to now     26 checks passed at 13:15, DRC under way
==============  ==  ===============  ====================================================

At 13:15 the stepping B top's run was in its DRC windows, so the wall
time of the whole run is still open.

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
Flat timing, both revisions            runs after the stepping B top
Clock report, both revisions           runs after the stepping B top
=====================================  =====================================

4 Hand-off
==========

``make handoff`` runs after the release run. The base top's views,
built early from its finished run (48 s), pass the LEF checks and fail two
items of the Liberty check on ``pclk``, as on 7e76ba7: sign-off's TT and
FF means (97.1 and 78.1 ps) lie nearer the next slower view.
