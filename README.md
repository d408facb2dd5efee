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

Not signed off. The tile is routed to GDS and passes 23 checks of its
sign-off (DRC, LVS, routing, IR, equivalence, gate-level simulation, bench,
coverage, mutants among them); it is open on hold at FF on two input ports
(-1.8 ps), on ten data pins 0.1 to 3.2 ps over the 320 ps slew limit, and
fails clocks on one clock pin at 62.4 ps against 60 ps (runs tile-r09 and
tile_full_s4b). The top is through global route with no overflow and timing
met on the routed estimates (+0.2 ps setup at SS, +3.6 ps hold at FF, run
top-route-2); its detailed route was still running when this was written,
so it has no GDS or sign-off yet. Every known miss stands in
[signoff/pending](signoff/pending) with its figure. `ROWS` is 3 after trial
synthesis (see [runs/rows-decision.rst](runs/rows-decision.rst)), so the
block has twelve tiles and tests six subtriangles a cycle. The RTL is frozen
at commit b9749b9 (doc/spec.rst, "RTL freeze").

| target | limit | measured | source |
|---|---|---|---|
| tile tests per 1000 cycles, sustained | at least 500 | 501 | top bench `workload`, run s3_mut_bench, commit 58b665e |
| tile tests per 1000 cycles, leaf-heavy walks | 500 (full rate) | 482 over 240 pairs | run s3_mut_bench, commit 58b665e |
| false rejects against the exact model | 0 | 0 in every bench run, 0 over 2,660 model walks | run s3_mut_bench; `model.test_model` |
| top bench | all pass | 15 of 15 items, 12 runs | run s3_mut_bench, commit 58b665e |
| tile bench | all pass | 9 of 9 items, 6 runs | run tile_full_s4b, commit a8645a7 |
| coverage, lines and branches | at least 90% | top 1143/1143 and 391/391; tile 166/166 and 28/28 | runs s2_cov_top_merge (commit 0467636), tile_full_s4b |
| mutants caught, top | 26 of 30, 14 of 20 control | 25 of 30, 16 of 20 | run s3_mut_top, commit 58b665e |
| mutants caught, tile | 26 of 30, 14 of 20 control | 30 of 30, 19 of 20 | run tile_full_s4b |
| four-state reset, no unknown control output | pass | tile and top pass | `make reset-x`, commit ec34dc0 |
| scan shift through every chain | pass | tile: the four reordered chains of the final netlist pass; block: 8 chains at placement | `make scan-tile` on tile-r09; run sim-checks-1 (block, before the reorder) |
| tile setup / hold slack, routed | 0 | setup +3.0 ps at SS; hold +9.7 ps at SS, -1.8 ps at FF on 2 of 16,530 endpoints | run tile_full_s4b on tile-r09 |
| tile electrical and clock slew | Liberty and 60 ps at TT | 10 data pins at 320.1 to 323.2 ps (limit 320); one clock pin 62.4 ps | run tile_full_s4b |
| tile DRC, LVS, routing | clean | DRC 0 (258 rules), LVS pass (traced), 0 opens and shorts | run tile_full_s4b |
| tile IR drop | at most 1% | 0.54% (VSS), 0.48% (VDD) | run tile_full_s4b |
| tile skew inside the tile | 30 ps | 47.9 ps at SS routed (port registers within 26.8 ps of the mean) | run tile-r09 final reports; tile_full_s4b |
| tile cells | at most 54,000 | 42,386 placed and routed | run tile-r09 |
| tile utilization | 58% start | 58.0% start, 63.8% final | run tile-r09 (own check `check-utilization` stops on the top's missing final database) |
| tile hold-buffer area | under 8% | 2.55% | own check `check-hold-share` on tile-r09 |
| SLVT share | at most 35% | tile 1.9%, top 1.3% (global route) | runs tile-r09, top-route-2 (stage reports) |
| channels between tiles | at most 10 um | 1.920 um, 17 channels | run checks-cts-1 |
| facing-pin offsets | 0 | 0 over 52 facing groups | run checks-cts-1 |
| pass-through latency of `hit_return` | at most 5, equal for all bits | 3 on all 512 bits | run checks-cts-1 |
| top setup / hold at global route | 0 | +0.2 ps at SS, hold +3.6 ps at FF | run top-route-2 (8_grt), commit 118fc91 |
| top global route overflow | 0 | 0 (4,752 in top-place-9, 8,375 without the guard layer) | run top-route-2 |
| top cells (own), synthesized | at most 48,000 | 68,772; no scheme at the pair rate found below about 52,000 | runs top-syn-2 (commit 07e25eb), top-size-1 |
| top clock tree | tile pins within 20 ps | tile pins 7.6 ps apart; top registers 598.6 to 724.2 ps (125.6 ps, set by a few late registers), insertion 637.9 ps mean at SS | run top-route-2 (7_tree) |
| top detailed route, GDS, whole sign-off | as the limits say | detailed route running (24,578 markers after the first of its passes); no GDS or sign-off | run top-route-2 |

![Routed tile, run tile-r09](runs/scu_tile_route.png)

Run tile-r09 rebuilt the tile from its tree with port buffers on every
output that shares a net with logic, a hold margin of 5 ps, setup repair on
the global routes and a window of free M6 around its four centre pins
(doc/floorplan.rst, "Clock, reset and test signals"). Run top-route-2 found
why the top's global route overflowed over the tiles: OpenROAD's global
router reached a macro's pin only from the macro's edge when the pin's layer
was all obstruction, and it blocks the highest routing layer over a macro
whose obstructions reach the layer below. The tile's window and a guard
layer above M7 with no capacity took the overflow to zero. The ECO stage is
scripted but off: its detailed route takes the whole tile again (runs
tile-r08, tile-r09). `make signoff` has not been run end to end yet. Flat
timing of the block and the skew across the hierarchy wait for the routed
top.

The main open work, in order: finish the top's detailed route, GDS, views
and sign-off; flat timing and the project's checks on the routed views of
both levels; an ECO that reroutes only the nets it changes, for the tile's
last few ps; a clock-trunk rule that fits a global-route cell (the top's
global route spent most of its hour dropping the wide one); the top's cell
count (run top-size-1).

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
