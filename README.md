# Holdenite-SCU

Holdenite-SCU is the displaced micro-mesh shell culler of a ray-tracing
GPU's intersection pipeline, built on ASAP7 at 1.0 GHz. Its top,
`holdenite_scu`, takes a ray and a base triangle from a 256-bit request
link, shears them into ray space in 24-bit fixed point, walks the triangle's
subdivision tree and sends each node's four children to a row of four
copies of the hardened tile `scu_tile`. Twelve tiles in three rows test six
subtriangles a cycle, each rejecting a child whose six prism corners lie on
one side of the ray or outside its t interval, and the surviving leaves
leave on a 64-bit result link.

![Routed block, top column and tile array, run make-signoff-3](runs/holdenite_scu_route.png)

## Targets

The limits are the specification's. Each figure names the run that made it
and the commit of that run, or of the RTL that it built.

| target | limit | measured | run and commit |
|---|---|---|---|
| tile tests per 1000 cycles, sustained | at least 500 | 500 exact, counted by the sign-off bench from the `job_count` port (7,500 jobs over cycles 701 to 5,700); the count at the first tiles agrees | sign-off bench, run hb_bench (RTL of commit 7fffecf) and sign-off top_record; `make throughput`, run make-signoff-3 |
| tile tests per 1000 cycles, leaf-heavy walks | 500 (full rate) | 480 exact (rows 500, 495, 446) | sign-off bench, run hb_bench (RTL of commit 7fffecf); `make throughput`, run make-signoff-3 |
| false rejects against the exact model | 0 | 0 in every bench run, 0 over 2,660 model walks | run s3_mut_bench (commit 58b665e) and `model.test_model` |
| top bench | all pass | 15 of 15 items in 12 runs | sign-off top_record, run make-signoff-3 (commit 11dd87e with the bench of 7fffecf) |
| tile bench | all pass | 9 of 9 items in 6 runs | run tile_full_s6 on tile-r11, RTL of commit b9749b9 |
| coverage, lines and branches | at least 90% | top 1153/1153 and 393/393, tile 166/166 and 28/28 | run hb_cov (RTL of commit 7fffecf), run tile_full_s6 (RTL of commit b9749b9) |
| mutants caught, top | 26 of 30, 14 of 20 control | 26 of 30, 17 of 20 (survivors traced in the verification plan) | run hb_cov (RTL of commit 7fffecf) |
| mutants caught, tile | 26 of 30, 14 of 20 control | 30 of 30, 19 of 20 | run tile_full_s6, RTL of commit b9749b9 |
| four-state reset, no unknown control output | pass | tile and top pass, `job_count` included | `make reset-x`, run make-signoff-3, commit 11dd87e |
| scan shift through every chain | pass | tile 4 of 4 chains, block 8 of 8 chains of the final netlists | `make scan-tile`, `make scan-block`, run make-signoff-3, commit 11dd87e |
| tile setup and hold slack, routed | 0 | setup +0.4 ps at SS (output budget), hold +1.8 ps at FF (`hit_in[1]`) | run tile_full_s6 on tile-r11 (RTL of commit b9749b9); the same layout rebuilt and signed off again in run make-signoff-2 (commit 0e3ca9d) |
| tile electrical and clock slew | Liberty and 60 ps at TT | 0 pins over. Worst data pin 312.8 ps at SS (limit 320), clock pins at most 44.8 ps at TT | runs tile_full_s5b (on tile-r10, commit ceb01ae) and tile_full_s6 |
| tile DRC, LVS, routing | clean | DRC 0 on the deck's 36-window sample, LVS passes (traced), 0 opens and shorts | run tile_full_s6, RTL of commit b9749b9 |
| tile IR drop | at most 1% | 0.55% (VSS), 0.49% (VDD) | runs tile_full_s5b (on tile-r10, commit ceb01ae) and tile_full_s6 |
| tile skew inside the tile | 30 ps | 43.4 ps at SS routed, port registers within 20.8 ps of the mean (limit 50) | final reports of run tile-r10 (commit ceb01ae), run tile_full_s5b |
| tile cells | at most 54,000 | 42,807 placed and routed | run tile-r10, commit ceb01ae |
| tile utilization | 58% start | 58.0% at the start, 64.0% final | own check `check-utilization`, run checks-6 on tile-r11 |
| tile hold-buffer area | under 8% | 2.96% | own check `check-hold-share`, run checks-6 on tile-r11 |
| SLVT share | at most 35% | tile 1.84%, top 1.40%, whole block 1.78% of 591,369 cells | own check `check-slvt`, run make-signoff-3, commit 11dd87e |
| channels between tiles | at most 10 um | 1.920 um, 17 channels, on the routed top | own check `check-channels`, run make-signoff-3, commit 11dd87e; every channel listed by `make array-report` |
| facing-pin offsets | 0 | 0 on the routed top | own check `check-channels`, run make-signoff-3, commit 11dd87e |
| pass-through latency of `hit_return` | at most 5, equal for all bits | passes on all 512 bits of the final netlists | own check `check-pass-through`, run make-signoff-3, commit 11dd87e (every bit listed by `make array-report`) |
| top setup and hold slack, routed | 0 | sign-off: setup +11.18 ps at SS, hold 0.0 ps at FF (func and shift); 36 of 36 slack items | run make-signoff-3, commit 11dd87e, sign-off top_record |
| top global route overflow | 0 | 0 | run make-signoff-3, commit 11dd87e |
| top cells (own), synthesized | at most 96,000 (1.5 x 64,000) | 68,469 | sign-off top_record (size check), run make-signoff-3, commit 11dd87e |
| top clock tree | tile pins within 20 ps | Routed. Tile pins 404.5 to 428.5 ps at SS (24.0 ps, over the 20 ps budget) and 285.1 to 305.8 ps at FF (20.7 ps). Top registers on midpoints 5.6 ps before the tiles' at SS and 7.4 ps after them at FF. The top's own registers spread 130.9 ps at SS (76.5 ps in run make-signoff-2), and the sign-off's port skew fails: 74.6 ps against 50. Clock slew 36.7 ps passes | run make-signoff-3, commit 11dd87e (final clock reports), sign-off top_record |
| top detailed route, GDS, whole sign-off | as the limits say | Routed with 1 router marker (an end-of-line keep-out on M4), GDS written. Whole sign-off top_record: 26 groups pass (slack, electrical, LVS, DRC with 0 judged markers, IR, equivalence, gate-level simulation, bench, coverage, mutants and the goals among them); SIGNOFF FAIL on clocks (port skew) and routing (the one marker) | run make-signoff-3, commit 11dd87e, sign-off top_record |
| top IR drop | at most 2% | 1.65% (11.5 mV) | sign-off top_record, run make-signoff-3, commit 11dd87e |
| flat timing of the block | 0 at SS and FF, both modes | SS passes in both modes (row 0's `hit_in` from the ports +20.9 ps). FF fails: hold -8.1 ps at `g_row[1].u_dispatcher.operand[183]_reg/SI`, and the input delay's reference (every register against the top's own, midpoints) -7.5 ps against 5 (4.1 ps at SS). Run make-signoff-2, without the counter, passed every path and read -7.0 ps | own check `check-flat-timing`, run make-signoff-3, commit 11dd87e |
| skew across the hierarchy | at most 100 ps | 90.4 ps at SS, 79.9 ps at FF (58.7 and 58.5 ps in run make-signoff-2) | own check `check-flat-timing`, run make-signoff-3, commit 11dd87e |

## Status

The tile is signed off. Its layout, rebuilt from an empty build folder in
`make signoff` (run make-signoff-2, commit 0e3ca9d) with views identical to
those of run tile-r11, gives SIGNOFF PASS in its sign-off (27 groups, DRC,
LVS, routing, IR, equivalence, gate-level simulation, bench, coverage and
mutants among them), under the release bars (run tile_release), and again
in run make-signoff-3.

The block is not signed off. The design now has a job counter port,
`job_count`, from which the sign-off bench counts the throughput exactly,
so the throughput goal has its figure (500) and passes. Its first layout,
run make-signoff-3 (record in [runs/make-signoff-3.rst](runs/make-signoff-3.rst),
commit 11dd87e), passes 26 groups of its sign-off top_record, the goals
among them, and fails two, each now in `signoff/pending` with its figure:

- Port skew: a port register of the request link comes 74.6 ps after the
  port registers' mean at SS, against 50. The tree builder gave the top's
  own register tree 116.2 ps of skew on this placement (67.2 ps on run
  make-signoff-2's), and the tree stage balances clock gates but neither
  bounds the top's skew nor balances the free tree's leaves.
- Routing: one router marker, an end-of-line keep-out on M4 near the west
  pins, left after the detailed route's eighth pass.

Flat timing fails at FF: hold -8.1 ps on a scan input of row 1's
dispatcher, and the input delay's reference -7.5 ps against 5 (4.1 ps at
SS). The register tree's feed still dips from M6 to M4 under 30 of the
grid's via pads (6.16 kohm against an estimate of about 4.6): the router
keeps a track 0.041 um from the pads, which the strip's M6 rule of 0.048 um
(commit 2f367b8) does not pass. Every other own step passes. The previous
layout, run make-signoff-2 (no counter), passed every sign-off group except
the then figureless throughput goal, and failed only the flat reference
(-7.0 ps at FF).

Also open, outside the list: the tile pins lie within 24.0 ps at SS and
20.7 ps at FF, over the 20 ps budget between tile pins, because rows 1 and
2 share one drop; and the timing models leave out the OCV derate (see the
integration notes).

Release 1.0 is described in [the release note](doc/release.rst).

`ROWS` is 3 after trial synthesis (see the record
[Row count after trial synthesis](runs/rows-decision.rst)), and the RTL is
frozen at commit b9749b9 (see the
[specification](doc/spec.rst), "RTL freeze"). The ports and link formats
are given in the [interface](doc/interface.rst), the hand-off views in the
[integration notes](doc/integration.rst), and the earlier layout runs in
the [history of the top's layout](runs/history.rst).

## Tools

The project needs these tools on the build machine's PATH: Yosys (with
read_slang), OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout (for
the GDS), pngquant (for the layout pictures), Python 3, GNU make, and
`signoff`, the sign-off command, which judges every level. Only a run of
`signoff` that ends in SIGNOFF PASS counts as signed off.

## Commands

| command | what it does |
|---|---|
| `make test` | the test command, which runs the model test, sign-off of design, bench, coverage and mutants at both levels, the four-state reset run, the throughput count and its failing copy, the tile through global placement with the floorplan check and early sign-off, and the top's synthesis with early sign-off |
| `python3 -m unittest model.test_model` | the model's own test |
| `python3 -m model.gen_cases` | regenerates tests/cases |
| `make tile-place`, `make top-place` | a level through detailed placement |
| `make tile`, `make top-gds` | a level through routing, GDS and final reports |
| `make tile-views`, `make top-views` | hand-off views of one level: abstract LEF, Liberty for SS, TT and FF (each from a session of its own), netlist, SPEF per corner, SDC, GDS |
| `make handoff` | the views of both levels, with their netlists with supply pins and pin-order files, and a manifest of them in build/handoff/manifest.txt |
| `make handoff-check` | reads each level's LEF and Liberty as an integrator would and compares every port's timing with the level's budgets and its own final reports |
| `make array-report` | lists every channel width, facing-pin offset and `hit_return` bit latency of the routed top |
| `make signoff` | both levels from a clean checkout to GDS and views, `signoff` on each level, the four-state reset run, the throughput count, scan shift through every chain and the project's own layout checks (hours) |
| `make reset-x`, `make scan-tile`, `make scan-block` | four-state reset run in Icarus, and scan shift simulation of the final netlists |
| `make throughput` | the exact count of tile tests per 1000 cycles on the `workload` and `leafheavy` runs of the top bench (Verilator) |
| `make throughput-fail` | the same count on a broken copy of the row dispatcher, which must fail |
| `make checks`, `make checks-fail-once` | the project's own layout and timing checks, and each of them on a broken input |

`build/` holds every result and is never committed.
