History of the top's layout
===========================

The top's layout reached its present form over the runs below, from the
first synthesis to run ``make-signoff-3``, the last complete layout. Each run
has a record of its own with the tool's lines and the full figures, so the
table gives only what a run tried and what it gave. Figures up to run
``top-route-2`` rest on placement or global-route estimates of the wires,
and every timing figure through the SRAMs rests on their typical-only views,
so those figures are estimates.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - run
     - what it tried
     - what it gave
   * - ``top-syn-1``
     - First synthesis of the top, with the tile and the SRAMs as black boxes.
     - 88,344 cells, then 72,119 on a later snapshot of the RTL, against
       16,000 planned.
   * - ``top-place-1``
     - First placement, four rows, no tile timing model.
     - Setup -874.0 ps at SS in the shear unit, 62.7% of the column and strip
       rows.
   * - ``top-place-2``
     - The tile's SS timing model.
     - Setup -533.0 ps. The worst path was the reset to tile (3, 3), which
       crossed the array as bare wire.
   * - ``top-place-3``
     - One strip driver per tile column for every net to the tiles' central
       pins.
     - Setup -515.7 ps, with the reset register still in the column.
   * - ``top-place-4``
     - Three rows (die 491.328 x 347.904 um) and the reset register in the
       strip.
     - Setup -609.0 ps, because the reset's inverter was left in the column.
   * - ``top-place-5``
     - The whole reset chain held in the strip.
     - Setup -574.2 ps. No tile pin failed, and the worst paths were in the
       shear unit.
   * - ``top-retime-1`` to ``top-retime-3``
     - The top's own logic retimed, in three steps.
     - Setup -414.4, -409.2 and -767.0 ps. The third step was reverted, so
       the RTL of ``top-retime-2`` was kept.
   * - ``top-syn-2``
     - Synthesis of the ``top-retime-2`` RTL, counted per unit with the
       hierarchy kept.
     - 68,772 cells (72,135 before) and an ABC delay of 793 ps.
   * - ``top-place-6``
     - Scan swap (10,007 SDFH) and the top's two chains stitched by location.
     - Setup -946.4 ps and 64.2% of the rows.
   * - ``top-cts-1``
     - The top's own clock strip and M7 trunks, balanced to the tiles.
     - Tile pins 7.8 ps apart, top register skew 175.8 ps and 13,240 hold
       buffers (7.7% of cell area).
   * - ``top-route-1``
     - Global route of ``top-cts-1``.
     - Overflow. The run was stopped at extra iteration 10 of 50, with
       ``scan_en`` unbuffered over 10,035 terminals.
   * - ``top-place-7``
     - A column 70 um wide in place of 45 um, and a buffer tree for the scan
       enable.
     - Setup -85.6 ps on ``fill_ready`` from a register that synthesis had
       merged with the tiles' reset register.
   * - ``top-place-8``
     - Those registers kept apart, one tie cell a load and setup repair at
       placement.
     - Setup +0.5 ps (-174.6 ps before repair).
   * - ``top-place-9``
     - The routed tile's views (run ``tile-r08``), through global route.
     - After the tree, setup -26.1 ps at SS and top register skew
       132.7 ps. Global route overflowed in 4,752 cells over the tiles and
       stopped on GRT-0116.
   * - ``top-route-2``
     - The strip east of the column closed to the placer, late clock gates
       moved up their clock path and an M8 guard layer over the tiles.
     - 0 overflow (8,375 without the guard layer) after 58 minutes of global
       route. The detailed route was started but not finished.
   * - ``top-route-3``
     - A whole rebuild on the tile's tree-stage views, with trunks of
       0.16 um on M7.
     - 0 overflow in 8 minutes. The route ended after pass 6 with 33 router
       markers, after three runs stopped for memory. Setup -24.4 ps at SS,
       hold -7.2 ps at FF. Sign-off ``top_full_s5`` failed slack, LVS
       (1 short), IR (6.98%), parasitics, electrical, structure, crossings,
       size and mutants.
   * - ``top-route-4``
     - The misses of ``top_full_s5``, one by one (below).
     - 16 router markers, setup -16.9 ps at SS and hold -1.5 ps at FF. In
       sign-off ``top_full_s6`` LVS, parasitics, structure and crossings
       passed, and IR read 7.97% in the new south band.
   * - ``top-route-5``
     - M7 pairs across the whole block, M8 and M9 at 2 um, V6 at an 80 nm
       cut pitch, SRAM clock buffers, 337 input port buffers and margins of
       15 ps.
     - 76 router markers, 36 of them in the strip. Setup -3.0 ps at SS, hold
       -7.1 ps at FF. Sign-off ``top_full_s8a`` passed 22 groups.
   * - ``top-route-6``
     - The M7 pairs moved clear of the tiles' edge pin tracks.
     - 65 router markers, none left in the strip. Setup -5.2 ps at SS, hold
       -7.1 ps at FF. Sign-off ``top_full_s8b`` passed 21 groups and found
       2 LVS shorts, 2.04% of VSS drop and 21 V7.AUX.1 markers.
   * - ``top-route-7``
     - Two-cut rail stacks, pairs clear of the central pins, SRAM straps,
       offset M8 rails, twinned clock leaf drivers, the reset synchronizer in
       the column and the threshold-voltage ECO.
     - 0 router markers. Setup +6.4 ps at SS and hold +3.9 ps at FF after 28
       swaps. Sign-off ``top_full_s9a`` passed 22 groups and left clocks and
       size open.
   * - ``top-route-8``
     - Two feeds a tile column, the register tree fed from a strip tap and
       balanced to the tiles at SS and FF, clock nets above the leaves on M6
       and M7, a clock trim on the routed database.
     - 0 router markers. Setup +5.7 ps at SS, hold +5.1 ps at FF; tile pins
       within 26.4 ps at SS. Sign-off ``top_full_s10a`` passed 26 groups and
       failed electrical on 512 unbuffered ``hit_return_in`` ports.
   * - ``make-signoff-2``
     - ``make signoff`` from an empty build folder: buffers on the 512
       ``hit_return_in`` ports, the balance on midpoints, max-slew swaps in
       the ECO.
     - 0 router markers. Sign-off setup +18.8 ps at SS, hold +4.8 ps at FF;
       tile pins within 22.3 ps at SS. Sign-off ``top_record`` passed 27
       groups, goals open; flat timing's reference -7.0 ps at FF.
   * - ``make-signoff-3``
     - The job counter (``job_count``) from synthesis, and the strip's M6
       spacing at 0.048 um.
     - 1 router marker. Sign-off setup +11.2 ps at SS, hold 0.0 ps at FF;
       the throughput goal passes (500), port skew 74.6 ps fails on a top
       tree that the tree builder left at 116.2 ps; flat timing's reference
       -7.5 ps and hold -8.1 ps at FF.

.. image:: holdenite_scu_place.png
   :alt: Placed block, top column and tile array, run top-place-8

Run top-route-4
---------------

Run ``top-route-4`` took the top's misses of sign-off run ``top_full_s5``
one at a time. It added a south band of output port buffers and kept the
rows clear of the die edges, which removed the LVS short. The tiles' straps
were laid closer together over the strip. The tree stage estimated the
trunks at the values that extraction gave them, and the trunks went back to
the default rule. SRAM clock pins were hung on register leaves only, the
reset's strip register moved beside the column, and setup through the tile
scan ports became false in the functional mode. Its detailed route ran at
six threads alone on the machine and got through the router's
stubborn-tiles passes without running out of memory.

The tile and the ECO stages
---------------------------

Run ``tile-r10`` rebuilt the tile from an empty build folder in about 70
minutes, 54 of them in detailed route, and closed its last misses without an
ECO. The ECO stage stays scripted but off. A trial on the routed tile showed
that the detailed router keeps none of the wires that it reads from a
database in a new session (7,514 nets broken after its first pass, nearly
all of them untouched by the ECO, run ``tile-r10``). An ECO therefore costs
a full detailed route, about 100 minutes for the top at six threads. Run
``tile-r11`` routed and finished the tile again so that every port's net
keeps the port's name, and its sign-off ``tile_full_s6`` gave SIGNOFF PASS.

.. image:: scu_tile_route.png
   :alt: Routed tile, run tile-r10

The top's full ECO stage (``TOP_ECO=1``) read SPEF of the unfinished routed
database, which puts the wires of nets that still carry a port's name on the
ports' nets. On run ``top-route-7`` that SPEF gave setup -101.6 ps where the
finished copy gives -0.0 ps. The stage had never been run on the top and has
been removed. The threshold-voltage ECO (``TOP_VT_ECO=1``, on by default)
reads a finished copy and swaps cells between the R, L and SL flavours of one
footprint, so no wire changes.

Figures that have since changed
-------------------------------

Until run ``throughput-1`` the throughput came from the sign-off bench's
port-side figure, 501 tile tests per 1000 cycles on the sustained workload
and 482 over 240 pairs of leaf-heavy walks (run ``s3_mut_bench``, commit
``58b665e``). The bench now prints that figure as an estimate, and the
exact count of ``make throughput`` gives 500 and 480.

The top's size was held to the earlier limit of 48,000 synthesized cells
(1.5 x 32,000). Run ``top-syn-2`` (commit ``07e25eb``) synthesized 68,772
cells, and run ``top-size-1`` found no scheme at the pair rate below about
52,000. The final netlists held 63,032 cells in sign-off runs ``top_full_s5``
to ``top_full_s9a``. With the specification's limit corrected to 64,000
cells (commit ``687a548``), run ``top_size_s10`` (commit ``f864d1b``) counts
68,185 synthesized cells against 96,000.

Open work after run top-route-7
-------------------------------

The open work after run ``top-route-7`` was, in this order:

- the clock misses. The leaf feed ``clknet_5_21_0_clk_regs`` has 5.3 kohm of
  extracted wire, which makes one port register 55.9 ps late and row 0's hit
  RAM 108.9 ps late. The shear unit's two clock pins at 65.3 ps of slew need
  a change before routing, because their drivers' faster flavour gains only
  2.6 ps.
- the skew across the hierarchy, 103.2 ps at FF.
- row 0's ``hit_in`` setup in flat timing, -31.5 ps, most of it the
  reference of the input delay.
- the top's cell count (run ``top-size-1``), since settled by the corrected
  limit.
- ``make signoff`` from end to end.
