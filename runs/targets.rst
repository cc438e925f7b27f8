..
   ============================================================
   targets.rst
   Targets against measured results
   ============================================================

=====================================  ==================  ========================================  ==========
Target                                 Limit               Measured                                  Commit
=====================================  ==================  ========================================  ==========
Merge throughput, cycle model          at least 3.6        3.82 IDs per lane-cycle, 4 lanes          1b0d37b
Merge throughput, bench                at least 3.6        3.965 (``test=workload``)                 fc35f0c
Core clock setup, slice routed (SS)    WNS 0 (851 ps)      +20.8 ps in the flow's final report       b5506ce
Core clock hold, slice routed (FF)     0                   +10.3 ps in the flow's final report       b5506ce
Core clock setup, top routed (SS)      WNS 0 (851 ps)      +15.1 ps, sign-off slack check            ed2d396
Core clock hold, top routed (FF)       0                   +6.3 ps, sign-off slack check             ed2d396
Router DRC, both levels                0                   0 markers after detailed routing          ed2d396
Slice utilization                      62% at floorplan    61.8%, slice 264.7 x 168.5 um             b5506ce
Channels between slices                at most 12 um       11.964 um                                 ed2d396
Outline                                1.6:1 landscape     658.3 x 411.5 um, 1.600:1                 ed2d396
Static IR drop                         0.5% slice, 2.5%    not yet run in sign-off                   --
                                       top
SLVT share                             at most 28%         14.4% of cells after synthesis            c35d1f9
Slice cells (synthesized)              148,000 ceiling     76,088                                    c634762
Top cells of own logic (synthesized)   60,000 ceiling      18,956                                    1c7df1c
Mutants, all modules                   26 of 30            23 of 30 in sign-off                      fc35f0c
Mutants, control logic                 14 of 20            14 of 20 in sign-off                      fc35f0c
Scan chains                            every chain shifts  8 slice and 36 top chains pass            cda0970
Slice netlist against RTL              proved equal        equivalent (synthesized netlist)          b5506ce
Sign-off                               SIGNOFF PASS        not run in full                           --
=====================================  ==================  ========================================  ==========
