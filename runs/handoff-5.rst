handoff-5: hand-off views, their check and the array report with the hold ECO
==============================================================================

In the build folder of run ``make-signoff-8`` (the layout of run
``order-1`` with the hold ECO of run ``hold-eco-6``), after that run's
``make signoff`` had ended: ``make -k handoff handoff-check array-report
THREADS=2`` and then ``make top-route-image THREADS=2``, from the main
checkout at commit ``4f485fa`` (the flow of commit ``9c69cbd``; the commit
between them changes a record only). The views themselves were built by
``make signoff`` in run ``make-signoff-8``.

make handoff
------------

Both levels' views, 13 files a level, with the netlists with supply pins
and the pin-order files: ``MANIFEST wrote build/handoff/manifest.txt: 26
views``, ``MANIFEST PASS problems=0``. The manifest, with each file's size
and SHA-256, is ``runs/handoff-manifest-6.txt``. Against the manifest of
run ``make-signoff-7`` (``runs/handoff-manifest-5.txt``) every view of the
tile is equal, and the block's GDS, netlists, Liberty models and SPEF files
differ, as the hold ECO added 130 buffers; its LEF, its two SDC files and
its pin-order file are equal.

make handoff-check
------------------

Each level's LEF and Liberty read in a session of one corner, every port
timed against the level's budgets and compared with the port paths of the
level's own final reports (tolerance 5 ps). Exit status 2: the check fails,
as in run ``handoff-4``, on the models' missing OCV derate.

=================  ========  =====================================================  =======
session            compared  worst difference (model less own run)                  verdict
=================  ========  =====================================================  =======
scu_tile SS        5         -6.2 ps, setup at ``operand_out[66]``                  PASS
scu_tile TT        5         -2.7 ps, setup at ``operand_out[81]``                  PASS
scu_tile FF        10        +14.6 ps, hold at ``hit_in[5]`` (21.0 against 6.4)     FAIL
holdenite_scu SS   1         only ``rst_n``, left out of the verdict                PASS
holdenite_scu TT   2         +40.4 ps, setup at ``res_ready`` (213.4 against        FAIL
                             173.0)
holdenite_scu FF   2         +34.6 ps, setup at ``res_ready`` (278.1 against        FAIL
                             243.5)
=================  ========  =====================================================  =======

The ``rst_n`` compares (+673.5 ps at SS, +543.2 ps at TT) are left out of
the verdict by the check, since the block bounds that pin's delay without
clock latency. No input hold path of the block is among its final reports'
paths, so input hold was not compared for the block.

make array-report
-----------------

``CHANNEL PASS problems=0`` and ``LATENCY PASS problems=0``: 17 of 17
channels (all 1.920 um), 4,361 of 4,361 facing pins (offset 0.000 um) and
512 of 512 ``hit_return`` bits (three registers each) listed. Excerpt in
``runs/array-report-4.txt``; below its header it equals
``runs/array-report-3.txt`` line for line. The full lists were not compared
with those of run ``handoff-4``, which were not kept.

make top-route-image
--------------------

``runs/holdenite_scu_route.png``, drawn from the final database of run
``make-signoff-8``.
