tile-r08: scan order by clock branch, scan enable tree
=====================================================

``make THREADS=4 tile-grt`` on the RTL and constraints of ``tile-r07``
(commit ``b9749b9``) with the flow of commit ``44053db``, from the stitched
database of ``tile-r07``. Detailed routing ran with ``THREADS=8``. In
``tile-r07`` hold repair after the tree stopped at its buffer limit after
8,168 buffers.

Placement
---------

The scan enable now has a buffer tree of its own, built by location before
repair: 546 BUFx4 in three levels, at most 24 pins a driver. Before, it was one
net of 8,284 pins that repair never saw, because both SDCs hold it constant::

   RESULT scan enable scan_en: 8284 pins, 546 buffers of BUFx4_ASAP7_75t_L in 3 levels, at most 24 loads a driver
   RESULT 6_place: worst setup slack 0.0 ps, TNS 0 ps
   RESULT 6_place: 37725 cells, 6749.6 um2, utilization 58.4%, SLVT 124 (0.3%)

Clock tree and hold
-------------------

The tree is the same as in ``tile-r07`` (skew 52.0 ps, insertion 265.0 ps at
SS after the gates were balanced). Before any repair the design had 384
failing input ports (worst -112.6 ps at SS) and, at FF, 3,079 failing scan
hops. A bare ``QN`` to ``SI`` hop has only clock-to-output less hold time and
uncertainty as its slack at FF (about 31 - 6 - 8 ps), so a hop between two
clock branches fails on their 5% derate alone, and the skew comes on top.
We counted the failing scan hops at FF (no margin) on the tree's database for
four orders of the same chains:

=========================================================  ================
order of each chain                                        failing SI at FF
=========================================================  ================
by location (the stitch)                                   3,079
bins of 10 ps of clock arrival, latest first               2,210
the same, clock leaf by clock leaf                         197
the same, buffer of the tree's second level by buffer      16
=========================================================  ================

The first pass of this run used the bins alone and the old hold margin of
6 ps. Hold repair then put 7,536 buffers in (5,036 of them on scan hops) and
finished, at 7.1% of the cell area and 66.8% utilization. The flow now orders
by second-level buffer in bins, and the tile's hold margin is 0, because the
port budgets already hold the 6 ps of flat timing (spec, "Port timing") and
paths inside the tile lose nothing in the block. The chains grow from
11.2 mm to 44.1 mm of hop length::

   RESULT scan order scan_east_in[0]: 2062 flops of 45 clock leaves in 4 bins of 10 ps, worst arrival rise along the chain 31.1 -> 11.7 ps, length 3908 -> 7798 um
   [INFO RSZ-0046] Found 411 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 2276 hold buffers.
   RESULT 7_cts at SS: setup WNS 0.1 ps, TNS 0 ps, hold WNS 0.2 ps, TNS 0 ps
   RESULT 7_cts at FF: setup WNS 32.1 ps, TNS 0 ps, hold WNS 0.3 ps, TNS 0 ps
   RESULT 7_cts: 42072 cells, 7348.1 um2, utilization 63.5%, SLVT 737 (1.8%), hold buffers 2278, 166.5 um2 (2.3% of cell area)

Global route
------------

No overflow, and hold holds on the routed estimates. Setup is not repaired at
this stage, and seven paths at SS miss by up to 7 ps::

   M2   54.11%   M3   48.56%   M4   40.45%   M5   10.78%   M6   10.76%
   [INFO GRT-0018] Total wirelength: 390821 um
   RESULT 8_grt at SS: setup WNS -7.0 ps, TNS -152 ps, hold WNS 1.4 ps, TNS 0 ps
   RESULT 8_grt at FF: setup WNS 40.2 ps, TNS 0 ps, hold WNS 0.1 ps, TNS 0 ps
   RESULT 8_grt: 42098 cells, 7350.0 um2, utilization 63.6%, SLVT 737 (1.8%), hold buffers 2304, 168.4 um2 (2.3% of cell area)

==========================  ==============  ==============
figure                      ``tile-r06``    ``tile-r08``
==========================  ==============  ==============
8_grt setup WNS (SS)        -50.2 ps        -7.0 ps
8_grt hold WNS              -123.1 ps       +0.1 ps
hold buffers                6,247 (6.0%)    2,304 (2.3%)
cells                       45,325          42,098
utilization                 65.7%           63.6%
wire                        355,501 um      390,821 um
overflow                    0               0
==========================  ==============  ==============

Detailed routing
----------------

Detailed routing started from ``8_grt`` with eight threads and ended clean
after 2 h 11 min. The first pass left 14,161 router markers, the second
1,963, and the passes after it 1,355, 391, 41, 1 and 0. (The counts of the
early passes were read from the log during the run: a second ``make``
started by mistake during the third pass truncated the log's head before it
was stopped.)::

   RESULT 9_route: 0 router violations
   RESULT 9_route took 7870 s

Final database and reports
--------------------------

Fill needs the filler cells of every threshold flavour (with the LVT fillers
alone the placer stopped on DPL-0050 beside an RVT cell), which the flow now
lists. Timing on the extracted parasitics, one corner a session::

   RESULT wrote build/scu_tile/9_final.gds: 103 cells, 0 errors
   RESULT 9_final_SS clock at default: 8250 register pins, insertion 261.3 ps mean (238.4 to 283.8), skew 45.4 ps
   RESULT 9_final_SS at default: setup WNS -1.5 ps, TNS -2 ps, hold WNS -1.4 ps, TNS -1 ps
   RESULT 9_final_TT at default: setup WNS 28.4 ps, TNS 0 ps, hold WNS -0.7 ps, TNS -1 ps
   RESULT 9_final_FF at default: setup WNS 45.4 ps, TNS 0 ps, hold WNS -3.0 ps, TNS -20 ps
   RESULT 9_shift_SS at default: setup WNS -265.9 ps, TNS -73536 ps, hold WNS 15.7 ps, TNS 0 ps

The shift result showed that the tile's shift SDC still gave the inputs
150 ps, not the 450 ps of the functional mode, so every input path with its
hold buffers failed setup in the shift mode. The SDC now keeps 450 ps on the
input side in both modes (input ``-max`` 9,550 ps). No repair stage used
the shift mode's ``-max`` values: shift hold repair found nothing to mend
after the tree and after global route. The database was therefore not
rebuilt for this run, and the sign-off below reads the corrected SDC.

Sign-off
--------

``signoff run signoff/scu_tile.toml -j 6`` on this database (run
``tile_full_s3``; run ``tile_full_s3b`` repeats it with ``--record``). Every
physical check passes: DRC 0 of 258 rules, LVS (traced: no device
extraction in the kit), routing, IR (0.54% against 1%), clocks (port
register skew 25.3 ps against 50 ps), equivalence with the synthesized
netlist (8,250 registers), gate-level simulation, power (24.84 mW at TT on
the ``columns`` workload), corners and parasitics. Open:

- slack: setup -1.5 ps at SS on ``hit_out[8]``, hold -1.4 ps at SS and
  -3.0 ps at FF on 15 endpoints;
- electrical (``port_buffers``): three scan outputs sit on the ``QN`` net of
  their chain's last register, which also feeds logic.

The own checks on this database: hold-buffer share 2.28% (limit 8%), SLVT
1.75% of the tile and 0.23% of the placed top, tile utilization 58.0% at the
start and 63.6% final (runs ``check-hold-share``, ``check-slvt``,
``check-utilization`` of this session), and the scan shift simulation of the
final netlist passes on all four reordered chains (2,062, 2,062, 2,063 and
2,063 flops).

ECO
---

The ECO stage was run on the routed database twice. Its repair worked (20
and, with the port buffers, 31 new or resized cells), but its detailed route
took every net again: track assignment covered all 198,000 vertical wires,
and a third into its first pass it counted 678,191 markers. Both runs were
stopped, the ECO is off again, and the port buffers now come after the tree.

Not run: the flat timing of the block on routed views (the top is not
routed), the ECO to its end.
