..
   ============================================================
   2026-12-23-reset-crossings.rst
   Top crossings and structure at the first whole sign-off
   ============================================================

========================================
Top crossings, resets and port structure
========================================

1 Cause
=======

The first sign-off run of the top's crossings and structure checks, on the
layout of commit 503f1d8 (``--only structure,crossings,sdc,constrained,exceptions``),
failed on three classes.

The reset pins reached logic other than synchronizer chains. Each
synchronizer output fanned out at once: ``core_sync_n`` to the task and count
port ANDs, the core reset pipeline and the spine trunk, ``apb_rst_n`` to the
APB slave's synchronous resets, clock gate enables and ``apb_pready``, and
the power-on output to the AXI channel. Since the synchronizer clears
asynchronously, each of those registers could sample a reset edge between
clock edges.

.. code-block:: text

   fail reset/rst_n: presetn reaches u_apb_slave.u_capture_gate.u_icg.ENA,
        which is no flip-flop, ... presetn to u_apb_slave.prdata[0]: stage 1
        of 2 (u_apb_slave.prdata[0]) must feed one flip-flop of its own clock
        and nothing else, and feeds apb_prdata[0] and 63 more

The APB handshake crossings had no scheme listed (4,949 crossings in four
groups), and the top's fixed AXI fields and unread APB and AXI inputs had no
reason listed (19 constant outputs, 8 unread inputs). The slice listed 12
unread task bits in the same way.

2 Fix
=====

Each reset synchronizer output now feeds one register, and only that
register fans out. The handshake ports therefore fall at the first clock
edge after their reset is asserted, and a transfer taken at that edge is
taken on both sides. The spine trunk takes the core reset from the first
pipeline stage, because from the new register it spanned 307.4 um, over the
240 um register span limit; the top's pipeline grew to four stages so that
the slices and the top still leave reset together, on the seventh ``clk``
edge. The three reset-to-port maximum delays, which no longer matched a
path, were removed.

The crossings are listed by scheme: the request and acknowledge as
synchronizers, the core-running level into ``pclk`` as a synchronizer, and
the request fields and the read data as qualified by them. The constant AXI
fields and the unread inputs are listed with their reasons.

===============================  ==================  ====================
Item                             Before              After (sign-off run)
===============================  ==================  ====================
Top crossings                    FAIL, 2 items       PASS, 7 of 7
Top structure                    FAIL, 2 items       PASS, 7 of 7
Slice structure                  FAIL, 1 item        PASS, 7 of 7
Longest top register span        307.4 um            229.2 um
Top setup after routing (flow)   +43.2 ps            +19.2 ps
Top hold after routing (flow)    +0.03 ps            +4.8 ps
===============================  ==================  ====================

3 Bench
=======

The bench checks that held the old asynchronous port drop failed on the new
RTL and were rewritten from the specification's section 7.2, Resets (commit
2feec0d). The first rewrite also showed that the specification gave the APB
access after ``presetn`` two wait states too few, because the slave waits for
its acknowledge synchronizer, which starts high; the specification now gives
the wait states that the RTL takes, and the bench checks them for accesses
set up at each of the first five edges.
