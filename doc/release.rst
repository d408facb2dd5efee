Holdenite-SCU release 1.1
=========================

Release 1.1 hands the block to chip integration from the routed databases
of one ``make signoff`` from a clean checkout, run ``make-signoff-6``. Both
levels are signed off in that run. Release 1.0 (tag ``v1.0``) was made from
run ``make-signoff-2``, on whose layout the block was not signed off; that
tag stays where it was released, and this release replaces it.

What the release is
-------------------

=====================  ==================================================================
item                   value
=====================  ==================================================================
tag                    ``v1.1``, on the commit that holds this note
flow and design        commit ``dba354e``: every flow, constraint and RTL file of the
                       tag is that commit's; the commits after it change only
                       documents and records
``make signoff`` run   ``make-signoff-6`` (``runs/make-signoff-6.rst``): one invocation
                       of ``make signoff THREADS=8`` in a clean clone with an empty
                       build folder; it ended ``make signoff: all steps passed``
hand-off set           ``make handoff`` in that build folder: 26 views, listed with
                       size and SHA-256 in ``runs/handoff-manifest-4.txt`` (record
                       ``handoff-3``)
RTL                    frozen at commit ``b9749b9``
=====================  ==================================================================

Verdicts
--------

=================  ================================================  ================================================
level              sign-off in ``make signoff``                      release bars (``signoff run --release``)
=================  ================================================  ================================================
``scu_tile``       SIGNOFF PASS, 27 groups                           SIGNOFF PASS, 27 groups (run ``tile_release2``,
                                                                     ``runs/tile-release-2.txt``)
``holdenite_scu``  SIGNOFF PASS, 29 groups, the record compared      SIGNOFF PASS, 29 groups (run ``top_release2``,
                                                                     ``runs/top-release-2.txt``)
=================  ================================================  ================================================

The project's own steps in the same run all pass: the four-state reset
runs, the exact throughput count (500 tests per tile per 1000 cycles; 480
leaf-heavy), scan shift through all four chains of the tile and all eight of
the block, flat timing at SS and FF in both modes (setup +8.9 ps at SS, hold
+2.7 ps at FF, the input delay's reference within 1.1 ps), the skew across
the hierarchy (79.9 ps at SS, 77.1 ps at FF, against 100), hold share, SLVT
share, utilization, channels and facing pins, and pass-through latency.

The layout is the one of run ``make-signoff-5``, rebuilt exactly (equal
stage stamps; routed and final databases equal byte for byte), so the
figures of that run's records and of the integration notes hold for this
release.

Open items
----------

None of these is on the sign-off's list; each is outside what ``signoff``
judges, and the integration notes give what the chip should allow for it.

=============================  ==============================================================  ==========================
item                           figure                                                          run
=============================  ==============================================================  ==========================
tile pins                      58.4 ps apart at SS, 53.7 ps at TT and 51.4 ps at FF, against   ``make-signoff-6``,
                               the 20 ps budget between tile pins; row 0's strip feeds run     record ``feed-route-1``
                               on M4 where the tree stage assumes M6, and rows 1 and 2 see
                               a slow edge from their shared drop
skew inside the tile           43.4 ps at SS (39.8 ps in sign-off) against the 30 ps share;    ``make-signoff-6``
                               the total across the hierarchy holds (79.9 ps against 100)
OCV in the timing models       the Liberty models carry no derate: the block's read up to      ``handoff-3``
                               40.8 ps more hold and 34.4 ps more setup slack at inputs than
                               its own run, the tile's up to 14.6 ps more hold slack;
                               ``make handoff-check`` fails on it
SRAM views                     typical-only Liberty, so timing through the SRAMs is an         kit
                               estimate (twice the derate on their arcs)
route markers                  the top's detailed route ends with 23 markers against its       ``make-signoff-6``
                               temporary M6 keep-out, which goes before the final database;
                               the final database routes clean in sign-off
=============================  ==============================================================  ==========================
