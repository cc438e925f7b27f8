..
   ============================================================
   README.rst
   Stepping B RTL change to the bank arbiter
   ============================================================

==========
Stepping B
==========

1 Change
========

Each slice holds eight bank arbiters (``tce_bank_arb``). In the base design a
probe read always beats a refill write on its bank. In stepping B each arbiter
keeps one flag, ``probe_last``, which is set by a probe grant and cleared by a
refill or stream grant and by reset. While the flag is set and a refill is
waiting, the refill wins over the probe, so a probe never wins twice in a row
on a bank while a refill waits (Bushbuck-TCE Triangle-Counting Engine, section
4.5). The ports, the round-robin order within each class and the bank access
pipeline are unchanged.

A probe that loses to a refill stays in the lane's request register and is
granted in the next cycle, so a refill adds at most one cycle to a probe step.

2 Files
=======

The change is kept as a patch that is applied to a copy of the RTL. The files
are listed in the following table.

=============  ==============================================================
File           Content
=============  ==============================================================
rtl.patch      redefines ``probe_win`` and adds the ``probe_last`` register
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
