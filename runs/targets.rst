..
   ============================================================
   targets.rst
   Targets against measured results
   ============================================================

==================================  ====================  ==========================================  ========
Target                              Limit                 Measured                                    Commit
==================================  ====================  ==========================================  ========
Merge throughput, cycle model       at least 3.6          3.82 IDs per lane-cycle, 4 lanes            1b0d37b
Merge throughput, bench             at least 3.6          3.966 (``test=workload``), slice run        8f65b15
Core clock setup, slice (SS)        WNS 0 (851 ps)        +22.0 ps, TNS 0, slice run                  8f65b15
Core clock hold, slice (FF, SS)     0                     +8.7 ps, +26.3 ps, slice run                8f65b15
Shift setup, slice (SS)             0 (10 ns)             +7.51 ns, slice run                         8f65b15
Core clock setup, top (SS)          WNS 0 (851 ps)        +52.3 ps, TNS 0, top run                    8f65b15
Core clock hold, top (FF, SS)       0                     +8.1 ps, +13.0 ps, top run                  8f65b15
Shift setup, top (SS)               0 (10 ns)             +4.49 ns, top run                           8f65b15
Flat timing, top with slices        WNS 0                 +21.9 ps setup (SS), +8.8 ps hold (FF)      8f65b15
Flat timing, stepping B top         WNS 0                 +21.9 ps setup (SS), +8.8 ps hold (FF)      8f65b15
Router and deck DRC, slice          0                     0 and 0 (92 of 459 windows), slice run      8f65b15
Router and deck DRC, top            0                     0 and 0 (563 of 2,814 windows), top run     8f65b15
Slice die area (goal)               45,167 to 45,168 um2  45,167.7 um2, slice run                     8f65b15
Top die area (goal)                 273,734 to 273,735    273,734.5 um2, top run                      8f65b15
Slice utilization                   62% at floorplan      62% at floorplan, 65.1% routed              8f65b15
Channels between slices             at most 12 um         11.970 um, final layout                     3594265
Static IR drop, slice               0.5%                  0.40% VDD, 0.35% VSS, slice run             8f65b15
Static IR drop, top                 2.5%                  1.40% VDD, 2.00% VSS, top run               8f65b15
Clock insertion, skew, slice (SS)   no limit              282 ps, 54 ps, slice run                    8f65b15
Clock insertion, skew, top (SS)     no limit              538 ps, 42 ps, top run                      8f65b15
Clock slew (TT)                     60 ps                 43.6 ps slice, 43.6 ps top                  8f65b15
SLVT share, final netlists          at most 28%           10.9% slice, 10.9% top with its slices      8f65b15
Slice cells (synthesized)           148,000 ceiling       76,088                                      adaf585
Top cells of own logic              60,000 ceiling        18,335                                      adaf585
Coverage, slice                     90% lines, branches   100%, 100%, slice run                       8f65b15
Coverage, top                       90% lines, branches   100%, 99.75%, top run                       8f65b15
Mutants, slice (all, control)       85%, 70%              90% (27 of 30), 95% (19 of 20), slice run   8f65b15
Mutants, top (all, control)         85%, 70%              96.7% (29 of 30), 95% (19 of 20), top run   8f65b15
Mutants, stepping B top             85%, 70%              96.7% (29 of 30), 95% (19 of 20)            8f65b15
Scan chains                         every chain shifts    8 slice and 36 top chains pass, both        8f65b15
                                                          revisions; stepping B 3,501 to 3,502 flops
Slice netlists against RTL          proved equal          synthesized and laid-out netlists           934cf78
Top netlist against RTL             proved equal          laid-out netlist, slices as boxes, CI       eebb7e5
Sign-off, base slice                SIGNOFF PASS          SIGNOFF PASS, release bars                  8f65b15
Sign-off, base top                  SIGNOFF PASS          SIGNOFF PASS, release bars                  8f65b15
Sign-off, stepping B slice          SIGNOFF PASS          SIGNOFF PASS, release bars                  8f65b15
Sign-off, stepping B top            SIGNOFF PASS          SIGNOFF PASS, release bars                  8f65b15
Stepping B ECO disturbance          at most 300           105 (53 added, 32 resized, 20 moved)        8f65b15
Stepping B setup, hold (SS, FF)     WNS 0, 0              +21.95 ps, +8.7 ps, slice-b run             8f65b15
==================================  ====================  ==========================================  ========
