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

3 Results
=========

The patched arbiter and slice pass a lint with all warnings enabled, and the
patched copy of the RTL passes the four-state reset check
(``scripts/check_xprop.sh --rtl FOLDER/rtl``). The bench
``tb/tce_bank_arb_b_tb.sv`` runs with ``STEPPING_B`` at 0 on ``rtl/`` and at 1
on the patched copy, at 6 and 8 lanes. It holds probes from two lanes on one
bank in every cycle with a refill waiting, and then checks 4,000 cycles of
random traffic, with declined stream proposals, against the arbitration rules
and the returned words. The grants of the arbiter in the first 24 cycles of
the probe burst are given in the following table.

===========  ==============================  ==============  =================
Revision     Grants (P probe, R refill)      Refill grants   Longest probe run
===========  ==============================  ==============  =================
base         ``PPPPPPPPPPPPPPPPPPPPPPPP``    0               24
stepping B   ``PRPRPRPRPRPRPRPRPRPRPRPR``    12              1
===========  ==============================  ==============  =================

A trial synthesis of ``tce_bank_arb`` alone at 851 ps, without port delays,
gives the cell counts per arbiter in the following table. The difference
includes the restructuring of the arbiter's own logic by synthesis, so the
count of the routed ECO comes from its own run.

=====  =============  ===================  ================  ===============
Lanes  Base cells     Stepping B cells     Added registers   Added per slice
=====  =============  ===================  ================  ===============
6      768            778                  1                 80 cells
8      844            861                  1                 136 cells
=====  =============  ===================  ================  ===============

Equivalence of the changed slice to this RTL and the sign-off of stepping B
are run on the ECO database and are not covered here.
