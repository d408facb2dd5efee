tile-r01: first placement of the tile
=====================================

The first pass of the tile flow ran on an early RTL of ``scu_tile`` (5,425
flops) through ``make tile-place``. Setup was repaired in two passes in one
OpenROAD session, first with SLVT barred and then with SLVT allowed.

::

   worst slack max -290.62                     (after repair_design)
   [INFO RSZ-0051] Resized 1981 instances: 247 up, 0 up match, 0 down, 1734 VT
   worst slack max -207.10                     (LVT and RVT pass)
   [INFO RSZ-0051] Resized 1430 instances: 413 up, 2 up match, 0 down, 1015 VT
   RESULT 6_place: worst setup slack -201.6 ps, TNS -50361 ps
   RESULT 6_place: 42520 cells, 6276.6 um2, utilization 64.9%, SLVT 5 (0.0%)

Diagnosis
---------

The second pass reported 1,015 flavour swaps but left only five SLVT cells,
so its swaps went from RVT to LVT. The resizer fixes the cells it may swap
to at the first ``repair_timing`` of a session, and lifting the dont-use on
SLVT afterwards changes nothing. A session on the same database that allowed
SLVT before its first ``repair_timing`` swapped 2,328 cells to SLVT in 300
iterations and reached -92.2 ps.

The paths themselves were the RTL's: up to 30 cells from the corner
builder's Booth weight registers (``g_corner[0].b_code``) through the Booth
selection, the carry-save levels and a carry chain to ``corner_c``, and from
the prism unit's shared digit registers through buffer trees of 500 ps.

Fix
---

``flow/place.tcl`` now allows SLVT before its single ``repair_timing``. The
netlist stays LVT from synthesis, so SLVT enters only where a failing path
takes a swap. The RTL was reworked meanwhile (tile-r02).

=====================  ==========  ============
figure                 tile-r01    SLVT session
=====================  ==========  ============
worst setup slack      -201.6 ps   -92.2 ps
SLVT cells             5           2,330 (5.3%)
=====================  ==========  ============

The SLVT session was a trial on the tile-r01 database with 300 iterations,
not a flow run.
