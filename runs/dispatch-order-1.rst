dispatch-order-1: a row's bus full on walks of one shape
========================================================

The sustained runs of ``make throughput`` (run ``sustained-1``, RTL of
commit ``ce457b5``) hold each row to a job in every bus cycle on level-4
pairs of 85 jobs whose inner nodes all survive and whose leaves are all
culled. The RTL missed it: 7,489 of 7,500 jobs with three rows, 998 of
1,000 on row 2 alone, 9,897 of 10,000 with four rows and 988 of 1,000 on
each row alone.

Cause
-----

One level of a walk takes 22 cycles from pop to pop, eleven job periods,
so a row needs eleven ready jobs to fill its bus. The dispatcher served its
slots round-robin, which moved walks of one shape in step. A scratch trace
of row 2 alone showed the ten walks sending their end records within 48
cycles of each other. The new pairs then reached their slots one after
another, and each new walk had one job, its root, for the whole of its
first loop, ten jobs at most for eleven bus cycles. A second loss came from
stack refills. With three rows, rows 0 and 2 read stack macro 0 in the same
cycle, one read waits a cycle, and a pick made for the waiting slot found
no top entry and left its bus cycle empty.

Fix
---

Commit ``0f12fb0`` changes the order of service in each row dispatcher.

* A new walk's root job is taken first, so each new walk starts its first
  loop at once, while the older walks fill the bus. A root never wins two
  decisions in a row while other work is ready.
* Otherwise the oldest walk of the row is served. An age matrix, set by
  ``slot_start``, keeps the start order. Walks of one shape then end one
  after another instead of together.
* A slot can be chosen only while its top entry is valid, is being refilled
  in this cycle (``tos_back``, a new output of the stack) or is pushed now.
  The assertion ``pick_finds_job`` checks that every pick pops a job.

The job latency (17), the loop (22 cycles), the result banks (13 records a
row) and the slot counts are unchanged. The specification's "Job timing"
and "Result queue" give those figures.

Before and after
----------------

Jobs in the window, ``make throughput``. Run ``sustained-2`` is the RTL of
commit ``0f12fb0``, and run ``throughput-5`` is the same RTL with the
``leafheavy`` case at 320 pairs.

=========================  ====  ======  ================  ================
run                        ROWS  window  ``sustained-1``   ``throughput-5``
=========================  ====  ======  ================  ================
``sustained_0111``         3     5000    7489              7500
``sustained_leaves_0111``  3     5000    7489              7500
``sustained_0100``         3     2000    998               1000
``sustained_1111``         4     5000    9897              10000
``sustained_0001`` (4)     4     2000    988               1000
``workload``               3     5000    7500              7500
``leafheavy``              3     2500    3606 (480)        3750 (500)
=========================  ====  ======  ================  ================

Every other single-row run gives 1000 after the fix. In a scratch trace of
the sign-off bench's ``sustained`` run, the longest time a slot held a walk
was 1,890 cycles, and the walks of each row ended in the order in which
they started.

Sign-off checks of the function
-------------------------------

``signoff run signoff/holdenite_scu.toml --only design,bench,coverage,mutants``,
first on the bench of commit ``b3d213f`` (run ``fn1``) and then with the
tests added for its survivors (run ``fn2``, commit ``61db2d2``, and run
``fn3``, commit ``65316f9``)::

    fn1   PASS  design 14 of 14, bench 15 of 15, coverage 3 of 3, mutants 2 of 2
    fn2   PASS  design 14 of 14, bench 15 of 15, coverage 3 of 3, mutants 2 of 2
    fn3   PASS  design 14 of 14, bench 15 of 15, coverage 3 of 3, mutants 2 of 2

==========================  ==========  ==========  ==========
item                        ``fn1``     ``fn2``     ``fn3``
==========================  ==========  ==========  ==========
lines covered               1164/1164   1164/1164   1164/1164
branches covered            398/398     398/398     398/398
mutants, all modules        26 of 30    27 of 30    27 of 30
mutants, control logic      16 of 20    16 of 20    17 of 20
==========================  ==========  ==========  ==========

Survivor 8 of run ``fn1`` inverts bit 11 of ``qtmin`` of context 9 in tile
(0, 2). No pair of the bench that took slot 27 depended on that bit, and 32
pairs across the t interval's lower bound, one in every slot, at the end of
the ``edge`` case catch it in run ``fn2``. Survivor 108 drops one term of
row 2's age order, so context 0 ignores that context 2's walk is older. The
end-order check on ``sustained_0100`` does not meet that pair of walks in
the right state, and the mutant survives run ``fn2``. The ``walk_age`` phase
of the ``sustained`` run builds that meeting and catches it in run ``fn3``.
Survivors 3, 7, 10, 94, 102 and 103 are those that the verification plan
traces.

Not done in this run
--------------------

The gate-level runs, the four-state reset run and the layout were not part
of this record.
