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
``runs/signoff.csv`` held the block's figures of run ``make-signoff-6``
until run ``top_rec`` (below) wrote this layout's.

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
model.

Hold into tile (0, 0)
---------------------

Cause (run ``model-gap-1``: scratch STA sessions on this layout's final
netlists, SPEF and views, at FF and SS, not kept in the repository). Each
path runs from a ``hit_return_in`` port through its port buffer (BUFx2, about
12 ps) into the tile, where seven hold buffers (110.6 ps) lead to the
``hit_out`` register. Read with the tile's timing model, the worst of these
bits has +8.3 ps of hold at FF; read flat, -13.2 ps, 21.6 ps worse. Setup on
the same bits at SS reads +79.8 ps from the model and +49.7 ps flat, 30.1 ps
worse. Two causes were measured:

- ``write_timing_model`` applies no OCV derate. A model of the tile written
  in OpenSTA with the constraints' derates and one written with every
  derate at 1.0 carry the same hold constraint on ``hit_in[1]``, so the
  5% on the tile's clock latency (about 170 ps) and on the data path behind
  the pin (about 110 ps) is missing, about 14 ps here. The integration notes
  already list this for both levels' models ("Timing models").
- The model takes the tile's clock pin at an ideal edge. The top drives
  tile (0, 0)'s pin with 26.7 ps of slew at FF, which puts the
  ``hit_out[1]`` register's clock 6.2 ps later inside the tile (170.8 ps
  against 164.6 ps in a stand-alone run with an ideal edge).

Over the 66 groups of tile inputs with a hold path, the model read hold
from 7.4 ps worse (tile (0, 0)'s ``scan_east_in`` from the top) to 36.1 ps
better than flat timing; the largest gaps lie between tiles, where flat
slack is 59.3 ps or more. Tile (0, 0) misses because its clock pin is the latest of the twelve
(385.9 ps at FF, against 315.2 ps for the earliest), the spread that the
strip's feeds add in the detailed route (pending row
``clock_plan:tile_pin_skew``).

Attempts, none of which changed this layout:

- Runs ``hold-eco-1`` and ``hold-eco-2``: a hold ECO on the routed top (a
  scratch stage after the threshold-voltage ECO). With each tile clock pin
  given the SDC's uncertainty plus the measured gap, hold read -15.3 ps in
  the functional mode and -11.7 ps in shift mode, and ``repair_timing -hold``
  put 131 hold buffers on 121 of the 128 paths, on the ports' side of their
  port buffers. The detailed route of the 262 nets then counted 1,032,745
  markers at 10% of its first pass (the full route had 3,688 at that point)
  and crashed at the end of the pass (``checkConnectivity break, net
  res_data[17]``). With the global route's guides cleared from every net
  not touched (1,445 guides left), the count was the same; that run was
  stopped at half its first pass, at 37 GB. The router does not keep this
  database's routed nets, so the stage is not in the tree.
- Run ``order-2`` (commit ``32f15bc``): the same clock-pin margins (hold 8
  + 25 ps, setup 30 + 30 ps) in the global route's repair and the
  threshold-voltage ECO. The global route's report was that of this run
  (setup +8.7 ps at SS, hold +8.9 ps at FF, 6,002 hold buffers): in its view
  the tile pins lie within about 21 ps, so hold into tile (0, 0) kept its
  margin and no buffer went on those paths, while the added setup
  uncertainty had setup repair resize cells on the tiles' ``rst_n`` paths
  (-153.7 ps before repair). It was stopped in its detailed route and
  reverted (commit ``b0a4a4c``).
- The global route was then rebuilt from the reverted flow (1,174 s at
  eight threads). Its database equals this run's routed one instance for
  instance (80,019 instances, same masters and locations), as the flow
  repeats at a fixed thread count, so this run's routed database was kept
  and dated after the new route stamp, and every later stamp compares equal.

- Run ``drt-test-1``: ``detailed_route -droute_end_iter 1`` at six threads
  on this run's ``9_route.odb``, the router's own output, with nothing
  changed. It counted 81 markers at 10% of its first pass and 190 at 60%,
  where it was stopped (28 GB). The router therefore keeps the routing of
  its own database; what made it route the hold ECO's database anew lies in
  that database's later steps (the finish stage's fill, net renames and
  supply connection, or the ECO's own steps), which was not narrowed down.

The miss therefore stands on this layout, in both modes at FF, as the one
failing own check. A fix needs the tile pins closer together (the pending
row), or an ECO route on a database that the router keeps, such as the
routed one before the finish stage.

Figures for the record (run ``top_rec``)
----------------------------------------

``signoff run signoff/holdenite_scu.toml --only
placement,routing,power,bench,slack,constrained,exceptions,size --record -j
6`` on this layout (commit ``58023aa``): the eight groups pass, and 22
figures went to ``runs/signoff.csv``: power 304.39 mW at SS, cell area
11,032.4 um2, wire length 545,457 um, 53,916 timed endpoints, 69,359
synthesized cells counted by the sign-off, the leaf-heavy bench at 500 and
the sustained runs at 7,500 and 1,000 jobs. The routing group took 2,070 s
beside other runs.
