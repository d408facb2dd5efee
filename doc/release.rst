Holdenite-SCU release 1.2
=========================

Release 1.2 hands the block to chip integration from the routed databases
of one ``make signoff`` from a clean checkout, run ``make-signoff-8``. Both
levels are signed off in that run, and every step of the target passes.
It holds the RTL whose row dispatchers keep every bus cycle busy on a
sustained workload, and the top's hold ECO on the paths into tile (0, 0).
Releases 1.1 (run ``make-signoff-6``, flow and design of commit
``dba354e``) and 1.0 hold earlier RTL and layouts; this release replaces
them.

What the release is
-------------------

=====================  ==================================================================
item                   value
=====================  ==================================================================
tag                    ``v1.2``, on the commit that holds this note
flow and design        commit ``9c69cbd``: every flow, constraint and RTL file of the
                       tag is that commit's; the commits after it change only
                       documents and records
``make signoff`` run   ``make-signoff-8`` (``runs/make-signoff-8.rst``): one invocation
                       of ``make signoff THREADS=8`` in a clean clone, its build folder
                       linked to that of run ``order-1`` with the hold ECO of run
                       ``hold-eco-6`` built in it; every stage stamp up to the hold
                       ECO compared equal, and it ended ``make signoff: all steps
                       passed``
hand-off set           ``make handoff`` in that build folder: 26 views, listed with
                       size and SHA-256 in ``runs/handoff-manifest-6.txt`` (record
                       ``handoff-5``)
RTL                    frozen at commit ``0f12fb0`` (the tile's at ``b9749b9``)
=====================  ==================================================================

Verdicts
--------

=================  ================================================  ================================================
level              sign-off in ``make signoff``                      release bars (``signoff run --release``)
=================  ================================================  ================================================
``scu_tile``       SIGNOFF PASS, 27 groups                           SIGNOFF PASS, 27 groups (run ``tile_release3``,
                                                                     ``runs/tile-release-3.txt``)
``holdenite_scu``  SIGNOFF PASS, 29 groups, the record compared      SIGNOFF PASS, 29 groups (run ``top_release3``,
                                                                     ``runs/top-release-3.txt``)
=================  ================================================  ================================================

The project's own steps in the same run all pass: the four-state reset
runs, the exact throughput count (500 tests per tile per 1000 cycles on the
bench's workload, on leaf-heavy walks, and on sustained level-4 pairs on
all rows and on each row alone, with three rows and with four), scan shift
through all four chains of the tile and all eight of the block, flat timing
at SS and FF in both modes (setup +5.2 ps at SS, hold +2.7 ps at FF; into
tile (0, 0)'s ``hit_in`` bits +4.2 ps of hold at FF; the input delay's
reference within 0.3 ps), the skew across the hierarchy (50.0 ps at SS,
59.2 ps at FF, against 100), hold share, SLVT share, utilization, channels
and facing pins, and pass-through latency.

The block's sign-off reads +5.18 ps of setup slack at SS and +5.01 ps of
hold slack at FF, 304.4 mW at SS, and a static drop at SS of 1.71% in the
top (2.0% allowed) and 0.57% in the tile (1.0% allowed).

Open items
----------

None of these is on the sign-off's list; each is outside what ``signoff``
judges, and the integration notes give what the chip should allow for it.

=============================  ==============================================================  ==========================
item                           figure                                                          run
=============================  ==============================================================  ==========================
tile pins                      74.4 ps apart at SS, 72.2 ps at TT and 71.8 ps at FF, against   ``make-signoff-8``,
                               the 20 ps budget between tile pins; row 0's strip feeds run     record ``feed-route-1``
                               on M4 where the tree stage assumes M6, and rows 1 and 2 see
                               a slow edge from their shared drop
skew inside the tile           43.4 ps at SS (39.8 ps in sign-off) against the 30 ps share;    ``make-signoff-8``
                               the total across the hierarchy holds (59.2 ps against 100)
OCV in the timing models       the Liberty models carry no derate: the block's read up to      ``handoff-5``
                               40.4 ps more setup slack at inputs than its own run, the
                               tile's up to 14.6 ps more hold slack; ``make handoff-check``
                               fails on it
SRAM views                     typical-only Liberty, so timing through the SRAMs is an         kit
                               estimate (twice the derate on their arcs)
route markers                  the top's detailed route of run ``order-1`` ends with 26        ``order-1``
                               markers against its temporary M6 keep-out, which goes before
                               the final database; the final database routes clean in
                               sign-off
=============================  ==============================================================  ==========================
