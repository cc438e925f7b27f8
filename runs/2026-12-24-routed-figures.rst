..
   ============================================================
   2026-12-24-routed-figures.rst
   Own figures of the routed levels, both revisions
   ============================================================

===================================
Own Figures of the Routed Levels
===================================

1 Measurement
=============

The floorplan and scan targets were checked before only on the placed
layouts, and the SLVT share only at synthesis. ``make check-routed`` now
measures them on the final layouts and netlists of both levels, and
``REVISION=b`` measures stepping B. The floorplan checks read the final DEF
(``CHECK_STAGE=final``), which adds the routed layers of every signal and
supply wire, the wires that enter the keep-out, the top's pin layers by edge
and the routed utilization. ``scripts/check_slvt.py`` counts the cells of
each flavour in the final netlist, and at the top also the engine with its
four slices. ``scripts/check_clocks.py`` judges the clock report of the
sign-off runs (``make clock-report``). The stepping B top has no netlist of
its own, because it keeps the base top's, so its cells are counted from its
DEF. Both readers give the same counts for the base top.

The runs were made on the work tree on HEAD 3416177, on the layouts of the
following table, with two threads at ``nice -n 15`` beside the sign-off runs.

=========================  ================================================
Layout                     Files
=========================  ================================================
Base slice                 ``tce_slice/final/tce_slice.def`` and the flow's
                           ``6_final.v`` (2026-12-23 21:12)
Base top                   ``tce_top/final/tce_top.def`` and the flow's
                           ``6_final.v`` (2026-12-23 21:17)
Stepping B slice           ``stepping_b/tce_slice/final/tce_slice.{def,v}``
                           (2026-12-24 05:39)
Stepping B top             ``stepping_b/tce_top/final/tce_top.def``
                           (2026-12-24 08:46)
Clock arrivals             netlists and SPEF of the sign-off runs
                           ``tce_slice``, ``tce_top``, ``tce_slice-b`` and
                           ``tce_top-b``
=========================  ================================================

2 Results
=========

The SLVT limit is a share of cells, so fill, decap and tap cells, which
carry no logic, and the SRAMs are not counted. The top's tree skew is the
spread of arrivals over the top's registers and SRAM clock pins, the sinks
of the tree whose limit the floorplan sets at 40 ps. The level difference is
that between the mean arrival of the top's sinks and that of the slice
registers in the top, which the slice port budget allows 40 ps for. The pin
edges and layers of the top are those of the Top Floorplan, section 6, and
the slice's pins lie on the south edge on a vertical layer. The figures are
listed in the following table.

================================  ===============  ====================  ====================  ====================  ====================
Figure                            Target           Base slice            Base top              Stepping B slice      Stepping B top
================================  ===============  ====================  ====================  ====================  ====================
SLVT share of cells               at most 28%      10.9% (9,793 of       9.1% own, 10.7%       10.9% (9,793 of       9.1% own, 10.7%
                                                   89,852)               engine (393,697)      89,889)               engine (393,845)
Utilization, routed               62% at the       65.1%                 74.7%, no target      65.1%                 74.7%, no target
                                  floorplan
Channels between slices           at most 12 um    --                    11.970, 11.970 um     --                    11.970, 11.970 um
Keep-out cells, blockage          none, present    --                    0, present            --                    0, present
Keep-out routing blockages        M1 to M4         --                    M1 to M4              --                    none (FAIL)
Keep-out wires (M1 to M4)         none, nor        --                    0 of 3,667 signal,    --                    0 of 3,667 signal,
                                  supply on M6                           0 of 157 supply                             0 of 157 supply
Signal, supply layers             slice M6, M6;    M1 to M6, M1 to M6    M1 to M7, M1 to M9    M1 to M6, M1 to M6    M1 to M7, M1 to M9
                                  top M7, M9
Pin edges                         by edge          0 off the south edge  0 off their edge      0 off the south edge  0 off their edge
Pin layers                        by edge          M5                    0 off their layers    M5                    0 off their layers
Scan chains, lengths              within 1 flop    3,500 to 3,501        32 to 35 reach        3,500 to 3,509        32 to 35 reach
                                                                         their flops           (FAIL)                their flops
Top tree skew (SS, TT, FF)        at most 40 ps    --                    67.4 (FAIL), 35.6,    --                    67.3 (FAIL), 35.5,
                                                                         34.6 ps                                     34.6 ps
Level difference (SS, TT, FF)     at most 40 ps    --                    31.5, 10.0, 3.9 ps    --                    31.3, 9.8, 4.0 ps
Slice insertion (SS), skew        no own limit     285.3 to 343.7 ps,    --                    285.5 to 343.9 ps,    --
                                                   58.4 ps                                     58.4 ps
================================  ===============  ====================  ====================  ====================  ====================

Every kept bad input was refused, as listed in the following table
(``make check-routed-faults``, also with ``REVISION=b``).

=============================================  ==========================
Case                                           Verdict
=============================================  ==========================
``check_routed/slice_wire_m7.tcl``             ``FAIL  signal_layers``
``check_routed/keepout_wire.tcl``              ``FAIL  keepout_signal_wires``
``check_slvt/slvt_heavy.v`` (30.0%)            ``FAIL  slvt_share``
``check_clocks/top_level_gap.rpt`` (60.0 ps)   ``FAIL  level_difference``
=============================================  ==========================

``make check-floorplan`` still passes on the placed layouts with the new pin
layer check, and ``make check-floorplan-faults`` still refuses both kept
settings.

3 Misses
========

The top's tree misses its skew limit at SS at both revisions. The top's
registers alone span 802.4 to 847.9 ps (45.5 ps), and the SRAM clock pins
arrive from 780.5 ps, 22 ps ahead of the earliest register. At TT and FF the
spread is 35.6 and 34.6 ps. Sign-off's own clock skew figure of the base top
(40.1 ps) has no limit and is counted between related registers, not over
all sinks.

The stepping B slice places all eight new flops in chain 3, which now holds
3,509 flops against 3,500 and 3,501 in the others. Every chain still runs
from its scan input to its scan output, and all 28,013 scan flops are on a
chain. A load takes 3,509 shift cycles instead of 3,501.

The stepping B top's DEF has the keep-out's placement blockage but not its
routing blockages on M1 to M4. The rule that builds it copies the flow's own
``6_final.def``, which lacks them, while the base top's DEF is written from
the final database and keeps them. The wires are the base top's, so no wire
enters the keep-out, but a router that reads this DEF is not kept out of it.
The stepping B top sign-off folder holds a DEF from 08:25 that still has all
five blockages, so its clock figures above are not affected.

Commit d0e7fbe made the rule copy the base top's DEF of record, so that the
stepping B top's DEF equalled the base top's byte for byte, and ``make
routed-top REVISION=b`` on that DEF passed all 15 items, ``keepout_routing``
among them, in 35 s. The stepping B top's release run on d0e7fbe then failed
its frozen check with ``frozen.start is the final layout itself``, because
the final DEF was now the start DEF. e4825e0 returns to the flow's DEF, and
the miss stays listed.

4 Unchecked
===========

The slice has no keep-out and no channel of its own, so those rows are empty
there. The routed utilization is reported only, because the target holds at
the floorplan. The ``tce_top-b`` sign-off folder has no ``report.json``, so
its netlist and extraction were read as they stand. The shift simulation of
the stepping B chains was not run.
