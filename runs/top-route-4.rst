top-route-4: band of port buffers, edge rows, denser tile straps, trunks at the default rule
===========================================================================================

``make THREADS=8 top-gds top-reports top-views`` on the routed tile views
of run ``tile-r11`` (byte-identical to those of ``tile-r10``), RTL of
``b9749b9``. Each change answers a miss of sign-off run ``top_full_s5`` or
of the project's checks on run ``top-route-3`` (run ``checks-5``):

- a south band of 4.992 um under the last tile row, whose rows hold one
  buffer on every output that a tile drives (512 ``hit_return_out`` bits and
  two tile-driven scan outputs); the ports had no buffer and no top wire;
- rows end one row height inside the north and south edges; the via stacks
  on the strip's top rail touched the M5 pins of ``hit_return_in[19]``,
  ``[32]`` and ``[45]`` (the LVS short to VDD);
- the tiles' M7 straps an eighth of a tile apart in place of a quarter; the
  strip's trunk drivers had stood 13.7 um of rail from the nearest via stack
  and the strip dropped 49 mV;
- the tree stage's trunk estimate at the values that extraction gave the
  routed trunk (12.53 ohm/um, 0.103 fF/um), in place of the 0.16 um width
  scaled in (2.51 ohm/um, 0.18 fF/um), under which the tile pins were
  estimated 14.6 ps apart and extracted 59.9 ps apart;
- an SRAM clock pin hangs only on a leaf that drives flip-flops; row 0's
  SRAM had taken a leaf of clock gates and was clocked 168 ps early;
- the reset's strip register at the strip's west end, beside the column's
  register tree, in place of the array's centre line (128 ps of skew across
  the hierarchy);
- a hold margin of 10 ps (as the tile) in place of 6;
- the sign-off configuration lists the reserved result and fill bits under
  ``[[allow]]``, drops the reset crossing entry of the shift mode (that mode
  is not searched), and takes each bump as a 20 um pad.

Two more came from this run's first attempts. With the trunks at a 0.16 um
rule the global router found one drop at a tile pin over capacity and, in
its extra iterations, sent trunk ``clock_trunk_01`` down the channel west of
tile column 1 on M5 and along a row channel on M6: its tiles' clock pins
came 420 ps late and hold read -269 ps on the scan hops into them. The trunks
now use the default rule, because extraction gives M7 its minimum-width
resistance at any width. And the tile's timing view times the scan hops in
the functional mode, where the shift mode's hold buffers on ``scan_in[5]``
read -224 ps of setup after global route, and setup repair spent its one
path there; the functional constraints now make setup false through the
tile scan ports (hold stays checked), with the proof in the comment, and
setup repair works on a fifth of the failing endpoints in place of the worst
one alone.

Stages
------

::

   RESULT die 517.056 x 353.472 um, tile 109.824 x 109.824 um, pitch 111.744 x 111.744 um, channels 1.920 x 1.920 um, 3 rows
   RESULT column 68.160 um, strip from y 340.224 um, band below y 3.072 um
   RESULT port buffers: 514 output ports were driven by a macro pin
   RESULT 6_place: worst setup slack 0.6 ps, TNS 0 ps
   RESULT 6_place: column and strip hold 73525 cells, 10077.9 um2, 36.5% of their rows
   RESULT g_row\[0\].u_hr_ram.u_macro/clk on clknet_leaf_58_clk_regs, driver 47.5 um away
   RESULT tile balance: tile pins 362.6 to 405.2 ps, tile registers 637.8 ps, top registers 633.2 ps
   RESULT 7_cts_balanced clock at SS: 10344 register pins, insertion 633.2 ps mean (611.9 to 720.8), skew 108.9 ps
   RESULT 7_cts at SS: setup WNS -11.3 ps, TNS -22 ps, hold WNS 11.3 ps, TNS 0 ps
   RESULT 7_cts at FF: setup WNS 177.8 ps, TNS 0 ps, hold WNS 6.4 ps, TNS 0 ps
   RESULT 7_cts: 80351 cells, 10967.4 um2, utilization 6.0%, SLVT 462 (0.6%), hold buffers 8827, 643.5 um2 (5.9% of cell area)
   RESULT 8_grt at SS: setup WNS -1.0 ps, TNS -1 ps, hold WNS 12.1 ps, TNS 0 ps
   RESULT 8_grt at FF: setup WNS 247.8 ps, TNS 0 ps, hold WNS 4.2 ps, TNS 0 ps
   RESULT 8_grt: 81128 cells, 11026.1 um2, utilization 6.0%, SLVT 827 (1.0%), hold buffers 9599, 699.8 um2 (6.3% of cell area)

The trunk estimate now gives the rows their own arrivals (row 0 about 363
ps, row 2 about 405 ps at SS), and the top's registers are balanced to the
tiles' register mean. The reset register in the strip is still the top's
latest at about 686 ps on the placement estimate (722 ps at the centre line).
Global route: 0 overflow after extra iterations, 650,801 um; before repair
the worst setup was -117.9 ps and the worst hold -14.0 ps.

Detailed route
--------------

Six threads, alone on the machine, 6,111 s, with the router told to end
after pass 10. Markers after each pass: 25,166, 2,961, 2,347, 145, 45, 28,
28, 18, 18, 16, 16; the process stayed near 26 GB and the stubborn-tiles
passes (7 to 10) ran without trouble at this thread count. The 16 markers
left (``9_route_drc.rpt``): 8 Metal Spacing on M3 between scan-enable
buffer nets and VSS in the column (as in ``top-route-3``, by the column's
strap stacks), and 8 on M5 at the south edge (y 0.227 to 0.297 um) between
the ``hit_return_out`` port nets of bits 18, 31, 44 and 57 and the via
stacks on the band's bottom rail (three end-of-line rules among them). The
bottom rail still lies 0.27 um above the edge, where the pins reach 0.192
um; the north edge has no marker.

Final
-----

::

   RESULT final_SS clock at default: 10344 register pins, insertion 593.1 ps mean (568.4 to 672.8), skew 104.4 ps
   RESULT final_SS at default: setup WNS -16.9 ps, TNS -49 ps, hold WNS 14.1 ps, TNS 0 ps
   RESULT final_FF at default: setup WNS 260.4 ps, TNS 0 ps, hold WNS -1.5 ps, TNS -5 ps
   RESULT final_SS: 81128 cells, 11026.1 um2, utilization 6.0%, SLVT 827 (1.0%), hold buffers 9599, 699.8 um2 (6.3% of cell area)
   RESULT final_clock_SS tile clock pins at SS: 300.6 to 362.7 ps, skew 62.1 ps, worst row 20.5 ps
   RESULT final_clock_SS registers at SS: tiles 588.3 ps (pins plus 250.8 ps inside), top 593.1 ps, difference -4.8 ps
   RESULT final_clock_SS g_row\[0\].u_hr_ram.u_macro/clk at SS: 698.2 ps, +105.1 ps from the top's register mean
   RESULT final_clock_SS u_stack.g_macro\[0\].u_ram.u_macro/wclk at SS: 704.2 ps, +111.1 ps from the top's register mean

The tile pins came out 300.6 to 362.7 ps against 362.6 to 405.2 ps
estimated by the tree stage: the extracted trunk at the default width has
less capacitance than the 0.103 fF/um measured on the 0.16 um trunk, but
the spread between rows (62.1 ps) is as estimated (42.6 ps plus the rows'
drops). The top's registers are balanced to the tiles' registers within
5 ps as the timing views give them. Two SRAM clock pins now hang late (rows
0 and the first stack macro, 105 and 111 ps after the mean), on leaves 36
to 48 um away. Setup misses by 16.9 ps at SS on six endpoints, from
``context_half_reg`` into row 2's dispatcher, and hold by 1.5 ps at FF on
six of that dispatcher's operand registers.

Sign-off (run ``top_full_s6``)
------------------------------

``signoff run signoff/holdenite_scu.toml --record -j 10``. Pass: lock,
design, bench (15 of 15), coverage (1144/1144 lines, 391/391 branches),
mutants (26 of 30, 17 of 20), equivalence, RTL equivalence, gate-level
simulation, grid, placement, power, corners, macros, sdc and constrained.
LVS (the short is gone), parasitics (every port net now extracted),
structure (the reserved bits listed) and crossings (the reset alone) pass
every item of their own and fail only on the rule that a pending row must
go once nothing fails under it; those rows are removed. Open:

- slack: setup -16.9 ps at SS (6 endpoints), hold -1.5 ps at FF (6);
- electrical: 3 data pins over the slew limit (350.2 ps worst) and 4 inputs
  with no port buffer (``fill_valid``, ``req_data[0]``, ``res_ready``,
  ``rst_n``);
- ir: 7.97% (VDD) and 7.74% (VSS), now worst in the south band, whose rails
  no tile strap reaches: the tiles' M7 straps end 0.3 um below the last row
  (they run on over the strip, but not over the band), so only the channel
  straps, 111.7 um apart, feed the band's 512 port buffers;
- clocks: clock slew 118.4 ps at TT on 16 pins (limit 60) and port registers
  up to 74.6 ps from the mean (limit 50), both at
  ``u_front.u_request_rx.expected_beat[1]_reg``; the top's tree stage has no
  clock-slew upsizing;
- exceptions: the reset's two exceptions lost their comment, which the new
  tile-scan block had been put between; with the comment above them again
  ``--only exceptions`` passes (run ``top_exc_s6``);
- size: 63,032 cells against 48,000, unchanged;
- routing: the 16 router markers;
- drc: 54,424 markers of V6.S.1-2-3 (V6 spacing of 45 nm) in the power
  grid's via arrays, first in the column, on the deck's 375 of 1,872
  windows; the top's M2-to-M7 and M7-to-M8 connections have no
  ``-cut_pitch`` (the tile grid's M6-to-M7 connection has one).

Levels and record also failed only on their stale pending rows, now
removed. The run took 61 minutes at ``-j 10``, 18 of them in DRC::

   SIGNOFF FAIL holdenite_scu (not signed off): 16 passed; failed: structure, crossings, lvs, parasitics, exceptions, levels, record; open: size, routing, ir, drc, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults

Checks (run ``checks-6``)
-------------------------

``make checks`` and ``make scan-block`` on this run and ``tile-r11``: scan
shift passes through all 8 chains; hold-buffer share, SLVT, utilization,
channels and facing pins and pass-through latency pass. Flat timing fails:
hold -47.6 ps at SS and -14.7 ps at FF on ``verdict_out`` of rows 1 and 2,
column 0, into the top's collector; setup -16.9 ps at SS (the same paths as
above). In the shift mode the scan hops between tiles had no timed path;
the cause is OpenSTA's handling of a clock gate whose test enable is held at
1 (no edge passes), so the check now frees ``scan_en`` in the shift mode as
the flow's shift hold repair does. Run again so (all four sessions), the
scan hops are timed and pass in the shift mode at SS and FF, and the shift
mode shows the same hold miss as the functional one (its D paths are timed
too once the enable is free). The skew check fails at SS on ``rst_n``:
the tiles' reset registers arrive 121 to 140 ps before the strip register
in flat timing, although the timing views put the tiles' registers within
5 ps of the top's. In flat timing the tiles' registers are about 80 ps
earlier than the views say (``rst_q_reg`` of tile r0c0 at 507.8 ps, the
pin at about 300 ps, against the views' 250.8 ps of internal latency); that
gap is not yet explained, and it also sets the flat hold miss above.
