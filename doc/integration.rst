Holdenite-SCU integration notes
===============================

Holdenite-SCU is the displaced micro-mesh shell culler of the ray-tracing
unit. It is handed to chip integration as one hard macro, ``holdenite_scu``,
517.056 x 353.472 um on ASAP7, clocked at 1.0 GHz by a single clock. Inside
it, twelve copies of one hardened tile, ``scu_tile``, sit in three rows of
four east of a column of logic and SRAMs on the west edge. The chip sees the
request, fill and result links and the scan ports on the west edge, and the
512-bit ``hit_return`` bus, which crosses the block from north to south.

The views below are those of release 1.2, built by run ``make-signoff-8``:
one ``make signoff`` from a clean checkout of commit ``9c69cbd`` on the
layout of run ``order-1`` with the top's hold ECO of run ``hold-eco-6``
(RTL of commit ``0f12fb0``), which gives SIGNOFF PASS for the tile (27
groups) and for the block (29 groups) and passes every own step of the
target, flat timing at SS and FF included. The tile's layout is that of run ``tile-r11``,
rebuilt from an empty build folder in run ``order-1`` with the same
figures. Every figure below names the run that made it; where a figure is
of an earlier layout and was not measured again, the text says so. The
items that are still open are listed at the end. Port formats and ordering
rules are in the interface document, and the function is in the
specification.

Throughput
----------

A row takes at most one job every two cycles, and a job tests four
children, one in each tile of the row, so a tile tests at most 500
subtriangles per 1000 cycles. The RTL of commit ``0f12fb0`` keeps every
row's bus full on these workloads of ``make throughput``, with a request beat
offered in every cycle and ``res_ready`` high (runs ``sustained-2`` and
``throughput-5``):

=====================================================  ============================
workload                                               tests per tile per 1000
                                                       cycles
=====================================================  ============================
the bench's ``workload`` mix of level-4 pairs          500
leaf-heavy level-3 walks (``leafheavy``)               500
level-4 pairs of 85 jobs on all three rows, every      500 (7,500 of 7,500 jobs)
leaf culled or every leaf kept
the same pairs on each row alone                       500 (1,000 of 1,000 jobs)
the same pairs with four rows, on all rows and on      500
each row alone
=====================================================  ============================

The views described below hold this RTL. The views of release 1.1 (run
``make-signoff-6``) hold the RTL before that commit, whose rows served
their slots round-robin; its level-4 pairs of 85 jobs reached 499 on all
three rows and on row 2 alone (run ``sustained-1``).

Hand-off views
--------------

``make handoff`` builds the views of both levels from their final databases
into ``build/scu_tile/views`` and ``build/holdenite_scu/views``, and writes a
manifest of them (level, file, size and SHA-256) to
``build/handoff/manifest.txt``. It fails if any view is missing or empty.
The tile's views are needed only to rebuild or re-time the block, since the
block's own views already contain it.

==========================  ==============================================================
file                        contents
==========================  ==============================================================
``LEVEL.gds``               layout with the kit's cells merged in, and at the top the tile
``LEVEL.lef``               abstract: outline, pins, supply pins, obstructions
``LEVEL_SS.lib`` (TT, FF)   timing model of the functional mode, one corner a file
``LEVEL.v``                 netlist without supply pins
``LEVEL.supply.v``          the same netlist with ``VDD`` and ``VSS`` on every cell
``LEVEL_SS.spef`` (TT, FF)  extracted parasitics
``LEVEL.func.sdc``          functional constraints, 1.0 GHz
``LEVEL.shift.sdc``         scan shift constraints, 100 MHz
``LEVEL.pins``              the level's pin-order file (see "Pin-order file")
==========================  ==============================================================

The corners are SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C).
ASAP7 has one set of extraction rules, so the three SPEF files carry the same
values. Both netlists leave out the fillers and tap cells. Each timing model
is written by its own run of the timer with only its corner loaded, and
without the port driver that the constraints otherwise put on every input,
because the timer would count that driver into every arc.

In the block's sign-off of run ``make-signoff-8`` the block's netlist is
proved equal to its synthesized netlist at all 595 compared outputs and all
10,644 registers, with ``scan_en`` and ``scan_mode`` at 0 (the eight scan
outputs are not compared). The comparison with the RTL leaves 2 of its
37,853 compare points (``pend_rows[3]`` and ``pend_rows[7]``) to 20,000
random cycles rather than to a proof.

Two more targets check the hand-off. ``make handoff-check`` reads each
level's LEF and Liberty (and only the port list of its netlist) as an
integrator would, times every port against the level's budgets and compares
the result with the port paths of the level's own final reports.
``make array-report`` lists, on the routed top, the width of every channel
between tiles, the offset of every pair of facing pins and the latency of
every ``hit_return`` bit.

``make handoff`` wrote the 26 views in the build folder of run
``make-signoff-8``, and ``make handoff-check`` and ``make array-report`` ran
there on them (run ``handoff-5``). The manifest with each file's size and
SHA-256 is kept with the run records as ``runs/handoff-manifest-6.txt``.
``make handoff-check`` fails on the block's views at TT and FF and on the
tile's at FF, because the timing models leave out the OCV derate (see
"Timing models"). Nothing was checked on the SRAMs' own views, and no
timing model of the shift mode was written.

Outline and layers
------------------

The outlines and layers below are read from the abstracts of run
``make-signoff-5``, which equal those of run ``make-signoff-8`` by SHA-256
(runs ``handoff-4`` and ``handoff-5``).

=================  ===================  ===============================  =========================
level              outline (um)         obstructed in the abstract       supply pins
=================  ===================  ===============================  =========================
``holdenite_scu``  517.056 x 353.472    M1 to M9 over the whole outline  M9 straps, full height
``scu_tile``       109.824 x 109.824    M1 to M6, except a window of     M6 straps, full width
                                        M6 around the centre pins
=================  ===================  ===============================  =========================

No metal layer above the block is free. The top routes its signals up to M7,
and M8 and M9 carry its power mesh, 2 um straps 1 um apart, so the chip can
neither route across the block nor drop a strap of its own onto it. The chip
connects to the block's supplies from above, through V9 onto the M9 straps
(see "Power"). Besides the M9 straps, the block's abstract lists the ends
of the M1 and M2 rails and of the M8 straps at the west edge as supply pin
shapes, 0.018 to 0.04 um wide. Inside the block the tile leaves M7 and
above to the top.

Pins
----

Every signal pin reaches 0.192 um into the outline from its edge. The pins
on the west edge sit on M6, four tracks (0.256 um) apart. The north and south
pins sit on M5, each directly above or below the tile pin that it faces, so
they follow the tile's own pin pitch. The places below are read from the
block's abstract of run ``make-signoff-5`` (equal to that of run
``make-signoff-8``).

==============================================  =====  =====  =====  ======================================
ports                                           edge   layer  count  place (um)
==============================================  =====  =====  =====  ======================================
``clk``, ``rst_n``, ``scan_en``, ``scan_mode``  west   M6     4      y 346.256 down to 345.488, beside the
                                                                     clock strip
``req_valid``, ``req_ready``, ``req_data``      west   M6     258    y 233.744 down to 167.952
``fill_valid``, ``fill_ready``, ``fill_data``   west   M6     130    y 167.696 down to 134.672
``res_valid``, ``res_ready``, ``res_data``      west   M6     66     y 134.416 down to 117.776
``job_count``                                   west   M6     16     y 117.520 down to 113.680
``scan_in``, ``scan_out``                       west   M6     16     y 113.424 down to 109.584
``hit_return_in``                               north  M5     512    x 71.772 to 513.612
``hit_return_out``                              south  M5     512    x 71.772 to 513.612
==============================================  =====  =====  =====  ======================================

On the west edge a bus runs from bit 0 in the north to its highest bit in the
south, and the groups follow each other in the order of the table, so
``clk`` is the northernmost pin. ``hit_return_in[128c + i]`` lies exactly
above ``hit_in[i]`` of the tile in row 0 and column ``c``, and
``hit_return_out[128c + i]`` exactly below ``hit_out[i]`` of the tile in the
last row, so bit 0 is the westernmost pin and bit 511 the easternmost on both
edges.

Pin-order file
--------------

The pin placement of both levels is written down in the project's own
pin-order files, ``flow/pins/holdenite_scu.pins`` and
``flow/pins/scu_tile.pins``, which the pin scripts read. Blank lines are
ignored. In the tile's file a ``#`` starts a comment anywhere on a line,
while the top's pin script takes as comments only the lines that begin
with ``#``.

Top
~~~

Each line of the top's file is one group: the edge, the layer, the place
and then the ports. A bus name stands for all of its bits in ascending order.
A west group runs from north to south with its pins four tracks apart, and
is centred on its place, where ``north`` is the clock strip and ``middle``
the middle of the tile array. A north or south group names a tile pin as
its place, and bit ``128c + i`` of the group lands on the x of pin ``i`` of
that tile in column ``c``, on the row next to the edge. Every signal port
must appear exactly once, or the pin stage stops.

=====  =====  ===========  ============================================================
edge   layer  place        ports, in order
=====  =====  ===========  ============================================================
west   M6     ``north``    ``clk rst_n scan_en scan_mode``
west   M6     ``middle``   ``req_valid req_ready req_data fill_valid fill_ready fill_data
                           res_valid res_ready res_data job_count scan_in scan_out``
north  M5     ``hit_in``   ``hit_return_in``
south  M5     ``hit_out``  ``hit_return_out``
=====  =====  ===========  ============================================================

Tile
~~~~

Each edge line of the tile's file gives the edge, its layers and the ports
in order. The layers are taken in turn, pin by pin, so a line with ``M4 M6``
puts the first pin on M4, the second on M6 and so on. On the west and east
edges the ports run from south to north, and on the north and south edges
from west to east. A range such as ``operand_in[0:247]`` names its bits in
that order. The pins of an edge are spread evenly over the core's span and
each is snapped to a free track of its layer. The ``centre`` line places its
pins inside the outline, in a row on one M6 track in the middle of the tile,
1.92 um apart, where the top's M7 drops reach them.

======  =======  ==============================================================================
edge    layers   ports, in order
======  =======  ==============================================================================
west    M4 M6    ``operand_in[0:247] verdict_out[0:4] scan_east_in[0:1] scan_west_out[0:1]``
east    M4 M6    ``operand_out[0:247] verdict_in[0:4] scan_east_out[0:1] scan_west_in[0:1]``
north   M5       ``hit_in[0:127]``
south   M5       ``hit_out[0:127]``
centre  M6       ``clk rst_n scan_en scan_mode``
======  =======  ==============================================================================

A ``face A B`` line names two ports whose bits face each other on opposite
edges. Bit ``i`` of ``A`` must have the same coordinate along the edge as
bit ``i`` of ``B``, and the pin stage stops if a pair does not face. The
tile file has five of them, ``operand_in``/``operand_out``,
``verdict_out``/``verdict_in``, ``scan_east_in``/``scan_east_out``,
``scan_west_out``/``scan_west_in`` and ``hit_in``/``hit_out``. The pin stage
checks the coordinate only. Partners also share a layer because both edges
of a pair take their layers in the same turn, and ``make array-report``
checks the layer on the routed top. Since the west and east edges carry the
same order and the straps run the full width and height, both edges see the
same free tracks, and partners land on one track.

This is the facing-pin rule between tiles. Every tile is placed R0 with its
origin on a 0.192 um grid, the least common multiple of the M4, M5 and M6
pitches, and the channels are 1.920 um wide. A tile pin on one of its own
tracks is then on a track of the top, and the east pin of one tile and the
west pin of its neighbour share that track across the channel, as do a
``hit_out`` pin and the ``hit_in`` pin below it. On the routed top of run
``order-1`` with the hold ECO (``make array-report``, run ``handoff-5``) all 17 channels are 1.920 um
wide and all 4,361 facing pin pairs have an offset of 0.000 um and no layer
mismatch, the top's ``hit_return`` pins to the tiles included.

Clock
-----

``clk`` enters on M6 at the north end of the west edge. Inside the block it
runs along the clock strip to two feeds for each tile column, one for row 0
and one for rows 1 and 2, which drop on M7 onto the tiles' central ``clk``
pins, and to a tap that feeds the top's register tree in the column, with a
repeater halfway along the wire into the tap and one halfway along the wire
out of it. The
strip's long runs are routed on M4 rather than on M6, as record
``feed-route-1`` shows, and row 0's pins come late (see "Open items"). The
figures below are those of the routed top of run ``order-1`` with the hold
ECO, which left the clock tree as it was, read by the final clock reports
in run ``make-signoff-8`` (one timer run per corner on
the extracted SPEF). They count from the edge at the ``clk`` pin and include
the buffer that the constraints put on every input.

============================================  ================  ================  ================
run ``make-signoff-8``                        SS                TT                FF
============================================  ================  ================  ================
top's registers, mean of latest (ps)          720.2             577.8             496.6
top's registers, range of latest (ps)         701.8 to 762.4    563.8 to 627.1    482.5 to 550.9
tile ``clk`` pins (ps)                        428.0 to 502.4    356.0 to 428.2    315.9 to 387.7
tiles' registers, mean of latest (ps)         725.6             581.7             500.1
top's registers, mean of midpoints (ps)       674.5             542.1             466.7
tiles' registers, mean of midpoints (ps)      675.8             542.7             467.2
============================================  ================  ================  ================

The insertion delay that the chip's clock tree should balance the block's
``clk`` pin to is the first row: 720.2 ps at SS, 577.8 ps at TT and
496.6 ps at FF to the mean of the top's 10,644 register clock pins, or
725.6, 581.7 and 500.1 ps to the mean of the tiles' registers. The tiles'
registers are the pins' arrival plus the tile's own register insertion at
each pin's slew. A midpoint is the mean of a register's earliest and latest
arrival, the measure of the input delay's reference.

The port budgets below count from the clock of the block's own register
nearest the mean of the top's register midpoints (``at_mean_arrival``, which
the constraints take from the sign-off command's SDC procedures). The timer
reads that register's clock late for setup and early for hold. The chip's
registers that talk to the block should therefore be clocked this much after
the edge at the block's ``clk`` pin, or the difference comes off the budget.
The final reports do not name the register, and no input path among their
reported paths shows its arrival, so ``make handoff-check`` takes the mean
register insertion delay in its place (720.2 ps at SS, 577.8 ps at TT,
496.6 ps at FF, run ``handoff-5``). The timing models leave out the
``BUFx4_ASAP7_75t_R`` that the constraints put on ``clk``. The clock tree
figures in the timing model's ``clk`` pin are not the register mean and
should not be used to balance the chip's tree.

In flat timing the budgets count from the mean of every register of the
block, tiles included, where the top's own timing counts from the top's
registers. The project's flat timing check reads the difference as +0.2 ps
at SS and -0.3 ps at FF (every register 674.7 and 466.4 ps, the top's
674.5 and 466.7 ps), within its limit of 5 ps (run ``make-signoff-8``).

The skew limit across the hierarchy is 100 ps. In run ``make-signoff-8`` the
skew across the hierarchy is 50.0 ps at SS and 59.2 ps at FF in both modes
(flat timing check), and the sign-off's port skew, the farthest port
register of the top from the port registers' mean, is 32.5 ps at SS,
26.8 ps at TT and 35.5 ps at FF against its limit of 50 ps. The tile pins
lie within 74.4 ps at SS, 72.2 ps at TT and 71.8 ps at FF, over the 20 ps
budget between tile pins (see "Open items").

Port budgets
------------

All budgets count from the reference clock above. An input delay is the
time after the reference edge at which the data reach the pin, and an output
delay is the time that the receiver needs before the next reference edge.
Each input is driven by a ``BUFx4_ASAP7_75t_R`` and each output loads 5 fF.
Uncertainty is 30 ps for setup and 8 ps for hold, and OCV is 5% on cells and
wires (10% on the SRAMs' arcs).

=======================  ===================================  ====================  ====================
interface                ports                                ``func``, 1 ns        ``shift``, 10 ns
=======================  ===================================  ====================  ====================
request link             ``req_valid``, ``req_data`` in       400 ps max, 0 min     4000 ps max, 0 min
                         ``req_ready`` out                    400 ps max, 0 min     4000 ps max, 0 min
fill link                ``fill_valid``, ``fill_data`` in     400 ps max, 0 min     4000 ps max, 0 min
                         ``fill_ready`` out                   400 ps max, 0 min     4000 ps max, 0 min
result link              ``res_ready`` in                     400 ps max, 0 min     4000 ps max, 0 min
                         ``res_valid``, ``res_data`` out      400 ps max, 0 min     4000 ps max, 0 min
job counter              ``job_count`` out                    400 ps max, 0 min     4000 ps max, 0 min
scan                     ``scan_in`` in                       400 ps max, 0 min     4000 ps max, 0 min
                         ``scan_out`` out                     400 ps max, 0 min     4000 ps max, 0 min
pass-through bus         ``hit_return_in`` in                 500 ps max, 0 min     4000 ps max, 0 min
                         ``hit_return_out`` out               450 ps max, 0 min     4000 ps max, 0 min
reset                    ``rst_n`` in                         500 ps to the first   500 ps to the first
                                                              synchronizer stage    synchronizer stage
test controls            ``scan_en``, ``scan_mode`` in        held at 0             held at 1, 4000 ps max
=======================  ===================================  ====================  ====================

``rst_n`` is asynchronous. Its delay to the synchronizer's first stage is
bounded without clock latency, to keep that flop near the pin, and it has no
hold check. In the functional mode the scan hops through the tiles have no
setup check, because ``scan_en`` at 0 deselects every scan input. In run
``make-signoff-8`` the block's sign-off reads +5.18 ps of setup slack at SS
in the functional mode and +5.01 ps of hold slack at FF in both modes, and
the bound on ``rst_n`` leaves 392.7 ps at SS in the final reports (run
``handoff-5``). Flat timing of both netlists (the project's own check, run
``make-signoff-8``) reads +5.2 ps of setup at SS and +2.7 ps of hold at FF,
the latter inside tile (2, 3); into tile (0, 0)'s ``hit_in`` bits from the
``hit_return_in`` ports it reads +4.2 ps of hold at FF in the functional
mode and +15.1 ps in shift mode.

The slack at the ports in the block's own final timing of run
``make-signoff-5``, functional mode (inputs from the final timing reports,
outputs from the sign-off ``top_full5``), in ps, on that earlier layout;
these were not measured again on the layout of run ``order-1`` or after its hold ECO, where the
block's worst slack at SS and FF is nearer zero (above):

============  ==============================  ==============================  ==============================
check         SS                              TT                              FF
============  ==============================  ==============================  ==============================
input setup   not among the reported paths    167.9 (``req_valid``)           255.8 (``req_valid``)
input hold    27.2 (``req_data[7]``)          20.1 (``req_data[7]``)          not among the reported paths
output setup  41.9 (``req_ready``)            198.5 (``req_ready``)           286.8 (``req_ready``)
output hold   89.4 (``hit_return_out[46]``)   58.1 (``hit_return_out[323]``)  40.9 (``hit_return_out[323]``)
============  ==============================  ==============================  ==============================

Timing models
~~~~~~~~~~~~~

The Liberty files model the functional mode only. For the shift mode, and
for sign-off of the boundary, the chip should time the block flat from its
netlist, SPEF and shift constraints, as the project's own flat timing check
does. Some ports of the block carry no arc, for reasons of the design. In the
tile's models only ``scan_en`` and ``scan_mode`` have none.

==============================================  ================================================
ports                                           arcs in the models
==============================================  ================================================
``scan_en``, ``scan_mode``                      none, both held at 0 by case analysis
``fill_data[127:75]``                           none, reserved bits and row 3's mask bit, which
                                                drive nothing with three rows
``res_data[1:0]``, ``res_data[33:32]``          none, reserved bits of each record, tied to 0
``scan_in[5:0]``                                hold only, as the tile scan hops have no setup
                                                check in the functional mode
``rst_n``                                       setup only, counted from the ``clk`` pin
``VDD``, ``VSS``                                ordinary input pins, not supply pins
==============================================  ================================================

The arc of ``rst_n`` counts from the ``clk`` pin, while the block bounds the
pin-to-flop delay without clock latency, so it reads 469.9 to 673.5 ps more
slack than the block's own run (FF and SS, run ``handoff-5``). The chip
should treat ``rst_n`` as an asynchronous input.

``write_timing_model`` ignores the OCV derates that the block's constraints
set (``set_timing_derate``, 5% on cells and wires), so the models are written
from the nominal delays. A chip's timing run that derates cells by 5%
derates the models' clock-to-output arcs, which is right, but not the
internal paths behind a setup or hold arc. Against the block's own run the block's models therefore
read more slack at inputs. ``make handoff-check`` on the views of run
``make-signoff-8`` (run ``handoff-5``) compares the ports whose paths are
among the final reports' paths, and fails on each difference over its
tolerance of 5 ps:

======  ==========================================================  ===========================================
corner  setup, model less own run                                   hold, model less own run
======  ==========================================================  ===========================================
SS      only ``rst_n`` compared (see above)                         no input hold path compared
TT      +40.4 ps (``res_ready``, 213.4 against 173.0)               no input hold path compared
FF      +34.6 ps (``res_ready``, 278.1 against 243.5)               no input hold path compared
======  ==========================================================  ===========================================

The difference is the derate. On the final database of run
``make-signoff-5``, timed in OpenSTA at FF with and without the derate,
``res_ready`` read 259.0 ps of setup slack in the block's own run and
317.3 ps without the derate; less the 23.8 ps that the derate adds to the
latency of the external register's reference, that is 293.5 ps, against
that run's model's 293.4 ps. On the views of run ``make-signoff-5`` the
check also compared input hold and read the models up to 40.8 ps better
(``req_data[7]`` at SS, 68.0 against 27.2 ps); on the layout of run
``order-1``, with and without the hold ECO, no input hold path is among
the reported paths, so that figure was not measured again.

Until the models carry the derate, a chip that times the block on these
models must add that margin at the block's inputs (up to 40.4 ps for setup
and, on the earlier layout, 40.8 ps for hold), or derate the models' setup
and hold checks to match, or time the boundary flat. The block's outputs
were not compared, since no output path is among the reported paths of its
own run. The same omission, with the ideal clock edge that the models
assume at a ``clk`` pin, is why the project's flat timing read hold into
tile (0, 0) 21.6 ps worse than the top read it from the tile's model before
the hold ECO (record ``order-1``, section "Hold into tile (0, 0)"); the
ECO adds that gap to each tile clock pin's uncertainty (record
``hold-eco-4``).

The tile's models agree with the tile's own run within 6.2 ps at the
outputs (the largest difference is at ``operand_out[66]`` at SS, where the
model reads -5.8 ps of setup slack and the own run +0.4 ps). At its inputs
the tile's FF model reads up to 14.6 ps more hold slack than its own run
(``hit_in[5]``, 21.0 against 6.4 ps), and the tile's FF check fails on that
(run ``handoff-5``; the tile's layout, and these figures, are those of run
``make-signoff-5`` as well).

Reset
-----

``rst_n`` is active low and asynchronous at the pin. The top samples it in
the two flops of its synchronizer, ``u_reset_sync``, as data, because the
scan flops of the kit have no asynchronous reset. The synchronized reset is
registered once more in the clock strip (``tile_rst_n_reg``) and once in
every tile. So a reset needs the clock running, and it must stay low for at
least 16 cycles of ``clk``, which covers the synchronizer, the distribution
registers and the flush of every tile pipeline. ``req_ready``, ``fill_ready``
and ``res_valid`` fall at most five cycles after ``rst_n`` falls and stay low
until the first cycle in which a port may take a beat. ``scan_mode`` at 1
forces the internal reset inactive. What a reset clears and what it leaves
is given in the interface document, "Reset".

Scan
----

The block has full scan with eight chains. In the shift mode ``scan_en`` and
``scan_mode`` are both 1 and ``clk`` runs at 100 MHz. Neither control is
registered anywhere in the block, because a register on a chain would drive
them from shifted data. In the functional mode both are held at 0. The
chains of the final netlists of run ``make-signoff-8`` shift as listed
(``make scan-block``, 8 of 8 chains):

=======  ==============  ===================================================  ======  =============
chain    ports           path                                                 flops   inversion
=======  ==============  ===================================================  ======  =============
0, 1     ``scan_in[0]``  row 0, east through the four tiles on one segment    16,500  non-inverting
         ``scan_in[1]``  and back west on the other
2, 3     ``scan_in[2]``  row 1, likewise                                      16,500  non-inverting
         ``scan_in[3]``
4, 5     ``scan_in[4]``  row 2, likewise                                      16,500  non-inverting
         ``scan_in[5]``
6, 7     ``scan_in[6]``  the top's own registers                              5,322   non-inverting
         ``scan_in[7]``
=======  ==============  ===================================================  ======  =============

Chain ``k`` leaves on ``scan_out[k]``. In a tile the eastbound segments have
2,062 flops and do not invert, and the westbound ones have 2,063 and invert
(``make scan-tile``, 4 of 4 chains, in run ``make-signoff-8``). No chain ends on the
synchronizer's first stage.

Power
-----

The block has one supply, ``VDD``, and one ground, ``VSS``, both on the M9
straps of its mesh. The drop analysis feeds them from bumps on M9, each
rail's bumps 50.4 um apart across and 50 um apart up, the two rails' bumps
22 um apart (``VDD`` columns from x = 5.2 um, ``VSS`` from x = 27.2 um, rows
from y = 25 um). Each bump is taken as a 20 um pad that lands on every M9
strap of its rail beneath it. The chip should place its bumps on that
pattern, or the block's drop must be analysed again.

The static drop limit of 3% per rail is shared between the levels, 1.0%
inside the tile and 2.0% in the top, and each SRAM counts 3 mW. Both
levels' sign-offs analyse the drop at SS, so the shares are of its 0.63 V
(6.3 mV and 12.6 mV). The SRAMs' power is taken only from that figure and
their Liberty, so the drop is an estimate. The chip's own drop to the bumps
comes on top of these figures.

The figures below are at SS, on the layout of run ``order-1`` with the hold
ECO. Together the two levels drop 2.28% of 0.63 V. The sign-offs of run
``make-signoff-8`` read the same figures as the runs named in the table.

==========  ======  =================================  ===================================
level       limit   ``VDD``                            ``VSS``
==========  ======  =================================  ===================================
tile, SS    1.0%    0.52%, 3.25 mV (``tile_ss``)       0.57%, 3.61 mV (``tile_ss``)
top, SS     2.0%    1.70%, 10.7 mV (``top_ir_ss``)     1.71%, 10.8 mV (``top_ir_ss``)
==========  ======  =================================  ===================================

The block's power at SS on the sign-off's ``workload`` run is 304.4 mW,
287.4 mW of it the SRAMs' and the tiles' fixed figures.

Pass-through bus
----------------

``hit_return_out`` is ``hit_return_in`` delayed by exactly three clock
cycles, bit for bit, with one register in each tile row of the bit's column.
The registers have no reset and no clock gate, so the bus is unknown until
three cycles of known input have passed, and a reset does not clear it. The
top adds only wire, one input buffer per bit after the ``hit_return_in``
pins in the clock strip, one output buffer per bit in the band under the
last row, and on the bits into tile (0, 0) the 130 hold buffers of the hold
ECO.

=====  ================================================  ===============================
row    register of bit ``128c + i``                      input
=====  ================================================  ===============================
0      ``g_row[0].g_tile[c].u_tile/hit_out[i]_reg``      ``hit_return_in[128c + i]``
1      ``g_row[1].g_tile[c].u_tile/hit_out[i]_reg``      row 0's ``hit_out[i]``
2      ``g_row[2].g_tile[c].u_tile/hit_out[i]_reg``      row 1's ``hit_out[i]``
=====  ================================================  ===============================

On the final netlists of run ``make-signoff-8`` every one of the 512 bits
passes exactly these three registers (``make array-report``, one line a
bit), within the limit of five cycles and the same for every bit.

SRAMs
-----

The top holds five of the kit's example memories, placed against the west
edge and mirrored so that their pins face east.

===============================================  =======================  ===============================
instance                                         cell                     use
===============================================  =======================  ===============================
``g_row[r].u_hr_ram.u_macro``, r = 0..2          ``fakeram_256x64``       height ranges of tile row ``r``
``u_stack.g_macro[m].u_ram.u_macro``, m = 0, 1   ``fakeregfile_128x64``   traversal stack
===============================================  =======================  ===============================

They have a typical Liberty view only and no layout. Every timing figure
through them, at every corner, is therefore an estimate, and the constraints
give their arcs 10% of OCV instead of 5%. Their cells are empty in the GDS,
so the chip must supply their layouts, and DRC and LVS treat them as black
boxes whose pins are compared.

Physical verification
---------------------

ASAP7 has no sign-off decks. DRC runs the flow's KLayout deck and fails on
every rule that the kit's stock blocks do not break, while markers of the
rules that stock blocks break too are counted but not judged. A die larger
than 36 windows of 10 um is checked on 36 of them or a fifth, whichever is
more. LVS holds each cell's layout to its library's and traces the metal and
vias of the GDS to every pin, supplies included, for opens, shorts, ports
and untied wells. No device is extracted. The block's LVS traces the tiles
to their pins and does not check inside them, which the tile's own LVS
does.

=========  =====================================================  =====================================
level      DRC                                                    LVS
=========  =====================================================  =====================================
tile       0 judged markers on 36 of 121 windows, and 15,622      passes (``make-signoff-8``)
           markers of 13 rules that stock blocks break too
           (``make-signoff-8``)
top        0 judged markers on 375 of 1,872 windows, and 356,288  0 shorts, 0 of 85,666 nets open,
           markers of 19 rules that stock blocks break too        every one of the 1,516 ports labelled
           (``make-signoff-8``)                                   (``make-signoff-8``)
=========  =====================================================  =====================================

The detailed route of run ``order-1`` ended with 26 markers, all against a
temporary M6 keep-out over the clock strip that the flow takes out before
the final database, and the hold ECO's route ended with none. The
sign-off's routing group reads the final database and finds 0 violations,
0 shorts and 0 of 85,664 signal nets open (run ``make-signoff-8``).

Open items
----------

The block's sign-off passes with an empty list of open items in ``make
signoff`` on run ``make-signoff-8``. The items below are outside the
sign-off and come from the project's own checks, the clock reports, the
tile's final reports, the hand-off check, the kit and the run records.

=============================  ============================================================  =========================
item                           figure                                                        run
=============================  ============================================================  =========================
tile pins                      74.4 ps apart at SS, 72.2 ps at TT and 71.8 ps at FF,         ``make-signoff-8``,
                               against the 20 ps budget between tile pins. Tile (0, 0)       record ``feed-route-1``
                               is the latest, because row 0's strip feeds run on M4 at
                               20 to 28 ohm/um where the tree stage assumes M6 at 12.2
                               ohm/um; the hold ECO's buffers on the paths into it carry
                               the margin that flat timing needs there
skew inside the tile           43.4 ps at SS (38.3 ps at TT, 36.3 ps at FF) against its      ``make-signoff-5``
                               30 ps share. The tile's port registers lie within 20.8 ps     (tile's final reports),
                               of its mean (limit 50); the tile is unchanged since           ``tile_full_s5b``
OCV in the timing models       the models carry no OCV derate, and ``make handoff-check``    ``handoff-5``
                               fails on it: the block's models read up to 40.4 ps more
                               setup slack at inputs than the block's own run (40.8 ps
                               more hold slack on the views of run ``make-signoff-5``),
                               the tile's up to 14.6 ps more hold slack, against a
                               tolerance of 5 ps
SRAM views                     typical-only Liberty and no layout, so timing through the     kit
                               SRAMs, the power and the drop are estimates
=============================  ============================================================  =========================

The skew across the hierarchy is 59.2 ps at FF against 100 and the port
skew 35.5 ps at FF against 50, and flat timing passes at SS and FF in both
modes. The chip needs to allow for the timing models' missing derate as
described in "Timing models", and to supply the SRAMs' layouts.
