tile-r05: placed tile with scan flops
=====================================

``make tile-place`` on the RTL of synthesis stamp ``cdc5d87db8bd`` (8,248
flops, 34 clock gates), with the flow as it stands. Setup is timed at SS
with the functional SDC: ideal clocks, 30 ps of uncertainty, 5% derates
and the 150 ps port budgets.

::

   RESULT scan flops 8248, cells 37804, cell area 6699.7 um2
   RESULT outline 109.632 x 109.632 um, core 107.460 x 107.460 um, pitch 111.552 um (581 grid steps)
   RESULT cell area 6699.7 um2, utilization 58.0%
   RESULT pins placed: 776 ports, 385 facing pairs aligned
   RESULT unconstrained endpoints: 0, open scan inputs: 8248
   worst slack max -89.33                      (after repair_design and detailed placement)
   RESULT 6_place: worst setup slack -18.8 ps, TNS -19 ps
   RESULT 6_place: 36938 cells, 6674.8 um2, utilization 57.8%, SLVT 116 (0.3%)

One endpoint fails, an input path of a port register, four cells deep
(``operand_in[1]``, ``INVx4``, ``AND3x1``, ``XOR2x2``, then
``operand_out[15]_reg/D``, all SLVT already). The pin arrives at 877.7 ps
over a 14.7 fF wire, the three gates take 71 ps, and setup and uncertainty
take 61 ps of what is left. The kind bit feeds the child-field increment
ahead of the port register, and the 150 ps input budget does not hold a
long input wire, three gates and a setup time at SS. Registering the beat
first and incrementing the child field after the register would remove the
gates from the port path. The output paths of the same registers pass with
0 to 1 ps to spare (register, inverter for the QN output, pin).

Stage times with four threads: synthesis 100 s, scan swap 13 s, floorplan
15 s, power grid 48 s, pins 13 s, global placement 238 s, repair and
detailed placement 91 s, 8.6 minutes in all. The run before it on the RTL
with 6,793 flops (tile-r04) closed at +0.1 ps with 146 SLVT cells.

Checks
------

``make tile-check`` passed 24 of 24 items on this database. It failed, as it
must, on a copy with ``operand_out[7]`` moved up by 48 nm (one M4 track,
which is off the M6 grid of its layer), with exit status 1::

   FAIL east pins on the east edge, on M4/M6, on tracks {operand_out[7] (M6 at 109.440 4.272)}
   FAIL facing-pin offsets zero over 385 pairs (worst 0.048 um) {operand_in[7]/operand_out[7] 0.048 um}
   check_floorplan: 22 passed, 2 failed

``signoff run signoff/scu_tile.toml --early build/scu_tile/5_gpl.odb``
ended in SIGNOFF PARTIAL with lock, placement (taps), exceptions,
constrained and sdc passed, and noted 8,248 scan inputs without a driver,
which the chain stitching will connect. Hold, the clock tree and routing
were not run at this stage.
