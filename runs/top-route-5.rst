top-route-5: grid across the block, SRAM clock buffers, input port buffers
===========================================================================

``make THREADS=6 top-gds top-reports top-views`` at commit ``f63d263`` on
the tile views of run ``tile-r11``. The changes answer misses of sign-off
run ``top_full_s6`` (see the commit message and ``doc/floorplan.rst``): M7
pairs every 10.752 um across the whole block, M8 and M9 at 2 um with 1 um
spacing, V6 arrays at an 80 nm cut pitch, the band's rows two rows above
the south edge, each SRAM's clock pins on a buffer of their own at leaf
depth, clock-slew upsizing at 50 ps, a buffer on every input port that
meets logic (337), setup and hold margins of 15 ps.

Stages (flow reports, SS and FF):

- 3_pdn: V6 cuts 48 nm apart in the grid's arrays (was 34 nm).
- 6_place: setup +14.6 ps, 69,353 cells.
- 7_tree: each SRAM on its own buffer (row 0's SRAM 45.8 um from the
  nearest free leaf); 7_cts: setup +15.2 ps, hold +14.3 ps at FF, hold
  buffers 11,064 (7.2%), 5 clock drivers upsized.
- 8_grt: 0 overflow, 658,822 um; setup +13.0 ps at SS, hold +14.3 ps at
  FF; 83,198 cells, hold buffers 11,527 (7.5% of cell area).
- 9_route, first attempt, ending after pass 10: markers after each pass
  26,392, 5,589, 4,741, 396, 123, 86, 77, 76, 76; the kernel stopped the
  router in pass 9 at 41 GB. The route was run again ending after pass 8
  (``TOP_DRT_END_ITER``), which gave the same 76 markers.
- final (extracted): setup -3.0 ps at SS (TNS -9 ps), hold -7.1 ps at FF
  (TNS -25 ps), 0 electrical violators in the flow's report; tile clock pins
  307.6 to 372.5 ps at SS (19.3 ps within a row); top registers 568.4 to
  688.5 ps, mean 601.1 ps, against the tiles' 596.8 ps; SRAM clock pins
  +1.1 to +101.1 ps from the top's register mean (row 0's SRAM latest).

The 76 markers (pass 8 report): 36 on M5 in the strip between
``hit_return_in`` wires and VSS (spacing, end-of-line, shorts), 33 on M3 in
the column (14 scan-enable nets against VSS by the strap stacks, the rest
signal nets against VDD or VSS stacks), 6 on M7 (clock trunks and one net
against VSS) and one on M6. The strip's markers come from this run's new M7
pairs over the tile columns: their via stacks on every strip rail stand in
the way of the ``hit_return_in`` wires, which drop on M5 straight from the
north pins to the tiles' ``hit_in`` pins. The strip pairs over the tile
columns have to stand in the gaps between those pins, or be left out there.

Sign-off run ``top_full_s8a`` (``signoff run`` in full at -j 8, 75
minutes, on this layout and the tile views of run ``tile-r11``): SIGNOFF
FAIL, 22 groups passed; failed lvs and electrical, open size, routing, ir,
drc, slack and clocks.

- electrical passes on every item (it failed only on its stale pending
  row): the 337 input port buffers and the clock-slew upsizing took the 3
  slew pins and the 4 inputs without a buffer of run ``top_full_s6``.
- drc: no V6 spacing marker is left (54,424 before); on the 375 sampled
  windows, 14 M5.S.2 and 2 M5.AUX.3 markers at the strip's top rail beside
  the ``hit_return_in`` pins, and 21 V7.AUX.1 (a via outside M7) at
  (77.45, 226.54 um), where row 1's tile straps end 26 nm into an M8 VDD
  rail.
- ir: VDD passes; VSS 2.04% (14.3 mV) at stack register file 1 (4.18,
  115.632 um), whose M4 bars reach the column's stacks only at its west end.
  The worst point of run ``top_full_s6`` (7.97%, in the band) is gone.
- lvs: 2 shorts (VSS and VDD with column nets on M3, the router's markers).
- routing: the router's markers (M5 in the strip against ``hit_return_in``,
  M3 in the column by the strap stacks, M7 between tile column 2's clock
  trunk and a pair's VSS strap in the channels).
- slack: setup -3.0 ps at SS on 4 endpoints (``hit_return_in[384]`` into
  row 0's tile 3, three hold buffers in the path), hold -7.1 ps at FF in
  both modes on 7 endpoints (stack register file 0's write data; its clock
  pin comes 55 ps after the top's register mean at FF).
- clocks: clock slew 66.4 ps at TT on 5 pins (the shear unit's gated
  registers, on BUFx12 leaf drivers that the flow could not upsize), and
  port skew 83.4 ps at SS on the reset synchronizer's stages, which the
  placer put beside ``rst_n`` at the column's north-west corner, on a leaf
  of their own at the end of 147 um of clock wire.
- size: 63,032 cells against 48,000, as before.
