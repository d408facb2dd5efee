Front end
---------

The front end takes request beats from the link, assembles pairs, and turns
each pair into its context as specified in "Shear into ray space". It is the
module ``scu_front``, built from the request receiver (``scu_request_rx``) and
the shear unit (``scu_shear_unit``). It hands pairs to the slot manager on the
pair stream and tells the fill unit which pairs are still inside.

Ports
~~~~~

==================  ====  =====  ===================================================
port                dir   width  meaning
==================  ====  =====  ===================================================
``clk``             in    1      core clock
``rst``             in    1      synchronized reset, active high
``scan_en``         in    1      test enable of the front end's clock gates
``req_valid``       in    1      request link: beat offered
``req_ready``       out   1      request link: beat taken
``req_data``        in    256    request beat
``req_hold``        in    1      a fill beat waits, so no beat is taken
``pair_valid``      out   1      pair stream: pair offered
``pair_ready``      in    1      pair stream: pair taken
``pair_tag``        out   16     the pair's tag
``pair_level``      out   3      the pair's level
``pair_rows``       out   4      row mask after ``row_enable`` and ``ROWS``
``pair_base``       out   8      first word of the height table
``pair_invalid``    out   1      the pair is invalid (interface, "Invalid pairs")
``pair_context``    out   482    the context, undefined when ``pair_invalid`` is 1
``pend_valid``      out   PEND   one bit per place a pair can wait in
``pend_rows``       out   4 PEND row mask of each pending pair
``pend_base``       out   8 PEND table base of each pending pair
``pend_level``      out   3 PEND level of each pending pair
==================  ====  =====  ===================================================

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
                             carry-save form, with the low 23 product bits
                             resolved into a carry and a zero flag
product      ``c + 4 + j``   final addition, first two bits of the floor shift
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

=============  =====================
value type     base
=============  =====================
positions x y  ``P - 142``
positions z    ``P + e(Sz) - 270``
directions x y ``Q - 13``
directions z   ``Q + e(Sz) - 141``
=============  =====================

Each kept value is shifted right by ``E - base`` into its code.

Timing of a pair
~~~~~~~~~~~~~~~~

On an idle front end, a pair whose beat 2 is taken in cycle ``t`` is scanned
in ``t + 1``, starts the select stage in ``t + 2`` and is offered on the pair
stream from cycle ``t + 15``. The front end takes one pair every three cycles
with ``pair_ready`` high, the full rate of the link.

A pair leaves the receiver's pending list when the select stage has started
it, and is held from then on by one of five pair records, which it keeps
until it moves on the pair stream. Five records cover the 14 cycles from the
start of the select stage to the first cycle in which the pair can move, so
they never limit the full rate. Invalid pairs pass the pipeline like valid
ones and stay pending until they move.

While a finished pair waits on the pair stream, the clock of the whole shear
pipeline is gated off, and the receiver keeps taking beats while its queue
has room. The registers that load in one phase only, the context register and
the pair records have their own clock gates.

Reset
~~~~~

``rst`` clears the framing state, ``row_enable`` (to 1111), the queue, the
pair records and the valid bits of the shear pipeline. Pairs inside are lost
and the first beat after the reset must be a beat 0. ``req_ready`` and
``pair_valid`` are low while ``rst`` is high.
