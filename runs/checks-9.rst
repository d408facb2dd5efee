checks-9: the project's checks on run top-route-7
=================================================

``make checks`` at commit ``540d916`` on the routed views of runs
``top-route-7`` (top, after its threshold-voltage ECO) and ``tile-r11``
(tile), flat timing with the spliced SPEF (``scripts/flat_spef.py``), one
sta session a mode and corner.

- flat timing fails setup at SS in func on ``hit_in`` of the four row-0
  tiles from ``hit_return_in``: -15.3 (r0c0), -17.7 (r0c1), -30.2 (r0c2)
  and -31.5 ps (r0c3). The input delay of 500 ps counts from the mean clock
  arrival over all of the block's registers, 618.2 ps at SS here, where the
  top's own timing on the tile views counts from the top's registers,
  591.2 ps: 27 ps of the miss are that difference of reference. Every
  other path passes: tile to tile setup at least +428.1 ps at SS and hold
  at least +75.4 ps at FF (r1c0's ``hit_in`` from r0c0); top to tile hold
  at least +65.9 ps at FF (r0c0's ``operand_in``) and +68.4 ps at SS; the
  top's own hold at FF passes in both modes (it failed by 7.1 ps in run
  ``checks-8``). Shift passes at SS and FF.
- skew across the hierarchy fails: 103.2 ps at FF on r2c0's ``verdict_out``
  into the top and 101.8 ps on the top into r2c0's ``operand_in``, and
  100.0 ps at SS on ``rst_n`` into tile r0c3, which the check counts as a
  miss (limit 100 ps; 95.2 ps in run ``checks-8``).
- hold-buffer share in the tile 2.96% (limit 8%); SLVT share top 1.55%,
  tile 1.84% and block 1.80% of 598,301 cells (limit 35%); utilization of
  the tile 58.0% at the start and 64.0% routed, the top's column 51.8%,
  strip 8.1%, rows 41.1%; channels 1.920 um (17) and facing-pin offsets 0
  over 52 groups; ``hit_return`` pass-through latency the same for every
  bit, 3 cycles on all 512 bits (limit 5): all pass.
