..
   ============================================================
   README.rst
   Runs of the flow and their records
   ============================================================

====
Runs
====

1 Table of runs
===============

The runs that reached a stage and decided something are listed in the
following table. Slack is at SS for setup and FF for hold, in ps, as the flow
reports it after the stage; a dash is a figure the run did not produce.

======================  ======  ==========  =======  ========  ====  ========  =====  ==========  ========
Run                     Level   Stage       WNS      TNS       Hold  Overflow  DRC    Area (um2)  Commit
======================  ======  ==========  =======  ========  ====  ========  =====  ==========  ========
six lanes, first cut    slice   placement   -71.0    -3,800    -5.4  0         --     29,341      1c7df1c
four lanes, before      slice   placement   -35.67   -959.78   --    --        --     --          c35d1f9
four lanes, retimed     slice   placement   -9.28    -24.42    --    --        --     --          c634762
stand-in slices         top     placement   -90.8    -328      --    15        --     --          460c710
four lanes              slice   final       +20.8    0         10.3  --        0      --          b5506ce
slice views             top     final       +17.7    0         5.7   --        0      --          ed2d396
======================  ======  ==========  =======  ========  ====  ========  =====  ==========  ========

The records of these runs are in this folder, one file for each decision.
``layout.png`` is written by ``flow/scripts/layout_image.tcl`` from the
routed top of commit ed2d396 and reduced in size for the README.
