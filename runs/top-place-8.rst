top-place-8: registers kept apart, setup repair at placement
============================================================

``make THREADS=4 TILE_VIEW_DIR=build/scu_tile/views_estimate top-place`` on
the RTL of ``top-retime-2`` with the flow of this commit: a 70 um column,
the tiles' reset register and the fill unit's enable kept apart in synthesis,
one tie cell a load, strip cells clear of the taps, and setup repair at
placement as in the tile. The tile views are those of ``tile-r08`` after its
clock tree with estimated wires, so every figure is an estimate.

Synthesis now writes both registers (``tile_rst_n_reg`` and
``u_fill_unit.enabled_reg``). The mapper's result moved with that small
change: without setup repair, the first placement of this netlist was at
-174.6 ps (TNS -11,503 ps), all of it in the shear unit's gather stage behind
``product_shift_q`` (25 to 28 cells deep). The fill path of ``top-place-7``
was gone. Setup repair found 241 failing endpoints and closed them with 174
resized cells and 131 SLVT swaps::

   [INFO RSZ-0094] Found 241 endpoints with setup violations.
   RESULT 6_place: worst setup slack 0.5 ps, TNS 0 ps
   RESULT 6_place: 68423 cells, 9895.1 um2, utilization 5.5%, SLVT 131 (0.2%)
   RESULT 6_place: column and strip hold 72573 cells, 10017.2 um2, 38.3% of their rows

(The 5.5% is of the whole die, tiles included; the column's figure is the
last line.)

================================  ==============  ==============  ==============
figure (SS, ideal clocks)         top-retime-2    top-place-7     top-place-8
================================  ==============  ==============  ==============
column                            45 um           70 um           70 um
setup repair at placement         no              no              yes
worst setup slack                 -409.2 ps       -85.6 ps        +0.5 ps
total negative slack              -25,748 ps      -901 ps         0 ps
share of the column's rows        54.5%           38.1%           38.3%
SLVT cells                        0               0               131
================================  ==============  ==============  ==============

(``top-retime-2`` was placed before the scan swap.) The closest paths are
now in the shear unit's gather stage and at the stack macros' read
addresses.

Not checked here: hold, the clock tree and routing (run on from this
database), the shift mode, and timing against the tile's routed views.
