..
   ============================================================
   targets.rst
   Targets against measured results
   ============================================================

==================================  ====================  ========================================  ========
Target                              Limit                 Measured                                  Commit
==================================  ====================  ========================================  ========
Merge throughput, cycle model       at least 3.6          3.82 IDs per lane-cycle, 4 lanes          1b0d37b
Merge throughput, bench             at least 3.6          3.966 (``test=workload``)                 2feec0d
Core clock setup, slice (SS)        WNS 0 (851 ps)        +22.0 ps, sign-off slack check            1a0d811
Core clock hold, slice (FF)         0                     +8.7 ps, sign-off slack check             1a0d811
Core clock setup, top (SS)          WNS 0 (851 ps)        +14.8 ps, sign-off slack check            0e6e378
Core clock hold, top (FF)           0                     +4.3 ps, sign-off slack check             0e6e378
Flat timing, top with slices        WNS 0                 +21.2 ps setup (SS), +4.2 ps hold (FF)    9c4b02e
Router and deck DRC, both levels    0                     0 and 0                                   0e6e378
Slice utilization                   62% at floorplan      62% at floorplan, 65.1% routed            1a0d811
Slice outline                       fixed at the freeze   266.382 x 169.560 um                      4f1bab9
Channels between slices             at most 12 um         11.970 um                                 0e6e378
Outline                             1.6:1 landscape       661.770 x 413.640 um, 1.600:1             0e6e378
Static IR drop, slice               0.5%                  0.396% VDD, 0.352% VSS                    1a0d811
Static IR drop, top                 2.5%                  1.40% VDD, 1.99% VSS                      2feec0d
Clock slew (TT)                     60 ps                 43.6 ps slice, 46.2 ps top                0e6e378
SLVT share                          at most 28%           10.3% slice, 8.4% top (synthesis)         adaf585
Slice cells (synthesized)           148,000 ceiling       76,088                                    adaf585
Top cells of own logic              60,000 ceiling        18,335                                    adaf585
Coverage, slice                     90% lines, branches   100%, 100%                                8d9d5ee
Coverage, top                       90% lines, branches   100%, 99.75%                              2feec0d
Mutants, slice (all, control)       85%, 70%              86.7% (26 of 30), 95% (19 of 20)          8d9d5ee
Mutants, top (all, control)         85%, 70%              90% (27 of 30), 95% (19 of 20)            807cb1d
Scan chains                         every chain shifts    8 slice and 36 top chains pass            503f1d8
Slice netlists against RTL          proved equal          synthesized and laid-out netlists         934cf78
Sign-off, base                      SIGNOFF PASS          SIGNOFF PASS, slice and top               807cb1d
Sign-off, stepping B slice          SIGNOFF PASS          SIGNOFF PASS                              f4bcb08
Sign-off, stepping B top            SIGNOFF PASS          frozen fixed, 25 checks passed, open      b0e8a2f
Stepping B ECO disturbance          at most 300           89 (37 added, 32 resized, 20 moved)       f4bcb08
Stepping B setup, hold (SS, FF)     WNS 0, 0              +21.96 ps, +8.7 ps                        f4bcb08
==================================  ====================  ========================================  ========
