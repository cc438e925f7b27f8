..
   ============================================================
   2026-12-25-refill-bound-banks.rst
   Stepping B refill bound on every bank of every slice
   ============================================================

====================================================
Stepping B refill bound on every bank of every slice
====================================================

1 Cause
=======

The stepping B top's whole run left control mutant 104 alive. It holds
``probe_win & refill_valid`` at 0 in the turn flag of ``u_slice2``'s bank 1
arbiter, so that bank keeps the base rule and a refill word can lose four
cycles in a row to probes. The ``refill_bound`` run filled only slice 0 while
its lanes probed only bank 0, so no fill word ever met a probe on another bank
or in another slice. The mutants file of that run gives::

   104,control,survived,,"../../build/stepping_b/rtl/tce_bank_arb.sv:109: 'probe_win & refill_valid'
   stuck at 0 in 'refill_turn <= 1'b0;', in the logic of u_slice2.g_bank[1].u_bank_arb.refill_turn"

2 Fix
=====

``refill_bound`` now probes every bank of every slice. Each search has a
three-word long list whose middle word lies in the chosen bank, and eleven
short IDs within that word, so all its probes read that bank. Four such
searches are staged for each bank in every slice (short lists from offset 256,
long lists in words 7 to 40, 38 beats in all).

The run first fills the same 32 beats into each slice alone. It then makes
eight rounds with galloping on. In round r slice s searches on bank
(r + s) mod 8, one new search a slice every 18 cycles, which keeps all four
lanes busy. During the round the 32 beats are filled into each slice in turn,
and the round ends once the searches have drained. Every bank of every slice
thus takes 16 fill words while four lanes probe it. With R beats offered in
every cycle, beat j + 4 waits for the credit of beat j, so the longest span of
four beats on R shows the worst delay of a beat. The run fails a slice and bank
whose span under probes exceeds its span alone by more than one cycle
(specification, section 4.5), and also one whose span does not grow at all,
because there the probes met no fill word and the bank was not tested. All
four slices are checked at both levels. At the slice level they are four
copies of the design under test.

3 Results
=========

The runs were made on the work tree on HEADs 7e76ba7 and 5a2405f, which
differ only in records, and were built with sign-off's simulator options. The
mutants were replayed as in Tests for the surviving mutants, section 2:
sign-off's mutated netlist of the whole run, one mutant chosen by its number,
and the same binary with no mutant chosen for the clean design. The base design was run from ``designs/tce_top.json`` with
``+stepping=b`` added. The gate-level runs used the final netlists of the last
release runs, from seed 1 and from all ones. The outcomes are listed in the
following table.

=================================  ==============  ======================  =====
Design                             Alone (cycles)  Under probes (cycles)   Run
=================================  ==============  ======================  =====
stepping B top, RTL, seeds 1 to 3  10              11 on all 32 banks      PASS
stepping B slice, RTL              10              11 on all 32 banks      PASS
stepping B top, final netlist      10              11 on all 32 banks      PASS
stepping B slice, final netlist    10              11 on all 32 banks      PASS
base top RTL                       10              12 to 14 on all 32      FAIL
top-b mutant 104 replay            10              13 on slice 2 bank 1,   FAIL
                                                   11 on the other 31
slice-b mutant 100 replay          10              12 or 13 on bank 0 of   FAIL
                                                   every slice, 11 on the
                                                   others
clean replay of either netlist     10              11 on all 32 banks      PASS
=================================  ==============  ======================  =====

The lines of the mutant 104 replay are::

   NOTE slice 2: four beats on R span 10 cycles alone and 11 13 11 11 11 11 11 11 under probes on banks 0 to 7
   ERROR cycle 14284 test refill_bound: slice 2: four fill beats spanned 13 cycles under probes on bank 1,
         above 10 alone plus 1
   BENCH FAIL

Mutant 100 holds ``~refill_turn`` at 1 in bank 0's ``probe_win``. At the
slice level the mutated slice stands in all four places, so each slice fails
on bank 0.

The lower bound was checked with a copy of the bench whose rounds push no
search. The spans under probes then stay at 10, and the run fails on all 32
banks::

   ERROR cycle 12780 test refill_bound: slice 0: no fill word waited for a probe on bank 0, so the bound went untested

4 Time
======

The run grows from 4,574 to 14,292 cycles. The processor times of one run
are listed in the following table, taken on the shared machine, where they
varied by up to a factor of 1.7 between repeats.

=================================  ============  ==============
Run                                Before (s)    After (s)
=================================  ============  ==============
stepping B top, RTL                2.0           4.5 to 7.5
stepping B slice, RTL              1.3           4.3
stepping B top, final netlist      2.7 to 2.9    10.6 to 14.0
stepping B slice, final netlist    2.1 to 3.3    8.8 to 18.1
top-b mutant netlist               0.9 to 3      6.7 to 7.0
slice-b mutant netlist             --            3.3 to 3.4
=================================  ============  ==============

Sign-off's bench check (``--only design,bench``) then passed on the work
tree on 5a2405f at both stepping B levels, with the totals in the following
table.

=================  ====  ==============================  =====================
Level              Runs  All runs, as sign-off measured  ``refill_bound`` (s)
=================  ====  ==============================  =====================
stepping B top     8     64 s                            4.2
stepping B slice   8     67 s                            4.5
=================  ====  ==============================  =====================

5 Not checked
=============

No whole mutants run was made, so the mutant figures of the stepping B top
(29 of 30 and 18 of 20) and slice stay as their whole runs measured them.
Only mutants 104 and 100 were replayed. The searches are pushed at a fixed
rate rather than on completion, so a change of the lane timing that slows a
search well beyond 23 cycles a slice lengthens the drain of each round, and
one that speeds it up leaves lanes idle between searches, which weakens the
check of the base rule. The lower bound on the span reports only the case in
which no fill word meets a probe.
