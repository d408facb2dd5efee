handoff-4: hand-off views, their check and the array report of run order-1
==========================================================================

In the build folder of run ``make-signoff-7`` (the layout of run
``order-1``, commit ``a23bbf2``), beside the block's sign-off of that run:
``make handoff handoff-check array-report THREADS=2`` from the main
checkout, and ``make array-report THREADS=2`` again after ``make`` stopped
at the failing ``handoff-check``. The views themselves were built by ``make
signoff`` in that run.

make handoff
------------

Both levels' views, 13 files a level, with the netlists with supply pins
and the pin-order files: ``MANIFEST wrote build/handoff/manifest.txt: 26
views``, ``MANIFEST PASS problems=0``. The manifest, with each file's size
and SHA-256, is ``runs/handoff-manifest-5.txt``. Against the manifest of
run ``make-signoff-6`` (``runs/handoff-manifest-4.txt``) the tile's views
are equal except its three SPEF files (header date), and every view of the
block differs but its LEF, its two SDC files and its pin-order file, as the
block has a new netlist and layout.

make handoff-check
------------------

Each level's LEF and Liberty read in a session of one corner, every port
timed against the level's budgets and compared with the port paths of the
level's own final reports (tolerance 5 ps). Exit status 2: the check fails,
as in run ``handoff-3``.

=================  ========  =====================================================  =======
session            compared  worst difference (model less own run)                  verdict
=================  ========  =====================================================  =======
scu_tile SS        5         -6.2 ps, setup at ``operand_out[66]``                  PASS
scu_tile TT        5         -2.7 ps, setup at ``operand_out[81]``                  PASS
scu_tile FF        10        +14.6 ps, hold at ``hit_in[5]`` (21.0 against 6.4)     FAIL
holdenite_scu SS   1         only ``rst_n``, left out of the verdict                PASS
holdenite_scu TT   2         +40.4 ps, setup at ``res_ready`` (214.1 against        FAIL
                             173.7)
holdenite_scu FF   2         +34.5 ps, setup at ``res_ready`` (277.4 against        FAIL
                             242.9)
=================  ========  =====================================================  =======

The ``rst_n`` compares (469.2 to 672.7 ps) are left out of the verdict by
the check, since the block bounds that pin's delay without clock latency.
The cause of every failing difference is the models' missing OCV derate
(record ``handoff-3``, and the integration notes, "Timing models"). On this
layout no input hold path of the block is among its final reports' paths,
so input hold was not compared for the block.

make array-report
-----------------

``CHANNEL PASS problems=0`` and ``LATENCY PASS problems=0``: 17 of 17
channels (all 1.920 um), 4,361 of 4,361 facing pins (offset 0.000 um) and
512 of 512 ``hit_return`` bits (three registers each) listed. Excerpt in
``runs/array-report-3.txt``; its lists equal those of
``runs/array-report-2.txt`` line for line.
