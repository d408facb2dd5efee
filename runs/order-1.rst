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
