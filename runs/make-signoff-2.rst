make-signoff-2: make signoff from an empty build folder, both levels
====================================================================

``make signoff THREADS=8`` in a clean clone with a build folder of its own,
which began empty in run ``make-signoff-1`` (commit ``498b8c0``). Every
stage is keyed by the content of its inputs, so a later invocation reuses
whatever an earlier one finished with the same inputs. The run took four
invocations:

==  ============  ===============================================================
#   commit        what it ran
==  ============  ===============================================================
0   ``498b8c0``   run ``make-signoff-1`` (earlier): the tile from
                  synthesis to views; stopped as the top's flow began
1   ``bca480b``   ``make tile-gds tile-reports tile-views`` and the top through
                  ``9_names``: the tile's insertion tables, the top's synthesis
                  and stages 1_scan to 6_place; stopped at the start of 7_tree
                  once the midpoint balance (run ``reference-1``) was ready
2   ``e28f385``   ``make signoff``: new insertion tables (the midpoint column),
                  the tile's sign-off, the top from 7_tree to the final reports;
                  stopped when the final report at SS showed four max-slew
                  misses (below)
3   ``0e3ca9d``   ``make signoff``: the top from the threshold-voltage ECO
                  (9_vt) on, the tile's sign-off again, the top's sign-off and
                  every own check
==  ============  ===============================================================

Invocation 3 found every earlier stage's stamp equal to its inputs and
reused them: the tile's stages (from invocation 0; its insertion tables from
invocation 2) and the top's synthesis to ``9_names`` (synthesis to 6_place
from invocation 1, 7_tree to 9_names from invocation 2). The commits after
``0e3ca9d`` change only the open-items list, documents and records.

Wall time of each stage
-----------------------

The stage logs' own figures, in seconds. The top's detailed route runs at
six threads; the rest at eight.

====================  ======  ====================  ======
tile stage            s       top stage             s
====================  ======  ====================  ======
synthesis             58      synthesis             107
1_scan                9       1_scan                9
2_floorplan           7       2_floorplan           7
3_pdn                 28      3_pdn                 131
4_pins                11      4_pins                7
5_gpl                 157     5_gpl                 479
5_scan                9       5_scan                7
6_place               70      6_place               130
7_tree                116     7_tree                641
7_cts                 136     7_cts                 430
8_grt                 128     8_grt                 532
9_route               3,584   9_names               8
9_final               36      9_route               4,455
final reports (5)     27-36   9_vt_in               50
insertion tables (3)  36-41   9_vt_func             1,408
views (4)             16-40   9_vt                  71
                              final                 58
                              final reports (8)     42-62
                              views (4)             16-54
====================  ======  ====================  ======

Verdicts
--------

``make signoff`` ended with ``make signoff: some steps failed`` (exit 2)
at 11:31, after every step had run.

The tile's sign-off (``build/signoff/tile_full``), run beside the top's
flow (the lock item, N/A in this build clone, is left out of both
excerpts)::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    N/A   macros       the layout holds no macro
    PASS  placement    4 of 4 items passed, 24 s
    PASS  size         2 of 2 items passed, 28 s
    PASS  structure    6 of 6 items passed, 30 s
    PASS  design       14 of 14 items passed, 38 s
    PASS  parasitics   3 of 3 items passed, 90 s
    PASS  electrical   13 of 13 items passed, 90 s
    PASS  slack        30 of 30 items passed, 91 s
    PASS  crossings    2 of 2 items passed, 92 s
    PASS  corners      11 of 11 items passed, 92 s
    PASS  bench        9 of 9 items passed, 103 s
    PASS  equiv        5 of 5 items passed, 109 s
    PASS  grid         7 of 7 items passed, 118 s
    PASS  lvs          7 of 7 items passed, 125 s
    PASS  coverage     3 of 3 items passed, 140 s
    PASS  routing      6 of 6 items passed, 337 s
    PASS  rtl          5 of 5 items passed, 338 s
    PASS  constrained  19 of 19 items passed, 342 s
    PASS  exceptions   3 of 3 items passed, 342 s
    PASS  clocks       10 of 10 items passed, 342 s
    PASS  sdc          20 of 20 items passed, 343 s
    PASS  gatesim      12 of 12 items passed, 377 s
    PASS  power        3 of 3 items passed, 381 s
    PASS  drc          3 of 3 items passed, 445 s
    PASS  ir           2 of 2 items passed, 449 s
    PASS  mutants      2 of 2 items passed, 465 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       14 of 14 items passed, 0 s
    SIGNOFF PASS scu_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults

The top's sign-off (``build/signoff/top_full``), on the final database of
this run::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  size         2 of 2 items passed, 30 s
    N/A   antenna      the kit has no antenna rules
    PASS  design       14 of 14 items passed, 75 s
    PASS  bench        15 of 15 items passed, 86 s
    PASS  structure    7 of 7 items passed, 100 s
    PASS  crossings    3 of 3 items passed, 101 s
    PASS  equiv        6 of 6 items passed, 112 s
    PASS  placement    4 of 4 items passed, 154 s
    PASS  coverage     3 of 3 items passed, 177 s
    PASS  grid         7 of 7 items passed, 380 s
    PASS  gatesim      24 of 24 items passed, 543 s
    PASS  parasitics   3 of 3 items passed, 619 s
    FAIL  electrical   13 of 14 items passed, 623 s
            fail pending/port_buffers: nothing fails under the pending row holdenite_scu:electrical:port_buffers: remove the row
    PASS  slack        36 of 36 items passed, 630 s
    PASS  corners      11 of 11 items passed, 631 s
    PASS  macros       15 of 15 items passed, 634 s
    PASS  power        3 of 3 items passed, 705 s
    PASS  mutants      2 of 2 items passed, 771 s
    PASS  rtl          7 of 7 items passed, 950 s
    PASS  lvs          7 of 7 items passed, 1047 s
    PASS  ir           2 of 2 items passed, 1423 s
    PASS  exceptions   3 of 3 items passed, 1805 s
    PASS  clocks       10 of 10 items passed, 1806 s
    PASS  constrained  19 of 19 items passed, 1806 s
    PASS  sdc          20 of 20 items passed, 1808 s
    PASS  routing      6 of 6 items passed, 2381 s
    PASS  drc          3 of 3 items passed, 4064 s
    PASS  levels       1 of 1 items passed, 0 s
    OPEN  goals        2 of 3 items passed, 0 s
            error bench_tile_tests_per_1000_cycles: this run measured no figure bench_tile_tests_per_1000_cycles; it has all_levels_cells, bench_false_rejects, bench_max ...
    N/A   faults       no [[fault]] is listed for this run
    FAIL  record       17 of 18 items passed, 0 s
            fail wire_length_um: 5.0284e+05, recorded as 5.2558e+05 (within 1.05e+04)
    SIGNOFF FAIL holdenite_scu (not signed off): 26 passed; failed: electrical, record; open: goals; not applicable: lock, frozen, antenna, rebuilt, faults

Its two failures are of the records, not of the layout: the open-items
row for the port buffers had nothing left under it (the 512
``hit_return_in`` buffers that the placement stage now inserts route, and
every electrical item passes), and the wire length came out 4.3% under
that of run ``top-route-8`` in ``runs/signoff.csv``. The row is removed
(commit ``fbd0e44``), and the sign-off ``top_record``, run on the same
database with ``--record`` afterwards, wrote the figures of this layout to
``runs/signoff.csv`` and ended in ``SIGNOFF OPEN holdenite_scu (not signed
off): 27 passed; open: goals``. The goal without a figure is the bench's
throughput (``signoff/pending``).

The project's own steps:

======================  ======================================================
step                    result
======================  ======================================================
``reset-x``             tile PASS (415 samples), top PASS (410 samples), 0
                        unknown control outputs
``throughput``          500 tests per tile per 1000 cycles on the workload,
                        480 leaf-heavy
``scan-tile``           4 of 4 chains of the tile's final netlist shift
``scan-block``          8 of 8 chains of the block's final netlists shift
                        (six of 16,500 flops through four tiles, two of 5,172)
flat timing             PASS at SS in both modes; FAIL at FF in both modes on
                        the input delay's reference alone (below)
skew across hierarchy   PASS: 58.7 ps at SS, 58.5 ps at FF (82.0 and 67.5 ps
                        in run ``checks-10``)
hold share              PASS: 2.96% of the tile's cell area
SLVT                    PASS: tile 1.84%, top 0.99%, block 1.73%
utilization             PASS
channels, facing pins   PASS
pass-through latency    PASS
======================  ======================================================

Flat timing, every register of both netlists with each tile copy's SPEF:
worst setup +18.8 ps at SS (a register of the shear unit), worst hold
+2.8 ps at FF (inside tile r2c0); row 0's ``hit_in`` from the ports
+27.4 ps of setup at SS at worst. The reference reads 4.0 ps at SS and
-7.0 ps at FF against 5 ps.

Layout figures
--------------

=====================================  ==================  ==================
figure                                 run top-route-8     this run
=====================================  ==================  ==================
global route overflow                  0                   0
router markers after detailed route    0                   0
top setup / hold, sign-off (ps)        +5.74 / +5.09       +18.76 / +4.76
cells, top (placed)                    77,333              77,688
hold buffers                           6,534               6,293
max-slew misses at SS, final report    0                   4 before the ECO,
                                                           0 after
tile pins at SS / FF (spread, ps)      26.4 / 20.1         22.3 / 21.1
worst row of tile pins at SS / FF      7.3 / (not kept)    5.3 / 10.0
top registers against tiles, latest,   -3.6 / -3.6         +9.5 / -4.7
SS / FF (ps)
the same on midpoints, SS / FF (ps)    -6.6 / -5.5         +5.5 / -6.8
register feed, extracted               5.1 kohm            6.1 kohm
IR drop (sign-off)                     1.65%               1.65%
port skew, clock slew (sign-off)       passes              29.4 ps, 41.2 ps
=====================================  ==================  ==================

The routed register feed came out at 6.1 kohm against 5.1 kohm in run
``top-route-8`` and about 4.6 kohm at the tree stage's 12.5 ohm per um over its 367 um, so the top's
registers came 30.9 ps after the tiles' at SS and 19.5 ps at FF before the
clock trim (midpoints). The trim's flavour swaps move SS about 1.7 times as
much as FF, and the delay chain and the tap were all at SL after four
swaps; with the register tree's top three levels as knobs too (commit
``0e3ca9d``) the trim ended at 5.5 ps at SS and 6.8 ps at FF on the final
clock reports. Flat timing then reads the reference -7.0 ps at FF.

Correction, read later from this run's routed DEF: an earlier version of
this record said that the feed ran on M5. It ran 284 um on M6 and 72 um on
M7, but dipped from M6 to M4 under 28 of the grid's via pads (56
``VIA45``, 62 ``VIA56``): its M6 track lay 0.041 um from the pads, where
the strip's rule asked 0.064 um. Run ``top-route-8``'s feed, on another
track, dipped 5 times. The spine and column nets dipped as well
(``clock_strip_spine_4_net``: 45 ``VIA45``). The record also named the ECO's
reading of the SS parasitics at FF as a cause: ASAP7 has one set of
extraction rules, and this run's SPEF files at SS and FF differ only in
their date line, so that is no cause. The fix is the strip rule's M6
spacing of 0.048 um (commit ``2f367b8``; design review, row 26).

Max slew. The final report at SS of invocation 2 listed four ``INVx1`` of
row 0's operand bus at 321.2 to 345.5 ps against the Liberty limit of
320 ps: the dispatcher's inverters sat about 100 um south of the first
tile's ``operand_in`` pins. The threshold-voltage ECO now mends a max-slew
miss by a faster flavour of the net's driver (commit ``0e3ca9d``); the four
took SL, and the final reports of invocation 3 show no electrical
violator at any corner.

The tile's sign-off ran twice (invocations 2 and 3), on the same tile
layout as run ``tile-r11``: SIGNOFF PASS both times. The release bars on
the tile (``signoff run signoff/scu_tile.toml --release``, 10 minutes)
gave SIGNOFF PASS as well (run ``tile_release``).
