top-place-7: a wider column
===========================

``make THREADS=4 TOP_COLUMN=70 TILE_VIEW_DIR=build/scu_tile/views_estimate
top-place`` on the RTL of ``top-retime-2`` with the flow of commit
``44053db``. The tile views are those of ``tile-r08`` after its clock tree,
written with placement estimates (``make tile-views-estimate``), so every
figure here is an estimate.

Run ``top-retime-2`` left the shear unit's product stage at -409 ps, and its
record traced it to wire: about 38,000 cells of the shear unit spread over
half the height of a 45 um column, so the 67-bit final addition sat behind
about 500 ps of buffered wire. This run widens the column to 70 um, which
makes the block 25.7 um wider (517.056 x 348.480 um) and the shear unit's
region close to square. The scan enable now has its own buffer tree here as
in the tile (546 BUFx4 for 10,375 pins).

::

   RESULT die 517.056 x 348.480 um, tile 109.824 x 109.824 um, pitch 111.744 x 111.744 um, channels 1.920 x 1.920 um, 3 rows
   RESULT 6_place: worst setup slack -85.6 ps, TNS -901 ps
   RESULT 6_place: column and strip hold 71915 cells, 9984.5 um2, 38.1% of their rows

===============================  ==================  ==================
figure (SS, ideal clocks)        ``top-place-6``     ``top-place-7``
===============================  ==================  ==================
column                           45 um               70 um
RTL                              before the retime   ``top-retime-2``
worst setup slack, 6_place       -946.4 ps           -85.6 ps
total negative slack             -199,187 ps         -901 ps
share of the column's rows       64.2%               38.1%
===============================  ==================  ==================

The worst path is now a single one: ``fill_ready`` from ``tile_rst_n_reg``
(-85.6 ps). Synthesis merges the tiles' reset register with the fill unit's
enable register, because both load the synchronized reset, and placement
then stands the merged register in the strip at the array's centre line, so
the path to the west pin crosses the block. The next worst are a shear unit
length register (-37.1 ps) and the stack macro 0 write mask (-29.2 ps).

The electrical report also shows constant nets without repair: synthesis
leaves one tie cell of each kind, and one tie-low net reaches 76 output
buffers with a slew of 10.6 ns, and ``scan_mode`` runs unbuffered to the four
strip drivers (1.7 ns).

The next run (``top-place-8``) keeps the two registers apart in synthesis,
splits the tie nets one cell a load, and keeps strip cells clear of the tap
cells (one strip driver landed on a tap with the new column).
