tile-r09: rebuild from the tree with port buffers, a hold margin and the centre-pin window
=========================================================================================

``make THREADS=8 tile-gds tile-reports tile-views`` from the tree database
of ``tile-r08`` (``7_tree``, same RTL, commit ``b9749b9``), with the flow of
commit ``b15ac24``. What changed against ``tile-r08``:

- the output ports that share a net with logic get a port buffer after the
  tree (seven ports, the four scan outputs among them);
- the shift SDC gives the inputs 450 ps as the functional one does;
- a hold margin of 5 ps (``tile-r08`` lost up to 3 ps of hold between global
  route and the extracted routed tile), and setup repair on the global routes;
- a window of M6 around the four centre pins is kept free of the tile's own
  wires by routing obstructions from global route on, and the abstract leaves
  it out of its M6 obstruction (doc/floorplan.rst, "Clock, reset and test
  signals"). The abstract is byte-identical to the one that run
  ``top-route-2`` reads.

Stages
------

::

   RESULT port buffers: 7 output ports were on nets that also feed logic
   RESULT 7_cts at SS: setup WNS -8.3 ps, TNS -8 ps, hold WNS 11.7 ps, TNS 0 ps
   RESULT 7_cts at FF: setup WNS 27.1 ps, TNS 0 ps, hold WNS 5.0 ps, TNS 0 ps
   RESULT 7_cts: 42362 cells, 7369.3 um2, utilization 63.7%, SLVT 743 (1.8%), hold buffers 2562, 187.3 um2 (2.5% of cell area)
   RESULT centre pin window on M6: (49.440 50.821) to (60.384 55.349) um, 7 obstructions
   RESULT 8_grt at SS: setup WNS 0.1 ps, TNS 0 ps, hold WNS 10.5 ps, TNS 0 ps
   RESULT 8_grt at FF: setup WNS 41.2 ps, TNS 0 ps, hold WNS 5.0 ps, TNS 0 ps
   RESULT 8_grt: 42386 cells, 7373.5 um2, utilization 63.8%, SLVT 814 (1.9%), hold buffers 2585, 188.9 um2 (2.6% of cell area)

Global route: no overflow, 391,083 um of wire. Setup repair on the global
routes resized 125 cells (81 of them to another threshold flavour) and took
the tree's -8.3 ps to +0.1 ps. Detailed route with eight threads, clean
after 1 h 42 min; router markers after each pass: 14,383, 2,242, 1,615, 55,
15, 15, 0::

   RESULT 9_route: 0 router violations
   RESULT 9_route took 6109 s

Extracted timing, one corner a session::

   RESULT 9_final_SS clock at default: 8250 register pins, insertion 261.5 ps mean (238.0 to 285.8), skew 47.9 ps
   RESULT 9_final_SS at default: setup WNS 3.0 ps, TNS 0 ps, hold WNS 9.7 ps, TNS 0 ps
   RESULT 9_final_TT at default: setup WNS 30.2 ps, TNS 0 ps, hold WNS 8.4 ps, TNS 0 ps
   RESULT 9_final_FF at default: setup WNS 45.2 ps, TNS 0 ps, hold WNS -1.8 ps, TNS -4 ps
   RESULT 9_shift_SS at default: setup WNS 5.9 ps, TNS 0 ps, hold WNS 18.1 ps, TNS 0 ps
   RESULT 9_shift_FF at default: setup WNS 51.4 ps, TNS 0 ps, hold WNS 4.4 ps, TNS 0 ps

The two FF hold misses are the pass-through inputs ``hit_in[0]`` and
``hit_in[1]`` into their ``hit_out`` registers: seven hold buffers each,
and 6.8 ps of hold lost between global route and extraction on these two.
At SS ten ``context_q`` data pins see 320.1 to 323.2 ps of slew against the
320 ps limit.

Netlist fix
-----------

The first sign-off of this database (``tile_full_s4``) failed structure,
equivalence and RTL equivalence on one output: the port buffer of
``operand_out[0]`` left the port's old net under the port's own name, and
the netlist writer then wrote that net as the port, which shorts the
buffer's input to its output (a combinational loop, and 5,396 register next
states that could not be proved). ``flow/finish.tcl`` now renames such a net
before writing the netlist. The finish stage, the GDS and the views were
written again from the same ``9_route`` database by the stage commands of
``flow/tile.mk`` run by hand (``make`` would have rerun global route, whose
script has since gained the top's guard layer, which is off for the tile)::

   RESULT net operand_out[0], no longer the port's, renamed operand_out[0]_internal
   RESULT wrote build/scu_tile/9_final.gds: 101 cells, 0 errors

Sign-off
--------

``signoff run signoff/scu_tile.toml --record -j 8`` on the renamed database
(run ``tile_full_s4b``)::

   SIGNOFF FAIL scu_tile (not signed off): 23 passed; failed: clocks; open: slack, electrical
   fail hold/func/FF: -0.001794 ns (at least 0), hit_in[0] to hit_out[0]_reg/D; 2 of 16530 endpoints miss, by 0.003511 ns in all
   fail slew/func/SS: 10 pins over; worst context_store.context_q[4930]_reg/D 0.3232 ns (at most 0.32)
   fail slew/func/TT: 62.4 ps (at most 60), context_store.write_data[8]_reg/CLK; 1 of 8250 pins over

The same three items fail in the shift mode. Everything else passes:
structure and both equivalence checks (with the netlist fix), DRC, LVS
(traced), routing, IR drop, grid, power (24.98 mW), gate-level simulation,
bench, coverage, mutants, crossings, constraints. Setup is +3.0 ps at SS.
The three scan outputs without a port buffer of ``tile_full_s3`` now pass.
The clock-slew miss is new: the leaf buffer ``clkbuf_5_0__f_clk_regs``
(BUFx12) drives this register 69.2 ps at SS, the next pin 62.6 ps.

Project checks on this database: hold-buffer share 2.55% (``make
check-hold-share``), scan shift through the four reordered chains of the
final netlist passes (``make scan-tile``); the utilization check stops on
the top's missing final database.

ECO
---

``flow/eco.tcl`` now destroys the wires of every net on a new or resized
cell before the incremental global route ends, and upsizes the leaf driver
of any clock pin over 65 ps at SS. Run by hand on ``9_route`` with eight
threads, it changed 26 cells (24 hold buffers at a 5 ps margin, one buffer
from electrical repair, the upsized clock buffer) and destroyed the wires of
52 nets. The detailed router then counted 0 markers at 20% of its
first pass and 681,678 at 30%, as in ``tile-r08``: it works on the whole
tile again, not only on those nets. It was stopped, and the ECO stage stays
off (``TILE_ECO=0``). The three open items above are the ECO's work.
