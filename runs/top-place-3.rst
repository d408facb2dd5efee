top-place-3: strip drivers for the tiles' central pins
======================================================

Same netlist and tile views as ``top-place-2`` (four rows), with one
``BUFx12f`` per tile column and net in the strip, above the column's centre
line, for every net to the tiles' central pins (``rst_n``, ``scan_en``,
``scan_mode``). The buffers are placed before global placement and held.

::

   RESULT strip drivers for the tiles' central pins: 12
   RESULT 5_place: worst setup slack -515.7 ps, TNS -65683 ps
   RESULT 5_place: column and strip hold 82777 cells, 10297.3 um2, 51.5% of their rows

==========================  ===============  ===============
figure                      top-place-2      top-place-3
==========================  ===============  ===============
worst setup slack (ps)      -533.0           -515.7
total negative slack (ps)   -155,861         -65,683
worst reset path (ps)       -533.0           -431.9
top cells placed            93,213           82,777
share of the rows           58.2%            51.5%
==========================  ===============  ===============

The repair no longer strings 10,000 buffers along the array, but the reset
still fails. ``tile_rst_n_reg`` stayed in the column next to the
synchronizer, so the net spent 540 ps reaching the strip driver before it
dropped 420 um over the tiles:

::

   ^ tile_rst_n_reg/QN (DFFHQNx2_ASAP7_75t_R)    152.4  152.4
   ^ strip_rst_n_201/Y (BUFx12f_ASAP7_75t_L)      45.8  538.5
   ^ wire947/Y (BUFx16f_ASAP7_75t_R)             408.7 1048.8
   ^ g_row[3].g_tile[1].u_tile/rst_n             326.5 1375.3
                                                -431.9   slack (VIOLATED)

The plan registers the reset in the strip, so ``flow/top/place.tcl`` now
finds the register behind the strip drivers and holds it in the strip at the
array's centre line. The drop over the tiles is estimated here with the
platform's average wire (0.032 ohm/um), while the route it is planned for,
an M7 trunk, has 0.0125 ohm/um. The figure is therefore pessimistic until
the net is routed and extracted.

The worst path is now the RTL's ``u_fill_unit.held_address[2]_reg`` to
``req_ready`` (-515.7 ps, 21 cells), listed in ``top-place-2``.
