checks-8: the project's checks on run top-route-6
=================================================

``make checks`` at commit ``75d7ff9`` on the routed views of runs
``top-route-6`` (top) and ``tile-r11`` (tile), flat timing with the spliced
SPEF (``scripts/flat_spef.py``), one sta session a mode and corner.

- flat timing fails: setup at SS in func on ``hit_in`` of the four row-0
  tiles from ``hit_return_in``: -16.9 (r0c0), -17.1 (r0c1), -30.9 (r0c2)
  and -31.9 ps (r0c3); hold -7.1 ps at FF in both modes, the top's own
  write data into stack register file 0, as in the top's timing. Shift at
  SS passes. Every tile-to-tile path passes: setup at least +434.8 ps at
  SS, hold at least +73.1 ps at FF.
- skew across the hierarchy passes in both modes: at most 94.5 ps at SS
  (``rst_n`` into tile r0c3) and 95.2 ps at FF (r2c0's ``verdict_out`` into
  the top), limit 100 ps.
- hold-buffer share in the tile 2.96% (limit 8%), SLVT share top 1.32% and
  block 1.77% of 596,969 cells (limit 35%), utilization of the top's column
  51.9%, strip 6.1%, rows 40.7%; channels 1.920 um and facing-pin offsets 0
  over 52 groups; ``hit_return`` pass-through 3 cycles on all 512 bits
  (limit 5): all pass.
