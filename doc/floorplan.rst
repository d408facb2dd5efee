Holdenite-SCU top floorplan
===========================

The top, ``holdenite_scu``, is a column of logic and SRAMs on the west edge
with the tile array to its east and a clock strip along the north edge. The
top's own cells are placed only in the column and the strip. Every tile is
placed R0 with its origin on a 0.192 um grid, the least common multiple of
the M4 and M5 pitch (0.048 um) and the M6 pitch (0.064 um). A tile pin that
lies on one of the tile's own tracks then lies on a track of the top, and the
facing pins of two neighbours share that track. The scripts find every tile,
SRAM and port by query, so the same scripts serve both values of ``ROWS``.

Sizes
-----

The tile's outline is read from its abstract, and everything else follows
from it. The figures below are those of run ``top-route-4`` (three rows,
routed tile).

=======================  ====================  ==========================================
item                     size (um)             derivation
=======================  ====================  ==========================================
grid                     0.192                 least common multiple of the M4, M5, M6 pitches
tile outline             109.824 x 109.824     tile abstract, 572 grid steps
channel                  1.920                 10 grid steps, within the 10 um limit
tile pitch               111.744               tile plus channel, 582 grid steps
tile array               445.056 x 333.312     4 columns and ``ROWS`` rows, less one channel
column                   70.080                365 grid steps, the east 1.920 kept free
east margin              1.920                 scan turn and verdict ties of the last column
strip                    15.168                die height less the array and band, first 1.920 kept free
band                     4.992                 26 grid steps under the last row, last 1.920 kept free
block outline            517.056 x 353.472     column + array + margin, band + array + strip
=======================  ====================  ==========================================

Tile (row ``r``, column ``c``) has its origin at x = 70.080 + 111.744 c and
y = 4.992 + 111.744 (``ROWS`` - 1 - ``r``). For example tile (1, 2) sits at
(293.568, 116.736). Row 0 touches the strip and the last row the band, whose
rows hold the output buffers of ``hit_return_out``. Without them the last
row's tiles drove those ports through their own edge pins, so the ports had
no buffer and no wire of the top (run ``top_full_s5``). Every input port
whose net meets a cell other than a buffer or a tile pin gets a buffer of
its own at the port before electrical repair (337 ports, run
``top-route-5``): repair had buffered most inputs on its own, but
``fill_valid``, ``req_data[0]``, ``res_ready`` and ``rst_n`` still drove
logic directly (run ``top_full_s6``).

The rows end at least one row height (0.27 um) inside the north edge and
start two row heights (0.54 um) above the south edge. With rows up to the
north edge, the via stacks on the strip's top rail touched the M5 pins of
three ``hit_return_in`` bits, which LVS reported as a short to VDD (run
``top_full_s5``). With the band's rows one row up, the stacks on its bottom
rail came within the M5 spacing of four ``hit_return_out`` pins (router
markers, run ``top-route-4``).

The outline differs from the 380 x 350 um of the plan because the tile came
out at 109.8 um rather than 82 um (its cell area is well above the planned
3,800 um2, and with three rows each tile holds 11 contexts), because
``ROWS`` is 3, and because the column is 70 um wide. The top's netlist is
several times its planned 16,000 cells, and in a 45 um column its shear
unit spread over half the column's height, which left its product stage
about 400 ps short on wire (runs ``top-retime-2`` and ``top-place-7``). At
70 um the shear unit's region is close to square, and the column's rows are
38% full.

Keep-outs
---------

A hard placement blockage covers the tile array, its channels and the east
margin, and no rows are left there, so no top cell, tap or buffer can land
over a tile or in a channel. Rows are also cut 1.92 um around every tile and
SRAM. In front of the first tile column this leaves a 1.92 um routing
channel between the top's dispatch registers and the tile's west pins.

Memories
--------

The SRAMs stand against the west edge. The kit's LEFs put every signal pin
of both macros on their west edge in M4, so each macro is mirrored (MY) and
its pins face east, towards the row dispatcher, verdict collector and stack
logic that sit between the macro and the row's first tile. Fill data, which
arrives from the west pins, reaches the macros from the same side. Note that
a fakeram input needs about 50 ps of hold buffering at every corner, and the
column leaves room for it next to the pins.

Each stack macro is centred on a row boundary: macro 0 between rows 0 and 1,
macro 1 between rows 1 and 2 (with four rows, between rows 2 and 3). Each
height-range SRAM is centred in the part of its row that the stack macros
leave free.

======================================  =================  ======  =================
instance                                size (um)          orient  lower left (um)
======================================  =================  ======  =================
``g_row[0].u_hr_ram.u_macro``           16.720 x 42.000    MY      (0, 266.304)
``u_stack.g_macro[0].u_ram.u_macro``    8.360 x 33.600     MY      (0, 205.632)
``g_row[1].u_hr_ram.u_macro``           16.720 x 42.000    MY      (0, 145.536)
``u_stack.g_macro[1].u_ram.u_macro``    8.360 x 33.600     MY      (0, 93.888)
``g_row[2].u_hr_ram.u_macro``           16.720 x 42.000    MY      (0, 24.960)
======================================  =================  ======  =================

Pins
----

The pin script reads the project's pin-order file.
West groups run from north to south, centred on their place. The north and
south pins take the x of the tile pin that they feed, so they have no offset
at all.

======  =====  ======  ===================  =============================================
edge    layer  count   spacing              ports
======  =====  ======  ===================  =============================================
west    M6     4       0.256 um (4 tracks)  ``clk``, ``rst_n``, ``scan_en``, ``scan_mode`` at the strip
west    M6     470     0.256 um (4 tracks)  links and scan chains, centred on the array, 120 um long
north   M5     512     tile pin pitch       ``hit_return_in``, above row 0's ``hit_in``
south   M5     512     tile pin pitch       ``hit_return_out``, below the last row's ``hit_out``
======  =====  ======  ===================  =============================================

On the west edge the 474 pins take 9% of the 5,436 M6 tracks. M6 passes over
the SRAMs, whose obstructions end at M4, so the link pins may lie in front of
a macro. On the north and south edges each tile column carries 128 pins,
0.84 um apart on average.

Power
-----

The column, the strip and the band have M1 and M2 rails. M7 straps
(0.544 um, in pairs) run every 10.752 um across the whole block. Over the
tile array the grid leaves them out above each tile and its halo, so there
they run in the strip, the band and the channels, and drop via stacks to
the rails: a strip or band cell is at most about 5.4 um of rail from a
stack. With pairs only over the column and in the channels, 111.7 um apart,
a band cell midway between two channels dropped 55.8 mV and a strip cell
43.4 mV (run ``top_full_s6``). One pair also runs in each channel and in the
east margin, whose short rails have no other strap, and a 10.752 um pair
that would stand within 1.5 um of a channel pair is left out. A pair over a
tile column moves to the nearest place where both straps clear the M5
track of every tile pin on the north and south edges (``hit_in``,
``hit_out``, and so the facing ports) by the deck's wide-metal spacing of
72 nm from the stack's 0.504 um M5 pad, so that one pin's wire passes
between the pair's two straps: on a pin's track, the strip's stacks
shorted 36 ``hit_return_in`` wires that drop on M5 from the north pins (run
``top-route-5``). The pairs also keep 0.25 um more from the tiles' central
pins (``clk``, ``rst_n``, ``scan_en``, ``scan_mode``), whose nets drop on
M7 from the strip through the channels: tile column 2's clock trunk ran
beside a pair's VSS strap there (4 M7 markers, run ``top_full_s8a``). Each
tile gets
its own M7 straps, an eighth of the tile apart and clear of the clock trunk
over the tile centre, which join the tile's M6 straps and end at the tile's
halo. The SRAMs' M4 supply bars join the M7 straps over the column through
stacked vias, and M7 pairs of their own, 2.688 um apart, 0.3 um clear of
the column's pairs and 1.2 um clear of the SRAM's east edge, which also
join M8: with the column's pairs alone, one of them over each SRAM's west
end, a register file's bars carried its current up to 7 um and read
14.3 mV (2.04%) of drop on VSS (run ``top_full_s8a``). The via arrays from the rails and from the SRAM bars to M7
have their cuts 80 nm apart: pdngen's default arrays put the V6 cuts 34 nm
apart against the deck's 45 nm (54,424 markers, run ``top_full_s6``).
The rails' stacks are two cuts across: as wide as the strap, their 0.5 um
pads on M3 to M5 closed 14 M3 tracks at every rail that they crossed, and
the router left 32 M3 markers at such pads in the column (run
``top_full_s8a``), where the cells dropped at most 5.5 mV; the stacks' V5
layer has one cut either way. M8 and
M9 form a mesh over the whole block of 2 um straps, the deck's widest, 1 um
apart (a 6 um pitch for the pair); with 1.6 um straps every 8.4 um the
tiles' supply pins read 13.7 mV of drop (run ``top_full_s6``), at the top's
limit. Every edge of an M8 rail stands at least 0.33 um from the tile rows'
edges, where the tiles' M7 straps end: one row's straps ended 26 nm into a
rail, and the vias there stood outside M7 (V7.AUX.1, run ``top_full_s8a``).

The block is fed from bumps on M9, each rail's bumps 50.4 um apart across
and 50 um apart up, and the two rails' bumps 22 um apart.
Each bump is taken as a 20 um pad that lands on every M9 strap of its rail
beneath it, and the drop analysis feeds it as three points on each of those
straps. The analysis of run ``top_full_s5`` fed one point a bump.

The static drop limit of 3% is shared between the levels: 1.0% inside the
tile and 2.0% in the top. Both levels analyse the drop at SS, so the shares
are 6.3 mV and 12.6 mV of its 0.63 V, and the two together stay within 3%
of the slow corner's supply. Each SRAM counts 3 mW.

Clock, reset and test signals
-----------------------------

The clock enters at the north end of the west edge and runs along the strip,
where repeaters carry it to the centre line of the array and a balanced split
gives each tile column a driver of its own. Each column then has two feeds,
one for row 0 and one for rows 1 and 2. A feed's driver stands in the strip
at its column's x and drives a net that drops on M7 straight to the tiles'
central ``clk`` pins, passing row 1's pin on its way to row 2's in the
second feed. A tap on the column driver's net drives the feed's driver along
the strip on M6. Row 0's drop is the shorter, so its tap stands further
along the strip and its feed runs out to the tap and back, which makes up
the difference with strip wire. Wire delay is the same at every corner,
where delay buffers for the nearer row would match at one corner only. With
a drop of its own for each row, the global router took the row-1 drops of
three columns down the channels to the tiles' edges, so rows 1 and 2 share
one. The earlier layout had one M7 trunk per column feeding its three tiles
in series: the tile pins came 304.8 to 375.5 ps at SS and 204.2 to 271.1 ps
at FF, about 46 ps from row 0 to row 2 at both corners and about 20 ps from
columns 0 and 1 to columns 2 and 3, against the 20 ps that the skew budget
gives between tile pins (run ``top_full_s9a``). The column split came from
coupling: the west branch of the split ran back along the spine and
extracted 12.4 fF of coupling, where the east branch had 3.9 fF.

The delay of a drop of length ``d`` is about ``r c d^2 / 2 + r d C_pin``
with the tile's 4.8 fF clock pin. With what extraction gave the isolated M7
trunks of run ``top-route-7`` (12.9 ohm/um with vias, 0.12 fF/um), row 0's
57 um drop takes about 6 ps, row 1's 169 um about 33 ps and row 2's 281 um
about 79 ps.

The drop's wire also sets the slew at the tile's pin, and the tile's clock
tree is slower behind a slow edge. In the tile's own routed timing its mean
register insertion at SS rises from 248.7 ps at 20 ps of pin slew to
263.6 ps at 80 ps and 278.2 ps at 190 ps, and at FF from 150.9 to 166.0 ps
over the same range (``9_insertion_<corner>.txt``, written by the tile's
report stage). On the tree stage's estimate the pins of rows 0, 1 and 2 see
27, 181 and 217 ps. Equal pins would leave rows 1 and 2's registers up to
30 ps after row 0's at SS, and equal registers would put the pins as far
apart, so the tree stage tunes each tap until the pin's arrival plus half of
what its slew adds inside the tile, taken over the feed's tiles, is equal
for the eight feeds. That puts row 0 where the pin spread and the register
spread are about equal. It uses M7 at the values above and M6 at
12.2 ohm/um and 0.12 fF/um. The taps of the columns west of the centre line
run east and the others west, so every tap stays inside the strip. The
strip's clock nets run at twice the spacing on M4, M5 and M7, so that
coupling adds little to the values that the tuning assumes. On M6 they keep
the layer's own spacing. The grid's via stacks leave an M6 pad 0.054 um
tall on every rail under every M7 strap, and a shape that wide takes 0.072
um of spacing on M6, so an M6 wire passes the pads only with its centre at
least 0.115 um from the rail, in a band 0.04 um wide between two rails.
The router's tracks for the strip's long runs missed that band, and the
nets dipped to M4 under every pad: the register feed 30 times, 6.16 kohm
(run ``make-signoff-3``), and one row-0 tile feed 40 times, which put the
tile pins 74.9 ps apart at SS (run ``make-signoff-4``). For the detailed
route the top therefore blocks M6 over the strip within 0.067 um of every
rail, at the layer's minimum width so that the layer's spacing of 0.032 um
holds from the blockage, and takes the blockage out again after the route. A rule of twice the M7
spacing on the drops sent the router down the channels as well.

On the tree stage of run ``top-route-8`` (placement estimates):

==========================  ===============  ===============
figure                      SS               FF
==========================  ===============  ===============
tap offsets, row 0 / rows   197 um, 22 um
1 and 2
tile pins                   388.3 to 409.4   255.6 to 268.7
tile pin spread             21.1 ps          13.1 ps
tile registers              660.0 to 682.0   418.2 to 435.6
tile register spread        22.0 ps          17.4 ps
top registers, mean         666.6 ps         437.8 ps
tile registers, mean        667.4 ps         435.8 ps
==========================  ===============  ===============

The shared drop puts row 1's pins 12.9 ps before row 2's and gives row 2 the
slower edge, which together set the spread. The figures rest on the
estimate's per-um values, and the routed run shows how far extraction moves
them.

The top's registers are balanced to the tiles' registers at SS and FF
together. The tiles' path holds the drop's wire, which is the same at every
corner, and the register tree almost none, so delay buffers alone that close
the gap at SS left the top's registers about 37 ps before the tiles' at FF
on the first tree of this layout. The register tree's root is therefore fed
from a tap on the strip's spine, whose wire back along the strip to the root
gives the corner-free part, and delay buffers at the root give the part that
scales. Each round of the tree stage solves both from the gaps at SS and FF.
The gaps are taken on the measure of the input delay's reference: for each
register the midpoint of its earliest and latest clock arrival, the tiles'
as the pin's midpoint plus the midpoint column of the tile's insertion
table. The latest arrival alone is not the same balance, since a tile
register's midpoint is 92% of its latest and a top register's about 94%: on
run ``top-route-8``, balanced to 3.6 ps on the latest arrival, flat timing
read the reference 7.0 ps apart at SS (run ``reference-1``).
Each of the tap's two wires has a repeater of the tap's cell at its
midpoint, in the tap's row: the lead, halfway between the spine's first
repeater and the tap, and the feed's repeater, halfway along the path from
the tap down to the first delay buffer. A wire's edge at its far end grows
with its own delay, which grows with the square of its length, and these
long strip nets are routed on M4 at about 20 ohm/um where the estimate
takes 12.2 (record ``feed-route-1``). As one wire, the feed back from a tap
about 290 um out read 239.1 ps at the first delay buffer's input on the
estimate, and 321.2 ps at SS was reported on one routed layout, over the
cells' 320 ps limit (record ``feed-probe-1``). Each half has a quarter of
its whole wire's delay and edge, so the tap stands further out for the same corner-free delay. On the placement of
run ``make-signoff-9`` the tap stands 381.0 um east of the root, the lead
217.5 um and the feed's repeater 153.9 um, with one delay buffer; the gap
is -1.2 ps at SS and 0.7 ps at FF on the estimate, and the estimated edges
are 74.0 ps at the lead, 68.7 ps at the tap, 115.5 ps at the repeater and
104.4 ps at the delay buffer (the tree stage's log). Routed, on the SS SPEF of the route in the same
run, the timer reads 81.0 ps at the lead's input, 88.1 ps at the tap's,
139.4 ps at the repeater's and 139.2 ps at the delay buffer's.
The tap also gives the top's registers and the tiles a common clock path
down to the spine's first repeater.

The drops are drawn at the default M7 rule. Extraction gives M7 its
minimum-width resistance, 12.5 ohm/um, whatever the width, so a wider rule
gains nothing at sign-off. A 0.16 um rule at 0.072 um spacing left one
trunk's drop at a tile pin over the global router's capacity, and the router
sent that trunk down a channel on M5, 420 ps late (run ``top-route-4``). The
tiles' other central pins (``rst_n``, ``scan_en``, ``scan_mode``) keep one
net per column, with one buffer per tile column and net in the strip, whose
output pin is at the x of the pins that it drives, so that the net drops on
M7 straight onto the three tiles of the column and any jog lies in the strip.
The placement script holds the reset's last register at the strip's west end,
beside the column's register tree. At the array's centre line its clock came
over 220 um of strip and was the top's latest register, 128 ps after the
tiles' reset registers at SS (run ``checks-5``). Apart from these cells and
the clock strip's buffers, the strip east of the column is closed to the
placer by a soft blockage (repair buffers may still be legalized there): run
``top-place-9`` had put 467 registers of the front unit there, up to 230 um
from the column's clock tree and 80 to 160 ps late.

The global router puts every clock net above the leaves on M6 and M7, and
the tree stage and the repair after it estimate those nets at 12.5 ohm/um
and 0.12 fF/um. On M4 and M5, which extract at about 19 ohm/um, the tree net
above the port register ``g_row[0].u_dispatcher.heights_low[0]_reg`` read
5.3 kohm over 207 um of wire. The leaves and the tile drops, whose nets end
on register or macro clock pins, are routed on the signal layers like any
net, so only the tiles' obstruction keeps a drop on M7. The tree builder is
asked for leaf clusters of 16 sinks and 25 um, but it builds the gated
groups' small trees without clusters: on the tree stage of run
``top-route-8`` 75 of 744 leaf nets span more than 25 um, up to 70 um. The
leaves with slow edges are split as described below, and the worst register
clock slew there is 55.7 ps at SS.

The four central pins lie on one M6 track in the middle of the tile, 1.92 um
apart. OpenROAD's global router treats a pin of a macro as reached from the
macro's nearest edge on the pin's layer; with the whole tile's M6 in the
abstract's obstruction it found no M6 resource at these pins, and took each
of these nets across the obstruction to a tile edge (4,752 overflowed cells
in run ``top-place-9``). The tile therefore keeps a window of M6 around the
centre pins free of its own wires: from 2.4 um west of ``clk`` to 2.4 um east
of ``scan_mode``, and in y between the M6 power straps below and above the
pins less 0.1 um, 10.944 x 4.528 um in all. A routing obstruction fills the
window in the tile from global route on, except each pin's own track within
0.1 um of its ends, and the tile's abstract leaves the window out of its M6
obstruction (``flow/pin_window.tcl``).

The skew budget is 20 ps between tile pins, 30 ps inside a tile and 50 ps
between facing port registers, within the 100 ps limit across the hierarchy.
The routed figures split the 100 ps differently. The flat timing check
measures the limit itself: for every group of paths across a boundary it
takes the worst pair of launch and capture registers, each at the midpoint
of its early and late clock arrival. On the layout of run
``make-signoff-5`` the worst pairs of each kind are:

=====================================  ==========  ==========  ==========================================
pair                                   SS          FF          registers at SS (clock arrival)
=====================================  ==========  ==========  ==========================================
reset distribution, top to tile        79.9 ps     77.1 ps     ``tile_rst_n_reg`` 749.9 ps, tile (1, 0)'s
                                                               ``rst_q_reg`` 670.0 ps
operand bus, top to tile               63.4 ps     43.4 ps     row 0's dispatcher ``operand[171]_reg``
                                                               744.4 ps, tile (0, 0)'s
                                                               ``operand_out[171]_reg`` 681.0 ps
scan hop, tile to tile                 52.0 ps     42.3 ps     tile (0, 1)'s ``product_q[31]_reg`` 655.9
                                                               ps, tile (0, 2)'s ``operand_out[0]_reg``
                                                               707.9 ps
=====================================  ==========  ==========  ==========================================

Each of these pairs holds a tile register that sits well away from its
tile's mean: the tile's own skew is 43.4 ps at SS in its final report
(registers 238.4 to 281.8 ps from its pin) and 39.8 ps in its sign-off,
both in run ``make-signoff-6``, over its 30 ps share, and the tile pins spread 58.4 ps
(record ``feed-route-1``), over their 20 ps. The top's port registers lie
within 32.1 ps of their mean at SS and 43.4 ps at FF (sign-off
``top_full5``), inside their 50 ps. The total holds with the tile's skew
as it is: 79.9 ps at SS and 77.1 ps at FF against 100, a margin of 20.1 ps,
so the tile keeps its routed tree and the 30 ps share is not met. The
tile's port registers, which the top's timing sees, lie within 20.8 ps of
its mean (sign-off of the tile in run ``make-signoff-6``).

The top's registers are balanced to the tiles' register arrival, which is
each tile's pin arrival plus the tile's insertion at that pin's slew, as
above. Balanced to the tile view's fixed clock tree path (250.8 ps at SS),
the top's registers came 27 ps before the whole block's register mean at SS
(run ``checks-9``). The input and output delays count from the registers'
mean, which is the top's own registers in the top's timing and every
register in flat timing, so the two agree only when the top's registers sit
at the tiles' arrival. The flat timing check compares the two and fails
beyond 5 ps. The SRAM clock pins hang on that register tree. Each SRAM
gets a buffer of its own beside its clock pins, which carry 25 fF each, and
that buffer is fed by a feeder beside the driver one level above the nearest
free leaf, on the same net as that driver. The SRAM then sits at a leaf's
depth, and the wire out to it hangs on the feeder's net alone, which drives
one buffer pin and is routed on M6 and M7. With the pins on the leaf itself,
stack macro 0's two clock pins, 18 um from the leaf's driver, gave that
leaf's registers 118 ps of clock slew at TT (limit 60 ps) and one port
register 75 ps of skew (run ``top_full_s6``). With the buffer beside the
SRAM fed straight from the leaf driver's own input net, row 0's hit RAM,
49.8 um from its leaf, put that wire on the tree net above the leaf: the net
read 5.3 kohm, one port register came 55.9 ps after the registers' mean and
the RAM 108.9 ps (run ``top_full_s9a``). Leaf drivers whose register clock pins
see more than 50 ps of slew at SS after the tree go one size up, as in the
tile. A leaf driver that is already the largest clock buffer gets a twin on
the same input net, which takes the half of its sinks further from it, and
a half that is still slow is split again, up to three times: the
shear unit's gated registers, on BUFx12 drivers spread over up to 100 um,
read 66.4 ps at TT (run ``top_full_s8a``), and on the tree of that layout
the twins take the pins over 50 ps at SS from 27 to 2. The reset
synchronizer's two stages stand in the middle of the column, among the
tree's leaves: left to the placer, they sat beside ``rst_n`` at the
column's north-west corner, where no other register is, on a leaf of their
own at the end of 147 um of clock wire, and as port registers they came
83.4 ps after the registers' mean at SS (limit 50 ps, run
``top_full_s8a``). ``rst_n`` has 500 ps to the first stage. The tree builder hangs each clock gate
at the depth of a free register, so the gate's own delay and its subtree
come on top: on the tree of run ``top-route-2`` the front unit's gated
groups came 10 to 90 ps after the free registers. The tree stage therefore
moves each late gate's clock pin up its clock path, to the net whose arrival
is earlier by the lag, and delays each early gate with buffers, before the
whole register tree is balanced against the tiles.

The leaves come next. The top's registers fill a column 70 um wide and 340
um tall, and the tree builder's branch drivers there feed leaves up to 115
um away: on run ``make-signoff-3`` one driver at y = 185 um fed seven leaves
up to y = 300 um, and the top's registers spread over 116.2 ps at SS on the
tree's estimate (89.1 ps after the gate and tile balance, 130.9 ps routed).
The tree stage therefore balances the leaves to the median register
arrival, in up to five rounds. A leaf more than 10 ps early gets BUFx2 delay
buffers in front of its driver. A leaf more than 10 ps late loses one of
those buffers if it has one, or else its driver goes one size up through
BUFx8, BUFx12, BUFx12f and BUFx16f, or else its parent driver does. Moving
a late leaf up its path, or onto another leaf's parent, hangs the same long
wire on a busier net, and on that tree's estimate neither took the spread
below 80 ps. On the same placement the balance took the spread to 62.5 ps
with 234 delay buffers and 293 larger drivers. The stage reports the spread
left against a bound of 50 ps, the port skew limit.

Hold buffers for tile-to-tile paths
sit inside the tiles. Hold at the fakeram inputs is fixed in the column, next
to the macro pins.

Scan chains
-----------

Each tile has four chain segments in bands of equal flop count from south to
north, eastbound and westbound in turn, so a block chain runs east through a
tile row on one segment and back west on the other. The top has two chains
of its own. After global placement ``flow/scan_stitch.tcl`` joins each band
as a serpentine of narrow columns, whose width keeps the chain's wire
shortest.

A scan hop is a bare ``QN`` to ``SI`` connection, so at FF its hold slack is
only the register's clock-to-output less the hold time and the 8 ps of
uncertainty. A hop between two branches of the clock tree then fails on the
5% derate of the branches alone, and a hop from an early branch to a late one
fails by the skew as well. With the chains of the stitch sorted by clock
arrival alone, hold repair in the tile still put 5,036 buffers on scan hops
(run ``tile-r08``, first pass). After the tree, ``flow/scan_restitch.tcl`` therefore reorders every chain
over its own registers: it passes all the registers under one buffer of the
tree's second level before it moves to the next, so that the clock path of
a hop is common down to that buffer. The branches go in bins of 10 ps of
clock arrival, latest first, so a hop from one bin to the next runs toward an
earlier clock. Together with a hold margin of 0 in the tile (run
``tile-r08``; 10 ps from run ``tile-r10`` on, for what hold loses from global
route to extraction and in flat timing), this takes the tile's hold buffers
from 7,536 to 2,276, most of them on the input ports, and makes the tile's
chains about four times longer (11.2 mm to 44.1 mm in all). The chain list after the tree,
``scan_chains_cts.txt``, is the one that the scan shift simulation reads.

``scan_en`` reaches every scan flop and clock gate. Both modes hold it by
case analysis, so electrical repair never sees its net, and the placement
scripts build its buffer tree by location instead: the pins are split at the
median of the longer side until a group has at most 24, each group gets a
BUFx4 at its centre, and the buffers are grouped the same way up to the port.
The tile's tree has 546 buffers in three levels.

Pass-through bus
----------------

``hit_return_in`` bit ``128c + i`` enters on M5 exactly above ``hit_in[i]``
of tile (0, ``c``), 15.2 um away across the strip. It is registered once in
every tile, crosses each 1.92 um channel on the same track, and leaves the
last row's ``hit_out[i]``, which abuts the ``hit_return_out`` pin. The latency
is therefore exactly ``ROWS`` cycles (three) for every bit. With 500 ps of
input delay and 450 ps of output delay, the top's share of each path is a
few picoseconds of wire.

Timing ECO
----------

After detailed routing the top goes through a threshold-voltage ECO
(``flow/top/vt_eco.tcl``, ``TOP_VT_ECO=1`` by default). The kit's R, L and
SL flavours of a cell share one footprint and one set of pin shapes, so a
swap between them changes no wire and moves no cell. A hold miss at FF
takes a slower flavour on its data path (the launching register and the
capturing one included) wherever setup at SS keeps 5 ps; a setup miss at
SS takes a faster one wherever hold at FF keeps 5 ps. A swap stays only if
it improves its endpoint by more than 0.1 ps and every data pin of its cell
stays within the margins. Clock-tree cells, SRAMs and tiles are left alone,
except a driver of SRAM clock pins alone, which may take a faster flavour
for a hold miss into its SRAMs. A second session reads the shift mode's
constraints alone and undoes any swap that the shift mode does not bear.

The ECO reads a finished copy of the routed database (``flow/finish.tcl``:
fill, and the nets that still carry a port's name renamed) and its SPEF.
Written from the unfinished database, the SPEF put those nets' wires on the
ports' nets: the routed top of run ``top-route-7`` then read setup -101.6 ps
at SS and hold -61.6 ps at FF, against -0.0 and -3.0 ps on its finished
copy. The first ECO pass on those figures made 1,350 swaps and was thrown
away.

A hold ECO follows (``flow/top/hold_eco.tcl``; ``TOP_HOLD_ECO=0`` leaves it
out, and it runs only with the VT ECO). The top times each tile from the
tile's timing model, which reads checks into the tile better than flat
timing of both netlists does: ``write_timing_model`` applies no OCV
derate, and it takes the tile's clock pin at an ideal edge where the top
drives it with about 27 ps of slew at FF. On the routed top before this
ECO, flat timing read hold into tile (0, 0)'s ``hit_in`` bits 21.6 ps worse
than the top did (-13.2 ps against +8.3 ps at FF), and setup there 30.1 ps
worse at SS (record ``order-1``). The ECO therefore gives every tile clock
pin the SDC's uncertainty plus those gaps (``flow/top/tile_margins.tcl``:
hold 8 + 25 ps, setup 30 + 30 ps), repairs hold to 5 ps in both modes with
the top's 15 ps of setup margin kept, legalizes only the new cells and
reroutes only their nets. It reads the VT ECO's database with the SPEF of
the VT ECO's input, since the swaps change no wire, and never extracts in
its own session, since extraction drops the router's patches. Before its
detailed route it takes the non-default rules off the clock tree's 89 root
nets: with them, a second detailed route of the routed top stops on a pin
without an access point (DRT-1231) on nets that no ECO touched. Their wires
stay as the tree's route laid them, at double spacing. Where the router
still stops on a pin without an access point, the route starts again
without that net's old wires.

In run ``hold-eco-6`` (record ``hold-eco-4``) the ECO found 121 endpoints
into tile (0, 0) below its margin (worst -15.3 ps in the functional mode,
-11.7 ps in shift mode, with the tile pins' added uncertainty) and put 130
hold buffers on them, all on ``hit_return_in`` nets; the worst became
+3.7 ps, as far as the setup margin let it go. The route ended with no
violation after its first pass, and the 89 root nets are routed as before
the ECO. On the finished layout (run ``make-signoff-8``) flat timing reads
hold into tile (0, 0)'s ``hit_in`` bits at +4.2 ps at FF (functional) and
+15.1 ps (shift), and setup there at +27.1 ps at SS; the block's sign-off
reads +5.18 ps of setup at SS and +5.01 ps of hold at FF.

On run ``top-route-7`` the ECO made 28 swaps: 24 hold buffers on paths
from the input ports (``hit_return_in`` and ``fill_data``) from R to L for
setup, and for hold one register from L to R and three gates one flavour
slower. Setup went from -0.0 to +5.3 ps at SS and
hold from -3.0 to +3.9 ps at FF (the last, at the address of row 0's hit
RAM, whose clock pin comes 108.9 ps after the registers' mean at SS, found
no swap that kept setup); the shift session undid none.

Placed results
--------------

Run ``top-place-8`` placed the top's own cells with the tile's timing model
from its database after the tree (wires estimated from placement) and the
SRAMs' typical views, at SS with ideal clocks, and repaired setup. The
figures are estimates.

===============================  ==============  ==================
figure                           target          ``top-place-8``
===============================  ==============  ==================
top cells in column and strip    --              72,573
their share of the rows          --              38.3%
worst setup slack at SS          -50 ps          +0.5 ps
failing endpoints                0               0
SLVT cells                       at most 35%     131 (0.2%)
===============================  ==============  ==================

The closest paths are in the shear unit's gather stage and at the stack
macros' read addresses, 24 to 26 cells deep.
