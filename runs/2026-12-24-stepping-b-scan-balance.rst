..
   ============================================================
   2026-12-24-stepping-b-scan-balance.rst
   Scan chain balance of the stepping B slice
   ============================================================

==========================================
Scan chain balance of the stepping B slice
==========================================

1 Cause
=======

The stepping B ECO puts each bank's new ``refill_turn`` register at the
middle of the bank's four request decodes, on the clock leaf of the nearest
register, and into that register's scan chain just ahead of it. The eight
arbiters stand together in the middle of the crossbar, so the nearest
register is in chain 3 for every bank, and chain 3 grows from 3,501 to 3,509
flops while the others keep 3,500 or 3,501 (``make check-routed
REVISION=b``). The chains are stitched by location, so from the arbiters'
middle, at about (116, 36) um, the nearest register of each chain lies at the
following distances, read from the stepping B slice's DEF of record.

=====  ======  ======  ======  ======  ======  ======  ======  ======
Chain  0       1       2       3       4       5       6       7
=====  ======  ======  ======  ======  ======  ======  ======  ======
um     82      53      27      0.3     16      63      83      106
=====  ======  ======  ======  ======  ======  ======  ======  ======

2 Change
========

The ECO script walks every chain from its scan input port, through the
buffers and inverters on it, and gives each bank's register to a chain of
its own: bank by bank, the nearest register of a chain that has no new
register yet becomes the scan neighbour, and the new register goes just
ahead of it. The clock leaf is still that of the nearest register on an
ungated leaf. Because the scan neighbour can stand up to 106 um away, a
BUFx2 beside the neighbour takes its old scan input to the new register, and
a BUFx2 beside the new register drives the neighbour's scan input. A first
try without the two buffers extended the previous register's output, which
is also a functional net, to the new register: one lane's path through
``slot_data[65]`` then had a slew of 267 ps and the final report missed
setup by 16.8 ps (TNS -31.1 ps). With the buffers, no functional net carries
the scan wires.

The change was first kept as a patch of ``flow/scripts/eco_stepping_b.tcl``
beside this record, and applied in commit fbec4bf (section 5).

3 Results
=========

The patch was applied to a detached copy of commit e1e6f82 and run with
``make slice-b-final`` (four threads, 1 min 32 s) in a build folder of its
own that held copies of the routed base slice and the stepping B synthesis.
The figures are given in the following table, beside those of the stepping
B slice of record, from the same flow steps.

=====================================  ==================  ==================
Figure                                 Of record           Balanced
=====================================  ==================  ==================
Scan chains (walk of the final DEF)    3,500 to 3,509      3,501 to 3,502
Scan shift of every chain              pass                pass, 3,758 cycles
                                                           at 10 ns, 8 chains
Cells added by the ECO                 37                  53
Cells widened, moved                   32, 20              32, 20
ECO instances (added, widened, moved)  89, by sign-off     105, by the same
                                                           count from the DEFs
Setup WNS, final report                +15.7 ps            +16.1 ps
Hold WNS, final report                 +9.6 ps             +9.6 ps
Router DRC at the end                  0                   0
=====================================  ==================  ==================

Banks 0 to 7 join chains 3, 4, 2, 1, 5, 0, 6 and 7, at 0.2, 18.4, 25.4,
52.7, 64.5, 82.0, 83.9 and 106.3 um from their scan neighbours. Chains 1, 3,
4, 6 and 7 now hold an even number of flops and so shift without inverting,
and chains 0, 2 and 5 invert, where the base's chains 1, 3, 4, 6 and 7
inverted.

4 Not run
=========

Sign-off was not run on the balanced slice, so its verdict, its extracted
slacks in both modes and its own count of the ECO instances are unknown.
Adopting the change needs a new stepping B slice and top, a run of each
that records its figures in ``runs/signoff.csv`` (the ECO instance count
changes from 89), and then a run of each under the release bars. The
stepping B top was not rebuilt with the balanced slice.

5 Adopted
=========

Commit fbec4bf puts the change into ``flow/scripts/eco_stepping_b.tcl``.
``make layouts`` on 7e76ba7 built the stepping B slice from the rebuilt base
slice with the same result as section 3 (53 cells added, 32 widened, banks
on chains 3, 4, 2, 1, 5, 0, 6 and 7 at the same distances). The own checks
of that build (``make own-layout-checks-b``) gave the following lines.

::

   PASS  scan_balance  lengths 3501, 3502, 3501, 3502, 3502, 3501, 3502, 3502
   PASS  scan_cover  28013 of 28013 scan flops on a chain
   scan: PASS in 18 s  SCAN PASS: 8 chains, longest 3502 flops

The figures of sign-off on the adopted slice are in the runs table and in
the record of the whole sign-off run that followed.
