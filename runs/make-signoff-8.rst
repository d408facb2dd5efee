make-signoff-8: one make signoff from a clean checkout with the hold ECO
=========================================================================

``make signoff THREADS=8`` in a new clone of commit ``9c69cbd`` (RTL of
commit ``0f12fb0``), with its build folder linked to the build folder of
run ``order-1``, in which run ``hold-eco-6`` had just built the hold ECO's
database (``9_hold.odb``, record ``hold-eco-4``). That commit runs the hold
ECO by default (``TOP_HOLD_ECO ?= 1``), so the finish stage read the hold
ECO's database in place of the VT ECO's. Every stage stamp up to the hold
ECO compared equal, so no layout stage before the finish ran; the finish,
the GDS, both levels' final reports, views, sign-offs and own steps ran.
Started 08:01, ended 10:05 (2 h 4 min).

The command ended ``make signoff: all steps passed``.

Sign-off
--------

::

    SIGNOFF PASS scu_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS holdenite_scu: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The lock group is not applicable in the clone, whose parent folder holds no
lock. The block's record group passes on the figures of run ``top_rec``
(24 of 24 items; hold 5.01 against 5.07 ps, setup 5.18 against 5.19 ps,
cell area 11,042 against 11,032 um2, power 304.43 against 304.39 mW, wire
length 545,530 against 545,460 um). Figures of the block's sign-off:

========================  ==========================================================
setup / hold              +5.18 ps at SS (into row 0's dispatcher, ``operand[125]``)
                          / +5.01 ps at FF (``context_low[169]`` to ``operand[176]``
                          in row 0's dispatcher), both modes; 36 of 36 slack items
port skew                 32.5 ps at SS, 26.8 ps at TT, 35.5 ps at FF (limit 50)
clock slew                45.9 ps at TT (limit 60)
power, drop at SS         304.4 mW; 1.71% (10.8 mV) on ``VSS``, 1.70% (10.7 mV) on
                          ``VDD`` (limit 2%)
DRC                       0 judged markers on 375 of 1,872 windows; 356,288
                          markers of 19 rules that stock blocks break too
LVS                       0 shorts, 0 of 85,666 nets open, 0 of 1,516 ports unlabelled
routing                   0 violations, 0 shorts, 0 of 85,664 signal nets open
equivalence               595 of 595 outputs and 10,644 of 10,644 registers proved
                          equal to the synthesized netlist (scan controls at 0)
RTL comparison            2 of 37,853 compare points left to 20,000 random cycles
                          (``pend_rows[3]``, ``pend_rows[7]``)
function                  bench 15 of 15; lines 1164/1164, branches 398/398;
                          mutants 27 of 30 and 17 of 20 (survivors 3, 7, 10, 94,
                          102 and 103, as in run ``fn3``)
placed cells              80,132 (the final report counts 80,057, 130 more than
                          run ``order-1``'s 79,927)
========================  ==========================================================

The tile's sign-off gives the figures of run ``make-signoff-7``: setup
+0.41 ps, hold +1.77 ps, drop 0.57% (3.61 mV, ``VSS``) and 0.52% (3.25 mV,
``VDD``) at SS, power 21.07 mW, mutants 30 of 30 and 19 of 20.

Own steps
---------

- ``make reset-x``: tile and top pass (415 and 410 samples, 0 errors).
- ``make throughput``: every run passes at 500 tests per tile per 1000
  cycles: the bench's workload, the leaf-heavy walks, and the 85-job pairs
  on all rows (7,500 jobs; 10,000 with four rows) and on each row alone
  (1,000 jobs each, with three rows and with four).
- ``make scan-tile`` and ``make scan-block``: 4 of 4 and 8 of 8 chains
  shift as listed (the top's two chains hold 5,322 flops each).
- ``make checks``: hold share (2.96%), SLVT (tile 1.84%, top 2.49%, block
  1.93% of 593,828 cells), utilization, channels (17, 1.920 um) and
  pass-through (512 bits, three registers each) pass. Flat timing and the
  skew across the hierarchy pass at SS and FF in both modes::

    FLAT mode=func corner=SS overall setup_ps=5.2 setup_end=g_row[0].u_dispatcher.operand[125]_reg/D hold_ps=13.9 hold_end=g_row[2].g_tile[3].u_tile/child2_q[1]_reg/SI
    FLAT mode=func corner=FF overall setup_ps=239.4 setup_end=u_result_queue.committed[3]_reg/D hold_ps=2.7 hold_end=g_row[2].g_tile[3].u_tile/child5_q[0]_reg/D
    FLAT mode=func corner=SS group=r0c0.hit_in<-top bits=128 setup_endpoints=128 setup_ps=27.1 hold_endpoints=128 hold_ps=128.3
    FLAT mode=func corner=FF group=r0c0.hit_in<-top bits=128 setup_endpoints=128 setup_ps=269.2 hold_endpoints=128 hold_ps=4.2
    FLAT mode=shift corner=FF group=r0c0.hit_in<-top bits=128 setup_endpoints=128 setup_ps=5765.6 hold_endpoints=128 hold_ps=15.1
    SKEW mode=func corner=SS overall worst_ps=50.0 groups=62
    SKEW mode=func corner=FF overall worst_ps=59.2 groups=62

  Hold into tile (0, 0)'s ``hit_in`` bits from the top, which missed by
  13.2 ps (functional) and 1.7 ps (shift) at FF in run ``make-signoff-7``,
  is +4.2 and +15.1 ps; setup on the same bits at SS went from +49.7 to
  +27.1 ps. The worst hold of the flat block at FF, +2.7 ps in both modes,
  is inside tile (2, 3). The input delay's reference (every register
  against the top's own midpoints) is +0.2 ps at SS and -0.3 ps at FF,
  within 5 ps.

Final clock reports
-------------------

The hold ECO left the clock tree's cells and wires as they were (record
``hold-eco-4``); the final reports read the clock over the new SPEF:

======================================  ====================  ====================  ====================
figure                                  SS                    TT                    FF
======================================  ====================  ====================  ====================
tile clock pins                         428.0 to 502.4 ps     356.0 to 428.2 ps     315.9 to 387.7 ps
                                        (74.4 ps)             (72.2 ps)             (71.8 ps)
register midpoints, tiles against top   675.8 / 674.5 ps                            467.2 / 466.7 ps
top registers                           720.2 ps mean,                              496.6 ps mean,
                                        60.7 ps spread                              68.4 ps spread
======================================  ====================  ====================  ====================

Hand-off
--------

``make handoff handoff-check array-report`` and ``make top-route-image``
from the main checkout in the same build folder after the sign-off are
record ``handoff-5``. The release bars (``signoff run --release``) on the
same databases, in the clone, give SIGNOFF PASS for both levels: run
``tile_release3`` (27 groups, 513 s, ``runs/tile-release-3.txt``) and run
``top_release3`` (29 groups, record 24 of 24, about 3,850 s,
``runs/top-release-3.txt``). Release 1.2 (tag ``v1.2``) is made from this
run.
