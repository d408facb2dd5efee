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

Not signed off as a block. The tile is signed off: run tile-r10 (a whole
rebuild with a slew margin, a hold margin of 10 ps and clock-leaf upsizing)
routed clean and ends in SIGNOFF PASS in both modes (run tile_full_s5b, 26
checks: DRC, LVS, routing, IR, equivalence, gate-level simulation, bench,
coverage and mutants among them). The top (run top-route-3) is routed to GDS
with 33 router markers left, because the router's stubborn-tiles pass ran
the machine out of memory three times and the route now ends before it. Its
first whole sign-off (run top_full_s5) passes bench, design, coverage,
equivalence, RTL equivalence, gate-level simulation, placement, grid,
macros, corners and power, and fails slack (-24.4 ps setup at SS on 2
endpoints, -7.2 ps hold at FF on 17), LVS (one short of VDD to three
hit_return_in nets), IR (6.9% against 2%), parasitics and electrical (the
512 hit_return_out ports have no top wire or port buffer), structure,
crossings, size and mutants. Scan shift passes through all 8 chains of the
final netlists; flat timing and the skew across the hierarchy fail.
Every known miss stands in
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
| tile bench | all pass | 9 of 9 items, 6 runs | run tile_full_s5b, flow of commit ceb01ae, RTL b9749b9 |
| coverage, lines and branches | at least 90% | top 1143/1143 and 391/391; tile 166/166 and 28/28 | runs s2_cov_top_merge (commit 0467636), tile_full_s5b |
| mutants caught, top | 26 of 30, 14 of 20 control | 25 of 30, 16 of 20 | run s3_mut_top, commit 58b665e |
| mutants caught, tile | 26 of 30, 14 of 20 control | 30 of 30, 19 of 20 | run tile_full_s5b |
| four-state reset, no unknown control output | pass | tile and top pass | `make reset-x`, commit ec34dc0 |
| scan shift through every chain | pass | tile: 4 chains of the final netlist; block: all 8 chains of the final netlists | `make scan-tile` on tile-r10; `make scan-block` on top-route-3 |
| tile setup / hold slack, routed | 0 | setup +0.4 ps at SS (output budget), hold +1.8 ps at FF (`hit_in[1]`) | run tile_full_s5b on tile-r10 |
| tile electrical and clock slew | Liberty and 60 ps at TT | 0 pins over; worst data pin 312.8 ps at SS (limit 320); clock pins at most 44.8 ps at TT | run tile_full_s5b |
| tile DRC, LVS, routing | clean | DRC 0 (258 rules, the deck's 36-window sample), LVS pass (traced), 0 opens and shorts | run tile_full_s5b |
| tile IR drop | at most 1% | 0.55% (VSS), 0.49% (VDD) | run tile_full_s5b |
| tile skew inside the tile | 30 ps | 43.4 ps at SS routed (port registers within 20.8 ps of the mean, limit 50) | run tile-r10 final reports; tile_full_s5b |
| tile cells | at most 54,000 | 42,807 placed and routed | run tile-r10 |
| tile utilization | 58% start | 58.0% start, 64.0% final | run tile-r10 (stage reports; own check `check-utilization` stops on the top's missing final database) |
| tile hold-buffer area | under 8% | 2.96% | own check `check-hold-share` on tile-r10 |
| SLVT share | at most 35% | tile 1.8%, top 1.68%, whole block 1.82% of 592,916 cells | own check `check-slvt`, run checks-5 (tile-r10, top-route-3) |
| channels between tiles | at most 10 um | 1.920 um, 17 channels, on the routed top | own check `check-channels`, run checks-5 |
| facing-pin offsets | 0 | 0 over 52 facing groups, routed top | run checks-5 |
| pass-through latency of `hit_return` | at most 5, equal for all bits | 3 on all 512 bits, final netlists | run checks-5 |
| top setup / hold, routed | 0 | setup -24.4 ps at SS (2 endpoints), hold -7.2 ps at FF (17), -0.7 ps at TT (1); global route -4.1 / +4.5 ps | run top_full_s5 on top-route-3 |
| top global route overflow | 0 | 0, in 8 minutes (58 in top-route-2) | run top-route-3 |
| top cells (own), synthesized | at most 48,000 | 68,772; no scheme at the pair rate found below about 52,000 | runs top-syn-2 (commit 07e25eb), top-size-1 |
| top clock tree | tile pins within 20 ps | tile pins 358.7 to 373.3 ps (14.6 ps); top registers 602.4 to 711.8 ps, the latest being the tiles' reset register in the strip; tile registers 626.6 ps, top mean 628.2 ps at SS | run top-route-3 (7_tree) |
| top detailed route, GDS, whole sign-off | as the limits say | routed with 33 router markers (31 scan-enable wires against VSS on M3 in the column, 2 on M6 over a tile); GDS written; sign-off fails slack, LVS (one short), IR 6.98%, parasitics, electrical, structure, crossings, size, mutants | runs top-route-3, top_full_s5 |
| flat timing of the block | 0 at SS and FF, both modes | setup -24.4 ps and hold -36.6 ps at SS, hold -14.8 ps at FF (tile verdict_out into the top's collector); shift-mode scan hops between tiles not timed | own check `check-flat-timing`, run checks-5 |
| skew across the hierarchy | at most 100 ps | 128.4 ps at SS on rst_n into the tiles; 99.4 ps at FF | run checks-5 |

![Routed tile, run tile-r10](runs/scu_tile_route.png)

![Routed top, run top-route-3](runs/holdenite_scu_route.png)

Run tile-r10 rebuilt the tile from an empty build folder in about 70 minutes
(54 of them in detailed route) and closed its last three misses of run
tile_full_s4b without an ECO: electrical repair now keeps 5% under the slew
limit, the hold margin is 10 ps (the pass-through inputs lose about 8 ps
between global route and extraction), and leaf clock drivers over 55 ps at
SS go one size up after the tree. The ECO stage stays scripted but off: a
trial on the routed tile showed that the detailed router keeps no wires that
it reads from a database in a new session (7,514 untouched nets broken after
its first pass, run tile-r10), so an ECO costs a full detailed route.
Run top-route-3 gave the clock trunks a 0.16 um rule that fits a global-route
cell, which took the top's global route from 58 to 8 minutes with the rule
kept. `make signoff` has not been run end to end yet. Flat timing of the
block and the skew across the hierarchy wait for the routed top.

The main open work, in order: the top's clock (tile pins spread 59.9 ps
routed against 14.6 ps estimated, and the reset register in the strip late),
which sets flat hold and the skew across the hierarchy; the LVS short and the
router's 33 markers; the top's grid (6.9% drop); port buffers and wires on
the hit_return_out ports; the constant outputs, unread inputs and the reset
crossing on the final netlist; the untimed shift-mode scan hops in flat
timing; the top's cell count (run top-size-1); `make signoff` end to end.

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
