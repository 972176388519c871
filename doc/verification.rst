cortege-viu verification
========================

The top-level testbench ``viu_tb`` (``tb/viu_tb.sv``) drives ``viu`` through
its three input streams, takes its output stream, and compares every output
beat with the reference model ``viu_model_pkg`` (``model/viu_model.sv``). Both
are written from the specification alone, without regard to how the RTL is
built. The bench sees the design only at its ports. It instantiates ``viu``
once as ``dut`` with its default parameters, reads ``VIU_LANES`` (3 when
undefined) to know ``LANES``, and uses no DPI and no files. The image and flow
generators are in ``tb/viu_stimulus.sv``, and every input is generated in the
bench.

Running the testbench
---------------------

Build the bench from the project root with Verilator 5:

.. code-block:: sh

   verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -DVIU_LANES=3 \
       $(cat rtl/files.f) model/fakeram_256x128.v model/asap7_cells.v \
       model/viu_model.sv tb/*.sv --top-module viu_tb
   obj_dir/Vviu_tb +test=workload +seed=1 +period_ns=1.0

The bench sources themselves build without a warning. ``-Wno-fatal`` is
needed for the lint warnings of the RTL and the cell models, and
``--timescale`` gives the RTL the time unit that the testbench declares. The
simulator runs the same sources, and the tool notes in ``tools/`` give its command.

=================== =============================================================
plusarg             meaning
=================== =============================================================
``+test=NAME``      the run, one of the eleven below (default ``workload``)
``+seed=N``         seed of every random choice and generator (default 1)
``+period_ns=N``    period of ``clk`` in ns (default 1.0)
``+watchdog_us=N``  time after which the run fails as hung (default 400)
=================== =============================================================

``fill_clk`` runs at 1.25 ns from a random phase that never puts its edges on
those of ``clk``. A run passes when its last line is ``BENCH PASS``. Every
mismatch prints ``ERROR`` with the cycle, the strip, row and beat, and the
expected and received beat, then ``BENCH FAIL``, and calls ``$error``. The eleven
runs take about 5 s together on the RTL in Verilator, most of it the long
strip of the edges run.

Reference model
---------------

The model follows the transfers seen at the ports. Each fill word goes into a
store of window rows, kept by running row and by fill epoch, where a new epoch
starts with every reset. Each flow beat is decoded against the current
configuration, and each transferred flow beat gives exactly one expected
output beat, because both streams pack four pixels of one row a beat. The
model computes the column fraction and ramp, both sample points with their
clamps, the three bilinear channels, the occlusion weights, the blend with
its zero-sum case, and the output packing with ``out_tuser``, ``out_tlast``
and zero padding past ``W``. It also records, for each pixel and image, the
word address read in each of the four banks, from the bank map of the
specification (section Window and tile buffer).

Checks
------

=========================== =====================================================
check                       rule
=========================== =====================================================
output beats                ``out_tdata``, ``out_tuser`` and ``out_tlast`` equal the
                            model's beat, in order, and no beat comes without its
                            flow beat
residency                   a flow beat of strip row ``y`` is transferred only after
                            running rows ``base`` to ``base + min(y + 16, H - 1)``
                            were transferred on both fill streams
completion                  every strip not hit by a reset comes out whole, and no
                            beat follows
handshakes in reset         ``flow_tready`` and ``out_tvalid`` are low at every
                            ``clk`` edge while ``rst_n`` is low, both
                            ``fill_*_tready`` at every ``fill_clk`` edge while either
                            reset is low, which includes the first edge after the
                            assertion
unknown values              no handshake output is unknown out of reset, and no
                            field of a valid output beat is unknown
latency                     at most 16 cycles for every conflict-free pixel (below)
flow wait                   a flow beat whose rows were transferred on both fills
                            is taken within 100 cycles, unless a reset or
                            ``out_tready`` low came in the 64 cycles before (the
                            longest wait seen on the RTL is 17 cycles)
hang                        each run and each wait in it has a limit
=========================== =====================================================

A fill reset aborts the strips in flight, and the bench cannot see which of
their pixels were issued. Their output is therefore checked as a prefix. Every
beat that comes out must equal the model's beat, except that the last one may
hold only its first pixels, followed by zeros, with ``out_tlast`` set. Then
the next strip must start with ``out_tuser`` and match exactly. After
``rst_n`` no beat of the earlier strips may come out.

The host side follows the specification. After every reset it restarts all
three streams at once, so the configuration beat and the first fill word,
with ``tuser`` set, are offered before the first edge after the release. The
specification is silent on a few points of the host's behaviour, and the
bench takes these readings:

* During a fill reset the flow stream goes on with the aborted strip's beats
  until the release, but offers no configuration beat. Beats transferred in
  that time belong to the aborted strip and may or may not come out.
* A configuration beat transferred while ``fill_rst_n`` is low (only one that
  was already offered when the reset fell) is dropped by the abort.
* Only a partial last beat of an aborted strip is closed with ``out_tlast``. A
  full last beat keeps its normal ``out_tlast``.
* A strip cut short by a configuration beat is cut at a row boundary. Its
  fill still carries all ``H`` rows, and the next base adds the full ``H``.

Latency monitor
---------------

The latency of a pixel is counted in ``clk`` rising edges, from the edge that
transfers its flow beat (``t0``) to the edge that transfers its output beat
(``t1``). The monitor measures every pixel of every run. The bench cannot see
the grouping, the arbiter or the write buffers, so it counts a pixel as
conflict-free only when all of the following hold:

#. No pixel within ``LANES - 1`` columns of it in the same row reads another
   word of a bank that it reads, in either image.
#. No such pair was found among the flow beats transferred from
   ``t0 - 20`` to ``t0``, because a stall of a group ahead holds the pixel's
   group as well.
#. No forced write was possible from ``t0 - 20`` to ``t1``. A forced write is
   taken as possible in a cycle when the running row that the next flow beat
   needs was transferred on either fill less than 256 cycles before, or not
   at all, while some fill word was transferred within the last 256 cycles.
#. ``out_tready`` was high from ``t0 - 64`` to ``t1``, so that no output
   backlog is still draining.
#. No reset was asserted or released from ``t0 - 20`` to ``t1``.

The run fails if a conflict-free pixel takes more than 16 cycles. Each run
that measured at least one such pixel prints ``FIGURE latency_cycles N``, the
worst of them. The log also gives the worst latency over all pixels, for
information. A run that starts its flow only after the fill has stopped
against the ring (the latency run and the strips of 8 rows) measures the
first beats of every strip, because their rows were written long before.

Throughput and stall causes
---------------------------

The workload run prints ``FIGURE pixels_per_lane_cycle N``. It is the number
of output pixels transferred after the first output beat, divided by
``LANES`` times the cycles from the first to the last output beat. It also
prints ``FIGURE workload_start_ns`` and ``FIGURE workload_end_ns``, which
bound the steady part for the power analysis. The stall cycles are counted
over the same window.

=============== ===============================================================
cause           how it is counted
=============== ===============================================================
conflict        estimate from the model, summed over groups of ``LANES`` pixels
                at column multiples of ``LANES``, of the largest number of distinct
                words that one bank is asked for, less one
forced write    cycles in which a forced write was possible, as for the latency
                monitor
residency       cycles with a flow beat offered and not taken while its rows were
                not yet transferred on both fills
credit          cycles with a flow beat offered and not taken within 32 cycles of
                ``out_tready`` low
other           cycles with a flow beat offered and not taken for any other reason
                (a beat carries four pixels and the lanes take ``LANES``, and a
                configuration is applied between strips)
=============== ===============================================================

Runs
----

The findings R1 to R10 and the cases S1 to S4 are those of the design
review.

.. list-table::
   :header-rows: 1
   :widths: 14 62 14 10

   * - run
     - what it covers
     - findings
     - cases
   * - ``workload``
     - Four strips of 24 rows at ``W`` = 128 with piecewise smooth flow (depth steps, horizontal flow up to 12 pixels, vertical up to 3.5), fills always valid and ``out_tready`` always high. It gives the figures, the stall causes and the activity for power.
     - R5
     -
   * - ``latency``
     - Five strips back to back with different widths, ramps, curves and fractions, then a fill reset and a strip after it, each started with the fill far ahead. The flow has no conflicts, so the monitor measures nearly every pixel.
     - R3, R6
     -
   * - ``latency_worst``
     - Run at the end of ``latency`` too, since the sign-off command takes at most 12 runs. The conflict-free cases with the longest wait: row ends at every width from 1 to 16 and from 125 to 128, flow beats one at a time with gaps of up to 3 cycles, 20 short strips back to back, and samples clamped at the top and bottom of their reach. Every conflict-free pixel is held to 16 cycles.
     - R3
     -
   * - ``conflict``
     - Lanes reading rows or words two apart in one bank, each fill throttled to 25% in turn, and ``out_tready`` random and low for 40 to 200 cycles at a time. Then fills that lag: gaps in ``tvalid`` on both sides, long pauses at different rows, and fills that start late, so that the flow waits for residency.
     - R3, R5
     -
   * - ``strips``
     - Eight random configurations back to back (``W`` from 1 to 128), a strip cut short by the next configuration, ``H`` = 100 then 40 with a 200-cycle flow pause at row 49 over images whose bits all flip between uses of a ring slot (some rows going from all ones to all zeros), and ten strips of 8 rows with the fill far ahead. The fills carry stray ``tuser`` and ``tlast`` flags.
     - R1, R2, R6
     - S4
   * - ``edges``
     - Zero flow at ``W`` = 128 with ``H`` = 1, 3 and 100, plus and minus 1/16 and 0.5 pixel vertical flow on every row of 6-row strips, a seam with -8 pixel flow at offsets 0, 8 and 64, offsets 120 to 127, flow that clamps on every side, and a strip 4 wide and 8,200 rows high with random vertical flow, whose row count passes 8,192.
     - R4
     -
   * - ``weights``
     - Right share 0 at column 0 with a left flow on a zero curve entry, both sides on zero entries, fraction and ramp at 0 and 65535, negative and saturating steps, random curves with zeros, and curves of small weights (1 to 12) under a swept ramp, which set divider bits that smooth curves never reach.
     -
     - S2
   * - ``random``
     - Thirty random strips under random throttles on every stream.
     - R2, R6
     -
   * - ``reset_core``
     - ``rst_n`` alone in 14 cases (mid-strip, around a strip end or early in random traffic) at 10 ns and longer and at random phases, then 10 releases stepped across one ``fill_clk`` period.
     - R7
     - S1
   * - ``reset_fill``
     - ``fill_rst_n`` alone in 6 random cases, 10 cases with the assertion stepped across one ``clk`` period and the release across one ``fill_clk`` period, 8 consecutive cycles on a wide strip (each issued-pixel count modulo 4), and 10 consecutive cycles after a strip's last flow beat with the next configuration queued behind it.
     - R7
     - S1, S3
   * - ``reset_both``
     - Both resets in 12 cases, together and with either leading by up to 6 ns, each at 10 ns or longer.
     - R7
     -

The ``latency_worst`` run, which also ends every ``latency`` run, drives the
cases in which a conflict-free pixel waits longest. The longest wait with ``LANES`` = 3 comes when a row's first
beat arrives while the last pixels of the row before still wait in the skid.
Those pixels issue first as a masked group, and the beat needs two more
groups. The run sends rows of every width from 1 to 16 and from 125 to 128,
which meets every row end of both lane counts, flow beats one at a time with
gaps of up to 3 cycles, 20 strips of one or two rows, each started by its
configuration beat and most of them back to back, and samples clamped at the
top and bottom of their reach. Each of its six cases has its rows filled and
then waits more than 256 cycles before its flow starts, so no write can be
forced, and ``out_tready`` stays high. The run fails on a conflict-free pixel
over 16 cycles and on a case that measures none, and prints each case's worst
latency with the pixel that gave it. On the RTL every pixel of the run is
conflict-free. The worst is 14 cycles with ``LANES`` = 3, at a row's first
beat after a masked group, and every pixel takes 12 cycles with ``LANES`` = 4.

Every reset case starts from traffic that the previous cases left, restarts
all three streams in the first cycle after the release, and checks the new
strip exactly. In three restarts out of four, one or both fills first send
1 to 50 words without ``tuser``, which the block must discard. The strips
and random runs start the same way. Every run starts from both resets
asserted at time 0.

Results
-------

These figures come from the RTL at ``+seed=1`` and ``+period_ns=1.0``. Every
run passes at both ``LANES`` values, in Verilator and in the simulator. Every
run also passes for seeds 2 and 3 and for ``clk`` periods of 0.8, 1.37 and
2.0 ns.

================================= =============== ===============
figure                            ``LANES`` = 3   ``LANES`` = 4
================================= =============== ===============
pixels per lane and cycle          0.96            0.97
worst latency, conflict-free       14              12
conflict stall cycles (estimate)   133             77
forced-write cycles possible       388             1452
cycles with a beat offered         4267            3157
================================= =============== ===============

The forced-write cycles lie in the first rows of each strip, where the rows
that the next flow beat needs were filled less than 256 cycles before. The
fill keeps a smaller lead at ``LANES`` = 4, so there are more of them.

Mutants
-------

The sign-off command's mutation run (``make ci-bench``) caught 28 of 30
mutants of its general draw (93.3%) and 17 of 20 of its control draw (85%)
on the bench of commit faaa021, and the same in the release run, with the
same survivors. That run builds the bench with ``LANES`` = 3 and ends a
mutant at its first failing run, so each survivor passed all twelve runs.
Its own proof against the unmutated design, which allows any input, found
that the first two survivors below change an output and left the other three
undecided.

Each survivor was then applied by hand to a copy of the RTL, and the twelve
runs were repeated in the simulator at ``LANES`` = 3 and 4, once from an
unknown start and twice from a random two-state start. Counters in the copy
recorded the cycles in which the mutated signal differed from the unmutated
one and whether the difference reached a register in use. The table gives
what each judgement rests on. The numbers are those of the mutation run's
list, and the counts are for ``LANES`` = 3 unless stated.

.. list-table::
   :header-rows: 1
   :widths: 12 38 50

   * - mutant
     - mutation and effect
     - basis
   * - 20 (general draw)
     - The core reset synchronizer's second stage is never reset. The core
       reset is then asserted on the first ``clk`` edge after ``rst_n`` falls
       instead of at once, so the core runs one more edge. The handshake
       outputs have their own synchronizer and still fall at once, and the
       release is unchanged.
     - Reasoning and run. A reset held for the 10 ns that section Resets of the
       specification requires gives the core at least nine more reset edges, so
       every register with a reset is cleared as before. The extra edge leaves
       the state that the unmutated core reaches when ``rst_n`` falls one
       period later. A transfer on that edge is seen only inside the core and
       is dropped by the reset. A bank write on it goes to a row of the old
       epoch, which the residency rule (specification, section Window and tile
       buffer) keeps from being read before the row is written again. In the
       ``reset_core`` and ``reset_both`` runs the extra edge came at each of
       the 36 resets asserted during traffic, and the core wrote a bank on 17
       of them and took a flow beat on 2. Every run passed with unchanged
       figures.
   * - 6 (general draw)
     - A group with no lanes counts as holding pixels at G+1. The abort marker,
       the only group without lanes, then counts at G+1 as reading row 0 and as
       a group of the strip, so a held configuration waits for it to leave G+1.
       The marker is formed when the core first sees a fill reset, and also
       after a core reset released while the core still sees the fill reset.
     - Reasoning and run. While the marker is at G+1, no beat of the new strip
       is past row 0, so row 0 is the oldest row in either case and the fill
       bound does not change. The only other effect is that a configuration
       held at that moment is applied a cycle later, and the specification sets
       no bound on that delay. In every run the marker sat at G+1 once outside
       an abort (after the reset at time 0) and delayed the first configuration
       by a cycle in 9 of the 12 runs. After each fill reset it passed G+1
       while the core still saw the abort. The fill bound never differed, and
       every run passed with unchanged figures.
   * - 95 (control draw)
     - A lone buffered word is not forced ahead of reads, in the left image's
       bank for even rows and odd words. A write buffer that holds one word is
       not flagged for a forced write until a second word arrives, so the word
       waits for a cycle in which no lane reads its bank.
     - Reasoning and run. The data and the order of the writes do not change,
       and the wait ends. The beat that needs the row is not accepted, so the
       reads of that bank come only from groups already in the skid and the
       pipeline, which drain. The specification (section Reads and writes on
       one bank) limits when a write may be forced, not when it must happen,
       and the latency bound counts from the flow beat's transfer, which
       comes after the write. The flag differed from the unmutated one in up
       to 156 cycles of a run (``reset_core``), and every run passed with the
       same cycle count and figures.
   * - 97 (control draw)
     - Lane 2's slot for the bottom row of a sample clamped at the upper limit
       loads when ``advance`` is low instead of high. The slot then holds that
       of the group at G+1 at the last stall, or its power-up value when no
       stall has come yet. A stale slot makes the bottom taps of a sample
       clamped at the top of its reach read a wrong row.
     - Reasoning and runs. A sample clamped at the top has ``fy`` = 0, and the
       filter then selects the top taps bit by bit, so no value of the bottom
       taps reaches the output.

       The stale slot adds at most one read round to its group. In a group
       that the bench counts as conflict-free, the lanes agree on the word of
       every bank that they share, and only lane 2's bottom row moves. When the
       stale slot is an odd number of slots away, it has the parity of the top
       row, and lane 2 asks for no word that it did not ask for before. When
       it is an even number away, lane 2 asks one bank for a second word, and
       the group stalls one cycle.

       A stall loads the slot from the group at G+1. After group X stalls,
       X+1 keeps its older slot, X+2 takes the slot of X+3, and every later
       group keeps that one until the next stall. Rows advance by at most one
       from a group to the next, so the next group that can stall is X+1 or
       one at least two rows past X+3, five or more groups after X.

       Without stalls a pixel leaves 12 cycles after its last group is loaded
       into G (microarchitecture, section Latency). Fewer than ``LANES``
       pixels wait ahead of an accepted beat, so at most two groups are formed
       ahead of that group with ``LANES`` = 3 and one with ``LANES`` = 4.
       Each stall cycle from the beat's transfer until its last group leaves A
       adds one cycle. These stalls come from at most eight groups with
       ``LANES`` = 3 (four in G+1 to A, the one in G and three formed after
       it) and seven with ``LANES`` = 4. Three stalls in eight groups need a
       whole row between two of them, among the group in G, the waiting
       pixels and the beat. That row is either the beat's own, which puts the
       later stall after the pixel, or a row of at most five pixels, which
       leaves the beat's row too few groups with lane 2 in the window. Four
       stalls do not fit in seven groups. The latency is therefore at most
       12 + 2 + 2 = 16 cycles with ``LANES`` = 3 and 12 + 1 + 3 = 16 with
       ``LANES`` = 4.

       From random two-state starts (six at seed 1, and seeds 2 and 3) the
       ``latency_worst`` run passed at both ``LANES`` values, with a stale
       slot used 335 to 413 times a run. Its worst conflict-free latency rose
       from 14 to 16 cycles with ``LANES`` = 3 (rows 16 wide, and samples
       clamped at the top) and from 12 to 15 with ``LANES`` = 4. A sweep of
       strips of 22 widths from 1 to 128, 40 rows high and clamped at the top,
       gave the same worst values. In the twelve runs a stale slot was used
       39 to 240 times a run, the ``strips`` runs rose from 14 to 15 cycles
       with ``LANES`` = 3 and from 12 to 14 with ``LANES`` = 4, and run
       lengths changed by up to 379 cycles (``random`` at ``LANES`` = 4).

       From an unknown start the slot keeps its unknown value while
       ``advance`` stays high, the unknown reaches the arbiter, and 5 of the
       twelve runs at each ``LANES`` value fail on an unknown
       ``fill_*_tready``. The ``latency_worst`` run used the unknown slot 566
       times with ``LANES`` = 3 and 475 times with ``LANES`` = 4, never with
       an unknown ``advance``, and passed with unchanged latency.
   * - 102 (control draw)
     - Lane 1's quotient register at stage R loads while the pipeline is
       stalled. In a stall, stage R of the quotient takes the bits of the group
       held in A while its remainder and divisor stay.
     - Proof and run. ``tests/formal/blend_quotient.py`` checks the unmutated
       and the mutated quotient chains of the blend side by side, behind the
       group pipeline, from a common power-up state and for any input sequence
       after a reset. Both k-induction (smtbmc with Yices) and PDR (ABC) prove
       that whenever R, T, T+1 or T+2 holds a valid group, its quotient bits
       and share are the unmutated ones. The mix at T+3 is the same function of
       the share in both, and the output stage takes valid groups only. A
       comparison of the T+3 outputs themselves was left undecided by both
       engines within five minutes, so that step rests on this reasoning. In
       the runs the register differed in up to 6,450 cycles of a run
       (``edges``), never while R held a valid group, and every run passed.

Run ``python3 tests/formal/blend_quotient.py BUILD_DIR`` to repeat the proof
for mutant 102, and ``python3 tests/formal/abort_marker.py BUILD_DIR`` for
mutant 22 of the four-lane draw, or ``make formal`` for both. Each script
derives its copies from the RTL and stops if the lines that it changes have
moved. The second takes the four-lane derivative's RTL, the release 1.2
tree, and checks that line 408 of the flow ingress still
holds the load of the close flag that the mutation report names.

The four-lane derivative's sign-off run draws its mutants from the RTL as
Yosys reads it at ``LANES`` = 4, so its numbers differ from those above. It
caught 27 of 30 of the general draw (90%) and 18 of 20 of the control draw
(90%). Four of its five survivors are mutations already judged above:

* 6 and 20 of its general draw are 6 and 20 above.
* 96 of its control draw is the lone buffered word of 95 above, in the left
  image's bank for even rows and even words.
* 100 of its control draw is the stale slot of 97 above, in lane 2.

The fifth, 22 of the general draw, is listed in the mutation report as
``viu_flow_ingress.v:408: ingress.group_close stuck at 0 in 'if (group_free)
begin', in the logic of ingress.group_close``. The value that the close flag
of G keeps while G is not loaded is 0, so the flag clears one cycle after G
is loaded unless G issues in that cycle. Only the abort marker sets the
flag. A marker that waits in G while stage A stalls therefore loses it, and
if the core still sees the abort, G drops the marker, since an abort drops
every group in G without the flag. A marker that issues without the flag
closes no output beat. With ``LANES`` = 4 a group takes the pixels of one
flow beat or the rest of a row, and a row always starts a new beat, so no
output beat is open when a marker arrives and it has nothing to close.

``tests/formal/abort_marker.py`` proves this. It applies the release 1.2
RTL patch to a copy of the RTL, derives from it an
unmutated and a mutated copy of the flow ingress and places each with its
own group pipeline and output stage. Both copies share every input but the lane results of slots
without pixels, and start from zeros with the core reset asserted in the
first cycle. Both k-induction (smtbmc with Yices,
depth 16) and PDR (ABC) prove that in every cycle after that:

* ``out_tvalid`` is the same in both, and in every cycle with a beat,
  ``out_tdata``, ``out_tuser`` and ``out_tlast`` are too. The two output
  streams are therefore the same beat for beat and cycle for cycle.
* Every signal that the rest of the block reads from these parts is the
  same, except ``busy`` of the group pipeline. These are ``flow_tready``,
  the strip apply and its configuration beat, the oldest row, the waiting
  beat and the row it needs, the output credits, the lanes that request
  banks, the row being read and the forming flag. Every group with pixels
  issues in the same cycle, with the same mask, flags, row, flows, columns
  and sums.
* ``busy`` of the mutant is never high when that of the unmutated copy is
  low.
* Neither copy holds a partial output beat.

A cover run reaches the three cases that the mutant changes: a marker
issued without its close flag (step 12), a marker dropped (step 13), and a
cycle in which the abort has ended and ``busy`` differs (step 17).

These parts were abstracted, each by a model that allows at least every
behaviour of the real block:

=============================== ================================================================
part                            model in the proof
=============================== ================================================================
datapath and tile banks         Lane results at T+3 are inputs, shared where the unmutated
                                copy's slot holds pixels and free for the mutant elsewhere.
                                Groups with pixels carry the same fields in both copies, so
                                their results are the same. The output stage reads no result
                                of a lane without pixels.
bank arbiter                    ``advance`` is an input. It may be low only while stage A
                                holds a group with pixels, and for at most 3 cycles in a row,
                                since a group of 4 lanes takes at most 4 read rounds. Cycles
                                in which a forced write may block a bank do not count, and a
                                forced write needs a beat that waited two cycles before.
window                          ``resident`` is a shared input with any value.
strip configuration             The configuration registers of the RTL, loaded from the
                                unmutated copy. Its apply and beat are proved equal.
flow beats                      ``W`` of 1 to 8 columns and ``H`` of 1 to 4 rows, two free bits
                                of each lane's flow, and the column offset and sums at
                                0. The parts branch on none of the other bits.
lane results                    Two bits of luma and one of each chroma a lane.
``fill_rst_n``                  The abort is held for at least 8 cycles, since the
                                specification holds ``fill_rst_n`` low for 10 ns (section
                                Resets) and the synchronizer may lose a cycle at each end.
clock gates                     Registers with a load enable.
=============================== ================================================================

The proof leaves one path open. ``busy`` of the group pipeline goes to the
window, which holds the fill back after an abort until the pipeline is
empty. When an abort of 8 cycles starts while stage A has read rounds left,
the unmutated copy's marker trails the last group out of the pipeline, and
the mutant, which dropped it, lets the fill start up to 4 cycles earlier. By
then every group with pixels has left stage A, and the first bank write
comes at least two cycles after the taps took their last words, so no pixel
changes. Such an abort can move the output of the next strip earlier by a
few cycles. A later abort can then cut that strip at another pixel, as any
change of timing can, and the specification does not fix that point. In
the bench's runs, whose resets last 10 ns and longer, the mutant changed no
cycle count.

The proof fails when an engine leaves it undecided. ``make formal`` runs it
after the proof for mutant 102, in 5 minutes with three processes. ``make
formal-selftest`` runs the two proofs without the cover on a mutant that
sets the close flag of every group and must fail, which it does at step 7,
where G holds a group with pixels and the close flag. The cover shows only
that the proof of mutant 22 is not vacuous, and on this mutant it would
search to its full depth for 11 minutes.

The derivative's mutants were applied to the sign-off command's own compiled
bench (``+signoff_mutant=N``), and 96 and 100 changed only cycle counts (by
up to 2 cycles in ``workload`` and ``edges``), not a pixel. The narrow runs
at 64, 80 and 104 columns did not catch them either.

One caught mutant needs a note. Mutant 104 of the control draw makes the
clock gate of lane 0's bottom tap at ``cx1`` in the right image follow the
grant of the bank for odd rows, whatever the parity of the row. Lane 0 is
served in the first round of every bank, so both rows of its footprint are
read in the same cycle unless a forced write holds one bank back, and a
footprint in a single row gives the bottom taps a weight of 0. The mutant
therefore shows only through a forced write. The conflict run catches it in
a throttled strip at some settings only. In the sign-off's Verilator build
it fails at seeds 1 and 4 of 1 to 5 and at ``clk`` periods of 1.0 and 1.37
ns, and passes at 0.8 and 2.0 ns. The edges run catches it in its strip 4
wide and 8,200 rows high, where the flow waits for the fill on every row and
forced writes come often. It does so at seeds 1 to 5 and at all four periods
in that build, and in the simulator on the copy at both ``LANES`` values
except at seed 5 with ``LANES`` = 4.

Release 1.2 runs
----------------

The release 1.2 bench is the bench above with ``eco/bench.patch`` applied
in ``build/eco/tree``, and its model takes ``eco/model.patch``. With
``+curve_scale=N`` every configuration beat of the runs above carries that
scale. At the default of 0 each of them prints the same log, line for line,
as the 1.1 bench on the 1.1 RTL.

=================== ===================================================================
run                 what it covers
=================== ===================================================================
``scale``           One strip a scale, 56 pixels wide and 4 rows. The magnitudes are 0,
                    then just below and at each of the 16 step boundaries, then around
                    powers of two up to 65,536, with every sign of x and y over the four
                    rows. The two images take different magnitudes, and the curve has 16
                    different entries, so a wrong entry on either image changes the pixel.
``scale_switch``    13 strips back to back, whose order covers all 12 ordered pairs of
                    different scales, each with its own curve, in three passes: at full
                    rate, reversed under output back-pressure, and with the output held at
                    each strip end. The run fails if a configuration beat arrives with
                    nothing of the strip before in flight, or if a pixel next to a switch
                    would not change with the scale.
=================== ===================================================================

``make eco-scales`` runs ``workload`` and ``latency`` at scales 1, 2 and 3 and
holds their figures to 0.8 pixels per lane and cycle and 16 cycles (``make
eco-scales-selftest`` shows the check failing on a goal of 0.99). Every scale
gives 0.9567 pixels per lane and cycle and a worst latency of 14 cycles at
``LANES`` = 3, and 0.9691 and 12 at ``LANES`` = 4, as at scale 0.

On broken copies of the 1.2 RTL, ``scale`` and ``scale_switch`` both fail
when the scale bits are ignored (as in release 1.1), applied a strip late or
swapped, and when the magnitude loses the sign carry of y. Only
``scale_switch`` fails when the scale is taken as the configuration beat
arrives rather than when it is applied, or applied 4 cycles late, and only
``scale`` fails when saturation misses the top 3 bits.

These are weaknesses of the new runs:

* A scale taken too early shows only where a pixel of the strip before has
  not reached the weight lookup when the next configuration beat arrives.
  The broken copy was caught on 21 of 36 switches at ``LANES`` = 3 and 13 of
  36 at ``LANES`` = 4.
* A scale applied 1 to 3 cycles late changes no pixel, because the first
  group of a new strip reaches the lookup at least 3 cycles after the
  configuration is applied. No stimulus can show it.
* ``scale_switch`` keeps magnitudes between 2 and 7.4 pixels, so saturation
  errors are caught by ``scale`` alone.
* The new runs use flat images and a ramp of 128. Other ramps and real image
  content meet the non-zero scales only in the runs above at
  ``+curve_scale=N``, whose curves repeat entries.

The release 1.2 sign-off configuration runs ``scale`` and ``scale_switch`` in
place of the two second-seed runs of release 1.1, since the sign-off command
takes at most 12 runs. The second seeds stay in the 1.1 configuration, on
the frozen RTL.

Narrow strips
-------------

The patched bench also holds the run ``narrow``. It sends four strips of
``+width=W`` columns and 24 rows, placed in the middle of the window, with
realistic flow and every stream always valid, and measures the rate as the
workload run does. It prints the stall cycles by cause and ``FIGURE
narrow_pixels_per_lane_cycle``, and fails under the rate that the
specification states for that width and lane count (section Latency and
rate), 0.8 of ``W / (20 LANES)`` and at most 0.8. ``+rate_floor=R``
replaces that rate, which ``make lanes4-narrow-selftest`` uses to show the
run failing at 0.99.

``make lanes4-narrow`` runs it at four lanes at ``W`` = 104, 80 and 64, and
``make eco-narrow`` at three lanes at ``W`` = 64 and 48, so that each lane
count is run on both sides of its knee. The four-lane derivative's sign-off
configuration carries the twelve runs of release 1.2, so the narrow runs go
through make only, in CI and in ``make signoff``, and on the RTL alone.

========= ===== ======== ========= ======================================================
``LANES`` ``W`` rate     stated    stall cycles: conflict, forced write, residency,
                                   credit, other
========= ===== ======== ========= ======================================================
4         128   0.9691   0.8       77, 1,453, 0, 0, 95 (``workload``)
4         104   0.9451   0.8       42, 1,748, 52, 0, 90
4         80    0.8197   0.8       42, 1,898, 266, 0, 153
4         64    0.7070   0.64      22, 2,035, 438, 0, 195
3         128   0.9567   0.8       133, 387, 0, 0, 1,203 (``workload``)
3         64    0.9161   0.8       22, 1,659, 57, 0, 636
3         48    0.7541   0.64      22, 1,903, 329, 0, 549
========= ===== ======== ========= ======================================================

The row of 80 columns at four lanes lies at the knee, where the stated rate
is 0.8 and the fill's bound is 1. ``make lanes4-narrow-seeds`` runs it at
seeds 1 to 5 and fails if any run falls under 0.8. The bench takes its seed
from ``+seed``, which changes the flow, the image texture and the phase of
``fill_clk``. The simulator's own seed does not reach the bench, so
``SIM_SEED`` alone repeats the run of seed 1. Seeds 6 to 10 were run once
by hand. Every run passed:

====== ======== =====================================
seed   rate     stall cycles: conflict, forced write,
                residency, credit, other
====== ======== =====================================
1      0.8197   42, 1,898, 266, 0, 153
2      0.8609   66, 1,761, 161, 0, 146
3      0.8424   44, 1,832, 214, 0, 142
4      0.8578   167, 1,685, 79, 0, 236
5      0.8369   66, 1,826, 196, 0, 175
6      0.8499   74, 1,787, 167, 0, 169
7      0.8484   22, 1,836, 211, 0, 129
8      0.8575   66, 1,768, 141, 0, 175
9      0.8578   143, 1,710, 110, 0, 205
10     0.8369   102, 1,806, 180, 0, 191
====== ======== =====================================

The lowest rate is that of seed 1, 0.8197, 2.5% over the stated rate, and
seed 1 also has the most residency stalls. The ten seeds average 0.846.
``make lanes4-narrow-seeds-selftest`` holds the five runs to 0.85, and
seeds 1, 3 and 5 then fail.

Stall run
---------

The bench is locked, so the stall run comes as a patch,
``tb/stall_latency.patch``. The build applies it to a copy of the bench for
the block (``build/bench``) and last in every patched tree, so every
configuration's sign-off bench, netlist runs and mutants run it. It adds
the run ``stall_latency``, which also ends every ``latency`` run, since the
sign-off command takes at most 12 runs. The run holds a pixel to 16 cycles
when ``out_tready`` was high at every edge from ``t0`` to ``t1``, in place
of the 64 cycles before ``t0`` of the latency monitor's fourth rule, which
stays for every other run. The flow is zero, so no lanes conflict, and the
fill runs to its limit before the flow starts, so no write is forced.

* At 128 columns ``out_tready`` falls for each length from 1 to 20 cycles,
  each followed by 60 cycles high, then in six bursts of stalls with short
  gaps, first with the flow at full rate throughout and then with the flow
  paused for 32 cycles and run for 40 before each burst. At full rate a
  backlog of 13 beats stays after the first stall, and the pause lets the
  stalls start from the steady 12.
* On strips of each width from 1 to 12 columns, the fill runs ahead again
  before each stall, and ``out_tready`` falls once for each length from 1
  to 20 cycles, after a lead of full-rate flow that ends the stall 17
  cycles after the flow starts, and at least 8 cycles. A strip holds rows
  for its 20 stalls with about 60 to spare.

The lead follows from a sweep of leads from 8 to 16 cycles at every width,
run at three lanes on the sources without the admission rule while the run
was written. Every miss came where a row takes as many groups as output
beats (1, 2, 3, 5, 6 and 9 columns), with the stall ending 17 to 20 cycles
after the flow started, and each of these widths misses with the stall
ending at 17. With the rule, no pixel of the sweep took more than 16
cycles at three or four lanes.

The run fails on a pixel over 16 cycles, on one that measures none and
when a strip's flow runs out before its last stall. ``make stall-selftest``
takes the admission rule out of a copy of the release 1.2 tree with
``tests/cases/admission_removed.patch``, runs the stall run at three lanes
and passes only when it fails at 17 cycles. CI runs it.

============================= ========= ============== ===================
RTL                           ``LANES`` worst latency  result
============================= ========= ============== ===================
without the admission rule    3         17 cycles      fails at 1, 2, 3,
                                                       5, 6 and 9 columns
with the rule                 3         16 cycles      passes
with the rule                 4         16 cycles      passes
============================= ========= ============== ===================

A latency run now takes 259,444 cycles at three lanes. The rule changes no
figure of the other runs, since in steady state its two terms cancel (run
record ``admission_all``).

These are weaknesses of the run:

* The stall patterns are fixed, and the seed moves only the phase of
  ``fill_clk``. Random stalls were run only in a probe during release 1.8.
* The flow is zero and the fill far ahead, so stalls next to conflicts,
  forced writes or resets are held only to the monitor's 64-cycle rule.
* The narrow strips stall once at each length, after one lead. Other
  leads were run only in the sweep.

What is not covered
-------------------

* Metastability. The fill reset is stepped across the clock phases (S1), but
  an RTL simulation resolves every crossing cleanly.
* The exact point of a fill abort. The bench checks that the aborted strip's
  output is a correct prefix closed as specified, not how many pixels it
  holds.
* A configuration beat in the middle of a row, and more than ``H`` rows of
  flow after a configuration.
* Forced writes and bank conflicts are inferred from the model, not seen. The
  stall counts are estimates, and a latency fault that occurs only next to a
  conflict or a forced write is not reported.
* Mode ``shift`` and the scan chains, and timing. Findings R8, R9 and R10
  concern the floorplan, the crossings' timing and the power grid, and are
  covered by the layout flow and the sign-off checks, not by this bench.
* ``fill_clk`` at another period than 1.25 ns.

Release 1.4 runs
----------------

The release 1.4 bench is the release 1.2 bench with
``eco/view_select/bench.patch`` applied after it in
``build/view_select/tree``, and its model takes
``eco/view_select/model.patch``. The model reads ``view_select`` from each
configuration beat and sets ``t`` to 0 or 256 for the strip. The bench still
sends random values in the reserved bits [47:43]. With ``+view_select=N``
every configuration beat of any run carries that value (0 by default, and a
value outside 0 to 3 fails the run), and a mismatch message names the
strip's value.

=================== ===================================================================
run                 what it covers
=================== ===================================================================
``view_select``     Each value on three strips, with column 0 at ``r`` = 0 and a column
                    at ``r`` = 255, curves with zero entries and flows that give pixels
                    with both curve weights 0, the left alone 0 and the right alone 0,
                    and one strip of flat images of opposite value, so that a share of
                    255 against 256 shows. Then 13 strips back to back, twice, whose
                    order covers every ordered pair of values, the second pass reversed
                    under output back-pressure. Then each reset (core, fill, both) once
                    mid-strip and once just after a strip's last flow beat, each followed
                    by strips at 1 and 2; the fill resets abort strips in flight. It fails
                    if a value lacks any of those cases, if a configuration beat is taken
                    with nothing of the strip before in flight, or if a pixel next to a
                    switch keeps its share, and prints the pixels checked a value.
=================== ===================================================================

``make view-select-values`` runs ``workload`` and ``latency`` at values 1,
2 and 3 and holds them to 0.8 pixels per lane and cycle and 16 cycles with
the figure check of ``make eco-scales``. Every value gives 0.9567 pixels per
lane and cycle and a worst latency of 14 cycles at ``LANES`` = 3.

On broken copies of the doubly patched RTL the ``view_select`` run caught
every one of 19 edits of the view select: the decode constants, the ramp
masks, the floor of 1 on WR, the field bits and their order, the hold
multiplexers, and a configuration applied while G+1 to G+3 still hold
pixels. Only ``view_select`` catches the last one among the release 1.4
runs, so it must stay in the sign-off list. On a model copy that blends
value 2, it failed on 599 beats.

These are weaknesses of the new run:

* With ``+view_select`` at 1 or 2 the curve no longer reaches the output, so
  ``scale`` and ``weights`` test the curve only at 0 and 3.
* The run prints no latency figure, because its random flow leaves no
  conflict-free pixels; the latency at each value comes from ``latency``.
* A configuration applied while G still holds the last group of the strip
  before, which dropping ``!group_valid`` from the condition that applies it
  allows, survives this run. ``apply_drained`` catches it.

The ``apply_drained`` run sends 17 strips of 3 columns and 3 rows back to
back, each at another ``view_select`` than the strip before, with lanes that
read three words of one bank in each image, so that every group stalls two
cycles at A. Each last row follows the row before after 0 to 7 idle cycles,
and the next configuration beat is taken in the cycle after it, so that at
gaps of 3 and 4 cycles the last group still waits in G, with G+1 to G+3 empty,
while that beat is held. Without ``!group_valid``
(``eco/view_select/mutants/no_group_drained.patch``) the run fails at both
``LANES`` values, at seeds 1 to 3 and at ``clk`` periods of 0.8, 0.909, 1.0,
1.37 and 2.0 ns. At seed 1 it prints ``strip 5 row 2 beat 0 at view_select 0:
expected 0000 d0ca 586f b08d user 0 last 1, got 0000 5ebc 81a1 f80d user 0
last 1`` and ``apply_drained: the last row of 4 strips came out wrong while
the next configuration beat was held behind it``. Without ``beats == 0``
(``no_beats_drained.patch``) it passes, as every other run does, because the
skid holds flow beats only while G holds a group, and ``!group_valid``
therefore implies ``beats == 0``. Both k-induction and PDR proved this on a
copy of the flow ingress with every input free, at both ``LANES`` values, so
no stimulus can catch that mutant. ``tests/formal/apply_drained.py`` repeats
this proof on the flow ingress of the doubly patched RTL, which is the same
file as in the block's and the release 1.2 RTL, at ``LANES`` = 3 and 4.
k-induction and PDR prove the term redundant at both in about 5 seconds.
``make formal`` runs it. With ``--mutant no-group`` it drops ``!group_valid``
instead and must fail, which ``make formal-selftest`` checks.

The release 1.4 sign-off configuration runs ``view_select`` in place of
``scale_switch``, since the sign-off command takes at most 12 runs.
``scale_switch`` stays in the release 1.2 configuration.

Speed grade runs
----------------

The 1.1 GHz grade runs the locked testbench with both bench patches, as
release 1.4 does, and adds no bench change. Its sign-off configuration lists
the twelve runs of release 1.4, and the sign-off command adds
``+period_ns=0.909`` from the design's clock, so the core clock runs at
0.909 ns while the bench keeps ``fill_clk`` at 1.25 ns. The workload gives
0.957 pixels per lane and cycle and a latency of 14 cycles, as at 1.0 GHz,
because the workload strip stays bound by the lanes.

``make fast-view-select`` runs ``view_select`` and ``apply_drained`` and the
workload and latency at every select value, and ``make fast-narrow`` the
narrow run at 80, 64 and 48 columns, all with ``+period_ns=0.909``:

============ =============== ================== ===========
``W``        fill bound      held to            result
============ =============== ================== ===========
80           1.21            0.8                0.9637
64           0.970           0.7758             0.9104
48           0.727           0.5818             0.7256
============ =============== ================== ===========

The bench's own rule for the narrow run takes a row as 20 core cycles, so
each run passes ``+rate_floor`` with the grade's rule of 0.8 x min(1,
W / 66). The runs also meet the bench's stricter line (0.64 at 48 columns).
At 48 columns the rate lies within 0.3% of the fill's bound.

Memory derivative runs
----------------------

The memory derivative (``viu_mem64``) runs the locked testbench with both
bench patches at 1.0 GHz, as the metal ECO does, with the project's own
view of ``fakeram_256x64`` (a write replaces the word). Its sign-off
configuration lists the same twelve runs. Because the derivative is cycle
for cycle the release 1.4 function, ``make mem64-figures`` runs each case
below on the derivative's RTL and on the metal ECO's and passes only if
every figure printed by the bench is equal on both sides:

* the twelve sign-off runs and ``apply_drained``,
* ``workload`` and ``latency`` at ``view_select`` 1, 2 and 3,
* ``narrow`` at 64 and 48 columns.

These give 27 figures, among them a latency of 14 cycles in every run but
the narrow run at 48 columns (13 cycles on both sides) and
0.9567 pixels per lane and cycle on the workload at every select value.
``make mem64-figures-selftest`` raises one latency of a copy by a cycle and
passes only if the comparison then fails.

The wrapper has no operator or condition of its own, so the sign-off's
mutant draw finds nothing in it. ``make mem64-wrapper-mutants`` applies
each patch of ``tests/cases/mem64_mutants`` to a copy of the wrapper and
runs the workload, which compares every pixel with the reference model:

====================== ===================================================
mutant                 change
====================== ===================================================
``swap_read``          each half drives the other half's read data
``swap_write``         each half stores the other half's write data
``drop_high``          the high half is left out
``tie_low_enable``     the low half's chip enable is tied low
``tie_high_write``     the high half's write enable is tied low
``tie_low_address``    the low half's address is tied to word 0
``tie_high_data``      the high half's write data is tied low
====================== ===================================================

The run fails on every one at the first beat of the first strip. A patch
that changes only a comment survived, as it must, and the target then
failed. A mutant that swaps both the read and the write data of the halves
is left out, because it stores and returns every bit in the same place and
changes no output.

``make mem64-link-selftest`` synthesizes a copy of the derivative's file
list with the block's wrapper on the derivative's kit. It passes only if
synthesis fails to link ``fakeram_256x128``.

Compact outline runs
--------------------

The compact outline (``viu_compact``) runs the locked testbench with both
bench patches at 1.0 GHz, as the metal ECO does, on the same sources as the
metal ECO's RTL, laid out in a smaller outline. Its sign-off configuration
lists the same twelve runs. ``make compact-figures`` runs the same 21 cases
as ``make mem64-figures`` on the compact's sources and on the metal ECO's
and passes only if every one of the 27 figures is equal on both sides, and
``make compact-figures-selftest`` raises one latency of a copy by a cycle
and passes only if the comparison then fails. Both sides build the same
RTL, so the comparison shows that the compact's make calls and bench set-up
give the released figures; the layout is held to that RTL by the
equivalence of its final netlist, by the sign-off's gate-level runs and
by the scan shift and reset simulations of the final netlist.
