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

Not signed off as a block. The tile is signed off: run tile-r11 (the
routed tile of run tile-r10, finished again so that every port's net keeps
the port's name) ends in SIGNOFF PASS in both modes (run tile_full_s6, 26
checks: DRC, LVS, routing, IR, equivalence, gate-level simulation, bench,
coverage and mutants among them). The top's latest routed layout is run
top-route-6 (commit 75d7ff9), routed to GDS with 65 router markers. Its
whole sign-off (run top_full_s8b, 72 minutes) passes 21 groups, among them
lock, design, bench, coverage, mutants, equivalence, RTL equivalence,
gate-level simulation, grid, placement, power, corners, macros, sdc,
constrained, exceptions, parasitics, structure, crossings and levels, and
electrical on every item of its own (it failed only on its stale pending
row, since removed). It fails slack (setup -5.2 ps at SS on
`hit_return_in` into row 0's tiles, hold -7.1 ps at FF on an SRAM's write
data), LVS (2 shorts on M3 at the rails' via stacks), routing (64 markers
and 20 shorts: 36 on M3 at the column's via stacks, the rest where the
tiles' central nets drop on M7 beside a strap pair), IR (VSS 2.04% at a
register file, against 2%), DRC (21 V7.AUX.1 markers where the tiles'
straps end 26 nm into an M8 rail; the 54,424 V6 markers are gone), clocks
(clock slew 66.5 ps at TT on 5 pins, port skew 83.5 ps on the reset
synchronizer) and size. The flow at commit 94bfa64 answers the slack-free
part of these misses (two-cut rail stacks, straps clear of the tiles'
central pins, SRAM straps, M8 rails clear of the tile rows' edges, twinned
clock leaf drivers, the reset synchronizer in the column); its run
top-route-7 has reached global route (0 overflow, setup +14.3 ps, hold
+13.8 ps) and is not yet routed or signed off (see
[runs/top-route-7.rst](runs/top-route-7.rst)). Scan shift passes through
all 8 chains of the final netlists. Flat timing splices the tiles' side of
every boundary net into the top's SPEF (`scripts/flat_spef.py`). On
top-route-6 (run checks-8) the skew across the hierarchy passes (at most
95.2 ps), every tile-to-tile path passes, and flat timing fails on row 0's
`hit_in` from `hit_return_in` (setup -16.9 to -31.9 ps at SS) and the
top's own -7.1 ps hold. Every known miss stands in
[signoff/pending](signoff/pending) with its figure. `ROWS` is 3 after trial
synthesis (see [runs/rows-decision.rst](runs/rows-decision.rst)), so the
block has twelve tiles and tests six subtriangles a cycle. The RTL is frozen
at commit b9749b9 (doc/spec.rst, "RTL freeze").

| target | limit | measured | source |
|---|---|---|---|
| tile tests per 1000 cycles, sustained | at least 500 | 501 | top bench `workload`, run s3_mut_bench, commit 58b665e |
| tile tests per 1000 cycles, leaf-heavy walks | 500 (full rate) | 482 over 240 pairs | run s3_mut_bench, commit 58b665e |
| false rejects against the exact model | 0 | 0 in every bench run, 0 over 2,660 model walks | run s3_mut_bench; `model.test_model` |
| top bench | all pass | 15 of 15 items, 12 runs | run top_full_s6, commit 2ce24ec |
| tile bench | all pass | 9 of 9 items, 6 runs | run tile_full_s6 on tile-r11 |
| coverage, lines and branches | at least 90% | top 1144/1144 and 391/391; tile 166/166 and 28/28 | runs top_cov_s6 and top_full_s6 (commit 2ce24ec), tile_full_s6 |
| mutants caught, top | 26 of 30, 14 of 20 control | 26 of 30, 17 of 20 | runs top_mut_s6 and top_full_s6, commit 2ce24ec |
| mutants caught, tile | 26 of 30, 14 of 20 control | 30 of 30, 19 of 20 | run tile_full_s6 |
| four-state reset, no unknown control output | pass | tile and top pass | `make reset-x`, commit ec34dc0 |
| scan shift through every chain | pass | tile: 4 chains of the final netlist; block: all 8 chains of the final netlists | `make scan-tile` on tile-r10; `make scan-block` on top-route-6 and tile-r11 |
| tile setup / hold slack, routed | 0 | setup +0.4 ps at SS (output budget), hold +1.8 ps at FF (`hit_in[1]`) | run tile_full_s6 on tile-r11 |
| tile electrical and clock slew | Liberty and 60 ps at TT | 0 pins over; worst data pin 312.8 ps at SS (limit 320); clock pins at most 44.8 ps at TT | runs tile_full_s5b, tile_full_s6 |
| tile DRC, LVS, routing | clean | DRC 0 (the deck's 36-window sample), LVS pass (traced), 0 opens and shorts | run tile_full_s6 |
| tile IR drop | at most 1% | 0.55% (VSS), 0.49% (VDD) | runs tile_full_s5b, tile_full_s6 |
| tile skew inside the tile | 30 ps | 43.4 ps at SS routed (port registers within 20.8 ps of the mean, limit 50) | run tile-r10 final reports; tile_full_s5b |
| tile cells | at most 54,000 | 42,807 placed and routed | run tile-r10 |
| tile utilization | 58% start | 58.0% start, 64.0% final | own check `check-utilization`, run checks-6 on tile-r11 |
| tile hold-buffer area | under 8% | 2.96% | own check `check-hold-share`, run checks-6 on tile-r11 |
| SLVT share | at most 35% | tile 1.84%, top 1.32%, whole block 1.77% of 596,969 cells | own check `check-slvt`, runs checks-6 (tile) and checks-8 (top-route-6) |
| channels between tiles | at most 10 um | 1.920 um, 17 channels, on the routed top | own check `check-channels`, run checks-8 |
| facing-pin offsets | 0 | 0 over 52 facing groups, routed top | run checks-8 |
| pass-through latency of `hit_return` | at most 5, equal for all bits | 3 on all 512 bits, final netlists | run checks-8 |
| top setup / hold, routed | 0 | setup -5.2 ps at SS (10 endpoints, `hit_return_in` into row 0's tiles 2 and 3), hold -7.1 ps at FF in both modes (7 endpoints, write data of stack register file 0); global route +13.0 / +14.3 ps | run top_full_s8b on top-route-6, commit 75d7ff9 |
| top global route overflow | 0 | 0 | runs top-route-6, top-route-7 |
| top cells (own), synthesized | at most 48,000 | 68,772; no scheme at the pair rate found below about 52,000 | runs top-syn-2 (commit 07e25eb), top-size-1 |
| top clock tree | tile pins within 20 ps a row | routed at SS: tile pins 307.6 to 372.6 ps (19.4 ps within a row); top registers 568.4 to 688.7 ps, mean 601.0 ps against the tiles' 594.9 ps; SRAM clock pins +1.1 to +101.2 ps from the mean; clock slew 66.5 ps at TT on 5 pins (limit 60); port skew 83.5 ps at SS on the reset synchronizer (limit 50) | runs top-route-6, top_full_s8b |
| top detailed route, GDS, whole sign-off | as the limits say | routed with 65 router markers; GDS written; sign-off passes 21 groups and fails slack, LVS (2 shorts), routing (64 markers, 20 shorts), IR, DRC (21 V7.AUX.1), clocks and size | runs top-route-6, top_full_s8b |
| top IR drop | at most 2% | VDD passes; VSS 2.04% (14.3 mV) at stack register file 1 | run top_full_s8b |
| flat timing of the block | 0 at SS and FF, both modes | setup -31.9 ps at SS (func) on row 0's `hit_in` from `hit_return_in`; hold -7.1 ps at FF (the top's write data into an SRAM); tile to tile at least +434.8 ps setup at SS and +73.1 ps hold at FF | own check `check-flat-timing` with the spliced SPEF, run checks-8 on top-route-6 and tile-r11 |
| skew across the hierarchy | at most 100 ps | 94.5 ps at SS (`rst_n` into tile r0c3), 95.2 ps at FF | run checks-8 |

![Routed tile, run tile-r10](runs/scu_tile_route.png)

![Routed top, run top-route-6](runs/holdenite_scu_route.png)

Run tile-r10 rebuilt the tile from an empty build folder in about 70 minutes
(54 of them in detailed route) and closed its last misses without an ECO.
The ECO stage stays scripted but off: a trial on the routed tile showed
that the detailed router keeps no wires that it reads from a database in a
new session (7,514 untouched nets broken after its first pass, run
tile-r10), so an ECO costs a full detailed route, about 100 minutes for the
top at six threads. Run top-route-4 took the top's misses of run
top_full_s5 one by one (see [runs/top-route-4.rst](runs/top-route-4.rst)):
a south band of output port buffers, rows clear of the die edges (the LVS
short), denser tile straps over the strip, a trunk estimate at the extracted
values and trunks at the default rule, SRAM clock pins on register leaves
only, the reset's strip register beside the column, and a false setup path
through the tile scan ports in the functional mode. Its detailed route ran
at six threads alone on the machine through the router's stubborn-tiles
passes without running out of memory. `make signoff` has not been run end
to end yet.

The top has an ECO stage of the same kind (`TOP_ECO=1`, off by default,
`flow/eco.tcl` with the global route's guard layer); it has not been run on
the top.

The main open work after run top-route-6, in order: the detailed route of
run top-route-7 and a whole `signoff` of it, to judge the two-cut rail
stacks (the column's 36 M3 markers and the 2 LVS shorts), the pairs clear
of the tiles' central pins (the M5 to M7 markers of tile columns 2 and 3),
the SRAM straps (IR), the M8 offset (V7.AUX.1), the twinned leaf drivers
(clock slew) and the reset synchronizer's place (port skew); then the
setup -5.2 ps and hold -7.1 ps misses (the ECO stage, or a hold budget at
the SRAMs' write pins, whose clocks come up to 101 ps after the top's
register mean); row 0's `hit_in` setup in flat timing (-31.9 ps, a budget
of the `hit_return` pass-through between the top's input ports, the top's
hold buffers and the tile's); the top's cell count (run top-size-1);
`make signoff` end to end.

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
