..
   ============================================================
   2026-12-24-release-bars.rst
   Release runs of the base top and the stepping B slice and top
   ============================================================

=============================================================
Release runs of the base top and the stepping B slice and top
=============================================================

1 Runs
======

Each run below was started by hand as ``signoff run signoff/NAME.toml
--release`` in a clean clone of the named commit, whose build folder was a
link to this machine's build folder. That folder held the layouts that the
earlier whole runs judged, rebuilt byte for byte by ``make layouts`` on
b218e28. Each run had its own sign-off folder, and no run wrote into a
folder that another run's levels check reads. The base slice's release run
of b218e28 (``runs/2026-12-24-release.rst``) was not repeated.

==============  =======  ====  ===============  ==========================================
Run             Commit   -j    Time             Verdict
==============  =======  ====  ===============  ==========================================
tce_slice-b     d0e7fbe  5     20:03 to 21:54   SIGNOFF PASS under the release bars: 29
                                                passed, record 18 of 18
tce_top-b       d0e7fbe  5     20:03 to 23:22   SIGNOFF FAIL under the release bars: 29
                                                passed, frozen failed (section 2)
tce_top         d0e7fbe  5     21:54 to 01:11   SIGNOFF PASS under the release bars: 29
                                                passed, record and goals among them
tce_top-b       4f268ec  8     23:27 to 01:38   SIGNOFF PASS under the release bars: 30
                                                passed, frozen, levels and record among them
==============  =======  ====  ===============  ==========================================

The stepping B slice's run took 1 h 50 min and its sign-off process peaked
at 12.3 GB. The stepping B top's run took 3 h 19 min beside it, and its
process peaked at 16.5 GB. With both runs, two flow runs of about four
minutes and a scan simulation beside them, the machine's used memory peaked
at 44.0 of 47 GB (sampled every 30 s).

2 Stepping B top, frozen
========================

Commit d0e7fbe made the stepping B top's rule copy the base top's DEF of
record, which has the keep-out's routing blockages on M1 to M4, in place of
the flow's ``6_final.def``, which lacks them. The stepping B top changes only
the slice inside, so its DEF then equalled the frozen start, the base top's
DEF, byte for byte, and the frozen check refused the run::

   ERROR frozen       0 of 1 items passed, 21 s
           error run: frozen.start is the final layout itself

Every other check passed, record with 18 of 18 figures and levels among
them. The mutants check measured 29 of 30 and 18 of 20 (survivors: 10, the
fill error counter's clear in its clock gate enable; controls 104, stepping
B's ``probe_win & refill_valid`` stuck at 0 in ``u_slice2``'s bank 1
arbiter, and 105, ``window_drop`` in ``u_slice1``'s lane 2). The
``refill_bound`` test loads only bank 0 of slice 0, so the same rule broken
in another slice's bank is not seen; this is listed as a weakness of the
bench.

e4825e0 returns the rule to the flow's DEF, and the missing blockages are
listed again in ``signoff/pending`` (``routed_b_keepout_routing``). A run
of the frozen check alone on 4f268ec then passed 8 of 8 items in 196 s.

3 Stepping B top, again
=======================

The stepping B top was started again under the release bars on 4f268ec at
23:27 with eight jobs, beside the base top until 01:11, and was lowered to
the least priority once the base top's deck check ran. It ended at 01:38
(2 h 11 min) with SIGNOFF PASS: 30 checks passed, frozen with 8 of 8 items,
levels, goals and record among them. Its mutants check measured 29 of 30
and 18 of 20, with the same survivors as in section 2.

4 Figures
=========

The figures of the four runs that passed are in ``runs/release-1.0.rst``,
which ``scripts/release_table.py`` wrote from a folder of links to the four
runs' folders (the base slice's in its clone of b218e28). The base top's run measured 29 of 30 mutants and 19 of 20 controls
with the bench of eebb7e5, in place of the replay that suggested it. The
command was::

   python3 scripts/release_table.py RELEASE_LINKS --slvt runs/release-1.0-slvt.txt

5 Hand-off views
================

``make handoff THREADS=3`` ran on b9fa930 with a clean tree, with
``SIGNOFF_OUT`` naming a folder of links to the three release runs that
passed and to the stepping B top's unfinished run of 4f268ec, in 5 min 5 s
beside that run. Its summary read::

   base/tce_slice run tce_slice    PASS     11 files, 768 MB
   base/tce_top   run tce_top      PASS     11 files, 431 MB
   b/tce_slice    run tce_slice-b  PASS     11 files, 769 MB
   b/tce_top      run tce_top-b    MISSING  11 files, 431 MB
   handoff: b/tce_top: sign-off run tce_top-b left no readable report.json (FileNotFoundError); it did not finish

Every LEF check and the Liberty checks of three levels passed. The stepping
B top's Liberty check failed, as it must, because it compares the clock
pin's insertion delay with a report that did not exist yet, and the rule
exited 2. The stepping B top's views are therefore not checked in this
build.

After the stepping B top's run passed, ``make handoff THREADS=3`` ran again on
1f93218 with a clean tree and the same folder of links, now holding four
passed runs, in 4 min 49 s, and exited 0::

   base/tce_slice run tce_slice    PASS     11 files, 768 MB
   base/tce_top   run tce_top      PASS     11 files, 431 MB
   b/tce_slice    run tce_slice-b  PASS     11 files, 769 MB
   b/tce_top      run tce_top-b    PASS     11 files, 431 MB

Every LEF and Liberty check passed at all four levels.
