reference-1: the input delay's reference, latest arrival against midpoints
=============================================================================

Run ``checks-10`` on run ``top-route-8`` read the input delay's reference
7.0 ps apart at SS and 5.8 ps at FF against 5 ps: the mean clock arrival
over every register in flat timing came before the mean over the top's own
registers. The clock trim of the same run had balanced the two to 3.6 ps.
This record finds why the two measures differ, and the change of commit
``e28f385`` that closes the gap at its cause.

What was run
------------

On the databases of run ``top-route-8`` and the tile of run ``tile-r11``,
with the flow of commit ``e28f385``:

- the tile's insertion tables again (``flow/tile_insertion.tcl``), which now
  give a midpoint column beside the latest arrival;
- the final clock report (``flow/top/clock_check.tcl``) at SS, TT and FF on
  ``final.odb`` and its SPEF, which now prints the midpoint balance too;
- the functional session of the threshold-voltage ECO
  (``flow/top/vt_eco.tcl``, ``VT_MODE=func``, clock trim on) on
  ``9_vt_in.odb``, the database that the run's own ECO started from, into a
  scratch folder.

Cause
-----

The port budgets count from the registers' mean clock arrival, which the
constraints take from the sign-off command's SDC helpers: for each register
the midpoint of its earliest and its latest arrival. The tree stage and the
clock trim balanced the latest arrival instead. With 5% OCV both ways the
midpoint would be the same share of the latest everywhere, and a balance of
one would be a balance of the other. It is not: inside the tile the
earliest arrival lies further below the latest than along the top's tree
(the early side also takes the faster slews), so a tile register's midpoint
is 92.3% of its latest (248.65 against 269.52 ps at SS behind a 120 ps pin
slew), and a top register's about 93.7% (647.9 against 691.2 ps).

============================  ============  ============  ============
figure (ps), final.odb        SS            TT            FF
============================  ============  ============  ============
tiles, latest                 687.6         542.9         461.1
top registers, latest         691.2         547.5         464.7
difference, latest            -3.6          -4.6          -3.6
tiles, midpoint               641.3         507.2         431.5
top registers, midpoint       647.9         514.1         437.0
difference, midpoint          -6.6          -6.9          -5.5
flat timing (checks-10)       -7.0          not run       -5.8
============================  ============  ============  ============

The flat figure is the mean over every register, the top's own among them
(10,349 of 109,349), against the mean over the top's registers, so it is
about 0.9 times the tiles' difference; flat timing puts the tiles' midpoint
about 1 ps earlier than the tile's own table and the top's view do
(640.2 ps at SS, derived from the two flat means). The midpoint measure of
the top's timing thus reads the flat reference within about 1 ps, where the
latest arrival missed it by 3.4 ps at SS.

Change (commit e28f385)
-----------------------

- The tile's insertion table (``9_insertion_<corner>.txt``) has a third
  column, the mean midpoint insertion; a table without it is refused.
- The tree stage's balance of the top's registers to the tiles, the clock
  trim on the routed database and the final clock report take midpoints:
  the tile pin's midpoint plus the table's midpoint at the pin's slew,
  against the top registers' mean midpoint. The feeds to the tiles are
  still tuned on the latest arrival, as before.

The ECO session on ``9_vt_in.odb``: the trim found the top's registers
11.3 ps from the tiles' on midpoints and left them within 2.1 ps (the run's
own trim, on the latest arrival: 8.7 ps before, 3.6 ps after). The timing
swaps after it gave setup +5.7 ps at SS and hold +5.1 ps at FF, as in the
run itself. This session was not finished, extracted or timed flat: the
layout that carries the change is that of the ``make signoff`` run that
follows, whose flat timing decides the reference.
