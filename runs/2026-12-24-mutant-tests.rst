..
   ============================================================
   2026-12-24-mutant-tests.rst
   Tests for the surviving mutants of the whole runs
   ============================================================

===========================================
Tests for the surviving mutants
===========================================

1 Slice
=======

The last whole runs of the base slice and of the stepping B slice left the
same five slice mutants alive: 0, 8, 18 and 25 of the all draw and 96 of the
control draw. Mutant 25 now has a test. The other four change slice state
that no output reads, as argued in section 1.2, and stay listed as weaknesses
of the bench.

Each mutant was first run alone. The mutated design of its whole run, which
holds every drawn mutant behind a run-time number, was compiled with the work
tree's bench and the simulator options of sign-off, and run with the mutant's
number. The bench and mutant checks were then run through sign-off
(``--only bench`` for both revisions, ``--only mutants,bench,coverage`` for
the base and ``--only mutants`` for stepping B). The bench checks were
made on the work tree on HEAD 5323df2, the base mutant check on the work tree
on HEAD f2cdc47 and the stepping B mutant check on the work tree on HEAD
ed085f4, whose bench also held the runs of section 2. The three commits
differ only outside ``rtl``, ``tb``, ``model`` and ``designs``. A last bench
check of the base slice on the work tree on HEAD 20fed61, with the runs of
section 2 in the bench as well, passed with 63 s for all runs.

1.1 Offer pick of lane 1 on bank 7 (mutant 25)
----------------------------------------------

When a bank grants a stream offer, the offer register takes the best of the
remaining candidates. Mutant 25 inverts the list order of that pick in lane
1's bank 7 offer when only one list still has a candidate of the current
task, so the next task's word is offered first. The current task loses a
cycle only if bank 7 grants lane 1 again in the next cycle and the word left
behind is one that the merge waits for. No earlier burst had both.

The new run ``offer_order`` sets up that case in every slice. Lanes 0, 2 and
3 take two searches each, which probe only bank 1. Lane 1 takes a 12-word
merge and a one-word merge, which keep it full until lane 3 has its tasks,
and is then idle. Lane 1 then gets a merge whose lists A and B both begin in
slot 7, and right behind it a next task whose words lie in slot 15. From
residue 3, lane 1 of slice 0 takes bank 0 and then bank 7 twice: A's head,
then B's head, and only after that the next task's words. PERF_CYCLES and
PERF_IDS must equal the reference lanes at the phase offset that burst 0 of
the lanes run fixes, and the run repeats that burst first.

The run passes on the clean design of both revisions and fails on mutant 25
of both, where lane 1 of slice 0 starts its merge a cycle later:

::

   clean      NOTE offer order burst from residue 3: PERF_CYCLES 22 PERF_IDS 324, reference 22/324 at phase 5
   mutant 25  ERROR cycle 7939 test offer_order: offer order burst from residue 3: PERF_CYCLES 23 and
              PERF_IDS 328, reference lanes 22 and 324

1.2 Mutants that no input shows
-------------------------------

The remaining four were run in ``offer_order`` as well and pass it, as
expected. Their reasons follow from the RTL.

- Mutant 0 inverts the clock of slot 13 of lane 0's list B buffer at its
  clock gate. The gate then samples its enable while ``clk`` is high and
  opens at the falling edge, so the slot takes the same return word half a
  cycle early. The return word comes from the bank output registers and
  changes only at rising edges. A slot is read only through the head read,
  into a window, the tail order flags or the search ID, and each of these
  loads only when the head slot is full, or during reset. A slot being
  written is pending or stale, never full, so no register takes the early
  word.
- Mutant 8 inverts ``~slice_rst_n`` in the enable of the task word's clock
  gate. Out of reset the word register then loads in every cycle instead of
  after each valid, and in reset only on a valid. The slice reads the word
  only in a cycle whose registered valid is set, and both designs loaded it
  from the same task at that edge. The registers that take it during reset
  (the task queue, each lane's next and current task and its result) are
  loaded again from a task before any output uses them, because their valid
  flags are reset.
- Mutants 18 and 96 hold the reset term of a prefetch slot's clock gate
  enable at 0 (slot 5 of lane 0's list A, slot 2 of lane 1's list A). The
  slot then keeps its old word through a reset instead of the zero return
  bus. Every slot is empty after reset and becomes full only by a write,
  which loads the word in both designs, and the head read is used only from a
  full slot, as for mutant 0. The old word is never read.

These are arguments on the RTL. The mutant check's own proof stopped
undecided on all four, and no other proof was made.

1.3 Results
-----------

The verdicts before and after the new run are listed in the following table.
The figures before come from the last whole runs, those after from the
mutant checks of section 1 with the same draw.

==========  ================================  ===========  ==============================
Mutant      Place                             Before       After
==========  ================================  ===========  ==============================
0           ``rtl/tce_clock_gate.sv:13``      survived     survived, argued in 1.2
8           ``rtl/tce_slice.sv:77``           survived     survived, argued in 1.2
18          ``rtl/tce_lane_buffer.sv:106``    survived     survived, argued in 1.2
25          ``rtl/tce_lane_offer.sv:63``      survived     caught by ``offer_order``
96          ``rtl/tce_lane_buffer.sv:106``    survived     survived, argued in 1.2
==========  ================================  ===========  ==============================

The check figures are given in the following table. Bench times are the sum
of the runs as sign-off's bench check reports it, with four runs side by
side on a loaded machine.

===============================  =====================  =====================
Figure                           Before                 After
===============================  =====================  =====================
Base slice mutants, all          26 of 30 (86.7%)       27 of 30 (90%)
Base slice mutants, control      19 of 20 (95%)         19 of 20 (95%)
Stepping B slice mutants, all    26 of 30 (86.7%)       27 of 30 (90%)
Stepping B mutants, control      18 of 20 (90%)         19 of 20 (95%)
Bench runs of the slice          6                      7
Base bench time, all runs        74 s                   68 s
Stepping B bench time            70 s                   69 s
===============================  =====================  =====================

Stepping B's control figure after includes mutant 100, which the
``refill_bound`` run of section 2.5 catches. The bench times after are those
with ``offer_order`` as the only new run. In the base run the six older runs
took 64.1 s of processor time and ``offer_order`` took 3.6 s, so the run adds
about 5% to the bench, which was already over its 40 s before the change.
Seven mutants that the older runs also catch now end as hangs of
``offer_order`` in the mutant checks, which count them as caught.

1.4 Open
--------

Mutants 0, 8, 18 and 96 stay as weaknesses of the bench, argued but not
proved. ``offer_order`` depends on the lane phase at residue 3 and on the
reference slice's task timing. Only slice 0 meets the case, because the
other slices take their tasks two cycles apart. The slice's bench simulates
the whole top, so the run passes there as it stands, but it is listed in the
slice configurations alone. No gate-level run of it was made.

2 Top and stepping B
====================

The top's whole run (Whole sign-off runs of the base and of stepping B,
section 2) left four survivors: 0, 10 and 17 of the all draw and 104 of the
control draw. The stepping B slice's run (section 3 of that record) added
control mutant 100. Two of the top's survivors now fail a new run, two are
argued below to change no output, and mutant 100 fails the new stepping B
run. The runs were made on the work tree on HEAD b527f47 with sign-off 1.6d.

Each mutant was replayed with sign-off's own mutated netlist of the whole run
(``mutants/mutated.v`` of the top and of the stepping B slice, one mutant
chosen by its number), built with the new bench and run with the plusargs of
the design files. The same binary with no mutant chosen stands for the clean
design. The clean RTL was then run through sign-off's bench check at the three
levels that the new runs join.

2.1 List tails, mutant 0
------------------------

``list_far`` of list B in lane 3 of slice 1 stuck at 1 keeps every slot that
the head leaves in range for the current task, also within the last 16 words
of the list. The lane then fetches words beyond the list's last word into
those slots, and the next task cannot prefetch into them until the switch. The
counts stay right, so only the timing shows it. No earlier burst gave lane 3
a long list B followed by a task that needs those slots.

The new run ``list_tails`` sends a tail burst twice (residues 1 and 6) to
every slice. Lane 3 takes a merge that ends with the last word of a 21-word
list B and then a long merge that begins with list B alone. PERF_CYCLES and
PERF_IDS are compared with the reference lanes as in the lanes run. The
first word of list B of the second task then arrives 8 cycles late for a
stretch of about 80 cycles, and the lane catches up afterwards. The second
merges of lanes 0 to 2 are 154 IDs long so that the cycles with every lane
busy end inside that stretch; lengths of 128 to 148 and 160 to 180 IDs let the
mutant pass. The mutant's figures are:

::

   NOTE tail burst from residue 1: PERF_CYCLES 151 PERF_IDS 8508, reference ... 151/8524 at 3 ...
   NOTE tail burst from residue 6: PERF_CYCLES 147 PERF_IDS 8322, reference
   BENCH FAIL

2.2 Fill beats and STATUS.IDLE, mutant 17
-----------------------------------------

``fill_valid_pin`` stuck at 0 in the slice's ``fill_idle`` lets slice 0 report
idle in the cycle in which a fill beat is held in its pin register while the
fill buffer is empty. The same ``list_tails`` run then fills 352 beats into
slice 0 with one R beat every third cycle and no task in the engine. A beat
is held in the slice from the cycle after its ``fill_valid`` until its
``fill_credit`` 4 cycles later (specification, section 4.5), so slice 0 is
never idle and ``STATUS.IDLE`` must read 0. In the clean design the 14 reads
that fall inside the stream all read 0. Under the mutant slice 0 is idle in
every third cycle, and 7 of the 14 reads see it:

::

   ERROR cycle 4848 test list_tails: STATUS.IDLE 1 after 55 of 352 beats sent every third cycle into slice 0

2.3 Fill error counter enable, mutant 10
----------------------------------------

The clear term stuck at 1 opens the clock gate of ``FILL_ERRORS`` in every
cycle. In a cycle with no clear and no error the counter then loads
``value + 0``, which is its own value, and the saturation branch cannot be
taken because the sum has no carry. With ``scan_en`` high both forms clock in
every cycle anyway. The register holds the same value in every cycle under
every input sequence, so no test can show the mutant. The proof that should
replace it ran out of its time on the whole top.

2.4 Window drop in a search, mutant 104
---------------------------------------

``~short_head_full`` stuck at 0 removes ``window_drop``, so in lane 2 of slice
1 the short list's window valid stays set instead of falling when a resolved
short window is left and the next short word is not yet buffered.
``window_drop`` is set only with ``resolve_done``, that is in a galloping task
after a probe return, and a galloping task ends only after its last probe has
resolved. The window valid is read only by ``fire`` and ``merge_load``, and
both are gated by ``merging``, which is 0 while the current task gallops.
Every task end clears the window valid before the load and drop terms, and
so does reset. The flag therefore differs only in cycles of a galloping task,
where nothing reads it, and every output is the same. The mutant stays listed
as a weakness, with the reason that the drop term is redundant.

2.5 Stepping B refill bound, mutant 100
---------------------------------------

The bound that stepping B gives at the slice's ports is now stated in the
specification, section 4.5. A refill word loses at most one cycle to probes,
so every fill beat is acknowledged on ``fill_credit`` at most 5 cycles after
its ``fill_valid``, against 4 cycles with no probe on its banks. The base rule
can lose four cycles in a row at four lanes, and an isolated beat is then
acknowledged 8 cycles after its ``fill_valid``.

The new run ``refill_bound +stepping=b``, in ``designs/tce_slice_b.json`` and
``designs/tce_top_b.json`` only, fills the same 64 beats into slice 0 twice,
once alone and once while every lane of slice 0 runs searches whose probes
all fall on bank 0. With R beats offered in every cycle, beat j + 4 waits
for the credit of beat j, so the longest span of four beats on R may grow by
one cycle under the probes. The spans measured are given in the following
table.

==============================  ===========  =============  ========
Design                          Alone        Under probes   Run
==============================  ===========  =============  ========
stepping B, clean               10 cycles    11 cycles      PASS
stepping B, mutant 100          10 cycles    14 cycles      FAIL
base RTL (same run)             10 cycles    14 cycles      FAIL
==============================  ===========  =============  ========

The bank arbiter bench (``make arb-bench``) still checks the rule on the
arbiter alone.

2.6 Results
-----------

The verdicts before and after are listed in the following table. The
"before" column is the whole runs, the "after" column the replay of section 2.

==============================  ==========  ================================
Mutant                          Before      After
==============================  ==========  ================================
top, all 0                      survived    caught, ``test=list_tails``
top, all 10                     survived    survives, no output differs
top, all 17                     survived    caught, ``test=list_tails``
top, control 104                survived    survives, no output differs
stepping B slice, control 100   survived    caught, ``test=refill_bound``
==============================  ==========  ================================

With these, the top's draw would catch 29 of 30 and 19 of 20, and the
stepping B slice's control draw 19 of 20. The stepping B top shares the top's
survivors 0, 10 and 17 and has 105 for 104 in its control draw, on the same
RTL as the base, so it would catch 29 of 30 and 19 of 20 as well.

The bench check passed at the three levels, with these totals for all runs
as sign-off measured them on the loaded machine.

===================  ==========  =====================  ==================
Level                Runs        Before (whole run)     After
===================  ==========  =====================  ==================
top                  7           67 s (6 runs)          64 s
stepping B top       8           (not measured)         67 s
stepping B slice     8           70 s (6 runs)          70 s              
===================  ==========  =====================  ==================

Alone on the mutant netlist, ``list_tails`` took 4.5 s and ``refill_bound``
0.9 s, and up to 20 s and 3 s with the machine loaded.

2.7 Not checked
---------------

The whole mutants check was not repeated at any level. It took 3,285 s at
eight threads on the top, more than the time that was left at two threads,
so the counts above rest on the replay and not on a new draw. The stepping B
top's own mutant netlist was not replayed, because its folder was being
rewritten by another run. The ``list_tails`` kill of mutant 0 depends on the
lengths of the burst, as noted in section 2.1, and would need retuning after
a change of the lane's timing.
