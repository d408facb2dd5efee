tile-r10: whole rebuild with a slew margin, a hold margin of 10 ps and clock-leaf upsizing
===========================================================================================

``make THREADS=8 tile-gds tile-reports tile-views`` from an empty build
folder, RTL of commit ``b9749b9`` (the frozen RTL), flow of commit
``ceb01ae``. What changed against ``tile-r09``, each from a miss of its
sign-off run ``tile_full_s4b``:

- electrical repair keeps 5% below the Liberty slew limit
  (``repair_design -slew_margin 5`` at placement, after the tree and at
  global route): ten ``context_q`` data pins had read 320.1 to 323.2 ps
  against 320 ps once extracted;
- a hold margin of 10 ps in place of 5: the two ``hit_in`` ports that missed
  by 1.8 ps at FF had lost 6.8 ps from global route to extraction;
- after the tree, the leaf driver of any clock pin over 55 ps at SS (on the
  placement estimate) goes one size up: one clock pin had read 62.4 ps at TT
  against the 60 ps limit (69.2 ps at SS).

Stages
------

Synthesis to the tree in eight minutes, the global route in 111 s::

   RESULT synth took 47 s
   RESULT 6_place: worst setup slack 0.0 ps, TNS 0 ps
   RESULT 6_place: 37727 cells, 6749.9 um2, utilization 58.4%, SLVT 126 (0.3%)
   RESULT 7_cts_balanced clock at SS: 8250 register pins, insertion 265.0 ps mean (247.6 to 299.6), skew 52.0 ps
   RESULT 2 clock drivers upsized for clock slew over 55 ps
   RESULT 7_cts at SS: setup WNS -8.6 ps, TNS -17 ps, hold WNS 26.0 ps, TNS 0 ps
   RESULT 7_cts at FF: setup WNS 27.1 ps, TNS 0 ps, hold WNS 10.0 ps, TNS 0 ps
   RESULT 7_cts: 42729 cells, 7395.6 um2, utilization 63.9%, SLVT 745 (1.7%), hold buffers 2926, 213.8 um2 (2.9% of cell area)
   RESULT 8_grt at SS: setup WNS -0.0 ps, TNS -0 ps, hold WNS 25.9 ps, TNS 0 ps
   RESULT 8_grt at FF: setup WNS 35.4 ps, TNS 0 ps, hold WNS 10.0 ps, TNS 0 ps
   RESULT 8_grt: 42807 cells, 7403.0 um2, utilization 64.0%, SLVT 788 (1.8%), hold buffers 3003, 219.4 um2 (3.0% of cell area)

Global route: no overflow, 391,649 um. Detailed route with eight threads,
clean after 53.5 minutes (3,211 s); router markers after each pass: 14,462,
2,139, 1,517, 50, 14, 14, 3, 3, 0. The top's detailed route ran beside it
with six threads for its last 11 minutes.

Extracted timing, one corner a session::

   RESULT 9_final_SS clock at default: 8250 register pins, insertion 261.1 ps mean (238.4 to 281.8), skew 43.4 ps
   RESULT 9_final_SS at default: setup WNS 0.4 ps, TNS 0 ps, hold WNS 24.8 ps, TNS 0 ps
   RESULT 9_final_TT at default: setup WNS 27.3 ps, TNS 0 ps, hold WNS 14.3 ps, TNS 0 ps
   RESULT 9_final_FF at default: setup WNS 41.5 ps, TNS 0 ps, hold WNS 1.8 ps, TNS 0 ps
   RESULT 9_shift_SS at default: setup WNS 3.6 ps, TNS 0 ps, hold WNS 24.8 ps, TNS 0 ps
   RESULT 9_shift_FF at default: setup WNS 48.9 ps, TNS 0 ps, hold WNS 9.0 ps, TNS 0 ps
   RESULT 9_final_SS electrical violators: 0

The worst hold at FF is again ``hit_in[1]`` into ``hit_out[1]_reg``: it
read +10.0 ps at global route and +1.8 ps extracted, so the pass-through
inputs lose about 8 ps between the two. Flat timing of the block can lose a
few ps more against the tile alone; see the block's flat timing run.

The abstract is byte-identical to the one written from the tree database
(``make tile-views-estimate``), which the top's run ``top-route-3`` reads.

Own checks
----------

- ``make check-hold-share``: 3,001 hold buffers, 218.8 um2, 2.96% of the cell
  area (limit 8%), PASS. Its first run failed on its own consistency test:
  the resizer reported 2,179 hold buffers after the tree (RSZ-0032) but the
  database held 2,924 cells named ``hold<N>``, 2,207 of them driven by
  another hold cell, so it counts a string of buffers on one pin as fewer
  than it makes. The test now fails only when the names find fewer buffers
  than the logs report, which is the case where the share would be too low.
- ``make scan-tile``: scan shift through the four reordered chains of the
  final netlist, PASS (2,062, 2,063, 2,062 and 2,063 flops).

Sign-off
--------

``signoff run signoff/scu_tile.toml --record -j 8`` (run ``tile_full_s5``)
passed every check but failed slack, electrical and clocks on their pending
rows alone ("nothing fails under the pending row"). With the three rows
taken out of signoff/pending, the same command (run ``tile_full_s5b``)::

   SIGNOFF PASS scu_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Figures of ``tile_full_s5b``:

- setup at SS +0.41 ps (``operand_out[66]`` output budget), +24.4 ps on
  internal paths; hold at FF +1.8 ps (``hit_in[1]`` to ``hit_out[1]_reg``),
  +14.3 ps at TT, +24.8 ps at SS;
- slew worst 312.8 ps against 320 ps at SS; clock pins 44.8 ps at most at
  TT against 60 ps; port-register skew 19.4 to 20.8 ps against 50 ps;
- IR drop 0.55% (VSS) and 0.49% (VDD); power 25.05 mW at TT on the
  ``columns`` workload;
- DRC: 258 rules, 0 judged markers on 36 of the die's 121 windows (the
  deck's sample), 15,622 markers in 13 rules that stock blocks also break,
  which sign-off does not judge; LVS traced (the kit has no LVS deck);
- coverage 166/166 lines and 28/28 branches; mutants 30/30 and 19/20 in
  control logic.

ECO trial
---------

The ECO stage is off (``TILE_ECO=0``) and this tile needs none. To find why
its detailed route had taken the whole tile in runs ``tile-r08`` and
``tile-r09``, ``flow/eco.tcl`` was run by hand on this run's ``9_route``
database with four threads, a hold margin of 14 ps and a clock-slew bar of
45 ps, so that it had work to do (build folder outside ``build/``): 614 new
or resized cells, the wires of 1,210 nets destroyed. The incremental global
route handed guides for every net to the detailed router (track assignment
over 201,948 vertical wires, as in a full route). The first pass stood at
0 markers at 20% and ended with 1,752,587, and the router's connectivity
check then found 7,514 broken nets, nearly all of them nets that the ECO had
not touched. The router therefore does not keep the routed wires that it
reads from a database in a new session. The trial was stopped there. Routing
every net again from the guides, with all signal wires destroyed, is the
remaining way for this stage; it would cost about one full detailed route
(53.5 minutes here) and has not been run.

The trial ran beside the top's detailed route (run ``top-route-3``), and the
two together (16 GB and 30 GB) ran the machine out of memory: the kernel
stopped the top's route in its last iterations (see ``top-route-3``).
