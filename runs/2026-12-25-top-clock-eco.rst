..
   ============================================================
   2026-12-25-top-clock-eco.rst
   Routed flavour step of the top's leaf clock buffers
   ============================================================

=====================================================
Routed flavour step of the top's leaf clock buffers
=====================================================

1 Cause
=======

The clock report of the top signed off on 7e76ba7 spread the top's registers
and SRAM clock pins over 44.9 ps at SS, against the 40 ps to which the tree
is built (the pending row ``routed_top_skew``). The tree builder's log of
that layout gives the cause: it reports a skew of 43.0 ps for the tree of
``clk``, on its own estimate of the wires, and takes that as meeting the
limit. The routed wires then add 1 to 2 ps. The arrivals were listed sink by sink on the
routed database with sign-off's extraction at SS. They run from 555.8 to
600.7 ps without a gap. The earliest sinks are the east spine stage's
registers, on BUFx6f leaves near x = 448 um. The latest are the count FIFO's
and the AXI beat registers in the west column, on BUFx4 leaves behind clock
gates near x = 115 um. No single leaf or branch stands out, so only the two
ends of the spread can be moved.

On the same layout, ``pclk``'s root is the BUFx24 that ``-root_buf`` gives
every clock. With the BUFx2 driver of the constraints on the port, the
port's net carries 3.7 fF and the driver adds 23.5 ps to the mean arrival of
``pclk`` at SS (14.9 at TT, 10.1 at FF), more than half the spacing of the
corners in the engine's timing views, which are written without a driving
cell. The hand-off view check therefore found sign-off's TT and FF means
nearer the next slower view. With a BUFx4 root the driver adds 13.4, 8.5 and
5.7 ps (cells swapped in place on that layout, in a timing session of each
corner with and without the driver).

2 Change
========

Two steps were tried on the routed database in the hook after detailed
routing, each from the same placement and tree.

=====================  ========================================  ==================
Step                   What it changes                           Spread at SS (ps)
=====================  ========================================  ==================
resize, one round      35 leaf buffers one drive up or down,     43.7 to 37.7
                       legalized and routed again
resize, by subtree     the highest buffers with every sink at    43.7 to 44.6,
                       one end, one drive                        undone
flavour step           35 leaf buffers from LVT to RVT (27) or   43.7 to 32.7
                       to SLVT (8), nothing moved or routed
=====================  ========================================  ==================

Resizing changes a buffer's input load, which moves its parent's other
loads the other way, so later rounds widened the spread again and were
undone. The flavours of a cell have the same footprint, pins and input
load, so the flavour step moves only the sinks below the buffer and needs no
new wire. It was adopted (2c96cda, ``flow/scripts/top_clock_eco.tcl``) with
an aim of 35 ps (``TOP_CLOCK_ECO_SKEW``), which leaves 5 ps for the fill's
wires and sign-off's extraction. A first round takes half the excess from
each end and 1 ps more, later rounds at most 2 ps, and a round that widens
the spread is undone. On this layout one round reached 32.7 ps. ``pclk``'s
root becomes a BUFx4 in the hook after the tree (``TOP_APB_ROOT``).

3 Results
=========

The top was built again from the base slice of 8f65b15, in a scratch clone
with eight threads as ``make layouts`` builds it, with both changes. The
figures of the flow's final report are listed in the following table.

=================================  =============  ==============
Figure                             8f65b15        2c96cda
=================================  =============  ==============
Setup WNS, flow                    +38.69 ps      +58.82 ps
Hold WS, flow                      +8.01 ps       +7.28 ps
Hold buffers after the tree        1,467          1,465
Hold buffers after global route    2,627          2,474
Router DRC, antenna violations     0, 0           0, 0
Standard cell area                 5,339.8 um2    5,304.9 um2
=================================  =============  ==============

The slack change comes mostly from the new root of ``pclk``, which made the
placement repair after the tree take another course. The two sizing steps
of section 2 ended with the same setup WNS, so the worst path does not pass
a changed leaf.

A sign-off run of part of the checks (design, placement, parasitics,
corners, slack, electrical, power and levels, ``-j 3``) judged the new
layout beside the release run. Its routing check was ended by the kernel's
out-of-memory killer, which had been set to take this run first, and its
goals check lacked the bench's figure, which the run left out, so it gave no
verdict. The project's clock report and flat timing ran on its extraction,
with the flow's netlist in place of sign-off's, which this run did not
write. The figures are listed in the following table, those of 8f65b15 from
its whole run on 7e76ba7 (the same layout).

=======================================  ===================  ===================
Figure                                   7e76ba7 (8f65b15)    2c96cda, partial
=======================================  ===================  ===================
Setup WNS at SS, sign-off                +52.3 ps             +64.2 ps
Hold at FF and SS, sign-off              +8.1 and +13.0 ps    +4.1 and +22.8 ps
Top tree spread, SS, TT, FF              44.9, 34.4, 31.7 ps  36.1, 32.0, 32.8 ps
Level difference at SS                   2.4 ps               5.4 ps
Mean arrival of ``pclk`` at SS           141.9 ps             144.4 ps
Flat timing, setup SS and hold FF        +21.9 and +8.8 ps    +21.9 and +8.8 ps
Power                                    343.8 mW             343.7 mW
=======================================  ===================  ===================

The clock check (``scripts/check_clocks.py``) passes at all three corners.
The worst hold at FF is an AXI read data input, ``axi_rdata[88]`` into
``u_axi_channel.beat_data[88]``, whose leaf was not changed. Its input delay
counts from the mean arrival of the registers, which the flavour step moved,
and from a repair made before it. It passes with 4.1 ps.

On the new layout, the scan walk of every chain, the floorplan check, the
proof of the laid-out top against its RTL with the slices as boxes
(EQUIVALENT), ``routed-top`` and the SLVT share (10.9% with the slices)
pass, for the base and for stepping B, whose top takes the base's DEF.

4 Not run
=========

No whole sign-off run has judged this layout or its stepping B top, and no
hand-off views were built from it. The check of the hand-off views
against sign-off's mean clock arrival needs the clock audit, which this run
left out, so the ``pclk`` item of that check is still open. The release run
of this session was started on 8f65b15, before the change.
