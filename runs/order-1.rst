order-1: both levels laid out with the repaired row dispatcher
==============================================================

``make tile-gds tile-reports tile-views THREADS=8`` and then ``make top-gds
top-reports top-views THREADS=8`` in a clone of commit ``002c58e`` (RTL of
commit ``0f12fb0``), with a new, empty build folder. The flow is that of run
``make-signoff-6``. Only the top's RTL differs: each row dispatcher keeps an
age matrix of its walks and takes a new stack output (record
``dispatch-order-1``).

Tile
----

The tile's RTL and flow are unchanged, and its final reports give the
figures of run ``make-signoff-6`` line for line: 42,807 cells at 64.0%,
setup +0.4 ps at SS, hold +1.8 ps at FF, skew 43.4 ps at SS, 0 router
violations. The detailed route took 3,206 s beside other work (2,979 s in
run ``make-signoff-6``).

Its sign-off with the drop at SS (run ``tile_ss``, ``signoff run
signoff/scu_tile.toml -j 4`` at commit ``002c58e``)::

    PASS  ir           2 of 2 items passed, 681 s
    FAIL  record       13 of 14 items passed, 0 s
            fail power_mw: 21.067, recorded as 25.045 (within 0.501)
    SIGNOFF FAIL scu_tile (not signed off): 26 passed; failed: record

The drop is 0.57% (3.61 mV) on ``VSS`` and 0.52% (3.25 mV) on ``VDD`` of
0.63 V, against 1.0%. Power is now analysed at SS as well, 21.07 mW on the
``columns`` run against the 25.05 mW recorded at TT, so the record fails on
that figure alone. ``runs/signoff.csv`` now holds the figure at SS.

Top
---

Synthesis gives 69,376 cells (68,469 in run ``make-signoff-6``) and 10,644
scan flops. Stage figures from the flow's logs::

    RESULT 6_place: worst setup slack 15.0 ps, TNS 0 ps
    RESULT 7_cts at SS: setup WNS 9.6 ps, TNS 0 ps, hold WNS 33.8 ps, TNS 0 ps
    RESULT 7_cts at FF: setup WNS 230.0 ps, TNS 0 ps, hold WNS 15.0 ps, TNS 0 ps
    RESULT 8_grt at SS: setup WNS 8.7 ps, TNS 0 ps, hold WNS 34.7 ps, TNS 0 ps
    RESULT 8_grt at FF: setup WNS 222.0 ps, TNS 0 ps, hold WNS 8.9 ps, TNS 0 ps
    RESULT 8_grt: 79927 cells, 11029.1 um2, utilization 6.0%, SLVT 1988 (2.5%), hold buffers 6002, 437.5 um2 (4.0% of cell area)

The global route has no overflow on any layer. The stage records of run
``make-signoff-6`` give wall times only. Run ``top-route-8``, on an earlier
flow, read +15.0 ps at SS after the tree and +14.6 ps at SS and +13.4 ps at
FF after the global route, with 77,333 cells.

The stages ran beside the sign-off's function checks and a CI run, so their
wall times (``7_cts`` 1,235 s, ``8_grt`` 1,311 s) are longer than those of
run ``make-signoff-6``.

The detailed route ran 6,895 s at six threads, peak 29.1 GB, and ended
after its ninth iteration with 26 markers, all on M6 above y = 338.5 um and
all against the obstructions of the strip's temporary keep-out (18 spacing
and 8 shorts). Run ``make-signoff-6`` ended with 23 of the same kind. The
keep-out is taken out before the final database::

    RESULT 9_route: 26 router violations
    RESULT 9_route took 6895 s

Final reports
-------------

After the threshold-voltage ECO (21 cells swapped in each of its two
passes) the final database gives, in the flow's own reports::

    RESULT final_SS at default: setup WNS 5.2 ps, TNS 0 ps, hold WNS 33.9 ps, TNS 0 ps
    RESULT final_FF at default: setup WNS 242.9 ps, TNS 0 ps, hold WNS 5.1 ps, TNS 0 ps
    RESULT final_shift_FF at default: setup WNS 437.4 ps, TNS 0 ps, hold WNS 6.7 ps, TNS 0 ps
    RESULT final_SS: 79927 cells, 11029.1 um2, utilization 6.0%, SLVT 1997 (2.5%), hold buffers 6002, 437.5 um2 (4.0% of cell area)
    RESULT final_clock_SS tile clock pins at SS: 427.2 to 500.3 ps, skew 73.2 ps, worst row 26.7 ps
    RESULT final_clock_FF tile clock pins at FF: 315.2 to 385.9 ps, skew 70.7 ps, worst row 35.5 ps
    RESULT final_clock_SS register midpoints at SS: tiles 674.8 ps, top 673.8 ps, difference 1.0 ps

==========================  =========================  ======================
figure                      ``make-signoff-6``         ``order-1``
==========================  =========================  ======================
setup at SS                 +8.86 ps (its sign-off)    +5.2 ps (final report)
hold at FF                  +5.96 ps (its sign-off)    +5.1 ps (final report)
tile clock pins at SS       58.4 ps                    73.2 ps
tile clock pins at FF       51.4 ps                    70.7 ps
route markers (keep-out)    23                         26
==========================  =========================  ======================

The tile pins spread further than in run ``make-signoff-6``. Before the
route the tree stage put them within 21.1 ps at SS, as it did before, so
the spread again comes from the route of the strip's feeds (record
``feed-route-1``). The routed picture is ``runs/holdenite_scu_route.png``.

Not yet run
-----------

The rest of the block's sign-off on this layout, the own checks of
``make signoff`` (flat timing, the skew across the hierarchy, channels,
pass-through, scan shift, four-state reset) and the hand-off views and
their checks. Because the figures of the record change with the layout,
``runs/signoff.csv`` still holds the block's figures of run
``make-signoff-6``, and the block's record check will fail until a
sign-off of this layout gives new ones.

Drop at SS and slack
--------------------

Two groups of the block's sign-off ran on this layout before the whole
sign-off: ``--only power,ir`` (run ``top_ir_ss``) and ``--only slack`` (run
``top_slack1``), each at ``-j 4``::

    PASS  power        3 of 3 items passed, 291 s
    PASS  ir           2 of 2 items passed, 814 s
    PASS  slack        36 of 36 items passed, 346 s

The drop at SS is 1.70% (10.7 mV) on ``VDD`` and 1.71% (10.8 mV) on
``VSS`` of 0.63 V, against 2.0%, with 304.4 mW on the ``workload`` run at SS
(287.4 mW of it the SRAMs' and the tiles' fixed figures). With the tile's
0.57% the block drops 2.28%, within the 3% of the requirements. Setup
slack is +5.19 ps at SS, on a path from the shear unit's pair record into
row 0's dispatcher, and hold slack +5.07 ps at FF.

Own checks
----------

``make checks -j 6`` on this layout (run ``checks-11``) fails one check.
Flat timing misses hold at FF on the 128 ``hit_in`` bits of tile (0, 0),
driven from the top: -13.2 ps in the functional mode and -1.7 ps in shift
mode. Setup and hold pass at SS, and the skew across the hierarchy, hold
share, SLVT, utilization, channels and pass-through all pass::

    FLAT FAIL mode=func corner=FF input_problems=0 timing_problems=2
    FLAT mode=func corner=FF problem="r0c0.hit_in<-top hold slack -13.2 ps"
    FLAT mode=shift corner=FF problem="r0c0.hit_in<-top hold slack -1.7 ps"
    SKEW PASS mode=func corner=FF limit_ps=100.0 input_problems=0 skew_problems=0

The block's own hold slack at FF is +5.07 ps, so the miss lies in the
path through the tile's port, where the block's timing reads the tile's
model. It needs a hold fix on that path before the layout can be signed
off.
