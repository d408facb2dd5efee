top-place-4: three rows
=======================

``ROWS`` became 3 after trial synthesis, so the top was synthesized again
(9,432 um2, 2,918 um2 of it flops) and placed with the tile's three-row
views (tile 109.632 um square). The same scripts built the new outline
without change: 491.328 x 347.904 um, stack macros on the boundaries of rows
0 and 1 and of rows 1 and 2, and 474 west pins.

This run also held the reset's last register (``tile_rst_n_reg``) in the
strip at the array's centre line.

::

   RESULT die 491.328 x 347.904 um, tile 109.632 x 109.632 um, pitch 111.552 x 111.552 um, channels 1.920 x 1.920 um, 3 rows
   RESULT tile_rst_n_reg placed in the strip
   RESULT 5_place: worst setup slack -609.0 ps, TNS -193389 ps
   RESULT 5_place: column and strip hold 82664 cells, 10319.7 um2, 59.1% of their rows

The reset got worse, not better. The RTL inverts the register's output
before the tiles, and the placer put that inverter in the column, so the
net went from the strip to the column and back (an unbuffered stretch of
194 ps on the way out) before the 500 ps drop over the tiles:

::

   v tile_rst_n_reg/QN (DFFHQNx3_ASAP7_75t_L)      73.7   73.7
   v place24178/Y (BUFx6f_ASAP7_75t_R)            194.5  425.5
   ^ _068405_/Y (INVx8_ASAP7_75t_R)                20.5  480.7
   ^ strip_rst_n_211/Y (BUFx12f_ASAP7_75t_L)       65.5  811.6
   ^ wire482/Y (BUFx16f_ASAP7_75t_R)              499.6 1396.4
                                                 -609.0   slack (VIOLATED)

The placement script now holds every cell between that register and the
strip drivers next to the register (``top-place-5``).

The RTL's worst paths in this run (1,213 failing endpoints):

========  =========  =====  ====================================================================
slack ps  endpoints  depth  from, to
========  =========  =====  ====================================================================
-495      108        29     ``u_fill_unit.held_address[0]_reg`` to ``u_fill_unit.slot_inside``
-402      780        31     shear unit ``g_product[2].u_direction.b`` to ``g_shear[2].u_direction_mask``
-393      2          --     ``u_fill_unit.held_address[0]_reg`` to ``fill_ready``, ``req_ready``
-250      26         --     ``u_fill_unit.held_address[0]_reg`` to ``u_request_rx.early_max_q``
-192      22         --     row 2 dispatcher ``pick_slot`` to stack macro 1 ``raddr_in``
-144      82         --     row 0 collector ``phase_reg`` to stack macro 0 ``wmask_in``
-131      6          --     row 0 dispatcher ``pick_slot`` to its SRAM ``addr_in``
========  =========  =====  ====================================================================
