top-place-9: the top on the routed tile's views, to global route
===============================================================

``make THREADS=4 TILE_VIEW_DIR=build/scu_tile/views_r08
TOP_GRT_ITERATIONS=10 TOP_GRT_ALLOW_CONGESTION=1 top-grt`` with the flow of
commit ``130eb55``, where ``views_r08`` is a copy of the tile's hand-off
views from its routed database (run ``tile-r08``: abstract, Liberty at SS,
TT and FF from extracted parasitics). The copy keeps the top's make from
walking the tile's stages.

Placement and clock tree
------------------------

Placement repaired 374 failing endpoints and meets setup at SS. The tree
puts the tile pins within 7.6 ps and the tile registers 8.0 ps after the
top's mean, but the top's own registers spread over 132.7 ps::

   RESULT 6_place: worst setup slack 0.2 ps, TNS 0 ps
   RESULT 6_place: 68423 cells, 9895.6 um2, utilization 5.5%, SLVT 156 (0.2%)
   RESULT tile balance: tile pins 378.5 to 386.1 ps, tile registers 635.2 ps, top registers 627.2 ps
   RESULT 7_cts_balanced clock at SS: 10344 register pins, insertion 627.2 ps mean (574.7 to 707.4), skew 132.7 ps
   RESULT 7_cts at SS: setup WNS -26.1 ps, TNS -35 ps, hold WNS 14.9 ps, TNS 0 ps
   RESULT 7_cts at FF: setup WNS 224.8 ps, TNS 0 ps, hold WNS 6.0 ps, TNS 0 ps

Hold repair put in 851 buffers for the functional mode and 2,208 for the
shift mode, whose hold started at -109.8 ps.

Global route
------------

The route overflowed, and the stage stopped on GRT-0116 at its incremental
pass after repair (the diagnostic switch was not yet passed to that call;
it is now). Before repair the routed estimates gave setup -165.2 ps and hold
-403.6 ps::

   M4   16.06%   3065 overflow      M5   18.05%   751 overflow
   M2   28.14%    361 overflow      M3   31.41%   385 overflow
   M6    2.39%    192 overflow      M7    2.79%     0 overflow

All 4,752 overflowed cells of the congestion report lie over the tiles, with
a capacity of 0, and belong to the nets from the strip to the tiles' central
pins: the ``scan_en`` drivers (1,215), the clock trunks (1,185), the
``scan_mode`` drivers (1,151), the ``rst_n`` drivers (401) and a few others
(802). Over a tile the top may use only M7, which is vertical, and the
central pins are M6 shapes, so any horizontal piece of those nets over the
tile has no layer at all. The routes must make every horizontal move in the
strip and drop on M7 exactly at each pin's x. That is the next change to the
strip drivers' placement and the pins' order; the column itself has no
overflow.

Not run: detailed route, GDS and sign-off of the top; the shift mode's hold
figures after repair were not read.
