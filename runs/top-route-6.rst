top-route-6: M7 pairs clear of the tiles' edge pins
===================================================

``make THREADS=6 top-gds top-reports top-views`` at commit ``75d7ff9`` on
the tile views of run ``tile-r11``, from the power grid on (stages 1 and 2
as in run ``top-route-5``). The one change: each M7 pair over a tile column
moves to the nearest place where both straps clear the M5 track of every
tile pin on the north and south edges by the wide-metal spacing (40 of 47
pairs moved, by at most 0.56 um; no M5 power shape within 72 nm of such a
track, against the strip stacks that shorted 36 ``hit_return_in`` wires in
run ``top-route-5``).

Stages (flow reports, SS and FF):

- 6_place, 7_tree, 7_cts and 8_grt give the figures of run
  ``top-route-5``: 8_grt 0 overflow, setup +13.0 ps at SS, hold +14.3 ps at
  FF, 83,198 cells, hold buffers 11,527 (7.5% of cell area).
- 9_route (ending after pass 8, six threads, 6,753 s): markers after each
  pass 17,441, 5,157, 4,521, 406, 115, 85, 71, 67, 65 (26,392 after the
  first pass in run ``top-route-5``).
- final (extracted): setup -5.2 ps at SS (TNS -26 ps, ``hit_return_in``
  into row 0's tiles 2 and 3, three hold buffers in each path), hold -7.1 ps
  at FF in both modes (stack register file 0's write data, its clock pin
  55.2 ps after the top's register mean at FF), TT setup +167.9 and hold
  +5.6 ps, 0 electrical violators; tile clock pins 307.6 to 372.6 ps at SS
  (19.4 ps within a row); SRAM clock pins +1.1 to +101.2 ps from the top's
  register mean at SS (row 0's SRAM latest). GDS written (206 cells, no
  error).

The 65 markers: no longer any in the strip between ``hit_return_in`` wires
and the stacks. Left are 18 or more M3 shorts with VDD or VSS at the rails'
via stacks in the column (each stack's pads are as wide as the strap, 0.5
um, on M3 to M5), and M5, M6 and M7 markers where the nets to the tiles'
central pins (tile column 2's clock trunk, tile column 3's ``scan_mode``
driver net) drop on M7 through the channels beside a pair's VSS strap, now
moved nearer those pins, and meet the tiles' obstructions.

Sign-off run ``top_full_s8b`` (``signoff run --record`` in full at -j 8, 72
minutes): SIGNOFF FAIL, 21 groups passed; failed lvs and electrical (only
its stale pending row; every item of its own passes), open size, routing,
ir, drc, slack and clocks.

- drc: 21 V7.AUX.1 markers only (a V7 cut outside M7, at y 226.54 um where
  row 1's tile straps end 26 nm into an M8 VDD rail); the strip's M5
  markers of run ``top_full_s8a`` are gone.
- routing: 64 rule markers and 20 shorts, 36 of the markers on M3 at the
  column's rail stacks, the rest on M5 to M7 beside tile column 2's clock
  trunk and tile column 3's ``scan_mode`` net in the channels.
- lvs: 2 shorts (VDD and VSS with column nets on M3).
- ir: VDD passes, VSS 2.04% at stack register file 1, as in
  ``top_full_s8a``.
- slack: setup -5.2 ps at SS on 10 endpoints, hold -7.1 ps at FF on 7.
- clocks: clock slew 66.5 ps at TT on 5 pins, port skew 83.5 ps at SS on
  the reset synchronizer.

Worst setup path at SS, from the flow's final report (excerpt)::

    Startpoint: hit_return_in[258] (input port clocked by clk)
    Endpoint: g_row[0].g_tile[2].u_tile
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: max
    
    Fanout    Cap   Slew  Delay   Time   Description
    -------------------------------------------------------------------------
                            0.0    0.0   clock clk (rise edge)
                          602.4  602.4   clock network delay (propagated)
                          500.0 1102.4 v input external delay
         1    0.8   15.3    1.7 1104.1 v hit_return_in[258] (in)
         1    0.8   11.7   30.7 1134.7 v hold19184/Y (BUFx2_ASAP7_75t_R)
         1    0.8   11.6   29.4 1164.1 v hold13309/Y (BUFx2_ASAP7_75t_R)
         1    1.4   14.5   31.3 1195.4 v hold19185/Y (BUFx2_ASAP7_75t_R)
                    14.6    0.2 1195.6 v g_row[0].g_tile[2].u_tile/hit_in[2] (scu_tile)
                                1195.6   data arrival time
    
                         1000.0 1000.0   clock clk (rise edge)
                          272.2 1272.2   clock network delay (propagated)
                          -30.0 1242.2   clock uncertainty
                            0.0 1242.2   clock reconvergence pessimism
                                1242.2 ^ g_row[0].g_tile[2].u_tile/clk (scu_tile)
                          -51.8 1190.4   library setup time
                                1190.4   data required time
    -------------------------------------------------------------------------
                                1190.4   data required time
                                -1195.6   data arrival time
    -------------------------------------------------------------------------
                                  -5.2   slack (VIOLATED)

Worst hold path at FF, from the flow's final report (excerpt)::

    Startpoint: u_stack.g_macro[0].offer_entry[5]_reg
                (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_stack.g_macro[0].u_ram.u_macro
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: min
    
    Fanout    Cap   Slew  Delay   Time   Description
    -------------------------------------------------------------------------
                            0.0    0.0   clock clk (rise edge)
                          314.1  314.1   clock network delay (propagated)
                    12.1    0.0  314.1 ^ u_stack.g_macro[0].offer_entry[5]_reg/CLK (SDFHx1_ASAP7_75t_L)
         2    2.3   19.7   32.2  346.4 v u_stack.g_macro[0].offer_entry[5]_reg/QN (SDFHx1_ASAP7_75t_L)
         1    0.5    5.0   15.8  362.2 v hold15488/Y (BUFx2_ASAP7_75t_R)
         1    1.0    7.4   11.4  373.6 v _072607_/Y (AO21x1_ASAP7_75t_L)
         1    1.5    6.9    5.1  378.7 ^ _072608_/Y (OAI21x1_ASAP7_75t_L)
         1   10.4   13.1   12.6  391.3 ^ place5464/Y (BUFx6f_ASAP7_75t_R)
         3   17.0   23.5   31.6  422.8 ^ place5463/Y (BUFx6f_ASAP7_75t_R)
                    18.4    2.6  425.4 ^ u_stack.g_macro[0].u_ram.u_macro/wdata_in[5] (fakeregfile_128x64)
                                 425.4   data arrival time
    
                            0.0    0.0   clock clk (rise edge)
                          409.2  409.2   clock network delay (propagated)
                            8.0  417.2   clock uncertainty
                          -34.7  382.5   clock reconvergence pessimism
                                 382.5 ^ u_stack.g_macro[0].u_ram.u_macro/wclk (fakeregfile_128x64)
                           50.0  432.5   library hold time
                                 432.5   data required time
    -------------------------------------------------------------------------
                                 432.5   data required time
                                -425.4   data arrival time
    -------------------------------------------------------------------------
                                  -7.1   slack (VIOLATED)

Global route, final congestion (excerpt of the 8_grt log)::

    [INFO GRT-0096] Final congestion report:
    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    ---------------------------------------------------------------------------------------
    M1                   0             0            0.00%             0 /  0 /  0
    M2              943409        233037           24.70%             0 /  0 /  0
    M3             1138227        335957           29.52%             0 /  0 /  0
    M4              935485         98377           10.52%             0 /  0 /  0
    M5              875874        166947           19.06%             0 /  0 /  0
    M6              689877         11315            1.64%             0 /  0 /  0
    M7             1779597         34614            1.95%             0 /  0 /  0
    M8                   0             0            0.00%             0 /  0 /  0
    ---------------------------------------------------------------------------------------
    Total          6362469        880247           13.83%             0 /  0 /  0
    
