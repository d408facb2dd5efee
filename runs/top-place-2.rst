top-place-2: placement with the tile's timing model
===================================================

This run placed the second synthesis snapshot (72,119 cells, 9,475 um2) in
a floorplan made from the tile's placed database (tile 102.912 um square,
block 464.448 x 432.576 um), with the tile's SS timing model, the SRAMs'
typical views and the functional SDC. The top's cells filled 58.2% of their
rows, and no path into or out of a tile's edge ports failed.

::

   [INFO GPL-0019] Utilization:                    52.972 %
   RESULT 5_place: worst setup slack -533.0 ps, TNS -155861 ps
   RESULT 5_place: column and strip hold 93213 cells, 11590.1 um2, 58.2% of their rows

The worst paths were the reset to the tiles. ``tile_rst_n_reg`` stood in
the column, and the repair could put buffers only in the column and the
strip, so the net crossed the array as bare wire. The path to tile (3, 3)
had two unbuffered stretches of 521 and 508 ps and a slew of 1.5 ns at the
tile pin:

::

   ^ place25815/Y (BUFx3_ASAP7_75t_R)       10.0   78.8  521.0  827.1
   ^ g_row[3].g_tile[3].u_tile/rst_n     1520.0  508.1 1476.4
                                               -533.0   slack (VIOLATED)

The fix is the one the clock plan already makes: one driver per tile column
in the strip above the column's centre line, for every net to the tiles'
central pins. ``flow/top/place.tcl`` now inserts these before global
placement (``top-place-3``).

The RTL's own paths, which no placement fixes:

========  =========  =====  ============================================================
slack ps  endpoints  depth  from, to
========  =========  =====  ============================================================
-434      2          21     ``u_fill_unit.held_address[2]_reg`` to ``fill_ready``, ``req_ready``
-355      419        21     ``u_front.u_shear_unit.code_phase[1]_reg`` to ``g_row[0].u_dispatcher.context_low``
-303      492        25     shear unit ``difference_negative_q`` to ``g_product[2].u_direction.carry_in_reg``
-297      27         27     ``u_fill_unit.held_address[2]_reg`` to ``u_front.u_request_rx.early_max_q``
-242      22         --     row 1 dispatcher ``pick_slot`` to stack macro 0 ``raddr_in``
-242      77         --     ``u_fill_unit.held_address`` to itself
-168      6          --     row 0 dispatcher ``pick_slot`` to its SRAM ``addr_in``
-119      36         --     row 1 collector ``mask`` to stack macro 0 ``wmask_in``
========  =========  =====  ============================================================

The figures rest on the tile's placed-stage model and the SRAMs' typical
views, and the clock is ideal, so they are estimates.
