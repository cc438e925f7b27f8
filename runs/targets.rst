..
   ============================================================
   targets.rst
   Targets against measured results
   ============================================================

=====================================  ==================  ======================================  ==========
Target                                 Limit               Measured                                Commit
=====================================  ==================  ======================================  ==========
Merge throughput, cycle model          at least 3.6        3.82 IDs per lane-cycle, 4 lanes        1b0d37b
Merge throughput, bench                at least 3.6        not yet measured on the current RTL     --
Core clock setup, slice placed (SS)    WNS 0 (851 ps)      -9.28 ps, TNS -24.4 ps                  c634762
Core clock setup, top placed (SS)      WNS 0 (851 ps)      not yet measured on the slice views     --
Hold (FF)                              0                   not yet measured after the clock tree   --
Slice utilization                      62% at floorplan    61.7% (six-lane outline)                8622fa5
Channels between slices                at most 12 um       11.988 um                               460c710
Outline                                1.6:1 landscape     611.7 x 382.3 um, 1.600:1               460c710
Static IR drop                         0.5% slice, 2.5%    not yet run                             --
                                       top
SLVT share                             at most 28%         14.4% of cells after synthesis          c35d1f9
Slice cells (synthesized)              148,000 ceiling     76,088                                  c634762
Top cells of own logic (synthesized)   60,000 ceiling      18,956                                  1c7df1c
Sign-off                               SIGNOFF PASS        not run in full                         --
=====================================  ==================  ======================================  ==========
