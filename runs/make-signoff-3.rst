make-signoff-3: the job counter and the strip's M6 rule, top from synthesis
===========================================================================

``make signoff THREADS=8`` in a clean clone of commit ``11dd87e`` (the job
counter, ``job_count``, and the strip's M6 spacing of 0.048 um), whose build
folder began with the tile's stages, views and insertion tables copied from
run ``make-signoff-2``. The tile's inputs are unchanged, so every tile stage
found its stamp equal and was reused, and the tile's sign-off ran again. The
top ran from synthesis. Before the sign-off step the clone took commits
``7fffecf`` (the bench's count from ``job_count``) and ``f0c403d`` (the
port budget of ``job_count`` in the sign-off settings), which change no
stage's inputs.

A second clone at commit ``2f367b8`` (the M6 rule without the counter, run
``strip-rule-1``) was routed beside it. Its detailed route was killed by the
kernel for lack of memory in its first optimization pass: each top route
holds about 27 GB, and the machine has 47 GB. Only one top route may run at
a time.

Wall time of each top stage
---------------------------

The stage logs' own figures, in seconds, at eight threads (the detailed
route at six). Synthesis took about four minutes.

===========  ======  ===========  ======
stage        s       stage        s
===========  ======  ===========  ======
1_scan       13      8_grt        877
2_floorplan  12      9_route      5,282
3_pdn        195     9_vt_in      52
4_pins       7       9_vt_func    1,175
5_gpl        727     9_vt         72
5_scan       7       final        61
6_place      146     reports (8)  42-69
7_tree       719     views (4)    16-58
7_cts        513
===========  ======  ===========  ======

Verdicts
--------

The tile's sign-off in ``make signoff`` (``build/signoff/tile_full``)::

    SIGNOFF PASS scu_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults

The top's sign-off in ``make signoff`` would have failed its record, since
every main figure of a new layout moves, so it was stopped as it began and
run with ``--record`` on the same database instead (run ``top_record``),
below.

The project's own steps, in ``make signoff``:

==========================  =====================================================
step                        result
==========================  =====================================================
``reset-x``                 tile and top pass (410 samples, 0 errors at the top)
``throughput``              500 on the workload and 480 leaf-heavy; the count
                            at the first tiles equals the ``job_count`` port's
                            growth (7,500 and 3,606 jobs)
``scan-tile``               4 of 4 chains shift
``scan-block``              8 of 8 chains shift (6 x 16,500 and 2 x 5,180 flops)
flat timing                 FAIL at FF: the input delay's reference -7.5 ps
                            against 5 (every register 430.2 ps, the top's
                            437.7 ps), and hold -8.1 ps at
                            ``g_row[1].u_dispatcher.operand[183]_reg/SI``;
                            SS passes (reference 4.1 ps)
skew across the hierarchy   90.4 ps at SS, 79.9 ps at FF (limit 100): pass
hold share, SLVT,           pass
utilization, channels,
pass-through
==========================  =====================================================

``make signoff`` ended ``make signoff: some steps failed``.

Top sign-off
------------

``signoff run signoff/holdenite_scu.toml --record -j 8 --out
build/signoff/top_record``, 3,817 s, on the final database of this run::

    PASS  slack        36 of 36 items passed, 570 s
    FAIL  clocks       7 of 10 items passed, 1656 s
            fail port_skew/func/SS/clk: 0.074566 ns (at most 0.05), pair_valid_reg/CLK at 0.7104, mean 0.6358; 7 of 1804 port registers over
    FAIL  routing      5 of 6 items passed, 2633 s
            fail rules/Lef58EolKeepOut/M4: 1 in .../routing/violations.txt: req_data[66]_internal and u_stack.g_macro[0].u_ram.read_data[18] at 8.359 213.252 um
    PASS  drc          3 of 3 items passed, 3805 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL holdenite_scu (not signed off): 26 passed; failed: routing, clocks; not applicable: lock, frozen, antenna, rebuilt, faults, record

Figures: ``bench_tile_tests_per_1000_cycles`` 500 (the goal, at least 500,
passes), setup slack +11.18 ps, hold slack 0.0 ps, IR drop 1.65%, clock
slew 36.7 ps, synthesized cells 68,469. The two failing items now stand in
``signoff/pending``; a sign-off of this layout with that list was not
run. The hold slack of 0.0 ps at FF is what the
threshold-voltage ECO left (its margin is 5 ps).

Clocks against run make-signoff-2
---------------------------------

Final clock reports (``final_clock_<corner>``) and the tree stage's log.

=======================================  ==================  ==================
figure                                   make-signoff-2      make-signoff-3
=======================================  ==================  ==================
top's register tree after the tree       67.2 ps             116.2 ps
builder, skew at SS (estimate)
the same after the tree stage's          39.4 ps             89.1 ps
balancing (estimate)
top's registers, routed, skew at SS      76.5 ps             130.9 ps
row 0's hit RAM clock against the top's  +55.2 ps            +94.7 ps
register mean, SS
tile pins, spread at SS / FF             22.3 / 21.1 ps      24.0 / 20.7 ps
top registers against tiles, midpoints,  +5.5 / -6.8 ps      +5.6 / -7.4 ps
SS / FF (tiles later is positive)
register feed, extracted                 6.1 kohm            6.16 kohm
register feed, dips from M6 to M4        28                  30
=======================================  ==================  ==================

The register feed. The strip's rule of 0.048 um on M6 did not change the
feed's route: it ran on the same M6 track, 0.041 um from the grid's via
pads, and dipped under them again (60 ``VIA45``, 62 ``VIA56``). Its SPEF at
SS gives 24 M6 resistors of 115 to 166 ohm between the dips (about 11.6 ohm
per um, as the kit's 11.9 for M6), 922 ohm for the 74 um of M7, and
2.2 kohm in resistors under 100 ohm, mostly the dips' via stacks. That is
about the excess of the routed 6.16 kohm over the tree stage's estimate of
about 4.6 kohm. Since the track passes the pads at
the layer's own spacing (0.032 um) but at no wider rule, the next run keeps
the default spacing on M6 for the strip's nets. The clock trim then closed
the gap from 24.0 ps at SS to 7.0 ps, and the flat reference reads -7.5 ps
at FF.

The top's own tree. Its register tree came out of the tree builder with
116.2 ps of skew at SS on the estimate, against 67.2 ps in run
``make-signoff-2`` on a placement that differs only by the counter's 16
registers and west pins that moved by about 2 um. The balancing at the tree
stage delays late clock gates and early gated groups, but not the leaves of
the free tree, so 89.1 ps were left, and the routed tree spreads 130.9 ps.
The sign-off's port skew fails on the same cause: ``pair_valid_reg`` (a
port register of the request link) reads 710.4 ps at SS against the port
registers' mean of 635.8 ps (74.6 ps, limit 50; 7 of 1,804 port registers
over at SS, 1 at TT and FF). Its clock runs from the register tree's root
at (33.5, 160.9) um east to x = 67 um, south to y = 114 um and back north
through three BUFx12 levels to the leaf driver
``clkbuf_leaf_42_clk_regs`` at (39.2, 237.9) um, about 245 um of branch. The tree
stage has no bound on the top's own skew; the next run adds one, with
leaf-level balancing of the free tree.

Router markers. The detailed route ended its eighth pass with one marker,
``Lef58EolKeepOut`` on M4 between ``req_data[66]`` and the read data of
stack macro 0 at x = 8.36 um, y = 213.24 um.

Hand-off views
--------------

``make handoff``: 26 views, ``MANIFEST PASS problems=0``. ``make
handoff-check``: SS passes at both levels; the tile's FF session and the
block's TT and FF sessions fail by up to 14.6, 38.7 and 29.2 ps, the timing
models reading more slack than the level's own run (``res_ready`` at TT by
38.7 ps, ``scan_in[7]`` hold at FF by 29.2 ps, ``hit_return_in`` by 14.2 to
16.7 ps); ``write_timing_model`` leaves out the OCV derate, as in run
``handoff-2``. ``make array-report``: 17 of 17 channels at 1.920 um, 4,361
of 4,361 facing pins, 512 of 512 ``hit_return`` bits at three registers, as
in ``runs/array-report-1.txt``.
