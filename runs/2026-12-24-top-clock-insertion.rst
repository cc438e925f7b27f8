..
   ============================================================
   2026-12-24-top-clock-insertion.rst
   Clock insertion delay of the top's tree
   ============================================================

=====================================
Clock insertion delay of the top
=====================================

1 Cause
=======

On the signed-off base top, sign-off's extraction puts the slice registers
at 767 to 831 ps and the top's own registers at 802 to 848 ps at SS, nearly
a whole 851 ps period, while a slice alone has 282 ps of insertion. The tree
was traced stage by stage on the base databases with
``scripts/clock_trace.tcl``, at SS with the slice's slow view. The script
runs in the layout tool and takes the database, constraints, slice view,
sinks and report from ``TRACE_DB``, ``TRACE_SDC``, ``TRACE_SLICE_LIB``,
``TRACE_SINKS`` and ``TRACE_REPORT``, and a routed stage's extraction from
``TRACE_SPEF``. On ``6_final.odb`` with the flow's extraction, the slice
clock pins are reached at 473 to 480 ps and the top's registers at 792 to
842 ps (mean 812). The path to ``u_slice0/clk`` is given in the following
table.

=====================  ==========================  =========  ========================
Stage output           Cell                        Arrival    Wire after it (um)
=====================  ==========================  =========  ========================
``clkbuf_0_clk``       BUFx5_ASAP7_75t_R, x 8      51.5 ps    M6 92, M7 2
``clkbuf_1_0_0_clk``   BUFx8_ASAP7_75t_R, x 100    115.8 ps   M6 110, M7 11, M5 4
``clkbuf_2_0_0_clk``   BUFx5_ASAP7_75t_R, x 211    195.0 ps   M6 55, M7 28, M4 14
``clkbuf_3_0_0_clk``   BUFx5_ASAP7_75t_R, x 279    275.3 ps   M6 81, M7 22, M5 4
``clkbuf_4_0_0_clk``   BUFx12_ASAP7_75t_R, x 259   336.4 ps   M6 87, M7 12
``clkbuf_5_1_0_clk``   CKINVDCx6p67_ASAP7_75t_R,   381.2 ps   M6 69, M7 14
                       x 178
``clkbuf_6_1__f_clk``  BUFx4_ASAP7_75t_R, x 248    453.4 ps   M5 5, M4 3
``clkbuf_leaf_0_clk``  INVx13_ASAP7_75t_R, x 251   475.9 ps   M7 72, M6 3
``u_slice0/clk``       slice pin, x 248            479.1 ps
=====================  ==========================  =========  ========================

The delay goes to three things. The tree builder chose RVT BUFx5 and BUFx8
for the trunk, at 45 to 70 ps a stage, so the clock takes 275 ps from the
port to the middle of the spine. The slice clock pins are four sinks among
7,012 and are reached at the bottom of the register tree, through an H-tree
branch that runs west to x = 178 um and back east to the pin at x = 248 um.
Every top register is balanced to a slice pin plus the slice's insertion
delay from its view, 317 to 351 ps for the rising edge
(``max_clock_tree_path`` of ``tce_slice_slow.lib``, and 248 to 281 ps as
``min_clock_tree_path``). Below the level where the slice pins leave the
tree, each register path therefore carries eight or nine further stages,
among them INVx1, BUFx2 and BUFx4 cells that serve only as delay.

The 90 clock gates take their clock up to 150 ps before their registers,
which makes the gate enables the worst setup ends before repair,
in the base and in every variant below. That is a consequence of balancing
and was left as it is.

2 Change
========

The clock tree stage was run alone on commit 8398169, on a copy of the base
``3_place.odb`` with the base's make arguments and three threads, each
variant in its own folder. The base settings reproduced the base
``4_1_cts.odb`` exactly (the same checksum). The variants are listed in the
following table.

====================  =====================================================
Variant               Settings beside the base's
====================  =====================================================
LVT cells             ``-buf_list`` BUFx4, BUFx6f, BUFx12f, BUFx16f and
                      BUFx24 in LVT, ``-root_buf BUFx24_ASAP7_75t_L``
slice branch          the four slice clock pins behind one BUFx24 LVT
                      buffer before the tree is built
both                  LVT cells and slice branch
====================  =====================================================

The tree builder took the hand-placed buffer as a sink with the slices'
delay behind it, moved it between the pins of ``u_slice0`` and ``u_slice2``
and added a copy beside ``u_slice1`` and ``u_slice3``, so the slices were
reached from the spine trunk by a branch of their own. Three other settings
were tried and dropped. ``set_wire_rc -clock -layer M5``, which the slice
uses, gave a database identical to that of the LVT variant, because the
layout tool prices clock trunks by the layers that they will be routed on.
``-distance_between_buffers 200`` changed nothing that could be measured.
``-no_insertion_delay`` shows how early the register tree alone can be (309
to 476 ps at SS), but it clocks the slice registers a slice insertion delay
after the top's, so it is no option.

3 Results at the clock tree stage
=================================

All arrivals below were read with ``scripts/clock_trace.tcl`` on each
variant's ``4_cts.odb`` with the same placement estimate. Slacks and hold
buffers are those that the flow's repair after the tree reports over both
corners, with its hold margin of 10 ps. The single-corner slacks were read in
a session of one corner each, as sign-off times them. The results are given in
the following table.

===================================  ============  ============  ============  ============
Figure (SS unless named)             Base          LVT cells     Slice branch  Both
===================================  ============  ============  ============  ============
Slice clock pins, min to max (mean)  535 to 541    325 to 344    419 to 447    287 to 299
                                     (539)         (336)         (436)         (294)
Top registers, min to max (mean)     873 to 900    669 to 703    758 to 786    598 to 641
                                     (885)         (686)         (769)         (616)
SRAM clock pins                      884 to 893    683 to 701    770 to 783    621 to 627
Top registers at FF (mean)           469 to 522                                381 to 422
                                     (491)                                     (396)
Tree skew, by the tree builder       25.9 ps       32.0 ps       31.7 ps       43.0 ps
Register spread, timer, all edges    175.4 ps      158.5 ps      162.1 ps      135.8 ps
Clock buffers, largest sink slew     454, 75.6 ps  502, 69.6 ps  437, 77.8 ps  430, 76.6 ps
Setup WNS before repair              -199.5 ps     -159.2 ps     -223.0 ps     -211.7 ps
Setup WNS after repair               +2.5 ps       +4.4 ps       +15.6 ps      +22.0 ps
Hold WNS after repair                -1.7 ps       +10.0 ps      +10.0 ps      +10.0 ps
Hold buffers added                   1,965         1,470         1,908         1,467
Setup SS, hold SS, hold FF, one      +1.9, +1.7,                               +22.7, +18.8,
corner a session                     -16.0 ps                                  +9.8 ps
===================================  ============  ============  ============  ============

With both changes the slice clock pins come 245 ps earlier and the top's
registers 269 ps earlier at SS, and about 95 ps earlier at FF. The trunk to
``u_slice1/clk`` is then six LVT cells of 32 to 37 ps, with 77 to 177 um of
wire after each, and the slices' pins take 294 ps of the 616 ps at the top's
registers. The rest is the slice's own insertion delay, so by the view's
late figure a slice register is clocked at about 610 to 650 ps. Setup after
repair improves by 19.5 ps, hold is met where the base left -1.7 ps, and 498
fewer hold buffers are needed. The base's repair report reads:

::

   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 1965 hold buffers.
   worst slack max 2.51
   worst slack min -1.69

and that of both changes:

::

   [INFO RSZ-0032] Inserted 1467 hold buffers.
   worst slack max 22.01
   worst slack min 10.04

The cost is skew. The tree's own skew rises from 25.9 to 43.0 ps, and the
top's registers spread over 43 ps in place of 28 ps. For the 757 registers
on ``axi_``, ``task_`` and ``count_`` paths, the spread about their mean is
-21.1 to +12.8 ps at SS (base -5.8 to +10.2 ps) and -12.6 to +16.9 ps at FF
(base -11.6 to +11.8 ps). Sign-off's clock check holds these registers near
their mean (on ASAP7, 5% of the period or 30 ps), and routing has so far
widened the base's spread by about 20 ps, so this margin is the main risk of
the change. The 32 slew misses at the input port buffers that the placement
estimate shows at SS are the same in the base and in the variant.

The change was first kept as a patch of the top flow beside this record,
and was applied in commits d92662b and 990f377 (section 6). It adds
``flow/scripts/top_slice_clock.tcl`` as the hook before the tree, moves the
tree options into ``flow/tce_top/config.mk`` with the LVT list and root
buffer, takes the old options out of the tool make include, and describes
the tree in Engine top floorplan, scan, clock and power grid, section 8. Its
own copy of the flow gave the database of the variant with both changes (the
same checksum).

4 Routed
========

On 2026-12-24 the patch was applied to a detached copy of commit d0e7fbe,
and the top was run from the base top's ``3_place.odb`` through the tree,
global and detailed routing and the final report (``make top-final`` with
six threads, about four minutes), in a build folder of its own that held
copies of the base's placed top and routed slice. The base figures below are
those of the top of record from the same flow steps. Arrivals were read with
``scripts/clock_trace.tcl`` and the port registers with the same timer
script as at the clock tree stage, both on ``6_final.odb`` with the flow's
own extraction ``6_final.spef`` and the slice's slow or fast view, one
corner a session. They are given in the following table.

======================================  ==================  ==================
Figure (SS unless named)                Base, of record     Both changes
======================================  ==================  ==================
Slice clock pins, min to max (mean)     472.7 to 480.4      265.6 to 270.3
                                        (476.4)             (267.7)
Top registers, min to max (mean)        791.5 to 841.7      548.8 to 593.0
                                        (812.4)             (568.5)
SRAM clock pins                         804.5 to 815.4      569.6 to 578.9
Port registers (757), SS, about mean    815.6, -13.6 to     575.9, -20.9 to
                                        +11.3               +17.1
Port registers (757), FF, about mean    438.6, -9.8 to      366.0, -17.2 to
                                        +5.2                +12.2
Clock buffers at the tree stage         454 + 25            430 + 17
Hold buffers, tree stage + global       1,965 + 2,784       1,467 + 2,627
route
Setup WNS at the final report           +19.2 ps            +38.7 ps
Hold WNS at the final report            +4.8 ps             +8.0 ps
Router DRC at the end                   0                   0
Design area, utilization                200,982 um2, 75%    200,963 um2, 75%
``make routed-top``                     15 of 15 pass       15 of 15 pass
======================================  ==================  ==================

Routed, the change takes 244 ps off the top's register insertion at SS and
72 ps at FF, gains 19.5 ps of setup and 3.2 ps of hold in the flow's own
report, and needs 655 fewer hold buffers. The spread of the port registers
about their mean widens from 24.9 to 38.0 ps at SS, so the margin that
section 3 named as the main risk is still there, but every port register
lies within 21 ps of the mean. The floorplan targets of the routed top
(keep-out, channels, pin edges and layers, scan chain ends) still pass.

5 Not run
=========

Sign-off was not run on the changed top, so its verdict, its extracted
slacks per corner, its clock check of the port registers and its power are
unknown; the flat timing across the levels was not run either. The change
is therefore not adopted in this release: adopting it changes the base top
and, through its frozen copy, the stepping B top, and each needs a run that
records its figures in ``runs/signoff.csv`` and then a run under the release
bars, two runs of over two hours each for each top on this machine, which did not fit beside
the release runs of the layouts of record. The leakage of the LVT clock
cells was not measured. The variants were run on one placement, with one
seed.

6 Adopted
=========

Commits d92662b and 990f377 apply the change. ``make layouts`` on 7e76ba7
built the top from its placement again, and the final report gave the same
slacks as section 4 (setup +38.69 ps, TNS 0). The floorplan targets of the
routed top pass (``make own-layout-checks``). Sign-off of the adopted top
and of the stepping B top built from it is recorded in the runs table and in
the record of the whole sign-off run that followed, which also gives the
spread of the port registers at SS that section 3 named as the main risk.
