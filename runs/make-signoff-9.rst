make-signoff-9: make signoff with the register feed's repeaters
===============================================================

``make signoff THREADS=8`` in a new clone of commit ``e3d90bd``, with its
build folder holding this session's tile (synthesis to views, at eight
threads, with the flow of commit ``534d775``, whose tile stages the commit
does not change) and the top's stages through detailed placement made by
``make signoff THREADS=8`` of the same flow. Every tile stage stamp compared
equal, so the tile's layout stages did not run again; its final reports,
insertion tables and sign-off did. The top ran from the tree stage on.
Started 16:04 UTC.

The tile's sign-off (``build/signoff/tile_full``)::

    PASS  record       14 of 14 items passed, 0 s
    SIGNOFF PASS scu_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults

Tree stage
----------

::

    RESULT tile balance round 6: tap 381.0 um east of the root, 1 delay stages, gap -1.2 ps at SS, 0.7 ps at FF
    RESULT tile balance: lead 217.5 um and feed repeater 153.9 um along the strip, estimated edge 74.0 ps at the lead, 68.7 ps at the tap, 115.5 ps at the repeater and 104.4 ps at clock_delay_0/A

Global route: 0 overflow; setup +14.0 ps at SS, hold +6.8 ps at FF on
global-route parasitics (the stage's own timing).

Detailed route
--------------

The route ran to the flow's last pass (``DRT_END_ITER`` 8) and ended with
26 markers (``RESULT 9_route: 26 router violations``), against the
temporary M6 keep-out that goes before the final database, as in run
``order-1``. A script outside the repository loaded the database
after the route (``9_vt_in.odb``) with its SS SPEF, the SS corner alone,
and read the slew at the feed's inputs:

===================================  ========
pin                                  SS
===================================  ========
``clock_register_lead/A``            81.0 ps
``clock_register_tap/A``             88.1 ps
``clock_register_repeater/A``        139.4 ps
``clock_delay_0/A``                  139.2 ps
``clock_strip_spine_2/A``            56.8 ps
===================================  ========

The cells' limit is 320 ps. With one wire from the tap to the root, the
block's sign-off of a make signoff of commit ``534d775`` was reported at
321.2 ps at ``clock_delay_0/A``.

Status
------

When this record was written the run had reached the hold ECO; the block's
final stage, views and sign-off, and the own steps, had not run.
