..
   ============================================================
   targets.rst
   Targets against measured results
   ============================================================

==================================  ====================  ==========================================  ========
Target                              Limit                 Measured                                    Commit
==================================  ====================  ==========================================  ========
Merge throughput, cycle model       at least 3.6          3.82 IDs per lane-cycle, 4 lanes            1b0d37b
Merge throughput, bench             at least 3.6          3.966 (``test=workload``), slice run        9decd0c
Core clock setup, slice (SS)        WNS 0 (851 ps)        +22.0 ps, TNS 0, slice run                  9decd0c
Core clock hold, slice (FF, SS)     0                     +8.7 ps, +26.3 ps, slice run                9decd0c
Shift setup, slice (SS)             0 (10 ns)             +7.51 ns, slice run                         9decd0c
Core clock setup, top (SS)          WNS 0 (851 ps)        +40.7 ps, TNS 0, top run                    9decd0c
Core clock hold, top (FF, SS)       0                     +7.4 ps, +24.9 ps, top run                  9decd0c
Shift setup, top (SS)               0 (10 ns)             +4.41 ns, top run                           9decd0c
Flat timing, top with slices        WNS 0                 +21.9 ps setup (SS), +7.3 ps hold (FF)      9decd0c
Flat timing, stepping B top         WNS 0                 +21.9 ps setup (SS), +7.3 ps hold (FF)      9decd0c
Router and deck DRC, slice          0                     0 and 0 (92 of 459 windows), slice run      9decd0c
Router and deck DRC, top            0                     0 and 0 (563 of 2,814 windows), top run     9decd0c
Slice die area (goal)               45,167 to 45,168 um2  45,167.7 um2, slice run                     9decd0c
Top die area (goal)                 273,734 to 273,735    273,734.5 um2, top run                      9decd0c
Slice utilization                   62% at floorplan      62% at floorplan, 65.1% routed              9decd0c
Channels between slices             at most 12 um         11.970 um, final layout                     3594265
Static IR drop, slice               0.5%                  0.40% VDD, 0.35% VSS, slice run             9decd0c
Static IR drop, top                 2.5%                  1.41% VDD, 2.00% VSS, top run               9decd0c
Clock insertion, skew, slice (SS)   no limit              282 ps, 54 ps, slice run                    9decd0c
Clock insertion, skew, top (SS)     no limit              563 ps, 35 ps, top run                      9decd0c
Clock slew (TT)                     60 ps                 43.6 ps slice, 37.3 ps top                  9decd0c
SLVT share, final netlists          at most 28%           10.9% slice, 10.8% top with its slices      9decd0c
Slice cells (synthesized)           148,000 ceiling       76,088                                      adaf585
Top cells of own logic              60,000 ceiling        18,360                                      9decd0c
Coverage, slice                     90% lines, branches   100%, 100%, slice run                       9decd0c
Coverage, top                       90% lines, branches   100%, 99.75%, top run                       9decd0c
Mutants, slice (all, control)       85%, 70%              86.7% (26 of 30), 95% (19 of 20), slice     9decd0c
Mutants, top (all, control)         85%, 70%              96.7% (29 of 30), 95% (19 of 20), top run   9decd0c
Mutants, stepping B top             85%, 70%              96.7% (29 of 30), 95% (19 of 20)            9decd0c
Scan chains                         every chain shifts    8 slice and 36 top chains pass, both        9decd0c
                                                          revisions; stepping B 3,501 to 3,502 flops
Slice netlists against RTL          proved equal          synthesized and laid-out netlists           934cf78
Top netlist against RTL             proved equal          laid-out netlist, slices as boxes           9decd0c
Sign-off, base slice                SIGNOFF PASS          SIGNOFF PASS, with record                   9decd0c
Sign-off, base top                  SIGNOFF PASS          SIGNOFF PASS, with record                   9decd0c
Sign-off, stepping B slice          SIGNOFF PASS          SIGNOFF PASS, with record                   9decd0c
Sign-off, stepping B top            SIGNOFF PASS          SIGNOFF PASS, with record                   9decd0c
Stepping B ECO disturbance          at most 300           105 (53 added, 32 resized, 20 moved)        9decd0c
Stepping B setup, hold (SS, FF)     WNS 0, 0              +21.95 ps, +8.7 ps, slice-b run             9decd0c
==================================  ====================  ==========================================  ========
