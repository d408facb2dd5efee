make-signoff-7: one make signoff from a clean checkout on the layout of run order-1
===================================================================================

``make signoff THREADS=8`` in a new clone of commit ``a23bbf2`` (RTL of
commit ``0f12fb0``), with its build folder linked to the build folder of
run ``order-1`` (the routed databases of that run; the global route rebuilt
in run ``grt-rebuild-1`` equals it instance for instance). Every stage stamp
compared equal, so no layout stage ran; the steps that follow file dates
(the tile's GDS, both levels' final reports, views and the top's net-name
stage, whose database came out equal) ran again. Started 22:27, ended
00:26 (1 h 59 min), beside the hand-off run ``handoff-4``.

The command ended ``make signoff: some steps failed``: the own flat timing
check fails; every other step passes.

Sign-off
--------

::

    SIGNOFF PASS scu_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS holdenite_scu: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The lock group is not applicable in the clone, whose parent folder holds no
lock. The block's record group passes on the figures of run ``top_rec``
(24 of 24 items). Figures of the block's sign-off:

========================  ==========================================================
setup / hold              +5.19 ps at SS / +5.07 ps at FF, 36 of 36 slack items
port skew                 32.6 ps at SS, 26.8 ps at TT, 35.5 ps at FF (limit 50)
clock slew                45.9 ps at TT (limit 60)
power, drop at SS         304.4 mW; 1.71% (10.8 mV) on ``VSS``, 1.70% on ``VDD``
DRC                       0 judged markers on 375 of 1,872 windows; 356,288
                          markers of 19 rules that stock blocks break too
LVS                       0 shorts, 0 of 85,536 nets open, 0 of 1,516 ports unlabelled
routing                   0 violations, 0 shorts, 0 of 85,534 signal nets open
equivalence               595 of 595 outputs and 10,644 of 10,644 registers proved
                          equal to the synthesized netlist (scan controls at 0)
RTL comparison            2 of 37,853 compare points left to 20,000 random cycles
                          (``pend_rows[3]``, ``pend_rows[7]``)
function                  bench 15 of 15; lines 1164/1164, branches 398/398;
                          mutants 27 of 30 and 17 of 20 (survivors 3, 7, 10, 94,
                          102 and 103, as in run ``fn3``)
========================  ==========================================================

The tile's sign-off gives the figures of run ``make-signoff-6``: setup
+0.41 ps, hold +1.77 ps, drop 0.57% at SS, power 21.07 mW at SS, mutants 30
of 30 and 19 of 20.

Own steps
---------

- ``make reset-x``: tile and top pass (415 and 410 samples, 0 errors).
- ``make throughput``: every run passes at 500 tests per tile per 1000
  cycles: the bench's workload, the leaf-heavy walks, and the 85-job pairs
  on all rows (7,500 jobs; 10,000 with four rows) and on each row alone
  (1,000 jobs each, with three rows and with four).
- ``make scan-tile`` and ``make scan-block``: 4 of 4 and 8 of 8 chains
  shift as listed (the top's two chains hold 5,322 flops each).
- ``make checks``: hold share (2.96%), SLVT (tile 1.84%, top 2.50%, block
  1.93% of 593,698 cells), utilization, channels (17, 1.920 um) and
  pass-through (512 bits, three registers each) pass. The skew across the
  hierarchy passes, 50.0 ps at SS and 59.1 ps at FF in both modes. Flat
  timing passes at SS in both modes (setup +5.2 ps, hold +13.9 ps) and
  **fails at FF**::

    FLAT mode=func corner=FF problem="r0c0.hit_in<-top hold slack -13.2 ps"
    FLAT mode=func corner=FF problem="block worst hold slack -13.2 ps"
    FLAT mode=shift corner=FF problem="r0c0.hit_in<-top hold slack -1.7 ps"
    FLAT mode=shift corner=FF problem="block worst hold slack -1.7 ps"

  The same as run ``checks-11``. Its cause and the attempts on it are in
  record ``order-1``, section "Hold into tile (0, 0)". The input delay's
  reference (every register against the top's own midpoints) is -0.1 ps at
  SS and -0.4 ps at FF, within 5 ps.
