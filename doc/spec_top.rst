Top units
=========

The top takes pairs from the front end, gives each a slot, walks its tree
through one tile row and sends the records out. Every row has its own
dispatcher, height-range SRAM and verdict collector. The slot manager, the
two stack macros, the fill unit and the result queue serve all rows. All
top state is reset synchronously by the output of the reset synchronizer,
and the phase bit that reset clears counts even and odd cycles.

=====================  =======================================================
unit                   job
=====================  =======================================================
reset synchronizer     two flops that sample ``rst_n``, forced inactive by
                       ``scan_mode``, and one more register for the tiles
slot manager           32 slots, slot choice, context halves, end records,
                       rejected records
row dispatcher         slot choice in the row, pop, two height reads, job and
                       context beats on the row's operand bus
verdict collector      matches each returning verdict record to its job
stack                  top entry of every slot in flops, lower entries in two
                       ``fakeregfile_128x64`` macros
fill unit              fill register, busy-table check, SRAM writes
result queue           one bank per row and a rejected-record register,
                       two records a beat on ``res_data``
=====================  =======================================================

Job timing
----------

A row decides in every cycle of its bus phase (``phase`` equal to the row
number modulo 2) which slot it will serve next. The decision is registered,
so it sees the state after the previous pop, including a stack push that
the collector makes in the same cycle. In the next cycle, the pop cycle, the
dispatcher takes the root job or the lowest child of the slot's top entry,
clears that bit, and reads the first height word at
``base + 2 * index``. The second word is read in the following cycle. The
job beat enters column 0 one cycle later, in cycle ``T``, which is again a
bus cycle of the row. The first word waits in a register, the second goes
from the SRAM output into the operand register with no logic between.

===========  ============================================================
cycle        step
===========  ============================================================
``T - 4``    decision registered
``T - 3``    pop, stack and slot update, first height read
``T - 2``    second height read
``T - 1``    operand register loaded
``T``        job beat on column 0's ``operand_in``
``T + 12``   verdict record in column 0's ``verdict_out``
``T + 13``   record registered in the collector
``T + 14``   collector acts: push, leaves record, slot release
===========  ============================================================

The figures hold for ``TILE_LATENCY`` = 5. The record leaves column 0 in
``T + TILE_LATENCY + 2 COLS - 1`` and is registered once, which gives
``JOB_LATENCY`` = ``TILE_LATENCY + 2 COLS`` = 13 in ``scu_pkg``. The
collector steps once per job period, so an odd latency takes one more
verdict register, and the job latency from dispatch to the collector is
14 cycles. A verdict that returns in any other cycle, or a job whose verdict
is missing, fails an assertion.

A slot's next job can follow a push at once, because the decision in the
cycle of the push already counts the pushed entry. One level of the walk
therefore takes 18 cycles from pop to pop, which is nine job periods. A row
with eight slots keeps its bus full as long as its slots together have nine
jobs ready at a time. The sustained workload of level-4 pairs does, and the
bench sees a job in every bus cycle of every row in its steady state.

Slot choice and contexts
------------------------

A valid pair takes the lowest free slot on the lowest row of its row mask
(after ``row_enable`` and without rows that do not exist) that has one. Its
context halves go from ``pair_context`` straight into that row's operand
register, each in a cycle in which the register takes no job beat. Half 0
locks the row and slot, and the pair is taken with half 1. With the row
idle, a pair needs two cycles, and with the row dispatching at full rate the
halves use the two cycles between jobs. The tile takes every field of a job
in the job's own cycle, so a context beat may follow a job beat directly,
and it never goes to a slot with a job in flight. The root job can follow
half 1 after five cycles at the earliest.

An invalid pair is taken whenever the rejected-record register is free. It
gets no slot and reads no SRAM.

A slot's walk has ended when its root job is taken, its stack is empty and
no job of it is in flight. The end record is written into the row's bank in
a cycle that the row's collector leaves free, the cycle after the last
verdict at the earliest. From that clock edge the pair no longer counts as
busy for fills, and the slot drains. It is free for a new pair once its end
record has left the bank. The leaves records of the slot are in the same
bank ahead of it, so the end record always comes last.

Stack
-----

An entry is 12 bits (node level, path and child mask) in a 21-bit lane, three
lanes to a macro word. The top entry of every slot is kept in flops, and the
stack pointer counts the entries below it in the macro. A push over a valid
top entry writes that entry into the lane at the pointer with a one-lane
write mask, and the new entry becomes the top. A pop that clears the last
bit of the top entry reads the entry below it, which reaches the flops in
the next cycle. A push that arrives while that read is on its way wins, and
the read data are dropped, because the entry is still in the macro.

Each slot owns eight consecutive words of its macro, in order of slot
number. A slot's first word is eight times its position in the lists below.

=======  =====  ===========================================================
ROWS     macro  slots, in word order
=======  =====  ===========================================================
4        0      0 1 4 5 8 9 12 13 16 17 20 21 24 25 28 29
4        1      2 3 6 7 10 11 14 15 18 19 22 23 26 27 30 31
3        0      0 2 3 6 8 9 12 14 15 18 20 21 24 26 27 30
3        1      1 4 5 7 10 11 13 16 17 19 22 23 25 28 29 31
=======  =====  ===========================================================

A row pops in the cycles of one parity and pushes in the other, so with four
rows the two rows of a macro never use the same port in one cycle, and an
assertion checks it. With three rows, rows 0 and 2 can both write macro 0 in
one cycle and both read it in one cycle. One write then goes into the
macro's two-entry write queue and is written in the next cycle, and one read
waits in the macro's read register for a cycle. A read of a word that a
queued write has not yet reached waits as well. Assertions check that the
queue never overflows and that at most one read waits.

The stack-room rule counts everything a slot owns. A job is dispatched only
if the top entry, the entries in the macro (queued writes included) and the
jobs in flight of its slot add up to at most 23, so that the push of its
verdict finds room among the 24 entries.

Result queue
------------

Each row has a bank of ``RESULT_BANK_DEPTH`` entries of ``BANK_W`` = 17 bits
(end flag, context index, level, path and mask). The tag is looked up from
the slot as the record leaves, which is safe because the slot drains until
then. A leaf job reserves an entry of its row's bank when it is popped, and
the collector either fills it with the leaves record or releases it for a
zero mask. The reservation is held from the pop to the collector,
``JOB_LATENCY + 4`` cycles rounded up to the job period (18 cycles), during
which the row pops at most nine leaf jobs. Two more entries keep room for
the end record and for the records that wait for the link. So

``RESULT_BANK_DEPTH = (JOB_LATENCY + 5) / 2 + 2`` = 11 records a row,

44 records with four rows. At two leaf jobs a cycle the block has at most
36 reservations open, and every bank stays below its depth. An end record is
written only while its bank has two free unreserved entries, so that a
reservation in the same cycle still fits. Assertions check that no bank
overflows and that reservations never exceed the depth.

The link side takes up to two records a beat, round-robin over the banks and
the rejected-record register, and holds ``res_data`` while ``res_ready`` is
low. A stalled link fills the banks and then stops leaf jobs, but never the
tile array.

Fill unit
---------

The fill register holds one beat. Its address and rows are compared with
the table ``[base, base + 2(4^L - 1)/3)`` of every busy slot on a named row
and of every pair that the front end still holds (``pend_*``) on a row of
its mask. ``fill_ready`` is ``!held || writable``, so a beat that hits no
busy table leaves at once and the link runs at one beat a cycle. The slot
compares are made one cycle ahead, with the address that the register will
hold and the base that each slot will hold (a slot that starts at that edge
takes the pair's base), and registered, so only the compares with the front
end's pairs lie on the path to ``fill_ready``. They cannot move, because a
pair whose beat 2 is taken at the same edge as the fill beat must block it.
A blocked beat raises ``req_hold`` until it is writable, so the front end
takes no request beat behind it.

A writable beat passes two write registers and writes every named SRAM two
cycles after it leaves the fill register. The move and the first write
register tell the named rows' dispatchers, and each skips the one decision
whose reads would fall into that cycle. A fill beat therefore costs each
named row one job period and no other row anything. A pair taken after the
fill beat reaches its first SRAM read several cycles after the write.
