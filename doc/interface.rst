Interface of bpu
================

This page gives what is seen at the ports and the configuration registers of
``bpu``, fully enough to verify the block from. The internal organization is in
the specification. Addresses are instruction addresses ``pc[38:1]``; bit 0 of a
39-bit virtual address is always zero and is not carried. A bus named
``x[38:1]`` therefore carries 38 bits.

Release 2.0 behaves at every port exactly as release 1.2 does, cycle for
cycle, at 1.0 GHz or at 900 MHz, except for its identification values
(Identification, below) and five cases of redirect selection. In release
1.2 a thread's queued back-end redirect cancels the thread's waiting or
fresh table redirect only when it is taken, a back-end redirect queued
behind one of the other thread waits while that thread has no credit, a
thread whose back-end redirect is queued behind one of the other thread can
still start ordinary blocks, a thread's second waiting back-end redirect
queues behind its first and holds the link's last credit, and a back-end
redirect whose thread holds no ``ftq_`` credit waits for one even when only
its own flush can free one. Collisions, below, gives release 2.0's rules.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - edge
     - meaning
   * - ``clk``
     - in
     - north
     - core clock, 1000 ps (1.0 GHz), or 1111 ps (900 MHz)
   * - ``rst_n``
     - in
     - north
     - core reset, active low, shared with the back end, instruction cache and
       fetch target queue
   * - ``ring_clk``
     - in
     - south
     - configuration ring clock, 8 ns, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - south
     - ring reset, active low, common to every stop of the ring
   * - ``tck``, ``tms``, ``tdi``, ``tdo``, ``trst_n``
     - in, in, in, out, in
     - south
     - IEEE 1149.1 test access port, ``tck`` 20 ns
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - south
     - scan chains, stitched by the flow
   * - ``scan_en``, ``test_mode``
     - in
     - south
     - scan shift enable and test mode; both 0 in functional use

Every register of the core and ring domains resets synchronously. ``rst_n``
and ``ring_rst_n`` pass through a two-flop synchronizer, so a reset takes
effect two cycles after the pin falls and ends two cycles after it rises.
``trst_n`` resets the TAP at once, with ``tck`` running or stopped. TMS must
be held at 1 while ``trst_n`` rises, and the TAP leaves Test-Logic-Reset on
the first rising edge of ``tck`` that sees TMS at 0. The release must come
within half a ``tck`` period after a rising edge, the budget of every TAP
input, which the constraints time as recovery and removal. With ``test_mode`` = 1 the core and ring
synchronizers are bypassed and the pins act directly.

Link protocol
-------------

Every data port is a valid/credit link. The sender may assert ``valid`` for one
cycle for each credit that it holds, and the receiver returns a credit with a
one-cycle pulse on ``credit`` when it frees the entry. While ``valid`` is low
the link's other fields may hold any value, unknown included. Both ends register the
link, so a credit returns four cycles after the transfer that used it at the
earliest. A sender starts at zero credits after its reset. A receiver grants
its full depth, one credit per cycle, only after its own reset has ended and
the logic behind the port is ready.

.. list-table::
   :header-rows: 1

   * - link
     - direction
     - depth (credits)
     - credit granted after
   * - ``be_redir_``
     - back end to bpu
     - 2
     - core reset and the table clear (256 + 3 cycles)
   * - ``upd_``
     - back end to bpu
     - 6
     - core reset and the table clear
   * - ``ic_``
     - bpu to instruction cache
     - 8 per thread
     - the cache's own reset
   * - ``ftq_``
     - bpu to fetch target queue
     - 16 per thread
     - the queue's own reset
   * - ``ring_in`` / ``ring_out``
     - ring
     - 2
     - ring reset

For ``ic_`` and ``ftq_`` the credits are kept per thread, on
``ic_credit[1:0]`` and ``ftq_credit[1:0]`` (bit *t* returns one credit of
thread *t*). The bpu never uses the last two credits of a thread for an
ordinary block. They are kept for redirect targets, so a redirect target does
not wait for the instruction cache or the queue to drain. A redirect target
waits only when both reserved credits of its thread are already held by
earlier redirect targets that the receiver has not freed, which takes three
redirects of one thread with no block of that thread freed in between.

A back-end redirect never waits for an ``ftq_`` credit that only its own
flush can free, and no block goes on ``ftq_`` without a credit. When the
redirect's thread holds no ``ftq_`` credit but has a block younger than the
redirected one, the redirect gives its flush first. Its ``ftq_flush_*`` is
on the pins in the cycle in which its target would have been on ``ic_``
(*P* + 3 at the earliest), no block of either thread is on ``ic_`` in that
cycle, and every block of the thread still inside the bpu is squashed. The
redirect stays queued. Its target goes on ``ic_``, with ``ic_flush`` and
with no second flush, once the thread holds an ``ic_`` and an ``ftq_``
credit again, so three cycles after the first credit that the queue returns
for a dropped entry, or after the bpu takes one back from a squashed block.
For example, with the thread's 16 entries at indices 4 to 19 held and block
3 already freed, a back-end redirect of block 3 on the pins in cycle *P*
gives the flush of index 3 at *P* + 3. If the queue returns the credit of
index 4 in cycle *P* + 12, the target (index 4) is on ``ic_`` at *P* + 15.

While it waits, the redirect is still queued: it cancels its thread's table
redirects, keeps the thread from ordinary blocks and holds its ``be_redir_``
credit, and a later back-end redirect of the thread replaces it and gives a
flush of its own. The rule relies on the fetch target queue freeing a block
younger than a redirected one only on that redirect's flush. The back end
never commits a block on the wrong path, so a queue that frees entries only
on commit and on flush keeps it.

The bpu counts a pulse on ``ic_credit`` or ``ftq_credit`` from the second
cycle after ``rst_n`` rises, so a partner must not return one earlier. A
credit on the pins in cycle *n* can carry a block on ``ic_`` in cycle
*n* + 3.

West edge: back-end redirect
----------------------------

A back-end redirect reports that the block with queue index
``be_redir_ftq_idx`` of thread ``be_redir_thread`` was followed by the wrong
fetch address. Fetch continues at ``be_redir_target``.

.. list-table::
   :header-rows: 1

   * - port
     - width
     - meaning
   * - ``be_redir_valid``
     - 1
     - transfer
   * - ``be_redir_credit``
     - 1 (out)
     - credit return
   * - ``be_redir_thread``
     - 1
     - thread
   * - ``be_redir_ftq_idx``
     - 5
     - queue index of the redirected block
   * - ``be_redir_target``
     - 38
     - correct next fetch address
   * - ``be_redir_taken``
     - 1
     - the block ended in a taken branch (shifted into the global history)
   * - ``be_redir_kind``
     - 2
     - return-stack action of the block: 0 none, 1 call, 2 return, 3 none
   * - ``be_redir_ret_addr``
     - 38
     - return address pushed by a call
   * - ``be_redir_ckpt_ghist``
     - 63
     - checkpoint returned from ``ftq_ckpt_ghist``
   * - ``be_redir_ckpt_phist``
     - 14
     - checkpoint returned from ``ftq_ckpt_phist``
   * - ``be_redir_ckpt_ras_ptr``
     - 4
     - checkpoint returned from ``ftq_ckpt_ras_ptr``
   * - ``be_redir_ckpt_ras_top``
     - 38
     - checkpoint returned from ``ftq_ckpt_ras_top``

The redirect restores the thread's history to
``{ckpt_ghist, taken}`` and the path history to
``{ckpt_phist, target[2:1] ^ target[6:5]}``. The return stack restores
its pointer and top entry from the checkpoint and then applies ``kind``: a call
pushes ``ret_addr``, a return pops. The queue index of the target block is
``be_redir_ftq_idx + 1``. A thread is idle after reset until its first
back-end redirect, which gives its start address.

A redirect on the pins in cycle *P* puts its target on ``ic_`` in cycle
*P* + 3, or *P* + 4 after a collision (Collisions, below). Either way it is
within the four-cycle limit. Only a thread without credits makes it wait
longer (Link protocol, above). The redirect is queued from cycle *P* + 2
until the cycle before its target is on ``ic_``. At most one redirect of each
thread is queued. A redirect on the pins in cycle *P* replaces one of its
thread that is still queued in cycle *P* + 1 and is not taken in that cycle
(its target is not on ``ic_`` by *P* + 2). The replaced redirect gives no
target, and no flush unless it has already given its flush first (Link
protocol, above), and its credit returns at once, in cycle *P* + 2. The
back end drops every block behind a redirected one, so a later redirect of
a thread names a block no younger than the earlier one's, and its flush and
restore cover the earlier one's.

West edge: resolved update
--------------------------

An update describes one resolved fetch block, in the form the uBTB stores, and
returns the block's metadata.

.. list-table::
   :header-rows: 1

   * - port
     - width
     - meaning
   * - ``upd_valid``
     - 1
     - transfer
   * - ``upd_credit``
     - 1 (out)
     - credit return
   * - ``upd_thread``
     - 1
     - thread
   * - ``upd_pc``
     - 38
     - block start address
   * - ``upd_ft``
     - 38
     - fall-through address, ``upd_pc`` + 2 to + 32 bytes
   * - ``upd_br_valid``
     - 2
     - conditional slot *s* holds a branch
   * - ``upd_br_offset``
     - 8
     - slot *s* offset in 2-byte units from the block start, ``[4s+3:4s]``
   * - ``upd_br_taken``
     - 2
     - resolved direction of slot *s*
   * - ``upd_br_target``
     - 76
     - taken target of slot *s*, ``[38s+37:38s]``
   * - ``upd_jmp_valid``
     - 1
     - the block ends in an unconditional jump
   * - ``upd_jmp_offset``
     - 4
     - jump offset
   * - ``upd_jmp_kind``
     - 2
     - 0 direct jump, 1 call, 2 return, 3 indirect
   * - ``upd_jmp_target``
     - 38
     - jump target (the last one seen, for an indirect jump)
   * - ``upd_meta``
     - 376
     - metadata returned from ``ftq_meta``

The sender keeps ``upd_br_offset[3:0] < upd_br_offset[7:4] < upd_jmp_offset``
for the slots that are valid, and fills slot 0 before slot 1. A block whose
branches do not fit this form is sent as the part that does. The uBTB takes
the update two cycles after it is on the pins. The table writes that it causes
enter a six-entry buffer and go to the macros in the first cycle when their
bank is not being read, oldest first. An update that changes no table entry
returns its credit on ``upd_credit`` two cycles after it is on the pins.

East edge: fetch address
------------------------

.. list-table::
   :header-rows: 1

   * - port
     - width
     - meaning
   * - ``ic_valid``
     - 1
     - transfer
   * - ``ic_credit``
     - 2 (in)
     - credit return, one bit per thread
   * - ``ic_thread``
     - 1
     - thread
   * - ``ic_ftq_idx``
     - 5
     - queue index of the block
   * - ``ic_addr``
     - 38
     - fetch address, start of the block
   * - ``ic_flush``
     - 1
     - this block is a redirect target: first drop every request of this
       thread that is younger than index ``ic_ftq_idx - 1``

Indices count modulo 32 per thread, and "younger than *i*" means indices
*i* + 1 to *i* + 16. The instruction cache returns the credit of each dropped
request once, on ``ic_credit``.

East edge: prediction and metadata
----------------------------------

A block's prediction leaves on ``ftq_`` four cycles after its fetch address
left on ``ic_``, carrying the tables' final answer.

.. list-table::
   :header-rows: 1

   * - port
     - width
     - meaning
   * - ``ftq_valid``
     - 1
     - transfer
   * - ``ftq_credit``
     - 2 (in)
     - credit return, one bit per thread
   * - ``ftq_thread``, ``ftq_idx``
     - 1, 5
     - thread and queue index, as sent on ``ic_``
   * - ``ftq_pc``
     - 38
     - block start
   * - ``ftq_next``
     - 38
     - predicted next fetch address
   * - ``ftq_hit``
     - 1
     - the uBTB described the block
   * - ``ftq_br_valid``, ``ftq_br_offset``
     - 2, 8
     - the conditional slots
   * - ``ftq_br_taken``
     - 2
     - bit *s* is the final direction of valid slot *s*, from its provider's
       counter when ``CTRL`` bit 1 is set and the uBTB hit, and otherwise from
       the uBTB's counter. It is given whether or not the slot fits and
       whether or not slot 0 is taken, and is 0 for a slot that is not valid
   * - ``ftq_jmp_valid``, ``ftq_jmp_offset``, ``ftq_jmp_kind``
     - 1, 4, 2
     - the jump slot
   * - ``ftq_redir_valid``
     - 1
     - the tables changed this block's next address: the ``ic_`` requests of
       this thread after index ``ftq_idx`` are wrong, and the target follows on
       ``ic_`` with ``ic_flush``
   * - ``ftq_meta``
     - 376
     - metadata, returned on ``upd_meta``
   * - ``ftq_ckpt_ghist``, ``ftq_ckpt_phist``, ``ftq_ckpt_ras_ptr``,
       ``ftq_ckpt_ras_top``
     - 63, 14, 4, 38
     - history checkpoint taken before the block, returned on ``be_redir_``.
       The oldest history bits are left out, since a restore shifts them out
   * - ``ftq_flush_valid``, ``ftq_flush_thread``, ``ftq_flush_idx``
     - 1, 1, 5
     - back-end flush: drop every entry of the thread younger than
       ``ftq_flush_idx``

Every back-end redirect gives one flush, with its thread and
``be_redir_ftq_idx``, in the cycle in which its target is on ``ic_``, or
earlier when its thread holds no ``ftq_`` credit (Link protocol, above).
This includes a thread's first redirect after reset. A redirect replaced in the
queue by a later one of its thread before its flush gives none. ``ftq_flush_*`` and a table
redirect on ``ftq_redir_valid`` are separate, and both can be asserted in one
cycle, for the same thread or for different ones.
A back-end flush always comes after every transfer of the blocks that it
drops. Blocks that a redirect squashes inside the bpu before they reach
``ftq_`` never appear there, and their credits stay with the bpu.

When ``ftq_hit`` is 0 the block is sequential: no valid slot, and
``ftq_next`` is the next 32-byte boundary.

Metadata format
^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - ``[54(i-1)+7 : 54(i-1)]``
     - index of table T\ *i* (*i* = 1 to 6)
   * - ``[54(i-1)+19 : 54(i-1)+8]``
     - tag computed for T\ *i*
   * - ``[54(i-1)+53 : 54(i-1)+20]``
     - raw entry read from T\ *i*
   * - ``[331:324]``
     - base index
   * - ``[363:332]``
     - base word read
   * - ``[366:364]``, ``[369:367]``
     - provider and alternate of slot 0 (0 base, 1 to 6 T1 to T6)
   * - ``[372:370]``, ``[375:373]``
     - provider and alternate of slot 1

Latencies
---------

.. list-table::
   :header-rows: 1

   * - event
     - result
     - cycles
   * - block at F0 of thread *t*
     - next block of *t* at F0, when *t* is alone or the other thread has no
       credit
     - 1
   * - back-end redirect on the pins
     - target on ``ic_``
     - 3, at most 4
   * - block's fetch address on ``ic_``
     - its table redirect target on ``ic_``
     - 5, at most 6
   * - block's fetch address on ``ic_``
     - its prediction on ``ftq_``
     - 4
   * - update on the pins
     - uBTB entry used by a lookup
     - 3
   * - ``rst_n`` released
     - first west credit
     - 2 + 256 + 1 (256 + 1 with ``test_mode`` = 1)

Collisions
----------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - a back-end redirect and a table redirect of different threads in one
       cycle
     - the back-end redirect goes first and the table redirect the cycle after,
       unless the table redirect has already waited, in which case it goes
       first
   * - a back-end redirect and a table redirect of one thread
     - the back-end redirect cancels every table redirect of its thread that
       has not left, from the cycle in which it is queued. A waiting table
       redirect of the thread is dropped, and no table redirect of the thread
       is taken or kept while the back-end redirect is queued
   * - two table redirects that have waited, one of each thread
     - thread 0's goes first
   * - two back-end redirects of one thread
     - the later one replaces the earlier one while the earlier one is queued
       and not taken. The earlier one gives no target, and no flush unless
       it gave its flush first, and its ``be_redir_`` credit returns at once
   * - two back-end redirects of different threads queued
     - taken in arrival order, one per cycle, except that when the earlier
       one's thread has no credit, the later one goes first
   * - a redirect and the bank hold
     - the redirect goes ahead; the hold applies to the next ordinary block
   * - a table update and a read in one bank
     - the read goes ahead and the update waits. After ``HOLD`` cycles of waiting
       (register ``HOLD``, 8 after reset) the next-fetch stage skips one ordinary
       block so that the write can go in
   * - two updates of one table entry in the buffer
     - written in arrival order; the later one wins, since each writes the
       entry that its own metadata holds
   * - an update and a lookup of one uBTB entry in one cycle
     - the lookup sees the old entry and the next cycle sees the new one
   * - a ring write and the core's use of that register
     - the core sees the new value three to four core cycles later. Blocks
       predicted and updates entering the update buffer in between use the
       old value, and which block or update sees it first is free. The bits
       cross one by one, so when a write changes several bits the core can
       use any mix of old and new bits for one core cycle. For example,
       ``HOLD`` going from 7 to 8 can act as 0 or as 15 in that cycle
   * - BIST started while predicting
     - no new block is started, and after four cycles the BIST takes every
       macro. Updates are accepted and their table writes are dropped.
       Prediction resumes with cleared tables when the BIST ends. An update
       keeps its table writes when the tables are ready in the cycle after it
       is on the pins. After a run they are ready from the first cycle in
       which a block can be chosen, and that block is on ``ic_`` one cycle
       later
   * - ``ic_`` or ``ftq_`` credits of a thread at zero
     - the thread starts no block, and a redirect target of the thread waits
       too. A back-end redirect of a thread with no ``ftq_`` credit and a
       block younger than the redirected one gives its flush first (Link
       protocol, above). The wait does not hold up a redirect of the other
       thread, on ``ic_`` or on the ``be_redir_`` link
   * - credits at their maximum
     - a credit beyond the depth is a protocol error of the receiver; the count
       saturates at the depth

Configuration ring
------------------

The ring stop sits on ``ring_clk``. A message is 45 bits wide.

.. list-table::
   :header-rows: 1

   * - port
     - width
     - meaning
   * - ``ring_in_valid``, ``ring_in_data``
     - 1, 45
     - message from the upstream stop
   * - ``ring_in_credit``
     - 1 (out)
     - credit to the upstream stop
   * - ``ring_out_valid``, ``ring_out_data``
     - 1, 45 (out)
     - message to the downstream stop
   * - ``ring_out_credit``
     - 1
     - credit from the downstream stop
   * - ``ring_stop_id``
     - 7
     - this stop's number, tied off at the core's instance

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - ``[44:43]``
     - kind: 0 write, 1 read, 2 read response, 3 write acknowledge
   * - ``[42:36]``
     - stop number
   * - ``[35:32]``
     - register address
   * - ``[31:0]``
     - data

A write or a read whose stop number equals ``ring_stop_id`` is taken by this
stop. A write updates the register and leaves as a write acknowledge with the
same fields. A read leaves as a read response whose data is the register's
value. Every other message passes unchanged. Each message takes at least two
ring cycles through the stop, and messages leave in arrival order. A message
held in the stop when ``ring_rst_n`` falls is lost.

.. list-table::
   :header-rows: 1

   * - address
     - register
     - access
     - reset
     - meaning
   * - 0
     - ``ID``
     - read
     - ``0x4D42_5020`` in release 2.0
     - bits 31:8 ``0x4D4250``, bits 7:0 the revision (Identification,
       below). A write is acknowledged and ignored
   * - 1
     - ``CTRL``
     - read/write
     - ``0x07``
     - bit 0 uBTB enable, bit 1 table override enable, bit 2 return-stack
       enable, bit 3 allocation disable from release 1.2 (reserved in
       release 1.1), bits 7:4 reserved; bits 31:8 read 0
   * - 2
     - ``HOLD``
     - read/write
     - ``0x8``
     - bits 3:0, cycles an update may wait for its bank before a hold (0 acts
       as 1). Bits 31:4 read 0
   * - 3
     - ``SCRATCH``
     - read/write
     - 0
     - 32 bits with no effect, for ring tests
   * - 4 to 15
     - none
     - read 0
     -
     - writes are acknowledged and ignored

With ``CTRL`` bit 0 clear every lookup misses, so fetch is sequential. With
bit 1 clear the tables never redirect. With bit 2 clear a return is
predicted to its stored target like any other jump, and not taken when that
target is out of reach. The return stack still pushes and pops with the bit
clear, and only the prediction of returns ignores it.

With bit 3 set (from release 1.2), an update whose provider was wrong allocates
no table entry and decrements no useful counter in place of an allocation.
Counters, useful steps and uBTB training go on as with the bit clear, and
the table writes that they make are unchanged. An update's table entries
are computed as it enters the update buffer, so an update already in the
buffer when the bit changes is written as computed. For example, with
``CTRL`` = ``0x0F`` a slot mispredicted by T2 steps T2's counter, and its
useful bits when the alternate differed, but takes no entry in T3 to T6,
where with ``CTRL`` = ``0x07`` it would take the lowest of them with useful
0.

``CTRL`` bits 7:4 are reserved, and so is bit 3 in release 1.1. A reserved
bit resets to 0, holds what is written and reads it back, and has no
effect. Each bit reaches the core through its own synchronizer, like bits
2:0, so a ring write is seen by the core as the Collisions table states.
Software should write the reserved bits 0. A part of release 1.1 ignores
bit 3, and the revision tells the two releases apart.

Test access port
----------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register. TDO changes on
the falling edge of ``tck``, as do the update stages.

.. list-table::
   :header-rows: 1

   * - instruction
     - code
     - data register
   * - ``IDCODE``
     - ``0001``
     - 32 bits, ``0x4BD0_0A1F`` in release 2.0, bits 31:28 the version
       (Identification, below); selected after reset
   * - ``MBIST_CTRL``
     - ``1000``
     - 1 bit, start. A 0 to 1 change of the updated value starts one BIST
       run. A 0 to 1 change while a run or the table clear is in progress is
       ignored, and the run or clear completes. Capture-DR loads the updated
       value
   * - ``MBIST_STATUS``
     - ``1001``
     - 16 bits, read only: bit 0 done, bit 1 pass, bits 15:2 fail flag of
       macro 0 to 13
   * - ``BYPASS``
     - ``1111`` and every other code
     - 1 bit

Macros 0 to 11 are T1 bank 0, T1 bank 1, T2 bank 0 and so on to T6 bank 1,
and macros 12 and 13 are the base banks 0 and 1. A BIST run takes 10 x 256
core cycles plus a few for the pipeline. Done stays set until the next start
or core reset.

Done reaches the ``tck`` domain through a synchronizer, and pass and the
fail flags read 0 while done is not seen there. A core reset clears done,
pass and the flags at once, but done as seen in the ``tck`` domain only two
``tck`` cycles later. Within two ``tck`` cycles after a core reset takes
effect, ``MBIST_STATUS`` can therefore read done with pass and every flag 0
(``0x0001``), and must be read again.

Identification
--------------

The low byte of the ring ``ID`` register is the revision, and bits 31:28 of
the TAP ``IDCODE`` are the version. ``ID`` bits 31:8 are ``0x4D4250`` and
``IDCODE`` bits 27:0 are ``0xBD0_0A1F`` in every release.

.. list-table::
   :header-rows: 1

   * - release
     - revision
     - ``ID``
     - version
     - ``IDCODE``
   * - 1.0
     - ``0x01``
     - ``0x4D42_5001``
     - ``0x1``
     - ``0x1BD0_0A1F``
   * - 1.1
     - ``0x11``
     - ``0x4D42_5011``
     - ``0x2``
     - ``0x2BD0_0A1F``
   * - 1.2
     - ``0x12``
     - ``0x4D42_5012``
     - ``0x3``
     - ``0x3BD0_0A1F``
   * - 2.0
     - ``0x20``
     - ``0x4D42_5020``
     - ``0x4``
     - ``0x4BD0_0A1F``

From release 1.1 on, each revision and version bit is set by a tie cell in
the layout, so a release made in metal alone changes them, and release 2.0,
a new set of base layers, sets them in the same way (*Specification of
mandevilla-bpu*, Revision and version).

Resets
------

.. list-table::
   :header-rows: 1

   * - reset alone
     - effect
   * - core (``rst_n``)
     - every core register returns to reset: both threads idle, histories and
       return stacks zero, uBTB invalid, update buffer empty, credits to zero.
       The table clear writes zeros to all 256 rows of all 14 macros, and then
       the west credits are granted. The ring registers and the TAP keep their
       state, and a BIST result is lost
   * - ring (``ring_rst_n``)
     - the ring stop drops any message that it holds and its registers return
       to reset. The core follows the reset values through its synchronizers,
       three to four core cycles later. The ring stop grants its input credits
       again after the reset ends
   * - test (``trst_n``)
     - the TAP goes to Test-Logic-Reset, the instruction register to IDCODE
       and the BIST start bit to 0. A BIST already running completes and its
       result stays readable
