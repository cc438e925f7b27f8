..
   ============================================================
   floorplan.rst
   Engine top floorplan, scan, clock and power grid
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
so a new slice outline gives a new die when the flow is run again. Since
the RTL freeze the slice core is fixed at 262.062 x 165.240 um, the outline
derived at 62% utilization, and the die below is the design's.

The die height is the two slice rows, the spine and a margin of 2.16 um
(8 rows) on each side. The spine is 70 um rounded up to whole rows. The
width is set by the 1.6:1 ratio, and the west column takes what is left
beside the two slices and their channel, rounded down to the M5 pitch. The
outline figures are listed in the following table.

==============================  ==============================================
Item                            Value
==============================  ==============================================
Slice                           266.382 x 169.560 um (core 262.062 x
                                165.240 um, 612 rows)
Spine                           70.200 um (260 rows), y 171.720 to 241.920
Die height                      2 x 2.16 + 2 x 169.560 + 70.200 = 413.640 um
West column                     1.6 x 413.640 - 4.32 - 2 x 266.382 - 12,
                                rounded down, 112.704 um
Channel between row slices      11.970 um (12 um rounded down to the M5
                                pitch at the east slice)
Core                            (2.160, 2.160) to (659.610, 411.480) um, the
                                east edge rounded up to whole sites
Die width                       659.610 + 2.160 = 661.770 um (1.600:1)
==============================  ==============================================

Utilization is counted as sign-off counts it, cells, taps and macros over
the core (269,107 um2). The slices and SRAMs take 195,623 um2, so the top's
own cells weigh little. The routed top of the sign-off run at commit
0e6e378 is at 74.7%, of which 5,018 um2 are cells and taps.

2 West column
=============

The four count banks (20.33 x 166.6 um) stand upright side by side at the
top of the column, in two back-to-back pairs. The bank pins lie on one long
edge, so each pair faces a channel of 12.6 um with its pin edges. The banks
are turned upside down (R180 and MX), which brings their address and
control pins, at the top of the macro, down to the spine end of the column,
where the accumulator takes the results. Back-to-back banks stand at least
0.072 um apart, because their M4 obstructions count as wide metal. The two
task queue macros (16.72 x 42 um) face each other across the same channel
width near the west edge, with their tops level with the bottom of the
spine, beside the task pins. The macro placement is listed in the following
table.

==================================  ======  =====================  =======
Instance                            Orient  Lower left (um)        Master
==================================  ======  =====================  =======
``u_count_acc.g_bank[0].u_bank``    R180    (4.176, 242.768)       2048x39
``u_count_acc.g_bank[1].u_bank``    MX      (37.152, 242.768)      2048x39
``u_count_acc.g_bank[2].u_bank``    R180    (57.600, 242.768)      2048x39
``u_count_acc.g_bank[3].u_bank``    MX      (90.576, 242.768)      2048x39
``u_task_queue.u_high``             MY      (4.176, 129.600)       256x64
``u_task_queue.u_low``              R0      (33.552, 129.600)      256x64
==================================  ======  =====================  =======

Every macro keeps a 2 um halo free of rows, so the space between the last
bank and ``u_slice0`` is 4.0 um.

3 Slices
========

The slices are placed by master and take their index from the instance
name. The placement is listed in the following table.

============  ======  =====================  =====================
Instance      Orient  Lower left (um)        Pin edge
============  ======  =====================  =====================
``u_slice0``  R0      (114.864, 241.920)     south, on the spine
``u_slice1``  R0      (393.216, 241.920)     south, on the spine
``u_slice2``  MX      (114.864, 2.160)       north, on the spine
``u_slice3``  MX      (393.216, 2.160)       north, on the spine
============  ======  =====================  =====================

The channel between the two slices of a row is the only channel between
partitions.

4 Keep-out
==========

The 40 x 40 um keep-out is centred on the spine at the slice channel. Its
centre is at x = 114.864 + 266.382 + 11.970 / 2 = 387.231 um, which is 56.3
um east of the die centre (330.885 um), half the west column's width. The
box runs from (367.231, 186.820) to (407.231, 226.820) um, so the strips of
spine above and below it are 15.1 um high. The slice pins keep 25 um from
both ends of each pin edge, so the nearest pins of ``u_slice0`` and
``u_slice1`` stand 11.0 um west and 11.0 um east of the box.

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
entry              beat, bus and  114.8 to 154.8      172.6 to 238.8
                   result queue
                   registers
trunk              u_spine_trunk  280.2 to 320.2      172.6 to 194.7 and
                                                      216.8 to 238.8
west               u_spine_west   154.8 to 354.5      194.7 to 216.8
east               u_spine_east   445.7 to 485.7      172.6 to 238.8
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

======  ====================  ===============================================
Edge    Span (um)             Ports
======  ====================  ===============================================
west    y 2.16 to 170.64      ``task_*``, ``apb_*``, ``pclk``, ``presetn``
west    y 170.64 to 205.74    ``clk``, ``rst_n``
west    y 205.74 to 240.84    ``count_*``
south   x 2.16 to 42.16       ``axi_arvalid``, ``axi_rready``
south   x 42.16 to 114.77     other ``axi_*``, ``scan_en``, ``test_mode``,
                              chains 32 to 35
south   x 153.0 to 341.3      chains of ``u_slice0`` and ``u_slice2``
south   x 429.6 to 618.0      chains of ``u_slice1`` and ``u_slice3``
======  ====================  ===============================================

The clock and the core reset enter at the spine, where the tree starts and
the reset synchronizers stand. The power-on synchronizer gates
``axi_arvalid`` and ``axi_rready`` directly, so they leave at the south
corner nearest to it. Each slice chain's ports are placed on M7 below the
slice pins that they serve, so that their wires run straight north over
the lower slice. The ports of an upper slice sit one M7 track east of those
of the lower slice below it, whose pins have the same x. The nearest rows
to these ports lie in the slice channel, so their port buffers are placed
on the south side of the spine straight above the port, and the port nets
are kept from repair. With the buffers beside an upper slice's pins, the
longer port net broke the slew limit at SS.

7 Scan chains
=============

Chains 0 to 31 pass through the slices, from the top's ports straight to
the slice pins and back. The top's own flops form chains 32 to 34 in the
``clk`` domain and chain 35 in the ``pclk`` domain. They are stitched by
location after the first global placement. The flops of a domain fan out
from the centre of the domain's scan ports in wedges of equal flop count,
two for each chain, and a chain runs out through its first wedge and back
through its second, crossing 10 um bands of equal distance from the ports
in alternate directions. The reset synchronizers have an asynchronous
reset, so they stay plain flops outside the chains. A flop that takes data
from the other domain is never the last of a chain, and the first stage of
each two-flop synchronizer is followed in its chain by its own second
stage. The chains are listed in the following table.

=======  ======  =====  ======================================================
Chain    Domain  Flops  Covers
=======  ======  =====  ======================================================
32       clk     2332   spine from the trunk to the east stage, x 280 to 484
                        um
33       clk     2332   spine entry, west stage and trunk, x 107 to 319 um
34       clk     2331   west column
35       pclk    84     APB slave
=======  ======  =====  ======================================================

The flop-to-flop wire of the three ``clk`` chains is 7.0 to 8.2 mm, with
six hops over 50 um in all.

The 460 flops that take data from the other domain are the register file's
write data and the APB read data, and three of them are synchronizer first
stages. ``scan_en`` reaches its 7,173 loads, every scan flop, clock gate and slice,
through a tree of 441 buffers in 23 levels that the flow's repair builds.

8 Clock tree
============

The tree of ``clk`` starts at the clock pin on the west edge of the spine.
Each slice is a sink with the clock insertion delay of its own timing view,
so the top's registers are clocked that much after the slice clock pins,
and the SRAM clock pins hang on the register tree. The four slice clock
pins are put behind one buffer before the tree is built, so that they are
reached from the spine trunk in a branch of their own. As plain sinks they
were reached at the bottom of the register tree, and the top's registers,
which are balanced to them, were clocked about 70 ps later. The tree is
built of LVT buffers from BUFx4 to BUFx24, with a BUFx24 at the root. The
tree's skew limit is 40 ps, because with the tree builder's own limit the
gated and free branches of the spine landed 150 ps apart, and hold repair
took twice the buffers. No clock cell stands in the keep-out. The trunk to
``u_slice1`` and ``u_slice3`` crosses over it on M6.

The builder holds the skew limit on its estimated wires, and the routed top
spread its registers and SRAM clock pins over 44.9 ps at SS. After detailed
routing, the leaf buffers whose sinks are reached earliest on the extracted
wires therefore become RVT, and those reached latest SLVT, until the spread
is within 35 ps. The flavours of a cell share its footprint, pins and input
load, so no cell moves and no wire changes. On the layout of 9decd0c this
changed 29 leaves, 25 to RVT and 4 to SLVT, and the flow judged the spread at
34.3 ps, but sign-off's extraction gives 44.5 ps at SS, so the limit is
missed (run record Sign-off of the top with its three mends). The root of ``pclk`` is a BUFx4 in place of the tree's BUFx24, so
that the port's driver adds about 13 ps to its insertion delay at SS rather
than 23.

The port delays count from the mean clock arrival at the registers, so the
constraints are read again once the tree is built, and timing is repaired
on them. The clock arrivals of the routed top of commit 0e6e378, with the
extraction of sign-off at each level, are listed in the following table
(``make clock-report``, mean in brackets).

==============================  ======================  ======================
Sinks                           SS (ps)                 FF (ps)
==============================  ======================  ======================
Slice registers                 767 to 831 (790)        429 to 498 (458)
Top registers                   802 to 848 (821)        440 to 475 (454)
SRAM clock pins                 781 to 824 (800)        447 to 472 (458)
==============================  ======================  ======================

The slice's own insertion delay is 285 to 344 ps at SS and 165 to 220 ps at
FF, from the same report of the slice alone.

In the signed-off top (whole sign-off run of 807cb1d, whose layout the
clean rebuild of b218e28 gave again byte for byte), the tree builder placed
479 clock buffers, and hold repair added 1,965 buffers after the tree and
2,784 after global routing (the flow's logs of that layout).

9 Power grid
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
every 40 um along rows and columns (330 per rail on this die). A bump
column lies midway between a VDD and a VSS strap, so each 16 um pad covers
two M9 straps of its rail. Each pad feeds its straps at three heights,
which gives 1,950 feed points on VDD and 1,980 on VSS, and these points are
the sources of the sign-off drop analysis. The flow writes them as
``tce_top.power_sources.toml`` beside its results. The flow's own drop
analysis of the routed top feeds the grid over all its M9 straps and has no
slice power, so it is no measure of the limit.

10 Routing past the keep-out
============================

M5 and M7 run north and south, and M1 to M4 are closed in the keep-out, so
only M6 crosses it east to west. The strips beside it carry M2, M4 and M6.
The fill bus, the task bus, the reset and the trunk's credits go east, and
the merged result bus of ``u_slice1`` and ``u_slice3``, their credits and
their status come west. In the routed top of 807cb1d, 763 nets cross the
keep-out's centre line in the keep-out and its strips
(``scripts/keepout_crossings.py`` on the final DEF), against the limit of
about 850 at which the spine is made taller. The routed nets and the tracks
on each layer at the centre line are listed in the following table.

============================  ===========  ===========  ===========
Band                          M2           M4           M6
============================  ===========  ===========  ===========
Strip above (15.1 um)         16 of 387    35 of 314    23 of 236
Over the keep-out (40 um)     closed       closed       341 of 625
Strip below (15.1 um)         134 of 387   128 of 314   86 of 236
============================  ===========  ===========  ===========

Global routing of that layout left 14 tracks over adjusted capacity and
no edge short of real tracks. Detailed routing leaves no violation, and
the routed top has no wire below M5 inside the keep-out.

11 Floorplan targets
====================

The placed top is held to the targets in the following table.

==============================  ==============================================
Target                          Value
==============================  ==============================================
Die                             661.770 x 413.640 um, 1.600:1
Keep-out                        (367.231, 186.820) to (407.231, 226.820) um,
                                no cells, no rows, routing blockages on M1 to
                                M4, no M6 supply shapes
Channel between row slices      at most 12 um (11.970 um)
Slice orientations              ``u_slice0`` and ``u_slice1`` R0,
                                ``u_slice2`` and ``u_slice3`` MX
Pin edges                       as in section 6, none on the north or east
                                edge
Scan chains                     32 to 34 on ``clk`` and 35 on ``pclk``, within
                                one flop of each other in a domain
Routing layers                  signals M2 to M7, supply up to M9
Register span                   at most 240 um after placement
==============================  ==============================================
