top-route-7: two-cut rail stacks, SRAM straps, leaf twins, reset synchronizer in the column
===========================================================================================

``make THREADS=4 top-grt`` at commit ``94bfa64`` on the tile views of run
``tile-r11``, from the power grid on (synthesis, scan and floorplan as in
run ``top-route-5``). The changes answer misses of sign-off run
``top_full_s8a`` on run ``top-route-5`` (see ``doc/floorplan.rst``):

- the rails' via stacks two cuts across (pads 0.1 um on M3 to M5, were 0.5
  um);
- M7 pairs also 0.25 um further from the tiles' central pins;
- SRAM M7 pairs of their own, 2.688 um apart (fakeram at 3.0, 5.688, 8.376
  and 13.752 um from its west edge, register file at 3.0 and 5.688 um);
- M8 rails with every edge at least 0.33 um from the tile rows' edges;
- leaf drivers at BUFx12 that still give more than 50 ps of clock slew at
  SS get a twin on the same input net (5 twins, on the shear unit's gated
  tree);
- the reset synchronizer's two stages placed in the middle of the column
  (35.0 and 36.6 um, 176.85 um).

Stages (flow reports, SS and FF):

- 6_place: setup +15.0 ps, 69,538 cells.
- 7_tree: top registers 608.7 to 710.8 ps at SS after balancing, skew
  102.1 ps (112.6 in run ``top-route-5``); the reset synchronizer's clock
  pins at 617.2 ps against the registers' mean of 630.3 ps on the global
  route's estimates (at the routed layout of run ``top-route-6`` they came
  83.4 ps after the mean in sign-off). Two of the five twinned drivers still
  read over 50 ps at 7_cts.
- 7_cts: setup +11.4 ps at SS, hold +10.7 ps at FF, hold buffers 12,123
  (7.9% of cell area).
- 8_grt: 0 overflow, 672,076 um; setup +14.3 ps at SS, hold +13.8 ps at
  FF; 84,530 cells, hold buffers 12,686 (8.2% of cell area).

Not run yet: detailed route and everything after it. The route needs the
machine's memory alone (28.7 GB at six threads in passes 0 to 8), and the
sign-off run of run ``top-route-6`` held it.
