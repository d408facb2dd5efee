Holdenite-SCU verification
==========================

The block is checked by two self-checking testbenches written from the
specification and the interface document. ``scu_tb`` drives the top,
``holdenite_scu``, through its three links and compares every result record
with the bit-exact reference model. ``scu_tile_tb`` drives one ``scu_tile``
as each of the four columns of a row would see it, and is the bench for the
tile's own gate-level runs and mutants. Neither bench looks inside the
design: every check is made at the ports.

The vectors come from the reference model. ``model/gen_cases.py`` writes
each case into ``tests/cases/<case>/`` and the benches read them with
``$readmemh`` from the project root. A top case holds the fill beats, the
request beats in link order, the expected records grouped by pair, the
leaves of the exact model and the job count of each pair. A tile case holds
the contexts, the job beats and the verdict mask of every job.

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

Runs
~~~~

All runs use a 1.0 ns clock and a first reset of 20 cycles.

=================  ============  ====================================================  =====================
run                case          what it checks                                        covers
=================  ============  ====================================================  =====================
``workload``       workload      240 level-4 pairs, requests offered in every cycle,   exit criterion 2,
                                 ``res_ready`` high; prints the throughput, the false  review 11
                                 rejects and the survival rate
``all_survive``    all_survive   every child survives on all rows, so every job of     review 1 and 4
                                 a slot pushes a stack entry and leaf jobs fill the
                                 result link
``rows``           rows          four level-4 tables, one per row, each pair named to  review 2
                                 its own row
``fill_busy``      fill_busy     late fills offered at the edge after the fourth       review 2 and 3
                                 row-0 pair is taken, into that pair's table and
                                 into an idle region of row 2; the busy pairs must
                                 give the old words' results, and some fill beat
                                 must wait
``config``         config        ``row_enable`` changed between pairs, including       configuration
                                 masks reduced to zero
``invalid``        invalid       every invalid-pair condition once, framing errors,    invalid pairs,
                                 ignored kinds, a table ending at word 255             framing
``edge``           edge          numeric edge cases of the shear and the t interval    review 5
                                 on four tables of extreme heights, point triangles
                                 at a culling threshold in a burst that fills every
                                 slot of rows 0 and 2, and exponents set by a
                                 negative power of two
``leafheavy``      leafheavy     level-3 pairs whose level-2 nodes all survive         result queue
``smoke``          smoke         eight small pairs on all rows                         bring-up
``reset``          reset         resets from a random start, idle, in traffic, after   reset, review 8
                                 each beat of a pair, with the sink stalled; 16
                                 cycles and longer
``res_stall``      rows          ``res_ready`` low for 100 to 600 cycles at a time,    result link
                                 then toggled at random
``random_stall``   leafheavy     random gaps on the request and fill links, random     link protocol
                                 ``res_ready``
=================  ============  ====================================================  =====================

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

Figures
~~~~~~~

``FIGURE tile_tests_per_1000_cycles`` is printed by the workload run. A
window is taken between the 10th end record and the last end record that
arrives before the last request beat is taken, so the request link is
offering beats throughout. A pair's tests are four times its jobs. Counting
only the jobs of pairs that end inside the window is biased by the 32 pairs
in flight at each end of it (the workload run gave 512 that way, above the
array's limit of 500). The figure therefore credits each pair with its jobs
in proportion to the share of its expected records delivered, and is

    N = round(1000 * 4 * jobs credited in the window / (ROWS * COLS * window cycles))

Both counts are printed. The run also prints ``FIGURE window_start_ns`` and
``FIGURE window_end_ns``, which can bound the activity window for power.

``FIGURE false_rejects`` counts the leaves of the exact model (per tag,
parent path and child bit) that are missing from the leaves records received,
over every pair that ended. Every run prints it, and a nonzero count fails
the run. The survival rate is printed from the case's counts.

On the current RTL the ``workload`` run gives 500 tests per tile per 1000
cycles over cycles 945 to 4936 (7984 jobs credited, 511.7 by the count of
whole pairs), 479.2 over the whole run including the drain, and 0 false
rejects, at a survival rate of 0.574.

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
with ``tmin`` placed where an exponent one lower changes the records. The
last twelve pairs probe the last tile of row 2, whose corner 1 of child 3
meets a decision only in a few nodes of a walk.

The tile has no stated minimum reset length, and a synchronous reset of one
cycle must clear its pipeline. The short resets matter because a reset of 16
cycles lets the verdict delay line drain while the verdict register is still
held in reset, which hides a delay line that is not cleared.

The tile registers ``rst_n`` once, so its reset acts from the second edge at
which ``rst_n`` is low. At that edge the bench accepts either the normal
record or zero, and from the next edge on it requires ``verdict_out`` zero
and ``operand_out`` not valid. The first job after a reset is sent in the
first cycle in which the tile can register it.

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
- a pair taken after a waiting fill that reads the new word, because the
  fill_busy case puts the later pairs on other rows
- stack-macro port conflicts inside the block (review 4), which can only be
  seen through lost subtrees in the results of ``all_survive`` and of the
  threshold burst in ``edge``. Stack macro 1 takes one row per bus phase with
  three rows, so its write queue and wait register are never used and no
  run reaches them
- the three-row build (review 6)
- four-state behaviour after reset, which the project's Icarus run covers
