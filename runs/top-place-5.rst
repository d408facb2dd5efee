top-place-5: reset chain held in the strip
==========================================

Same netlist, views and floorplan as ``top-place-4``. The placement script
now holds the reset's last register and every cell between it and the strip
drivers (here one inverter) in the strip at the array's centre line.

::

   RESULT tile_rst_n_reg and 1 cells after it placed in the strip
   RESULT 5_place: worst setup slack -574.2 ps, TNS -180989 ps
   RESULT 5_place: column and strip hold 82378 cells, 10302.1 um2, 59.0% of their rows

=============================  ===========  ===========
figure                         top-place-4  top-place-5
=============================  ===========  ===========
worst setup slack (ps)         -609.0       -574.2
total negative slack (ps)      -193,389     -180,989
failing endpoints              1,213        1,170
worst path to a tile pin (ps)  -609.0       met
top cells placed               82,664       82,378
share of the rows              59.1%        59.0%
=============================  ===========  ===========

No path into or out of a tile fails any more. Every failing path is inside
the top's own logic, and most are logic depth that placement cannot fix:

========  =========  =====  ======================================================================
slack ps  endpoints  depth  from, to
========  =========  =====  ======================================================================
-574      754        20     shear unit ``difference_negative_q[1]_reg`` to ``g_product[1].u_position.b[4]_reg``
-463      (same)     31     shear unit ``g_product[1].u_position.b[0]_reg`` to ``g_shear[1].u_position_mask.value[35]_reg``
-385      107        31     ``u_fill_unit.held_address[2]_reg`` to ``u_fill_unit.slot_inside[8]_reg``
-256      2          --     ``u_fill_unit.held_address[0]_reg`` to ``fill_ready`` and ``req_ready``
-240      9          --     shear unit ``record_read[0]_reg`` to ``pair_valid_reg``, ``pend_valid``, the request receiver
-175      22         --     row 2 dispatcher ``pick_slot[0]_reg`` to stack macro 1 ``raddr_in``
-122      84         --     row 0 collector ``phase_reg`` to stack macro 0 ``wmask_in``
-116      6          --     row 2 dispatcher ``pick_slot[0]_reg`` to its SRAM ``addr_in``
-8        1          --     ``tile_rst_n_reg`` to ``u_fill_unit.held_address[0]_reg``
========  =========  =====  ======================================================================

The last row shows that ``tile_rst_n_reg`` also drives logic of the fill
unit in the netlist, so holding it in the strip lengthens that path. A
register of its own for the tiles' reset would remove the conflict.

Not checked: hold, clock tree, routing and the shift mode. The figures rest
on the tile's placed-stage model, the SRAMs' typical views, ideal clocks and
the platform's average wire, so they are estimates.
