..
   ============================================================
   targets.rst
   Targets against measured results
   ============================================================

==================================  ====================  ==========================================  ========
Target                              Limit                 Measured                                    Commit
==================================  ====================  ==========================================  ========
Merge throughput, cycle model       at least 3.6          3.82 IDs per lane-cycle, 4 lanes            1b0d37b
Merge throughput, bench             at least 3.6          3.966 (``test=workload``), slice release    b218e28
Core clock setup, slice (SS)        WNS 0 (851 ps)        +22.0 ps, TNS 0, slice release              b218e28
Core clock hold, slice (FF, SS)     0                     +8.7 ps, +26.3 ps, slice release            b218e28
Shift setup, slice (SS)             0 (10 ns)             +7.51 ns, slice release                     b218e28
Core clock setup, top (SS)          WNS 0 (851 ps)        +14.8 ps, TNS 0, top release                d0e7fbe
Core clock hold, top (FF, SS)       0                     +4.3 ps, +6.5 ps, top release               d0e7fbe
Shift setup, top (SS)               0 (10 ns)             +4.48 ns, top release                       d0e7fbe
Flat timing, top with slices        WNS 0                 +21.2 ps setup (SS), +4.2 ps hold (FF)      9c4b02e
Flat timing, stepping B top          WNS 0                 +21.2 ps setup (SS), +4.2 ps hold (FF)      fc91c2e
Router and deck DRC, slice          0                     0 and 0 (92 of 459 windows), release        b218e28
Router and deck DRC, top            0                     0 and 0 (563 of 2,814 windows), release     d0e7fbe
Slice die area (goal)               45,167 to 45,168 um2  45,167.7 um2, slice release                 b218e28
Top die area (goal)                 273,734 to 273,735    273,734.5 um2, top release                  d0e7fbe
Slice utilization                   62% at floorplan      62% at floorplan, 65.1% routed              b218e28
Channels between slices             at most 12 um         11.970 um, final layout                     3594265
Static IR drop, slice               0.5%                  0.40% VDD, 0.35% VSS, slice release         b218e28
Static IR drop, top                 2.5%                  1.40% VDD, 2.00% VSS, top release           d0e7fbe
Clock insertion, skew, slice (SS)   no limit              282 ps, 54 ps, slice release                b218e28
Clock insertion, skew, top (SS)     no limit              766 ps, 40 ps, top release                  d0e7fbe
Clock slew (TT)                     60 ps                 43.6 ps slice (b218e28), 46.2 ps top        807cb1d
SLVT share, final netlists          at most 28%           10.9% slice, 10.7% top with its slices      3594265
Slice cells (synthesized)           148,000 ceiling       76,088                                      adaf585
Top cells of own logic              60,000 ceiling        18,335                                      adaf585
Coverage, slice                     90% lines, branches   100%, 100%, slice release                   b218e28
Coverage, top                       90% lines, branches   100%, 99.75%, top release                   d0e7fbe
Mutants, slice (all, control)       85%, 70%              86.7% (26 of 30), 95%, slice release        b218e28
Mutants, slice, new bench           85%, 70%              90% (27 of 30), 95% (19 of 20)              f2cdc47
Mutants, top (all, control)         85%, 70%              96.7% (29 of 30), 95% (19 of 20), release   d0e7fbe
Scan chains                         every chain shifts    8 slice and 36 top chains pass              503f1d8
Slice netlists against RTL          proved equal          synthesized and laid-out netlists           934cf78
Top netlist against RTL             proved equal          laid-out netlist, slices as boxes, CI       eebb7e5
Sign-off, base slice                SIGNOFF PASS          SIGNOFF PASS, release bars                  b218e28
Sign-off, base top                  SIGNOFF PASS          SIGNOFF PASS, release bars                  d0e7fbe
Sign-off, stepping B slice          SIGNOFF PASS          SIGNOFF PASS, release bars                  d0e7fbe
Sign-off, stepping B top            SIGNOFF PASS          SIGNOFF PASS, release bars                  4f268ec
Stepping B ECO disturbance          at most 300           89 (37 added, 32 resized, 20 moved)         d0e7fbe
Stepping B setup, hold (SS, FF)     WNS 0, 0              +21.96 ps, +8.7 ps, slice-b release         d0e7fbe
==================================  ====================  ==========================================  ========
