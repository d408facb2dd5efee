feed-route-1: the strip's clock nets as routed in run make-signoff-5
====================================================================

A reading of the routed strip clock nets of run ``make-signoff-5``'s final
database: the DEF that the flow writes beside it (``final.def``), the SS
SPEF of the final stage (``final.SS.spef``), the database before its
detailed route (``8_keepout.odb``: guides, blockages and M6 tracks), and
the keep-out script of that run (``flow/top/strip_keepout.tcl``). Nothing
was routed or changed for it. Short scripts outside the repository summed
the length of every routed segment and guide by layer, counted the vias
of each net, summed every resistor of the net in the SPEF, and measured
each M6 track's distance to the blockages.

What the nets are made of
-------------------------

===========================  =====================================  ===================  =================
net                          routed length by layer (um)            vias                 SPEF, SS
===========================  =====================================  ===================  =================
tile feed, row 0, column 0   M4 196.0, M3 1.3, M2 1.2, M5 0.3       VIA34 12             4.01 kohm
tile feed, row 0, column 1   M4 188.8, M2 8.4, M3 1.2               VIA34 10             4.01 kohm
tile feed, row 0, column 2   M4 185.4, M3 12.5, M2 10.4, M5 1.3     VIA34 62, VIA45 10   5.57 kohm
tile feed, row 0, column 3   M4 196.2, M3 7.3, M5 0.4               VIA34 92, VIA45 6    5.54 kohm
tile feeds, row 1            M4 20.6 to 21.7                        VIA34 2 to 10        0.49 to 0.65 kohm
register feed                M4 289.8, M5 59.8, M7 14.0, M6 0.6     VIA34 10, VIA45 6    6.93 kohm
column nets (4)              M4 179.6 to 194.0                      VIA34 17 to 60
strip spine (4), split (2)   M4 52.3 to 211.7                       VIA34 3 to 86
tile drops, row 0            M7 55.1 to 56.1                                             0.84 to 0.92 kohm
tile drops, row 1            M7 278.6 to 281.8                                           3.68 to 3.78 kohm
===========================  =====================================  ===================  =================

No strip clock net runs on M6 in this layout. Every long run of the strip
is on M4, and in two of the four row-0 feeds it steps one track over on M3
about every 4 um (62 and 92 ``VIA34``). The run record of
``make-signoff-5`` first read these feeds as M6; they are M4.

What it does to the tile pins
-----------------------------

The tree stage tunes the taps with the strip at 12.2 ohm/um, the figure for
M6 (``TOP_STRIP_RES``). The row-0 feeds extract at 20.4 ohm/um where they
run straight (columns 0 and 1: M4 alone, whose strip nets read 18.9 ohm/um
in run ``top-route-7``) and 28 ohm/um with the steps (columns 2 and 3),
against the 2.4 kohm that the tuning assumes for 196 um. That is 1.6 to 3.2
kohm more on the longest feeds, and it is the row-0 lateness of run
``make-signoff-5`` (row 0 about 25 ps after its estimate; tile pins 58.4 ps
at SS against 20). Row 1's feeds are 21 um long, so the same error costs
them little. The M7 drops extract at 13.4 ohm/um, near the 12.9 that the
tuning assumes for them. The register feed, 6.93 kohm, is the block's
highest clock-net resistance in this layout, for the same reason.

Why the strip left M6
---------------------

The global route had put every one of these nets on M6: the database
before the detailed route (``8_keepout``) holds guides of 197 um on M6 for
each row-0 feed, 291 um for the register feed, 195 um for column net 00
and 235 um for spine net 1, and none on M4. The detailed route took them
all to M4. In run ``make-signoff-4`` the same nets ran on M6 and dipped
under the grid's via pads. Run ``make-signoff-5`` blocked M6 within 0.067
um of every rail over the strip for the detailed route: 56 blockages
0.134 um tall, each with its effective width set to M6's minimum (0.032
um, read back from the database) so that the layer's 0.032 um of spacing
applies from it. Of the 234 M6 tracks between the first and the last
blockage, 34 have their centre 0.048 um or more from every blockage, so a
wire of minimum width on them keeps 0.032 um from it; none keeps 0.072 um,
the wide-shape spacing that a shape 0.134 um tall takes under M6's spacing
table. No long run of the strip took any of the 34. That fits a router that holds the
blockage to its real height rather than to the effective width, and it
would also explain the route's 23 markers against the blockage at the M6
pads of nets that drop from the strip. The router's spacing lookup itself
was not traced, so this stays the likely cause, not a proven one.

What the tuning trades
----------------------

The final clock report of run ``make-signoff-5`` at SS gives each tile
pin's arrival and slew and the tile's register arrival at that slew:

=====  ================  ===============  ====================
row    pins (ps)         pin slew (ps)    registers (ps)
=====  ================  ===============  ====================
0      474.6 to 494.2    30.3 to 32.2     726.4 to 746.6
1      435.8 to 441.6    187.7 to 204.2   714.4 to 721.1
2      448.8 to 454.3    221.4 to 238.2   730.7 to 737.0
=====  ================  ===============  ====================

Rows 1 and 2 hang on one M7 drop of about 280 um from one driver in the
strip, and their pins see edges six to eight times slower than row 0's.
A slow edge adds 27 to 30 ps to the tile's own insertion (pin to registers: 251.8 ps on tile (0, 0), 278.6 ps on (1, 0), 281.9 ps on (2, 0)), so the tree stage
sets row 0's pins after the others on purpose (half of that difference, by
design), and equal pins could not give equal registers. As long as the
drop's slew stays near 200 ps, the 20 ps budget between tile pins and an
even register arrival across the tiles pull against each other.

What would close it (not yet run)
---------------------------------

- Sharpen the edge at rows 1 and 2: a repeater for the shared drop in the
  channel between rows 0 and 1 (and between rows 1 and 2) would bring
  their pin slew near row 0's, so that equal pins give equal registers and
  the tree stage can tune on the pins alone. Those channels are 1.92 um
  tall and hold no placement row today (the database of run
  ``make-signoff-5`` has rows there only in the column, x 10.3 to 68.1
  um), so this needs rows and rails in them. Each row's path should then
  hold the same number of cells, with row 0's extra ones in the strip,
  since cell delay falls from SS to FF and wire delay does not.

- Match the nearer rows with cells rather than with wire: repeat the row-0
  feeds (the spine's repeaters stand every 90 um already) so that each
  wire piece's RC is small against the cells' delays, and tune the taps on
  cell delay. Extraction's layer and step count then move the pins by a few
  ps rather than by 25. But the drops that the feeds match are wire, whose
  delay changes little from SS to FF, while a cell's falls by about a
  third, so a match made of cells at SS leaves row 0 late at FF; it needs
  checking at both corners.
- Or tune the feeds on the layer that they get (M4 at its extracted value),
  which leaves the steps of some feeds as an error of up to 1.5 kohm.
- Or give the strip M6 tracks that the router uses (record
  ``strip-route-1`` tries four ways on the strip's nets alone; M6 tracks at
  the rail middles kept them off the pads): block only the M6
  tracks that pass too near a rail's pads, each with a blockage on the
  track itself at M6's width, so that no blockage is a wide shape; about
  34 tracks are left over the strip. Or no grid via stack to the strip's
  rails under its long runs, judged against the IR figures.
