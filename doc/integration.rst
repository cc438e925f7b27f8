..
   ============================================================
   integration.rst
   Notes for integrating the engine into the die
   ============================================================

==============================
Bushbuck-TCE Integration Notes
==============================

The engine ``tce_top`` is a hard block of 661.770 x 413.640 um (1.600:1,
landscape) that holds four hardened slices (``tce_slice``) and the top's own
units. The die carries eight engines. The north and east edges of each engine
face other engines and carry no signal pin. The west edge carries the task
and count streams of the graph scheduler and the APB port, and the south
edge carries the AXI4 read channel of the adjacent NoC router and the scan
ports. The engine routes its signals on M1 to M7 and carries its power mesh
on M8 and M9. It runs on one core clock ``clk`` at 851 ps and one APB clock
``pclk`` at 10 ns, which are asynchronous.

Two revisions are delivered, the base and stepping B. They share pins,
outline, LEF and clock tree, and differ only inside the slices' bank arbiters
(section 7). In one ``make signoff`` on 9decd0c, with the figures recorded,
the base slice, the base top, the stepping B slice and the stepping B top say
SIGNOFF PASS. Two of the project's own checks fail in that run: the top's
clock tree spreads over 44.5 ps at SS against 40 ps, and the kept fault of
the top proof ends with no answer. The layouts of release 1.0 were signed off
under the release bars on b218e28, d0e7fbe and 4f268ec.

Every figure below names the run that gave it by its commit, as the runs
table does, and all sign-off runs are of sign-off 1.6d. Figures that rest on
the SRAMs' typical-only model or on their stated powers are estimates. A
figure that is not measured yet is marked as open and listed in section 9.

1 Ports
=======

1.1 Ports by interface
----------------------

The ports are listed by interface in the following table. Input and output
delays are the maximum delays outside the engine, counted from the mean clock
arrival at the engine's port registers. Every minimum delay is 0 ps. The
meaning of each port is given in Bushbuck-TCE Interface, section 1.

==================  ============================  ========  =====  ======  ========  ========  =====
Interface           Ports                         In / out  Clock  Edge    Input     Output    Load
==================  ============================  ========  =====  ======  ========  ========  =====
AXI4 read           ``axi_ar*``, ``axi_r*``       521 / 59  clk    south   340 ps    340 ps    5 fF
Task stream         ``task_valid``,               129 / 1   clk    west    425 ps    425 ps    10 fF
                    ``task_data[127:0]``,
                    ``task_ready``
Count stream        ``count_valid``,              1 / 65    clk    west    425 ps    425 ps    10 fF
                    ``count_data[63:0]``,
                    ``count_ready``
APB                 ``apb_*``                     47 / 34   pclk   west    5 ns      5 ns      10 fF
Core clock, reset   ``clk``, ``rst_n``            2 / 0     --     west    --        --        --
APB clock, reset    ``pclk``, ``presetn``         2 / 0     --     west    --        --        --
Scan chains         ``scan_in[35:0]``,            36 / 36   clk,   south   20% of    20% of    10 fF
                    ``scan_out[35:0]``                      pclk           period    period
Test control        ``scan_en``, ``test_mode``    2 / 0     --     south   constant  --        --
==================  ============================  ========  =====  ======  ========  ========  =====

The engine has 935 signal pins, 654 on the south edge and 281 on the west
edge, on M4 to M7 (LEF check of the base hand-off build). The spans of each
group along its edge are given in Bushbuck-TCE Top Floorplan, section 6. In
both modes every input was timed as driven by a BUFx2_ASAP7_75t_R, and every
output against the load in the table (10 fF on the AXI4 outputs in
``shift``), so a larger load on an output must be timed again by the die.

The outputs ``axi_araddr[5:0]``, ``axi_arlen[7:4]``, ``axi_arsize``,
``axi_arburst`` and ``axi_arid`` are constant, because every burst is
aligned to 64 bytes, has at most 16 beats of 64 bytes, is incrementing and
uses ID 0. The inputs ``apb_paddr[1:0]``, ``apb_penable``, ``axi_rid`` and
``axi_rlast`` are not read. They are connected as usual.

Sign-off's port skew figure, the spread of the port registers' clock
arrivals about their mean, is 18.4 ps (top whole run, 807cb1d).

1.2 Port budgets
----------------

The budgets of Bushbuck-TCE Triangle-Counting Engine, section 7.4, are
shares of the period of their clock. Each is derived in the following table,
where the time left inside the engine is the period less the budget and the
25 ps setup uncertainty, before the 5% OCV derate.

=============================  ========  ========  =======  ===========
Ports                          Period    Budget    Share    Left inside
=============================  ========  ========  =======  ===========
AXI4                           851 ps    340 ps    40.0%    486 ps
Task and count streams         851 ps    425 ps    49.9%    401 ps
APB                            10 ns     5,000 ps  50.0%    4,975 ps
Scan chains 0 to 34, ``func``  851 ps    170.2 ps  20%      655.8 ps
Scan chains, ``shift``, and    10 ns     2,000 ps  20%      7,975 ps
chain 35 in both modes
=============================  ========  ========  =======  ===========

The AXI4, task and count ports keep their budgets of 340 ps and 425 ps in
``shift``, because the neighbours' delays do not scale with the engine's
clock. A minimum delay of 0 ps means that the die must hold every input
until the clock edge at the engine's mean arrival, and must provide the hold
of its own registers from the engine's outputs with its own wire and buffer
delay.

The reset pins carry no budget. Each is bounded inside the engine to one
``clk`` period (851 ps) from the pin to every one of its synchronizers,
without clock latency, so that all synchronizers of a reset clear in the
same cycle, and it has no hold check.

1.3 Partition port budgets
--------------------------

Every slice input meets a register at its pin and every slice output leaves
one, and the top drives and captures them in spine registers beside the
slice pins. The slice budgets are derived in the following table.

==========================  ======  ========  ============  =========  ===========
Slice ports                 Mode    Period    Budget (20%)  Minimum    Left inside
==========================  ======  ========  ============  =========  ===========
every input and output      func    851 ps    170.2 ps      0 ps       655.8 ps
every input and output      shift   10 ns     2,000 ps      0 ps       7,975 ps
==========================  ======  ========  ============  =========  ===========

The 170.2 ps cover about 85 ps of clock-to-output of the spine register at
SS with derate, about 40 ps of wire and buffer to the pin, and at most 40 ps
of clock tree difference between the levels, 165 ps in all. The budgets count
from the slice's mean clock arrival, with BUFx2_ASAP7_75t_R drivers and
10 fF loads, and the top's tree is balanced to the slice's insertion delay.
The whole runs of the base, which check these budgets, said SIGNOFF PASS at
both levels (8d9d5ee slice, 807cb1d top).

2 Clocks
========

2.1 Clocks
----------

The clocks are listed in the following table. Their pin positions are those
of the LEF of the base hand-off build.

=========  ==============  ===========  =============  ==================
Clock      Pin             ``func``     ``shift``      Setup / hold
                                                       uncertainty
=========  ==============  ===========  =============  ==================
``clk``    west, y 182.5   851 ps       10 ns          25 ps / 8 ps
           um, M4
``pclk``   west, y 167.4   10 ns        10 ns          25 ps / 8 ps
           um, M4
=========  ==============  ===========  =============  ==================

The clocks are asynchronous. Every crossing between them passes a two-flop
synchronizer inside the engine, so the die need not relate them. Timing is
signed off at SS 0.63 V 100 C for setup and at FF for hold, with 5% OCV.

2.2 Clock insertion delay
-------------------------

The engine's Liberty views give the insertion delay of each clock pin as
``min_clock_tree_path`` and ``max_clock_tree_path``, the earliest and latest
arrival at the engine's sinks, as a function of the transition at the pin.
The layouts of 9decd0c have the top's clock tree of LVT buffers with a
branch of its own for the slice clock pins, leaf buffers of RVT and SLVT at
the two ends of the routed spread, and a BUFx4 root on ``pclk``. Views of the
base top built in the same way from that run give the figures in the
following table, in ps at 0 ps transition, with sign-off's mean arrival in
parentheses. The stepping B views differ by at most 0.8 ps.

===========  ======================  ======================
Corner       ``clk``                 ``pclk``
===========  ======================  ======================
slow         502.3 to 581.3 (563.3)  78.9 to 91.6 (112.0)
typical      388.9 to 457.0 (440.2)  59.3 to 68.0 (79.4)
fast         320.3 to 388.3 (369.2)  48.1 to 54.5 (61.5)
===========  ======================  ======================

The ``pclk`` means lie 10 to 27 ps above these views, because the views are
written without a driving cell and the port's driver loads the root, so the
check of the views fails two ``pclk`` items. Sign-off's means are the figures
to use for ``pclk``.

2.3 The die's clock tree
------------------------

The die's tree must treat each engine's ``clk`` pin as a sink that already
has the engine's insertion delay behind it, and balance it against its other
sinks with that delay subtracted. The die's clock therefore reaches each
engine's pin about 563 ps earlier at SS than it reaches a plain register of
the die, so that the engine's registers see the clock at the die tree's mean
arrival. The engine's port budgets count from that mean arrival, which makes
them budgets against the die's own clock at the NoC router and the graph
scheduler. The same holds for ``pclk`` with about 112 ps at SS.

A tree that takes the engine's pin as a plain sink clocks the engine's
registers about 563 ps late at SS. Its outputs then reach the neighbours
that much later than their budget allows, and its inputs lose that much hold
margin. The insertion changes from 563.3 ps at SS to 369.2 ps at FF, so the
die must check the balance at every corner that it times, with the figure of
that corner.

The Liberty's port arcs count from the clock pin and contain the insertion
delay, so the die's own timing with the views is right whatever its tree
does. The balance only decides whether the die's paths fit the budgets of
section 1.2, against which the engine was signed off. Where the die's tree
takes a single insertion figure from the Liberty, that figure lies between
the minimum and the maximum and may differ from sign-off's mean arrival by
some tens of ps (the middle of the SS range at 0 ps transition is 541.8 ps,
against 563.3 ps). The difference counts against the port budgets.

3 Resets
========

Both resets are active low. Each is asserted asynchronously and released
through a two-flop synchronizer in its own domain, and all other flops take a
synchronous reset or none. Both clocks must therefore run while a reset is
asserted. The effect of each reset alone is given in Bushbuck-TCE
Triangle-Counting Engine, section 7.2. The minimum lengths are given in the
following table.

=====================  ===================  =================================
Reset                  Minimum length       Release
=====================  ===================  =================================
``rst_n`` alone        40 ns (4 ``pclk``    the core leaves reset on the
                       periods)             seventh ``clk`` edge after
                                            ``rst_n`` rises
``presetn`` alone      40 ns (4 ``pclk``    the APB slave leaves reset on
                       periods)             the third ``pclk`` edge after
                                            ``presetn`` rises
both (power-on)        both low together    as each alone
                       for 40 ns
=====================  ===================  =================================

The state of the AXI4 channel (a pending ``axi_arvalid``, the owed-beat count
and the discard flag) is cleared only when both resets are asserted
together. The engine is therefore started in the following order.

#. The supply is stable and both ``clk`` and ``pclk`` run at their
   functional periods.
#. ``rst_n`` and ``presetn`` are low together for at least 40 ns, while the
   NoC router holds no read burst for the engine.
#. The two resets are released, in either order.
#. APB accesses start from the fourth rising ``pclk`` edge after ``rst_n``
   rises and from the sixth after ``presetn`` rises. An access set up earlier
   may end with PSLVERR (after ``rst_n``) or with added wait states (after
   ``presetn``).
#. ``task_ready`` rises once the count banks have been cleared, about 2,048
   ``clk`` cycles (1.74 us) after the core leaves reset, when ``STATUS``
   reads 0x8. Fills and tasks can then start.

A core reset alone may be applied at any time with the same minimum length.
The AXI4 channel then keeps its handshakes and discards the beats still owed
before it issues a new burst, so the NoC router sees no change of protocol.
Any overlap of ``rst_n`` and ``presetn`` is a power-on: it clears the AXI4
channel state and withdraws a pending ``axi_arvalid``, so the two may be low
together only while the NoC router holds no read burst for the engine and
takes no AR. While ``test_mode`` is 1, each reset synchronizer passes its pin through to
the register behind it, so the tester controls the resets directly.

4 Power and IR drop
===================

4.1 Power
---------

The engine has one supply, VDD, and its return, VSS, so both rails carry the
same current. The power of the sustained merge workload at the typical
corner, from sign-off's power check, is listed in the following table.

==================================  =======================  ==================
Figure                              Value                    Source
==================================  =======================  ==================
Engine, base                        344.8 mW                 top run, 9decd0c
One slice, base                     74.24 mW, 67.4 mW of it  slice run, 9decd0c
                                    in the list banks
One slice, stepping B               74.26 mW                 slice run, 9decd0c
Engine, stepping B                  344.9 mW                 top run, 9decd0c
Current per rail, one engine        493 mA at 0.70 V         344.8 mW / 0.70 V
Eight engines                       2.76 W, 3.94 A per rail  8 x 344.8 mW
==================================  =======================  ==================

The SRAMs' power comes from their Liberty views and the stated figures of
5 mW per 256x128, 4 mW per 2048x39 and 3 mW per 256x64, and the activity
comes from a simulation without cell delays, so glitch power is left out.
Every power figure is an estimate.

4.2 IR drop
-----------

The static IR limit of 3% per rail is shared as 0.5% inside a slice and
2.5% at the top, since the drops of the levels add. The engine's analysis
holds every bump feed point at the supply, so the die's share above the
bumps (package and bumps) is not part of it. The shares and the drops
measured at 0.70 V are listed in the following table.

================  =======  ========  ==================  ==================  =========
Level             Share    Limit     VDD                 VSS                 Run
================  =======  ========  ==================  ==================  =========
Slice             0.5%     3.5 mV    0.396% (2.77 mV)    0.351% (2.46 mV)    8d9d5ee
Top               2.5%     17.5 mV   1.40% (9.81 mV)     1.995% (13.97 mV)   807cb1d
Engine, sum       3%       21.0 mV   1.80% (12.58 mV)    2.35% (16.43 mV)
================  =======  ========  ==================  ==================  =========

The stepping B slice drops the same 0.396% (f4bcb08). The stepping B top is
open. Each slice is analysed with its feed points where the top's M7 straps
cross its M6 supply pins. The drops rest on the estimated powers above.

The top's mesh is fed at a bump array on M9 whose assumptions are listed in
the following table (Bushbuck-TCE Top Floorplan, section 9).

=============================  ===============================================
Item                           Value
=============================  ===============================================
Bumps                          VDD and VSS alternate on a 20 um checkerboard,
                               so each rail has a bump every 40 um along rows
                               and columns, 330 per rail
Pad                            16 um, centred midway between a VDD and a VSS
                               M9 strap, covering two straps of its rail
Feed points                    each pad feeds its straps at three heights,
                               1,950 points on VDD and 1,980 on VSS
M8 and M9 mesh                 1.600 um straps, a VDD and VSS pair every
                               10.00 um, over the whole engine
=============================  ===============================================

The feed points are written by the top's flow beside its results
(``tce_top.power_sources.toml``), in the engine's coordinates. The die's
bump array must put a bump of each rail over the engine's feed points at
this pitch or closer, which fixes each engine's offset against the die's
bump grid. Otherwise the engine's drop must be analysed again with the die's
own bump positions.

5 Monitor keep-out
==================

The keep-out for the die's thermal and process monitor lies on the engine's
spine where the four slices meet, which is the array's hot spot. Its place
in the engine's coordinates is listed in the following table.

=============================  ===============================================
Item                           Value
=============================  ===============================================
Box                            (367.231, 186.820) to (407.231, 226.820) um,
                               40 x 40 um
Centre                         (387.231, 206.820) um, 56.3 um east of the
                               engine's centre and on its horizontal centre
                               line
Distance to the edges          367.231 um west, 254.539 um east, 186.820 um
                               south and north
Inside                         no cells, no rows, no engine routing or supply
                               on M1 to M4
=============================  ===============================================

The die places the monitor inside the box and may use M1 to M4 there. The
LEF shows the box open on M1 to M4, and the routed layout has no shape below
M5 and no instance inside it (LEF check of the base hand-off build).

The monitor's connections must leave the box upwards, on M5 and above,
because the engine's M1 to M4 surround it on every side. Above the box the
engine uses its own layers. Its signals may cross on M5 and M7 north to
south, and on M6 east to west, which is the only layer on which the engine
crosses the box east to west (325 of 625 M6 tracks in the global routing of
commit ed2d396, Bushbuck-TCE Top Floorplan, section 10). The clock trunk to
``u_slice1`` and ``u_slice3`` crosses it on M6, and the M7, M8 and M9 supply
straps run over it. The engine keeps no M6 supply strap over the box.

The LEF of the base hand-off build obstructs M5, M6 and M7 over the whole
engine, the box included, and leaves M8 and M9 free between the supply pins.
It therefore offers the die no via path from M8 down to the monitor. The
tracks above the box that the die may use for the monitor are not yet
reserved in the engine's routing or shown in its LEF, which is open
(section 9).

6 Scan
======

Every flop except the reset synchronizers is a scan flop (SDFH, whose QN
output inverts the data along a chain). Chains follow the clock domains, never
cross a slice boundary, and are balanced in length. The chains are listed in
the following table.

========  ======  ==========================  ===============  ===============
Chains    Clock   Flops                       Ports            Source
========  ======  ==========================  ===============  ===============
0 to 31   clk     ``u_slice<k>`` holds        south, M7,       slice flow of
                  chains ``8k`` to ``8k+7``,  below each       the layout
                  3,500 or 3,501 flops each   slice's pins     signed off on
                                                               8d9d5ee
32 to 34  clk     the top's ``clk`` flops,    south, below     Bushbuck-TCE
                  2,332, 2,332 and 2,331      the west         Top Floorplan,
                                              column           section 7
35        pclk    the APB slave, 84 flops     south, below     same
                                              the west column
========  ======  ==========================  ===============  ===============

In ``shift``, ``scan_en`` and ``test_mode`` are 1, and in ``func`` both are
0. ``scan_en`` is also the test enable of every clock gate, so every gated
register shifts. Each chain shifts on the clock of its own domain, with
``clk`` and ``pclk`` both at 10 ns (100 MHz). No chain crosses between the
domains, so the two clocks may come from one tester clock or two. A load of
the longest chain takes 3,501 shift cycles, 35.0 us at 100 MHz.

The scan ports are given a fifth of their clock period outside the engine
(section 1.2). Shift timing has +4,476 ps setup at SS and +4.3 ps hold at FF
at the top (807cb1d), and +7,507.6 ps setup at SS in the slice (8d9d5ee).
The project's scan shift simulation passes every chain of the routed slice
and top (503f1d8). The stepping B slice places its eight new flops into
existing chains. In release 1.0 all eight join chain 3 (3,509 flops). In
the current layouts each chain takes one (fbec4bf), so the stepping B
chains hold 3,501 or 3,502 flops, and the longest takes 3,502 shift cycles.
The scan shift simulation passes all of them (7e76ba7).

7 Stepping B
============

7.1 Change
----------

In the base design a probe read always beats a refill write on its list
bank. In stepping B each of the eight bank arbiters of a slice keeps one flag,
``refill_turn``, so that a probe never wins twice in a row on a bank while a
refill waits (Stepping B, section 1). Ports, registers and protocols are the
same in both revisions, and no register tells them apart. The outcome of
requests that meet on a bank is given in Bushbuck-TCE Interface, section 3.

The change was made as an ECO on the routed base slice. The differences
between the revisions are listed in the following table.

=============================  ========================  ========================
Item                           Base                      Stepping B
=============================  ========================  ========================
Bank arbiter                   probe before refill       refill turn after a
                                                         probe grant
Slice ECO (limit 300)          --                        105 instances (53 added,
                                                         32 resized, 20 moved)
Slice setup at SS, hold at FF  +21.98 ps, +8.7 ps        +21.95 ps, +8.7 ps
Slice mean ``clk`` arrival,    282.3 ps                  282.5 ps
SS
Slice sign-off                 SIGNOFF PASS (9decd0c)    SIGNOFF PASS (9decd0c)
Top sign-off                   SIGNOFF PASS (9decd0c)    SIGNOFF PASS (9decd0c)
=============================  ========================  ========================

7.2 Proofs
----------

The stepping B slice netlist is tied to the stepping B RTL by two proofs in
series, and the direct proof is a listed miss. The proofs are listed in the
following table.

===================================  ========================================
Proof                                Result
===================================  ========================================
Stepping B synthesis against the     EQUIVALENT (own proof, f4bcb08), and
stepping B RTL                       the same proof refuses the base
                                     synthesis
Patched slice against the stepping   PASS, sign-off's equivalence check
B synthesis                          register by register, ``scan_en`` held
                                     low (slice whole run, f4bcb08)
Patched slice directly against the   no answer, since the equivalence
stepping B RTL                       checker finds no relation between the
                                     registers (exit 2, after about 1,100 s
                                     on f4bcb08)
===================================  ========================================

The first two proofs stand in for the direct proof, which stays in as a
listed miss (Stepping B, section 4.1).

7.3 What stays the same
-----------------------

The slice's pins, pin order, outline and clock tree are frozen, and
sign-off's frozen check passed with the eight new flops as the tree's only
new sinks, each on an existing leaf (f4bcb08). The stepping B slice's LEF is
the same file as the base's, byte for byte, which the build of the stepping B
top checks. The stepping B top is the base top's layout with the stepping B
slice in its four places, and its frozen check passed for ports, netlist,
placement, base layers, pins, pin order, outline and clock tree (b0e8a2f).
The engine's pins, outline, LEF and clock tree are therefore the same in both
revisions, and a die can take either revision in any engine place. The
stepping B views give the engine's clock pins the same insertion delay as
the base's within 0.3 ps (section 2.2).

8 Views
=======

``make handoff`` builds the views of each level into
``build/handoff/<revision>/<level>/``, where the revision is ``base`` or
``b`` (stepping B) and the level ``tce_top`` or ``tce_slice``. Each level is
taken from the layout and extraction that its whole sign-off run judged.
``MANIFEST.json`` in ``build/handoff`` records the sum of every file and the
sign-off run of every layout, and the rule fails for a level whose view
checks fail or whose run is missing or did not pass. The views of the engine
are listed in the following table.

==========  ===============================  ===================================
View        Files                            Content
==========  ===============================  ===================================
GDS         ``tce_top.gds``                  the routed engine with the slices'
                                             layouts merged in
LEF         ``tce_top.lef``                  abstract of the outline, pins and
                                             obstructions
Liberty     ``tce_top_slow.lib``,            timing model of the ports and
            ``tce_top_typical.lib``,         clock pins at SS 0.63 V 100 C,
            ``tce_top_fast.lib``             0.70 V 25 C and 0.77 V 0 C
Netlist     ``tce_top.v``                    final netlist, with the slices as
                                             instances of ``tce_slice``
SPEF        ``tce_top_SS.spef``,             sign-off's extraction for each
            ``tce_top_TT.spef``,             timing corner
            ``tce_top_FF.spef``
SDC         ``tce_top_func.sdc``,            constraints of each mode, each
            ``tce_top_shift.sdc``            port delay referred to a register
                                             clock pin so that it counts from
                                             the mean arrival
==========  ===============================  ===================================

The slice's folder holds the same views of ``tce_slice``. The kit's
extraction rules hold one process corner, so the three SPEF files hold the
same parasitics. The Liberty views model the SRAMs from their typical-only
view with a 10% derate, so their figures are estimates.

The LEF of the base hand-off build was checked against the routed layout.
The results are listed in the following table.

===================================  ========================================
Property                             LEF of the base hand-off build
===================================  ========================================
Size                                 661.770 x 413.640 um
Signal pins                          935, on M4 to M7, 654 south and 281
                                     west, none on the north or east edge
Supply pins                          VDD and VSS on M8 (41 straps each) and
                                     M9 (66 straps each), with no
                                     obstruction over them
Keep-out                             no obstruction on M1 to M4 over the box
Obstructions                         M1 to M4 outside the box, M5 to M7
                                     over the whole engine
===================================  ========================================

The views of the base hand-off build were made from the layouts signed off on
8d9d5ee (slice) and 807cb1d (top). When these notes were written, the
stepping B views were being built and no manifest had been written. The
stepping B top has no sign-off verdict, so its level fails the rule until its
whole run passes.

9 Open figures
==============

The figure that no run has given yet is listed in the following table.

=========================================  ==================================
Figure                                     Section
=========================================  ==================================
Tracks above the keep-out for the          5
monitor, in the layout and the LEF
=========================================  ==================================
