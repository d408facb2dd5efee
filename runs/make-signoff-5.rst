make-signoff-5: the strip's M6 keep-out and the port registers' trim
====================================================================

The top's stages from the keep-out onward, at commit ``87373f8``, in a copy
of run ``make-signoff-4``'s build folder: every stage through ``8_grt``
found its stamp equal and was reused, the tile's stages too. Before the
detailed route, M6 was blocked over the strip within 0.067 um of every
rail across the full width (``flow/top/strip_keepout.tcl`` as of that
commit), and the clock trim on the routed database swapped the flavour of
the leaf drivers above port registers over 40 ps from their mean. The make
process that started the route was ended during the route (its makefile
predated the trim's setting), the route finished on its own, and a new make
took the stages after it; the route's stamp was unchanged, so it was kept.

===========  ======  ===========  ======
stage        s       stage        s
===========  ======  ===========  ======
8_keepout    7       9_vt_func    870
9_route      5,910   9_vt         58
9_vt_in      44      final        51
===========  ======  ===========  ======

Route and strip
---------------

The strip's clock nets show at most 22 ``VIA45`` a net
(``clock_strip_spine_1``), against 40 dips for a tile feed and 39 for a
column net in run ``make-signoff-4``, which this record first read as the
keep-out doing its work. It did not: the long runs left M6 altogether and
run on M4 (record ``feed-route-1``). And the route ended its eighth pass with 23 markers, all
between the keep-out and the M6 via pads of nets that drop from the strip
to the tiles (the tile clock drops, the reset and scan distribution of each
column, three tile port nets)::

    RESULT 9_route: 23 router violations
    12 violation type: Metal Spacing
    11 violation type: Short
    srcs: obstruction:  net:clock_tile_g_row\_0\__g_tile\_2\__u_tile

The keep-out is taken out after the route, so the markers name no metal
of the final database; the sign-off's routing group judges that database
(below). A keep-out with gaps of 1.5 um around the strip's cells that
drive a tile or a strip clock net (commit ``30003bf``) was taken back out
of the flow unrouted (commit after it), so that the flow rebuilds this
layout.

Clocks
------

Final clock reports (``final_clock_<corner>``):

=========================================  ===============  ===============
figure                                     make-signoff-4   make-signoff-5
=========================================  ===============  ===============
tile pins, SS / TT / FF                    74.9 / 69.7 /    58.4 / 53.7 /
                                           70.1 ps          51.4 ps
worst tile row, SS                         47.8 ps          19.6 ps
tile registers, spread by tile, SS         51.9 ps          32.2 ps
top registers, routed, SS                  102.2 ps         94.4 ps
registers, tiles less top, midpoints,      -7.4 / +7.0 ps   +0.3 / -0.4 ps
SS / FF
port registers from their mean, clock      none             58.3 to 49.0 ps
trim's measure, SS
=========================================  ===============  ===============

The tile pins now spread by row rather than inside a row: row 0 reads 474.6
to 494.2 ps at SS, rows 1 and 2 435.8 to 454.3 ps. The tree stage puts row 0
about 21 ps after row 1 by design (half of what the pin's slew adds inside
the tile), and the routed row-0 feeds, which run 196 um along the strip on
M4 against 22 um for rows 1 and 2 (first read here as M6; record
``feed-route-1``), came about 25 ps later again than their
estimate. The trim left the feeds 38.2 ps apart (63.5 ps before it). The
SS parasitics show why: the four row-0 feeds extract at 4.0, 4.0, 5.6 and
5.5 kohm for about 196 um of M4, 20 to 28 ohm per um, where the tuning
assumes 12.2 (2.4 kohm), and the register feed at 6.9 kohm. Of the 93
resistors of the feed of row 0, column 2, 43 lie between 30 and 50 ohm,
which is the size of a via rather than of a wire piece: the feed steps
one track over on M3 about every 4 um. Record ``feed-route-1`` reads
these routes: no strip clock net of this layout runs on M6.

Timing at the final stage: setup +8.9 ps at SS, hold +6.0 ps at FF in
functional mode and +6.4 ps in shift mode; the threshold-voltage ECO made 3
swaps for hold, and the trims 11.

Sign-off
--------

``signoff run signoff/holdenite_scu.toml --record -j 11 --out
build/signoff/top_record5``, 2,545 s, on the final database of this run,
with the pending list of run ``make-signoff-3``::

    PASS  slack        36 of 36 items passed, 652 s
    PASS  ir           2 of 2 items passed, 898 s
    FAIL  clocks       10 of 11 items passed, 1649 s
            fail pending/port_skew/*: nothing fails under the pending row holdenite_scu:clocks:port_skew/*: remove the row
    FAIL  routing      6 of 7 items passed, 2172 s
            fail pending/rules/Lef58EolKeepOut/M4: nothing fails under the pending row holdenite_scu:routing:rules/Lef58EolKeepOut/M4: remove the row
    PASS  drc          3 of 3 items passed, 2537 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL holdenite_scu (not signed off): 26 passed; failed: routing, clocks; not applicable: lock, frozen, antenna, rebuilt, faults, record

Every check of the layout passes. The two failures are the pending rows of
run ``make-signoff-3``'s misses, port skew and the router marker, which no
longer fail anything here; both rows are removed, and the list is empty.
The port skew items::

    port_skew/func/SS/clk pass 0.032055 ns (at most 0.05), u_front.u_request_rx.entry_beat[7]_reg/CLK at 0.7104, mean 0.6784; 0 of 1802 port registers over
    port_skew/func/FF/clk pass 0.043443 ns (at most 0.05), pair_valid_reg/CLK at 0.5125, mean 0.469; 0 of 1802 port registers over

Figures: setup slack +8.86 ps at SS, hold slack +5.96 ps at FF, IR drop
1.65% (VSS) and 1.63% (VDD), clock slew 46.0 ps at TT, throughput 500 and
480 leaf-heavy, synthesized cells 68,469, power 354.2 mW. The routing
group reads the final database, from which the keep-out is gone, so the
route's 23 markers against it do not appear there. A sign-off of this
layout with the empty list followed.

``signoff run signoff/holdenite_scu.toml -j 12 --out build/signoff/top_full5``,
2,439 s, on the same database with the empty pending list, comparing the
figures recorded above::

    PASS  clocks       10 of 10 items passed, 1784 s
    PASS  routing      6 of 6 items passed, 1988 s
    PASS  drc          3 of 3 items passed, 2430 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS holdenite_scu: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The lock group reads no lock folder in this clone, as in every run outside
CI. The release bars (``--release``) were not applied to this layout.

Own checks
----------

``make checks`` (``build/checks``) and ``make scan-block`` on this run's
final databases all pass:

==========================  =====================================================
step                        result
==========================  =====================================================
flat timing                 pass in both modes at SS and FF: setup +8.9 ps at SS
                            (``g_row[0].u_dispatcher.operand[36]_reg/D``), hold
                            +2.7 ps at FF (a tile register), the input delay's
                            reference -0.8 ps at SS and -1.1 ps at FF (limit 5;
                            -7.5 ps at FF in run ``make-signoff-3``)
skew across the hierarchy   79.9 ps at SS, 77.1 ps at FF (limit 100)
hold share, SLVT            pass (SLVT 1.74% of 591,444 cells, top 1.05%)
utilization, channels,      pass
pass-through
``scan-block``              8 of 8 chains shift
==========================  =====================================================

::

    FLAT mode=func corner=FF reference every_ps=467.9 registers=109365 top_ps=469.1 registers=10365 difference_ps=-1.1
    FLAT mode=func corner=FF overall setup_ps=244.6 setup_end=g_row[0].g_tile[1].u_tile/hit_out[23]_reg/D hold_ps=2.7 hold_end=g_row[2].g_tile[3].u_tile/child5_q[0]_reg/D
    SKEW mode=func corner=FF overall worst_ps=77.1 groups=62

``reset-x`` and ``throughput`` simulate the RTL, which is unchanged since
run ``make-signoff-3``, and were not run again.

Hand-off views
--------------

``make handoff`` wrote 26 views (``runs/handoff-manifest-3.txt``); the
tile's views are identical by checksum to those of run ``make-signoff-3``.
``make array-report`` passes (channels and pass-through). ``make
handoff-check`` fails as before, now at SS too: the block's model reads
``req_data[7]`` with 40.8 ps more hold slack at SS than the block's own run
(27.2 ps), and ``res_ready`` 34.4 ps more setup slack at FF. The models
carry no OCV derate. This record first also blamed the block's own clock
skew; a later reading on this database (the integration notes, section
Timing models) timed ``res_ready`` at FF without the derate and matched the
model within 0.1 ps, so the derate alone accounts for that gap.
