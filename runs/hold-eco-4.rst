hold-eco-4: a hold ECO on the routed top for the hold into tile (0, 0)
======================================================================

Runs ``hold-eco-3`` to ``hold-eco-6``. Runs ``hold-eco-3`` and
``hold-eco-4``: ``make build/holdenite_scu/9_hold.odb`` at commits
``57bdbba`` and ``00a0e6f`` in the build folder of run ``order-1`` (the
layout of run ``make-signoff-7``), with the stage ``flow/top/hold_eco.tcl``.
The detailed route ran at six threads. Neither run finished and no database
of theirs was kept. Run ``hold-eco-5`` (below) took the clock roots'
non-default rules off before the route and routed clean; its layout passes
flat timing. Run ``hold-eco-6`` built the same database from the committed
stage, which runs by default since commit ``9c69cbd``; run
``make-signoff-8`` signs it off.

Aim
---

Flat timing of run ``make-signoff-7`` misses hold at FF into tile (0, 0)'s
``hit_in`` bits from the ``hit_return_in`` ports by 13.2 ps in the
functional mode and 1.7 ps in shift mode, where the top, reading the tile's
timing model, has +8.3 ps. The cause is traced in record ``order-1``
("Hold into tile (0, 0)"). The ECO gives every tile clock pin the SDC's
clock uncertainty plus the gaps measured there (hold 8 + 25 ps, setup 30 +
30 ps, ``flow/top/tile_margins.tcl``), repairs hold to 5 ps at FF with the
top's 15 ps of setup margin kept at SS, and reroutes only the nets of the
new cells.

Unlike runs ``hold-eco-1`` and ``hold-eco-2`` (record ``order-1``), the
stage does not extract in its own session. It reads a finished database and
the SPEF written from it by another session. Extraction drops the router's
patches (``flow/finish.tcl``), and the detailed router of run
``hold-eco-1``, on a database extracted in the same session, counted
1,032,745 markers by 30% of its first pass.

Run hold-eco-3 (before the VT ECO)
----------------------------------

The stage read a finished copy of ``9_names.odb`` (``9_hold_in``, 51 s) and
its SPEF. From the stage's log, with the tile pins' added uncertainty::

    RESULT hold eco before, shift: setup WNS 392.7 ps, hold WNS -12.5 ps
    RESULT hold eco before, func: setup WNS 5.7 ps, hold WNS -17.3 ps
    [INFO RSZ-0046] Found 161 endpoints with hold violations.
        final |       0 |     184 |            0 |    +0.0% |   1.642 |   0.000 | g_row[0].g_tile[0].u_tile/hit_in[0]
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    RESULT hold eco: 184 new or resized cells
    RESULT hold eco: wires of 368 nets destroyed

Before the VT ECO, 33 of the 161 endpoints were paths that the VT ECO mends
by flavour swaps. The detailed route counted 102 markers at 20% of its first
pass (where the earlier ECO had over a million), 302 at its end and 228
after the second pass. Halfway through the third pass it stopped::

    [ERROR DRT-1231] Pin g_row\[0\].u_dispatcher.context_high\[236\]_reg/D does not have access point

Run hold-eco-4 (after the VT ECO)
---------------------------------

The stage now reads the VT ECO's database, which is finished, with the
SPEF of the VT ECO's input (the swaps change no wire), so the VT ECO's own
stage and stamp stayed as they were. From the stage's log::

    RESULT hold eco before, shift: setup WNS 392.7 ps, hold WNS -11.7 ps
    RESULT hold eco before, func: setup WNS 5.2 ps, hold WNS -15.3 ps
    [INFO RSZ-0046] Found 121 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% | -15.291 | -303.086 | g_row[0].g_tile[0].u_tile/hit_in[1]
        final |       0 |     130 |            0 |    +0.0% |   3.699 |   0.000 | g_row[0].g_tile[0].u_tile/hit_in[0]
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    RESULT shift hold before repair: 5.1 ps
    [INFO RSZ-0033] No hold violations found.
    RESULT hold eco: 130 new or resized cells
    RESULT hold eco: wires of 260 nets destroyed: {hit_return_in[0]} {hit_return_in[100]} ...

All 121 endpoints lie in tile (0, 0), and every new buffer sits on a
``hit_return_in`` net. The repair stopped at +3.7 ps against its 5 ps
margin, where the setup margin bound it. Flat timing would read about 3.4
ps better than that (25 ps of added uncertainty against the 21.6 ps gap),
but the layout was never finished, so no flat run measured it.

The detailed route (peak 33.6 GB)::

    pass 0    25 min 52 s    216 markers
    pass 1    25 min 45 s    215 markers
    pass 2    stopped at 50%: DRT-1231 on g_row[0].u_dispatcher.context_high[236]_reg/D

So with or without the 33 extra buffers of run ``hold-eco-3``, the third
pass stops on the same pin. Its net (``_013270_``) has no new cell. The
stage then destroyed that net's wires and started the route again::

    RESULT hold eco: DRT-1231 on g_row\[0\].u_dispatcher.context_high\[236\]_reg/D, wires of net _013270_ destroyed, route started again
    pass 0    27 min 25 s    431 markers
    pass 1    26 min 47 s    430 markers
    pass 2    DRT-1231 on u_front.u_request_rx.entry_beat[234]_reg/SE
              and u_front.u_shear_unit.g_product[0].u_direction.a[25]_reg/SE

The run was stopped during the third attempt's set-up, since each attempt
takes about 55 minutes to reach its third pass, and each names new pins.

What is known and what is not
-----------------------------

- The first passes keep the routed nets when nothing extracts in the
  session: 102 to 302 markers, against a million in run ``hold-eco-1``.
- The router's third pass is the first to rip up nets it did not route
  itself, and it finds pins without an access point on nets that the ECO
  did not touch. Its pin access covered all 551 unique instances (4,280
  pins, 52,365 groups) in each attempt. Why those pins have no access point
  in the ECO but had one in the full route (run ``order-1``, which routed
  every net) was not found.
- Run ``pa-check-1`` (a scratch OpenROAD session on the VT ECO's database,
  ``9_vt.odb``): every one of the 276,423 connected pins of standard cells
  has a preferred access point, both as the database stores them and after
  ``pin_access`` computed them again, the three pins above among them. So
  the pins do have access points; the third pass fails to find one for them
  in its own worker, for a cause that was not found.
- Run ``drt-test-3`` (a scratch session, as run ``drt-test-1``):
  ``detailed_route -droute_end_iter 3`` at six threads on run ``order-1``'s
  ``9_route.odb``, the router's own output, with nothing changed. The first
  two passes counted 243 markers each (28 min 32 s and 26 min 29 s, peak
  28.5 GB), and halfway through the third pass the route stopped on the
  same pin::

      [ERROR DRT-1231] Pin g_row\[0\].u_dispatcher.context_high\[236\]_reg/D does not have access point

  So the stop does not come from the ECO's buffers, fill, renames, swaps or
  global route: a second detailed route of this top's routed database meets
  it at all, and the order-1 route, which began with no net routed, did not.
- Two of the three pins lie within 0.5 um of the wires of a clock root net
  with the tree's non-default rule (``CTS_NDR_16`` to ``CTS_NDR_18`` near
  ``context_high[236]_reg``, ``CTS_NDR_29`` near ``entry_beat[234]_reg``);
  the third (``u_direction.a[25]_reg``) has none within 0.5 um. That is no
  cause shown, only what lies near.

The miss of run ``make-signoff-7`` therefore still stands. The stage stays
in the tree, off by default, for the next attempt. Since the stop is the
same on the unchanged database, it repeats: the next attempt can clear the
pins that the router names before the route, try the route with the clock
roots' non-default rules taken off, route only the new nets with every
other net held as special wiring, or bring the tile pins closer together
(pending row ``clock_plan:tile_pin_skew``) in a new route of the top.

Run hold-eco-5 (non-default rules off)
--------------------------------------

A scratch copy of the stage at commit ``bb0c083``, the same in every line of
code but one block: before the detailed route, the non-default rule of
every net that has one (89 nets, the clock tree's roots,
``CTS_NDR_*``) is taken off. It read the VT ECO's database and its SPEF as
run ``hold-eco-4`` did, and the repair gave the same figures (121
endpoints, 130 hold buffers, +3.7 ps). The route then ran one pass::

    RESULT hold eco: non-default rules taken off 89 nets
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 01:53:06, elapsed time = 00:20:02, memory = 31399.23 (MB), peak = 32937.70 (MB)
    RESULT 9_hold: 0 router violations

The finish stage (``flow/finish.tcl``, fill, SPEF at SS, TT and FF) on that
database, and the project's flat timing check on its netlist and SPEF with
the tile's final views (``make check-flat-timing`` with ``CHECK_TOP_ODB``,
``CHECK_TOP_NETLIST`` and ``CHECK_TOP_SPEF_BASE`` on the scratch files, 19
min), gave::

    FLAT PASS mode=func corner=SS input_problems=0 timing_problems=0
    FLAT PASS mode=shift corner=SS input_problems=0 timing_problems=0
    FLAT PASS mode=func corner=FF input_problems=0 timing_problems=0
    FLAT PASS mode=shift corner=FF input_problems=0 timing_problems=0
    SKEW PASS ... (worst 50.0 ps at SS, 59.2 ps at FF, limit 100)
    FLAT mode=func corner=SS group=r0c0.hit_in<-top bits=128 setup_endpoints=128 setup_ps=27.1 hold_endpoints=128 hold_ps=128.3
    FLAT mode=func corner=FF group=r0c0.hit_in<-top bits=128 setup_endpoints=128 setup_ps=269.2 hold_endpoints=128 hold_ps=4.2
    FLAT mode=shift corner=FF group=r0c0.hit_in<-top bits=128 setup_endpoints=128 setup_ps=5765.6 hold_endpoints=128 hold_ps=15.1

Hold into tile (0, 0)'s ``hit_in`` bits goes from -13.2 to +4.2 ps at FF
(functional) and from -1.7 to +15.1 ps (shift); setup on the same bits at
SS goes from +49.7 to +27.1 ps. The block-level sign-off, the final
reports, the GDS and the other own checks were not run on this layout, and
nothing of it was kept in the build folder. The committed stage holds that
block since commit ``f06f88f``.

Taking the rules off leaves the wires already laid as they are, but a clock
root that the router lays again gets default spacing. A probe compared the
``NETS`` entries of the 89 nets in the finished DEF of this run with those
of run ``order-1``'s finished DEF, with the ``NONDEFAULTRULE`` and
``TAPER`` keywords left out: all 89 are routed the same, point for point,
so no clock root was laid again.

Run hold-eco-6 (the committed stage, on by default)
----------------------------------------------------

``make build/holdenite_scu/9_hold.odb`` in the build folder of run
``order-1``, from the main checkout at commit ``9c69cbd``, which sets
``TOP_HOLD_ECO ?= 1``; 6 threads. The repair gave the figures above (121
endpoints, 130 hold buffers, shift hold 5.1 ps before its own repair), the
route ended with 0 violations after its first pass, and the stage took
1,609 s::

    RESULT hold eco: non-default rules taken off 89 nets
    RESULT 9_hold: 0 router violations
    RESULT 9_hold took 1609 s

The database it wrote equals that of run ``hold-eco-5`` byte for byte
(``cmp``), so the check of the clock roots above holds for it too. The
``make signoff`` of run ``make-signoff-8`` reads it.
