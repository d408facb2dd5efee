Holdenite-SCU specification
===========================

Holdenite-SCU culls displaced micro-mesh subtriangles against rays. A ray and
a base triangle arrive on the request link as a pair. The top shears them into
ray space, keeps the pair in one of 32 ray slots, and walks the subdivision
tree of the base triangle. Every job tests the four children of one node, one
child in each tile of a tile row. Children that survive and are above the
finest level go back on the slot's stack, and surviving leaves leave on the
result link. The block is built on ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C) as a
top, ``holdenite_scu``, with ``ROWS`` x 4 copies of one hardened tile,
``scu_tile``.

The ports, bit maps and ordering rules are in the interface document
(doc/interface.rst). This document gives the function, the numeric formats,
the pipelines and the physical plan.

RTL freeze
----------

The RTL is frozen at commit ``0f12fb0``, the last change to ``rtl/``. The
tile's RTL has been unchanged since commit ``b9749b9``. Commit ``0f12fb0``
changed the rows' order of service in the top, after the sustained runs
failed on it (record ``dispatch-order-1``). A change to ``rtl/`` needs a
reason from a report, a review finding or a failing test, named in its
commit message, and the test command measures line and branch coverage at
both levels on every landing.

Sizes
-----

``ROWS`` is a constant of ``scu_pkg`` (4 or 3). ``COLS`` is 4. The block
always has 32 ray slots. With four rows each row has 8 slots and each tile 8
contexts. With three rows the rows have 11, 11 and 10 slots and each tile has
11 contexts. The context count follows ``ROWS`` in the package and is never
set per instance, because every tile copy shares one layout.

==================  =========  =========
item                ROWS = 4   ROWS = 3
==================  =========  =========
tiles               16         12
tests per cycle     8          6
contexts per tile   8          11
height-range SRAMs  4          3
scan chains         10         8
pass-through delay  4 cycles   3 cycles
==================  =========  =========

Number formats
--------------

Inputs
~~~~~~

An FP32 input with biased exponent ``e`` (8 bits) and fraction ``f``
(23 bits) is read as follows. For ``e`` from 1 to 254 the value is
``(-1)^s * M * 2^(e-150)`` with ``M = 2^23 + f``. For ``e = 0`` the value is
zero, so denormals are read as zero (flush to zero). For ``e = 255`` the
value is infinite (``f = 0``) or NaN. FP16 directions are read the same way,
with a 5-bit exponent, ``M = 2^10 + f`` and the value
``(-1)^s * M * 2^(e-25)``. Heights are 11-bit codes ``H`` that stand for
``h = H * 2^-11``.

Every rule below is exact integer arithmetic. ``floor`` rounds toward minus
infinity, and a right shift of a signed value is a floor.

Shear into ray space
~~~~~~~~~~~~~~~~~~~~

The shear unit works on one pair at a time.

1. Positions. ``P`` is the largest biased exponent among the nonzero
   components of ``O``, ``V0``, ``V1`` and ``V2`` (0 if all twelve are
   zero). Each component ``v`` becomes ``X(v) = floor(v * 2^(166-P))``, a
   41-bit signed integer on the grid ``gP = 2^(P-166)``.
2. Differences. ``A = X(V0) - X(O)``, ``E1 = X(V1) - X(V0)`` and
   ``E2 = X(V2) - X(V0)``, per component (42 bits). They are then permuted,
   ``(ax, ay, az) = (a[kx], a[ky], a[kz])``.
3. Position shear. For ``S`` in ``Sx`` and ``Sy`` (``|S| <= 1``),
   ``T = floor(S * az)``, computed as the 66-bit product of the signed
   mantissa and ``az``, shifted right by ``150 - e_S``. Then ``x' = ax - T``
   and ``y' = ay - T`` with ``Sy``. A zero ``S`` gives ``T = 0``.
   ``z'`` is kept exact: ``Nz = (+/-Msz) * az`` on the grid
   ``gP * 2^(e_Sz-150)``.
4. Directions. ``Q`` is the largest biased exponent among the nonzero
   direction components (0 if all are zero). Each component ``d`` becomes
   ``Y(d) = floor(d * 2^(37-Q))``, a 24-bit signed integer on the grid
   ``gD = 2^(Q-37)``. They are permuted and sheared as in step 3, so
   ``dx' = dx - floor(Sx * dz)``, ``dy' = dy - floor(Sy * dz)`` and
   ``Ndz = (+/-Msz) * dz`` on the grid ``gD * 2^(e_Sz-150)``.
5. Exponent. Each of the 18 values (``A``, ``E1``, ``E2``, ``D0``, ``D1``,
   ``D2`` in x, y and z) is an integer ``N`` on a grid ``2^g``. Its
   candidate exponent is ``g + max(bitlen(|N|) + 1, p)``, where ``bitlen``
   is the number of significant bits (``bitlen(0) = 0``), and ``p`` is 24
   for x and y values and 46 for z values. ``E`` is the largest candidate
   over all 18 values.
6. Codes. The unit of the stored codes is ``u = 2^(E-22)``. Each value is
   stored as ``q = floor(N * 2^g / u)``, a right shift of ``N`` by
   ``E - 22 - g`` (never negative). A shift past the width gives 0 or -1.
7. t interval. ``qtmin = floor(tmin / u)`` and ``qtmax = ceil(tmax / u)``,
   both 24-bit signed. If ``tmin`` is minus infinity or ``qtmin`` lies below
   ``-2^23``, the context's ``tmin_open`` flag is set and ``qtmin`` is
   ``-2^23``. A ``qtmin`` above ``2^23 - 1`` is stored as ``2^23 - 1``. If
   ``tmax`` is plus infinity or ``qtmax`` lies above ``2^23 - 1``, the
   ``tmax_open`` flag is set and ``qtmax`` is ``2^23 - 1``. A ``qtmax``
   below ``-2^23`` is stored as ``-2^23``. Zeros of either sign give 0.

Error bound of a stored value
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each ``X`` and ``Y`` lies at most one grid step below its input, so a
difference such as ``A`` is within one step either way. With ``|S| <= 1`` the
shear adds less than one step from ``az`` and less than one from the floor,
so the true ``x'`` lies in ``(x' - 3, x' + 2)`` steps. The z values are exact
products of ``az``, so their error is below ``Msz < 2^24`` steps. The
precision terms of step 5 (``p`` = 24 and 46) make both errors smaller than
one code unit ``u``, and the magnitude term makes ``|value| < 2^E``, so every
code fits in 23 bits plus sign. The final floor adds less than one unit
below. So for every stored code ``q``, the exact ray-space value lies in the
open interval ``((q - 1) u, (q + 2) u)``. The guard bits are the two bits by
which the code grid (``2^(E-22)``) is finer than the 2^-20 resolution of the
exponent, and they keep this three-unit interval under one unit of that
resolution.

The ray-space ``z'`` of a point on the ray equals its ray parameter ``t``,
because ``Sz`` is the reciprocal of the ray direction's ``kz`` component. So
the t interval is compared with ``z'`` on the same grid.

Context
~~~~~~~

A context is 482 bits: 20 codes of 24 bits and two flags. Code ``k`` sits at
bits ``24k+23 : 24k`` in this order: ``A.x A.y A.z E1.x E1.y E1.z E2.x E2.y
E2.z D0.x D0.y D0.z D1.x D1.y D1.z D2.x D2.y D2.z qtmin qtmax``. Bit 480 is
``tmin_open`` and bit 481 is ``tmax_open``. ``A`` is V0 relative to the ray
origin, and ``E1``, ``E2`` are the edges from V0 to V1 and V2.

Subdivision
-----------

A node at level ``n`` has three vertices in barycentric coordinates
``(a, b)``, counted in sixteenths: the weight of V1 is ``a/16``, of V2
``b/16`` and of V0 ``1 - (a+b)/16``. The base triangle (level 0) has the
vertices ``(0,0)``, ``(16,0)`` and ``(0,16)``. A node with vertices
``P0, P1, P2`` and edge midpoints ``m01, m12, m02`` has four children:

=====  ==================
child  vertices
=====  ==================
0      P0, m01, m02
1      m01, P1, m12
2      m02, m12, P2
3      m12, m02, m01
=====  ==================

A node's path holds the child taken at each level, two bits a level, the
choice at level ``k`` in bits ``2k-1 : 2k-2``. A base triangle of level ``L``
(1 to 4) has its leaves at level ``L``. A job names a parent node of level
``n`` (0 to ``L-1``) and tests its four children, which are at level
``n+1``. Nodes at level 4 have vertices on the sixteenth grid, so no
coordinate is ever rounded.

Height table
~~~~~~~~~~~~

A table holds, for each parent node in breadth-first order, two 64-bit words.
The breadth-first index of a node of level ``n`` and path ``p`` is
``(4^n - 1)/3`` plus ``p`` read as a base-4 number with the level-1 choice as
its most significant digit. Children 0 and 1 are in the word at
``base + 2*index``, children 2 and 3 in the next word. Child ``c`` of a word
has ``hmin`` in bits ``32(c%2)+10 : 32(c%2)`` and ``hmax`` in bits
``32(c%2)+21 : 32(c%2)+11``. The other bits are ignored. A table of level
``L`` takes ``2(4^L - 1)/3`` words: 2, 10, 42 and 170 for levels 1 to 4.

Culling test
------------

The tile tests one child. Its corners and directions are formed from the
stored codes in sixteenths of a code unit, as lower bounds. For a corner with
barycentric coordinates ``(a, b)``:

- ``C = 16 qA + a qE1 + b qE2 - (16 + a + b)``
- ``D = (16 - a - b) qD0 + a qD1 + b qD2 - 16``
- the prism corner at height code ``H`` is ``P = C + floor(H * D / 2048)``

Each ``P`` is a strict lower bound of the exact value in sixteenths, and the
exact value is below ``P + 145``. The first term follows from the stored
interval ``(q-1, q+2)`` and the nonnegative weights, which give ``C`` a width
of ``3(16+a+b) <= 96`` and ``D`` a width of 48. The product with
``h = H/2048 >= 0`` adds less than 49, including its floor. The slack
``W = 145`` is ``CORNER_SLACK`` in the package.

The six prism corners are the child's three corners at ``hmin`` and at
``hmax``. With ``X``, ``Y`` and ``Z`` their x, y and z lower bounds, the child
is rejected when any of these holds for all six corners:

==========  =====================================
condition   test on every corner
==========  =====================================
x positive  ``X >= 0``
x negative  ``X + W <= 0``
y positive  ``Y >= 0``
y negative  ``Y + W <= 0``
x+y pos.    ``X + Y >= 0``
x+y neg.    ``X + Y + 2W <= 0``
x-y pos.    ``X - Y - W >= 0``
x-y neg.    ``X - Y + W <= 0``
below t     ``Z + W <= 16 qtmin`` and not ``tmin_open``
above t     ``Z >= 16 qtmax`` and not ``tmax_open``
==========  =====================================

Each row implies the strict exact condition (all six exact x above zero, and
so on). The exact model rejects a child when one of the strict exact
conditions holds for all six exact corners, so a child that the tile rejects
is always rejected by the exact model too. All tile arithmetic is wide enough
for every 24-bit code, so nothing wraps or clamps (prism corners need 30 bits
and the diagonals 32 bits, signed).

Tile
----

A tile receives job and context beats on its operand bus from the west,
forwards each beat east one cycle later, tests one child per job, and adds
its verdict bit to the verdict record that passes it westward. It also
carries 128 bits of the pass-through bus one row south.

Tile ports
~~~~~~~~~~

=================  ====  =====  =====  ==============================================
port               dir   width  edge   meaning
=================  ====  =====  =====  ==============================================
``operand_in``     in    248    west   operand beat from the west neighbour
``operand_out``    out   248    east   the registered beat, to the east neighbour
``verdict_in``     in    5      east   verdict record from the east neighbour
``verdict_out``    out   5      west   the registered record with this tile's bit
``hit_in``         in    128    north  pass-through bus from the row above
``hit_out``        out   128    south  the same bits, one cycle later
``scan_east_in``   in    2      west   eastbound chain segments
``scan_east_out``  out   2      east   eastbound chain segments
``scan_west_in``   in    2      east   westbound chain segments
``scan_west_out``  out   2      west   westbound chain segments
``clk``            in    1      M6     clock, at the tile centre
``rst_n``          in    1      M6     synchronous reset, active low, registered
``scan_en``        in    1      M6     scan shift enable
``scan_mode``      in    1      M6     test mode
=================  ====  =====  =====  ==============================================

Every port is a register output or a register input. ``rst_n`` is
registered once in the tile, and ``scan_mode`` forces the tile's reset
inactive.

Port timing
~~~~~~~~~~~

A tile-to-tile path runs from a register of one tile to its output pin,
across a 1.92 um channel, and from the neighbour's input pin to its
register. Both sides are timed against the mean register clock arrival of
their own tile. That mean, the input delay's reference, is taken over the
level's registers, each at the midpoint of its earliest and latest clock
arrival, as the sign-off command's SDC procedures take it: over the tile's
registers in the tile's timing, over the top's own registers in the top's
timing on the tile views, and over every register of the block in flat
timing, where the two must agree within 5 ps (the top floorplan, "Clock,
reset and test signals"). We give the output side 150 ps and the input side 450 ps, so
the two take 600 ps of the 1000 ps cycle. The input side is the longer one
because it carries the hold buffers of the path.

The least input arrival is -55 ps. The launching register is at least an
SDFHx1 in SLVT at FF, 23 ps from clock to output. We take off 50 ps of skew
between facing port registers, 5% of the 220 ps of clock latency that each
side has of its own below the strip (22 ps), and 6 ps that flat timing loses
against the tile's own run.

With these figures an input path has a window of about 280 ps at SS between
its hold check (at least about 125 ps of delay with the port registers late
in the tree) and its setup check. An earlier split of 150 ps on each side
left the window below zero once uncertainty, OCV and the setup and hold
times were taken out, so the input ports could not be repaired (run
tile-r06).

================  ===========  ============  ===========
mode              input -max   output -max   input -min
================  ===========  ============  ===========
``func``, 1 ns    550 ps       850 ps        -55 ps
``shift``, 10 ns  9550 ps      9850 ps       -55 ps
================  ===========  ============  ===========

Operand beat
~~~~~~~~~~~~

=========  =====  =======================================================
bits       width  field
=========  =====  =======================================================
0          1      valid
1          1      kind: 0 job, 1 context
5:2        4      slot (context index)
7:6        2      job: level ``n`` of the parent node (0 to 3)
13:8       6      job: path of the parent node
15:14      2      job: child field
103:16     88     job: ``hmin`` and ``hmax`` of children 0 to 3, 22 bits each
6          1      context: half (0 for context bits 240:0, 1 for 481:241)
247:7      241    context: half of the context
=========  =====  =======================================================

Child ``c``'s heights sit at bits ``16+22c+10 : 16+22c`` (``hmin``) and
``16+22c+21 : 16+22c+11`` (``hmax``). Unused bits of a job beat are 0.
The dispatcher sends the child field as 3. Each tile adds one to it as it
registers a valid job beat, in a register of its own for the two bits, so
the tile in column ``c`` holds ``c``, tests child ``c``, and forwards the
registered beat with that field. Every output pin is then driven by a
register. Context beats and
idle beats pass unchanged, because bits 15:14 of a context beat are context
data. The field seen by one tile is therefore the same for every job, which
the verdict delay line relies on.

A context beat writes its half into the context of its slot. The two halves
of a context are sent before the first job of the slot's pair and only while
no job of that slot is in flight.

Pipeline
~~~~~~~~

A row dispatches at most one job every two cycles, and context beats only
in the cycles between jobs. The tile's multipliers are shared over a job's
two cycles: the products with ``hmin`` in the first and with ``hmax`` in the
second. A job registered in the operand register in cycle ``t`` has its
record in ``verdict_out`` in cycle ``t + TILE_LATENCY`` (``scu_pkg``, 9
cycles) when the tile is the last of its row. Other columns hold the bit
longer, as described below.

Verdict record
~~~~~~~~~~~~~~

The record is ``{mask[3:0], valid}``. The last tile of a row sees
``verdict_in = 0``. A tile in column ``c`` ORs ``valid`` and its survivor bit
at ``mask[c]`` into the record that passes it, so a tile's own bit must wait
until the record of its job arrives from the east. That record reaches
column ``c`` ``2 (COLS - 1 - c)`` cycles after the tile's own verdict is
ready, so the verdict waits in a delay line whose tap the child field
selects. A job whose operand beat is on column 0's ``operand_in`` in cycle
``t`` leaves the record in column 0's ``verdict_out`` in cycle
``t + TILE_LATENCY + 2 COLS - 1``.

Pass-through bus
~~~~~~~~~~~~~~~~

``hit_out`` is ``hit_in`` registered once, with no reset and no clock gate.

Top
---

Slots and rows
~~~~~~~~~~~~~~

Slot ``s`` runs on row ``s mod ROWS`` and uses context ``s div ROWS`` in
every tile of that row. A new pair takes the lowest free slot on the lowest
row of its row mask that has a free slot. With four rows, stack macro 0
holds the slots of rows 0 and 1 and macro 1 those of rows 2 and 3. With
three rows, macro 0 holds row 0 and the row-2 slots of even context index,
and macro 1 holds row 1 and the row-2 slots of odd context index. Each slot
owns eight consecutive words of its macro, in order of slot number.

Rows 0 and 2 dispatch jobs only in even cycles and rows 1 and 3 only in odd
cycles, counted by a phase bit that reset clears. With four rows the two
rows of a stack macro therefore never use it in the same cycle. With three
rows, rows 0 and 2 share a phase and a macro, and the macro's write queue
and read arbiter absorb the conflict at the cost of a cycle, never of an
entry.

Walk
~~~~

A job expands one node: it tests the node's four children. A slot starts
with the job for its base triangle (level 0). The verdict of a job for node
``X`` of level ``n`` is a mask of its surviving children. If ``n + 1`` is the
pair's level they are leaves, and a nonzero mask becomes a leaves record.
Otherwise a nonzero mask becomes a stack entry ``(X, mask)``. The dispatcher
takes the lowest child of the top entry, clears its bit (popping the entry
when the mask is empty), and sends the job for that child. A slot's walk has
ended when it has no root job left, no stack entry and no job in flight. Its
end record is then queued and the slot is freed.

A job is dispatched only when its slot has stack room for the entry that
its verdict may push (stored entries plus jobs in flight at most 24), and,
for a job whose children are leaves, when a result-queue entry has been
reserved for it. So nothing inside the array ever waits.

Top units
---------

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
job counter            counts the job beats on column 0's operand bus of
                       every row, modulo 2^16, on ``job_count``
                       (Holdenite-SCU interface, Job counter)
=====================  =======================================================

Job timing
~~~~~~~~~~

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
``T + 16``   verdict record in column 0's ``verdict_out``
``T + 17``   record registered in the collector
``T + 18``   second verdict register, collector acts: push, leaves record,
             slot release
===========  ============================================================

The record leaves column 0 in ``T + TILE_LATENCY + 2 COLS - 1`` and is
registered once, which gives ``JOB_LATENCY`` = ``TILE_LATENCY + 2 COLS`` =
17 in ``scu_pkg``. The collector steps once per job period, so the odd
latency takes a second verdict register, and the job latency from dispatch
to the collector is 18 cycles. A verdict that returns in any other cycle, or
a job whose verdict is missing, fails an assertion.

A slot's next job can follow a push at once, because the decision in the
cycle of the push already counts the pushed entry. One level of the walk
therefore takes 22 cycles from pop to pop, which is eleven job periods, and
a row keeps its bus full as long as its slots together have eleven jobs
ready at a time.

Each decision takes a new walk's root job first and otherwise the next job
of the oldest walk of the row. A root never wins two decisions in a row
while other work is ready, so every walk is served in bounded time, and
walks of one shape on one row end in the order in which they started. Walks
of one shape served in turn would end together and restart with one root
job each, fewer than the eleven that the loop needs. Served oldest first,
they end one after another, and each new walk's first loop overlaps the
older walks' work. Only a slot whose top entry is valid, is being refilled
in this cycle or is pushed now can be chosen, so a pick never meets a
refill that waits behind the other row on stack macro 0. With this order the
sustained workload of level-4 pairs keeps a job in every bus cycle of every
row in its steady state, with three rows and with four, and on each row
alone.

Slot choice and contexts
~~~~~~~~~~~~~~~~~~~~~~~~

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
~~~~~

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
~~~~~~~~~~~~

Each row has a bank of ``RESULT_BANK_DEPTH`` entries of ``BANK_W`` = 17 bits
(end flag, context index, level, path and mask). The tag is looked up from
the slot as the record leaves, which is safe because the slot drains until
then. A leaf job reserves an entry of its row's bank when it is popped, and
the collector either fills it with the leaves record or releases it for a
zero mask. The reservation is held from the pop to the collector,
``JOB_LATENCY + 4`` cycles rounded up to the job period (22 cycles), during
which the row pops at most eleven leaf jobs. Two more entries keep room for
the end record and for the records that wait for the link. So

``RESULT_BANK_DEPTH = (JOB_LATENCY + 5) / 2 + 2`` = 13 records a row,

39 records with three rows and 52 with four. At two leaf jobs a cycle the
block has at most 44 reservations open, and every bank stays below its
depth. An end record is
written only while its bank has two free unreserved entries, so that a
reservation in the same cycle still fits. Assertions check that no bank
overflows and that reservations never exceed the depth.

The link side takes up to two records a beat, round-robin over the banks and
the rejected-record register, and holds ``res_data`` while ``res_ready`` is
low. A stalled link fills the banks and then stops leaf jobs, but never the
tile array.

Fill unit
~~~~~~~~~

A taken fill beat is registered in the fill input register, so the
``fill_data`` pins drive registers only, and moves into the fill register in
the next cycle unless the fill register holds a blocked beat. The fill
register holds one beat. Its address and rows are compared with
the table ``[base, base + 2(4^L - 1)/3)`` of every busy slot on a named row
and of every pair that the front end still holds (``pend_*``) on a row of
its mask. Apart from the reset, ``fill_ready`` is low only while the input
register holds a beat and the fill register holds a beat that may not yet be
written. A beat that hits no busy table therefore leaves at once, and the
link runs at one beat a cycle. Every table compare is made one cycle ahead
and registered, so ``fill_ready`` and ``req_hold`` only combine flags. Each flag is formed twice, with the address
of the input register and with the held address, and the move into the fill
register picks one at the end of the path. A slot's base changes only when the slot
starts, so a slot that starts at the edge is compared with the pair's base
and every other slot keeps its flag while the beat is held. A pending pair
of the front end changes its base only while it is not shown as pending
(the queue entry is written before beat 2, and a pair record is shown from
the second cycle after its start, see "Shear pipeline"), so its flag made
with the present base is always ready when the pair shows. A pair whose
beat 2 is taken at the same edge as the fill beat therefore blocks it in the
next cycle. A blocked beat raises ``req_hold`` until it is writable, so the
front end takes no request beat behind it. A beat in the input register is
not checked yet, so the receiver takes no beat while the next beat would
complete a pair whose row mask shares a row with it (``fill_rows``). A pair
that completes on other rows cannot block the beat, and one that completed
at the edge that took the beat is seen by its check, as the interface
requires.

A writable beat passes two write registers and writes every named SRAM two
cycles after it leaves the fill register. The move and the first write
register tell the named rows' dispatchers, and each skips the one decision
whose reads would fall into that cycle. A fill beat therefore costs each
named row one job period and no other row anything. A pair taken after the
fill beat reaches its first SRAM read several cycles after the write.

Front end
---------

The front end takes request beats from the link, assembles pairs, and turns
each pair into its context as specified in "Shear into ray space". It is the
module ``scu_front``, built from the request receiver (``scu_request_rx``) and
the shear unit (``scu_shear_unit``). It hands pairs to the slot manager on the
pair stream and tells the fill unit which pairs are still inside.

Ports
~~~~~

================  ===  ======  =================================================
port              dir  width   meaning
================  ===  ======  =================================================
``clk``           in   1       core clock
``rst``           in   1       synchronized reset, active high
``scan_en``       in   1       test enable of the front end's clock gates
``req_valid``     in   1       request link: beat offered
``req_ready``     out  1       request link: beat taken
``req_data``      in   256     request beat
``req_hold``      in   1       a fill beat waits, so no beat is taken
``pair_valid``    out  1       pair stream: pair offered
``pair_ready``    in   1       pair stream: pair taken
``pair_tag``      out  16      the pair's tag
``pair_level``    out  3       the pair's level
``pair_rows``     out  4       row mask after ``row_enable`` and ``ROWS``
``pair_base``     out  8       first word of the height table
``pair_invalid``  out  1       the pair is invalid (interface, "Invalid pairs")
``pair_context``  out  482     the context, undefined when ``pair_invalid`` is 1
``pend_valid``    out  PEND    one bit per place a pair can wait in
``pend_rows``     out  4xPEND  row mask of each pending pair
``pend_base``     out  8xPEND  table base of each pending pair
``pend_level``    out  3xPEND  level of each pending pair
================  ===  ======  =================================================

``PEND`` is 7: two queue entries and five pair records in the shear unit.

Request receiver
~~~~~~~~~~~~~~~~

The receiver frames beats by their beat number as the interface describes,
and writes the three beats of a pair straight into one of two queue entries,
each beat through its own clock gate. The row mask is reduced by
``row_enable`` and by the rows that exist as beat 0 is written, so a
configuration packet taken in cycle ``t`` applies to a beat 0 taken in cycle
``t + 1``. A pair is complete when its beat 2 is taken. In the next cycle the
receiver scans the entry for ``P``, ``Q`` and the invalid conditions, and the
entry can be read by the shear unit from the cycle after that. To keep the
scan short, the largest exponent of O, V0, V1.x and V1.y is already formed
from the entry while beat 2 is taken.

``req_ready`` depends only on registers, ``req_hold`` and the reset. It is
high when the entry that the next beat would write is free, or when the shear
unit reads that entry for the last time in this cycle and no finished pair
waits on the pair stream. Beats that are dropped by framing need the same
condition, so every beat is taken at the same rate.

The queue holds two pairs. At full rate one entry is read by the shear unit
while the next pair is written into the other, and the first beat of the
pair after that lands in the cycle in which the first entry is released.

Shear pipeline
~~~~~~~~~~~~~~

A pair passes the shear unit as three consecutive phases, one for each
ray-space axis, so every wide unit serves one axis per cycle. The table gives
the work of each stage and the cycle in which a pair's phase ``j`` (0 to 2)
is in it, counted from the cycle ``c`` in which the select stage starts the
pair.

===========  ==============  ======================================================
stage        cycle           work
===========  ==============  ======================================================
select       ``c + j``       read source axis kz, kx, ky of O, V0, V1, V2, D0, D1,
                             D2; exponent distance to ``P`` or ``Q``; shear
                             constant Sx, Sy or Sz of the phase
convert      ``c + 1 + j``   floor onto the grids ``gP`` and ``gD``
difference   ``c + 2 + j``   ``A``, ``E1``, ``E2``; Booth digits of the shear
                             constant; phase 0 also loads the z values into the
                             hold registers
multiply     ``c + 3 + j``   the held z values times the phase's constant, in
                             carry-save form over the whole product
product      ``c + 4 + j``   final addition, zero flag of the 23 bits below the
                             kept part, first two bits of the floor shift
shear        ``c + 5 + j``   phases 0 and 1: ``x' = a - floor(S az)``; phase 2:
                             the exact z products
gather       ``c + 6 + j``   bit lengths of the x and y values (z values in the
                             shear stage)
exponent     ``c + 8``       candidate exponents of the four value types
scale        ``c + 9``       ``E`` and the shift of each code type and of tmin
                             and tmax
code         ``c + 10 + j``  final shifts, written into the context register,
                             tmin and tmax with phase 0
===========  ==============  ======================================================

So the z values are converted first and held, and the phases multiply them by
Sx, Sy and Sz in turn. The x and y values are converted one phase later than
the products they need, so they wait one cycle in a delay register. The
values of all phases wait in a delay line of four stages until ``E`` is
known.

Several details keep the arithmetic exact with fewer bits. A position code
can only depend on the bits of ``x'`` from bit 2 upward and a z code on the
bits of ``N`` from bit 24 upward, because the final shift ``E - 22 - g`` is at
least 2 and at least 24. The lower bits are kept only as a flag that they are
zero, which decides the bit length of a negative value that is a power of two.
The candidate of step 5 is then ``base + length``, where ``length`` is the bit
length of the OR over a type's values of their magnitudes from bit 21 of the
kept part upward, and ``base`` is ``g + p``:

==============  =====================
value type      base
==============  =====================
positions x y   ``P - 142``
positions z     ``P + e(Sz) - 270``
directions x y  ``Q - 13``
directions z    ``Q + e(Sz) - 141``
==============  =====================

Each kept value is shifted right by ``E - base`` into its code.

A direction code ``Y(d)`` has at most 11 significant bits. With the distance
``k = Q - e`` it equals ``y * 2^s``, where ``s = max(0, 12 - k)`` and ``y`` is a
12-bit signed value (``+-M`` for ``k`` up to 12, else the floored code itself).
The direction multipliers therefore take ``y`` as the Booth-coded operand,
with the constant's sign folded into its digits, and the 24-bit mantissa of
the constant as the multiplicand. The product is shifted right by
``23 - s`` (plus the first two bits of the floor shift in phases 0 and 1),
which gives exactly the bits of the full product from bit 23 upward, and the
zero flag covers the ``23 - s`` low bits of the short product. For example,
``k = 14`` and a negative direction with ``M = 1029`` give
``y = -ceil(1029 / 4) = -258`` and ``s = 0``.

The exponents ``P``, ``Q`` and ``e(Sz)`` and the t interval of a pair are
read at the exponent stage, eight advancing cycles after the start. They wait
in a ring of three entries, which is enough because a pair starts at most
every three advancing cycles. An assertion checks that no entry is
overwritten before it is read.

Timing of a pair
~~~~~~~~~~~~~~~~

On an idle front end, a pair whose beat 2 is taken in cycle ``t`` is scanned
in ``t + 1``, starts the select stage in ``t + 2`` and is offered on the pair
stream from cycle ``t + 15``. The front end takes one pair every three cycles
with ``pair_ready`` high, the full rate of the link.

A pair is held from the start of the select stage by one of five pair
records, which it keeps until it moves on the pair stream. Five records
cover the 14 cycles from the start of the select stage to the first cycle in
which the pair can move, so they never limit the full rate. For the fill
guard the record shows the pair from the second cycle after the start, and
the receiver's queue entry shows it until then (until the select stage
reaches phase 2). The pair is pending all the time, and neither place
changes its base while it shows the pair. Invalid pairs pass the pipeline
like valid ones and stay pending until they move.

The invalid flag on the pair stream comes from a register that follows the
record read pointer, so ``pair_ready`` depends only on registers of the
front end and the slot manager.

While a finished pair waits on the pair stream, the clock of the whole shear
pipeline is gated off, and the receiver keeps taking beats while its queue
has room. The registers that load in one phase only, the context register and
the pair records have their own clock gates.

Reset
~~~~~

``rst`` clears the framing state, ``row_enable`` (to 1111), the queue, the
pair records and the valid bits of the shear pipeline. Pairs inside are lost.
The receiver then expects a beat 0 and drops other beats, as the interface
describes under "Framing". ``req_ready`` and ``pair_valid`` are low while
``rst`` is high.
