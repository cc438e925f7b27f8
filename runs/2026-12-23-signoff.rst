..
   ============================================================
   2026-12-23-signoff.rst
   First whole sign-off runs of both levels
   ============================================================

==========================
First whole sign-off runs
==========================

1 Runs
======

The slice was signed off in full on its routed layout at commit 1a0d811,
and the top on its routed layout at commit 0e6e378, built on the slice's
views, in both modes and at SS, TT and FF. The bench changed while the top
run was in progress, so its function checks failed to build the bench, and
they were run again on commit 2feec0d together with the slice's function
checks (``--only bench,coverage,mutants,gatesim`` for the slice, and
``power``, ``ir`` and ``goals`` as well for the top). The RTL of the slice
is the same in all of these runs. The slice verdict of the whole run was
FAIL on its mutant score and on 12 unread task bits, which were listed with
their reason after the run and pass the structure check alone.

=================================  ======================  ======================
Check or figure                    Slice                   Top
=================================  ======================  ======================
Setup slack, SS (func)             +22.0 ps                +14.8 ps
Hold slack, FF (func)              +8.7 ps                 +4.3 ps
Hold slack, SS and TT (func)       +26.3 ps, +16.4 ps      +6.5 ps, +13.1 ps
Setup slack, SS (shift)            +7.51 ns                +4.48 ns
Clock slew, TT                     43.6 ps                 46.2 ps
Clock latency and skew, SS         282 ps, 54 ps           766 ps, 40 ps
Die                                266.382 x 169.560 um    661.770 x 413.640 um
Utilization (sign-off count)       65.1%                   74.7%
Router and deck DRC                0 and 0                 0 and 0
LVS (metal traced to pins)         PASS                    PASS
Static IR drop                     0.396% VDD, 0.352% VSS  1.40% VDD, 1.99% VSS
Power on the workload (TT)         73.9 mW                 343.3 mW
Lines and branches covered         100%, 100%              100%, 99.75%
Mutants caught, all and control    20 of 30, 18 of 20      26 of 30, 19 of 20
Checks failed                      mutants (structure      levels
                                   since listed)
=================================  ======================  ======================

The flow's own final report read the slice at +18.6 ps setup and +9.6 ps
hold, and the top at +19.2 ps and +4.8 ps, within 5 ps of sign-off.

2 Own checks
============

Flat timing of the top with each slice's final netlist and extraction
(``make flat-timing`` on the two whole runs) times every register-to-register
path across the levels. It found no violation: setup +21.2 ps at SS, on the
APB request into the core register file, and hold +4.2 ps at FF. Port paths
are left to sign-off, because their budgets count from the mean arrival at
the top's own registers. The check fails at a 600 ps clock (-229.8 ps, 65,806
endpoints).

The clock report (``make clock-report``) gives the arrival at the clock
pins of each level, in ps, as listed in the following table.

==========  ======================  ===================  ===================
Corner      Sinks                   Slice alone          In the top
==========  ======================  ===================  ===================
SS          registers               285 to 344, 306      767 to 831, 790
SS          SRAM clock pins         299 to 320           781 to 824
SS          top registers           --                   802 to 848, 821
TT          registers               210 to 264, 229      554 to 617, 578
FF          registers               165 to 220, 187      429 to 498, 458
==========  ======================  ===================  ===================

The last figure of each register row is the mean. The skew among all slice
registers in the top is 63.6 ps at SS, of which 58.4 ps is the slice's own.

3 Open
======

Every other check passed at both levels. The drops add to at most 1.80% on
VDD and 2.34% on VSS against the 3% per rail, and the memories' power is
that of their stated figures, so power and drop are estimates. The slice's
mutant score (20 of 30, 66.7%) is under the bar of 85%. The
survivors lie in a lane buffer slot's clock gate (its clock inverted), in
the reset terms of slot and pin clock gate enables, in the window's
``list_valid`` reset, in a stream offer's pick, in the galloping probe mask
and distance, and in a bank arbiter's probe mask. The benches reach these
lines but do not see the change at the ports. The top then fails its levels
check, because the slice's whole run did not pass.
