Holdenite-SCU interface
=======================

The block has one clock, ``clk``, and one reset, ``rst_n``. Every link is a
valid/ready link: a beat moves in a cycle in which both ``valid`` and
``ready`` are high at the rising edge of ``clk``. A sender never lowers
``valid`` or changes the data of a beat that has not moved. The block's
``ready`` outputs do not depend on the ``valid`` inputs in the same cycle.

Top-level ports
---------------

===================  ====  ==========  =======  ===============================================
port                 dir   width       edge     meaning
===================  ====  ==========  =======  ===============================================
``clk``              in    1           west     core clock, 1.0 GHz
``rst_n``            in    1           west     reset, asynchronous, active low
``req_valid``        in    1           west     request link: beat offered
``req_ready``        out   1           west     request link: beat taken
``req_data``         in    256         west     request beat
``fill_valid``       in    1           west     fill link: beat offered
``fill_ready``       out   1           west     fill link: beat taken
``fill_data``        in    128         west     fill beat
``res_valid``        out   1           west     result link: beat offered
``res_ready``        in    1           west     result link: beat taken
``res_data``         out   64          west     result beat, two records
``job_count``        out   16          west     jobs that entered the tile array, modulo 2^16
``hit_return_in``    in    512         north    pass-through bus, bits 128c+127:128c over tile column c
``hit_return_out``   out   512         south    the same bits, ``ROWS`` cycles later
``scan_en``          in    1           west     scan shift enable
``scan_mode``        in    1           west     test mode
``scan_in``          in    2 ROWS + 2  west     scan chain inputs
``scan_out``         out   2 ROWS + 2  west     scan chain outputs
===================  ====  ==========  =======  ===============================================

``hit_return_out`` is ``hit_return_in`` delayed by exactly ``ROWS`` clock
cycles, bit for bit. It has no reset, so it is unknown until ``ROWS`` cycles
of known input have passed, and a reset does not clear it.

In functional mode ``scan_en`` and ``scan_mode`` are held at 0. In shift mode
both are 1 and the clock runs at 100 MHz. Chain ``2r`` and ``2r+1`` run
through tile row ``r``, and chains ``2 ROWS`` and ``2 ROWS + 1`` through the
top. Shift mode leaves every register undefined and can write any SRAM word,
so a reset must come before functional traffic, and the height-range tables
must be filled again.

Request link
------------

A request is either a pair (a ray and a base triangle, three beats) or a
configuration packet (one beat). Bits 1:0 of every beat hold its beat number.
The payload of a pair is the 762-bit vector formed from bits 255:2 of the
three beats, beat 0 lowest: payload bit ``254 k + i`` is bit ``i + 2`` of
beat ``k``. Its fields are:

=======  =====  ===========  ======================================================
offset   width  field        meaning
=======  =====  ===========  ======================================================
0        2      kind         0 pair, 1 configuration, 2 and 3 reserved
2        16     tag          returned in every result record of the pair
18       3      level        subdivision level, 1 to 4
21       4      row mask     rows whose SRAM holds the pair's height table
25       8      base         first word of the height table
33       2      kx           source axis of ray-space x (0, 1, 2)
35       2      ky           source axis of ray-space y
37       2      kz           source axis of ray-space z
39       25     reserved     ignored
64       96     O            ray origin x, y, z (FP32 each)
160      96     S            shear constants Sx, Sy, Sz (FP32 each)
256      32     tmin         FP32
288      32     tmax         FP32
320      96     V0           vertex 0 x, y, z (FP32 each)
416      96     V1           vertex 1
512      96     V2           vertex 2
608      48     D0           direction at vertex 0 x, y, z (FP16 each)
656      48     D1           direction at vertex 1
704      48     D2           direction at vertex 2
752      10     reserved     ignored
=======  =====  ===========  ======================================================

A vector field holds x at its offset, then y, then z. A beat with number 0
and kind 1 is a whole configuration packet. Beats with number 0 and kind 2 or
3 are taken and ignored.

Every row that the row mask names must hold the same table at ``base``.
The pair is walked on one of those rows, chosen by slot availability, so a
mask that names rows with different tables gives results that depend on
timing. Pairs take their slots in the order of the link. A pair that waits
for a slot therefore holds back the pairs behind it, including those for
other rows.

Framing
~~~~~~~

The receiver expects a beat number, 0 after reset. A beat whose number is the
expected one is taken into the pair being assembled. A beat with number 0
always starts a new request, and a pair that was being assembled is then
dropped with no record. Any other beat whose number is not the expected one,
and every beat with number 3, is dropped, and the receiver then waits for a
beat with number 0. So a pair that a reset cut is dropped whole, and framing
never slips. Every beat is taken at the same rate, whether it is used or
dropped.

Configuration
~~~~~~~~~~~~~

==========  =====  ============  =======  =========================================
offset      width  field         reset    meaning
==========  =====  ============  =======  =========================================
2           4      row_enable    1111     rows that may take new pairs
6           248    reserved               ignored
==========  =====  ============  =======  =========================================

The offsets are payload offsets, so ``row_enable`` is bits 7:4 of the
beat. A configuration packet changes the register in the cycle after it is taken.
It applies to every pair whose beat 0 is taken after it, and never to a pair
taken before it, so its effect follows the order of the link. Each pair's
row mask is reduced to ``row mask & row_enable`` as its beat 0 is taken.

Invalid pairs
~~~~~~~~~~~~~

A pair is invalid when any of these holds. It then gets no slot, reads no
SRAM and produces one record, an end of walk with kind 3 (rejected).

- a component of ``O``, ``V0``, ``V1``, ``V2``, ``D0``, ``D1`` or ``D2`` is
  infinite or NaN
- ``Sx`` or ``Sy`` is infinite, NaN or of magnitude above 1
- ``Sz`` is zero, denormal, infinite or NaN
- ``tmin`` is NaN or plus infinity, or ``tmax`` is NaN or minus infinity
- the level is 0 or above 4
- ``kx``, ``ky``, ``kz`` are not 0, 1 and 2 in some order
- the table runs past word 255 (``base + 2(4^L - 1)/3 > 256``)
- the row mask, after ``row_enable`` and with rows that do not exist
  removed, is zero

Denormal inputs are read as zero and are not an error. An ``hmin`` above
``hmax`` is not an error either: the prism is built from the two heights as
given. A ``tmin`` above ``tmax`` is legal. The test then rejects a child
only where one of its conditions holds, so some children of such a pair may
survive although no point can lie in the empty interval.

Fill link
---------

=======  =====  ========  ===============================================
bits     width  field     meaning
=======  =====  ========  ===============================================
63:0     64     word      height-range word
71:64    8      address   word address in each named SRAM
75:72    4      row mask  rows whose SRAM is written
127:76   52     reserved  ignored
=======  =====  ========  ===============================================

A taken fill beat writes its word into every named row that exists, in order
with other fill beats. A taken beat first waits one cycle in the fill input
register and then moves into the fill register, where it waits until it may
be written. ``fill_ready`` is low in reset and while the input register holds
a beat that cannot move on, which happens only while the fill register holds
a beat that may not yet be written. The link therefore still takes one beat
a cycle while no beat waits. A beat may not be written
while its address lies inside the table of a pair on one of the named rows
that has been taken (its beat 2 taken) and whose walk has not ended: a pair
counts from the cycle its last beat is taken, while it waits in the request
queue and the shear unit, and until its end-of-walk record is queued. A pair
that has no slot yet counts on every row of its row mask. So a table is never
changed under a walk that reads it, and a fill that follows a pair on the
link into that pair's table waits until the pair is done. A fill that
targets no busy table is written at full rate while other rows work, and
takes the SRAM cycle only from the named rows' dispatchers.

A fill and a pair that meet on one table have this outcome. A pair whose
beat 2 is taken at or before the clock edge at which the fill beat is taken
is walked with the old word, and the fill waits for it. While a fill beat
waits in this way, ``req_ready`` is low, so a pair taken after the fill beat
always sees the new word. ``req_ready`` is also low in a cycle in which a fill
beat waits in the fill input register, the next request beat of the pair
being assembled would be its beat 2, and the pair's row mask shares a row
with the fill beat, because the fill beat has not been checked yet. Beats 0
and 1 and pairs on other rows are taken as before. The order between a fill
beat and a pair that touch different words or different rows is free,
because neither can see the other. Whether an invalid pair holds back a fill
beat into its table is free as well, because an invalid pair reads no SRAM.

Result link
-----------

A result beat carries two 32-bit records, record 0 in bits 31:0 and record 1
in bits 63:32, and record 0 comes before record 1. A beat may carry one
record, in record 0, and record 1 is then all zero. ``res_valid`` and
``res_data`` are register outputs and do not depend on ``res_ready`` in the
same cycle.

=======  =====  ========  ================================================
bits     width  field     meaning
=======  =====  ========  ================================================
31:30    2      kind      0 none, 1 leaves, 2 end of walk, 3 end, rejected
29:14    16     tag       the pair's tag
13:12    2      level     level of the parent node of the leaves
11:6     6      path      path of that parent node
5:2      4      mask      surviving leaves, bit c for child c
1:0      2      reserved  0
=======  =====  ========  ================================================

A leaves record lists the surviving leaves of one parent node, and is sent
only when at least one leaf survives. An end record (kind 2 or 3) has level,
path and mask 0. Every pair that is taken whole produces exactly one end
record, after all of its leaves records. The leaves records of one pair come
in no fixed order, and the records of different pairs interleave freely.
``res_valid`` is low in reset. A stalled ``res_ready`` stops new dispatch
but never the tile array, so no record is ever lost.

Job counter
-----------

``job_count`` counts the jobs that enter the tile array: the beats on column
0's ``operand_in`` of any row that are valid and of kind 0 (job), which is
cycle ``T`` of the specification's job timing. It is the output of a
register, so a beat in cycle ``T`` is counted in the value that
``job_count`` shows from the rising edge that ends cycle ``T``. It counts
modulo 2^16 and has no other input than the beats. While the internal reset
is active it is 0, so it is 0 at most five cycles after ``rst_n`` falls, and
it counts from the first cycle after the reset.

Every job of a walk enters the array exactly once, one job for each node that
the walk expands. So once every pair taken whole since the reset has ended,
``job_count`` is the sum of the jobs of their walks, modulo 2^16, and pairs
that are rejected or dropped add nothing.

A job is one test in each of its row's ``COLS`` tiles, and a row dispatches
at most one job every two cycles. Over a window of ``W`` cycles (``W`` even)
the number of tests per tile per 1000 cycles is therefore

    floor(1000 * (job_count at the end - job_count at the start, modulo 2^16) / (ROWS * W))

which is at most 500, for a window of at most 43,690 cycles with three rows
(the count grows by at most ``ROWS * W / 2``). The block has no other use
for the count: it is an output for throughput measurement, as a performance
counter that the chip may read or leave open.

Reset
-----

``rst_n`` is asynchronous at the pin and is synchronized inside. A reset must
stay low for at least 16 cycles of ``clk`` with the clock running. It clears
every slot, the stack pointers, the request and result queues, the fill
register, the configuration register (to its reset value) and the valid bits
of every tile pipeline. It does not clear the SRAMs, the tile contexts or the
pass-through bus. While the internal reset is active, and until the first
cycle in which a port may take a beat, ``req_ready``, ``fill_ready`` and
``res_valid`` are low. They fall at most five cycles after ``rst_n`` falls,
because the reset passes the synchronizer and one register stage first.
Records can still leave until ``res_valid`` falls. Other records of pairs
that were in the block are lost, and pairs cut by the reset produce no end
record. After the reset, ``req_ready`` stays low until the second rising
edge of ``clk`` that samples ``rst_n`` high, and ``fill_ready`` until the
third. ``scan_mode`` high forces the internal reset inactive.

Height-range tables must be filled again only if they were being written
when the reset came: a fill beat that was taken before the reset may or may
not have been written.
