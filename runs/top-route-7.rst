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

Detailed route, ECO and final (commits ``7f7d6bf`` to ``540d916``)
------------------------------------------------------------------

``make THREADS=6 top-gds top-reports top-views`` from 8_grt, at commit
``7f7d6bf`` for the route, then ``make -j3 THREADS=4 top-gds top-reports
top-views`` at commit ``540d916`` for the threshold-voltage ECO and
everything after it:

- 9_route: 0 router violations after the third optimization pass (65 in
  run ``top-route-6``), 5,149 s at six
  threads, 27,971 MB at most; 528,553 um of wire.
- 9_vt (``flow/top/vt_eco.tcl`` on a finished copy of the routed database,
  SS and FF loaded): before, setup -0.0 ps at SS and hold -3.0 ps at FF;
  28 swaps (24 hold buffers on input-port paths R to L for setup; one
  register L to R and three gates one flavour slower for hold); after,
  setup +5.3 ps and hold +3.9 ps (the address of row 0's hit RAM, for
  which no swap kept setup). The shift session undid none. A first pass at
  commit ``01f8058`` read its SPEF from the unfinished database, saw setup
  -101.6 ps and hold -61.6 ps, made 1,350 swaps and was thrown away (see
  ``doc/floorplan.rst``, "Timing ECO").
- final (flow reports, one corner a session on the extracted SPEF):

  ===========  ==========  =========  ==================================
  corner       setup WNS   hold WNS   mode
  ===========  ==========  =========  ==================================
  SS           +6.4 ps     +18.5 ps   func
  TT           +173.6 ps   +16.1 ps   func
  FF           +269.1 ps   +3.9 ps    func
  SS           +361.0 ps   +34.5 ps   shift
  FF           +412.6 ps   +3.9 ps    shift
  ===========  ==========  =========  ==================================

  0 electrical violators; 84,530 cells, 11,280.4 um2; SLVT 1,308 (1.5%);
  hold buffers 12,686 (8.2% of cell area).
- Clock at SS: registers 567.0 to 681.6 ps, mean 590.8 ps, skew 114.6 ps;
  tile clock pins 304.8 to 375.5 ps, 25.1 ps within the worst row (19.4 ps
  in run ``top-route-6``, budget 20 ps); tiles' registers 595.0 ps against
  the top's 590.8 ps. SRAM clock pins +6.3 to +108.9 ps after the top's
  register mean (row 0's hit RAM latest).
- GDS: 212 cells, 0 errors.

Sign-off ``top_full_s9a``
-------------------------

``signoff run signoff/holdenite_scu.toml -j 8 --record --out
build/signoff/top_full_s9a`` at commit ``540d916`` on the final database
above (64 minutes; the deck alone 3,854 s). Verdict SIGNOFF FAIL: 22
groups pass; slack, LVS, routing, IR and DRC fail only on their stale
pending rows (every item of their own passes, and the rows are removed
since); size and clocks stay open.

- slack: setup +6.35 ps at SS (``hit_return_in[388]`` into row 0's tile 3),
  +173.6 ps at TT; hold +3.88 ps at FF in both modes (``fill_address[7]``
  into row 0's hit RAM), +18.5 ps at SS.
- LVS: 0 shorts, 0 of 89,511 nets open (the two M3 shorts of run
  ``top_full_s8b`` at the rail stacks are gone).
- routing: 0 violations, 0 shorts, 0 opens (64 markers and 20 shorts in
  run ``top_full_s8b``).
- IR: VDD 1.63% (11.4 mV), VSS 1.65% (11.5 mV), limit 2% (VSS 2.04% in run
  ``top_full_s8b``); the worst points now lie in tiles r1c1 and r2c3.
- DRC: 0 judged markers on the deck's 375 of 1,872 windows (21 V7.AUX.1 in
  run ``top_full_s8b``); 351,298 markers in the 18 rules that the stock
  cells break too are not judged.
- clocks: port skew 55.9 ps at SS (54.9 TT, 54.7 FF) against 50 on one of
  1,790 port registers, ``g_row[0].u_dispatcher.heights_low[0]_reg``
  (607.7 ps against a mean of 551.7 ps); the reset synchronizer's miss of
  run ``top_full_s8b`` is gone. Clock slew 65.3 ps at TT against 60 on 2
  of 10,344 pins, the shear unit's gated registers
  (``g_multiply[2].u_position.multiplicand[18]_reg/CLK`` worst; 5 pins at
  66.5 ps in run ``top_full_s8b``).
- size: 63,032 cells against 48,000, as before.
- electrical passes (worst data slew 319.5 ps at SS against 320 ps).

Diagnosis of the clock misses, read on the final database at SS (one
corner, the final SPEF): ``heights_low[0]_reg`` hangs on leaf driver
``clkbuf_leaf_89_clk_regs``, whose input arrives about 115 ps after its
driver's output switches, against about 40 ps at the other leaves. Its
input net, ``clknet_5_21_0_clk_regs`` (19 sinks, 34 fF of wire), extracts
at 5.3 kohm in all, one segment at 1.04 kohm. The SRAM clock buffer on the
same net, ``clkbuf_sram_4``, is as late (row 0's hit RAM, +108.9 ps from
the register mean). A threshold-voltage trial on the clock-slew drivers
(their faster flavour, not committed) took the shear unit's worst pin from
71.1 to 68.5 ps at SS only: the slew needs a change before routing.

Worst setup path of ``top_full_s9a`` (func, SS; clock tree lines left
out; times in ns):

.. code-block:: text

   Startpoint: hit_return_in[388] (input port clocked by clk)
   Endpoint: g_row[0].g_tile[3].u_tile
      0.5912 ^ u_front.u_request_rx.entry_beat[946]_reg/CLK (reference of the input delay)
      1.0912 v input external delay
      1.0928 v hit_return_in[388] (in)
      1.1235 v hold20436/Y (BUFx2_ASAP7_75t_R)
      1.1529 v hold14059/Y (BUFx2_ASAP7_75t_R)
      1.1726 v hold20437/Y (BUFx2_ASAP7_75t_SL)
      1.1728 v g_row[0].g_tile[3].u_tile/hit_in[4] (scu_tile)
      1.2677 ^ g_row[0].g_tile[3].u_tile/clk (scu_tile), through clock_trunk_driver_11
     -0.0300   clock uncertainty
     -0.0585   library setup time
      1.1792   data required time
      0.0064   slack (MET)
