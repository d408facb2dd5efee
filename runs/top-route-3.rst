top-route-3: the top rebuilt on the tile's tree-stage views, with a trunk rule that fits the global route
=========================================================================================================

``make THREADS=6 top-route TILE_VIEW_DIR=build/scu_tile/views_estimate``
from an empty build folder (the top's synthesis just before it), flow of
commit ``ceb01ae``, RTL of ``b9749b9``. The tile views are those of
``make tile-views-estimate`` on the tree database of run ``tile-r10``
(``7_cts``, wires estimated from placement), so that the top could start
while the tile was routed. The tile's routed abstract is byte-identical to
that one; its routed timing views differ by up to 0.6 ps in clock-to-output
at FF, but the hold requirement of ``hit_in[1]`` at FF grew from 29.2 ps to
40.6 ps. Sign-off and the project's checks read the routed views
(``build/scu_tile/views``). For the GDS, the routed tile's GDS was copied
into the estimate folder.

What changed against ``top-route-2``: electrical repair 5% under the slew
limit, and the clock trunks at 0.16 um of M7 with 0.072 um spacing in place
of 0.544 um with 0.144 um (doc/floorplan.rst, "Clock, reset and test
signals").

Stages
------

::

   RESULT die 517.056 x 348.480 um, tile 109.824 x 109.824 um, pitch 111.744 x 111.744 um, channels 1.920 x 1.920 um, 3 rows
   RESULT 6_place: worst setup slack 0.1 ps, TNS 0 ps
   RESULT 6_place: column and strip hold 72665 cells, 10015.3 um2, 38.3% of their rows
   RESULT 7_cts_tree clock at SS: 10344 register pins, insertion 507.0 ps mean (461.4 to 570.9), skew 109.4 ps
   RESULT gate advance: 41 moves
   RESULT tile balance: tile pins 358.7 to 373.3 ps, tile registers 626.6 ps, top registers 628.2 ps
   RESULT 7_cts_balanced clock at SS: 10344 register pins, insertion 628.2 ps mean (602.4 to 711.8), skew 109.4 ps
   RESULT 7_cts at SS: setup WNS -26.3 ps, TNS -39 ps, hold WNS 10.3 ps, TNS 0 ps
   RESULT 7_cts at FF: setup WNS 188.8 ps, TNS 0 ps, hold WNS -1.6 ps, TNS -2 ps
   RESULT 7_cts: 78968 cells, 10887.6 um2, utilization 6.1%, SLVT 591 (0.7%), hold buffers 7860, 573.0 um2 (5.3% of cell area)
   RESULT 8_grt at SS: setup WNS -4.1 ps, TNS -4 ps, hold WNS 6.7 ps, TNS 0 ps
   RESULT 8_grt at FF: setup WNS 237.4 ps, TNS 0 ps, hold WNS 4.5 ps, TNS 0 ps
   RESULT 8_grt: 79145 cells, 10902.7 um2, utilization 6.1%, SLVT 1332 (1.7%), hold buffers 8034, 585.7 um2 (5.3% of cell area)
   RESULT 8_grt took 485 s

The tile pins now spread over 14.6 ps (7.6 ps with the wide trunks of
``top-route-2``), within the 20 ps of the plan. The latest top register is
the tiles' reset register in the strip (``tile_rst_n_reg``, 711.8 ps); the
top's own registers otherwise end near the tile registers' 626.6 ps.

Global route: 0 overflow, 653,177 um, in 8 minutes against 58 in
``top-route-2``, with no GRT-0273 (the trunks keep their rule). The worst
setup path at SS (-4.1 ps) runs from the dispatcher of row 0 into that row's
hit-return RAM, whose clock pin hangs 45.3 um from its leaf driver and is
clocked at 408.7 ps, about 220 ps before the registers.

Detailed route
--------------

The first detailed route (six threads, from 20:02) reached 33 markers after
its sixth pass (24,994, 3,164, 2,235, ..., 35, 33) and was stopped by the
kernel's out-of-memory killer at 21:44 in its seventh pass, at 30 GB, while a
trial of the tile's ECO stage (16 GB, see ``tile-r10``) ran beside it. It
was started again from ``8_grt`` at 21:49 with twelve threads and nothing
else running. That run gave the same markers pass by pass (24,994, 3,164,
2,235, 158, 51, 35, 33) and was stopped by the kernel in the same pass 7
("stubborn tiles") at 46 GB, at 22:52. A third run with the router told to
end at pass 7 (``-droute_end_iter 7``, 22:54) ran pass 7 as well and was
stopped at 23:44 at 46 GB: the router's end pass counts inclusively.

The markers after pass 6 (report ``9_route_drc.rpt-6.rpt`` of the third run):
31 Metal Spacing on M3 between a scan-enable buffer's net and VSS, all in the
column at x of about 11.6, 22.4, 33.3, 44.0, 54.7 and 65.5 um, and two on M6
at x 454.75 um over the east tile column. The route now ends after pass 6
(``TOP_DRT_END_ITER=6``), started at 23:45 with twelve threads, and leaves
these markers for sign-off to judge.

The fourth run, with the route ending after pass 6, finished at 00:33 after
2,891 s with the same 33 markers (``RESULT 9_route: 33 router violations``).

Finish, final reports and a netlist fault
-----------------------------------------

The first sign-off attempt could not read the top's netlist: the clock delay
stages of the tree stage (``flow/top/tile_clock.tcl``) name each output net
after its buffer (``clock_delay_0``), and Verilog has one name space for
both. ``flow/finish.tcl`` now renames such a net (20 nets), and the finish
stage, GDS and reports were made again by ``make``. The final reports of the
first finish (before the renaming) had shown the tiles' clock pins at 185 to
231 ps at SS; those of the second, which sign-off agrees with, read::

   RESULT final_SS at default: setup WNS -24.4 ps, TNS -31 ps, hold WNS 6.7 ps, TNS 0 ps
   RESULT final_TT at default: setup WNS 180.5 ps, TNS 0 ps, hold WNS -0.7 ps, TNS -1 ps
   RESULT final_FF at default: setup WNS 267.3 ps, TNS 0 ps, hold WNS -7.2 ps, TNS -47 ps
   RESULT final_clock_SS tile clock pins at SS: 312.9 to 372.8 ps, skew 59.9 ps, worst row 16.3 ps
   RESULT final_clock_SS registers at SS: tiles 606.3 ps (pins plus 259.6 ps inside), top 586.4 ps, difference 19.9 ps
   RESULT final_SS: 79145 cells, 10902.7 um2, utilization 6.1%, SLVT 1332 (1.7%), hold buffers 8034, 585.7 um2 (5.4% of cell area)
   RESULT final_SS electrical violators: 0

These reports time the tile with its tree-stage views; sign-off times it with
the routed ones. The tile pins spread over 59.9 ps routed against 14.6 ps
estimated at the tree stage, 16.3 ps at most within one row: the four
columns' trunks differ more routed than the trunk estimate allowed.

Sign-off and the project's checks
---------------------------------

``signoff run signoff/holdenite_scu.toml --record -j 8`` (run
``top_full_s5``), on the routed top with the routed tile views. The items
that fail, as the run printed them:

- slack: setup -24.4 ps at SS on 2 of 25,787 endpoints (row 0 dispatcher
  into its hit-return RAM's address), hold -7.2 ps at FF on 17 endpoints and
  -0.7 ps at TT on one (``u_stack.top_word[36]_reg`` to ``done_slot[3]_reg/SI``);
- lvs: one short, VDD to ``hit_return_in[19]``, ``[32]`` and ``[45]``;
- ir: static drop 6.85% (VDD) and 6.98% (VSS) against 2%, worst at hold
  buffers by the clock strip;
- parasitics and electrical: the 512 ``hit_return_out`` ports are driven by
  the last row's tiles through their edge pins with no top wire and no port
  buffer;
- structure: 4 constant outputs (``res_data[0]``, ``[1]``, ``[32]``, ``[33]``)
  and 53 unread inputs not listed under ``[[allow]]``;
- crossings: ``rst_n`` matches no crossing entry on the final netlist;
- size: 63,032 cells, buffers and ties aside, against 48,000;
- mutants: 25 of 30 against 85%.

Bench, design, coverage, equivalence, RTL equivalence, gate-level
simulation, placement, grid, macros, corners and power passed, and their
pending rows were taken out. The run was still in DRC when this record was
written; its remaining checks are in ``runs/signoff.csv`` only if the run
ended before the submission.

``make scan-block``: scan shift through all 8 block chains of the final
netlists (the tiles' reordered chains through each row, and the top's two),
PASS. ``make checks`` (run ``checks-5``): hold share, SLVT share (top 1.68%,
whole block 1.82% of 592,916 cells), utilization (column 53.9%), channels
and facing pins (52 groups at zero offset) and pass-through latency (3 on all
512 bits) pass; flat timing fails at SS (setup -24.4 ps, hold -36.6 ps on
tile ``verdict_out`` into the top's collector in rows 1 and 2 of column 0)
and at FF (hold -14.8 ps on the same path), and in the shift mode it finds no
timed path on the scan hops between tiles (44 a corner, cause not yet
found); skew across the hierarchy is 128.4 ps at SS on ``rst_n`` from the
strip's reset register into the tiles, against 100 ps, and 99.4 ps at FF.

.. image:: holdenite_scu_route.png
   :alt: Routed top, run top-route-3
