tile-r03: placed tile with scan flops
=====================================

``make tile-place`` on the RTL of synthesis stamp ``21f7197cb7e9`` (6,556
flops, 27 clock gates), with the flow as committed. The tile-r02 run of the
RTL just before it (6,568 flops) closed at +0.4 ps with 122 SLVT cells.

::

   RESULT scan flops 6556, cells 34359, cell area 5877.2 um2
   RESULT outline 102.912 x 102.912 um, core 100.710 x 100.710 um, pitch 104.832 um (546 grid steps)
   RESULT cell area 5877.2 um2, utilization 57.9%
   RESULT pins placed: 776 ports, 385 facing pairs aligned
   RESULT unconstrained endpoints: 0, open scan inputs: 6556
   worst slack max -89.16                      (after global placement)
   RESULT 6_place: worst setup slack -16.8 ps, TNS -39 ps
   RESULT 6_place: 33601 cells, 5858.2 um2, utilization 57.8%, SLVT 106 (0.3%)

Setup is timed at SS with the functional SDC: ideal clocks, 30 ps of
uncertainty, 5% derates and the 150 ps port budgets. The three failing
endpoints are input paths of the port registers, four cells deep:

=======  =====  ==================  ===========================
slack    depth  startpoint          endpoint
=======  =====  ==================  ===========================
-16.8    4      ``operand_in[1]``   ``operand_out[15]_reg/D``
-13.6    4      ``verdict_in[4]``   ``verdict_out[4]_reg/D``
-8.5     4      ``operand_in[1]``   ``operand_out[14]_reg/D``
=======  =====  ==================  ===========================

The child-field increment and the verdict OR sit between the pins and the
port registers, and the kind bit fans out to both child bits. Four cells
and the wire from the edge do not fit in 150 ps at SS. Registering the
beat first and incrementing after the register would remove them.

Stage times with four threads: synthesis 82 s, scan swap 12 s, floorplan
10 s, power grid 132 s, pins 13 s, global placement 206 s, repair and
detailed placement 87 s.

``make tile-check`` passed 21 of 21 items on this database. It failed, as
it must, on a copy with ``operand_out[7]`` moved up by 48 nm (one M4
track, off the M6 track of its layer)::

   FAIL east pins on the east edge, on M4/M6, on tracks {operand_out[7] (M6 at 102.720 4.080)}
   FAIL facing-pin offsets zero over 385 pairs (worst 0.048 um) {operand_in[7]/operand_out[7] 0.048 um}
   check_floorplan: 19 passed, 2 failed

``signoff run signoff/scu_tile.toml --early build/scu_tile/5_gpl.odb``
ended in SIGNOFF PARTIAL with lock, placement (taps), exceptions,
constrained and sdc passed. Hold, routing and the clock tree were not run
at this stage.
