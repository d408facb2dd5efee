handoff-3: hand-off views, their check and the array report of make-signoff-6
=============================================================================

After run ``make-signoff-6`` (``make signoff`` from a clean checkout of
commit ``dba354e``), in its build folder, beside the block's sign-off:
``make handoff``, ``make handoff-check`` and ``make array-report`` at two
threads (the views themselves were built by ``make signoff``).

make handoff
------------

Both levels' views, 13 files a level, with the netlists with supply pins
and the pin-order files: ``MANIFEST wrote build/handoff/manifest.txt: 26
views``, ``MANIFEST PASS problems=0``. The manifest, with each file's size
and SHA-256, is ``runs/handoff-manifest-4.txt``. Against the manifest of
run ``make-signoff-5`` (``runs/handoff-manifest-3.txt``) every view is
equal except the six SPEF files, which are two bytes longer: their header's
date line names another day, and the rest of each file is equal.

make handoff-check
------------------

Each level's LEF and Liberty read in a session of one corner, every port
timed against the level's budgets and compared with the port paths of the
level's own final reports (tolerance 5 ps). Exit status 2: the check fails.

=================  ========  =====================================================  =======
session            compared  worst difference (model less own run)                  verdict
=================  ========  =====================================================  =======
scu_tile SS        5         -6.2 ps, setup at ``operand_out[66]``                  PASS
scu_tile TT        5         -2.7 ps, setup at ``operand_out[81]``                  PASS
scu_tile FF        10        +14.6 ps, hold at ``hit_in[5]`` (21.0 against 6.4)     FAIL
holdenite_scu SS   2         +40.8 ps, hold at ``req_data[7]`` (68.0 against 27.2)  FAIL
holdenite_scu TT   3         +32.1 ps, hold at ``req_data[7]``; +31.0 ps, setup at  FAIL
                             ``req_valid``
holdenite_scu FF   4         +34.4 ps, setup at ``res_ready`` (293.4 against        FAIL
                             259.0); +26.0 ps at ``req_valid``; +16.6 ps at
                             ``hit_return_in[151]``
=================  ========  =====================================================  =======

The ``rst_n`` compares (462.9 to 663.0 ps) are left out of the verdict by
the check, since the block bounds that pin's delay without clock latency.

Every failing difference is on the optimistic side, and its cause is the
OCV derate: the levels' own runs time with 5% derates on cells and wires
(``set_timing_derate`` in the functional constraints) and
``write_timing_model`` writes the models from nominal delays. On the final
database of run ``make-signoff-5``, equal byte for byte to this run's,
``res_ready`` at FF reads 259.0 ps of setup slack with the derate and 317.3
ps without it; less the 23.8 ps that the derate adds to the external
register's reference latency (499.2 ps), that is 293.5 ps, against the
model's 293.4 ps (the integration notes, section Timing models). The other
differences were not timed without the derate; they have the same sign,
and their size follows the clock latency behind each port (about 130 ps at
the tile's inputs at FF, 500 to 630 ps at the block's). The check stays a
listed miss until the models carry the derate.

make array-report
-----------------

``array-report: 17 of 17 channels, 4361 of 4361 facing pins, 512 of 512
hit_return bits listed in build/handoff/array``; ``CHANNEL PASS`` (widest
channel 1.920 um against 10) and ``LATENCY PASS`` (every bit 3 registers,
limit 5). The excerpt is ``runs/array-report-2.txt``; its lists are equal
to those of run ``make-signoff-5``.
