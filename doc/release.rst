Holdenite-SCU release 1.0
=========================

Release 1.0 hands the block to chip integration from the routed databases
of ``make signoff``, run ``make-signoff-2``. The tile is signed off. The
block is not signed off: it is released from its best routed database with
the open items below, as they stand.

What the release is
-------------------

=====================  ==================================================================
item                   value
=====================  ==================================================================
tag                    ``v1.0``, on the commit that holds this note
flow and design        commit ``0e3ca9d``: every flow, constraint and RTL file of the
                       tag is that commit's; the commits after it change only the
                       open-items list, documents and records
``make signoff`` run   ``make-signoff-2`` (``runs/make-signoff-2.rst``): from an empty
                       build folder, in four invocations whose stages are keyed by
                       content; ended ``make signoff: some steps failed``
hand-off set           ``make handoff`` in that build folder: 26 views, listed with
                       size and SHA-256 in ``runs/handoff-manifest-1.txt`` (record
                       ``handoff-2``)
RTL                    frozen at commit ``b9749b9``
=====================  ==================================================================

Verdicts
--------

=================  ==============================================  =============================================
level              sign-off                                        release bars (``signoff run --release``)
=================  ==============================================  =============================================
``scu_tile``       SIGNOFF PASS, 27 groups, in ``make signoff``'s  SIGNOFF PASS (run ``tile_release``)
                   own run (twice)
``holdenite_scu``  ``make signoff``'s own run: SIGNOFF FAIL on     SIGNOFF FAIL, 28 groups pass, goals fail
                   two records since corrected (an open-items row
                   with nothing under it, and the wire length
                   against the previous layout's record). Run
                   ``top_record`` on the same database with the
                   corrected list: SIGNOFF OPEN, 27 groups pass,   (run ``top_release``, finished after this
                   goals open                                      release was tagged)
=================  ==============================================  =============================================

The release bars on the block (``signoff run signoff/holdenite_scu.toml
--release``, run ``top_release``) ran on the same database after
``top_record`` and finished after the tag, in 87 minutes at six threads.
Every group passed, DRC and the record among them, except the goals: the
throughput goal had no figure in this release, and under the release bars
an open item fails. The excerpt is in ``runs/top-release-1.txt``.

The project's own checks in the same run: the four-state reset runs, the
exact throughput count (500 tests per tile per 1000 cycles), scan shift
through all four chains of the tile and all eight of the block, skew across
the hierarchy (58.7 ps at SS, 58.5 ps at FF), hold share, SLVT share,
utilization, channels and facing pins, and pass-through latency pass. Flat
timing passes every setup and hold path at SS and FF in both modes, and
fails at FF on the input delay's reference alone.

Open items
----------

The block is not signed off, for these reasons:

=============================  ==============================================================  ==========================
item                           figure                                                          run
=============================  ==============================================================  ==========================
input delay reference          flat timing's mean clock arrival over every register is         ``make-signoff-2``
                               7.0 ps before the top's own at FF, against 5 ps (4.0 ps at
                               SS passes); the routed register feed dipped under 28 via
                               pads and extracted at 6.1 kohm
throughput goal                the sign-off bench may not reach inside the design, so the      ``make-signoff-2``
                               goal ``bench_tile_tests_per_1000_cycles`` has no figure; the
                               exact count of ``make throughput`` is 500 (480 leaf-heavy)
tile pins                      22.3 ps apart at SS and 21.1 ps at FF against the 20 ps         ``make-signoff-2``
                               budget between tile pins (rows 1 and 2 share a drop)
OCV in the timing models       the Liberty models read up to 15.8 ps more setup slack and      ``handoff-2``
                               14.6 ps more hold slack at inputs than the level's own run
skew inside the tile           43.4 ps at SS against the 30 ps share; the total across the     ``tile-r10``,
                               hierarchy holds (58.7 ps against 100)                           ``make-signoff-2``
=============================  ==============================================================  ==========================

The first two stand in ``signoff/pending``; the others come from the clock
reports, the hand-off check and the tile's final reports. The integration
notes give each with what the chip should allow for it.
