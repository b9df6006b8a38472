Specification of mandevilla-bpu
===============================

mandevilla-bpu is the shared branch predictor of a two-thread server core. Each
core cycle it predicts one fetch block of up to 32 bytes for one thread, and it
accepts at most one resolved block from the back end. It is built in ASAP7 as
one flat level named ``bpu``, of about 50,000 placed cells (spare cells
counted apart) and 14 SRAM macros, with full scan and memory BIST. The
specification's core clock is 900 MHz at the slow corner (SS, 0.63 V,
100 C). Release 2.0, which this page describes, is a faster speed grade of
the same block: it is built to close at 1.0 GHz at that corner, and the
same layout is also signed off at 900 MHz with the specification's own
limits. The ports,
registers and latencies are in the interface document. This page describes
how the block works inside and derives its sizes and budgets.

The predictor follows the decoupled organization described in *The Branch
Prediction Cluster: Built and Not Yet Run* (sections "The uBTB as a block
descriptor", "Redirects" and "The metadata write path"): a fully associative
micro-BTB describes a whole block in one lookup, later stages compare the
address fetched after each slot with the earlier answer, and each prediction's
metadata travels with the block and comes back with its update. Provider,
alternate and allocation follow the tagged-table rules that *TAGE Predictor
Validation and Round-Trip Tests* exercises (sections "Open-Loop Testing: Update
Path" and "Round-Trip Testing and Two More Defects").

Addresses and blocks
--------------------

The virtual address is 39 bits and instructions are 2-byte aligned, so every
address is carried as ``pc[38:1]``. A block starts at any 2-byte address and
ends at its fall-through address, 2 to 32 bytes later. It holds at most two
conditional branches (slots 0 and 1) and one unconditional jump, which is then
its last instruction. Offsets count 2-byte units from the block start, so an
offset is 4 bits. When the back end meets a block that does not fit this form
it reports the part that does.

Address arithmetic is modulo 2\ :sup:`38`. The value one above the highest
``pc[38:13]`` is zero, and the fall-through and the next 32-byte boundary
wrap the same way.

The next-fetch predictor
------------------------

The uBTB holds ``UBTB_ENTRIES`` entries (26; accepted range 16 to 26) in flops.
An entry is 87 bits:

.. list-table::
   :header-rows: 1

   * - field
     - bits
     - meaning
   * - ``valid``, ``thread``
     - 1, 1
     -
   * - ``tag``
     - 16
     - ``pc[16:1]`` of the block start
   * - ``br[s]``, *s* = 0, 1
     - 21 each
     - ``valid``, ``offset[3:0]``, ``ctr[1:0]``, ``tgt_lo[11:0]`` (target
       bits 12:1), ``tgt_hi[1:0]``
   * - ``jmp``
     - 21
     - ``valid``, ``offset[3:0]``, ``kind[1:0]``, ``tgt_lo[11:0]``,
       ``tgt_hi[1:0]``
   * - ``pft``, ``carry``
     - 5, 1
     - fall-through bits 5:1, and whether its bits 38:6 are one above the
       block's

``tgt_hi`` places the target's bits 38:13 relative to the block start's:
0 the same, 1 one above, 2 one below, 3 out of reach. A slot whose target is
out of reach does not fit and is never predicted taken, except a return
while the return stack is enabled, whose target comes from the stack. Counters are 2-bit two's complement
and predict taken when not negative, so 0 is weakly taken.

Each cycle the block at F0 is looked up by its start address and thread. With
the uBTB enabled (``CTRL`` bit 0) an entry hits when it is valid and its
thread and tag match. Training keeps at most one matching entry. On a hit the
next fetch address is:

#. slot 0's target, if ``br[0]`` is valid, fits and its counter is not
   negative;
#. otherwise slot 1's target on the same terms;
#. otherwise the jump's target, if ``jmp`` is valid and fits, or is a return
   while ``CTRL`` bit 2 is set;
#. otherwise the fall-through ``{pc[38:6] + carry, pft}``.

A target is ``{pc[38:13] + d, tgt_lo}`` with *d* = 0, +1 or -1. The three
upper-bit candidates ``pc[38:13]``, ``pc[38:13] + 1`` and ``pc[38:13] - 1``,
and ``pc[38:6] + 1``, are formed from the PC register while the tags are
compared, so no adder follows the entry select. A return takes the top of the
thread's return stack while ``CTRL`` bit 2 is set. A call chosen as the next
address pushes the block's fall-through, and a return pops. On a miss the next
address is the next 32-byte boundary, ``{pc[38:5] + 1, 4'b0}``, and the block
is sent with no valid slot.

The block *ends taken* when a slot or the jump is chosen. That one bit per
block is shifted into the thread's global history.

Threads and selection
^^^^^^^^^^^^^^^^^^^^^

A thread is idle after reset until its first back-end redirect. Back-end
redirects wait in a two-entry queue after the west input register, which
holds at most one of each thread. A redirect that leaves the west input
register while one of its thread is queued and not taken in that cycle
replaces it, and the replaced one gives no target, and no flush unless it
has already given its flush first. The back end
drops the blocks behind a redirected one, so the later redirect names a
block no younger than the earlier one's and its flush and restore cover the
earlier one's. Its link credit returns at once, so one thread's waiting
redirects never hold the link from the other thread. Each cycle one block is
chosen for F0 of the next cycle, by this priority:

#. a table redirect that has already waited, thread 0's before thread 1's;
#. the back-end redirect at the head of the queue;
#. the second back-end redirect in the queue, which belongs to the other
   thread;
#. a table redirect that has just been raised;
#. an ordinary block of an eligible thread, alternating when both are eligible.

Each redirect needs one ``ic_`` and one ``ftq_`` credit of its thread, and
every candidate needs the tables ready. The second queue entry goes ahead of
the head when the head's thread has no credit and its own thread has one. A
back-end redirect of thread *t* in either entry cancels *t*'s table
redirects at once. A waiting table redirect of *t* is dropped, and one that
reaches the selection while the back-end redirect is queued is neither
taken nor kept. A table redirect that has waited therefore goes first only
against the other thread's back-end redirect.

A back-end redirect must not wait for an ``ftq_`` credit that only its own
flush can free. The queue frees a block younger than a redirected one only on
that redirect's flush, and table redirect targets can hold a thread's last
credits while the redirected block itself has already been freed. So when
the thread holds no ``ftq_`` credit and has a block younger than the
redirected one (its next queue index is not ``be_redir_ftq_idx + 1``), the
back-end redirect takes its turn in the selection for its flush alone. The
flush goes to the ``ftq_`` link, the thread's blocks in flight are
squashed, and no block starts in that cycle. The redirect stays in the
queue with its ``flushed`` bit set, and it goes again as an ordinary
back-end redirect once its thread holds credits, this time with its target
and without a flush. The thread's ``ftq_`` transfers therefore never run
ahead of the credits that the queue has returned, however late it returns
those of the dropped entries.

A thread is eligible for an ordinary block when it is active, has no table
redirect raised, registered or waiting and no back-end redirect in either
queue entry, holds at least three ``ic_`` and three ``ftq_`` credits, the
tables are ready and the bank hold is not asserted. The flags for one and
for three credits of each thread are registers beside the counts
(``credit_one_q``, ``credit_three_q``), loaded from both outcomes of the
thread choice, so that the redirect and thread choice start from registers.
They always agree with the counts of the same cycle. The PC of the chosen thread is its last predicted
next address, taken straight from the loop when that thread was at F0 in this
cycle, so a lone thread predicts every cycle. The four-cycle and six-cycle
limits hold with this order because a queued back-end redirect cancels
every table redirect of its own thread, so with two threads each kind of
redirect waits at most one cycle.

Squash
^^^^^^

Each thread has a 2-bit epoch, which every block takes with it when it is
chosen. The epoch steps when a table redirect of the thread is raised (at F3)
and when a back-end redirect of the thread is chosen. A block whose epoch is
old, or whose thread has a redirect chosen in the current cycle, is dead. A
dead block at F0 changes no PC, history or return stack. A dead block reaching
F3 raises nothing, is not sent on ``ftq_``, and gives its ``ftq_`` credit back
to its thread. Its ``ic_`` request was already sent and is dropped by the
instruction cache on the flush that comes with the redirect target.

Queue indices count per thread modulo 32. An ordinary block takes the thread's
next index. A redirect target of the block with index *x* takes *x* + 1, and
the thread continues from there.

History
-------

Each thread has a 64-bit global history ``ghist`` and a 16-bit path history
``phist``. For every live block at F0, with next address *N*::

   ghist <= {ghist[62:0], ends_taken}
   phist <= {phist[13:0], N[2:1] ^ N[6:5]}

Tables T1 to T6 use the history lengths 4, 7, 12, 21, 37 and 64. For each
table the history keeps three folded copies, of widths 8 (index), 12 and 11
(tag). Folding *L* bits into *W* is
``fold(h, L, W) = XOR over j < L of h[j] << (j mod W)``. The copies are updated
with the history, without refolding::

   f <= rotl_W(f, 1) ^ new_bit ^ (h[L-1] << (L mod W))

A redirect restores ``ghist`` and ``phist`` from the checkpoint and the
redirected block's outcome, as the interface states, and refolds every copy
from the restored history in the same cycle.

The checkpoint of a block is its thread's ``ghist[62:0]``, ``phist[13:0]``,
return-stack pointer and top entry before the block's own update. The oldest
history bits are not kept, because a restore shifts them out. It goes out on
``ftq_ckpt_*`` and comes back on ``be_redir_ckpt_*``.

Return stacks
-------------

Each thread has 16 entries of 38 bits and a 4-bit pointer to the top entry.
The stack is circular and does not detect overflow or underflow. A push
increments the pointer and writes the new top; a pop decrements it. A
redirect writes the checkpoint's top entry back at the checkpoint's pointer,
sets the pointer there, and then applies the redirected block's own push or
pop, all in one cycle. A wrong-path push that overwrote the entry below the
checkpoint's top is not repaired.

Each row of 38 flops has its own clock gate, whose enable comes from
registers alone. It opens on the row that a push of the F0 thread would
write (that thread's stack at its pointer + 1), whether or not the block
pushes, and on every row of a thread that has a redirect waiting
(``restore_pending``: a waiting table redirect, a back-end redirect of the
thread in either queue entry, or the thread's registered table redirect).
The push and restore decisions then choose at each flop's D input between
the pushed address, the restored top entry, the return address of a
restored call, and hold. The row is written in the same cycle as the push
or restore that it serves, and the deep decision is timed at the row's own
clock edge rather than at the gate, which sits earlier. A push and a
restore never meet on one stack, because a redirect kills its thread's F0
block.

Note that the gate opens on the set of waiting redirects, not on the exact
restore condition, which also depends on credits, the redirect priority and
the epoch. It therefore opens in some cycles that write nothing, for example
while a redirect waits for a credit, and that costs clock power only.

Tagged and base tables
----------------------

Six tagged tables T1 to T6 each sit in two banks of ``fakeram7_256x34``, and
the base table in two banks of ``fakeram7_256x32``. The bank is the block
start's bit 5 for every table, so a read and an update conflict in all tables
or in none.

A tagged entry holds two 17-bit halves, one for each conditional slot. Half
*s* is bits ``[17s+16:17s]``: ``tag[11:0]`` in bits 16:5, a 3-bit two's
complement counter in bits 4:2 (taken when not negative), and a 2-bit useful
counter in bits 1:0. An entry of zeros is a legal entry with a weakly taken
counter. A base word holds sixteen 2-bit counters; counter *k*, bits
``[2k+1:2k]``, belongs to offset *k* of the block.

For a block with start *p* (``pc[38:1]``), thread *t* and table *i* with
history length *L*::

   index_i = {p[9:6], p[4:1]} ^ p[17:10] ^ fold(ghist, L, 8)
             ^ fold(phist, min(L, 16), 8) ^ {t, 7'b0}
   tag_i   = p[12:1] ^ p[24:13] ^ fold(ghist, L, 12)
             ^ {fold(ghist, L, 11), 1'b0} ^ {t, 11'b0}
   base    = {p[9:6], p[4:1]} ^ p[17:10]

Half *s* of table *i* hits when its tag equals ``tag_i``. For each slot the
provider is the hitting table of longest history and the alternate the next
hitting table below it; when no table hits, or no second one does, the base
counter at the slot's offset takes that role. The slot's direction is the
provider's counter sign. With ``CTRL`` bit 1 set and a uBTB hit, the block's
next address is formed again from these directions by the rule of the uBTB,
with the same targets. When it differs from the address chosen at F0, the
block raises a table redirect.

Updates
^^^^^^^

An update carries the resolved block and its metadata. For each valid slot
*s*, with provider *P*, alternate *A* and resolved direction *d*, taken from
the metadata and the ports:

* the provider's counter (a table half, or the base counter at the slot's
  offset) steps toward *d*, saturating;
* when *P* is a table and the provider's and alternate's directions differ,
  the provider's useful counter steps up if the provider was right and down
  otherwise, saturating at 0 and 3;
* when the provider was wrong and *P* < 6, the lowest table *j* > *P* whose
  half *s* has useful 0 is allocated: the half becomes ``{tag_j, d ? 0 : -1,
  0}``. When no such table exists, each table above *P* with useful above 0
  has it decremented.

``CTRL`` bit 3 is allocation disable. While it is set, the allocation
condition of each slot (provider wrong and *P* < 6) is held off before it
selects either the allocation or the decrement, so an update whose provider
was wrong neither allocates nor decrements, while the counter and useful
steps above go on.

Every change starts from the raw entries in the metadata, so updates never
read the tables. Only the tables whose entry changes are written, and the
base only when its word changes. All writes of one update go together, to
the indices in the metadata and the bank of ``upd_pc[5]``.

The uBTB is trained by every update. The update's block is looked up by start
address and thread in a second compare port, so that a block never holds two
entries. A hit rewrites that entry. A miss takes the lowest invalid entry, or
else the entry under a round-robin pointer, which then steps. The pointer
resets to entry 0. Each slot's counter steps toward the resolved direction
when the entry hit and held the same slot at the same offset, and otherwise
starts at 0 for taken and -1 for not taken. ``tgt_hi``, ``pft`` and ``carry`` are computed from the update's
addresses.

The training compare is made one cycle early, from the update unit's input
register (``trn_next_thread``, ``trn_next_pc``), into the match register
``train_match_q``. An entry that is written in that same cycle will hold the
current training record rather than what it was compared against, so its
match bit is taken from comparing the two training records instead. Entries
become valid only from entry 0 upward, because a miss takes the lowest
invalid entry and only a reset clears one. The valid entries are therefore
always a run from entry 0, the lowest invalid entry is the invalid entry
whose neighbour below is valid (entry 0 when all are invalid), and some
entry is invalid exactly when the last one is. The RTL uses this rule in
place of a priority chain across all the entries.

Each uBTB entry has its own clock gate, which opens in every training cycle
(``trn_valid``) and in reset. The entry's write, decided after the training
compare and the choice of victim, chooses new data or hold at each flop's D
input, where it is timed at the entry's own clock edge rather than at the
gate. Every entry is therefore clocked in every training cycle, and the
chosen entry is written in the same cycle as the decision, so an update is
still used by a lookup exactly three cycles after it is on the pins.

Update buffer and bank rule
^^^^^^^^^^^^^^^^^^^^^^^^^^^

The ``upd_`` link is registered at both ends, so a credit returns four cycles
after its update at the earliest. The buffer has six credited entries, four
for that round trip and two for bank waits. An entry holds the new words, their
write enables, the indices and the bank (300 bits). Each cycle the oldest
entry whose bank is not being read at F1 is written to the macros and frees its
credit. Entries of one bank therefore stay in order. An update that changes no
table frees its credit without taking an entry.

When the oldest entry has waited ``HOLD`` cycles, the buffer asserts the hold
for one cycle. No ordinary block is chosen in that cycle, so one cycle later
F1 reads nothing and the write goes in. A redirect is never held back. Each
hold lets one write in, and the count starts again for the next oldest entry.
Without redirects the oldest update therefore waits at most ``HOLD`` + 3
cycles for its bank, and a stream that reads one bank only still writes one
update every ``HOLD`` + 2 cycles. That bound is what the hold is for. It keeps
the fetch loss to one block in ``HOLD`` + 2 cycles in such a stream, and the
back end sees the slower update rate as late credits.

While the tables are not ready (table clear or BIST), updates still train the
uBTB, their table writes are dropped, and their credits return.

Pipeline
--------

Block B is at F0 in the cycle when the ``ic_`` register holds its address.

.. list-table::
   :header-rows: 1

   * - stage
     - work
     - region
   * - F0
     - uBTB compare and select, next address, thread and redirect select,
       ``ic_`` and PC registers, history and return-stack update; table
       indices and tags hashed from the PC and the folded copies
     - east
   * - F1
     - index registers beside each table pair drive the wrapper muxes and the
       macro addresses
     - channels
   * - F2
     - read data, bank select, per-slot tag compare; hit, counter, useful and
       raw entry registered
     - channels
   * - F3
     - provider and alternate per slot, final directions, next address from
       the tables and comparison with F0's
     - middle band, east end
   * - F4
     - ``ftq_`` and ``ftq_redir_valid`` out; the table redirect enters the
       selection
     - east

A table redirect leaves ``ic_`` at F0 + 5, or F0 + 6 when it waits once. A
back-end redirect is registered at the west edge in cycle R, enters the
queue in R + 1, where it is chosen and restores history and return
stack, and its target is on ``ic_`` in R + 2 (R + 3 when it waits once). The
pins saw it in R - 1, so the limit of four cycles is met with one to spare.
While the tables are not ready no block is chosen, redirects included.

Memory test and table clear
---------------------------

The macros hold random data at power-up. After every core reset the BIST
address counter writes zeros to all 256 rows of all 14 macros, 256 cycles, and
only then are the tables ready and the west credits granted.

The BIST runs March C- on all 14 macros in parallel at core speed::

   up(w0); up(r0, w1); up(r1, w0); down(r0, w1); down(r1, w0); up(r0)

Each read is compared with its expected word two cycles later, and a mismatch
sets that macro's sticky fail flag. A run is started from the TAP's
``MBIST_CTRL`` register. The start crosses into the core domain through a
two-flop synchronizer, and its rising edge starts a run. The tables stop
being ready at once, and after four cycles, when F1 to F3 have drained, the
BIST takes every macro through the wrappers' muxes. Done returns through a
synchronizer, and pass and the flags are read only while done is seen in the
``tck`` domain, so they are stable when captured. The exception is the two
``tck`` cycles after a core reset, when done can still be seen with pass and
every flag cleared (*Interface of bpu*, Test access port). A passing run
leaves every macro at zero, and the tables are ready again.

The BIST select (``u_mbist.select_q``) is not static in functional use. It
is held through the 256-cycle table clear after every core reset, and its
fall starts the first table access after reset, so it is timed in func and
capture like any other register. Only the mbist mode holds it at 1 by case
analysis, and there the macro paths are timed from the BIST's registers at
the core period.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period in func, capture, mbist
     - period in shift
     - registers
   * - ``clk``
     - 1000 ps (1111 ps in the 900 MHz configuration)
     - 20 ns
     - everything but the ring stop and the TAP
   * - ``ring_clk``
     - 8 ns
     - 20 ns
     - ring stop and configuration registers
   * - ``tck``
     - 20 ns
     - 20 ns
     - TAP

The three clocks are asynchronous in func, capture and mbist. In shift the
tester drives all three at 50 MHz from one timing set, so they are timed
together there. Uncertainty is 35 ps for setup and 8 ps for hold.

The constraints take the core period from ``CLK_PERIOD`` (in ps, 1000 unless
it is set), and the crossings and the asynchronous inputs are bounded by one
core period. ``signoff/bpu_1ghz.toml`` signs off the layout with the 1.0 GHz
grade's limits, and ``signoff/bpu.toml`` signs off the same layout at 1111 ps
with the specification's own limits. The two sets of limits differ only in
the core period in func, capture and mbist, the crossing bound and the power
taken per macro (Budgets, below).

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - timed
   * - func
     - 0
     - 0
     - functional paths
   * - shift
     - 1
     - 1
     - scan chains, lockup latches included
   * - capture
     - 1
     - 0
     - capture at the functional periods
   * - mbist
     - 0
     - 0
     - BIST controller to the macros, with the BIST select held at 1

Signals that cross domains are few: the ring's ``CTRL`` and ``HOLD`` into the
core through two-flop synchronizers (they are quasi-static, so a new value may
arrive bit by bit over one cycle), the BIST start into the core, and BIST done
into the TAP, with pass and the flags qualified by it. Each has its own
synchronizer wrapper, ``bpu_sync``. The configuration synchronizer
``u_cfg_sync`` is 12 bits wide, ``{HOLD[3:0], CTRL[7:0]}``, and carries the
reserved ``CTRL`` bits too (Reserved configuration bits, below).

The TAP controller, its instruction register, the update stages and TDO are
cleared asynchronously by ``trst_n`` itself, so the TAP resets with ``tck``
stopped and leaves Test-Logic-Reset on the first rising edge of ``tck`` after
the release, as every IEEE 1149.1 TAP on the same chain does. TMS must be
held at 1 while ``trst_n`` rises. The release is then safe whatever the phase
of ``tck``, because the state does not change on that edge, and the release
is also timed as recovery and removal against ``tck`` within half a period
of its rising edge. The update stages and TDO use the falling edge of
``tck``, as IEEE 1149.1 requires. The release reaches them at the falling
edge that ends its budget, so their recovery is timed against the next
falling edge: in Test-Logic-Reset the update stages load their reset values
on a falling edge, and TDO drives only the ``tdo`` port and is reloaded on
each falling edge, so the first falling edge gives the same values whether
the clear or the clock wins (``make prove-tap-release``). These flops have no scan twin in the kit and
stay out of the chains. In scan, ``trst_n`` is a primary input that the
tester holds high.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - contents
   * - next-fetch predictor
     - ``bpu_nfp``
     - uBTB, next address, per-thread PC and epoch, selection, ``ic_``
       register and credits, queue indices, ``ftq_`` credits
   * - history
     - ``bpu_hist``
     - global and path history and folded copies per thread
   * - return stacks
     - ``bpu_ras``
     - 16 entries per thread
   * - tables
     - ``bpu_tables``
     - hash, F1 index registers, 14 wrapped macros, F2 compare, write port
   * - provider select and override
     - ``bpu_select``
     - F1 to F3 block record, provider and alternate, redirect decision
   * - metadata and east links
     - ``bpu_ftq_link``
     - ``ftq_`` output registers and metadata assembly
   * - update
     - ``bpu_update``
     - ``upd_`` link, new entries, buffer, bank rule and hold, uBTB training
       record
   * - back-end redirect
     - ``bpu_redirect``
     - ``be_redir_`` link, two-entry queue, east crossing register
   * - memory BIST
     - ``bpu_mbist``
     - table clear, March C-, comparators and fail flags
   * - TAP and ring
     - ``bpu_tap``, ``bpu_ring``
     - IEEE 1149.1 TAP; ring stop and configuration registers
   * - wrappers
     - ``bpu_sram_256x34``, ``bpu_sram_256x32``, ``bpu_clock_gate``,
       ``bpu_sync``, ``bpu_reset_sync``
     - macro with BIST mux; ICG with test enable; synchronizers

Clock gates sit on the uBTB entries, the return-stack rows and the update
buffer entries. Their test enable is ``scan_en``. An enable must settle a
setup time before the clock edge at the gate, which arrives earlier than
the edge at its flops, so the uBTB and return-stack gates open on shallow
registered terms, and the deep write decision chooses new data or hold at
each flop's D input (Updates and Return stacks, above). Rows are not
clocked early or late to help an enable, because the next-fetch loop
launches from the same rows.

Unit boundaries
^^^^^^^^^^^^^^^

The top ``bpu`` holds the two reset synchronizers (``core_rst_n`` on ``clk``
and ``ring_rst_n`` synchronized on ``ring_clk``; ``tap_rst_n`` is ``trst_n``
itself), the synchronizers of the configuration bits and of the BIST start
and done, and the units below. Signals are named
by the stage in which they are valid.

.. list-table::
   :header-rows: 1

   * - from
     - to
     - signals
   * - ``bpu_nfp``
     - ``bpu_tables``, ``bpu_select``, ``bpu_update``
     - the F0 block: ``f0_valid``, ``f0_thread``, ``f0_epoch[1:0]``,
       ``f0_pc[38:1]``, ``f0_ftq_idx[4:0]``, ``f0_hit``, ``f0_br_valid[1:0]``,
       ``f0_br_offset[7:0]``, ``f0_br_fits[1:0]``, ``f0_br_taken[1:0]`` (the
       uBTB's directions), ``f0_br_target[75:0]``, ``f0_jmp_valid``,
       ``f0_jmp_offset[3:0]``, ``f0_jmp_kind[1:0]``, ``f0_jmp_target[38:1]``
       (the return-stack top for a return), ``f0_jmp_fits`` (the jump may be taken: it fits, or it is a return with the
       return stack enabled), ``f0_ft[38:1]``,
       ``f0_next[38:1]``, and the checkpoint ``f0_ckpt_ghist[63:0]``,
       ``f0_ckpt_phist[15:0]`` (the full histories; the record keeps 63 and 14 bits), ``f0_ckpt_ras_ptr[3:0]``,
       ``f0_ckpt_ras_top[38:1]``
   * - ``bpu_hist``
     - ``bpu_tables``
     - ``f0_fold_idx[47:0]``, ``f0_fold_tag12[71:0]``,
       ``f0_fold_tag11[65:0]`` (table *i* in slice *i* - 1) of the F0 thread
   * - ``bpu_nfp``
     - ``bpu_select``
     - ``epoch[3:0]`` (thread *t* in bits ``2t+1:2t``) and ``kill[1:0]``, a
       redirect of the thread chosen in this cycle
   * - ``bpu_select``
     - ``bpu_nfp``
     - ``tr_raise``, ``tr_raise_thread`` at F3; the registered F4 table
       redirect ``tr_valid``, ``tr_thread``, ``tr_epoch[1:0]``,
       ``tr_ftq_idx[4:0]``, ``tr_target[38:1]``, ``tr_taken``, ``tr_kind[1:0]``
       (return-stack action: 0 none, 1 call, 2 return), ``tr_ret_addr[38:1]``,
       ``tr_ckpt_*``; and ``reclaim``, ``reclaim_thread`` for a dead block at F3
   * - ``bpu_select``
     - ``bpu_ftq_link``
     - the F3 record to register for ``ftq_``: ``f3_send`` and every field of
       the ``ftq_`` transfer
   * - ``bpu_tables``
     - ``bpu_select``
     - F3 registers: ``f3_hit[11:0]`` (table *i*, slot *s* at bit
       ``2(i-1)+s``), ``f3_raw[203:0]``, ``f3_idx[47:0]``, ``f3_tag[71:0]``,
       ``f3_base_idx[7:0]``, ``f3_base_word[31:0]``
   * - ``bpu_redirect``
     - ``bpu_nfp``
     - ``be_valid`` and the fields of the head of the queue, ``second_valid``,
       ``second_thread`` and ``second_record`` for the second entry, which
       belongs to the other thread, and ``be_pending[1:0]``, the threads
       with a back-end redirect in either entry. ``bpu_nfp`` answers with
       ``be_accept`` or ``second_accept``
   * - ``bpu_redirect``
     - ``bpu_ftq_link``
     - ``accept``, ``accept_thread`` and ``accept_ftq_idx``, the back-end
       redirect taken in this cycle from either entry, for ``ftq_flush_*``
   * - ``bpu_update``
     - ``bpu_tables``
     - the write of this cycle: ``wr_valid``, ``wr_bank``, ``wr_en[6:0]``
       (T1 to T6, base), ``wr_idx[55:0]``, ``wr_data[235:0]``
   * - ``bpu_update``
     - ``bpu_nfp``
     - ``hold``; ``trn_next_thread`` and ``trn_next_pc[16:1]`` from the
       input register, for the training compare a cycle early; and the uBTB
       training record ``trn_valid``, ``trn_thread``,
       ``trn_pc[16:1]``, ``trn_br_valid[1:0]``, ``trn_br_offset[7:0]``,
       ``trn_br_taken[1:0]``, ``trn_br_tgt_lo[23:0]``,
       ``trn_br_tgt_hi[3:0]``, ``trn_jmp_valid``, ``trn_jmp_offset[3:0]``,
       ``trn_jmp_kind[1:0]``, ``trn_jmp_tgt_lo[11:0]``, ``trn_jmp_tgt_hi[1:0]``,
       ``trn_pft[4:0]``, ``trn_carry``
   * - ``bpu_mbist``
     - ``bpu_tables``, ``bpu_nfp``, ``bpu_update``, ``bpu_redirect``
     - ``ready``; to the wrappers ``bist_sel``, ``bist_ce``, ``bist_we``,
       ``bist_addr[7:0]``, ``bist_data`` (one bit, replicated across the word)
   * - ``bpu_tables``
     - ``bpu_mbist``
     - ``bist_rdata34[407:0]`` (macro *m* in ``[34m+33:34m]``),
       ``bist_rdata32[63:0]``

The update's arbitration uses the bank of the F0 block, which is the bank that
F1 reads in the next cycle, so its choice is registered before the write
cycle.

Floorplan and clocking
----------------------

Data flows west to east. The outline is a rectangle 1.6 times as wide as tall,
sized for 53% utilization of the synthesized netlist with its scan flops
swapped in, macros included, before any repair or clock buffer. The outline
is fixed at RTL freeze: a die of 194.076 x 122.040 um (23,685 um2) around a
core of 191.916 x 119.880 um. Every later release keeps that core, and
release 2.0's netlist, with the hold muxes of its row gates, fills more of
it (Budgets, below). ``scripts/check_floorplan.tcl`` holds the core to its
444 rows of 3,554 sites, and the utilization to at most the global
placement density of 62%.

.. list-table::
   :header-rows: 1

   * - region
     - size
     - contents
   * - west strip
     - about 20 um wide
     - ``be_redir_`` and ``upd_`` input registers, update buffer, new-entry
       logic
   * - north macro row
     - 42 um tall, flush with the north core edge
     - four table pairs
   * - south macro row
     - 42 um tall, flush with the south core edge, mirrored
     - three table pairs
   * - middle band
     - the rest of the height, about 28 um
     - index wires east to west, F2 results to the F3 select at its east end
   * - east region
     - about 55 um wide
     - next-fetch loop (uBTB, return stacks, selection), history, metadata
       assembly, ``ic_`` and ``ftq_`` output registers
   * - south edge, west of the east region
     - where the shorter south row leaves room
     - ring stop, TAP, BIST control

The two banks of a table face each other across a channel of about 8 um, so
that the fakeram pins, all on one vertical edge, face the channel. The
channels hold the F1 index registers, the F2 compare and the write registers.
Read-data pins face the middle band in both rows. Routing crosses the macros
on M5 to M7; the macros block M1 to M4 only.

West inputs go straight into registers within about 20 um of their pins, and
east outputs come straight from registers within about 20 um of theirs,
because the link partners take 560 ps (west) and 450 ps (east) of the period.

The signal pins keep release 1.2's positions, layers and order, so that the
chip can take release 2.0 in release 1.2's place. ``flow/pins.tcl`` holds
the 1,594 signal pins as ``scripts/pin_list.tcl`` read them from release
1.2's LEF, and ``flow/place_pins.tcl`` writes each rectangle straight into
the database after the first global placement. We cannot use ``place_pin``
for this, because it rounds the 69 nm depth of the M6 and M7 pins to 70 nm.
``make check-lef-pins`` compares the hand-off LEF's pins with the list, and
``make test-lef-pins`` shows it failing on a pin moved 48 nm.

The macros need 50 ps of hold on their inputs against a fast-corner
clock-to-output of about 30 ps. It is met by clocking them about 60 ps
before the registers that launch into them, rather than with delay buffers.
F1 gives up that time and F2 gains it. As routed in run 12 the macros'
clocks are 49 to 76 ps ahead at SS.

The chip balances its clock tree to the block's ``clk`` insertion and times
the neighbours' hold against it. A faster tree that came in short would
take the difference from the back end's 560 ps at the west inputs and from
that hold, so the mean ``clk`` insertion at the registers stays within
10 ps of release 1.2's, 291.2 ps at SS and 182.6 ps at FF (run 14). The
clock-tree stage pads the clock root with buffer stages when its estimate
is short of release 1.2's figure plus the estimate's known offset, 16.0 ps
at SS and 15.2 ps at FF (run 14's estimate against its extraction). The
padding sits above the register trees and the macros' taps alike, so the
macros stay ahead of the registers. ``scripts/clock_report.tcl`` compares the mean with
release 1.2's at both corners and fails beyond 10 ps.

Power grid
----------

Signal routing uses M2 to M7, with M1 for cell pins only. The grid has M1
and M2 rails, thin M5 straps, M6 and M7 straps, and a mesh on M8 and M9.
The grid generator joins two layers only where their straps cross, so each
layer from M5 up has straps of its own, and no via stack needs a pad wider
than the strap that it lands on (M6 and M7 allow 0.64 um at most).

- M5: 0.12 um pairs at a 5.4 um pitch join the rails and pick up the
  macros' M4 pins; a pair lies in every channel of 6 um or more. Each strap
  takes a column of via stacks down to the rails, which blocks M3 and M4
  tracks: at a 2.16 um pitch they crowded M2 and M3 past what the detailed
  router could clear, so the pitch is the kit's own 5.4 um.
- Over each macro, M5 pairs at 1.08 um and M6 straps at 5.4 um: the macros
  draw about three quarters of the power that the drop is judged at (4.06 mW
  each of 77.1 mW in run 04), all of it through their M4 pins, and the core pitch
  gave each macro one or two M5 straps of each net.
- M6: 0.544 um straps, a pair every 10.8 um, over the core.
- M7: 0.544 um straps, a pair every 2.7 um; M7 carries few signals (0.4% of
  its capacity at global route in run 04).
- M8 and M9: 2.0 um straps, the layers' widest, a pair every 6.0 um.

The bumps are modelled at a 50 um pitch, VDD and VSS alternating in a
checkerboard centred on the block with VDD at the centre, each a 16 um pad
that feeds the M9 straps of its net beneath it at one point every 3 um. VSS
has four bumps over the block against VDD's five, and the mesh's offset
(1.96 um) puts two or three straps of its net under every pad. Each macro
draws 2.56 mW by its Liberty in the workload at 900 MHz (run 04), and the
drop is judged with the specification's 1.5 mW per macro on top, 4.06 mW in
all. The 1.0 GHz grade takes 1.67 mW per macro instead, the 1.5 mW scaled
with the clock. ``scripts/grid_estimate.tcl`` rebuilds a candidate grid on
a placed design and estimates its drop from an earlier run's instance
power: on run 04's layout it reads 5.18% and 5.41% for run 04's grid (the
sign-off tool read 5.18% and 5.37%) and 1.31% and 1.70% for this one.

Test
----

Every flop is a scan flop (``SDFH``), except the TAP flops that reset
asynchronously or use the falling edge of ``tck``. The 16 chains are ordered
by placement and balanced so that none is more than 2% longer than the
shortest. A lockup latch (``DLLx1``) sits at each change of clock domain, and
the chains are timed in shift. Clock gates take ``scan_en`` on their test
enable. No chain ends on the first stage of a synchronizer, or on a spare
flop (Spare groups, below).

Spare cells and changes in metal
--------------------------------

Each of the 96 cores carries ``bpu``, so a change found after the base layers
are frozen must be made in metal alone. The base layers therefore carry
what such a change needs: groups of spare cells, reserved ``CTRL`` bits with
their crossings, and revision and version bits taken from tie cells.
Release 1.0 had none of these, and release 1.1 added them. Release 2.0
builds them again in its own base layers.

Spare groups
^^^^^^^^^^^^

A spare group holds thirteen cells of the kit, all ``_ASAP7_75t_L``:

.. list-table::
   :header-rows: 1

   * - function in the instance name
     - cell
     - count
   * - ``inv``
     - ``INVx2``
     - 2
   * - ``nand``
     - ``NAND2x1``
     - 2
   * - ``nor``
     - ``NOR2x1``
     - 2
   * - ``ao``
     - ``AO22x1``
     - 1
   * - ``oa``
     - ``OA22x2``
     - 1
   * - ``xor``
     - ``XOR2x1``
     - 1
   * - ``buf``
     - ``BUFx4f``
     - 1
   * - ``flop``
     - ``SDFHx1``
     - 2
   * - ``tie``
     - ``TIELOx1``
     - 1

The instances are named ``spare_<g>_<function>_<k>``, with *g* the group
number and *k* 0 or 1 (for example ``spare_12_nand_1``).

The flow places the groups after global placement, at fixed places. The
core is divided into tiles, and a group sits near the centre of each tile
that has room for it clear of the macros and their halos. Tiles of 20 um
would leave a tile corner 19.6 um from the group's centre, and a group's
cells spread over about 2.4 um, so the cells at the core edges would lie up
to 20.3 um from a group's farthest function. The tiles are therefore 18 um
(11 columns of 17.4 um and 7 rows of 17.1 um). The macro rows block M1 to
M4, so a register in a bank channel would be about 45 um of routed length
from the nearest tile group, and one more group sits at mid-height in each
of the seven bank channels. This gives 78 groups (71 on tiles, 7 in the
channels) and 1,014 cells, and every standard cell is within 20 um of
routed length on M2 to M4 from a cell of each function. ``make check-spares`` holds the placed and the final database to this
reach and to the groups' contents, ties, clocks and chains, and ``make
test-check-spares``, with one channel group removed, must fail.

Every gate input of a group is on the group's tie-low, and every gate output
is open. The gates and the tie-low are ``dont_touch``, so repair, resizing,
hold insertion, the ECO and fill leave them as placed. The spare flops are
not ``dont_touch``, because that would keep the clock-tree builder from
them. Each is a leaf of the clock tree of its area, on ``ring_clk`` in the
tiles that hold the ring stop (at least four such flops) and on ``clk``
everywhere else. Their data inputs are on the tie-low and their scan enable
on ``scan_en``. They are stitched into the chains by placement like any
other flop, but never at a chain's end, so a later use of one needs neither
a clock nor a scan change. The chains keep their 2% balance and their
lockup latches.

Revision and version
^^^^^^^^^^^^^^^^^^^^

The low byte of the ring ``ID`` register is the revision, and bits 31:28 of
the TAP ``IDCODE`` are the version. Each of these twelve bits comes from a
pair of kit tie cells instantiated in the RTL beside its read logic, a
``TIEHIx1_ASAP7_75t_L`` (pin ``H``) and a ``TIELOx1_ASAP7_75t_L`` (pin
``L``). The read logic takes the pin of the bit's value, and the other cell
of the pair is left open as the alternate. Both cells are kept as instances
through synthesis and placement, so a later release moves a bit by
connecting its read logic to the other cell of its pair, a change of metal
alone. Nothing pulls the open cell toward the read logic, so placement sets
it on its partner's place before legalization, and each pair then lies side
by side beside its read logic. In release 1.1's placement, which lacked
this step, the open cells lay 48 to 173 um away.

.. list-table::
   :header-rows: 1

   * - release
     - ``ID``
     - ``IDCODE``
     - set by
   * - 1.0
     - ``0x4D42_5001``
     - ``0x1BD0_0A1F``
     - constants in the RTL
   * - 1.1
     - ``0x4D42_5011``
     - ``0x2BD0_0A1F``
     - tie pairs
   * - 1.2
     - ``0x4D42_5012``
     - ``0x3BD0_0A1F``
     - three bits moved in metal on release 1.1's layout
   * - 2.0
     - ``0x4D42_5020``
     - ``0x4BD0_0A1F``
     - tie pairs in new base layers

Reserved configuration bits
^^^^^^^^^^^^^^^^^^^^^^^^^^^

``CTRL`` is 8 bits wide. Bit 3 is allocation disable (Updates, above), and
bits 7:4 are reserved. A reserved bit is written and read like bits 3:0,
resets to 0 and has no effect. Each of bits 7:3 has its ring flop
(``u_ring.ctrl_q[7:3]``) and a two-flop synchronizer into the core in
``u_cfg_sync``, and the flops of bits 7:4 are kept through synthesis
although the core reads nothing from them. A later function on one of the
bits then needs no new crossing, because the crossing entries and the
shift-mode hold exception that cover bits 3:0 already cover it. Bit 3 was
reserved in release 1.1 and gained its function in this way in release 1.2.

Releases 1.1 and 1.2
^^^^^^^^^^^^^^^^^^^^

Release 1.1 kept 1.0's function, outline, pins, floorplan regions, clocks
and constraints, and added the spare groups, the reserved bits and the tie
pairs. It also passed each slot's allocation condition through a kept
``AND2x2_ASAP7_75t_L`` whose second input was on a tie-high cell, sized and
timed in the base layers, because a spare gate 15 to 20 um away would have
added about 40 to 60 ps to a full-cycle path that a change in metal cannot
repair.

Release 1.2 was a change in metal alone on release 1.1's layout. It made
``CTRL`` bit 3 allocation disable by moving input ``B`` of both allocation
gates from its tie-high to the synchronized bit through one spare inverter,
and it moved the revision to ``0x12`` and the version to ``0x3`` by
connecting three bits to the other cell of their pairs. The net from the
synchronizer by the ring stop to the update unit in the west strip is about
150 um long, so it ran through spare buffers in segments of at most about
50 um. No instance was added, removed, moved or resized, the change was
routed on M2 to M4 with every other wire held, and M5 to M9 stayed as in
release 1.1. Its RTL, bench and model were release 1.1's with patches
applied to a copy, and the change was a script on release 1.1's final
database with its own sign-off configuration under the same limits.

Both releases build at commit 81f511f, where ``make signoff`` builds and
signs off release 1.1 and then makes and signs off release 1.2's change in
metal. Release 2.0 folds release 1.2's patches into its sources, so the
allocation disable is ordinary logic and the gates and their tie-highs are
gone, and the scripts of release 1.2's change stay at that commit. The GDS
comparison layer by layer (``make check-gds-layers``) and the spare check
(``scripts/check_spares.tcl``, which also takes a list of spares in use)
serve any later change in metal.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - budget
     - figure
     - derivation
   * - path delay per core cycle
     - 919 ps
     - (1000 - 35) / 1.05: the period less setup uncertainty, under the 5%
       late derate (1025 ps at 900 MHz)
   * - next-fetch loop at placement
     - 781 ps
     - 85% of 919 ps, keeping 15% for routing and the clock tree
   * - F1 register to macro pins
     - 788 ps
     - 919 ps less the macro's 55 ps setup and its clock's advance of up to
       76 ps. The stage holds the wrapper's BIST mux on ``ce``, ``we``,
       address and write data. The index registers sit beside the pins, and
       the longest paths carry write data from the west strip
   * - F2 macro clock to compare register
     - 968 ps
     - 919 ps plus the macro clock's advance of at least 49 ps. The read
       takes about 240 ps at SS (218 ps clock-to-output under the
       constraints' 10% derate on the typical-only Liberty), which leaves
       about 728 ps for the bank select and the 12-bit tag compare
   * - west input paths
     - 386 ps
     - (1000 - 560 - 35) / 1.05, for one register behind the pin (491 ps at
       900 MHz)
   * - east output paths
     - 490 ps
     - (1000 - 450 - 35) / 1.05, for one register before the pin (596 ps
       at 900 MHz)
   * - power at the workload (typical)
     - release run (to come)
     - the macros' Liberty power with 1.67 mW each on top at 1.0 GHz
       (23.4 mW for 14 macros), and the logic with the row gates' clock
       power. Release 1.1 read 77.6 mW at 900 MHz (run 12)
   * - static IR drop at the workload
     - 2.4% per rail
     - 3% at 1.25 times the workload; static drop scales with current
   * - SLVT share
     - at most 28% of cells
     - the leakage budget

The plan estimated about 53,000 placed cells: 44,000 from the netlist and
6,500 of repair and clock buffers, with the uBTB at about 400 cells an entry.
The first synthesis, with 24 uBTB entries, gave 41,463 cells (10,452 of them
flops and 5,226 buffers from ABC), and placement 41,209 without taps. The
sizing parameter can add only two entries, so ``UBTB_ENTRIES`` is 26, the top
of its accepted range, and the planned size is corrected to about 45,000
placed cells with the clock tree and hold buffers. Nothing is added to reach
the old figure. Run 05 placed 47,443 cells, taps and fill aside, 4,472 of
them delay cells for hold; with the scan chains ordered by clock-tree leaf,
run 07 placed 44,430, 1,521 of them delay cells, so the planned 45,000
stands. Release 1.1 adds 78 spare groups of thirteen cells each, 1,014
cells (Spare cells and changes in metal, above), which stand outside the
planned size and are counted apart from it. Release 2.0's row gates add
about 8,000 cells, mostly the hold muxes at the row flops, and about
790 um2 of cell area (12.7% more standard-cell area). Its netlist therefore
fills 56.45% of the fixed core at the floorplan (run 15b), against the 53%
for which the core was sized, and stays within the placement density.
Release 2.0's placed cell count is the release run's (to come).

RTL freeze
----------

The RTL was frozen at commit 2a9b0f1. The first full pass to GDS and the
sign-off run found nothing in the logic that called for a change:
equivalence with the RTL, crossings, structure, the bench, coverage and
mutants all pass. The outline above is fixed with it. An RTL change from
there on needs a reason from a report, a review finding or a failing test.

One change has been made since, for review case R2-5: ``trst_n`` clears the
TAP directly instead of through a ``tck`` reset synchronizer, so that the TAP
leaves Test-Logic-Reset on the first ``tck`` edge after the release. The
bench run ``test=tap_reset`` failed on the frozen RTL and passes on the
change, and the rest of the logic is as frozen.

Release 1.1 changes the RTL again, because a change after the base layers
are frozen must be made in metal, and the cells and nets that it needs must
already be in the base layers. The change adds the reserved ``CTRL`` bits 7:3
with their ring flops and synchronizers, the revision and version bits from
tie cells, and the allocation gates (Spare cells and changes in metal,
above). The function is 1.0's apart from the revision fields and the
reserved bits, and the outline, pins and constraints are as frozen.
Release 2.0 changes the RTL a third time, for the 1.0 GHz grade (Release
2.0, below), and keeps the frozen outline.

Release 2.0
-----------

Release 2.0 is a new set of base layers for a faster speed grade of the
core. It is built to close at 1.0 GHz at SS with release 1.2's function,
apart from five cases of redirect selection (below), and with its
outline, pins and clock insertion, so that the chip can take it in release
1.2's place, and the same layout is also signed off at 900 MHz with the
specification's own limits. The cycle latencies, throughput, modes, test,
SLVT share, routing layers and drop limit are unchanged. The bench is
release 1.2's with the redirect cases added to its ``test=credits`` run, so
every gain in speed comes from the design and none from the checks.

At 900 MHz release 1.1's worst path had +16.3 ps at SS (run 12), from
``u_nfp.ic_addr_q`` through the next-fetch loop to a return-stack clock-gate
enable, and 1.0 GHz takes about 111 ps more from that path and from every
path within 111 ps of the period. These are the changes:

* Release 1.2's RTL, bench and model patches are folded into the sources,
  so ``CTRL`` bit 3 is ordinary logic, and the identification moves to
  revision ``0x20`` and version ``0x4`` (Revision and version, above).
* The uBTB and return-stack row gates open on shallow registered terms, and
  the write decision chooses new data or hold at each flop's D input
  (Updates and Return stacks, above). The worst path at 900 MHz ended at
  such an enable, which must settle before the gate's clock edge, earlier
  than the flops'.
* Logic is retimed inside its stage, with no new stage: the uBTB training
  compare is made a cycle early, the lowest invalid entry is found from its
  neighbour, and the credit flags are registered with their counts
  (Threads and selection, and Updates, above). No latency changes.
* The pins are placed from release 1.2's list, and the clock insertion is
  held to release 1.2's (Floorplan and clocking, above).
* Each revision and version tie pair is placed side by side.

The ports must be cycle-equal to release 1.2's except in the redirect
selection (Threads and selection, above). Release 1.2 cancels a thread's
waiting or fresh table redirect only when the thread's back-end redirect is
taken, never lets the second queue entry pass the head, counts only the
head against a thread's eligibility for ordinary blocks, queues a thread's
second back-end redirect behind its first, and makes a back-end redirect
wait for an ``ftq_`` credit that only its own flush can free. ``make lockstep``
(``scripts/lockstep.sh``) checks everything else. It builds release 1.2's
RTL (commit 81f511f's rtl/ with its eco/rtl.patch, then
``tests/lockstep/redirect_repair.patch`` for release 2.0's redirect
selection, given release 2.0's revision and version) beside release 2.0's
in one wrapper, runs the bench's twelve runs and a lone thread's call
followed at once by its return (``tests/lockstep/lone_return_tb.sv``), and
compares every output 1 ps after both edges of ``clk``, ``ring_clk`` and
``tck``. ``make test-lockstep`` shows it failing on a stack row written a
cycle late. Any other difference is a change of function, which goes back
to this specification and to the review table, not into the grade
(*Design review*, R4-2).

``make signoff`` builds release 2.0 and runs ``signoff/bpu_1ghz.toml`` and
``signoff/bpu.toml`` on the same layout, with the project's checks on the
final netlist and layout beside them. Releases 1.1 and 1.2 are built from
commit 81f511f (``git checkout 81f511f && make signoff``).
