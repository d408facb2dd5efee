top-place-1: first placement of the top
=======================================

The first complete pass of ``make top-place`` ran on the netlist of
``top-syn-1`` (88,344 cells) with a tile abstract written from the tile's
pin stage (100.608 um square) and no tile timing model yet, so only the
top's own paths were timed.

With a stand-in tile of 82 um the column and strip had too little room: the
global placer reported 82.6% utilization and raised the target density to
0.83 on its own. That run was stopped. With the tile's real outline the
column is 408 um tall and the rows hold about 19,500 um2:

::

   [INFO GPL-0019] Utilization:                    64.512 %
   RESULT top place setup_wns_ps -874.0
   RESULT top place setup_tns_ps -2403495.1
   RESULT top place utilization_pct 62.7

So the 45 um column fits the top as synthesized, but only because the tile
grew. Timing is far from the target. The worst paths (8,090 failing
endpoints) were:

========  =========  ======================================================
slack ps  endpoints  from, to
========  =========  ======================================================
-874      68         shear unit ``product_shift_q`` to the position masks
-607      1          ``u_fill_unit.held_address`` to ``req_ready``
-567      3,124      a reset or phase register to the shear unit
-559      1,433      ``u_fill_unit.held_address`` to the request receiver
-387      197        shear unit ``code_phase`` to row 0's context registers
========  =========  ======================================================

The placement was not repeated on this netlist, because the RTL changed
under it. ``top-place-2`` repeats it with the tile's timing model.
