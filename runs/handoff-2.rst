handoff-2: hand-off views, their check and the array report of make-signoff-2
==============================================================================

After run ``make-signoff-2`` (commit ``0e3ca9d``), in its build folder:
``make handoff``, ``make handoff-check`` and ``make array-report``, at four
threads, 11:33 to 11:34 (the views themselves were built by ``make
signoff``).

make handoff
------------

Both levels' views, 13 files a level, with the netlists with supply pins
and the pin-order files: ``MANIFEST wrote build/handoff/manifest.txt: 26
views``, ``MANIFEST PASS problems=0``. The manifest, with each file's size
and SHA-256, is ``runs/handoff-manifest-1.txt``. One stray file in the top's
view folder, ``holdenite_scu.lef.1``, is not a hand-off view and was left
out of the manifest.

make handoff-check
------------------

Each level's LEF and Liberty read in a session of one corner, every port
timed against the level's budgets and compared with the port paths of the
level's own final reports (tolerance 5 ps):

================  ========  ===================  =======
session           compared  worst difference     verdict
================  ========  ===================  =======
scu_tile SS       5         -6.2 ps              PASS
scu_tile TT       5         -2.7 ps              PASS
scu_tile FF       10        +14.6 ps (hold)      FAIL
holdenite_scu SS  2         -8.8 ps              PASS
holdenite_scu TT  6         +15.8 ps (setup)     FAIL
holdenite_scu FF  6         +13.4 ps (setup)     FAIL
================  ========  ===================  =======

A positive difference is slack that the model reads above the level's own
run. The misses are those found on run ``top-route-7``: the tile's models
read 13.0 to 14.6 ps more hold slack at ``hit_in`` and ``operand_in`` at
FF, and the block's read 13.3 to 15.8 ps more setup slack at
``hit_return_in`` at TT and FF, because ``write_timing_model`` leaves the
OCV derate out of the paths behind a setup or hold arc. The views are not
changed in this release; the integration notes list the item with these
figures. The check exits 2 on these misses, as it should.

make array-report
-----------------

``array-report: 17 of 17 channels, 4361 of 4361 facing pins, 512 of 512
hit_return bits listed``; every channel 1.920 um (limit 10), no facing pin
offset, and every ``hit_return`` bit three registers deep (limit 5). An
excerpt of the lists is ``runs/array-report-1.txt``.
