..
   ============================================================
   2026-12-24-release.rst
   Release 1.0: layouts and sign-off runs
   ============================================================

==========================================
Release 1.0: layouts and sign-off runs
==========================================

1 Layouts
=========

``make signoff SIGNOFF_FLAGS=--release`` was started from a clean clone of
commit b218e28 with an empty build folder. ``make layouts`` built the base
slice, then the base top beside the stepping B ECO, then the stepping B top,
in 12 min 47 s. Every DEF that it wrote equals, byte for byte, the DEF of
the same level and revision that the earlier whole sign-off runs judged
(the base slice of 8d9d5ee, the base top of 807cb1d and the stepping B slice
of f4bcb08). The GDS files differ only in their time stamps.

2 Sign-off runs
===============

The first start combined ``--release`` with ``--record`` and was refused at
once (``SIGNOFF ERROR: CI and releases compare figures with the record``).
On the second start the two slice runs ran side by side and were both ended
by the kernel's out-of-memory killer after about 15 minutes: each sign-off
process held about 9 GB beside its checks. ``make signoff`` now runs the
stepping B slice after the base slice.

The stepping B top had no row in ``runs/signoff.csv``, and a release run
compares every run's main figures with that file. A run of the checks that
give those figures (design, bench, placement, routing, slack, power,
constrained, exceptions and frozen) wrote them with ``--record`` on commit
e69974f.

Two release runs were then made by hand, each with its own sign-off folder:

- the base slice, in the clean clone of b218e28 (``signoff run
  signoff/tce_slice.toml -j 6 --release``);
- the stepping B top, in a clean clone of f2cdc47 whose build folder held
  the layouts of section 1's earlier builds and the stepping B slice's whole
  run of f4bcb08, which its levels check reads (``-j 5 --release``). The
  clone took ``runs/signoff.csv`` of e69974f before the record check ran.

The base top and the stepping B slice were not run again under the release
bars. Their whole runs of 807cb1d and f4bcb08 judged the same layouts and
said SIGNOFF PASS, and runs of placement and goals on e69974f measured the
die area goal that the locked limits added since: 273,734.5 um2 for the top
and 45,168 um2 for the slice, both within their bounds. The bench goal in
those partial runs has no figure, since the bench did not run there.

The verdicts are listed in the following table.

==============  =====================================================  ==========
Run             Verdict                                                Time
==============  =====================================================  ==========
tce_slice       SIGNOFF PASS under the release bars: 29 passed,        15:04 to
                record 17 of 17 within 2%, die area goal met           17:21
tce_top-b       SIGNOFF FAIL under the release bars: 30 passed,        15:46 to
                record 16 of 17, because ``synth_cells`` had no row    18:59
==============  =====================================================  ==========

The stepping B top's record check read::

   FAIL  record       16 of 17 items passed, 0 s
           fail listed: 1 figures are not in runs/signoff.csv (--record writes them): synth_cells

The run that wrote the stepping B top's rows ran no size check, so the
synthesized cell count was left out. Every design check of the run passed,
levels, frozen and goals among them, and the 16 figures that were recorded
lie within 2% of the run's. A run of the size check with ``--record`` wrote
the missing row (18,335 cells) afterwards. The stepping B top is not signed
off until a run says SIGNOFF PASS.

The stepping B slice was started again under the release bars at 17:21, in
the clone of e69974f with its own folder
(``build/signoff/tce_slice-b.release``), and had not ended when this record
was written.

3 Figures
=========

The figures of the four runs are given in ``runs/release-1.0.rst``, which
``scripts/release_table.py`` writes from the runs' reports: the base slice's
release run, the base top's whole run of 807cb1d, the stepping B slice's
whole run of f4bcb08 and the stepping B top's release run. The SLVT shares
come from ``scripts/check_slvt.py`` on the final netlists
(``runs/release-1.0-slvt.txt``), run on the work tree of eebb7e5. The
command was::

   python3 scripts/release_table.py build/signoff \
     --run tce_slice=RELEASE_CLONE/build/signoff/tce_slice \
     --slvt runs/release-1.0-slvt.txt

4 Wall time
===========

Run one after another as memory allows, the chain is about 13 minutes of
layouts, 1 h 50 min for the base slice and then the longer of the base top
(about 2 h 15 min) and the stepping B slice and top in turn (about
1 h 50 min and 2 h 15 min), so about 6 h 20 min in all. No single ``make
signoff`` ran that chain to its end in this release.

5 Hand-off views
================

``make handoff THREADS=3`` ran on commit 3901c30 with a clean tree (about
6 minutes) and wrote 11 files into each of ``build/handoff/base/tce_slice``,
``base/tce_top``, ``b/tce_slice`` and ``b/tce_top`` (about 1.2 GB for each
revision): GDS, LEF, netlist, SPEF for SS, TT and FF, Liberty at slow,
typical and fast, and the SDC of the func and shift modes. Every LEF and
Liberty check passed. The rule exited 1 because the stepping B top's run is
not PASS, as its summary says::

   base/tce_slice run tce_slice    PASS     11 files, 768 MB
   base/tce_top   run tce_top      PASS     11 files, 431 MB
   b/tce_slice    run tce_slice-b  PASS     11 files, 769 MB
   b/tce_top      run tce_top-b    FAIL     11 files, 431 MB
   handoff: b/tce_top: sign-off run tce_top-b is FAIL, not PASS

The base slice's entry names the whole run of 8d9d5ee in this machine's
build folder, which judged the same DEF as the release run.

6 Flat timing of stepping B
===========================

``make flat-timing REVISION=b`` on the stepping B runs (the slice's of
f4bcb08 and the top's release run) gave +21.2 ps of setup at SS and +4.2 ps
of hold at FF, with no violation, on commit fc91c2e.
