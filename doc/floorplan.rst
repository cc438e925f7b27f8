..
   ============================================================
   floorplan.rst
   Engine top floorplan and power grid
   ============================================================

==========================
Bushbuck-TCE Top Floorplan
==========================

1 Outline
=========

The top is a 1.6:1 landscape die. Its west column holds the top units, and
a horizontal spine runs east from the column between two rows of slices.
``u_slice0`` and ``u_slice1`` sit above the spine, ``u_slice2`` and
``u_slice3`` below it, and all slice pin edges face the spine. Every size
below follows from the slice abstract and the settings of the top's flow,
so a new slice outline gives a new die when the flow is run again. The
slice figures are those of the planned 245 x 154 um slice until the placed
slice supplies its abstract, and are estimates until then.

The die height is the two slice rows, the spine and a margin of 2.16 um
(8 rows) on each side. The spine is 70 um rounded up to whole rows. The
width is set by the 1.6:1 ratio, and the west column takes what is left
beside the two slices and their channel, rounded down to the M5 pitch. The
outline figures are listed in the following table.

==============================  ==============================================
Item                            Value
==============================  ==============================================
Slice                           245.052 x 153.900 um (570 rows)
Spine                           70.200 um (260 rows), y 156.060 to 226.260
Die height                      2 x 2.16 + 2 x 153.900 + 70.200 = 382.320 um
Die width                       1.6 x 382.320 = 611.712 um
West column                     611.712 - 4.32 - 2 x 245.052 - 12, rounded
                                down, 105.264 um
Channel between row slices      11.988 um (12 um rounded down to the M5
                                pitch at the east slice)
Core                            (2.160, 2.160) to (609.552, 380.160) um
==============================  ==============================================

2 West column
=============

The four count banks (20.33 x 166.6 um) stand upright side by side at the
top of the column, in two back-to-back pairs. The bank pins lie on one long
edge, so each pair faces a channel of about 8.9 um with its pin edges. The
banks are turned upside down (R180 and MX), which brings their address and
control pins, at the top of the macro, down to the spine end of the column,
where the accumulator takes the results. The two task queue macros (16.72 x
42 um) face each other across the same channel width near the west edge,
with their tops level with the bottom of the spine, beside the task pins.
The macro placement is listed in the following table.

==================================  ======  =====================  =======
Instance                            Orient  Lower left (um)        Master
==================================  ======  =====================  =======
``u_count_acc.g_bank[0].u_bank``    R180    (4.176, 211.424)       2048x39
``u_count_acc.g_bank[1].u_bank``    MX      (33.408, 211.424)      2048x39
``u_count_acc.g_bank[2].u_bank``    R180    (53.760, 211.424)      2048x39
``u_count_acc.g_bank[3].u_bank``    MX      (82.992, 211.424)      2048x39
``u_task_queue.u_high``             MY      (4.176, 113.952)       256x64
``u_task_queue.u_low``              R0      (29.808, 113.952)      256x64
==================================  ======  =====================  =======

Every macro keeps a 2 um halo free of rows, so the space between the last
bank and ``u_slice0`` is 4.1 um.

3 Slices
========

The slices are placed by master and take their index from the instance
name. The placement is listed in the following table.

============  ======  =====================  =====================
Instance      Orient  Lower left (um)        Pin edge
============  ======  =====================  =====================
``u_slice0``  R0      (107.424, 226.260)     south, on the spine
``u_slice1``  R0      (364.464, 226.260)     south, on the spine
``u_slice2``  MX      (107.424, 2.160)       north, on the spine
``u_slice3``  MX      (364.464, 2.160)       north, on the spine
============  ======  =====================  =====================

The channel between the two slices of a row is the only channel between
partitions.

4 Keep-out
==========

The 40 x 40 um keep-out is centred on the spine at the slice channel. Its
centre is at x = 107.424 + 245.052 + 11.988 / 2 = 358.470 um, which is 52.6
um east of the die centre (305.856 um), half the west column's width. The
box runs from (338.470, 171.160) to (378.470, 211.160) um, so the strips of
spine above and below it are 15.1 um high.

The keep-out holds a placement blockage and routing blockages on M1 to M4.
The rows that cross it are cut at its edges, so that no tap, filler or cell
lands inside. The top's M6 straps stop at its edges, so that all its M6
tracks are free for signals.

5 Spine stages
==============

The spine carries the task bus, the 512-bit fill bus, the core reset, the
results and the credits between the column and the slices through three
register groups. The registers that meet the trunk on the column's side
(the AXI beat register, the fill beat index, the dispatcher's bus register
and the accumulator's result queues) stand at the west end of the spine.
From there to the far end of the east slices' pins the path takes three
hops, through ``u_spine_trunk`` and ``u_spine_east`` to the slice pin, so
the trunk and the east stage stand at the thirds of that path.
``u_spine_west`` drives the same pin of ``u_slice0`` above and ``u_slice2``
below with each register, so it lies along the middle third of the spine
height across the whole pin span of the west slices. The trunk keeps to the
outer thirds, so that the buses it sends east do not cross the west stage.
The placement regions are listed in the following table.

=================  =============  ==================  ======================
Region             Members        x (um)              y (um)
=================  =============  ==================  ======================
entry              beat, bus and  107.4 to 147.4      158.1 to 224.3
                   result queue
                   registers
trunk              u_spine_trunk  262.8 to 302.8      158.1 to 180.1 and
                                                      202.2 to 224.3
west               u_spine_west   147.4 to 336.5      180.1 to 202.2
east               u_spine_east   418.1 to 458.1      158.1 to 224.3
=================  =============  ==================  ======================

The regions are inclusive, so other cells may share their area. A hop can
run from one corner of a 40 um region to the far corner of the next, so the
longest register-to-register span allowed after placement is the planned
200 um plus 40 um. The placement stage fails above 240 um.

6 Pins
======

Every signal pin is on the west or the south edge, and the north and east
edges are closed to pins. West pins use M4 and M6, south pins M5 and M7.
The pin edges are listed in the following table.

======  ===================  ================================================
Edge    Span (um)            Ports
======  ===================  ================================================
west    y 2.16 to 42.16      ``rst_n``
west    y 42.16 to 156.06    ``task_*``, ``apb_*``, ``pclk``, ``presetn``
west    y 156.06 to 191.16   ``clk``
west    y 191.16 to 226.26   ``count_*``
south   x 2.16 to 42.16      ``axi_arvalid``, ``axi_rready``
south   x 42.16 to 107.42    other ``axi_*``, ``scan_*``, ``test_mode``
======  ===================  ================================================

The core reset gates ``axi_arvalid`` and ``axi_rready`` directly, so it
enters at the south-west corner beside them. The clock enters at the spine,
where its tree starts.

7 Power grid
============

The top routes signals on M2 to M7 and carries its mesh on M8 and M9. M7
straps run over the whole die and join each slice's M6 supply pins. The
rails and the M5 and M6 straps feed the cells of the column and the spine,
and the core M5 straps reach the SRAMs' M4 supply pins. The straps are
listed in the following table.

=======  =========  ==================  ====================================
Layer    Width      Pitch of a pair     Where
=======  =========  ==================  ====================================
M1, M2   0.018 um   rows                column, spine and channel rows
M5       0.120 um   5.40 um             column, spine and channel
M6       0.288 um   5.40 um             column and spine, none in the
                                        keep-out
M7       0.544 um   10.80 um            whole die, over the slices
M8       1.600 um   10.00 um            whole die
M9       1.600 um   10.00 um            whole die, supply pins
=======  =========  ==================  ====================================

The V6 cuts stand at a pitch of 0.078 um and the V8 cuts at 0.114 um,
because the default pitches break the V6 spacing rule and the GDS check.

The static IR limit of 3% per rail is shared as 0.5% inside a slice and
2.5% at the top, since the drops add. The top is fed at a bump array on M9.
VDD and VSS bumps alternate on a 20 um checkerboard, so each rail has a bump
every 40 um along rows and columns (285 per rail on this die). A bump
column lies midway between a VDD and a VSS strap, so each 16 um pad covers
two M9 straps of its rail. Each pad feeds its two straps at three heights,
and these points are the sources of the sign-off drop analysis. The flow
writes them as ``tce_top.power_sources.toml`` beside its results.

With each slice taken at 113 mW (3 W/mm2 over its area) and the SRAMs at
4 mW and 3 mW, the placed top drops 0.55% on VDD and 0.72% on VSS by the
flow's own analysis, with M8 and M9 at 8.4e-3 and 8.9e-3 kohm/um. These
figures are estimates, since they rest on the slice abstract and on assumed
slice powers.

8 Routing past the keep-out
===========================

M5 and M7 run north and south, and M1 to M4 are closed in the keep-out, so
only M6 crosses it east to west. The strips beside it carry M2, M4 and M6.
The tracks across the spine at the keep-out are listed in the following
table.

============================  ======  ======  ======
Band                          M2      M4      M6
============================  ======  ======  ======
Strip above (15.1 um)         391     314     236
Over the keep-out (40 um)     none    none    625
Strip below (15.1 um)         391     314     236
============================  ======  ======  ======

The fill bus, the task bus, the reset and the trunk's credits go east,
and the merged result bus of ``u_slice1`` and ``u_slice3``, their credits
and their status come west, about 760 signals in all. Global routing of the
placed top crosses 801 nets past the keep-out, 357 of them over it on M6,
388 in the strip below and 85 in the strip above, against the limit of
about 850 at which the spine is made taller. The router's capacity is
exceeded on 15 gcell edges of the die by one track each, none of them at
the keep-out. These figures are estimates, since they rest on the pin order
of the slice abstract.

9 Floorplan targets
===================

The placed top is held to the targets in the following table.

==============================  ==============================================
Target                          Value
==============================  ==============================================
Die                             611.712 x 382.320 um, 1.600:1
Keep-out                        (338.470, 171.160) to (378.470, 211.160) um,
                                no cells, no rows, routing blockages on M1 to
                                M4, no M6 supply shapes
Channel between row slices      at most 12 um (11.988 um)
Slice orientations              ``u_slice0`` and ``u_slice1`` R0,
                                ``u_slice2`` and ``u_slice3`` MX
Pin edges                       as in section 6, none on the north or east
                                edge
Routing layers                  signals M2 to M7, supply up to M9
Register span                   at most 240 um after placement
==============================  ==============================================
