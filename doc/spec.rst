..
   ============================================================
   spec.rst
   Bushbuck-TCE engine specification
   ============================================================

=====================================
Bushbuck-TCE Triangle-Counting Engine
=====================================

1 Description
=============

Bushbuck-TCE counts triangles in a graph by intersecting sorted neighbor
lists. The engine takes edge tasks on a valid/ready stream, intersects the two
neighbor lists of each task in one of four identical slices, and adds the
match count to per-vertex counts that are drained on a second stream. Lists
are loaded into the slices' list banks over an AXI4 read channel. APB
registers configure the engine and report its status.

The engine is built on ASAP7 at 1.175 GHz (851 ps) as two levels: the slice
partition ``tce_slice``, hardened once and placed four times as ``u_slice0`` to
``u_slice3``, and the top ``tce_top``, which holds the task queue, dispatcher,
fill unit, count accumulator, APB registers and spine registers.

The main figures are listed in the following table.

======================================  =====================================
Item                                    Value
======================================  =====================================
Core clock ``clk``                      1.175 GHz (851 ps), 10 ns in ``shift``
APB clock ``pclk``                      100 MHz, asynchronous to ``clk``
Slices                                  4, each with ``LANES`` lanes (4)
List store                              8,192 IDs of 32 bits per slice
Count store                             8,192 vertices of 32 bits plus SEC-DED
Task queue                              256 tasks of 128 bits
Merge rate                              4 IDs per lane per cycle at peak
Memories                                38 macros (32 + 4 + 2)
Slice outline                           266.382 x 169.560 um, core 262.062 x
                                        165.240 um (62% at the floorplan)
Die                                     661.770 x 413.640 um (1.600:1)
======================================  =====================================

The RTL is frozen, and the slice and die outlines above are fixed with it.
A change to the RTL after the freeze needs a reason from a report, a review
or a failing test, which its commit and run record give.

2 Data formats
==============

2.1 Task word
-------------

A task is one 128-bit word on ``task_data``. Its fields are listed in the
following table.

=========  ============  ====================================================
Bits       Field         Meaning
=========  ============  ====================================================
31:0       ``src``       source vertex
63:32      ``dst``       destination vertex
95:64      ``desc_a``    list descriptor A, the neighbors of ``src``
127:96     ``desc_b``    list descriptor B, the neighbors of ``dst``
=========  ============  ====================================================

2.2 List descriptor
-------------------

A list descriptor names a list that lies wholly inside one slice. Its fields
are listed in the following table.

=========  ============  ====================================================
Bits       Field         Meaning
=========  ============  ====================================================
12:0       ``start``     offset of the first ID in the slice, 0 to 8,191
25:13      ``length``    number of IDs, 0 to 8,191
27:26      ``slice``     slice that holds the list
31:28      reserved      must be 0
=========  ============  ====================================================

A list holds IDs in strictly increasing order, with no repeats. IDs are
unsigned 32-bit numbers, and all 2\ :sup:`32` values are legal. ``start +
length`` must be at most 8,192.

2.3 Count word
--------------

A count word on ``count_data`` holds the vertex in bits 31:0 and its count in
bits 63:32. A count that was poisoned by a double ECC error drains as
0xFFFF_FFFF.

2.4 List store addressing
-------------------------

A slice holds 8,192 IDs as 2,048 words of four IDs. ID offset ``k`` lies in
word ``W = k[12:2]`` at position ``k[1:0]``, with position 0 in bits 31:0.
Word ``W`` is stored in list bank ``W[2:0]`` at row ``W[10:3]``, so a list
streams across all eight banks in turn.

3 Operation
===========

3.1 Task flow
-------------

A task enters the 256-entry task queue on the task stream. The dispatcher
pops the head task, checks it (section 3.2), and sends it to the slice that
its descriptors name. The slice puts the task into its task FIFO and assigns
it to its lowest free lane. The lane intersects the two lists and returns
``src``, ``dst`` and the match count. The count accumulator adds the count to
the stored count of each endpoint that lies in the count window (section 3.5).

Counts are read out by a drain (section 3.6), which sends every count of the
window in index order on the count stream and clears it.

A full pass over each undirected edge once gives twice each vertex's triangle
count, because each triangle is seen from two of its edges at each vertex.

3.2 Task checks
---------------

The dispatcher rejects a task, drops it, and increments one counter for the
first failing cause in the order of the following table.

======  ==============================================  ====================
Order   Cause                                           Counter
======  ==============================================  ====================
1       a descriptor has a non-zero bit in 31:28        ``REJECT_RESERVED``
2       ``start + length`` above 8,192 in a descriptor  ``REJECT_RANGE``
3       the descriptors name two slices                 ``REJECT_SLICE``
4       neither endpoint lies in the count window       ``REJECT_WINDOW``
======  ==============================================  ====================

A task with ``start + length`` of exactly 8,192 is accepted.

3.3 Merge
---------

A lane holds a window of four IDs (one word) of each list in registers. In
every cycle in which both windows are valid and the lane can advance, it
compares all 16 pairs of the two windows, adds the number of equal pairs to
the task's count, and advances the window whose last valid ID is smaller, or
both windows if the last valid IDs are equal. A window advances by loading the
next word of its list. The task ends when a window that holds the last word of
its list advances.

IDs below the list's start offset in its first word, and IDs past its end in
its last word, are masked. A masked ID never matches and is never the last
valid ID. Every loaded word holds at least one valid ID.

3.4 Galloping
-------------

At task start the lane selects galloping when ``GALLOP_RATIO`` is not 0 and
the longer list holds more than ``GALLOP_RATIO`` times as many IDs as the
shorter (A is taken as the shorter list when both lengths are equal). In
galloping the short list streams into its window as in merge. For each valid
ID ``x`` of the short list, in order, the lane binary-searches the long list
at word granularity between the last found word and the list's last word,
with one probe read per step (section 4.4).

3.5 Count window and accumulation
---------------------------------

The count window is the 8,192 vertices from ``WINDOW_BASE`` to ``WINDOW_BASE
+ 8191``, modulo 2\ :sup:`32`. For each result the accumulator adds the match count to the count of
``src`` and to the count of ``dst``, each only if that vertex lies in the
window. An endpoint outside the window is dropped and counted in
``DROP_ENDPOINT``. A task whose ``src`` equals ``dst`` updates that vertex
twice.

Vertex index ``i = v - WINDOW_BASE`` selects count bank ``i[1:0]`` and row
``i[12:2]``. Each update is a read-modify-write of one row. An update to a
vertex that is still in the pipeline takes the newer value from the later
stage, so no update is lost or read stale.

Each count is stored as a (39,32) SEC-DED codeword. A single-bit error read
by an update or a drain is corrected and counted in ``ECC_CORRECTED``. A
double error read by an update is counted in ``ECC_UNCORRECTED``, records its
vertex in ``ECC_POISON_VERTEX``, and is written back as the poison codeword,
which still decodes as a double error. A double error read by a drain is not
counted. A poisoned count is never forwarded to
a later update of the same vertex, which reads the poison codeword again. A
poisoned or double-error count drains as 0xFFFF_FFFF. Counts wrap modulo
2\ :sup:`32`.

After every core reset the accumulator writes the zero codeword to all 2,048
rows of the four count banks before ``task_ready`` can rise. ``STATUS.INIT``
is 1 until that sweep ends. Totals of an interrupted pass are therefore lost
at a core reset, and the pass must be run again from the start.

3.6 Drain
---------

Writing ``CTRL.DRAIN`` starts a drain. The accumulator reads the window's
counts in index order from vertex ``WINDOW_BASE`` upwards, sends one count
word per vertex on the count stream, and writes the zero codeword back to each
row that it has sent. ``STATUS.DRAIN`` is 1 until the last word is taken.
Updates that arrive during a drain wait until the drain ends, so a drain
reports exactly the results that the accumulator had taken before it started.
The dispatcher keeps sending tasks to the slices during a drain. A
``DRAIN`` written while ``STATUS.DRAIN`` is 1 is ignored, and one written
while ``STATUS.INIT`` is 1 starts when the sweep ends. A drain numbers its
words from the ``WINDOW_BASE`` at its start.

3.7 Fill
--------

A fill copies a block of 64-byte beats from memory into one slice's list
banks. Software writes ``FILL_ADDR_LO``, ``FILL_ADDR_HI``, ``FILL_DEST`` and
``FILL_BEATS`` and then writes 1 to ``FILL_CTRL.GO``. The fill takes these
registers at GO, so they may be written again while ``BUSY`` is 1. A beat carries 16 IDs,
so beat ``j`` fills words ``4j`` to ``4j + 3``, with bits 127:0 in word
``4j``. The fill unit issues INCR bursts of up to 16 beats (``arsize`` 6,
``arid`` 0), never crossing a 4 KiB boundary, in address order, and broadcasts
each R beat on the fill bus with the valid of the target slice.

A fill is complete when every beat has been written into the banks, which the
slice acknowledges beat by beat. ``FILL_CTRL.BUSY`` stays 1 until then. A
task that uses a list must be sent after the fill that writes the list has
completed, and a region may be filled again only after every task that reads
it has returned its result (``STATUS.IDLE``). Otherwise the task's result is
undefined.

An R beat with an error response (``rresp`` not OKAY) is still written. It
increments ``FILL_ERRORS`` and sets ``FILL_CTRL.ERROR``, which records the
first failing beat index in ``FILL_ERROR_BEAT``.

4 Slice
=======

4.1 Structure
-------------

A slice contains the units in the following table.

===================  ========================================================
Unit                 Function
===================  ========================================================
``tce_slice_tasks``  task FIFO of 8 entries, assignment to the lowest free
                     lane, result collection, task and result credits
``tce_lane``         two windows, 16 comparators, match counter, advance
                     decision, a prefetch buffer of 16 words per list,
                     next-task lookahead, galloping search state
``tce_bank_xbar``    allocator and request crossbar from the lanes to the
                     eight bank arbiters, and return crossbar to the lanes
``tce_bank_arb``     8 instances, one proposal and grant per bank per cycle
                     among probes, refill writes and stream reads
``tce_fill_buffer``  splits each 512-bit fill beat into four 128-bit words
                     queued for their banks
===================  ========================================================

4.2 Slice ports
---------------

Every slice input is registered at the pin and every slice output comes from
a register. The slice ports are listed in the following table.

======================  =====  ==============================================
Port                    Dir    Meaning
======================  =====  ==============================================
``clk``                 in     core clock
``rst_n``               in     core reset from the top's reset pipeline,
                               synchronous, active low
``scan_en``             in     scan shift enable, test enable of clock gates
``scan_in[7:0]``        in     scan chain inputs
``scan_out[7:0]``       out    scan chain outputs
``gallop_ratio[3:0]``   in     ``GALLOP_RATIO``, static while tasks run
``task_valid``          in     a task on ``task_data`` for this slice
``task_data[127:0]``    in     task word, shared by all slices
``task_credit``         out    one pulse each time the task FIFO frees an
                               entry
``result_valid``        out    a result on ``result_data``
``result_data[77:0]``   out    ``src`` (31:0), ``dst`` (63:32), count (77:64)
``result_credit``       in     one pulse each time the top frees an entry of
                               this slice's result FIFO
``fill_valid``          in     a fill beat on ``fill_data`` for this slice
``fill_beat[8:0]``      in     beat index, words ``4j`` to ``4j + 3``
``fill_data[511:0]``    in     fill beat, shared by all slices
``fill_credit``         out    one pulse each time a beat has been written
``perf_ids[6:0]``       out    valid IDs consumed by all lanes in one cycle
``lanes_busy``          out    every lane holds a current task
``idle``                out    no task in the FIFO or a lane, no result held
                               and no fill word queued
======================  =====  ==============================================

4.3 Partition flow control
--------------------------

Task, result and fill transfers across the partition boundary use credits, so
the number of spine stages between the levels does not change the protocol.
After reset the top holds 8 task credits and 4 fill credits for each slice,
and each slice holds 4 result credits. A sender spends one credit for each
transfer and sends only while it holds one. The top and the slices leave
reset in the same cycle, since the top's own reset is delayed by as many
registers as the slices' reset.

4.4 Bank access pipeline
------------------------

Every read and write of a list bank passes the stages in the following
table. Cycle 1 is the cycle in which the lane's offer or probe register
presents the request.

======  ===================================================================
Cycle   Stage
======  ===================================================================
1       the allocator grants the request and the bank arbiter registers
        address, data and the winning lane; the lane sees its grant in the
        same cycle
2       the SRAM captures the registered address at the end of the cycle
3       the SRAM's read data is registered in the bank's output register
4       the return crossbar takes the word to the lane, which writes it into
        a prefetch slot or its probe register at the end of the cycle
5       a stream word can be loaded into a window; a probe word is compared,
        and the next probe is registered for cycle 1 of the next step
======  ===================================================================

A probe step therefore takes five cycles without contention, and a stream
word granted in cycle 1 can be loaded into a window in cycle 5.

4.5 Bank allocation
-------------------

Each lane presents a stream offer for every bank from which it wants a word,
and at most one probe. The allocator in ``tce_bank_xbar`` and the eight
``tce_bank_arb`` instances give each bank at most one access and each lane at
most one grant per cycle, in two steps within cycle 1.

In the first step each bank arbiter proposes, in this order of priority:

1. a probe read, with round robin among the lanes that probe the bank,
2. a refill write from the fill buffer, which needs no lane and is granted at
   once,
3. a stream read, with round robin among the lanes that offer to the bank.

A lane's stream offer to the bank of its own probe is not seen in that cycle.
In the second step each lane accepts one proposal: the probe proposal if it
has one, otherwise the proposal from the first bank at or above its phase,
counting modulo 8. Each lane's phase is its lane number after reset and
increments by 1 every cycle. A bank whose proposal is not accepted stays idle
in that cycle. A round-robin pointer moves to the lane after the winner only
when the winner accepts. A probe proposal is always accepted, so a probe is
never refused for another bank, and a probe always beats a refill in the base
design.

In stepping B the arbiter keeps one flag per bank that records that the
bank granted a probe in the previous cycle while a refill was waiting. While
the flag is set, the bank grants no probe, and the refill, which waits until
its own grant, wins. The flag is cleared in every other cycle and by reset.
A probe therefore never wins twice in a row on a bank while a refill is
waiting.

A refill word in stepping B thus loses at most one cycle to probes, which
bounds the time that a fill beat spends in the slice. The stages of a beat
whose ``fill_valid`` is high at the slice's port in cycle t are listed in the
following table, without probes on its banks and with a word that loses one
cycle to a probe.

======================================  ==============  =============
Stage                                   Without probes  After a probe
======================================  ==============  =============
beat registered at the pin, buffered    t + 1           t + 1
its four words request their banks      t + 2           t + 2
last word written                       t + 2           t + 3
entry retires                           t + 3           t + 4
``fill_credit`` pulses                  t + 4           t + 5
======================================  ==============  =============

In stepping B every fill beat is therefore acknowledged on ``fill_credit`` at
most 5 cycles after its ``fill_valid``, whatever the probes on its banks, and
4 cycles after it when no probe meets its words. The bound also holds for a
beat whose word queues behind an older word for the same bank. Beats reach a
slice at most once a cycle and alternate between banks 0 to 3 and banks 4 to
7, so the older word is written by cycle t + 1 of the younger beat. Entries
retire in order, one per cycle, and the older entries retire by cycle t + 3.

In the base design a refill word waits as long as any lane probes its bank.
A lane is granted at most one probe in five cycles (section 4.4), so with
four lanes a word can lose four cycles in a row, and an isolated beat is
acknowledged up to 8 cycles after its ``fill_valid``. A word that queues
behind one that waited can lose four more. At the top's ports the stepping B
bound means that, with R beats offered in every cycle, beat j + 4 of a fill is
taken at most one cycle later under probes than without them, because it
waits for the credit of beat j.

4.6 Lane
--------

This section defines the lane cycle by cycle. The lane model in
``model/tce_lane_model.sv`` follows it exactly, and the lane RTL must match
the model in every output in every cycle.

4.6.1 Lane ports
~~~~~~~~~~~~~~~~

The lane ports are listed in the following table.

======================  =====  ==============================================
Port                    Dir    Meaning
======================  =====  ==============================================
``clk``, ``rst_n``      in     clock and synchronous reset
``scan_en``             in     test enable of the lane's clock gates
``gallop_ratio[3:0]``   in     ``GALLOP_RATIO``
``task_valid``          in     a task for this lane
``task_ready``          out    the lane's next-task register is empty
``task_data[127:0]``    in     task word
``offer_valid[7:0]``    out    stream offer register valid, one bit a bank
``offer_row[63:0]``     out    row of each bank's offer, bank ``b`` in bits
                               ``8b + 7`` to ``8b``
``probe_valid``         out    probe register valid
``probe_bank[2:0]``     out    bank of the probe
``probe_row[7:0]``      out    row of the probe
``grant[7:0]``          in     the bank granted to this lane in this cycle,
                               one-hot or zero
``ret_data[127:0]``     in     return word, valid in cycle 4 of an access
``result_valid``        out    result register valid
``result_data[77:0]``   out    ``src``, ``dst`` and count
``result_ready``        in     the result is taken in this cycle
``busy``                out    the lane holds a current task
``consumed[3:0]``       out    valid IDs advanced out of the windows in this
                               cycle
======================  =====  ==============================================

All outputs but ``consumed`` come from registers. A transfer on the task or
result interface happens when valid and ready are both 1. The lane takes a
task when ``task_ready`` is 1 and does not look at ``task_data`` otherwise.
A grant of the bank of a valid probe is a grant of the probe; any other grant
is a grant of that bank's stream offer.

4.6.2 Lane state
~~~~~~~~~~~~~~~~

The lane holds a current task and a next task. Each has ``src``, ``dst``,
``count``, a mode (merge or galloping) and, for each list ``X`` of A and B,
its first word ``fw[X] = start[12:2]``, its last word ``lw[X] = (start +
length - 1)[12:2]``, its start offset and its end offset. A list ``X``
*streams* in a task unless the task gallops and ``X`` is its long list. A
list of length 0 has no word.

For each list the lane keeps a window (four IDs, a valid mask, and whether it
holds the last word of the list), a head ``head[X]`` (the word index of the
next word to load), and a prefetch buffer of 16 slots. Slot ``s`` holds only
a word ``W`` with ``W[3:0] = s``, so slots ``b`` and ``b + 8`` hold words of
bank ``b``. Each slot is *empty*, *pending* (granted, word not yet returned)
or *full*, and belongs to the current or the next task. A pending slot whose
task has ended is *stale*.

For the current task, slot ``s`` of a streaming list ``X`` stands for word
``Wc(s) = head[X] + ((s - head[X][3:0]) mod 16)`` and is *in range* when
``Wc(s) <= lw[X]``. A slot that is not in range for the current task (or
whose list does not stream in it) stands for the next task's word ``Wn(s) =
fw[X] + ((s - fw[X][3:0]) mod 16)`` of that task, and is in range when the
next task is valid, ``X`` streams in it, and ``Wn(s) <= lw[X]``.

4.6.3 Stream offers
~~~~~~~~~~~~~~~~~~~

A slot is *wanted* when it is empty, not stale, and in range for its task.
Each bank ``b`` has four candidate slots: ``b`` and ``b + 8`` of A and of B.
The best wanted candidate is chosen in this order: a slot of the current task
before a slot of the next task; then the slot closer to its head, counted as
``(s - head[3:0]) mod 16`` (with ``fw`` for the next task); then A before B.

At the end of each cycle, for each bank, the offer register takes the best
wanted candidate of that cycle, or becomes empty if there is none. If the
bank's offer is granted in that cycle, the granted candidate is left out of
the choice. The wanted slots are those of the current cycle, before any update
at its end. When an offer is granted, its slot becomes pending for its list
and task. Its word is written into the slot at the end of cycle 4 (section
4.4), and the slot becomes full. A word that returns to a stale slot is
dropped, and the slot becomes empty.

The probe register takes a probe in the cycle in which the galloping search
issues it (section 4.6.5), and keeps it until it is granted.

4.6.4 Merge cycle
~~~~~~~~~~~~~~~~~

In a cycle in which the current task merges:

* A window that is empty is loaded from slot ``head[X][3:0]`` if that slot is
  full for the current task. ``head[X]`` then increments and the slot becomes
  empty.
* When both windows are valid, let ``LA`` and ``LB`` be their last valid IDs.
  A advances if ``LA <= LB`` and B advances if ``LB <= LA``. The lane *fires*
  when each advancing window either holds its list's last word or has its
  head slot full. When ``LA`` and ``LB`` are equal and both windows hold
  their last words, both advance.
* When the lane fires, it adds the number of equal valid pairs to the count,
  reports the valid IDs of the advancing windows on ``consumed``, and loads
  each advancing window that does not hold its last word from its head slot.
* If an advancing window holds its list's last word, the task ends in this
  cycle. The lane fires such a cycle only if the result register is empty.

A window is loaded with the word's four IDs and a mask with position ``p``
valid when ``start <= 4W + p <= start + length - 1``.

4.6.5 Galloping cycle
~~~~~~~~~~~~~~~~~~~~~

In a task that gallops, ``S`` is the short list and ``L`` the long list. The
lane keeps the current short ID position in the window, and the search bounds
``lo`` and ``hi`` (word indexes of ``L``), set to ``fw[L]`` and ``lw[L]`` at
task start.

* The short window is loaded as in merge. When it is loaded, the position is
  its first valid ID.
* In the cycle after the short window is loaded, or after an ID is resolved
  (below) while the window holds a further valid ID, the lane issues a probe
  of word ``mid = (lo + hi) >> 1`` for the ID at the position. If ``lo >
  lw[L]`` the task ends instead.
* In cycle 5 of a probe, let ``F`` and ``T`` be the first and last valid IDs
  of the returned word under ``L``'s mask, and ``x`` the short ID. If ``x <
  F``, ``hi = mid - 1``; if ``x > T``, ``lo = mid + 1``; otherwise the ID is
  resolved as found: the count increments if a valid ID of the word equals
  ``x``, and ``lo = mid``. If the ID is not resolved and ``lo <= hi``, the
  next probe of ``(lo + hi) >> 1`` is issued in the same cycle. If ``lo >
  hi``, the ID is resolved as absent.
* When an ID is resolved, ``hi`` returns to ``lw[L]``, and the position moves
  to the next valid ID of the window. If the window holds no further valid
  ID, the window advances: the task ends if it holds ``S``'s last word, and
  otherwise it is reloaded from its head slot when that slot is full, in this
  cycle or a later one.
* The task ends when ``lo > lw[L]`` at the issue of a probe, or when the short
  window advances past ``S``'s last word. It needs an empty result register in
  that cycle, and waits otherwise.

4.6.6 Task start and end
~~~~~~~~~~~~~~~~~~~~~~~~

The lane takes a task into its next-task register when ``task_ready`` is 1.
The next task's mode and bounds are computed as it is taken. In every cycle in
which the lane has no current task, or its current task ends, a valid next
task becomes current at the end of the cycle. At that moment the slots of the
old task that are full become empty and those that are pending become stale,
while the slots of the new current task keep their state.

A task with a list of length 0 ends in its first cycle as current task, with
count 0, if the result register is empty.

When a task ends, the result register takes its ``src``, ``dst`` and count. It
is emptied when ``result_ready`` is 1.

The slice gives the task at the head of its task FIFO to the lowest lane whose
``task_ready`` is 1, in the same cycle. The slice takes one result a cycle, in
round robin from the lane after the last one taken, while the result path has
credit. While credit lasts, a lane's result is therefore taken within three
cycles of becoming valid.

4.7 Prefetch and allocation sizing
----------------------------------

Sixteen slots per list give each lane two slots of each list in every bank,
so a lane can want words from most banks in any cycle and words return in any
order. A lane that offers to many banks can take whichever bank proposes to
it, so the allocator loses few cycles to two lanes meeting on one bank. A
stream word returns four cycles after its grant, and a list that advances in
every cycle needs about six words in flight, so 16 slots leave room for
conflicts and for the next task's first words.

At eight lanes the eight banks must serve one word per lane in nearly every
cycle, so the figure is bounded by bank conflicts. The cycle model
(``model/tce_cycle_model.sv``) runs the lane models, the allocation of section
4.5 and the workload of section 8.2. A first allocation, in which each lane
offered one bank per cycle from eight slots per list, gave 2.67 IDs per
lane-cycle at eight lanes and 3.16 at four, because 30% of offers met another
lane on the same bank. The allocation of section 4.5 with 16 slots reaches the
goal at four, six and eight lanes. ``LANES`` is 4, because with 16 slots a
lane takes about 14,600 cells, and four lanes bring the slice to 75,300 cells
at the first synthesis, nearest the planned 74,000 cells and 12,200 um2 of
standard cells. Five lanes give 90,400 cells and six 108,900. The figures of
each run are given in ``runs/``. The macro ``TCE_LANES`` (4 if undefined) sets
``LANES`` for both levels and ``ID.LANES``, because the hardened slice is
instantiated with no parameter override.

5 Top
=====

5.1 Units
---------

The top contains the units in the following table. All are in the ``clk``
domain except the APB slave.

====================  =======================================================
Unit                  Function
====================  =======================================================
``tce_apb_slave``     APB protocol in ``pclk``, request and acknowledge
                      handshake into the ``clk`` register file, PSLVERR while
                      the core is in reset
``tce_regs``          control, configuration, status, error and performance
                      counters
``tce_task_queue``    256-entry FIFO in two 256x64 macros, flop skid buffers
                      at both ends, a flop bypass when empty
``tce_dispatch``      task checks, routing to slices, task credits
``tce_fill``          fill descriptors, AR bursts, R beats to the fill bus,
                      owed-beat count
``tce_count_acc``     result arbiter, read-modify-write pipeline on four
                      2048x39 banks, SEC-DED, forwarding, drain, clear sweep
``tce_spine_stage``   pipeline registers between the west column and slices
====================  =======================================================

5.2 Task queue
--------------

The task queue stores the low and high halves of each task in two single-port
256x64 macros. While it is both written and read it moves one task every two
cycles. It moves one task per cycle when only written, when only read, or
through the bypass while it is empty. With ``CTRL.ENABLE`` at 0 the task
stream takes tasks until the queue and its skid registers are full, which is
at least 256 tasks.

5.3 Spine
---------

The task bus, the fill bus and the core reset reach every slice through two
spine stages, and the results, credits and performance signals return through
two. The results of ``u_slice1`` and ``u_slice3`` are merged in the spine
stage east of the keep-out, so one result bus crosses it.

6 Memories
==========

All 38 macros come from the ASAP7 platform and are instantiated only inside
the wrappers in the following table.

======================  ==================  =====  ==============  ==========
Wrapper                 Macro               Count  Size (um)       IR power
======================  ==================  =====  ==============  ==========
``tce_sram_256x128``    fakeram_256x128     32     16.72 x 84.0    5 mW
``tce_sram_2048x39``    fakeram7_2048x39    4      20.33 x 166.6   4 mW
``tce_sram_256x64``     fakeram_256x64      2      16.72 x 42.0    3 mW
======================  ==================  =====  ==============  ==========

The macros have a typical view only, so their timing carries a 10% derate,
and every figure that rests on their model is an estimate. The IR powers are
estimates.

The project's simulation model of each macro (``tb/macros/``) writes the
word as given, returns the old word on a read during a write, and presents
read data in the cycle after the access. Read data is used only in that
cycle. The models start with random contents.

7 Clocks, resets and test
=========================

7.1 Clocks
----------

The clocks are listed in the following table.

=========  =====================  ===================  =======================
Clock      ``func``               ``shift``            Uncertainty (hold/setup)
=========  =====================  ===================  =======================
``clk``    851 ps                 10 ns                8 ps / 25 ps
``pclk``   10 ns                  10 ns                8 ps / 25 ps
=========  =====================  ===================  =======================

``clk`` and ``pclk`` are asynchronous. Timing is signed off at SS 0.63 V
100 C for setup and FF for hold, with 5% OCV.

7.2 Resets
----------

Each reset is asserted asynchronously and released through a two-flop
synchronizer in its own domain. The synchronizer output feeds one register,
and only that register's output fans out, so a reset pin reaches nothing but
the synchronizer chains. All other flops use a synchronous reset or none.
The core reset passes one more register, from which it reaches the slices
through two spine stages and the slice's pin register, and the top's own
logic takes it through three registers, so both levels leave reset in the
same cycle. The clock gate of every register that takes a reset opens while
its domain's reset is asserted, so the register sees the reset. The APB
slave's captured access and the read data take no reset and are sampled in
the other clock domain, so their gates stay closed in reset and each holds
while the other side may take it.

The effect of each reset alone is given in the following table.

===========================  ==============================================
Reset                        Effect
===========================  ==============================================
``rst_n`` alone              drops every queued and in-flight task, result
                             and count, clears the ``clk`` registers, and
                             clears the count banks; the list banks keep
                             their contents, except the region of a fill
                             that the reset cut; the APB slave and the AXI
                             channel state keep running
``presetn`` alone            clears the APB slave and aborts its handshake;
                             the core keeps running
both together (power-on)     as both, and also clears the owed-beat count
                             and the AXI channel state
===========================  ==============================================

The minimum length of each reset is given in the following table. A shorter
pulse may leave part of the logic out of reset.

===========================  ==============================================
Reset                        Minimum length
===========================  ==============================================
``rst_n``                    40 ns (4 ``pclk`` periods), so that the APB
                             slave sees the core reset and aborts a pending
                             handshake
``presetn``                  4 ``pclk`` periods
both together                both low together for 4 ``pclk`` periods
===========================  ==============================================

The handshake outputs ``task_ready``, ``count_valid`` and ``apb_pready`` are
ANDed with the register behind their domain's reset synchronizer, so each
port falls at the first rising edge of its clock after the reset is
asserted, and never between edges. A transfer taken at that edge is taken
on both sides of the port, because the logic behind the port is reset at
later edges, and a task or count taken then is dropped with the rest of the
core's tasks and counts. The AXI channel state (``axi_arvalid`` and its
address, ``axi_rready``, the owed-beat count and the discard flag) is reset
only at power-on, and ``axi_arvalid`` and ``axi_rready`` are ANDed with the
register behind the power-on synchronizer. During and after a core reset alone the channel
holds a pending ``axi_arvalid`` until ``axi_arready``, keeps ``axi_rready``
at 1, and discards R beats until the owed count is zero; no new AR is issued
before then. Both sides of the AXI port therefore see every handshake alike.
The top's own logic takes the core reset at the sixth ``clk`` edge after
``rst_n`` falls and runs until then, so a fill may still issue ARs up to that
edge. Their beats are discarded with the others, and a discarded beat counts
nothing, not even in ``FILL_ERRORS``. Any overlap of ``rst_n`` and
``presetn`` is a power-on: it clears the AXI4 channel state and withdraws a
pending ``axi_arvalid``, so the two may be low together only while the NoC
router holds no read burst for the engine and takes no AR.

An APB access while the core is in reset, as seen through a synchronizer in
``pclk``, completes with PSLVERR and has no effect. The core leaves reset on
the seventh ``clk`` edge after ``rst_n`` rises, and the APB slave sees that two
``pclk`` edges later, so an access whose setup phase is sampled at one of the
first three rising ``pclk`` edges after ``rst_n`` rises may also complete with
PSLVERR. From the fourth edge on, it completes normally. The APB slave
leaves reset on the third rising ``pclk`` edge after ``presetn`` rises, and
its acknowledge synchronizer, which starts high, shows the acknowledge low
two edges later. An access whose setup phase is sampled at one of the first
five rising ``pclk`` edges after ``presetn`` rises is therefore held as if
it had been set up at the sixth, with one added wait state for each edge by
which it came early, and completes normally.

7.3 Scan and clock gating
-------------------------

Every flop except the reset synchronizers is a scan flop (SDFH, whose QN
output inverts the chain). Chains are per clock domain, never cross a
partition boundary, and are balanced in length. The top's scan ports are
listed in the following table.

====================  =========================================================
Chains                Use
====================  =========================================================
0 to 31               slice chains, eight per slice, ``u_slice<k>`` chains
                      ``8k`` to ``8k + 7``
32 to 34              the top's ``clk`` domain
35                    the top's ``pclk`` domain
====================  =========================================================

Clock gates are ASAP7 ICG cells behind ``tce_clock_gate``, with ``scan_en`` as
their test enable. In ``shift``, ``scan_en`` and ``test_mode`` are 1 by case
analysis, and in ``func`` both are 0. ``test_mode`` makes each reset
synchronizer pass its reset pin through to the register behind it.

7.4 Timing budgets
------------------

The top's port budgets are listed in the following table. Each counts from
the mean clock arrival at the port registers.

==================================  =========  =========  ==================
Ports                               Input      Output     Load
==================================  =========  =========  ==================
``axi_*``                           340 ps     340 ps     5 fF
``task_*``, ``count_*``             425 ps     425 ps     10 fF
``apb_*``                           5 ns       5 ns       10 fF
==================================  =========  =========  ==================

Every port is driven by a BUFx2_ASAP7_75t_R. The top registers every port
input and output, with only the AND of section 7.2 between a handshake
register and its port, whose other input is also a register of the port's
clock.

Every slice input meets a register at the pin and every slice output leaves
one, so each slice port is given 20% of the ``clk`` period outside the slice
(170 ps in ``func``, 2 ns in ``shift``), counted from the slice's mean clock
arrival. That covers about 85 ps of clock-to-output of the spine register
beside the pins, 40 ps of wire, and 40 ps of clock tree difference between
the levels. The top's tree is balanced to the slice's insertion delay.

The paths from each reset pin end at its synchronizers, and are bounded by
a maximum delay of one ``clk`` period, so that every synchronizer of a reset
is cleared within the same cycle. The request,
acknowledge and core-ready signals between ``pclk`` and ``clk`` pass
two-flop synchronizers, and each crossing is bounded by a maximum delay of
one ``clk`` period.

8 Verification
==============

8.1 Reference model
-------------------

The reference model in ``model/`` has two parts. The lane model is exact to
the cycle (section 4.6) and is compared with every lane of a lane unit bench
in every cycle. The engine model is a transaction model: it checks each task,
computes each result from the list contents, and keeps the expected count of
every vertex, with ECC injection and drain.

The testbench also runs a reference slice: four lane models with the bank
allocation of section 4.5 on the same lists. It takes two timings of
section 4.6.6 in a simpler form. A task that waits goes to the lowest free
lane in the cycle it arrives, and every result is taken in the cycle it
becomes valid. Both forms give the same cycles as long as no two results wait
at once and a task is ready when a lane becomes free, so the performance
counters are compared with the reference figures only in runs built that way.

8.2 Workload and throughput figure
----------------------------------

The workload first fills all four slices, then runs tasks on the resident
lists. Each task has two lists of 256 IDs, each drawn without repeats from a
pool of 1,024 IDs, so that about a quarter of the IDs match. The queue is kept
full so that every lane always holds a next task.

``merge_ids_per_lane_cycle`` is ``PERF_IDS / (4 x LANES x PERF_CYCLES)``:
the IDs consumed by all lanes of the four slices in the cycles in which every
lane holds a task, per lane and cycle. The peak is 4.0, bounded by each
lane's single return port and each slice's eight bank reads per cycle. The
goal is at least 3.6.
