Design review
=============

The plan was reviewed before design work against the requirements alone,
and a second set of cases was added later. Each
row gives the failing case that was shown, its severity, the fix, and the
test or run that must show the fix. The status column says what that test or
run gave, and "open" where it has not run yet.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20 8

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - 1
     - A level-4 ray with two survivors per node sent 9 result beats for 15
       jobs, so the link needed 1.2 beats a cycle and the array fell to 417
       tests per tile per 1000 cycles.
     - serious
     - 32-bit records, two to a 64-bit beat, and a reserved result queue.
     - bench run ``all_survive``
     - passes (run s2_top_bench_merge); the throughput figure comes from ``workload``
   * - 2
     - All SRAMs held one replicated 256-word table, so only one level-4
       table fitted and every fill stopped every row.
     - serious
     - Each row's SRAM holds its own tables, the request names the rows
       that hold its table, and a fill names the rows it writes.
     - bench runs ``rows`` and ``fill_busy``
     - both pass (run s2_top_bench_merge)
   * - 3
     - A fill could lower ``hmax`` under a hit child of a ray in flight and
       reject it.
     - moderate
     - ``fill_ready`` stays low while the fill address lies inside the
       table of a busy pair on a named row.
     - bench run ``fill_busy``
     - passes with its ``fill_window`` phase (run s2_top_bench_merge)
   * - 4
     - Rows 0 and 1 share stack macro 0. Two pushes in one cycle lost an
       entry, so a subtree was never tested.
     - serious
     - Rows 0 and 2 dispatch in even cycles and rows 1 and 3 in odd ones.
       Each macro has a two-entry write queue and a read arbiter.
     - assertions in the stack RTL, bench run ``all_survive``
     - assertions in place, ``all_survive`` and its ``stack_wait`` phase pass; rows 0 and 2 share a macro with three rows
   * - 5
     - With ``V0x = -0.75 x 2^E`` and ``V1x = 0.75 x 2^E`` the stored edge
       wrapped, and an infinite ``tmax`` did not fit the format.
     - serious
     - The exponent bounds V0, both edges and the directions, and the tile
       carries the headroom bits. ``tmin`` and ``tmax`` saturate outward.
     - model test, bench run ``edge``
     - model test passes, ``edge`` passes
   * - 6
     - With three rows, slot ``s mod 4`` named a missing row and the tiles
       held too few contexts.
     - serious
     - Context depth follows ``ROWS`` in the package, and the specification
       gives the slot maps for both values.
     - bench built with three rows, smoke and workload runs
     - ``ROWS`` is 3 after trial synthesis, so every bench run uses the three-row maps; all pass
   * - 7
     - A registered ``scan_en`` became a scan flop and drove every tile's
       scan enable from shifted data.
     - serious
     - ``scan_en`` and ``scan_mode`` reach the tiles through buffers only.
     - scan shift simulation of the final netlists
     - scan shift passes through the 4 reordered chains of the final tile netlist (``make scan-tile`` on runs tile-r08, tile-r09 and tile-r10) and the 8 block chains at placement (run sim-checks-1); open on the top's final netlist
   * - 8
     - Reset after two beats of a pair left the sender's third beat to be
       decoded as a header, and framing slipped for good.
     - serious
     - Each beat carries its beat number, and the receiver drops beats
       after reset until a beat 0.
     - bench run ``reset``
     - passes (run s2_top_bench_merge)
   * - 9
     - A 75 um tile left 0.075 um2 for each non-flop cell, below the
       smallest NAND2.
     - serious
     - The tile outline is set from the scan-swapped cell area at 58%.
     - first synthesis and floorplan of the tile
     - 58.4% at placement after the scan swap, stitch and scan enable tree, 63.5% after the clock tree and hold repair, 63.6% after global route (run tile-r08); 63.7% after the tree and 63.8% final in run tile-r09 (hold margin 5 ps); 58.0% start, 58.4% at placement, 63.9% after the tree and 64.0% final in run tile-r10 (hold margin 10 ps, signed off in run tile_full_s5b)
   * - 10
     - Neighbours share the clock only to the strip, so 5% OCV on about
       220 ps of latency on each side cost flat hold about 20 ps.
     - serious
     - The tile's minimum input delay allows for the skew, the OCV on both
       non-common latencies and 6 ps for flat timing.
     - flat timing script at FF
     - on the routed block with the tiles' side of every boundary net spliced into the top's SPEF (run checks-9 on top-route-7 and tile-r11) every tile-boundary path passes hold at FF in both modes, at least +65.9 ps (``r0c0.operand_in`` from the top) and at least +75.4 ps tile to tile; the collector's -14.7 ps of run checks-6 was sta dropping the tiles' side of those nets. The top's own hold, -7.1 ps at FF in run checks-8, passes after the threshold-voltage ECO (+3.88 ps in sign-off run top_full_s9a): closed for hold; flat setup on row 0's ``hit_in`` stays open (signoff/pending, flat_timing)
   * - 11
     - Eight tests a cycle need six jobs per pair, which level-1 and
       level-2 pairs and sparse level-4 pairs never reach.
     - moderate
     - The specification states the condition, and the sustained workload
       is level-4 pairs with at least one survivor in three.
     - bench run ``workload``
     - 501 at survival 0.574 (run s2_top_bench_merge)
   * - 12
     - A 77 um pitch drifted 8 nm a tile against the top's tracks.
     - moderate
     - Tile size and channel are multiples of 0.192 um, and the tiles sit
       on the top's track grid.
     - facing-pin offset script
     - 52 facing groups at zero offset on one layer and 17 channels of 1.920 um on the routed top (channel check, runs checks-8 on top-route-6 and checks-9 on top-route-7)
   * - 13
     - Saturating ``tmax = 100`` to just under the format's range rejected a
       child whose corners lie at ``z = 1.8`` while the ray hits it near
       ``t = 1.6``.
     - serious
     - Each context carries ``tmin_open`` and ``tmax_open`` flags, set when
       the bound lies outside the code range, and the tile skips that
       comparison.
     - model test (clamp case), bench run ``edge``
     - model test passes, ``edge`` passes
   * - 14
     - A pair taken on the link but still without a slot did not protect
       its table, so a fill that followed it could overwrite its heights.
     - serious
     - The fill guard counts every pair from its last beat taken, through
       the request queue and the shear unit, until its end record is
       queued. A fill that waits holds ``req_ready`` low.
     - bench run ``fill_busy`` with its ``fill_window`` phase
     - passes (run s2_top_bench_merge)
   * - 15
     - A 32-record result queue covers only 16 cycles of leaf jobs at two a
       cycle, less than the dispatch-to-record latency, so leaf-heavy walks
       ran at two thirds of the rate.
     - serious
     - The queue depth is derived from the dispatch-to-record latency at
       two leaf jobs a cycle, plus room for end records.
     - bench run ``leafheavy``
     - depth derived in the specification, ``leafheavy`` passes at the full rate, 500 tests per tile per 1000 cycles over 320 pairs (run throughput-5)
   * - 16
     - Found in run tile-r06. With 150 ps on each side of a tile port and a
       least input delay of -55 ps, the 386 input paths of the tile kept
       hold misses of -81 to -117 ps at SS after the tree while their setup
       slack was only +10 to +74 ps, so no added delay meets both. The
       input window is negative once uncertainty, OCV on the capture clock
       and the library's setup and hold times are taken out.
     - serious
     - Proposed, not yet decided: either split each tile-to-tile path as
       about 100 ps on the output side and 200 ps on the input side, or let
       the launching tile hold its outputs for part of the hold window (an
       output ``-min`` below zero, with hold buffers on its output side) and
       raise the least input delay by as much. In both, the two forwarded
       child bits get a register of their own, loaded with the incremented
       value, so every output pin is driven by a register again.
     - tile run after the new split, flat timing at FF
     - split taken (150 ps out, 450 ps in): run tile-r07 places at 0.0 ps; in run tile-r08 hold repair closes every input port at SS and FF after the tree and after global route, with 2.3% of the area in hold buffers; open for flat timing on routed views
   * - 17
     - Found in the review of the tile clock feeds. The top's register tree
       was balanced to the tiles at SS only. The tiles' path holds about
       80 ps of drop wire, the same at every corner, and the balance chain
       of 13 delay buffers scales with the corner, so on the first tree of
       the feeds the top's registers came 0.9 to 2.7 ps from the tiles' at
       SS and 36.5 to 37.8 ps before them at FF. Flat timing's reference
       (every register) and the top's (its own registers) then differ by
       about 34 ps at FF against 5, and the gap adds to hold skew at FF.
     - serious
     - The register tree's root is fed from a tap on the strip's spine, and
       the tree stage solves the tap's wire and the number of delay buffers
       from the gaps at SS and FF together.
     - tree stage, final clock report at SS, TT and FF, flat timing's
       reference check
     - routed (run top-route-8, after its clock trim): the top's registers 3.6 ps after the tiles' at SS and FF and 4.6 ps at TT; flat timing reads the references 7.0 ps (SS) and 5.8 ps (FF) apart against 5 (run checks-10); run make-signoff-2, balanced on midpoints (row 25): 5.5 ps before the tiles' at SS, 6.8 ps after them at FF, 2.1 ps at TT (final clock reports), see row 26: open
   * - 18
     - The pins' slew differs with the row (27, 84 and 189 ps at SS for rows
       0, 1 and 2), and the tile's clock tree is slower behind a slow edge,
       but the tile's view gives a fixed insertion. With equal pins, row 2's
       registers came about 25 ps after row 0's at SS.
     - serious
     - The tile's report stage tabulates its mean register insertion
       against the pin's slew at each corner. The feeds are tuned on the
       pin's arrival plus half of the slew's part, and the top's balance
       and the final clock check use the table.
     - tree stage, final clock report
     - routed (run top-route-8): pins within 26.4 ps at SS and 20.1 ps at FF, registers within 28.9 and 20.5 ps; run make-signoff-2: pins within 22.3 ps at SS and 21.1 ps at FF; the shared drop of rows 1 and 2 sets the spread. Run make-signoff-5: pins within 58.4 ps at SS and 51.4 ps at FF, rows 1 and 2 within 18.5 ps, row 0's long strip feeds about 25 ps later than their estimate, because they run on M4 (20 to 28 ohm/um extracted) where the tuning takes M6's 12.2 (record feed-route-1); registers within 32.2 ps by tile: open against the 20 ps budget between tile pins
   * - 19
     - The feeds were tuned at SS only, and a row-0 feed's cells see slow
       edges after 159 um of strip wire, so the rows matched within 0.3 ps
       at SS and 7.3 ps at FF.
     - moderate
     - The spreads are reported at SS and FF; no change to the feeds.
     - tree stage, final clock report at FF
     - routed: 20.1 ps at FF, 26.4 ps at SS (run top-route-8); 21.1 ps at FF, 22.3 ps at SS (run make-signoff-2): open
   * - 20
     - The matching rests on per-um values that were not measured for this
       layout. Routed M7 nets with neighbours extract at up to 0.206 fF/um
       against 0.12 for an open one, and the old strip's M4 wires ranged
       from 0.074 to 0.164 fF/um. The old split put columns 0 and 1 about
       20 ps after columns 2 and 3 through coupling along the spine.
     - serious
     - The strip's clock nets at twice the spacing on M4 to M7. A rule of
       twice the M7 spacing on the drops, and a drop of its own for each
       row, sent the global router down the channels, so the drops keep the
       default rule and rows 1 and 2 share one.
     - final clock report
     - routed (run top-route-8): the strip's M6 extracts at about 17.5 ohm/um with vias and 0.11 fF/um; the columns' split is gone (worst row 7.3 ps at SS, 25.1 ps before)
   * - 21
     - The drops end on macro clock pins, so the global router treats them
       as leaves and the M6 to M7 clock layers do not bind them, and the
       repair after the tree times them with the kit's average signal wire
       (a phantom row spread of about 135 ps).
     - moderate
     - The global routes of the drops are read before detailed routing:
       with a drop of its own for each row, three row-1 drops went down the
       channels (GRT view up to 375 ps at FF), so rows 1 and 2 share one,
       and every drop then routes straight.
     - run record of top-route-8
     - every drop is routed straight on M7 (280 um of M7 on each rows-1-and-2 drop, run top-route-8)
   * - 22
     - The SRAM clock pins came 23 to 33 ps after the registers' mean at
       the tree stage: the feeder sits up to 174 um from the SRAM's buffer,
       and that buffer, a copy of the leaf's, drives 25 or 50 fF.
     - moderate
     - None in run top-route-8; the offsets are reported against the
       port skew and hold figures.
     - final clock report
     - -10.2 to +39.5 ps at SS (+6.3 to +108.9 ps before), row 0's hit RAM latest; every hold into the SRAMs passes (run top-route-8); hit RAMs -7.1 to +55.2 ps at SS in run make-signoff-2, whose sign-off passes clocks and slack
   * - 23
     - The tree builder makes no leaf clusters in the gated groups' small
       trees: 75 of 744 leaf nets span more than 25 um, up to 70 um.
     - minor
     - Slow leaves are split up to three times; the worst register clock
       slew is reported at the tree stage.
     - tree stage
     - 55.7 ps at SS on the tree stage of run top-route-8 (the limit is 60 ps at TT)
   * - 24
     - Each tile's own clock path below the common point is now about 265
       to 300 ps at FF, where the tile's hold budget assumes 220 ps (22 ps
       of OCV), up to 8 ps short at the column 1 to 2 boundary.
     - minor
     - The register tap gives the top and the tiles a common path to the
       first spine repeater; flat timing measures the rest.
     - flat timing at FF
     - every hold of the block passes at FF, worst +2.8 ps inside tile r2c0 (run checks-10)
   * - 25
     - Found by flat timing's reference check (run checks-10). The tree
       stage and the clock trim balanced the latest clock arrival, while the
       port budgets' reference takes each register's midpoint of earliest
       and latest arrival. Inside the tile the midpoint is 92% of the
       latest and at the top about 94%, so a balance of the latest arrival
       leaves the tiles' midpoints about 3 ps early at SS.
     - moderate
     - The tile's insertion table gains a midpoint column, and the tree
       stage, the clock trim and the final clock report balance and report
       midpoints (run reference-1).
     - final clock report, flat timing's reference check
     - tree stage of run make-signoff-2: 0.7 ps at SS and 1.0 ps at FF on the estimate; routed, run make-signoff-5: -0.8 ps at SS and -1.1 ps at FF in flat timing (limit 5): closed
   * - 26
     - Found on the routed database of run make-signoff-2. The register
       tree's feed from the strip tap, 294 um east of the root, extracts at
       6.1 kohm against 5.1 kohm in run top-route-8, and the top's
       registers came 30.9 ps after the tiles' at SS and 19.5 ps at FF. Its
       routed DEF shows 284 um of M6 and 72 um of M7 with 28 dips from M6
       to M4 (56 VIA45, 62 VIA56): the M6 track lay 0.041 um from the
       grid's via pads (0.054 um tall, on every rail under every M7 strap),
       where the strip's rule asked twice the layer's spacing, 0.064 um.
       The spine and column nets dipped too. The clock trim's flavour swaps
       change SS about 1.7 times as much as FF, so they cannot remove a gap
       that is mostly wire. (An earlier text of this row said that the feed
       ran on M5 and that the ECO's reading of the SS parasitics at FF was
       a cause; ASAP7 has one set of extraction rules, and the SPEF files
       of SS and FF differ only in their date line.)
     - serious
     - The strip's rule takes 0.048 um on M6 (commit 2f367b8): at that
       spacing every rail pitch of 0.27 um holds an M6 track that passes
       the pads, where at 0.064 um a track must lie within 0.028 um of the
       middle between two rails. Judged on the routed run after it.
     - final clock report, flat timing's reference check
     - not fixed (run make-signoff-3): the router kept the same track, 0.041
       um from the pads, so the feed dipped 30 times and extracted at 6.16
       kohm. The cause was misread: a pad 0.054 um tall is a wide shape on
       M6 (over 0.033 um), which takes 0.072 um of spacing under the
       layer's spacing table, so no rule of the strip's own can pass it, and
       a track must lie 0.115 um or more from the rail. At the layer's
       spacing (commit 355d849, run make-signoff-4) the feed took a clear
       track, but one row-0 tile feed dipped 40 times and column net 11 39
       times, and the tile pins spread 74.9 ps at SS. Fix: an M6 keep-out
       over the strip within 0.067 um of every rail for the detailed route
       (commit 693625e). Run make-signoff-5: the strip's long runs left M6
       for M4, where the row-0 feeds extract at 20 to 28 ohm/um (record
       feed-route-1), the flat reference reads -0.8 ps at SS and -1.1 ps at FF
       (closed), but the row-0 feeds still came about 25 ps later than
       their estimate and the tile pins spread 58.4 ps at SS (open, see row
       18), and the route left 23 markers against the keep-out, which goes
       before the final database (gaps around the strip's cells, commit
       30003bf, were taken back out unrouted)
   * - 27
     - Found on run make-signoff-3. The tree builder gave the top's free
       register tree 116.2 ps of skew at SS on the estimate, against 67.2
       ps on run make-signoff-2's placement, which differs only by the job
       counter's 16 registers and west pins about 2 um away. The tree stage
       balances clock gates and gated groups, but not the free tree's
       leaves, and has no bound on the top's own skew, so 89.1 ps were left
       and the routed top read 130.9 ps; a port register of the request
       link then came 74.6 ps after the port registers' mean (sign-off
       port skew, limit 50).
     - serious
     - The tree stage balances the leaves to the median (commit 355d849):
       delay buffers for early leaves, and for late ones their own delay
       buffer removed or the driver, then its parent, one size up, with the
       spread reported against a bound of 50 ps. Moving late leaves up or
       to another parent left 80 to 96 ps (run leaf-balance-1). The clock
       trim on the routed database swaps the flavour of the leaf drivers of
       port registers over 40 ps from their mean (commit 87373f8).
     - tree stage's clock report, sign-off port skew
     - partly (run make-signoff-4, without the port trim): 62.5 ps at the
       tree stage, over the bound; routed top registers 102.2 ps at SS
       (130.9 before); port skew 52.1 ps at SS, 51.7 at TT and FF, one of
       1,802 port registers over (74.6 before). With the trim (run
       make-signoff-5, sign-off top_record5) port skew passes at every
       corner, and the routed top registers spread 94.4 ps at SS: closed
       for port skew
   * - 28
     - Found by a make signoff of commit 534d775 from a clean checkout: the
       block's electrical group failed at SS in both modes, the first delay
       buffer at the register tree's root at 321.2 ps of slew against the
       cells' 320 ps. The tap's wire back to the root was one net of about
       360 um, routed on M4 where the tree stage tunes it as M6, and the top's
       placement differs between thread counts, so its length and edge
       differ from layout to layout.
     - serious
     - A repeater of the tap's cell halfway along each of the tap's two
       wires (commit e3d90bd); the tree stage prints the estimated edges
       along the feed.
     - tree stage's log, block sign-off's electrical group
     - tree stage on the placements of four and eight threads: at most
       115.5 ps on the feed on the estimate (record feed-probe-1); routed,
       run make-signoff-9: at most 139.4 ps on the feed at SS on the
       route's SS SPEF; the block sign-off's electrical group passes, 13 of
       13, worst slew 307.1 ps at SS on a data net; closed for the slew. The
       record group failed on the wire length, renewed in run rec9; run
       top9b on the same database gives SIGNOFF PASS, 29 groups: closed
