# Holdenite-SCU

Holdenite-SCU is the displaced micro-mesh shell culler of a ray-tracing
GPU's intersection pipeline. A ray and a base triangle arrive on a 256-bit
request link. The top shears them into ray space in 24-bit fixed point,
walks the base triangle's subdivision tree from a per-ray stack, and sends
each node's four children to a row of four culling tiles. A tile builds the
six prism corners of its child from an 11-bit height range and rejects the
child when all corners lie on one side of the ray in x, y, x+y or x-y, or
outside the t interval. Surviving leaves leave on a 64-bit result link. The
block is built on ASAP7 at 1.0 GHz as a top, `holdenite_scu`, with
`ROWS` x 4 copies of one hardened tile, `scu_tile`.

![Placed block, top column and tile array, run top-place-8](runs/holdenite_scu_place.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and link
formats are in [doc/interface.rst](doc/interface.rst), and the review table
is [doc/design_review.rst](doc/design_review.rst).

## Status

Not signed off. Both levels are placed at full size with scan flops and
stitched chains. The tile is through its clock tree and global routing with
no overflow, setup within 7 ps and hold met at SS and FF (run tile-r08), and
its detailed routing was running when this was written. The top is placed
with a 70 um column at +0.5 ps (run top-place-8, on tile views
estimated after the tile's tree); its tree, routing and GDS have not been
run on this netlist. Neither level has a GDS or a whole sign-off run yet.
Every known miss stands in [signoff/pending](signoff/pending) with its
figure. `ROWS` is 3 after trial synthesis (see
[runs/rows-decision.rst](runs/rows-decision.rst)), so the block has twelve
tiles and tests six subtriangles a cycle. The RTL is not frozen.

| target | limit | measured | source |
|---|---|---|---|
| tile tests per 1000 cycles, sustained | at least 500 | 501 | top bench `workload`, run s2_top_bench_merge, commit 07e25eb |
| tile tests per 1000 cycles, leaf-heavy walks | 500 (full rate) | 482 over 240 pairs | run s2_top_bench_merge, commit 07e25eb |
| false rejects against the exact model | 0 | 0 in every bench run, 0 over 2,660 model walks | run s2_top_bench_merge; `model.test_model` |
| top bench | all pass | 15 of 15 items, 12 runs | run s2_top_bench_merge, commit 07e25eb |
| tile bench | all pass | 9 of 9 items, 6 runs | run s2_tile_bench, commit 07eb2a8 |
| coverage, lines and branches | at least 90% | top 1143/1143 and 391/391; tile 165/165 and 28/28 | runs s2_cov_top_merge (commit 0467636), s2-cov_tile (commit cf77122) |
| mutants caught, top | 26 of 30, 14 of 20 control | 24 of 30, 16 of 20 | run s2-e3_mut_top, commit 1cec9e3 |
| mutants caught, tile | 26 of 30, 14 of 20 control | 30 of 30, 19 of 20 | run s2-mut_tile, commit cf77122 |
| four-state reset, no unknown control output | pass | tile and top pass | `make reset-x`, commit ec34dc0 |
| scan shift through every chain | pass | tile 4 chains of 2,062 flops, block 8 chains | run sim-checks-1 (tile after its tree, block at placement; before the chains were reordered after the tree) |
| tile setup slack at SS | 0 at sign-off | 0.0 ps placed; +0.1 ps after the tree; -7.0 ps after global route, where setup is not repaired | run tile-r08, commit 44053db |
| tile hold slack at SS / FF | 0 at sign-off | +1.4 / +0.1 ps after global route | run tile-r08 |
| tile skew inside the tile | 30 ps | 53.9 ps, insertion 265.2 ps at SS | run tile-r08 |
| tile global-route overflow | 0 | 0 | run tile-r08 |
| tile cells | at most 54,000 | 37,725 placed, 42,098 after global route | run tile-r08 |
| tile utilization | 58% start | 58.4% placed, 63.6% after global route | run tile-r08 |
| tile hold-buffer area | under 8% | 2.3% after global route | run tile-r08 |
| SLVT share | at most 35% | tile 1.8%, top 0% | runs tile-r08, top-place-8 |
| channels between tiles | at most 10 um | 1.920 um, 17 channels | run checks-cts-1 |
| facing-pin offsets | 0 | 0 over 52 facing groups | run checks-cts-1 |
| pass-through latency of `hit_return` | at most 5, equal for all bits | 3 on all 512 bits | run checks-cts-1 |
| top placed setup slack at SS | about -50 ps or better | +0.5 ps, TNS 0 (estimated tile views) | run top-place-8, commit 2eb5f89 |
| top cells (own), synthesized | at most 48,000 | 68,772; no scheme at the pair rate found below about 52,000 | runs top-syn-2 (commit 07e25eb), top-size-1 |
| top clock tree | tile pins within 20 ps | tile pins 7.8 ps apart, top skew 175.8 ps, insertion about 780 ps at SS | run top-cts-1 (netlist before the retiming, 45 um column) |
| routing, GDS, IR, DRC, LVS, whole sign-off | as the limits say | not finished: the tile's detailed routing was running | |

![Placed tile, run tile-r08](runs/scu_tile_place.png)

Run tile-r08 reorders every scan chain after the clock tree through the
registers of one clock branch at a time, latest branches first, which took
the tile's hold buffers from 7,536 to 2,276 (doc/floorplan.rst, "Scan
chains"). Run top-place-7 showed that the top's shear unit was slow for wire,
not logic: a 70 um column instead of 45 um took the placed top from
-946.4 ps to -85.6 ps, and the one path beyond -40 ps came from two registers
that synthesis had merged. `make signoff` has not been run end to end yet.

The main open work, in order: finish the tile's detailed routing, GDS,
views and whole sign-off; the top's tree and routing on the final tile
views; flat timing on routed views; the top's cell count (run top-size-1);
then RTL freeze.

## Use

Tools that the project needs, all on the build machine's PATH: Yosys (with
read_slang), OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout (for
the GDS), pngquant (for the layout pictures), Python 3, GNU make, and
`signoff`, the sign-off command, which judges every level. Only a run of
`signoff` that ends in SIGNOFF PASS counts as signed off.

| command | what it does |
|---|---|
| `make test` | the test command: model test, sign-off of design, bench and mutants at both levels, the four-state reset run, the tile through global placement with the floorplan check and early sign-off, the top's synthesis with early sign-off |
| `python3 -m unittest model.test_model` | the model's own test |
| `python3 -m model.gen_cases` | regenerates tests/cases |
| `make tile-place`, `make top-place` | a level through detailed placement |
| `make tile`, `make top-gds` | a level through routing, GDS and final reports |
| `make tile-views`, `make top-views` | hand-off views: abstract LEF, Liberty for SS, TT and FF (each from a session of its own), netlist, SPEF per corner, SDC, GDS |
| `make signoff` | both levels from a clean checkout to GDS and views, `signoff` on each level, the four-state reset run, scan shift through every chain and the project's own layout checks (hours) |
| `make reset-x`, `make scan-tile`, `make scan-block` | four-state reset run in Icarus; scan shift simulation of the final netlists |
| `make checks`, `make checks-fail-once` | the project's own layout and timing checks, and each of them on a broken input |

`build/` holds every result and is never committed.
