top-route-2: the top through global route, detailed route started
==================================================================

``make THREADS=6 top-gds top-reports TILE_VIEW_DIR=build/scu_tile/views_r08w``
from synthesis (commit ``07e25eb`` RTL, unchanged synthesis netlist), with
the flow of commits ``c7a3eef`` to ``118fc91``. The tile views are those of
``tile-r08`` with the abstract of the centre-pin window, which is
byte-identical to the abstract of ``tile-r09``. The run was restarted three
times on the way, each time from the stage that changed; every restart is
listed below with what it showed.

Placement
---------

Run ``top-place-9`` had 467 registers of the front unit in the strip east of
the column, up to 230 um from the column's clock tree, whose clocks came 80
to 160 ps after the column's registers. A soft blockage now closes the strip
east of the column to the placer. The strip drivers of ``rst_n``,
``scan_en`` and ``scan_mode`` stand with their output pin at the x of the
tile pins that they drive (one stands 0.572 um off, next to a tap). With the
case analysis of ``scan_en`` and ``scan_mode`` lifted for electrical repair,
the 1.7 ns slews of ``top-place-9`` on the strip drivers of ``scan_mode`` are
gone; three repair buffers are left with 371 to 484 ps against 320 ps::

   RESULT strip east of x 70.080 um closed to the placer
   RESULT 6_place: worst setup slack -0.0 ps, TNS -0 ps
   RESULT 6_place: column and strip hold 72695 cells, 10018.6 um2, 38.3% of their rows

Clock tree
----------

With ``-balance_levels`` the register tree's spread fell only from 153.0 to
128.3 ps. Its arrivals were bimodal: the front unit's gated groups sat 10 to
90 ps after the free registers (612 ps mean), because the tree builder hangs
a clock gate at the depth of a free register and the gate's delay and its
subtree come on top. The tree stage now moves each late gate's clock pin up
its clock path to the net whose arrival is earlier by the lag, then delays
the early gates, then balances the register tree against the tiles::

   RESULT 7_cts_tree clock at SS: 10344 register pins, insertion 509.8 ps mean (454.9 to 583.2), skew 128.3 ps
   RESULT gate advance: 33 moves
   RESULT gate balance round 0: target 489.1 ps, 3 gates early, step 25.0 ps, 3 buffers so far
   RESULT tile balance: tile pins 379.2 to 386.8 ps, tile registers 635.9 ps, top registers 637.9 ps
   RESULT 7_cts_balanced clock at SS: 10344 register pins, insertion 637.9 ps mean (598.6 to 724.2), skew 125.6 ps

On the tree of the first attempt, read offline, the gated groups came out at
603 to 633 ps against 612 ps for the free registers. The spread of 125.6 ps
that remains comes from a few registers: the tiles' reset register, which
stands in the strip at the array's centre line (about 700 ps), and single
registers on early branches; the south-west corner's leaves are about 40 ps
late. After repair::

   RESULT 7_cts at SS: setup WNS -12.8 ps, TNS -13 ps, hold WNS 8.0 ps, TNS 0 ps
   RESULT 7_cts at FF: setup WNS 208.9 ps, TNS 0 ps, hold WNS 3.4 ps, TNS 0 ps
   RESULT 7_cts: 79156 cells, 10901.3 um2, utilization 6.1%, SLVT 588 (0.7%), hold buffers 8019, 584.6 um2 (5.4% of cell area)

Global route
------------

The first global route, with the centre-pin window open, still overflowed:
8,375 cells, now vertical ones, on the same nets, every one over a tile. The
router's capacity map showed M7 fully taken over every tile except in the
window's rows. OpenROAD's global router blocks the highest routing layer
over a macro whose obstructions reach the layer below it, and the tile's
obstructions reach M6 with M7 the top's highest layer. The flow now adds M8
as a guard layer with no capacity: M7 stays free over the tiles and no route
can use M8. A three-iteration trial gave no overflow, and so did the run::

   M7         Vertical      2532380       1831889          27.66%
   M8         Horizontal    2379009             0          100.00%
   Total          6157749        874664           14.20%             0 /  0 /  0
   RESULT 8_grt at SS: setup WNS 0.2 ps, TNS 0 ps, hold WNS 11.1 ps, TNS 0 ps
   RESULT 8_grt at FF: setup WNS 260.8 ps, TNS 0 ps, hold WNS 3.6 ps, TNS 0 ps
   RESULT 8_grt: 79300 cells, 10912.9 um2, utilization 6.1%, SLVT 1052 (1.3%), hold buffers 8162, 595.1 um2 (5.5% of cell area)
   RESULT 8_grt took 3494 s

Most of the 58 minutes went to extra iterations: the clock trunks' non-default
rule (0.544 um of M7 at twice the spacing) needs more tracks than a gcell
holds, so the router iterated 50 times for each trunk before it dropped that
rule (GRT-0273). A narrower trunk rule that fits a gcell is the next change
to the tree stage.

Detailed route
--------------

Started at 16:18 with six threads. The first pass took 61 minutes and left
24,578 markers; the run was still in its second pass when this record was
written, so the top has no routed database, GDS, final reports or sign-off
yet.
