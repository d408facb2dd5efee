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

Not signed off. The tile is routed to GDS with every physical check of the
sign-off passing (DRC, LVS, routing, IR, clocks, equivalence, gate-level
simulation), and is open on a few picoseconds of slack and on three scan
outputs without a port buffer (runs tile-r08 and tile_full_s3b). The top is
placed on the routed tile's views at +0.2 ps and through its clock tree at
-26.1 ps (run top-place-9); it has no routed database yet. Every known miss
stands in [signoff/pending](signoff/pending) with its figure. `ROWS` is 3
after trial synthesis (see [runs/rows-decision.rst](runs/rows-decision.rst)),
so the block has twelve tiles and tests six subtriangles a cycle. The RTL is
not frozen.

| target | limit | measured | source |
|---|---|---|---|
| tile tests per 1000 cycles, sustained | at least 500 | 501 | top bench `workload`, run s3_mut_bench, commit 58b665e |
| tile tests per 1000 cycles, leaf-heavy walks | 500 (full rate) | 482 over 240 pairs | run s3_mut_bench, commit 58b665e |
| false rejects against the exact model | 0 | 0 in every bench run, 0 over 2,660 model walks | run s3_mut_bench; `model.test_model` |
| top bench | all pass | 15 of 15 items, 12 runs | run s3_mut_bench, commit 58b665e |
| tile bench | all pass | 9 of 9 items, 6 runs | run tile_full_s3b, commit 26d0aee |
| coverage, lines and branches | at least 90% | top 1143/1143 and 391/391; tile 165/165 and 28/28 | runs s2_cov_top_merge (commit 0467636), tile_full_s3b |
| mutants caught, top | 26 of 30, 14 of 20 control | 25 of 30, 16 of 20 | run s3_mut_top, commit 58b665e |
| mutants caught, tile | 26 of 30, 14 of 20 control | 30 of 30, 19 of 20 | run tile_full_s3b |
| four-state reset, no unknown control output | pass | tile and top pass | `make reset-x`, commit ec34dc0 |
| scan shift through every chain | pass | tile: the four reordered chains of the routed netlist pass; block: 8 chains at placement | `make scan-tile` on tile-r08 (this session); run sim-checks-1 (block, before the reorder) |
| tile setup / hold slack, routed | 0 | setup -1.5 ps at SS (one output), hold -1.4 ps at SS and -3.0 ps at FF (15 endpoints) | run tile_full_s3b on tile-r08, commit 26d0aee |
| tile DRC, LVS, routing | clean | DRC 0 (258 rules), LVS pass (traced), 0 opens and shorts | run tile_full_s3b |
| tile IR drop | at most 1% | 0.54% | run tile_full_s3b |
| tile skew inside the tile | 30 ps | 45.4 ps at SS routed (port registers within 25.3 ps of the mean) | run tile-r08 final reports; tile_full_s3b |
| tile cells | at most 54,000 | 42,099 placed and routed | run tile_full_s3b |
| tile utilization | 58% start | 58.0% start, 63.6% final | own check `check-utilization` on tile-r08 |
| tile hold-buffer area | under 8% | 2.28% | own check `check-hold-share` on tile-r08 |
| SLVT share | at most 35% | tile 1.75%, top 0.23% (placed) | own check `check-slvt` on tile-r08 and top-place-9 |
| channels between tiles | at most 10 um | 1.920 um, 17 channels | run checks-cts-1 |
| facing-pin offsets | 0 | 0 over 52 facing groups | run checks-cts-1 |
| pass-through latency of `hit_return` | at most 5, equal for all bits | 3 on all 512 bits | run checks-cts-1 |
| top placed setup slack at SS | about -50 ps or better | +0.2 ps on the routed tile's views (+0.5 ps on estimated ones) | runs top-place-9, top-place-8, commit 2eb5f89 |
| top cells (own), synthesized | at most 48,000 | 68,772; no scheme at the pair rate found below about 52,000 | runs top-syn-2 (commit 07e25eb), top-size-1 |
| top clock tree | tile pins within 20 ps | tile pins 7.8 ps apart, top registers 574.7 to 707.3 ps (skew 132.6 ps), insertion 627.2 ps mean at SS | run top-place-9 (7_cts) |
| top routing, GDS, whole sign-off | as the limits say | not run | |

![Routed tile, run tile-r08](runs/scu_tile_route.png)

Run tile-r08 reorders every scan chain after the clock tree through the
registers of one clock branch at a time, latest branches first, which took
the tile's hold buffers from 7,536 to 2,276 (doc/floorplan.rst, "Scan
chains"). Run top-place-7 showed that the top's shear unit was slow for
wire, not logic: a 70 um column instead of 45 um took the placed top from
-946.4 ps to -85.6 ps, and with setup repair at placement it meets timing.
`make signoff` has not been run end to end yet. Flat timing of the block
and the skew across the hierarchy wait for the routed top.

The main open work, in order: rebuild the tile from its tree with the port
buffers and the corrected shift constraints (the ECO's detailed route does
not work incrementally yet); route the top on the tile's views (its global
route overflowed with estimated views) and cut its register skew; flat
timing on routed views; the top's cell count (run top-size-1); then RTL
freeze.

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
