..
   ============================================================
   2026-12-25-adopted-signoff.rst
   Sign-off of the adopted top tree and stepping B chains
   ============================================================

======================================================
Sign-off of the adopted top tree and stepping B chains
======================================================

1 Runs
======

Commits 990f377 and fbec4bf adopted the top's LVT clock tree with a slice
branch and the balanced stepping B scan chains. ``make signoff
SIGNOFF_FLAGS=--record`` was started at 02:48 in a clean clone of 7e76ba7
whose build folder was empty. ``make layouts`` took 15 min, and the base
slice's sign-off started at 03:03, with the stepping B slice's 20 min later.
Both used seven jobs. At 03:38 the machine's memory reached 47 GB and the
kernel ended the stepping B slice's sign-off process (11.7 GB resident), to
which its start had given the larger out-of-memory score. The runs are listed
in the following table.

==============  =======  ==  ===============  ================================================
Run             Commit   -j  Time             Verdict
==============  =======  ==  ===============  ================================================
tce_slice       7e76ba7  7   03:03 to 04:34   SIGNOFF PASS, 27 passed (record written)
tce_slice-b     7e76ba7  7   03:23 to 03:38   ended by the out-of-memory killer
tce_slice-b     7e76ba7  4   03:39 to 05:48   SIGNOFF PASS, 28 passed (record written)
tce_top         7e76ba7  7   04:34 to 06:44   SIGNOFF PASS, 28 passed, levels among them
                                              (record written)
tce_top-b       f43876d  4   05:48 to 06:11   PARTIAL by choice: 11 figure checks passed,
                                              frozen and levels among them (record written)
tce_top-b       f43876d  4   05:48 to 06:16   PARTIAL by choice: mutants passed
==============  =======  ==  ===============  ================================================

The stepping B slice was started again by hand with four jobs, 36 min after
the base slice, in the same clone and build folder, and used memory then
peaked at 41.9 GB (sampled every 20 s). Because of that delay, a whole run of
the stepping B top could not have ended inside the session, so it was
replaced by two runs of parts of it, in a clean clone of f43876d whose build
folder was a link to the same one. That commit has the new ``refill_bound``
test (f3ecf2b) and the stepping B top's DEF of record with the keep-out's
routing blockages (a67f653, f6e76e8). The first run renewed the top-b row of
``runs/signoff.csv`` from the checks that give its figures, and the second
measured the mutants. Coverage, gate-level simulation, DRC, LVS, IR drop and
the constraint audit of clocks and modes were not run on the stepping B top
in this layout, so it has no verdict. A third run of the layout checks (drc,
lvs, ir, grid, macros and antenna, 14 jobs) started at 06:55. It was stopped
at 07:23, with grid and macros passed and the deck's windows just started,
because it would not have ended inside the session.

2 Figures
=========

The figures of the three whole runs are listed in the following table, which
``scripts/release_table.py`` wrote from their reports.

.. include:: 2026-12-25-adopted-table.rst

The stepping B top's runs gave the following figures: setup WNS at SS
+52.3 ps with TNS 0, hold +8.1 ps at FF and +13.0 ps at SS, shift setup
+4.49 ns, die area 273,734.5 um2 with its goal met, cell area 4,999.4 um2,
343.9 mW, frozen 8 of 8 against the base top's final layout as the flow wrote
it, levels passed on the stepping B slice's run, and mutants 29 of 30 and 19
of 20. Control 104, stepping B's rule broken in ``u_slice2``'s bank 1, is now
caught. The survivors are 10 (the fill error counter's clear in its clock
gate enable) and control 105 (``window_drop`` in ``u_slice1``'s lane 2),
which the record of the surviving mutants argues.

3 Changes against the layouts of release 1.0
============================================

The figures that moved are listed in the following table, against the
release runs of the same configurations and, for the clock report, against
its run on the layouts of release 1.0.

==========================================  ====================  ====================
Figure                                      Release 1.0           Adopted
==========================================  ====================  ====================
Top setup WNS at SS, TNS                    +14.8 ps, 0           +52.3 ps, 0
Top hold at FF, at SS                       +4.3 ps, +6.5 ps      +8.1 ps, +13.0 ps
Top clock insertion, skew at SS (sign-off)  766 ps, 40 ps         538 ps, 42 ps
Top registers and SRAM pins at SS, spread   67.4 ps               44.9 ps
(clock report)
Top registers at SS, mean (clock report)    821.4 ps              576.7 ps
Slice registers in the top at SS, mean      789.8 ps              579.1 ps
``pclk`` registers at SS, mean              210.3 ps              141.9 ps
Top cell area                               5,018.4 um2           4,999.4 um2
Top power                                   343.7 mW              343.8 mW
Flat timing, setup at SS, hold at FF        +21.2 ps, +4.2 ps     +21.9 ps, +8.8 ps
Stepping B scan chains                      3,500 to 3,509        3,501 to 3,502
Stepping B ECO instances                    89                    105
Stepping B top setup, hold at FF            +14.8 ps, +4.3 ps     +52.3 ps, +8.1 ps
Stepping B top mutants                      29 of 30, 18 of 20    29 of 30, 19 of 20
==========================================  ====================  ====================

The top's clock reaches the engine's port registers 228 ps earlier at SS,
and the top's registers now lie 2.4 ps from the slices' registers in the
mean (the clock report's difference of the levels), where they were 31.6 ps
later, so the gain shows as setup and hold margin at the top's own paths.
The flat timing across the levels, whose worst setup path runs inside a
slice, hardly moves.

4 Own checks
============

The own checks of ``make signoff`` ran in the clone of 7e76ba7, the checks
of the layouts beside the sign-off runs and those of the runs after them.

- Layouts, base: scan shift of the 8 slice and 36 top chains, the floorplan
  targets of the placed and the final levels, the proofs of the laid-out
  slice and top against the RTL with their bad inputs refused, the SLVT
  share and the faults of the routed checks: all passed.
- Layouts, stepping B: scan shift, the proofs of the stepping B synthesis
  and its fault, and the routed slice passed. The routed top failed
  ``keepout_routing`` on the rule of 7e76ba7, which copied the flow's DEF;
  with the rule of a67f653 it passes 15 of 15.
- Flat timing, both revisions: +21.9 ps setup at SS and +8.8 ps hold at FF,
  and the cut period of the fault case was refused.
- Clock report, both revisions: ``top_skew`` fails at SS with 44.9 ps
  against 40 ps (listed as pending) and passes at TT and FF (34.4 and
  31.7 ps); the difference of the levels is 2.4 ps at SS (2.6 ps in
  stepping B).

``make signoff`` reported ``wall time 242 min, exit 1``, because of the
stepping B slice run that was killed, the stepping B top that it then
skipped, and the clock spread above.

The hand-off views of the base top were built from the new top run with
``make handoff-base-tce_top`` on f43876d (42 s). The LEF checks pass. The
Liberty checks fail twice: sign-off's ``pclk`` means at TT and FF (97.1 and
78.1 ps) lie nearer the next slower view than their own (80.5 to 87.0 and
66.4 to 71.7 ps). The views are written without a driving cell, and the
tree's BUFx24 root now loads the ``pclk`` port, so sign-off's means lie 9 to
21 ps above the views' at every corner, within the 25 ps margin of the
insertion check but beyond the spacing of the corners. ``clk`` is within
2.7 to 4.7 ps of its views at every corner.

5 Not run
=========

No run was made under the release bars. The chain of ``make signoff`` did
not run to its end in one piece, so its wall time is not measured. Its parts
give an estimate for the order of 7e76ba7 with the stagger of f43876d:
15 min of layouts, the base slice for 1 h 31 min, the stepping B slice from
36 min for about 2 h 10 min, and each top after its slice, about
2 h 10 min for the base top with seven jobs. The stepping B top took 2 h 11
min with eight jobs on 4f268ec. In that order the chain would end at about
2 h 50 min for the stepping B slice plus 2 h 10 min for its top, about 5 h in
all.
