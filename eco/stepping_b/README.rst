..
   ============================================================
   README.rst
   Stepping B: the bank arbiter change and its ECO
   ============================================================

==========
Stepping B
==========

1 Change
========

Each slice holds eight bank arbiters (``tce_bank_arb``). In the base design a
probe read always beats a refill write on its bank. In stepping B each arbiter
keeps one flag, ``refill_turn``, which is set when the bank grants a probe
while a refill is waiting, and cleared in every other cycle and by reset.
While the flag is set the bank grants no probe, and the refill, which waits
until its own grant, wins: the arbiter takes the flag itself as a refill
request, so that no stream can take that cycle either. A probe therefore never wins twice in a row on a
bank while a refill waits (Bushbuck-TCE Triangle-Counting Engine, section
4.5). The ports, the round-robin order within each class and the bank access
pipeline are unchanged.

A probe that loses to a refill stays in the lane's request register and is
granted in the next cycle, so a refill adds at most one cycle to a probe step.

The flag is a register of the last cycle's probe grant and refill flag, so
that the request path meets only a register output. A first form of the flag,
set by a probe grant, held until another grant and read together with the
refill flag, put the fill buffer's refill flag at the head of every request
decode and the bank's whole grant logic ahead of the flag's own input. Its
routed ECO missed setup by 104 ps at SS in sign-off's slack check (sign-off
1.6d, on an uncommitted ECO database of that form), so the form was changed
before any of it was committed.

2 Files
=======

The change is kept as a patch that is applied to a copy of the RTL. The files
are listed in the following table.

=============  ==============================================================
File           Content
=============  ==============================================================
rtl.patch      redefines ``probe_win`` and adds the ``refill_turn`` register
               in ``rtl/tce_bank_arb.sv``, for ``patch -p1``
apply.sh       copies ``rtl/`` to a build folder and applies the patch there
=============  ==============================================================

``eco/stepping_b/apply.sh [FOLDER]`` writes the stepping B RTL to
``FOLDER/rtl`` (``build/stepping_b/rtl`` by default). It stops when the patch
does not apply cleanly, and it never changes ``rtl/``.

3 Bench
=======

The patched arbiter passes the four-state reset check on the patched copy of
the RTL (``scripts/check_xprop.sh --rtl FOLDER/rtl``, seeds 1 to 3, on
6e19a1b). The bench ``tb/tce_bank_arb_b_tb.sv`` runs with ``STEPPING_B`` at 0
on ``rtl/`` and at 1 on the patched copy, at 4, 6 and 8 lanes
(``make arb-bench``). It holds probes from two lanes on one bank in every
cycle with a refill waiting, and then checks 4,000 cycles of random traffic,
with declined stream proposals, against the arbitration rules and the
returned words. ``make arb-bench-fault`` runs the stepping B rules on the
base arbiter, which must fail. The grants in the first 24 cycles of the probe
burst at 8 lanes are given in the following table (6e19a1b).

===========  ==============================  ==============  =================
Revision     Grants (P probe, R refill)      Refill grants   Longest probe run
===========  ==============================  ==============  =================
base         ``PPPPPPPPPPPPPPPPPPPPPPPP``    0               24
stepping B   ``PRPRPRPRPRPRPRPRPRPRPRPR``    12              1
===========  ==============================  ==============  =================

4 ECO
=====

4.1 Flow
--------

The ECO runs as a script on the routed base slice (``5_2_route``) and writes
the flow variant ``stepping_b`` beside the base, which it never changes:

#. ``scripts/eco_stepping_b.py`` finds the patch points in the base's final
   netlist, which has the routed database's names. Each bank's four probe
   requests are found by their function, ``probe_valid & (probe_bank ==
   bank)`` of each lane's probe register, evaluated over the 16 values of its
   four flops; the bank's probe win is the net that is the OR of the four.
   It fails unless each bank and lane has exactly one such decode gate.
#. ``flow/scripts/eco_stepping_b.tcl`` locks every base cell, adds each
   bank's ``refill_turn`` register (a scan flop on the clock leaf of the
   nearest register to the bank's decode gates, placed into a scan chain
   of its own, one bank to each of the eight chains, just ahead of that
   chain's nearest register, with a buffer at each end of the scan wires)
   and its next-state gates, widens each decode
   gate by one input for the register's output, moves the arbiter's loads of
   the refill flag to ``refill_valid | refill_turn``, legalises the new and
   widened cells alone and routes the changed nets again.
#. The flow's own filler, metal fill, final report and GDS stages finish the
   variant, and the views are written as for the base.

The patch on the netlist is exact: the decode nets also feed the lanes'
``probe_here`` terms, whose uses all wait for a grant of that bank, and a
bank whose turn is set grants the refill alone, so no lane sees a change.
Sign-off's equivalence check compares the patched slice with the stepping B
RTL's own synthesis register by register, and ``make equivalence-slice-b``
proves that synthesis equal to the stepping B RTL, with the synthesis stages
as hints; ``make equivalence-slice-b-fault`` must see that proof refuse the
base synthesis.

The direct proof of the patched slice against the stepping B RTL (``make
equivalence-slice-b-final``, set up as the base's final proof) is a listed
miss. Every attempt ends with no answer (exit 2), since the equivalence
checker proves no relation between the registers of the two sides.
The attempts are given in the following table. The first two ran on the ECO
of f4bcb08, the others on 3416177 with the same netlist.

==============================================  =========  ====  ======================================
Attempt                                         Wall time  Exit  End
==============================================  =========  ====  ======================================
Base setup, registers free                      1,168 s    2     no register relation found
The same, new nets renamed                      1,056 s    2     no register relation found
Registers paired one to one by name             168 s      2     the scan flops are not paired by name
Stepping B synthesis stages and their register  1,094 s    2     no register relation found, 15 result
map as hints (the rule as kept)                                  register inputs undecided
The same with the stepping B netlist as a       1,095 s    2     as above
further middle stage
Reset held for two cycles, no hints             1,995 s    2     search budget used up
Reset held for two cycles, with the hints       2,057 s    2     search budget used up, the same 15
                                                                 inputs undecided
==============================================  =========  ====  ======================================

The register map names all 28,013 flops of the patched slice, the eight
``refill_turn`` flops included, and every name is found in the netlist. The
15 inputs left undecided belong to the result register of the task unit
(``u_tasks.result_data``), whose input cones hold the same cells and nets in
the base and the patched slice (12 source registers each), so the ECO does
not reach them. The cause lies in the checker's search and is not known
further. The patched slice is proved equal to the stepping B synthesis by
the same checker with registers free (EQUIVALENT, 231 s on one thread), and
that synthesis to the stepping B RTL (``make equivalence-slice-b``, 62 s),
so the two proofs together stand in for the direct one.

4.2 Figures
-----------

The figures of the ECO on 6e19a1b (base layout from 21a312a) are given in the
following table. Sign-off's figures come from ``signoff run
signoff/tce_slice_b.toml --only frozen,equiv,slack`` (sign-off 1.6d).

===================================  =========================================
Figure                               Value
===================================  =========================================
Cells added                          37 (8 scan flops, 16 AND2, 8 NOR2, 5 INV)
Cells widened in place               32 (AND3 to AND4, OR3 to OR4)
Nets routed again                    119, router DRC 0
Frozen: pins, pin order, outline,    PASS, with the 8 new flops as the clock
clock tree                           tree's only new sinks
Equivalence with the stepping B      PASS (6 of 6 items, scan_en held low)
synthesis
Stepping B synthesis against its     EQUIVALENT (own proof, on f4bcb08)
RTL
Setup slack, func, SS                +21.96 ps (base +21.98 ps)
Hold slack                           +8.75 ps (base +8.75 ps)
===================================  =========================================

A first placement of this ECO drove the OR decode gates through one shared
inverter beside each register, and missed setup by 34 ps at SS on the paths
from bank 4's register to the far lane (same sign-off check, on an
uncommitted database). The inverters now stand beside each OR decode gate,
and the register is an SDFHx4 where it was an SDFHx2.

The whole sign-off runs of the stepping B slice and top follow the base's
and are recorded in runs/.
