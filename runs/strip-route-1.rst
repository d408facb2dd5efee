strip-route-1: the strip's clock nets routed alone, four ways of keeping M6
===========================================================================

An experiment outside the flow, on run ``make-signoff-5``'s database before
its detailed route (``8_keepout.odb``, commit ``87373f8``). The script,
``runs/strip-route-1.tcl``, keeps the 28 strip clock nets (the tile feeds
and drops, the column nets, the spine, the splits and the register feed),
destroys every other signal net, changes M6 over the strip as its
``VARIANT`` says, and runs the detailed route on the global route's guides
for four passes at four threads (about 25 minutes and 3 GB each). The DEF
that it writes was read as in record ``feed-route-1``: routed length by
layer and vias by net.

Variants
--------

``wide``
    the keep-out of ``flow/top/strip_keepout.tcl`` as the flow has it: 56
    blockages 0.134 um tall on the strip's rails, effective width 0.032 um.
``tracks``
    no such blockage; instead a blockage of M6's width (0.032 um) on each of
    the 201 M6 tracks whose centre lies within 0.115 um of a strip rail,
    where a wire would break the wide-shape spacing to the rails' via pads.
``none``
    no keep-out at all (the route of run ``make-signoff-4``).
``grid``
    no keep-out; the M6 track pattern over the strip (from 0.135 um below
    the first strip rail to 0.135 um above the last) is replaced by one
    track at the middle between each two rails, 0.27 um apart (57 tracks),
    each 0.135 um from both rails and so clear of their pads. The pattern
    outside the strip is unchanged.

Results
-------

Over the long nets (row-0 tile feeds, column nets, spine, splits, register
feed); "dips" counts ``VIA45`` on one net, two a dip.

=======  =========  ===========  ==========  ============  =======  ==========================================
variant  on M6      on M2 or M4  most VIA45  nets over 12  markers  row-0 feeds, M6 / M2+M4 um (VIA45)
=======  =========  ===========  ==========  ============  =======  ==========================================
wide     0.0%       96.7%        6           0             8        0/197 (4), 0/197 (0), 0/196 (0), 0/196 (0)
tracks   69.9%      25.0%        29          7             0        33/165 (24), 197/0, 185/12 (8), 196/0
none     95.5%      1.0%         40          5             0        197/1, 191/6 (40), 196/0, 196/0
grid     85.6%      10.6%        10          0             0        140/56, 197/0, 188/8 (6), 196/0
=======  =========  ===========  ==========  ============  =======  ==========================================

- ``none`` gives the same two worst nets as the full route of run
  ``make-signoff-4``: a row-0 feed with 40 ``VIA45`` and column net 11 with
  39. The experiment therefore reproduces the full route's choices on the
  strip, although every other net is gone.
- ``wide`` leaves M6 unused, as in the full route of run ``make-signoff-5``
  (record ``feed-route-1``). Alone, the nets took M2 where the full route
  had them on M4: the detailed route does not hold clock nets to M4 and
  up, and here M2 was empty.
- ``grid`` keeps every long net off the pads (at most 5 dips on any net,
  none on the feeds), and puts 86% of the strip's length on M6. The rest
  runs straight on M4 (one row-0 feed 56 um), where tracks at the rail
  middles are shared by the nets that run side by side.
- ``tracks`` routes less of the length on M6 than ``grid`` and still dips.

What follows from it
--------------------

A track pattern over the strip at the rail middles is the way found here
to keep the strip's long runs on M6 without dips, with no marker. It has
not been tried in a full route: with every other net present, the global
route must see the strip's smaller M6 capacity, so the pattern belongs
before the global route, and the share left on M4 (up to 56 um of a feed
here) still differs from what the tuning assumes. Tuning the feeds on the
global route's layers, or on cells, is the second half of that fix.
