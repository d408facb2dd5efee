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

![Routed block, top column and tile array, run make-signoff-8 (layout of run order-1 with the hold ECO)](runs/holdenite_scu_route.png)

## Targets

The limits are the specification's. Each figure names the run that made it
and the commit of that run, or of the RTL that it built. Run
make-signoff-9 is one `make signoff THREADS=8` from a clean clone of
commit e3d90bd (RTL of commit 0f12fb0), whose top's clock tree has the
register feed's repeaters; its top ran from the tree stage on. Run
make-signoff-8 is one `make signoff` of commit 9c69cbd on the layout of
run order-1 with the hold ECO of run hold-eco-6, before the repeaters: the
top rows that still name it are of that layout. Figures of earlier runs
are of layouts and RTL that neither changes.

| target | limit | measured | run and commit |
|---|---|---|---|
| tile tests per 1000 cycles, sustained | at least 500 | 500 exact, counted by the sign-off bench from the `job_count` port (7,500 jobs over cycles 701 to 5,700); the count at the first tiles agrees | sign-off function checks, run fn3 (RTL of commit 0f12fb0); `make throughput`, run throughput-5 (same RTL) |
| tile tests per 1000 cycles, 85-job level-4 pairs | a job in every bus cycle of the window | 500 on all three rows (7,500 of 7,500 jobs), with every leaf culled or kept, and 500 on each row alone (1,000 of 1,000); with `ROWS` = 4, 500 on all rows (10,000 of 10,000) and on each row alone. The RTL of commit ce457b5 gave 499 and 494 (run sustained-1) | `make throughput`, run sustained-2 (RTL of commit 0f12fb0) |
| tile tests per 1000 cycles, leaf-heavy walks | 500 (full rate) | 500 exact (rows 1,250 each, 3,750 jobs over cycles 573 to 3,072) | `make throughput`, run throughput-5 (RTL of commit 0f12fb0) |
| false rejects against the exact model | 0 | 0 in every bench run, 0 over 2,660 model walks | run s3_mut_bench (commit 58b665e) and `model.test_model` |
| top bench | all pass | 15 of 15 items in 12 runs, the `sustained` run among them | block sign-off in run make-signoff-8 (commit 9c69cbd, RTL of commit 0f12fb0); first in run fn3 |
| tile bench | all pass | 9 of 9 items in 6 runs | tile sign-off in run make-signoff-8 (commit 9c69cbd, RTL of b9749b9) |
| coverage, lines and branches | at least 90% | top 1164/1164 and 398/398, tile 166/166 and 28/28 | both sign-offs in run make-signoff-8 (commit 9c69cbd; RTL of 0f12fb0 and of b9749b9) |
| mutants caught, top | 26 of 30, 14 of 20 control | 27 of 30, 17 of 20 (survivors traced in the verification plan) | block sign-off in run make-signoff-8 (commit 9c69cbd, RTL of commit 0f12fb0); first in run fn3 |
| mutants caught, tile | 26 of 30, 14 of 20 control | 30 of 30, 19 of 20 | tile sign-off in run make-signoff-8 (commit 9c69cbd, RTL of commit b9749b9) |
| four-state reset, no unknown control output | pass | tile and top pass, `job_count` included | `make reset-x`, runs make-signoff-8 (commit 9c69cbd) and make-signoff-9 (commit e3d90bd) |
| scan shift through every chain | pass | tile 4 of 4 chains, block 8 of 8 chains of the final netlists | `make scan-tile` and `make scan-block`, runs make-signoff-8 (commit 9c69cbd) and make-signoff-9 (commit e3d90bd) |
| tile setup and hold slack, routed | 0 | setup +0.4 ps at SS (output budget), hold +1.8 ps at FF (`hit_in[1]`) | tile sign-off in run make-signoff-8, commit 9c69cbd (the layout of run tile-r11, rebuilt in run order-1) |
| tile electrical and clock slew | Liberty and 60 ps at TT | 0 pins over. Worst data pin 312.8 ps at SS (limit 320), clock pins at most 44.8 ps at TT | runs tile_full_s5b (on tile-r10, commit ceb01ae) and tile_full_s6 |
| tile DRC, LVS, routing | clean | DRC 0 on the deck's 36-window sample, LVS passes (traced), 0 opens and shorts | tile sign-off in run make-signoff-8, commit 9c69cbd |
| tile IR drop, at SS | at most 1% of 0.63 V | 0.57% (3.61 mV, VSS), 0.52% (3.25 mV, VDD) | tile sign-off in run make-signoff-8, commit 9c69cbd; first in run tile_ss |
| tile skew inside the tile | 30 ps | 43.4 ps at SS routed (39.8 ps in sign-off), port registers within 20.8 ps of the mean (limit 50); the total across the hierarchy holds (see the floorplan) | final reports and tile sign-off of run make-signoff-8, commit 9c69cbd |
| tile cells | at most 54,000 | 42,807 placed and routed | run tile-r10, commit ceb01ae |
| tile utilization | 58% start | 58.0% at the start, 64.0% final | own check `check-utilization`, run checks-6 on tile-r11 |
| tile hold-buffer area | under 8% | 2.96% | own check `check-hold-share`, run checks-6 on tile-r11 |
| SLVT share | at most 35% | tile 1.84%, top 2.49%, whole block 1.93% of 593,828 cells | own check `check-slvt`, run make-signoff-8, commit 9c69cbd |
| channels between tiles | at most 10 um | 1.920 um, 17 channels, on the routed top | own check `check-channels`, run make-signoff-8, commit 9c69cbd; every channel listed by `make array-report`, run handoff-5 |
| facing-pin offsets | 0 | 0 on the routed top | own check `check-channels`, run make-signoff-8, commit 9c69cbd |
| pass-through latency of `hit_return` | at most 5, equal for all bits | passes on all 512 bits of the final netlists | own check `check-pass-through`, run make-signoff-8, commit 9c69cbd (every bit listed by `make array-report`, run handoff-5) |
| top setup and hold slack, routed | 0 | sign-off: setup +18.2 ps at SS (into row 0's dispatcher, `first_address[0]`), hold +5.7 ps at FF (func and shift, `fill_data[3]` into the fill unit); 36 of 36 slack items. Run make-signoff-8 (layout before the feed's repeaters): setup +5.18 ps, hold +5.01 ps | block sign-off in run make-signoff-9, commit e3d90bd (`make signoff THREADS=8`) |
| top global route overflow | 0 | 0 | run order-1 (global route log; the same global route rebuilt in run grt-rebuild-1) |
| top cells (own), synthesized | at most 96,000 (1.5 x 64,000) | 69,359 | block sign-off (size check) in run make-signoff-8, commit 9c69cbd |
| top clock tree | tile pins within 20 ps | Routed. Tile pins 397.6 to 462.7 ps at SS (65.1 ps), 328.7 to 391.9 ps at TT (63.2 ps) and 290.9 to 353.6 ps at FF (62.7 ps), over the 20 ps budget. Top registers on midpoints 1.1 ps after the tiles' at SS and 0.8 ps before at FF. The top's own registers spread 84.7 ps at SS (673.0 to 757.7 ps). Sign-off port skew passes: 25.8 ps at SS, 30.0 at TT, 33.3 at FF (limit 50). Clock slew 37.0 ps at TT passes. Along the register feed, at most 139.4 ps of slew at SS on the route's SPEF | final clock reports and block sign-off in run make-signoff-9, commit e3d90bd |
| top electrical | Liberty limits (slew 320 ps, capacitance) | 0 pins over in both modes at every corner. Worst slew 307.1 ps at SS (`_067203_/Y`, a data net), 267.2 ps at TT; worst capacitance 15.6 of 23.0 fF at FF. Commit 534d775 was reported at 321.2 ps at SS on `clock_delay_0/A`, the register feed's first delay buffer (see Status) | block sign-off in run make-signoff-9, commit e3d90bd |
| top detailed route, GDS, whole sign-off | as the limits say | Routed, GDS written. Block sign-off in `make signoff`: SIGNOFF FAIL on the record group alone, 28 groups passed (slack, clocks, routing, electrical, LVS, DRC, IR, equivalence, gate-level simulation, bench, coverage, mutants and goals among them). The record's wire length, 522,560 um, lies 4.2% under the 545,457 um recorded from run make-signoff-8's layout, against 2%; the other 23 of 24 items are within. The route left 26 markers against the temporary M6 keep-out, which is taken out before the final database; the hold ECO's route ended with 0 violations; the sign-off's routing group reads 0 violations, 0 shorts and 0 of 85,656 signal nets open. The record's wire length was renewed from this run (run rec9); the sign-off of the same database against it, run top9b, gives SIGNOFF PASS, 29 groups, record 24 of 24 | run make-signoff-9, commit e3d90bd (`make signoff THREADS=8` in a clean clone) |
| top IR drop, at SS | at most 2% of 0.63 V | 1.71% (10.8 mV, VSS), 1.70% (10.7 mV, VDD); with the tile's 0.57%, 2.28% in all | block sign-off in run make-signoff-9, commit e3d90bd; first in run top_ir_ss |
| flat timing of the block | 0 at SS and FF, both modes | Passes. SS: setup +18.2 ps (into row 0's dispatcher), hold +13.6 ps. FF: hold +2.7 ps (inside tile (2, 3)); into tile (0, 0)'s `hit_in` bits from the top +10.8 ps (func) and +19.6 ps (shift), setup there +37.0 ps at SS. The input delay's reference (every register against the top's own midpoints) -2.0 ps at SS and -0.1 ps at FF against 5 | own check `check-flat-timing`, run make-signoff-9, commit e3d90bd |
| skew across the hierarchy | at most 100 ps | 74.1 ps at SS, 73.5 ps at FF, both modes | own check `check-flat-timing`, run make-signoff-9, commit e3d90bd |

## Status

The row dispatchers serve a new walk's root first and then the oldest walk
of the row (commit 0f12fb0, record
[dispatch-order-1](runs/dispatch-order-1.rst)), so every sustained run of
`make throughput` takes a job in every bus cycle, on all rows and on each
row alone, with three rows and with four. Both levels' sign-off
configurations analyse the static drop at SS, so the tile's 1.0% and the
top's 2.0% are shares of 0.63 V.

The block with that RTL was laid out in run order-1 (record
[order-1](runs/order-1.rst)), given a hold ECO on the routed top in run
hold-eco-6 (record [hold-eco-4](runs/hold-eco-4.rst)), and signed off in run
make-signoff-8 (record [make-signoff-8](runs/make-signoff-8.rst)): one `make
signoff` from a clean checkout of commit 9c69cbd, which gives SIGNOFF PASS
scu_tile (27 groups) and SIGNOFF PASS holdenite_scu (29 groups) and ends
"make signoff: all steps passed": the four-state reset runs, every
throughput run, the scan shift of every chain and every own layout and
timing check pass. The hold ECO (`flow/top/hold_eco.tcl`, after the VT
ECO) gives each tile clock pin the gap that flat timing reads beyond the
tile's timing model, which carries no OCV derate and takes the pin at an
ideal edge, and puts 130 hold buffers on the `hit_return_in` paths into
tile (0, 0), whose clock pin is the latest of the twelve; flat timing
reads +4.2 ps of hold into that tile at FF. The clock roots' non-default
rules come off before the ECO's detailed route, which otherwise stops on a
pin without an access point; the 89 root nets keep their wires as laid
with double spacing. The release built from this run is release 1.2
([the release note](doc/release.rst), tag v1.2); releases 1.1 (run
make-signoff-6, flow and design of commit dba354e) and 1.0 hold earlier RTL
and layouts.

Commit e3d90bd puts a repeater halfway along each of the two wires of
the tap that feeds the top's register tree from the clock strip (see the
[floorplan notes](doc/floorplan.rst) and record
[feed-probe-1](runs/feed-probe-1.rst)). With the wire from the tap to the
tree's root as one net, a `make signoff` of commit 534d775 from a clean
checkout was reported to fail the block's electrical group at SS in both
modes: the first delay buffer's clock input at 321.2 ps against the cells'
320 ps. In run make-signoff-9 (record
[make-signoff-9](runs/make-signoff-9.rst)) the block's electrical group
passes, 13 of 13, with the worst slew 307.1 ps at SS on a data net, and
the timer reads at most 139.4 ps along the register feed at SS. The
block's sign-off there failed on its record alone: the routed wire length
is 4.2% under the figure recorded from run make-signoff-8's layout.
After that change, which moves the layout, the record's wire length was
renewed from this run (`signoff run --record --only routing`, run rec9:
522,560 um; the other figures stay as recorded). A second block sign-off of the
same final database against the renewed record (run top9b, `signoff run
signoff/holdenite_scu.toml -j 12` in the clone) gives SIGNOFF PASS
holdenite_scu, 29 groups, record 24 of 24.

Still open, outside the sign-off (the first item stands in signoff/pending
as a row of the project's own, which the sign-off does not judge): the tile
pins lie within 65.1 ps at SS and 62.7 ps at FF, against the 20 ps budget
between tile pins (run make-signoff-9; 74.4 and 71.8 ps in run
make-signoff-8). Row 0's strip feeds run on M4,
where the tree stage tunes them as M6 (record
[feed-route-1](runs/feed-route-1.rst)), and rows 1 and 2 hang on one drop
whose slow edge makes equal pins and equal registers pull apart; an
experiment on the strip's nets alone found M6 tracks that keep the long
runs on M6 (record [strip-route-1](runs/strip-route-1.rst)), not yet tried
in a full route. The skew inside the tile is 43.4 ps at SS against its
30 ps share, while the total across the hierarchy holds (50.0 ps at SS and
59.2 ps at FF against 100). The timing models carry no OCV derate, so
`make handoff-check` fails: the block's models read up to 40.4 ps more
setup slack at its inputs than its own run, and the tile's FF model up to
14.6 ps more hold slack (run [handoff-5](runs/handoff-5.rst), and the
integration notes). The detailed route of run order-1 ends with 26 markers
against its temporary M6 keep-out, which goes before the final database.

`ROWS` is 3 after trial synthesis (see the record
[Row count after trial synthesis](runs/rows-decision.rst)), and the RTL is
frozen at commit 0f12fb0, the tile's since commit b9749b9 (see the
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
| `make signoff` | both levels from a clean checkout to GDS and views, `signoff` on each level, the four-state reset run, the throughput count, scan shift through every chain and the project's own layout checks (hours). `THREADS` is 8 unless given: the tile's layout came out the same at four threads as at eight, but the top's global placement, and so the top's layout and figures, follow `THREADS` (record feed-probe-1), and the recorded figures are of eight threads |
| `make reset-x`, `make scan-tile`, `make scan-block` | four-state reset run in Icarus, and scan shift simulation of the final netlists |
| `make throughput` | the exact count of tile tests per 1000 cycles on the `workload` and `leafheavy` runs of the top bench, and the sustained runs at a job in every bus cycle, also on a build with four rows (Verilator) |
| `make throughput-fail` | the same count on a broken copy of the row dispatcher, which must fail |
| `make checks`, `make checks-fail-once` | the project's own layout and timing checks, and each of them on a broken input |

`build/` holds every result and is never committed.
