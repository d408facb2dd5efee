feed-probe-1: the register feed's clock edges on two placements, before and after its repeaters
================================================================================================

Tree stages (``flow/top/cts.tcl``) run on two placements of the top, each
with the tree stage of commit ``534d775`` (one wire from the tap to the
register tree's root) and of commit ``e3d90bd`` (a repeater halfway along
each of the tap's two wires), and a short script outside the repository
that loads each stage's database, reads the constraints, estimates the
wires from placement as the tree stage does, and prints the slew that the
timer gives at the feed's pins (the worst over SS and FF, which is SS).
These are the tree stage's estimates at M6's 12.2 ohm/um, not routed
figures. Nothing else was changed or routed for it.

The placements
--------------

Both placements come from the same inputs (the tile's views and the top's
synthesis in run ``make-signoff-9``'s build folder; the change touches no
stage before the tree), one made by ``make top-place THREADS=4`` and one
by ``THREADS=8``. The databases up to ``4_pins.odb`` are equal by SHA-256;
from global placement on (``5_gpl.odb``, ``5_scan.odb``, ``6_place.odb``)
they differ, so the top's layout follows ``THREADS``. The tile's stages do
not: its databases from synthesis to global route, and its detailed
route's ``9_route.odb``, are equal byte for byte at four and at eight
threads.

The feed's edges
----------------

======================================  ================  ================  ================
estimate, SS                            534d775, 4 thr.   e3d90bd, 4 thr.   e3d90bd, 8 thr.
======================================  ================  ================  ================
tap, east of the root                   286.1 um          373.0 um          381.0 um
lead / feed's repeater, east of root    none              213.4 / 149.9 um  217.5 / 153.9 um
delay buffers at the root               4                 1                 1
gap to the tiles' registers, SS / FF    -1.8 / 1.7 ps     0.3 / 2.9 ps      -1.2 / 0.7 ps
edge at the lead's input                none              71.5 ps           74.0 ps
edge at the tap's input                 126.2 ps          66.2 ps           68.7 ps
edge at the feed's repeater's input     none              112.2 ps          115.5 ps
edge at ``clock_delay_0/A``             239.1 ps          101.3 ps          104.4 ps
edge at the spine's second repeater     77.9 ps           55.7 ps           not read
======================================  ================  ================  ================

A first form of the change, with the repeater on the feed alone, was run on
the eight-thread placement: the tap went to 367.4 um with two delay
buffers, the edge at ``clock_delay_0/A`` fell to 98.9 ps, and the spine's
wire out to the tap became the longest, 208.1 ps at the tap's input (101.7
ps at the spine's second repeater). Its tree stage is not kept.

The routed register feed of an earlier layout extracted at 6.93 kohm,
about 1.6 times the estimate's resistance (record ``feed-route-1``), and a
make signoff of commit ``534d775`` from a clean checkout was reported at 321.2 ps at ``clock_delay_0/A`` at
SS on its routed layout, against the cells' limit of 320 ps. With the
repeaters, every estimated edge on the feed is at most 115.5 ps. The routed
figures of commit ``e3d90bd`` are in record ``make-signoff-9``.

Both placements with commit ``e3d90bd`` were carried on to global route
(``make top-grt``): 0 overflow on both; setup +14.0 ps at SS and hold +6.8
ps at FF on the eight-thread placement, setup +6.1 ps at SS and hold +9.2
ps at FF on the four-thread one (the stage's own timing on global-route
parasitics). The four-thread placement went no further.
