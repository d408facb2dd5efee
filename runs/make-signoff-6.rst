make-signoff-6: one ``make signoff`` from a clean checkout
==========================================================

``make signoff THREADS=8`` in a clean clone of commit ``dba354e``, with the
build folder a new, empty folder: every stage of both levels ran, from
synthesis on, in one invocation started at 00:10 UTC; no stage was reused
from another run. The flow at that commit is the flow of run
``make-signoff-5`` (commit ``87373f8``), whose layout was built stage by
stage. The top's detailed route runs at six threads whatever ``THREADS``
says.

The run rebuilt run ``make-signoff-5``'s layout exactly. Every stage stamp
of both levels (the hashes of each stage's inputs and settings, 27 in all)
equals the stamp that run ``make-signoff-5``'s build folder holds, and the
top's routed and final databases (``9_route.odb``, ``final.odb``) are equal
byte for byte. The final reports at SS, TT and FF, the clock reports and
the threshold-voltage ECO print the same result lines, and the 26 hand-off
views are equal by SHA-256 except the six SPEF files, whose only difference
is the date line in their header.

Wall time of each stage
-----------------------

The stage logs' own figures, in seconds.

=============  ======  =============  ======
tile           s       top            s
=============  ======  =============  ======
synth          43      synth          93
1_scan         8       1_scan         7
2_floorplan    6       2_floorplan    5
3_pdn          26      3_pdn          117
4_pins         8       4_pins         5
5_gpl          113     5_gpl          496
5_scan         6       5_scan         7
6_place        44      6_place        134
7_tree         79      7_tree         569
7_cts          122     7_cts          350
8_grt          99      8_grt          649
9_route        2,979   8_keepout      6
9_final        31      9_route        6,031
reports (5)    21-24   9_names        8
insertion (3)  31-35   9_vt_in        54
views (4)      11-27   9_vt_func      898
                       9_vt           61
                       final          51
                       reports (8)    38-50
                       views (4)      14-47
=============  ======  =============  ======

The top's synthesis figure is Yosys's own time. The tile was done at 01:15
UTC, the top's views at 04:04.

Sign-off in ``make signoff``
----------------------------

The tile's sign-off (``build/signoff/tile_full``, beside the top's flow)::

    PASS  record       14 of 14 items passed, 0 s
    SIGNOFF PASS scu_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults

The block's sign-off (``build/signoff/top_full``, ``signoff run
signoff/holdenite_scu.toml -j 8``, 3,619 s, with the empty list of open
items, comparing the figures of ``runs/signoff.csv``)::

    PASS  slack        36 of 36 items passed, 673 s
    PASS  lvs          7 of 7 items passed, 957 s
    PASS  ir           2 of 2 items passed, 1327 s
    PASS  clocks       10 of 10 items passed, 1782 s
    PASS  routing      6 of 6 items passed, 2430 s
    PASS  drc          3 of 3 items passed, 3619 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS holdenite_scu: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Its figures equal those of run ``make-signoff-5``'s sign-offs: setup slack
+8.86 ps at SS, hold slack +5.96 ps at FF, port skew 43.4 ps at FF (its
worst corner), clock slew 46.0 ps at TT, IR drop 1.65% (11.5 mV), 0 router
violations and 0 DRC markers in the judged rules. The lock item is not
applicable in a build clone.

The project's own steps, in ``make signoff``:

==========================  =====================================================
step                        result
==========================  =====================================================
``reset-x``                 tile and top pass (415 and 410 samples, 0 errors)
``throughput``              500 tests per tile per 1000 cycles on the workload
                            (7,500 jobs in cycles 701 to 5,700, equal to the
                            ``job_count`` port's growth) and 480 leaf-heavy
                            (rows 500, 495, 446)
``scan-tile``               4 of 4 chains shift
``scan-block``              8 of 8 chains shift (6 x 16,500 and 2 x 5,180 flops)
flat timing                 passes in both modes at SS and FF: setup +8.9 ps at
                            SS, hold +2.7 ps at FF; the input delay's reference
                            -0.8 ps at SS and -1.1 ps at FF against 5
skew across the hierarchy   79.9 ps at SS, 77.1 ps at FF (limit 100): pass
hold share, SLVT,           pass (tile hold buffers 2.96% of cell area against 8)
utilization, channels,
pass-through
==========================  =====================================================

``make signoff`` ended ``make signoff: all steps passed`` at 05:41 UTC,
5 hours 31 minutes after it started. The flat timing and clock skew lines
of each mode and corner are equal to run ``make-signoff-5``'s.

Release bars
------------

The tile (run ``tile_release2``, ``signoff run signoff/scu_tile.toml
--release -j 4``, 793 s, started once the tile's own sign-off had ended):
SIGNOFF PASS, 27 groups (``runs/tile-release-2.txt``).

The block: a first run of ``signoff run signoff/holdenite_scu.toml
--release -j 6`` beside the block's sign-off in ``make signoff`` was
stopped after 30 minutes, with every group so far passing, by a watchdog
that ends it when the machine's free memory falls under 3.5 GB (the two
runs held about 10 GB each besides their tools), so that the sign-off of
``make signoff`` could not be cut short by the kernel. It ran again once
that sign-off had ended (run ``top_release2``, ``-j 8``, 3,552 s)::

    PASS  drc          3 of 3 items passed, 3552 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS holdenite_scu: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The excerpt is ``runs/top-release-2.txt``.

Hand-off
--------

``make handoff``, ``make handoff-check`` and ``make array-report`` in the
same build folder: record ``handoff-3``. 26 views, their manifest in
``runs/handoff-manifest-4.txt``; the hand-off check fails on the models'
missing OCV derate, as in run ``make-signoff-5``; the array report passes.
