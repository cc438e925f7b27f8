..
   ============================================================
   2026-12-23-lane-timing.rst
   Slice placement runs that retimed the lane
   ============================================================

=================================
Slice placement: lane retiming
=================================

1 Cause
=======

The first placements of the slice at 851 ps at SS, with scan flops, clock
gates, 5% OCV and 25 ps of uncertainty, failed only inside ``tce_lane``. At
six lanes the slice placed at -71.0 ps WNS and -3.80 ns TNS over 174
endpoints: the match count, ``result_data``, the stream offer rows, the
galloping search and the advance flags. At four lanes the same lane placed at
-35.7 ps and -960 ps over 74 endpoints. The lane's task intake (the gallop
ratio product into the next-task mode), its 16:1 head read and the compare
of each slot's distance against the list's remaining words were the deepest
cones.

2 Fix
=====

The lane was changed in six steps, each held to the lane model by the lane
bench (seeds 1 to 40 in both simulators):

1. The ratio-scaled lengths are registered at intake, and the ratio compare
   is made in the next-task register.
2. Each list keeps its head slot one-hot in three copies, so the head read is
   an AND-OR with light selects.
3. A 16-bit in-range mask per list, updated with the head, replaces the
   distance compare.
4. The galloping probe sums are registered, since the probe bounds stand
   still for four cycles before each compare.
5. Each bank's offer picks the best slot per list first and then compares the
   two lists, so the late stream flag acts only in the last step.
6. Copies of the word selects were cut from four to two.

3 Results
=========

The placements are listed in the following table, all at four lanes. The
floorplan changed between the first two rows (tap rows of the slice
outline), which moved the same netlist by about 26 ps.

==============================  ========  =========  =======  ===========
Placement                       WNS (ps)  TNS (ps)   Failing  Slice cells
==============================  ========  =========  =======  ===========
before, first floorplan         -35.67    -959.78    74       75,057
before, new floorplan           -9.99     -82.91     18       75,057
steps 1 to 3                    -5.40     -6.70      2        77,472
step 4 added                    -50.67    -2153      112      77,127
step 5 added                    -13.61    -95.98     17       78,235
step 6 added, committed         -9.28     -24.42     8        76,088
==============================  ========  =========  =======  ===========

Step 4 alone made the galloping compare reach the offer choice late in lane
0 (-50.7 ps), which step 5 mended. Any netlist change moved a given path by
about 30 to 40 ps from lane to lane, so each step was judged by the worst
slack of each path group over the four lanes.

4 Open
======

The offer rows remain the tightest group (-9.28 ps to -0.5 ps in lanes 1 and
2), followed by the galloping resolve into a slot pop (-3.33 ps) and the
match count add (-1.86 ps). Routing and flat timing were not run on this
netlist.
