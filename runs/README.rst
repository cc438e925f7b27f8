..
   ============================================================
   README.rst
   Runs of the flow and their records
   ============================================================

====
Runs
====

1 Table of runs
===============

The runs that reached a stage and decided something are listed in the
following table. Slack is at SS for setup and FF for hold, in ps, as the flow
reports it after the stage; a dash is a figure the run did not produce.

======================  ======  ==========  =======  ========  ====  ========  =====  ==========  ========
Run                     Level   Stage       WNS      TNS       Hold  Overflow  DRC    Area (um2)  Commit
======================  ======  ==========  =======  ========  ====  ========  =====  ==========  ========
six lanes, first cut    slice   placement   -71.0    -3,800    -5.4  0         --     29,341      1c7df1c
four lanes, before      slice   placement   -35.67   -959.78   --    --        --     --          c35d1f9
four lanes, retimed     slice   placement   -9.28    -24.42    --    --        --     --          c634762
stand-in slices         top     placement   -90.8    -328      --    15        --     --          460c710
four lanes              slice   final       +20.8    0         10.3  --        0      --          b5506ce
slice views             top     final       +17.7    0         5.7   --        0      --          ed2d396
fixed outline           slice   final       +18.6    0         9.6   --        0      --          503f1d8
registered resets       top     final       +19.2    0         4.8   --        0      --          adaf585
stepping B ECO          slice   final       +21.96   0         8.7   --        0      45,168      f4bcb08
slice clock branch      top     clock tree  +22.0    0         10.0  --        --     --          8398169
slice clock branch      top     final       +38.7    0         8.0   --        0      --          e1e6f82
balanced B scan chains  slice   final       +16.1    0         9.6   --        0      45,168      e1e6f82
leaf flavour step       top     final       +58.82   0         7.3   --        0      273,735     2c96cda
three mends             top     final       +46.19   0         9.0   --        0      273,735     9decd0c
======================  ======  ==========  =======  ========  ====  ========  =====  ==========  ========

The records of these runs are in this folder, one file for each decision.
The two runs of e1e6f82 applied a patch to that commit. Both changes were
adopted in 990f377 (the top's tree) and fbec4bf (the stepping B chains).
``layout.png`` is drawn by ``make layout-picture`` from the routed top of
the clean build of 9decd0c (the build of its sign-off run), with the slice
abstract read through ``LAYOUT_LEFS``. ``flow/scripts/layout_image.tcl``
draws it off screen at 1,280 pixels, and ImageMagick's ``convert`` reduces it
to 640 pixels and 64 colours. ``signoff.csv`` is written by the sign-off command's
``--record`` option from the runs of section 2 (since 2026-12-26 from the
runs of 9decd0c) and is compared by its record check.
``2026-12-25-adopted-table.rst`` is written by ``scripts/release_table.py``
from those runs' reports, with ``2026-12-25-adopted-slvt.txt`` from ``make
check-routed``. ``2026-12-25-release-table.rst`` is written by the same script
from the reports of the release run of 8f65b15, with
``2026-12-25-release-slvt.txt`` from that run's own checks of the final
netlists. ``2026-12-26-top-mends-table.rst`` is written by the same script
from the reports of the run of 9decd0c, with ``2026-12-26-top-mends-slvt.txt``
from that run's own checks.

2 Sign-off runs
===============

The whole sign-off runs and the runs of single checks that decided
something are listed in the following table.

======================  ======  ======================================  ========
Run                     Level   Verdict                                 Commit
======================  ======  ======================================  ========
whole run               slice   FAIL: mutants 18 of 30, structure       1a0d811
structure only          slice   PASS, 12 unread task bits listed        29dccf3
crossings, structure    top     FAIL: reset fan-out, unlisted schemes   503f1d8
whole run               top     FAIL: bench did not build, levels       0e6e378
function checks         slice   FAIL: mutants 20 of 30                  2feec0d
function checks         top     see ``2026-12-23-signoff.rst``          2feec0d
whole run, rebuilt      slice   FAIL: audit time-out, mutants 20 of 30  21a312a
audit, longer time-out  slice   PASS: sdc, exceptions, constrained      561bb19
audit, longer time-out  top     PASS: sdc, exceptions, constrained      561bb19
lane timing tests       slice   PASS: mutants 26 of 30, gatesim         dd2b140
lane timing tests       top     PASS: mutants 27 of 30                  dd2b140
whole run               slice   SIGNOFF PASS, 28 checks                 8d9d5ee
whole run               top     SIGNOFF PASS, 29 checks, levels passed  807cb1d
whole run, stepping B   slice   SIGNOFF PASS, 29 checks, frozen passed  f4bcb08
top-b figures, record   top     PARTIAL, figures written to the record  e69974f
release, with record    slice   ERROR: a release can't record           b218e28
release, slices paired  slice   both runs ended by out-of-memory        b218e28
die area goal           top     placement and goal passed               e69974f
die area goal           slice   stepping B, placement, frozen, goal     e69974f
release                 slice   SIGNOFF PASS, 29 checks                 b218e28
release, stepping B     top     FAIL: record, synth_cells had no row    f2cdc47
release, stepping B     slice   SIGNOFF PASS, 29 checks                 d0e7fbe
release                 top     SIGNOFF PASS, 29 checks                 d0e7fbe
release, stepping B     top     FAIL: frozen, DEF equal to its start    d0e7fbe
frozen, stepping B      top     PASS, 8 items, on the flow's DEF        4f268ec
release, stepping B     top     SIGNOFF PASS, 30 checks                 4f268ec
refill bound, B banks   top     PASS: design, bench, on the work tree   5a2405f
refill bound, B banks   slice   PASS: design, bench, on the work tree   5a2405f
adopted, record         slice   SIGNOFF PASS, 27 checks                 7e76ba7
adopted, record         slice   stepping B, ended by out-of-memory      7e76ba7
adopted, record         slice   stepping B, SIGNOFF PASS, 28 checks     7e76ba7
adopted, record         top     SIGNOFF PASS, 28 checks                 7e76ba7
adopted, figure checks  top     stepping B, PARTIAL, 11 checks passed   f43876d
adopted, mutants        top     stepping B, 29 of 30, 19 of 20          f43876d
adopted, layout checks  top     stepping B, stopped in drc              f43876d
mends, record           slice   FAIL: design, parameter override        a435591
mends, record           slice   SIGNOFF PASS, 27 checks                 9decd0c
mends, record           slice   stepping B, SIGNOFF PASS, 28 checks     9decd0c
mends, record           top     SIGNOFF PASS, 28 checks                 9decd0c
mends, record           top     stepping B, SIGNOFF PASS, 29 checks     9decd0c
======================  ======  ======================================  ========
