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
registers the beat, so the tile in column ``c`` holds ``c``, tests child
``c``, and forwards the registered beat unchanged.

A context beat writes its half into the context of its slot. The two halves
of a context are sent before the first job of the slot's pair and only while
no job of that slot is in flight.

Pipeline
~~~~~~~~

A row dispatches at most one job every two cycles, and context beats only
in the cycles between jobs. The tile's multipliers are shared over a job's
two cycles: the products with ``hmin`` in the first and with ``hmax`` in the
second. A job registered in the operand register in cycle ``t`` has its
verdict bit in the verdict register in cycle ``t + TILE_LATENCY``
(``scu_pkg``).

Verdict record
~~~~~~~~~~~~~~

The record is ``{mask[3:0], valid}``. The last tile of a row sees
``verdict_in = 0``. A tile in column ``c`` ORs ``valid`` and its survivor bit
at ``mask[c]`` into the record that passes it, so a tile's own bit must wait
until the record of its job arrives from the east. That record reaches
column ``c`` ``2 (COLS - 1 - c)`` cycles after the tile's own verdict is
ready, so the verdict waits in a delay line whose tap the child field
selects. A job whose operand beat enters column 0 in cycle ``t`` leaves the
record in column 0's ``verdict_out`` in cycle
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
