Reference models and test vectors
=================================

We keep two Python models of the block in ``model/``. The bit-exact model
(``scu_model.py``) computes what the RTL must produce at its ports, down to
the last bit of every code and record. The exact model (``exact_model.py``)
computes the same culling test with exact rationals and no rounding at all.
The bit-exact model may keep more children than the exact one, because its
codes are rounded outward, but it must never reject a child that the exact
model keeps. Both use the Python 3.11 standard library only.

Bit-exact model
---------------

The model follows the specification's sections on number formats,
subdivision, height tables, the culling test, the tile and the walk, and the
bit maps of the interface document. Its main entry points are listed below.

=======================  ==========================================================
function                 result
=======================  ==========================================================
``decode_link``          framing and configuration packets of a request beat stream
``invalid_reason``       why a pair is rejected with a kind-3 record, or ``None``
``shear``                the context of a pair: 20 codes, two open flags and ``E``
``pack_context``         the 482-bit context
``job_verdict``          the 4-bit survivor mask of one job, from a context
``job_beat``             the 248-bit operand beat of a job (child field 3)
``context_beats``        the two operand beats that carry a context
``walk``                 the records of one pair and its counts
``Block``                height-range SRAMs and ``row_enable``, fed with link beats
=======================  ==========================================================

The model reads ``ROWS`` and ``SLOTS`` from ``rtl/scu_pkg.sv`` when it is
imported, and takes the tile's context count as ``SLOTS / ROWS`` rounded up
(8 with four rows, 11 with three). ``Block`` has one SRAM per row that exists.
A fill beat writes only the rows that exist, and a row mask loses the bits of
missing rows before it is checked, so a pair that names only row 3 of a
three-row block is rejected with ``no row``. The model test checks these
values against the package.

``walk`` expands nodes depth first, lowest child first, which is one legal
order of the RTL's walk. It counts jobs (nodes expanded), leaf jobs, children
tested and children surviving. Only the multiset of records of a tag is
defined, and its end record comes last.

A pair may run on any row of its row mask (after ``row_enable``), so its
outcome is defined only when all those rows hold the same table words. The
model reads the lowest such row, and the vector generator refuses a pair
whose rows hold different tables.

Exact model
-----------

The exact model decodes the same request fields into ``Fraction`` values,
with denormals read as zero and an infinite ``tmin`` or ``tmax`` taken as
open. It forms A, E1, E2 and D0 to D2 in ray space by permuting the axes and
applying ``x' = x - Sx z``, ``y' = y - Sy z`` and ``z' = Sz z``, and places
each prism corner at barycentric ``(a, b)`` sixteenths and height
``h = H / 2048``. A child is rejected only when all six exact corners have
x above zero, or all below zero, and likewise for y, x+y and x-y, or when
all six z lie below ``tmin`` or above ``tmax``. A leaf counts only when every
ancestor survived in the exact walk too.

Every input is a dyadic rational, so the corner loop runs on integers over one
power-of-two denominator (``ScaledGeometry``). A test compares it with the
plain ``Fraction`` evaluation.

Checks
------

``python3 -m unittest model.test_model`` runs from the repository root in
about 20 seconds. It shows the following.

- Every stored code ``q`` of A, E1, E2 and D0 to D2 has its exact value in
  ``((q - 1) u, (q + 2) u)`` with ``u = 2^(E-22)``, and the t codes bound the
  exact interval outward. Random pairs of five kinds are used (rays aimed at a
  triangle, unrelated rays and triangles at random scales, rays through points
  of the sixteenth grid, triangles near 10^6, and triangles far out on one axis
  only, which give the largest grid errors), together with the numeric edge
  cases listed below.
- Over whole walks, no child that the bit-exact model rejects is kept by the
  exact model, and for a share of the walks every prism corner lies strictly
  between its lower bound ``P`` and ``P + 145`` sixteenths.
- The checks fail on broken variants: a slack ``W = 0`` gives false rejects on
  rays through grid points, codes truncated toward zero fall outside their
  interval, and a slack of 64 misses the corner bound.
- Framing, configuration, every invalid-pair kind, row masks that name
  missing rows, the context and operand beat layouts, the breadth-first table
  addressing and the constants of ``rtl/scu_pkg.sv``.

The numeric edge cases are edges near twice the vertex bound
(``V0x = -0.75 * 2^k``, ``V1x = 0.75 * 2^k``), infinite ``tmin`` and ``tmax``,
``tmax = 100`` with a small triangle (where a clamped ``tmax`` would reject the
hit), ``tmin`` above ``tmax``, ``Sx = Sy = 0`` with ``Sz`` tiny and huge,
shear constants of exactly one, denormal inputs, negative zeros, degenerate
triangles, the largest FP16 and FP32 values, triangles near 10^6, rays
through grid points, and a level-4 pair with every child surviving. They run
on tables of heights 0 and 2047, full ranges and ``hmin`` above ``hmax``.

Regenerating the vectors
------------------------

``python3 -m model.gen_cases`` from the repository root rewrites
``tests/cases/`` in about twenty seconds, and case names after it limit it
to those cases. The vectors are made for the ``ROWS`` value in the package,
so they must be regenerated whenever it changes. Every case names only rows
that exist, except one pair of ``config`` that names only row 3 on purpose,
and the sustained cases. Their fill beats name all four rows, so that the
single-row cases serve both row counts, and ``sustained_1111`` and
``sustained_1000`` are made for a block of four rows. The seed is fixed, so the output is the same on every
run. Every valid pair is walked by both models while the vectors
are written, and the generator stops on any false reject. Each file starts
with a comment line that names the generator.

Top-level vectors
-----------------

A top case is a directory ``tests/cases/<case>/``. Values are hexadecimal
without a prefix, one a line, readable with ``$readmemh``.

=================  ======  =======================================================
file               digits  contents
=================  ======  =======================================================
``sizes.hex``      8       fill beats, request beats, expected records, exact
                           records, jobs, children tested, children surviving,
                           pairs
``fill.hex``       32      fill beats, all sent before the first request beat
``req.hex``        64      request beats in link order, configuration beats included
``expect.hex``     8       every record of the bit-exact model, grouped by pair in
                           link order, end record last in each group
``exact.hex``      8       leaves records of the exact model, one per parent node
                           with a nonzero exact mask
``pairs.hex``      8       ``{tag[15:0], jobs[15:0]}`` per pair that produces an end
                           record, in link order
``info.txt``               counts, survival rate and notes, as plain text
=================  ======  =======================================================

Rejected pairs appear in ``pairs.hex`` with zero jobs and in ``expect.hex``
with their kind-3 record. A pair that the framing drops has neither. Tags are
unique within a case. A bench checks the records of a tag as a multiset, and
checks that every exact record is covered by a bit-exact record of the same
node (its mask a subset).

The ``fill_busy`` case has two more files. ``fill2.hex`` holds fill beats to
be offered during traffic, and ``fill2_sizes.hex`` holds their count and the
number of request beats that must have been taken before the first of them is
offered. It first writes words 200 to 255 of the last row, which no table
uses, so those beats meet the traffic. It then overwrites the row-0 table. The
pairs before that point read the old words of the row-0 table, so the fill
must wait for them. The pairs after it run on the other rows and read no word
that ``fill2.hex`` writes.

=================  ======  =====  ==========  ================================================
case               pairs   jobs   survival    contents
=================  ======  =====  ==========  ================================================
``workload``       240     10060  0.574       level-4 pairs, one table on every row
``all_survive``    32      2720   1.000       level 4, every child survives
``rows``           16      273    0.508       one level-4 table per row (masks 1, 2 and 4)
``fill_busy``      16      319    0.560       fills into a busy table and into an idle row area
``config``         21      113    0.509       ``row_enable`` changes, seven pairs left with no
                                              row, one of them naming only the missing row 3
``invalid``        61      129    0.550       every invalid-pair kind, framing errors
``edge``           259     2937   0.546       numeric edge cases, levels 1 to 4, one table
                                              per row, threshold, exponent and probe pairs,
                                              a burst across ``tmin`` in every slot
``leafheavy``      320     6720   0.679       level 3, all 16 level-2 nodes survive
``smoke``          8       32     0.508       small mixed pairs, levels 1 to 3
``reset``          64      355    0.475       level-2 and level-3 pairs to be cut by resets
``sustained_*``    48 to   85 a   0.247       one level-4 pair repeated with its tag changed,
                   240     pair               inner children kept and leaves culled, on the
                                              rows of the mask that ends the name; in
                                              ``sustained_leaves_0111`` every leaf is kept
                                              (survival 1.000)
``walk_age``       4       256    0.246       a pair of one job and three sustained pairs
                                              on row 2 alone, timed so that a younger walk
                                              in context 0 meets an older one in context 2
=================  ======  =====  ==========  ================================================

The figures are those printed by ``python3 -m model.gen_cases`` with
``ROWS`` = 3 and are repeated in each case's ``info.txt``. The workload
averages 42 jobs a pair, well above the six that the request link needs to
keep every tile busy.

The ``edge`` case runs every numeric edge case once on each row, and then
72 level-3 point-triangle pairs whose leaves sit at an x, y or t threshold
(on level-3 tables at words 170 and 214 of every row) and eight
level-3 pairs whose exponent is set by ``E2.x`` or ``E2.y`` alone, a
negative power of two, with ``tmin`` chosen so that an exponent one lower
would change the records. Twelve more point pairs on row 2 are kept only
when a small change at corner 1 of child 3 (a y lower by 8 sixteenths, or an
origin weight of 6 or 7 taken as 8 less) would change the records, which
the generator finds with a walk that follows the tile's own corner order.
The case ends with 32 level-3 pairs on triangles that lie along the ray,
with ``tmin`` inside their z range, as many on each row as it has slots.
A pair is kept only when ``qtmin`` with bit 11 inverted in any one tile
column changes its leaves records. Rows 0 and 1
hold tables of extreme heights (0 and 2047 in every order) and of full ranges.
With three rows, row 2 holds heights 0 for children 0 and 2 and ``hmin``
above ``hmax`` for children 1 and 3, so both kinds still meet the level-4
pairs. With four rows each of these has a row of its own.

Tile vectors
------------

In ``tile_random`` and ``tile_edge`` the bench loads every context first,
in file order, and then runs the jobs. A job uses the context of the slot in
its beat and runs at every column. In ``tile_threshold`` every job has a
context of its own, written just before the job, and one column.

=================  ======  =======================================================
file               digits  contents
=================  ======  =======================================================
``sizes.hex``      8       contexts, jobs
``ctx.hex``        121     482-bit contexts
``ctx_slot.hex``   1       slot of each context
``jobs.hex``       62      248-bit job beats, child field 3
``verdict.hex``    1       expected survivor mask of each job, bit ``c`` for child ``c``
``target.hex``     4       ``{context index, column}`` of each job, column 4 for every
                           column
=================  ======  =======================================================

``tile_random`` has 200 jobs over one context per entry of the tile's context
store (11 with three rows), each from a sheared pair, and every rejection
condition of the culling table (both signs of x, y, x+y and x-y, below and
above the t interval) holds for some child. ``tile_edge`` has
192 jobs over contexts with codes at the 24-bit extremes, heights 0 and 2047
and every combination of the open flags. ``tile_threshold`` has 400 jobs, five
for each condition, outcome and column. Each context holds wide random codes
in which ``A.x``, ``A.y``, ``qtmin`` or ``qtmax`` is moved until the named
condition of the job's tested child holds alone by less than one code step,
or misses by less than one step.
