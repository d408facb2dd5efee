Holdenite-SCU verification
==========================

The block is checked by two self-checking testbenches written from the
specification and the interface document. ``scu_tb`` drives the top,
``holdenite_scu``, through its three links and compares every result record
with the bit-exact reference model. ``scu_tile_tb`` drives one ``scu_tile``
as each of the four columns of a row would see it, and is the bench for the
tile's own gate-level runs and mutants. Neither bench looks inside the
design, and every check that they make is made at the ports. ``scu_tb``
counts the sustained rate exactly from the ``job_count`` port, and a
simulation of our own beside it counts the same jobs at the first tile of
each row as a cross-check (see Figures).

The vectors come from the reference model. ``model/gen_cases.py`` writes
each case into ``tests/cases/<case>/`` and the benches read them with
``$readmemh`` from the project root. A top case holds the fill beats, the
request beats in link order, the expected records grouped by pair, the
leaves of the exact model and the job count of each pair. A case with late
fills also holds those beats, the request beat and the delay at which each
is offered, and the records that a pair gives if its last beat is taken
after a late fill that rewrites its table. A tile case holds the contexts,
the job beats and the verdict mask of every job.

Top-level bench
---------------

The bench sends the case's fill beats first and then its request beats. A
sender never lowers ``valid`` or changes the data of a beat that has not
moved. Between beats the data inputs carry random values, and
``hit_return_in`` and ``scan_in`` change at random in every cycle.

Results are checked free of order within each tag. The bench keeps, per
pair, the records that the model expects. Every arriving record must match
an expected record of its tag that has not arrived yet, and an end record
must find all leaves records of its pair already delivered. After the last
pair, every pair that was taken whole must have ended, and the result link
must be idle. A record with an unknown tag, a repeated record, a record of a
pair that was cut by a reset, and a record after its pair's end all fail.

The bench also follows the interface's framing rule itself, so that it knows
which pairs the block has taken whole and which tables they read. The
following port rules are checked in every cycle of every run:

==========================================  ===================================================
rule                                        check
==========================================  ===================================================
result beat held while stalled              ``res_data`` and ``res_valid`` unchanged while
                                            ``res_valid && !res_ready``
record placement                            record 0 always holds a record
pass-through bus                            ``hit_return_out`` equals ``hit_return_in`` of
                                            ``ROWS`` cycles before, bit for bit, also across
                                            resets
ports in reset                              ``req_ready``, ``fill_ready`` and ``res_valid`` low
                                            from the sixth edge after ``rst_n`` falls until it
                                            rises
fill at full rate                           ``fill_ready`` high in the cycle after a fill beat
                                            whose address lies in no table of a pair that is
                                            taken and has not ended
requests held behind a waiting fill         ``req_ready`` low while a fill beat waits for a pair
                                            (see below)
job counter in reset                        ``job_count`` 0 from the sixth edge after ``rst_n``
                                            falls until it rises
jobs of ended walks                         ``job_count`` equal to the jobs of the pairs ended
                                            since the reset, modulo 2^16, at every edge with no
                                            pair open (see below)
==========================================  ===================================================

The bench counts a pair as busy from the edge that takes its beat 2 until
its end record arrives, on every row of its unreduced row mask. This is a
superset of the pairs that the specification counts, so the full-rate check
never fails a fill that may wait. The converse check cannot be exact from
outside, because the block may release a fill as soon as the end record is
queued. So when ``req_ready`` is high while a fill beat waits, the bench
notes the pairs that the beat names. It fails only if the end record of one
of them arrives more than 48 cycles later with ``res_ready`` high all the
time, which the result queue would have delivered long before.

The job counter is held against the model's job count of each pair. Every
job of a walk enters the array exactly once (Holdenite-SCU interface, Job counter),
so the bench adds a pair's jobs when its end record arrives and starts again
from 0 when a reset ends. Pairs cut by a reset, rejected pairs, which have
no jobs, and dropped beats add nothing. At every edge at which no pair that
the bench saw taken whole since the reset is still open, ``job_count`` must
equal that sum modulo 2^16. The last job of a pair enters column 0 at least
14 cycles before its end record can be queued (specification, Job timing),
so the value read at that edge already holds it. A mismatch is reported
once per reset, and so is a nonzero ``job_count`` in reset. A run fails if
it never compares a nonzero sum. An ``rst_n`` pulse with ``scan_mode`` high
resets nothing, so the sum is kept across it.

Runs
~~~~

All runs use a 1.0 ns clock and a first reset of 20 cycles.

=================  ====================  ====================================================  =====================
run                case                  what it checks                                        covers
=================  ====================  ====================================================  =====================
``workload``       workload              240 level-4 pairs, requests offered in every cycle,   exit criterion 2,
                                         ``res_ready`` high; prints the false rejects, the     review 11
                                         survival rate and the throughput counted from
                                         ``job_count``, and fails when it is below 500 tests
                                         per tile per 1000 cycles
``all_survive``    all_survive,          every child survives on all rows, so every job of     review 1 and 4
                   stack_wait,           a slot pushes a stack entry and leaf jobs fill the
                   stack_meet            result link; then reads of stack macro 0 right
                                         behind a write that waits in its queue, alone and
                                         in a cycle in which row 0 reads the macro too
                                         (below)
``rows``           rows                  four level-4 tables, one per row, each pair named to  review 2
                                         its own row
``fill_busy``      fill_busy,            late fills offered at the edge after the fourth       review 2 and 3
                   fill_window,          row-0 pair is taken, into that pair's table and
                   fill_records          into an idle region of row 2; the busy pairs must
                                         give the old words' results, and some fill beat
                                         must wait; then fills that meet a pair still in
                                         the front end, also in each of the shear unit's
                                         five pair records (below)
``config``         config                ``row_enable`` changed between pairs, including       configuration
                                         masks reduced to zero
``invalid``        invalid               every invalid-pair condition once, framing errors,    invalid pairs,
                                         ignored kinds, a table ending at word 255             framing
``edge``           edge                  numeric edge cases of the shear and the t interval    review 5
                                         on four tables of extreme heights, a ``tmax`` whose
                                         ceiling is one past the largest code, point
                                         triangles at a culling threshold in a burst that
                                         fills every slot of rows 0 and 2, exponents set by
                                         a negative power of two, shear products whose
                                         final adder carries from bit 10 to bit 62, and a
                                         burst of triangles along the ray across ``tmin``
                                         that takes every slot (below)
``leafheavy``      leafheavy             320 level-3 pairs whose level-2 nodes all survive,    result queue,
                                         requests offered in every cycle; prints the           review 1
                                         throughput under leaf traffic, counted from
                                         ``job_count`` and recorded with no limit
``sustained``      sustained_0111,       rows 0 to 2 together, then row 2 alone, each at a     exit criterion 2,
                   sustained_0100,       job in every bus cycle of its counting window, and    order of service
                   walk_age              row 2's end records in link order, then an older
                                         walk in context 2 of row 2 beside a younger one in
                                         context 0 (see Sustained runs at full rate)
``reset``          reset                 resets from a random start, idle, in traffic, after   reset, review 8
                                         each beat of a pair, with the sink stalled; 16
                                         cycles and longer
``res_stall``      rows                  ``res_ready`` low for 100 to 600 cycles at a time,    result link
                                         then toggled at random
``random_stall``   leafheavy             random gaps on the request and fill links, random     link protocol
                                         ``res_ready``
=================  ====================  ====================================================  =====================

The sign-off command allows a bench twelve runs. The ``smoke`` test (eight
small pairs on all rows) stays in the bench for bring-up and is its default
test, but it left the list to make room for ``sustained``. In Verilator's
line coverage of our own (run ``bench-list-1``), the other eleven runs
reach every RTL point that ``smoke`` reaches. Every run also checks
``job_count`` in reset, the check by which ``smoke`` caught mutant 21 of
run ``hb_cov``.

The reset run applies seven resets. The first follows 24 cycles of random
inputs with ``rst_n`` high and lasts exactly 16 cycles. The others are idle,
in traffic with results stalled at random and table rewrites waiting behind
busy pairs, after beat 0, 1 and 2 of a pair (16, 17 and 40 cycles), and
while the sink has stalled the result queue full. In the first cycle after
every reset ``req_valid`` and ``fill_valid`` are both high, the fill beat
rewriting a table word with its own value. After a cut the sender goes on
with the rest of the cut pair's beats, which the block must drop, and the
pairs after it must complete exactly. Pairs in the block when a reset ends
are marked lost, and any record of theirs fails the run. The SRAMs keep
their tables across every reset, and the run never fills them again. At the
end of the run ``rst_n`` is pulsed low for 20 cycles with ``scan_mode`` high,
which must reset nothing, so every pair in the block must still complete.

Fills in the front-end window
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ``fill_busy`` run goes on with the ``fill_window`` case once its first
case has drained. The interface counts a pair as busy for fills from the
edge that takes its beat 2, while it still waits in the request queue and
the shear unit and has no slot. The case has twenty events. Each is a
level-2 pair P on a table of its own, a second pair Q on the same table, a
pair X on another row, and ignored beats that keep the next event behind
this one. One fill beat F is offered a set number of cycles after P's beat
1 or beat 2 is first offered on the link: with beat 1, with beat 2, and 1 to
40 cycles later, which covers the cycles in which P moves from the front end
into a slot (about 15 cycles after its beat 2). In sixteen events F rewrites
a root word of P's table with heights that change P's records, and in four
it writes the free word just below or just above the table, which must go
at full rate.

The bench does not assume which edge comes first. When F is taken, every
pair on its table whose beat 2 has not yet been taken is switched to the
records that the model gives with the new word, and the others keep the
old ones, as the interface's Fill link section states. So P gives the old
records when F is taken at or after the edge of its beat 2, and F must then
wait for P. While F waits ``req_ready`` is low, so a Q that was not yet taken
is taken after F and gives the new records. The run prints the offset of every F from P's beat 2 and fails
unless at least one F came before beat 2 and four came within 14 cycles
after it. On the current RTL every F is taken exactly at its planned
offset.

The check was seen to fail on two faulty copies of the fill unit, outside
the repository: with the compare against pairs in the front end removed,
and with a slot's table compare left out in the cycle in which the slot
starts. Both pass the ``fill_busy`` case alone.

The run ends with the ``fill_records`` case. The shear unit holds a pair in
one of five pair records from the start of its select stage, and two cycles
later the receiver's queue entry stops showing it, so a fill compared after
that finds P in its record alone. The case has fifteen events, each a pair P
on a table of its own, a pair X on another row and one ignored beat for
each cycle of delay. It has no Q, because a Q still in the front end would
hold F by itself. F rewrites a root word of P's table 4, 8 or 11 cycles
after P's beat 2 is offered. With two pairs an event, P takes each of the
five records once in every five events. The run fails unless every F is
taken 3 to 13 cycles after P's beat 2, the span in which the specification's
"Timing of a pair" puts P in its record alone. A copy of the fill unit whose
compare against the second pair record never matches in the cycle in which
a beat enters the fill register fails it, because the F of three events is
written at once and P gives unexpected records.

Stack macro 0 read behind a queued write
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With three rows, rows 0 and 2 share stack macro 0 and a bus phase. When both
write it in one cycle, the row-2 write waits a cycle in the macro's queue,
and a read of that word in the next cycle must wait too. The
``all_survive`` run goes on with the ``stack_wait`` case to reach this. Row 0
walks eight full level-4 trees and writes the macro in many push cycles.
Row 2 walks 24 level-3 pairs one at a time, each in context 0, whose slot
lies on macro 0. Its level-1 node 0 keeps several children, nodes 1 and 3
keep one child and node 2 none. The push of node 1 or 3 spills node 0's
entry into the macro, and the next pop reads it straight back, with no
later push that would drop a wrong read. On the current RTL a read waits
behind the queued write six times in this run. A copy of the stack that
ignores the queued write on a read fails the run with unexpected records.

The run ends with the ``stack_meet`` case, in which row 0 reads the macro in
the cycle in which row 2's read waits. Rows 0 and 2 each walk one level-3
pair at a time in context 0, whose slots both lie on macro 0. The row-2
pairs are like those of ``stack_wait``, and the row-0 pairs differ only in
that node 3 keeps no child, so no later push of the slot covers a lost
read. Each of the 18 events sends the row-2 pair, 0 to 5 ignored beats and
the row-0 pair. With one ignored beat both walks run in step, so both rows
spill node 0's entry in one cycle, the row-2 write is queued, and in the
next cycle row 0 reads its entry back while the row-2 read waits. This
happens three times in the run on the current RTL. A copy of the stack that
sends every row-0 read of macro 0 through the read register fails the run.
It fails the stack's assertion that at most one read waits, and with
assertions off the row-0 slot never gets its entry back and the watchdog
stops the run.

Triangles across tmin in every slot
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A fault in one context of one tile shows only in the pairs that take that
slot, and only where the faulty value meets a decision. The ``edge`` case
therefore ends with a burst of 32 level-3 pairs, 11, 11 and 10 of them
named to rows 0, 1 and 2, as many as each row has slots. The ray starts at
the origin and runs along z, and the three vertices lie on the ray near
z = 1.0, where the code unit is 2^-20. The directions are zero, so no child
fails an x or y test and the heights hardly move a corner. The z codes of V1
and V2 differ from that of V0 by 2048 to 8192 code steps of either sign, and
``qtmin`` lies in the middle half of the triangle's z range. Some children
then lie wholly below ``tmin`` and are culled while their neighbours
survive. The generator keeps a pair only when ``qtmin`` with bit 11 (2048
code steps) inverted in the tile of any one column changes its leaves
records. It finds this with a walk in which that column alone reads the
changed value.

The burst follows the carry-run pairs directly, and the pairs before it
still hold a few slots when it starts. In a trace of the ``edge`` run on the
current RTL, taken with a monitor of each row's operand bus kept outside the
repository, each of the 32 slots still took exactly one pair of the burst
(slot 27 took tag 07ea). The case now has 259 pairs and 2937 jobs, and the
run's last end record comes at cycle 3928 instead of 3604.

Figures
~~~~~~~

The sustained rate is counted from ``job_count``, which counts the job
beats that enter column 0 of any row (Holdenite-SCU interface, Job counter). A job
is one test in each of the row's four tiles, so a row's jobs per 1000 cycles
are its tests per tile per 1000 cycles, and a row can take at most one job
every two cycles. Over a window of ``W`` cycles the figure is

    N = floor(1000 * delta / (ROWS * W))

where ``delta`` is the growth of ``job_count`` over the window, modulo
2^16. It cannot exceed 500, and a window in which every row takes a job in
every one of its bus cycles gives exactly 500.

The window is fixed before the run. It opens 500 cycles after the first
request beat is taken, so that the 32 slots have taken their first pairs and
the start of the first walks is left out. It lasts 5000 cycles in the
``workload`` run and 2500 in the ``leafheavy`` run. Both lengths are even,
so every row has the same number of bus cycles in the window, and both
windows close before the last request beat of the case is taken. A beat in
cycle ``T`` shows in ``job_count`` from the edge that ends ``T``, so the
bench reads the port at the window's first edge and again ``W`` edges later.
The two readings then hold exactly the beats of the window's ``W`` edges.

The bench prints ``FIGURE tile_tests_per_1000_cycles`` in the ``workload``
run and ``FIGURE leafheavy_tile_tests_per_1000_cycles`` in the ``leafheavy``
run. The sign-off command takes them as ``bench_tile_tests_per_1000_cycles``,
the specification's goal, and ``bench_leafheavy_tile_tests_per_1000_cycles``.
Either run fails when ``req_valid`` or ``rst_n`` is low in any cycle of the
window, when ``delta`` is above ``ROWS * W / 2`` (more jobs than the rows
have bus cycles), and when the run ends before the window closes. The
``workload`` run also fails when ``N`` is below 500. The ``leafheavy`` figure
is recorded with no limit, because the specification sets none.

The ``sustained`` run prints ``FIGURE rows3_sustained_0111_jobs``,
``FIGURE rows3_sustained_0111_tile_tests_per_1000_cycles`` and the same two
for ``sustained_0100``. The sign-off command takes them with the prefix
``bench_``, and no goal reads them. Every run prints ``FIGURE
false_rejects`` once per case. The goal reads ``bench_false_rejects`` from
the ``workload`` run, and a nonzero count fails its run in any case.

Run ``bench-list-1`` (the twelve runs of the sign-off list, built by
Verilator as ``make throughput`` builds the bench but without the count at
the array, on the RTL of commit ``0f12fb0``) gave these figures, with the
estimate described below beside them:

=============  ==================  ===============  =====  ======  ========  ====================
run            window              ``job_count``    jobs   figure  estimate  limit
=============  ==================  ===============  =====  ======  ========  ====================
``workload``   cycles 701 to 5700  026c to 1fb8     7500   500     501       at least 500, pass
``leafheavy``  cycles 573 to 3072  026a to 1110     3750   500     501       none, recorded
=============  ==================  ===============  =====  ======  ========  ====================

In both windows a request beat was offered in every cycle. Before that
commit the row dispatcher served its slots in turn, and ``leafheavy`` gave
480 (3606 jobs, estimate 482, run ``hb_bench``). At the full rate the 240
pairs of the case ran out 8 cycles before its window closed, so the case
now has 320 pairs, and its last request beat is taken at cycle 4186, 1114
cycles after the window. The ``workload``
run also prints ``FIGURE window_start_ns`` and ``FIGURE window_end_ns`` at
the edges that open and close its window (700.5 and 5700.5 ns), which can
bound the activity window for power.

The bench still prints the estimate that it gave before the port existed, as
``ESTIMATE tile_tests_per_1000_cycles`` and ``ESTIMATE
leafheavy_tile_tests_per_1000_cycles``, and judges nothing on it. The
estimate takes a window between the 10th end record and the last end record
that arrives before the last request beat is taken, and credits each pair
with its jobs in proportion to the share of its expected records delivered:

    E = round(1000 * 4 * jobs credited in the window / (ROWS * COLS * window cycles))

Because the pairs in flight at either end of its window are credited only in
proportion, it can come out above 500.

Count at the array
~~~~~~~~~~~~~~~~~~

``tb/array_count.sv`` counts the same jobs where the array takes them. It is
compiled beside ``scu_tb`` as a second top level and reads the operand port
of each row's first tile,
``scu_tb.dut.g_row[r].g_tile[0].u_tile.operand_in``, by hierarchical
reference. Over the bench's window it counts the beats on that port that are
valid and of kind 0, row by row, and holds their sum against the growth of
``job_count`` over the same window, printing both and failing on a
mismatch. It applies the bench's rules too (a beat offered in every cycle of
the window, no row above its bus cycles, the run ending after the window,
and 500 in ``workload``).

``make throughput`` builds the bench with the count and runs its cases (see
Throughput run below). It fails unless each run prints its figure line, a
``PASS`` line of the count and ``BENCH PASS``. The bench and the count both
print the figure line, so it appears twice in each log. Run
``throughput-5`` (``make throughput`` on the RTL of commit ``0f12fb0``, with
the 320-pair ``leafheavy`` case) gave these counts, beside those of run
``throughput-3`` on the dispatcher that served its slots in turn:

=============  ==================  ================  =====  =====  =====  ===============  ======
run            window              count             row 0  row 1  row 2  ``job_count``    figure
                                                                          growth
=============  ==================  ================  =====  =====  =====  ===============  ======
``workload``   cycles 701 to 5700  ``throughput-3``  2500   2500   2500   7500             500
``workload``   cycles 701 to 5700  ``throughput-5``  2500   2500   2500   7500             500
``leafheavy``  cycles 573 to 3072  ``throughput-3``  1250   1239   1117   3606             480
``leafheavy``  cycles 573 to 3072  ``throughput-5``  1250   1250   1250   3750             500
=============  ==================  ================  =====  =====  =====  ===============  ======

A row has 2500 bus cycles in the ``workload`` window and 1250 in the
``leafheavy`` window. The rows' sum and the port agree in every run. In run ``throughput-5`` the
last request beats were taken at cycles 6106 and 4186.

Under the earlier order, rows 1 and 2 lost 144 bus cycles of the
``leafheavy`` window, nearly all in cycles in which the row had a free slot
and no slot with work (run ``throughput-diag-1``, a trace taken with a
monitor kept outside the repository). With a new walk's root served first
and then the oldest walk, every row takes a job in every bus cycle of the
window.

Sustained runs at full rate
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ``workload`` run measures one mix of walks. The sustained runs of ``make
throughput`` hold the rows to a job in every bus cycle on walks whose jobs
are known before the run: with every row busy, with each row alone, and on
a block of four rows. The sign-off bench runs two of them in its
``sustained`` run, ``sustained_0111`` and then ``sustained_0100``, each with
its own window, after a reset between the two cases. After a third reset
the run ends with the short ``walk_age`` case, which has no window (see An
older walk in a higher context).

Every pair of these cases is the same level-4 ray and triangle apart from
its tag. The ray starts at the origin and runs along z (kx 0, ky 1, kz 2,
S = (0, 0, 1.0)) with ``tmin`` and ``tmax`` infinite. The three vertices lie
on the ray at z = 1.0, 1.25 and 1.5, and every direction is (1.0, 0, 0) in
FP16. Words 0 to 41 of every row's table hold ``0x003FF800_003FF800``, so
the children of inner nodes span heights 0 to 2047, keep a corner on the ray
and survive. Words 42 to 169 hold ``0x003FFFFF_003FFFFF``, height 2047
alone, which moves every leaf off the ray, so it is culled. Each pair is
then 85 jobs and one end record. In ``sustained_leaves_0111`` the leaves
span 0 to 2047 as well, and each pair also sends 64 leaves records. The fill
beats name all four rows, so the single-row cases serve both row counts.

A request beat is offered in every cycle and ``res_ready`` stays high. The
window opens 1000 cycles after the first request beat is taken and lasts
5000 cycles with all rows, 2000 with one row. The test name ends in the mask
of the rows that count, and with ``R`` such rows the figure is

    N = floor(1000 * delta / (R * W))

A run passes only if ``delta`` is exactly ``R * W / 2``, that is, each of
its rows takes a job in every bus cycle of the window, and only if the bench
passes with every record right. The count at the array also checks each
counted row on its own and that the other rows take no job. Each run prints
``FIGURE rowsK_<test>_jobs`` and ``FIGURE
rowsK_<test>_tile_tests_per_1000_cycles``, where ``K`` is the build's
``ROWS``. The four-row runs use a copy of the package with ``ROWS`` set to 4.
The bench takes every width, ``SCAN_W`` among them, from the package, so it
needs no other change for them.

Run ``sustained-1`` (``make throughput`` on the RTL of commit ``ce457b5``,
whose dispatcher served its slots in turn) and run ``throughput-5`` (on the
RTL of commit ``0f12fb0``) gave these jobs in the window:

=========================  ====  ======  =====  ========================  ================  ======
run                        ROWS  window  pairs  ``sustained-1``           ``throughput-5``  figure
=========================  ====  ======  =====  ========================  ================  ======
``sustained_0111``         3     5000    200    7489 (2500, 2491, 2498)   7500              500
``sustained_leaves_0111``  3     5000    200    7489 (2500, 2491, 2498)   7500              500
``sustained_0001``         3     2000    48     1000                      1000              500
``sustained_0010``         3     2000    48     1000                      1000              500
``sustained_0100``         3     2000    48     998                       1000              500
``sustained_1111``         4     5000    240    9897 (2487, 2470, 2470,   10000             500
                                                2470)
``sustained_0001``         4     2000    48     988                       1000              500
``sustained_0010``         4     2000    48     988                       1000              500
``sustained_0100``         4     2000    48     988                       1000              500
``sustained_1000``         4     2000    48     988                       1000              500
=========================  ====  ======  =====  ========================  ================  ======

The figure is that of run ``throughput-5``. Brackets give each row's count
where a run of several rows fell short. On commit ``ce457b5`` eight runs
failed on their count alone, with the port and the rows' sum in agreement
and every record right. In run ``throughput-5``
every run passes, and in every run the last request beat was taken at
least 2380 cycles after the window closed. The ``sustained`` run of the
sign-off bench gave 7500 and 1000 jobs for its two cases (run
``bench-list-1``).

On one row the pairs of a sustained case are walks of one shape, and such
walks end in the order in which they started (specification, Job timing).
Pairs take the slots of a row in the link order of their beat 2,
so their end records must arrive in that order too. When a sustained
test's name ends in a mask of one row, the bench checks at every end record
that each pair of the same shape taken before it has already ended. The
bench cannot see a walk's shape, so it treats pairs with the same job count
as pairs of one shape, which is exact in every case that it checks. The
first end record that comes early fails the run with both tags and the
cycles in which they were taken, and the run prints ``end order: N end
records checked against link order, M before an earlier pair's``. This
covers ``sustained_0100`` and ``walk_age`` in the sign-off run and the
seven single-row runs of ``make throughput``, whose summary shows the line.
These cases are the only ones with one walk shape on one row, so the bench
picks them by name and the case files carry no flag. In a case of several
rows the bench cannot tell which row took a pair, so it checks no order
there.

On the RTL, ``sustained_0100`` of the sign-off run and each single-row run
of ``make throughput`` checked 48 end records and found none early (runs
``survivor-tests-1`` and ``survivor-tests-2``, see Mutants).

An older walk in a higher context
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the sustained cases the pairs of a row take its contexts in turn, so an
older walk nearly always sits in a lower context than a younger one. When
two walks count as oldest, the dispatcher takes the lower context. A fault
that loses one term of the age compare therefore shows only when the
younger walk sits in the lower context and the two walks compete. The
``walk_age`` case builds this on row 2 alone.

The case fills the sustained table and sends four pairs in this order. Pair
A is the sustained pair with ``tmax`` 0.5, below the triangle, so its root
culls every child and the walk ends after one job. Pairs B, X and Y are the
sustained pair of 85 jobs. B follows A directly, X follows after 10 ignored
beats and Y after 16 more. A takes context 0 and B context 1 (slots 2 and
5). X takes context 2 (slot 8) while A is still walking. A then ends, and Y
takes the free context 0 (slot 2) 19 cycles after X started. Once B has
ended, X and Y compete for every bus cycle, and the oldest-first order must
serve X, so X ends first. The end-order check holds B, X and Y to link
order. A has a shape of its own, so it is held to no other pair.

The case was timed in run ``age-test-1``. A scratch build of the bench on
the RTL of commit ``0f12fb0`` had a monitor beside it that printed row 2's
slot starts and picks, and the same build was made with the mutant copy
below. Both ran 441 scratch cases with both gaps from 0 to 40 beats in
steps of 2. X took context 2 with a first gap of up to 20 beats. In the 183
cases in which X held context 2 and Y context 0 (Y starting 4 to 44 cycles
after X), the RTL ended X 138 to 196 cycles before Y, and the copy ended Y
130 to 186 cycles before X. In the other 258 cases the copy gave the same
end records as the RTL. With a second gap of 16 the region holds every
first gap from 4 to 20, and with a first gap of 10 every second gap from 8
to 40, so the chosen gaps of 10 and 16 lie well inside it.
The cycles of the chosen case (monitor and bench) were:

=====  ====  =======  ==========  ==============  ===============
pair   tag   context  walk start  end record,     end record,
                                  RTL             mutant copy
=====  ====  =======  ==========  ==============  ===============
A      1400  0        219         246             246
B      1401  1        223         466             466
X      1402  2        236         630             786
Y      1403  0        255         804             656
=====  ====  =======  ==========  ==============  ===============

Run ``age-test-2`` built the bench twice with Verilator, with the flags of
``make throughput`` and without the count at the array, once on the RTL and
once with a copy of the row dispatcher outside the repository swapped in by
file name, as ``THROUGHPUT_REPLACE`` does. In the copy the compare reads
``candidate[j] && older[j][i] && !(ROW == 2 && i == 0 && j == 2)``, so only
the term by which context 2 is older than context 0 in row 2 is lost, as in
survivor 108 of run ``fn2`` (see Mutants). With the copy, ``+test=walk_age``
and ``+test=sustained`` fail with ``end record of tag 1403 (taken at cycle
20465) came before that of tag 1402 (taken at cycle 20446)`` in the
``sustained`` run, while ``sustained_0100`` in the same run still checks 48
end records and finds none early. The other eleven runs of the sign-off list
pass with the copy. On the RTL all twelve pass, and ``walk_age`` checks 4
end records and finds none early. The case adds about 850 cycles to the
``sustained`` run, which took 0.6 s of the twelve runs' 2.2 s.

``make throughput`` with ``SIM_THREADS=3`` (run ``age-test-3``, 112 s)
passes every run with the figures of run ``throughput-5``, with
``workload`` at 500. Its runs leave out ``walk_age``, which has no window,
but ``+test=walk_age`` on its four-row build passes too. The generator
rewrote every other case unchanged. The gate-level runs and the mutant
check of the sign-off command were not run for this case.

Checks seen failing
~~~~~~~~~~~~~~~~~~~

Each of the new checks was seen to fail on a bad input. The faulty job
counters are copies of the design file made outside the repository and built
in its place with the bench, one Verilator build each, and all twelve runs
of the sign-off bench were run on each. The bench copy with request gaps
differs only in that its ``workload`` run offers requests with a gap in 2%
of the cycles. None of these copies is kept.

==================================  ====================================  ===============================================
bad input                           runs that fail                        first failing line
==================================  ====================================  ===============================================
counter without its reset           ``reset``, ``all_survive``,           ``in reset: job_count 0047, not 0`` and, 20
                                    ``fill_busy``                         cycles later, ``job_count 0047, but the pairs
                                                                          ended since the reset have 0 jobs`` (``reset``)
bit 0 of ``job_count`` stuck at 0   ``rows``, ``fill_busy``, ``config``,  ``job_count 0110, but the pairs ended since the
                                    ``invalid``, ``reset``,               reset have 273 jobs (0111 modulo 2^16)``
                                    ``res_stall``                         (``rows``)
at most one job counted a cycle     every run but ``smoke`` and           ``job_count 1a57, but the pairs ended since the
                                    ``reset``                             reset have 10060 jobs`` and ``333 tests per tile
                                                                          per 1000 cycles, below 500`` (``workload``)
context beats counted as jobs       all twelve                            ``7846 jobs in the window, more than the 7500
                                                                          bus cycles of its rows`` (``workload``)
requests with gaps in the window    ``workload``                          ``the request link offered no beat in 10 cycles
                                                                          of the window``
``+test=workload +case=leafheavy``  that run                              ``the run ended 3206 cycles into the counting
                                                                          window of 5000``
dispatcher without the root's       ``workload`` and ``sustained_0111``   ``499 tests per tile per 1000 cycles, below 500``
priority                            of ``make throughput-fail``           (``workload``) and ``7497 jobs in the window, 3
                                                                          bus cycles of rows 0111 without a job``
at most one job counted a cycle     ``workload`` and ``leafheavy`` of     ``job_count grew by 5000 in the window, but the
                                    ``make throughput``                   rows took 7500 jobs``
oldest-walk compare never true      ``sustained``, and the seven          ``end record of tag 100a (taken at cycle 11995)
                                    single-row runs of                    came before that of tag 1001 (taken at cycle
                                    ``make throughput``                   11963)`` (``sustained``)
row 2 loses context 2's age over 0  ``sustained`` (its ``walk_age``       ``end record of tag 1403 (taken at cycle 20465)
                                    case)                                 came before that of tag 1402 (taken at cycle
                                                                          20446)``
==================================  ====================================  ===============================================

The counter without its reset passes every run without a reset after
traffic, because Verilator starts every register at 0. The runs that apply a
reset after pairs have walked (``reset``, and ``all_survive`` and
``fill_busy`` between their cases) catch it. With bit 0 stuck, the sums of
``workload`` (10060), ``leafheavy`` (5040), ``edge`` (2456) and ``smoke`` (32)
are even, and so are both window readings, so those runs pass. The last
row of the table is the counter that counts at most one job a cycle under
``make throughput``, where the count at the array fails it as well as the
bench.

``make throughput-fail`` makes a copy of the row dispatcher under
``build/sim/throughput_fail/`` in which ``candidate`` is ``eligible`` alone,
so a new walk's root gets no priority and waits its turn by age like any
other job. It stops unless the edit matched the line exactly once, runs the
``workload`` and ``sustained_0111`` tests on the three-row build with the
copy, and passes only if the count fails the rate in both. In run
``throughput-fail-4`` (on the RTL of commit ``0f12fb0``, 45 s with
``SIM_THREADS=4``) the count and the bench agreed, every record was right,
and the rate check was the only one to fail:

====================  =====  =====  =====  ===========  ======  =================================
run                   row 0  row 1  row 2  jobs         figure  result
====================  =====  =====  =====  ===========  ======  =================================
``workload``          2500   2499   2500   7499         499     count fails, bench fails (below
                                                                500)
``sustained_0111``    2500   2500   2497   7497 / 7500  499     count fails, bench fails (3 bus
                                                                cycles without a job)
====================  =====  =====  =====  ===========  ======  =================================

The same copy, run on the other tests of ``make throughput`` outside the
target, gave 499 in ``leafheavy`` (row 2 at 1249, recorded with no limit),
failed ``sustained_leaves_0111`` (7497) and ``sustained_1111`` with four
rows (9994 of 10000), and passed every single-row run. In the sign-off
bench the fault fails ``workload``, and ``+test=sustained`` on the same
build failed its first case with 7497 jobs while ``sustained_0100`` gave
1000. That case failed the order of service
of commit ``ce457b5`` (998 jobs). Two other faults of the order, also
copies of the dispatcher outside the repository, passed every three-row
test: roots taking every pick with ``root_last`` ignored, and the lowest
slot in place of the oldest. The earlier ``throughput-fail`` cleared bit 2
of the row-2 round-robin pointer, which cost row 2 five jobs in the
``workload`` window (run ``throughput-fail-3``). That compare no longer
exists.

For this change we ran the sign-off command's design and bench checks (run
``hb_bench``), its coverage and mutant checks (run ``hb_cov``), ``make
throughput`` (run ``throughput-3``) and ``make throughput-fail`` (run
``throughput-fail-3``). The twelve bench runs took 2.6 s together in run
``hb_bench``, well within the command's 40 s. The gate-level runs, which need
netlists synthesized with the counter, and the four-state reset run were not
run again.

``FIGURE false_rejects`` counts the leaves of the exact model (per tag,
parent path and child bit) that are missing from the leaves records
received, over every pair that ended. Every run prints it, and a nonzero
count fails the run. It was 0 in every run of ``hb_bench``. The survival
rate is printed from the case's counts (0.574 in ``workload``, 0.680 in
``leafheavy``).

Tile bench
----------

The tile bench writes the case's contexts and then sends jobs one every two
cycles, with context beats in the cycles between. The child field is set to
``c - 1`` so that the tile tests child ``c``. ``verdict_in`` is driven as the
east neighbour would: the record of a job, with valid and random survivor
bits of the columns east of ``c``, arrives at the edge at which the tile's
own bit is due, ``TILE_LATENCY + 2 (COLS - 1 - c)`` edges after the tile
registers the job. In every cycle the bench checks ``verdict_out`` against
the registered ``verdict_in`` with the expected bit of ``verdict.hex`` at
``mask[c]``, ``operand_out`` against the registered beat with the child field
counted up on job beats only, and ``hit_out`` against ``hit_in`` of the
cycle before.

================  ==============  =====================================================
run               case            what it checks
================  ==============  =====================================================
``columns``       tile_random     every job at each of the four columns
``edge``          tile_edge       the same over codes at the 24-bit extremes, heights 0
                                  and 2047 and open t flags
``random``        tile_random     random columns per stretch, gaps, contexts moved and
                                  half-written between jobs of other slots, stray
                                  ``verdict_in`` values between records, six resets in
                                  traffic (two seeds)
``reset``         tile_random     resets of 1, 2, 3 and 16 to 24 cycles in traffic at
                                  each column; no bit of a job cut by the reset may
                                  appear, and jobs after it use the contexts written
                                  before it; a pulse on ``rst_n`` with ``scan_mode``
                                  high must reset nothing
``threshold``     tile_threshold  400 jobs, each with its own context written into a
                                  random free slot just before the job, halves in
                                  either order; the column stays fixed for a quarter
                                  of the run, as a tile's column never changes in a row
================  ==============  =====================================================

A verdict bit shows an arithmetic fault only when the fault moves a corner
across a decision, and random geometry seldom puts a corner near one. The
``tile_threshold`` case therefore builds each context from wide random codes
(every magnitude from 2^6 to 2^23, so every bit of the corner and product
adders toggles) and then moves one code, ``A.x``, ``A.y``, ``qtmin`` or
``qtmax``, until one of the ten conditions of the tested child sits at its
threshold. Half of the jobs hold the condition by less than one code step
(16 sixteenths), alone among the ten, and half miss it by less than one
step. Every condition, both outcomes and every column get five jobs each.

In the top's ``edge`` case the same idea uses point triangles: all three
vertices and all three directions coincide, so the six corners of every
prism differ only by the ``-(16 + a + b)`` term. Their level-3 tables lie at
words 170 and 214 of every row (the second ends at word 255) and have
``hmin = hmax``. The children of inner nodes sit one height step on the
surviving side and most leaves sit at the threshold height, so each walk
runs to the leaves and then tests all of them within a code step of one x,
y or t threshold, on both sides of it. ``tmin`` and ``tmax`` of the t pairs
range from 1 to 2^21 code steps with either sign, which exercises every
shift of the t conversion, and every pair has a finite ``tmin`` within a
few thousand code steps of its corners. The first 22 pairs go to row 0 and
the next 22 to row 2, so that the burst takes every slot, and so every
context, of both rows while both rows walk deep on stack macro 0.
The eight exponent pairs make ``E2.x`` or ``E2.y``
exactly a negative power of two and the only value that sets the exponent,
with ``tmin`` placed where an exponent one lower changes the records.
Twelve pairs near the end probe the last tile of row 2, whose corner 1 of
child 3 meets a decision only in a few nodes of a walk. The ``tmax`` pair
follows them, so that it moves the timing of no earlier pair, and only the
exponent-order and carry-run pairs and the burst across ``tmin`` come after
it. In each of the four
carry-run pairs the z difference of one vector times ``Sx`` or ``Sy`` is
exactly 2^63 - r with r below 2^10, so the final adder of that position
product carries from bit 10 to bit 62 (see Mutants).

The tile has no stated minimum reset length, and a synchronous reset of one
cycle must clear its pipeline. The short resets matter because a reset of 16
cycles lets the verdict delay line drain while the verdict register is still
held in reset, which hides a delay line that is not cleared.

The tile registers ``rst_n`` once, so its reset acts from the second edge at
which ``rst_n`` is low. At that edge the bench accepts either the normal
record or zero, and from the next edge on it requires ``verdict_out`` zero
and ``operand_out`` not valid. The first job after a reset is sent in the
first cycle in which the tile can register it.

The assertions in the RTL are disabled by the internal reset, which comes
from the reset synchronizer and is itself unknown until the synchronizer has
been clocked. A simulation that starts every register at a random value
(``+verilator+rand+reset+1``) can therefore fire ``reservations_fit`` of the
result queue at the first edge, before the reset is seen. The sign-off
command's bench runs start without random register values and are not
affected.

Coverage
--------

Coverage is measured by the sign-off command over all runs of a bench
together, on the RTL, with each module's instances counted once. The bar is
90% of lines and of branches at each level.

=====  ========================  ============  ==========  ==========
level  bench                     lines         branches    run
=====  ========================  ============  ==========  ==========
top    ``scu_tb``, 12 runs       1153 of 1153  393 of 393  ``hb_cov``
tile   ``scu_tile_tb``, 6 runs   165 of 165    28 of 28    s2-cov_tile
=====  ========================  ============  ==========  ==========

The top's figure is from the RTL with the job counter and the bench with
its checks on ``job_count``. Before the counter the top stood at 1143 of
1143 lines and 391 of 391 branches (run s2_cov_top_merge), on the retimed
RTL. On the RTL before the retiming it was 1066 of 1066 lines and 359 of 359 branches (run s2-cov_top3). Before the ``stack_wait`` and ``edge`` additions the top stood at 1061 of
1066 lines and 357 of 359 branches (run s2-cov_top). The two branches left
were the read of stack macro 0 that waits behind a queued write, and the
ceiling of a positive ``tmax`` that carries into bit 23 of the code, which
the interface sets to the largest code with ``tmax_open``.

Mutants
-------

The sign-off command draws 30 mutants over all modules and 20 more in
control logic, and the benches must catch 26 and 14 of them.

=====  ==================  ==================  ==========
level  all modules         control logic       run
=====  ==================  ==================  ==========
top    26 of 30            17 of 20            ``hb_cov``
top    26 of 30            16 of 20            ``fn1``
top    27 of 30            16 of 20            ``fn2``
top    27 of 30            17 of 20            ``fn3``
tile   30 of 30            19 of 20            s2-mut_tile
=====  ==================  ==================  ==========

Run ``fn1`` drew on the RTL of commit ``0f12fb0``, whose dispatcher serves
a new walk's root first and then the oldest walk. Its survivors are 3, 7, 8
and 10 over all modules and 94, 102, 103 and 108 in control logic.
Survivors 3 and 10 are those of run ``hb_cov``, survivor 7 is the clock-gate
fault that was survivor 8 there, and 94, 102 and 103 are the same stack
faults, so the reasons below still hold for them. Survivors 8 and 108 are
new, and each now has a test.

Run ``fn2`` drew again on the same RTL, with the end-order check and the
burst across ``tmin`` in the bench. It caught survivor 8 in the ``edge`` run
and left 3, 7 and 10 over all modules and 94, 102, 103 and 108 in control
logic. Run ``fn3`` (commit ``65316f9``) added the ``walk_age`` phase of the
``sustained`` run, which caught survivor 108, and left 3, 7, 10, 94, 102
and 103. Its bench, coverage (1164 of 1164 lines, 398 of 398 branches) and
design checks pass as well.

Survivor 108 clears the condition ``candidate[j] && older[j][i]`` in the
oldest-walk choice of row 2's dispatcher. Rows still take a job in every
bus cycle, so no rate check sees it, but walks of one shape no longer end in
the order in which they started. We first read it as clearing the
condition for every pair of contexts, so that every candidate counts as
oldest and the lowest context wins. The end-order check of the single-row
sustained cases catches a copy with that fault (run ``survivor-tests-3``
below), but run ``fn2`` still left the mutant. In the mutated netlist it is
a single term of the unrolled loop, ``candidate[2] && older[2][0]``, so
context 0 of row 2 ignores only that context 2 holds an older walk. In
``sustained_0100`` a younger walk in context 0 seldom meets an older one in
context 2 alone, and the case passes with such a copy. The ``walk_age`` case at
the end of the ``sustained`` run builds exactly that meeting and catches a
copy with this one term lost (run ``age-test-2``, see An older walk in a
higher context). The sign-off command's mutant check was not run again.
Survivor 8 inverts bit
11 of ``qtmin`` in context 9 of tile row 0, column 2, that is, in the tests
of child 2 for slot 27. In a trace of the sign-off runs (the monitor of the
operand bus again), 37 pairs took slot 27, and 30 of them had a finite
``tmin``. All but one had ``qtmin`` 0, at least 350,000 code steps below
their triangles. The point triangle of ``edge`` tag 0787 lies 775 steps
above its ``qtmin``, so the inverted bit would cull it below ``tmin``, but
that pair holds its y test at the threshold, and its one job culls every
child anyway. The bit changed the records of none of them. The burst across
``tmin`` at the end of the ``edge`` case (see Triangles across tmin in every
slot) puts a pair into every slot whose records change when any one column
reads that bit inverted.

Run ``survivor-tests-3`` built the bench with copies of the design files,
outside the repository, in place of the originals. The dispatcher copies
read ``if (1'b0)`` for the oldest-walk compare, in every row or, as the
mutant does, in row 2 alone. The context-store copies invert bit 11 of the
interval that context 9 gives the cull unit, in every tile or, as the
mutant does, in tile row 0, column 2 alone. A last copy takes the tile, the
column and the context from plusargs, so that one build tries the bit in
each of the 128 contexts that the 32 slots use, one at a time.

==========================  ===================================  ==================================================
copy                        runs                                 result
==========================  ===================================  ==================================================
dispatcher, every row       the twelve of the sign-off list      ``sustained`` fails on ``sustained_0100``, 38 of 48
                                                                 end records early, with 7500 and 1000 jobs, and
                                                                 the other eleven pass
dispatcher, row 2           the twelve                           the same
dispatcher, every row       ``make throughput``                  the seven single-row runs fail, 37 to 40 of 48
                                                                 early with three rows and four, and every rate is
                                                                 500
context store, every tile   the twelve, and ``edge`` on the      ``edge`` fails on both cases, and the other eleven
                            case before the burst                pass
context store, tile r0c2    the twelve, and ``edge`` on the      ``edge`` fails on tag 07ea with unexpected records,
                            case before the burst                and the other eleven and the case before the burst
                                                                 pass
context store, each place   ``edge`` on both cases               the case before the burst fails 103 of the 128
                                                                 places, the new case all 128
==========================  ===================================  ==================================================

The stand-in that inverts the bit in every tile is caught by the older
pairs too, through context 9 of rows 1 and 2, so only the copy faulty in
tile row 0, column 2 alone shows what the burst adds. Of the 25 places that
the older case missed, 12 are contexts 8 to 10 of row 0.

For these changes we ran the twelve runs of the sign-off list (run
``survivor-tests-1``, built by Verilator as ``make throughput`` builds the
bench but without the count at the array, on the RTL of commit
``0f12fb0``). All pass in 2.5 s together, with ``workload`` and
``leafheavy`` at 500, the ``sustained`` cases at 7500 and 1000 jobs and no
false reject. ``make throughput`` with ``SIM_THREADS=4`` (run
``survivor-tests-2``, 74 s) passes every run with the figures of run
``throughput-5``, and the model's checks pass. The sign-off command's
checks, among them its mutant check, the gate-level runs and ``make
throughput-fail`` were not run again.

The job counter moved two mutants of the top's draw over all modules. In
run ``hb_cov`` mutant 21 inverts bit 9 of the counter's register, and the
``smoke`` run catches it because ``job_count`` is not 0 in reset. Mutant 29
now lies in the prism unit of row 2, tile 3, and the ``edge`` run catches
it. The survivors are 3, 6, 8 and 10 over all modules and 94, 102 and 103
in control logic. Control mutant 96 is caught by ``all_survive``. Run
``top_mut_s6`` before it caught 26 of 30 and 17 of 20 as well, with
survivor 29 in stack macro 1 and mutant 6 caught.

The top's draw changed with the retimed top RTL. Survivor 11 of run
s2_mut_top_merge cleared bit 6 of V1.y's exponent in the receiver's V1 group
compare, so a pair in which V1.y alone holds the largest position exponent
took V1.x's exponent as the common one and read V1.y as zero. Four such
pairs near the end of the ``edge`` case (tags 07db to 07de, one of them scaled
by 2^70) now catch it.

Survivor 4 of run s2-e3_mut_top held ``propagate_bits[344]`` of the final
adder of the position product of vector 1 at one. Yosys stores the prefix
levels highest first, so this is the level-2 group propagate of bits 9 to 6.
With a zero carry input it acts only through the generate merges of bits 9
and 13 and the groups built on them. A kept bit (23 and up) changes only
when the carry-save rows carry out of bit 5, kill that carry in bits 9 to 6
and propagate from bit 10 up to that bit. The Booth rows do this for some
products that end in a long run of ones. For example, ``Sx`` = 8489929 x
2^-24 and ``E1.z`` = 1086389772736 grid steps give 2^63 - 64, and the mutant
clears every fourth bit from 26 to 62, about half of the product.

The four carry-run pairs near the end of the ``edge`` case (tags 07df to 07e2)
make such products of ``E1.z`` with ``Sx`` and with ``Sy``, of ``E2.z`` with
``Sx`` and of ``A.z`` with ``Sy``, so every final adder of a position product
sees one. The first two catch survivor 4 in run s3_mut_top. A copy of the
shear unit with the bit held at one, outside the repository, failed the
``edge`` run on those two tags with the records that the model gives for the
faulty product. Otherwise run s3_mut_top caught the same mutants as run
s2-e3_mut_top.

At the tile one more mutant was proved equivalent and one set aside by the
command's rules, and both were redrawn. The tile's control survivor keeps
the clock gate of the code registers open in every cycle, so they also load
while no job uses them.

Every survivor of the top's draw over all modules was traced. None of them
changes what the top's ports show under the interface's rules. Survivor 21
of run s3_mut_top was taken for an equivalent mutant of the slot table
compare. It also acts on the compare against the shear unit's second pair
record, and the ``fill_records`` case catches it (run ``top_mut_s6``), as
the ``stack_meet`` case catches control survivor 96.

=======================================  ===========================================================
survivor                                 why no port shows it
=======================================  ===========================================================
3: corner builder of row 2, tile 3,      The term sets the sign of the middle Booth digit of the
``w[2] & w[1]`` of the origin weight     origin weight. It differs only for the weights 14 and 15,
of corner 1 stuck at 0                   whose middle digit is zero: the mutant then adds the
                                         complemented zero term, -4, and the +4 that goes with it in
                                         the next term, so every sum stays the same for every code
                                         (checked over every weight from 0 to 16). It is an
                                         equivalent mutant.
6: row 2 dispatcher, bit 2 of the        The compare is the one of slot 5. Slot 5 then counts as above
round-robin pointer stuck at 0 in one    the pointer after the row serves slot 5, 6 or 7, so the row
compare ``SLOT_W'(j) > pointer``         serves it again while it has work, an order that the interface
                                         leaves free. Slot 5's stack lies in macro 1, which only row 1
                                         shares, in the other bus phase, so its repeated pops never
                                         wait, and the row still takes a job in every bus cycle of the
                                         ``workload`` window (see below).
8: clock gate of half 0 of context 2     The half is written at the falling edge inside the cycle of
in row 2, tile 0, clock inverted         its context beat, half a cycle early, with the same data.
                                         Only a read of that half in the same cycle could see it,
                                         which needs a context beat for a slot whose job is in
                                         flight. The specification forbids that beat, and the top
                                         never sends it.
10: verdict line of row 0, tile 1,       The tile inserts its bit at stage 3, as it should, and also
stage-4 insert condition inverted        at stage 4, so a copy of its record leaves one cycle after
                                         the real one. That cycle lies outside the row's bus phase,
                                         and the verdict collector samples only in the phase, so the
                                         copy is dropped. The collector's assertion on a verdict
                                         without a job sees it, but mutants are simulated without
                                         assertions. The tile bench, which checks ``verdict_out`` in
                                         every cycle, catches this kind of fault at the tile.
29 (run ``top_mut_s6``): stack macro     It matters only while the macro's write queue holds a word.
1, waiting read taken as valid in the    With three rows macro 1 serves row 1 and the row-2 slots of
wait-register update                     odd context index, rows of opposite bus phases, so two
                                         writes never meet in one cycle and the queue stays empty.
=======================================  ===========================================================

Survivor 10 is the only one that shows at a port between hardened blocks,
the ``verdict_out`` port of tile 1 of row 0, and a monitor of every tile's
``verdict_out`` inside the top would catch it. The top bench has no such
monitor. The sign-off command's bench rules keep a bench at the ports of its
top (it may not reach inside ``dut``), and the mutant and gate-level runs
simulate a flattened netlist of the top in which the tile ports are not named
nets, so a monitor of them would not build there. Survivors 3, 8 and 29
change no tile port and no macro pin under the interface's rules, and
survivor 6 changes only an order that the interface leaves free. The probe pairs
near the end of the ``edge`` case remain, because they catch the
neighbouring fault in the same weight (an origin weight of 6 or 7 read as 8
less), but they cannot catch survivor 3.

In the draw before the retiming, survivor 5 of run s2-mut_top2 cleared bit 2 of the row-2 round-robin pointer
in its compare. Row 2 then served some slots again before the ones above
them. The interface leaves that order free, but it costs the workload about
1% of its tests (486 against 491 tests per tile per 1000 cycles over the
whole run). The same fault is mutant 6 of runs ``top_mut_s6`` and
``hb_cov``. Yosys builds one compare per slot, and the mutant clears the bit
in one of them. Run ``top_mut_s6`` caught it only through the bench's rule
on its estimate, which read 499 against 501 on the RTL. That rule is gone,
the count reads 500 on the mutant, and it survives in run ``hb_cov``.
Copies of the dispatcher outside the repository that clear the bit in one
compare of row 2 at a time gave a count of 493 for the compares of slots 4
and 6, which fails the ``workload`` run, and 500 for the other nine, whose
estimates ranged from 498 to 502. The mutant's bit drives only the compare
of slot 5 in the netlist that the mutant run draws from, and a copy faulty
there alone gave the mutant's figures (500 and 498 against 500 and 480 on
the RTL, run ``mut6-1``). Slots 4 and 6 lose cycles because a slot served
twice in a row can miss its stack refill when row 0 reads stack macro 0 in
the same cycle (91 failed pops of slot 4 in the ``workload`` window). A
search for a sustained workload that fails the mutant found none: on 18
further level-4 mixes with all-row masks (survival 0.43 to 0.63) the mutant
gave 500 in every one. Two walks of row 2 alone in slots 5 and 6, or three
in slots 4 to 6, cost the mutant 4 and 5 bus cycles and the RTL none, but
walks in slots 4 and 5, or 8 and 9, cost the RTL 12 and the mutant 5 and 3,
so such a case judges the order of service and not a stated rule, and the
bench has none. The estimate therefore moves by a few
tests with the order of service alone, while the count stays at 500. The
copy of the earlier ``make throughput-fail`` cleared the bit in every
compare of row 2, which cost row 2 five jobs in the window, and the bench
failed it with 499 (run ``throughput-fail-3``).

The four control survivors of run s3_mut_top change timing only.
Survivors 94 and 96 are in stack macro 0: a waiting read that a push has
made useless is not cancelled, and every row-0 read goes through the wait
register, one cycle late. Only row-2 writes can queue, and row 0 reads only
its own words, so the term that the mutant clears is always true for row 0.
Copies of the stack with the matching faults of the earlier draw, outside
the repository, gave the same records and the same figures in the
``workload``, ``all_survive``, ``leafheavy`` and ``rows`` runs. Survivors
102 and 103 let a slot of row 1 take a refill as soon as it asks, which is
right on macro 1, whose reads are never delayed with three rows, so not even
the macro's pins change. Run ``hb_cov`` leaves 94, 102 and 103.

Assumptions and gaps
--------------------

The specification gives no latency from ``rst_n`` falling to the ports
showing reset. The bench allows five edges, enough for the two-flop
synchronizer and the registered distribution.

The following are not covered by these benches:

- the scan chains and scan shift, which the project's own scan simulation
  covers, and ``scan_mode`` forcing reset off
- that ``req_ready`` and ``fill_ready`` do not depend on the ``valid`` inputs
  of the same cycle
- stack-macro port conflicts inside the block (review 4) other than the
  read behind a queued write, which can only be seen through lost subtrees
  in the results of ``all_survive``, ``stack_wait`` and the threshold burst
  in ``edge``. Stack macro 1 takes one row per bus phase with three rows, so
  its write queue and wait register are never used and no run reaches them
- the order in which a row serves its slots, which the interface leaves free,
  apart from the end order of walks of one shape on one row, which the
  single-row sustained cases check
- throughput on other sustained mixes than the bench's ``workload``. One
  level-4 mix with all-row masks (seed 3, survival 0.589) read 499 in the
  fixed window, because row 2 found no slot with a job in 5 decisions
  around cycle 870 as its slots ran out of pairs, and missed one stack
  refill, so the window of 500 cycles after the first request beat is not
  yet a steady state for every mix. Mixes with a random row mask per pair
  read 463 to 480, and their cause was not traced (run ``mut6-1``)
- faults inside a tile that show only at its own ports inside the top, such
  as a second copy of a verdict record outside the row's bus phase, which
  the tile bench covers at the tile
- bits 14 and 15 of ``job_count`` and its wrap at 2^16. The largest value
  compared is 10060 in ``workload``, so either bit stuck at 0 passes, while
  a bit stuck at 1 fails the check in reset. The sum is compared only while
  no pair is open, which in ``workload`` and ``leafheavy`` is the drain at
  the end, and the window covers the count in between
- the four-row build, apart from the sustained runs of ``make throughput``,
  because ``ROWS`` is 3 after trial synthesis and every other run uses the
  package's value
- four-state behaviour after reset, which the project's Icarus run covers

Reset, scan and throughput simulations
--------------------------------------

Three short runs of our own sit beside the benches. The four-state reset run
shows that the reset alone makes every control output known, the scan shift
run shows that every chain of the netlists shifts as the chain list says,
and the throughput run counts the jobs at the array and holds them against
``job_count``. ``make
reset-x``, ``make scan-tile``, ``make scan-block`` and ``make throughput``
run them, and ``make reset-x-fail``, ``make scan-fail`` and ``make
throughput-fail`` show each check failing on a bad input. Logs go to
``build/sim/<run>/``.

Four-state reset run
~~~~~~~~~~~~~~~~~~~~

Icarus Verilog 13 simulates the RTL of the top (``holdenite_scu`` with its
tiles and the SRAM models in ``tb/models``) in ``tb/reset_x_tb.sv``, and of
one tile in ``tb/reset_x_tile_tb.sv``. Every register starts unknown, which
is Icarus' default. ``rst_n`` is low from time zero for exactly 16 cycles of a
1.0 ns clock, the specification's minimum, and the run goes on for 400 idle
cycles after it rises. The valid inputs stay low, ``scan_en`` and
``scan_mode`` stay 0, and every data input and ``res_ready`` take random known
values in every cycle. Outputs are sampled at the falling edge.

==================  ==============================================  =======================================
level               signal                                          rule
==================  ==============================================  =======================================
top                 ``req_ready``, ``fill_ready``, ``res_valid``    0 from the fifth rising edge after
                                                                    ``rst_n`` falls until it rises, and
                                                                    never X or Z after that
top                 ``verdict_out`` and ``operand_out[1:0]``        never X or Z from the seventh edge,
                    (valid, kind) of each of the 12 tiles           when the tile's own reset has acted
tile                ``verdict_out``, ``operand_out[0]`` (valid)     0 from the second edge after ``rst_n``
                                                                    falls until it rises
tile                ``verdict_out``, ``operand_out[1:0]``           never X or Z from the second edge on
==================  ==============================================  =======================================

The pass-through bus, ``res_data``, the rest of ``operand_out`` and
``scan_out`` are not checked, because the specification resets none of them.
Icarus takes the else branch of an ``if`` on an unknown condition, so the run
finds registers that no reset reaches, but not every unknown that a gate
netlist would carry.

Icarus reads the tile's RTL as it is. For the top, ``scripts/sim/icarus_rtl.py``
copies the RTL to ``build/sim/reset_x_top/rtl/`` and rewrites only the lines
that Icarus rejects, each into a form with the same meaning, and lists every
rewrite in ``rtl.log``. A construct with no rewrite rule fails the run. The
run of the RTL at commit 0958ee2 rewrote 46 lines:

====================  ==================================  ==============================  ==================================
construct             Icarus 13 says                      where                           rewrite
====================  ==================================  ==============================  ==================================
unpacked array        sorry: unpacked array               ``scu_shear_unit`` 52 and 53,   declaration blanked, each use
parameter             parameters are not supported        used at 219 to 221 and 243 to   expanded into a ``?:`` chain
                      yet                                 245
whole unpacked array  the type of the variable ...        ``scu_shear_unit``, 27 lines    a ``for`` loop over the elements
in one nonblocking    doesn't match the context type      from 297 to 891
assignment
select inside a       A reference to a net or             ``scu_row_dispatcher`` 127,     the whole element shifted and
loop-indexed packed   variable (\`j') is not allowed      ``scu_stack`` 125 and 190,      cast, or a masked write of the
element               in a constant expression            ``scu_result_queue`` 104, 134   whole element
                                                          to 136, 140, 170 and 171,
                                                          ``scu_shear_unit`` 984
concurrent assertion  sorry: concurrent_assertion_item    18 in five top units            left out by
                      not supported                                                       ``-gsupported-assertions``
====================  ==================================  ==============================  ==================================

An example of the third kind is ``tos_entry[j][ENTRY_W-1 -: 2]``, which the
copy reads as ``(2)'(tos_entry[j] >> (ENTRY_W-2))``. The assertions that are
left out stand in ``scu_result_queue``, ``scu_row_dispatcher``,
``scu_slot_manager``, ``scu_stack`` and ``scu_verdict_collector``.

One rewrite differs for unknowns. The masked write that stands in for
``entries[r][write_pointer[r]] <= write_record[r]`` writes X into every entry
of the bank while ``write_pointer[r]`` is unknown, where the original writes
none. The pointer is reset, so this can only happen before the reset.

Throughput run
~~~~~~~~~~~~~~

Verilator builds ``scu_tb`` with ``tb/array_count.sv`` as a second top
level, the RTL of the top and the SRAM and clock-gate models in
``tb/models``, and runs the ``workload``, ``leafheavy`` and sustained tests
with a 1.0 ns clock. It builds the bench a second time with a copy of the
package in which ``ROWS`` is 4 and runs the four-row sustained tests on it. Icarus 13 cannot elaborate the bench's associative arrays,
so this run does not use it. The count reaches inside ``dut``, which the
sign-off command's bench rules forbid, so it stays out of ``design.json``.
It also relies on the RTL's hierarchy names, which the netlists of the
gate-level and mutant runs do not keep, so it runs on the RTL only.
``THROUGHPUT_REPLACE`` names files that stand in for the design files of the
same name, and the four-row build takes its package copy in place of the
design's. The two builds run side by side with half of ``SIM_THREADS``
each, and Verilator's own make is started with ``MAKEFLAGS`` cleared, since
it would otherwise share the two job slots of the make that runs both
builds. Each run takes under a second. On the build machine, beside other
work, the target took 66 to 73 s with ``SIM_THREADS=4`` (40 to 50 s with
one build and the first two runs) and 104 s with the default of 2 (60 s). The window, the figures and the rules are given under
Figures and Count at the array. Since the bench counts the rate of record
from ``job_count`` itself, this run is a cross-check of the port against the
array and is not needed for the sign-off figure.

Scan shift run
~~~~~~~~~~~~~~

The netlist comes from the database by ``scripts/sim/scan_netlist.tcl``,
without filler and tap cells, like the flow's final netlist. The cell models
come from the kit's SS Liberty of all three Vt flavours, read by Yosys
``read_liberty`` and written out as Verilog by ``scripts/sim/scan_cells.tcl``.
``read_liberty`` leaves the ICG cells out, because their state is a
statetable, so the script adds each of them with the latch and AND of
``tb/models/icg_cell_model.v``. Verilator builds the bench
(``tb/scan_shift_tile_tb.sv`` for the tile, ``tb/scan_shift_tb.sv`` for the
block with 12 copies of the tile netlist) with a 100 MHz clock,
``scan_mode`` and ``scan_en`` at 1 and ``rst_n`` low.

``scripts/sim/scan_expect.py`` reads the chain list of each level. The stitch
after global placement writes ``scan_chains.txt``, and the new order after the
clock tree writes ``scan_chains_cts.txt``, which the targets read by default.
It fails unless the chains cover every SDFH cell of the
netlist exactly once and each chain's inversion matches its flop count, since
every SDFH shifts out its QN. Block chain ``2r + i`` runs through row ``r`` on
tile segment ``i`` east and back west, so it is ``4 (east i + west i)`` flops
long, and chains 6 and 7 are the top's own. The checker,
``tb/scan_shift_check.sv``, drives a random stream of its own into each chain for
``2 L + 16 + 256`` cycles (``L`` the longest listed chain) and looks for the
delay between 1 and ``2 L + 16`` cycles at which the last 256 bits of
``scan_out`` equal the input, inverted or not. A chain passes when that delay
equals its listed length and the inversion its listed one. Verilator has two
states and starts every flop at a random value, so only bits that have passed
the whole chain are compared.

Results
~~~~~~~

The netlists are snapshots of the stitched databases, copied to
``build/sim/snap/`` before the runs, and the RTL is that of commit 0958ee2.

=======================  ================================================  =============================================
run                      input                                             result
=======================  ================================================  =============================================
``reset-x-tile``         tile RTL                                          pass, 415 samples, no unknown
``reset-x-top``          top RTL with 46 lines rewritten                   pass, 410 samples, no unknown
``reset-x-fail``         tile checked from the first edge                  fails, ``verdict_out`` unknown at edge 1
``reset-x-fail``         tile copy without the reset of ``verdict_q``      fails, ``verdict_out`` 0000x in reset
``reset-x-fail``         top copy without the reset of the request         fails, ``req_ready`` unknown in 399 idle
                         queue's ``tail``                                  cycles
``scan-tile``            tile ``7_cts.odb`` (chains stitched after         pass, four chains of 2,062 flops,
                         global placement, clock tree built)               non-inverting
``scan-fail``            the same netlist with the SI of flop 1032 of      fails, chain 0 measures 2,061 flops,
                         chain 0 moved to its predecessor's SI net         inverting
``scan-block``           top ``6_place.odb`` and 12 tiles ``7_cts.odb``    pass, six row chains of 16,496 flops,
                                                                           non-inverting, top chains of 5,003
                                                                           (inverting) and 5,004 flops
=======================  ================================================  =============================================

The final netlists (``9_final.odb`` of the tile, ``final.odb`` of the top)
did not exist when these runs were made. Both targets read them by default,
and ``SCAN_TILE_ODB``, ``SCAN_TOP_ODB`` and the matching ``*_CHAINS``
variables name an earlier stage. A block build takes about 25 minutes, most
of it in Verilator's own conversion.

Layout and timing checks
------------------------

The sign-off command judges each level on its own. The block's own targets
across the hierarchy are checked by six scripts in ``scripts/``, run from
``flow/checks.mk``. By default they read the routed views of both levels
(``build/scu_tile/9_final.*`` and ``build/holdenite_scu/final.*``), and every
input can be given as a make variable (``CHECK_TILE_ODB``, ``CHECK_TOP_ODB``,
``CHECK_TILE_NETLIST``, ``CHECK_TOP_NETLIST``, ``CHECK_TILE_SPEF_BASE``,
``CHECK_TOP_SPEF_BASE``, ``CHECK_TILE_FLOORPLAN_ODB``,
``CHECK_TILE_REPAIR_LOGS``). Each check prints one line of ``key=value``
figures per item and ends with a ``PASS`` or ``FAIL`` line, and a miss exits
non-zero. A missing file, a log or report line that cannot be read, and a
tool that is missing or stops all count as a failure. ``make checks`` runs
every check and goes on past a failure, and ``make checks-placed`` runs the
database checks on the placed databases. The logs go to ``build/checks/``.

==================  ============================================  ========================  ==========================================
check               limit                                         target                    reads
==================  ============================================  ========================  ==========================================
flat timing         setup and hold slack at least 0 in every      ``check-flat-timing``     both netlists linked flat, each tile's
                    boundary group and in the whole block, SS                               SPEF by instance path, the top's SPEF
                    and FF, ``func`` and ``shift``
clock skew          100 ps between the launching and capturing    the same run              the same
                    registers of every boundary path
hold buffers        under 8% of the tile's cell area              ``check-hold-share``      routed tile database, logs of the stages
                                                                                            that repair hold
SLVT share          at most 35% of the cells of the tile, of the  ``check-slvt``            both databases
                    top and of the block
utilization         tile floorplan at 58% within one point; the   ``check-utilization``     tile floorplan and final databases, top
                    final tile, the column and the strip are                                database
                    reported
channels and pins   channels at most 10 um; facing pins of        ``check-channels``        top database with the tile abstracts, the
                    neighbours, and top pins and the tile pins                              tile's pin-order file
                    that they face, on one track (offset 0)
pass-through        the same number of registers on every         ``check-pass-through``    both netlists linked flat
                    ``hit_return`` bit, at most five, one per
                    tile row
==================  ============================================  ========================  ==========================================

Each target is run as ``make <target>``.

Flat timing links the top's netlist with every tile instance bound to the
tile's own netlist, reads the tile's SPEF once per instance with
``read_spef -path`` and then the top's SPEF, and runs one OpenSTA session
per mode and corner. OpenSTA takes a net's parasitics from the net at the
top of the hierarchy, so a top net that reaches a tile pin would get only
the top's side of its wires, and the tile's side, read by path, would never
be used: the cells inside the tile got no wire delay from the top's driver,
the clock trunks' 51 ps at FF were lost, and the tiles' registers came about
65 ps early (run ``checks-6``, hold -14.7 ps at FF on ``verdict_out`` where
the top's own timing on the tile views gave +95.9 ps). ``scripts/flat_spef.py``
therefore writes the top's SPEF again for each corner, with every such net
carrying the tile's port net of each tile pin on it: the tile pin becomes an
inner node of the top's net, and the tile's cell pins and nodes join there
(coupling inside the tile becomes capacitance to ground, as sta treats it
anyway). On the same path the spliced SPEF gives +99.96 ps (run
``checks-7a``). The session prints the count of drivers that the SPEF files
leave without parasitics, but does not judge it: run ``make-signoff-5``
reads 9,757 at every mode and corner. Read at SS on that run's netlists
and spliced SPEF (record ``flat-annotation-1``), all 9,757 drive no load:
9,590 are the outputs of the tree builder's dummy clock loads
(``clkload*``, 9,324 of them inside the tiles), 114 are unused SRAM data
outputs, and 53 are ``fill_data`` inputs that nothing reads. The SRAMs have a typical view only, which stands in at
both corners. A boundary group is one tile bus together with the side that
drives it, for example ``r0c1.operand_in<-r0c0.operand_out`` (tile to tile),
``r0c0.operand_in<-top`` (top to tile), ``r0c0.hit_in<-port`` or
``r0c0.verdict_out->top``. Its figures are the worst setup and hold slack
of all paths through the bus pins. The tied ``verdict_in`` of the last
column has no paths. A scan flop matters through D in ``func`` and through SI
in ``shift``, so the scan buses may have no path in ``func`` and the other
buses none in ``shift``, and any other empty group fails. Until a
level has routed views, the check reads that level's placed database, with
netlist and placement estimates of its wires written into
``build/checks/estimates/`` by ``scripts/write_estimates.tcl``, names each
such input a stand-in and fails.

The skew of a boundary path is the capturing register's clock arrival less
the launching register's, each taken midway between its early and late
arrival, which takes out the symmetric 5% derate. Skew is measured only on
propagated clocks. When only the tile is routed, the top's clock is ideal up
to each tile's ``clk`` pin, arrives there with a 10 ps edge and propagates
from the tile's first clock cell, so the tile-to-tile figures are real, the
groups with a top register are left out, and the check still fails.

Hold buffers are the cells that the resizer inserts for ``repair_timing
-hold``, named ``hold<N>`` (buffer and ``HB`` cells). Their count is held
against the ``Inserted N hold buffers`` lines of the logs of the clock-tree,
global-route and ECO stages, and logs that report no hold repair fail the
check. Cell area
and cell counts cover the cells that carry logic: taps and fillers are left
out. The block's SLVT share counts every tile cell once per instance.

Results
~~~~~~~

No level is routed yet, so no check has run on the routed views, and the
timing figures below rest on placement estimates of the wires. Runs
``checks-cts-1`` (database checks) and ``checks-cts-2`` (flat timing) read
the tile after its clock tree and hold repair
(``build/scu_tile/7_cts.odb``, written at 02:40) and the placed top
(``build/holdenite_scu/6_place.odb``, 01:01), with the tile's floorplan
database of the same flow run. Its netlists for flat timing and the
pass-through check were written from those databases with placement
estimates of the wires. ``make checks-placed`` and the first flat run
(``checks-place-1``) read the placed tile of 00:49 and the same top.

==================  ======  ====================================================  ==================
check               result  figures                                               run
==================  ======  ====================================================  ==================
flat timing         FAIL    stand-ins only (no routed netlist or SPEF), SS,       ``checks-cts-2``
                            ``func``. Worst tile-to-tile hold: ``operand``
                            -50.8 ps, ``verdict`` -8.6 ps, ``hit`` -52.5 ps,
                            ``scan_*`` -94.0 ps; tile-to-tile setup at least
                            657.6 ps. Top to tile hold -607.2 ps
                            (``hit_return_in``), tile to top setup -268.2 ps
                            (scan outputs); whole block setup -946.4 ps in the
                            shear unit. FF and ``shift`` were not run on these
                            databases
flat timing         FAIL    stand-ins, ideal clocks. Tile to tile worst setup     ``checks-place-1``
                            768.8 ps at SS and hold 29.2 ps at FF; top to tile
                            hold -3.1 ps (SS) and -8.3 ps (FF) on ``hit_in``
                            from ``hit_return_in``; whole block setup -946.4 ps
                            at SS in the shear unit. The scan buses had no path,
                            because the placed tile was not yet stitched
clock skew          FAIL    tile to tile only, because the top has no clock       ``checks-cts-2``
                            tree: at most 23.3 ps (``scan_*``), 0.7 ps on
                            ``operand``, 0.0 ps on ``verdict`` and ``hit``, at
                            SS in ``func``
hold buffers        FAIL    5,970 ``hold<N>`` cells, 435.2 of 7,566.4 um2, 5.75%  ``checks-cts-1``
                            of the tile's cell area. The check fails because the
                            log of that clock-tree run holds no hold-repair line
                            (the run was stopped and its log ends there)
SLVT share          PASS    tile 2.48% (1,118 of 45,051 cells), top 0.00% (0 of   ``checks-cts-1``
                            80,609), block 2.16%
utilization         PASS    tile floorplan 57.9%, tile after the clock tree       ``checks-cts-1``
                            65.5%, top column 61.9%, strip 66.4%, all top rows
                            63.6%
channels and pins   PASS    17 channels, every one 1.920 um; 52 facing groups     ``checks-cts-1``
                            (tile to tile, top to tile), offset 0 and the same
                            layer on every bit
pass-through        PASS    3 registers on each of the 512 bits, as ``ROWS`` = 3  ``checks-cts-1``
==================  ======  ====================================================  ==================

In ``checks-cts-2`` every tile register sees its clock about 540 ps after
the tile's ``clk`` pin at SS, with the clock nets on placement estimates,
against 207 to 283 ps in a stand-alone run of the same tile netlist. The
difference is not yet explained. Because the top's clock is ideal in that
run, neighbours share no clock path, and the 5% derate on both sides of
that latency is what drives the tile-to-tile hold below zero while the skew
stays under 24 ps. The top-to-tile hold is the whole tile latency against an
ideal top register. Both must be read again on the routed views.

Failing on purpose
~~~~~~~~~~~~~~~~~~

``make checks-fail-once`` runs every check on a deliberately broken input
and fails unless each check fails with the problem that the fault causes.
The faults are applied in memory, so no database or netlist on disk is
changed. The table gives each fault's first run. Run ``checks-7a``
(``make checks-fail-once`` at commit ``f63d263``, on the routed views of
runs ``tile-r11`` and ``top-route-4``, flat timing with the spliced SPEF)
failed all eight as it should: ``hold buffers take 11.78% of the cell
area``, ``tile SLVT share 41.84%``, ``tile starts at 63.0%``, 248 of
``r0c1.operand_in`` off track by 0.048 um, ``channel r0c2 east is 11.920 um
wide``, ``bits differ in register count: 3,4``,
``r0c1.operand_in<-r0c0.operand_out setup slack -1398.6 ps`` and
``r0c0.verdict_in<-r0c1.verdict_out skew -140.6 ps``.

===================  ==============================================  ==============================================================
fault                broken input                                    result (run ``checks-cts-1`` unless named)
===================  ==============================================  ==============================================================
``hold_heavy``       hold check: ``hold<N>`` buffers worth a tenth   FAIL, ``hold buffers take 14.32% of the cell area`` (5.75%
                     of the cell area added                          without the fault)
``slvt_heavy``       SLVT check: 40% of the tile's cells swapped to  FAIL, ``tile SLVT share 42.48%`` and ``block SLVT share
                     their SLVT twins                                36.97%`` (2.48% and 2.16% without the fault)
``crowded``          utilization check: cells worth five points of   FAIL, ``tile starts at 62.9%, not 58% within 1 point`` (57.9%
                     the core added to the tile floorplan            without the fault)
``moved_tile``       channel check: tile (0, 1) moved one M4 track   FAIL, all 248 ``operand_in`` bits of tile (0, 1) off track by
                     (0.048 um) north                                0.048 um, and every other bus across its east and west edges
                                                                     (8 groups)
``wide_channel``     channel check: the last tile column moved 10    FAIL, ``channel r0c2 east is 11.920 um wide`` on all three
                     um east                                         rows, and the ``hit_return`` pins of column 3 off by 10 um
``extra_flop``       pass-through check: a flop added in front of    FAIL, ``bits differ in register count: 3,4`` (511 bits with 3,
                     ``hit_return_out[7]``                           bit 7 with 4)
``slow_boundary``    flat timing: the driver of ``operand_in[5]``    FAIL, ``r0c1.operand_in<-r0c0.operand_out setup slack -987.1
                     of tile (0, 1) made 100 times slower            ps`` (758.3 ps without the fault), run ``checks-place-0`` on
                                                                     the placed tile of run ``tile-r05`` and the placed top of run
                                                                     ``top-place-5``, ideal clocks
``late_tile_clock``  skew: every buffer, inverter and clock gate     FAIL, ``r0c1.operand_in<-r0c0.operand_out skew 136.3 ps`` (0.7
                     reached from the ``clk`` pin of tile (0, 1)     ps without the fault) and nine more groups at the edges of
                     made 60% slower                                 that tile, run ``checks-cts-2``
===================  ==============================================  ==============================================================
