cortege-viu design review
=========================

Before design work began, the plan was reviewed against the requirements by
working concrete cases through it. Each finding below gives the failing case,
its severity, the fix now in the design and the test or run that covers it.
Findings S1 to S4 came from a second review of the revised plan. The runs in
the last column are those of the testbench unless the row names a flow step,
and the release run is that of release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 31 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The kit's model of ``fakeram_256x128`` ORs each write into the old word
       and starts as X. A first write leaves X in its zero bits, and a reused
       ring slot reads back the OR of two rows.
     - high
     - The project simulates against its own model of the macro, in which a
       write replaces the word. It is named as the macro's model for sign-off
       and described in the rebanking note.
     - strips (ring reuse over more than 64 rows, words from all ones to all
       zeros); release run: strips passed on the RTL and on the final netlist
   * - R2
     - With row counts restarted at each strip, the first rows of a strip were
       written into slots that the last rows of the previous strip (H = 100)
       still read. During a flow pause nothing held the fill back.
     - high
     - Running row counts continue across strips with a base for each strip.
       The fill waits for the rows that accepted pixels still read and for the
       next flow beat's row minus 15.
     - strips (H = 100 then H = 40 with the fills always valid, and a flow
       pause of 200 cycles within a strip); release run: strips passed on the RTL and on the final netlist
   * - R3
     - Flow beats were accepted before their rows had arrived, so the first
       pixels of a strip waited about 350 cycles for the fill against a bound
       of 16.
     - high
     - ``flow_tready`` rises only when the next beat's rows are resident in
       both images, its configuration is applied and the output FIFO has room.
     - latency (every conflict-free pixel, first beats of each strip
       included), conflict (one fill at 25%); release run: latency and conflict passed, worst conflict-free latency 14 cycles
   * - R4
     - Vertical flow at a strip's first and last rows read slots outside the
       strip. A column clamp at 126 moved column 127. With output columns tied
       to window columns, westward flow at a strip's west edge clamped to
       column 0 and smeared the seam.
     - high
     - Sample points are clamped in 1/16 pixel to window columns 0 to 127 and
       to rows max(y - 15, 0) to min(y + 15, H - 1). The second taps are at
       min(c + 1, 127) and min(r + 1, H - 1). The configuration carries a
       column offset.
     - edges; release run: edges passed on the RTL and on the final netlist
   * - R5
     - At ``LANES`` = 4 with the fill far ahead, the write buffers stayed full
       and the later fill words were forced. That cost about 5 stall cycles a
       row and left 0.80 to 0.86 pixels a lane a cycle before any conflict.
     - medium
     - A write is forced only for the row that the waiting flow beat needs.
       Otherwise a full buffer holds the fill FIFO, and the fill stream waits.
     - workload (``LANES`` = 3 and 4, stall cycles counted by cause),
       conflict; release run: workload passed at 0.957 pixels a lane a cycle (``LANES`` = 3); ``LANES`` = 4 passes in CI
   * - R6
     - A configuration beat right after a strip's last flow beat was applied
       while that beat's pixels were still in the pipeline. They were blended
       with the next strip's ramp and curve, and the next strip's first beat
       took 17 cycles against a bound of 16.
     - high
     - ``flow_tready`` is low from a configuration beat until the previous
       strip's last group has left stage G+3 and the configuration is applied.
       Values derived from the configuration are formed by G+3 and travel
       with their group.
     - strips (back-to-back strips with different ramps and curves), latency; release run: strips and latency passed
   * - P1
     - A beat taken on the edge after ``rst_n`` was asserted was lost. The two
       halves of a fill FIFO left reset on different edges. A fill reset left a
       stray pixel that shifted the next strip, and after ``rst_n`` alone the
       fill stayed a strip ahead.
     - high
     - Handshake outputs are gated by the asynchronously asserted reset, and
       each reset is synchronized into both domains. An aborted strip's partial
       beat is closed with ``out_tlast``. After any reset the host restarts
       all three streams at a common strip boundary.
     - reset_core, reset_fill, reset_both; release run: reset_core, reset_fill and reset_both passed on the RTL and on the final netlist
   * - R8
     - With 18 um channels the macro row is 221.8 um wide. A ``LANES`` = 3
       build near 6,100 um2 of cells has a core of about 219.4 um, and the row
       does not fit.
     - high
     - The channel is sized from its load of about 280 nets, with a floor of
       12 um, so the row fits any core wider than 198 um. The floorplan takes
       the width from each build's synthesis.
     - floorplan of each ``LANES`` build, CI floorplan check; release run: channels of 21.46 to 21.51 um, floorplan check passed
   * - R9
     - The read pointer's crossing into ``fill_clk`` was bounded by 1.25 ns,
       longer than its 1.0 ns launch period. Bits of successive Gray codes
       could arrive out of order, and the full flag could see a code that is
       not adjacent.
     - medium
     - Every crossing path is bounded to 1.0 ns, the shorter period, in both
       directions, and the spread of arrival times across each Gray bus is
       measured on the routed design and held to the same 1.0 ns. Successive
       steps of a pointer leave at least that far apart, so a smaller spread
       keeps them in order at the first stage.
     - timing in ``func`` at the synchronizers' first stages, and the Gray
       bus spread on the routed design (``make measure``); release run: crossings and timing passed, Gray bus spread 17.6 to 49.8 ps at SS
   * - R10
     - With M1 rails fed every 30 um the rail alone drops 43 mV (6.1%), and
       every 20 um it drops 19 mV of the 21 mV budget before the stacks and
       the mesh.
     - medium
     - The rails run on M1 and M2 as followpins. M9 straps feed them about
       every 20 um a net through via stacks to M2, and M8 straps join the M9
       straps. The power document derives the pitch.
     - static IR on the first placed database, sign-off's IR check; release run: static drop at SS 1.28% (8.04 mV) on VDD and 1.52% (9.57 mV) on VSS in the ir check
   * - S1
     - ``fill_rst_n`` entered the core through an asynchronously asserting
       reset synchronizer. Its change could fall inside the setup window of
       core control registers that keep running, so they saw the abort on
       different edges or went metastable.
     - high
     - ``fill_rst_n`` reaches the core through a plain two-flop synchronizer.
       The abort and the core side's FIFO reset are driven from that registered
       level only, and the minimum reset length includes its delay.
     - reset_fill (fill reset at each phase of ``clk``), sign-off's crossings
       check; release run: reset_fill and the crossings check passed
   * - S2
     - When both occlusion weights times the ramp are 0, the normalization
       divides by zero. A ramp that gives the right image 0 at the first column,
       with a left flow that selects a curve entry of 0, does this.
     - medium
     - The specification sets t = r when WL + WR = 0, so the pixel is mixed by
       the ramp alone.
     - weights; release run: weights passed
   * - S3
     - A fill reset while the next strip's configuration was held left that
       configuration to a strip with no flow beats, and ``flow_tready`` stayed
       low until ``rst_n``.
     - high
     - The abort drops any configuration that is held or applied. Only a
       configuration accepted after the abort starts a strip.
     - reset_fill (fill reset in each cycle around a configuration beat); release run: reset_fill passed
   * - S4
     - With short strips the fill recorded strip bases several strips ahead
       and overwrote the next strip's recorded base.
     - high
     - Each strip's base is the previous base plus the previous height. The
       fill's ``tuser`` word only finds the first strip after a reset.
     - strips (eight strips of 8 rows with the fills far ahead); release run: strips passed
   * - V1
     - Control mutant 97 lengthened the worst conflict-free latency of the
       ``strips`` runs from 14 to 15 cycles without failing a run, and no run
       held every pixel of the longest-waiting cases to the bound.
     - medium
     - The cases with the longest wait were derived from the grouping logic
       (row ends, masked groups, groups formed with no beat waiting, strip
       starts), and each of their conflict-free pixels is held to 16 cycles.
       The mutant's worst is 16 cycles, and the verification notes give why
       no case reaches 17.
     - latency (with the ``latency_worst`` cases); 14 cycles at ``LANES`` = 3 and 12 at ``LANES`` = 4
   * - V2
     - The proof on which the judgement of mutant 102 rests was run by
       neither make nor CI.
     - low
     - ``make formal`` runs it, CI runs it, and an undecided engine fails it.
     - ``make formal`` in CI
   * - V3
     - The Gray spread script held the write pointers to their launching
       period of 1.25 ns, while this table bounds every crossing to 1.0 ns.
     - low
     - The script holds every Gray bus to the shorter period, 1.0 ns, which
       is the crossing bound of the constraints (R9).
     - Gray spread in ``make measure`` on both release layouts
   * - V4
     - Mutant 22 of the four-lane general draw survived on an argument and
       runs, not a proof.
     - medium
     - A proof of the flow ingress, group pipeline and output stage at four
       lanes, unmutated against mutated, shows equal output beats, cycle by
       cycle, with the datapath, banks and arbiter abstracted. One path stays
       outside it: after an abort of 8 to 10 cycles the mutant can let the
       fill start up to 4 cycles earlier, which moves timing only, by an
       argument in the verification notes.
     - ``make formal`` (both engines pass) and ``make formal-selftest`` (a
       mutant that sets every close flag fails), both in CI
   * - V5
     - The four-lane rate at 80 columns, 0.820, rested on one seed with
       2.5% margin.
     - low
     - The narrow run at 80 columns ran on ten seeds of the bench: 0.8197 to
       0.8609, the lowest at seed 1. No run fell under 0.8. The lowest figure
       stands in the specification's note.
     - ``make lanes4-narrow-seeds`` (seeds 1 to 5) in CI and in ``make
       signoff``, with its self-test at 0.85

   * - D1
     - A window row takes 20 core cycles to fill, and four lanes finish a
       row of ``W`` columns in ``W / 4`` cycles, so below 80 columns the fill
       bounds the rate at ``W / 80`` a lane (0.8 at ``W`` = 64). The workload
       run covered only ``W`` = 128, where each bank is free about one cycle
       in four and has no write margin.
     - medium
     - The specification states the rate by strip width and lane count: 0.8
       of the fill's bound of ``W / (20 LANES)``, and at least 0.8 wherever
       that bound is 1 or more. The integration notes and the release notes give the
       widths for which each claim holds.
     - ``make lanes4-narrow`` (``narrow`` at ``W`` = 104, 80 and 64, four
       lanes, stall cycles by cause) and ``make eco-narrow`` (``W`` = 64 and
       48, three lanes), both in CI and in ``make signoff``
   * - D2
     - A cells ceiling of 140,000 with the size check's allowance of 1.5
       passed a netlist three times the derivative's size.
     - low
     - The derivative's limits set 120,000, twice the planned 50,000 scaled
       by the four-lane synthesis.
     - sign-off check ``size`` of ``viu_lanes4``
   * - D3
     - The derivative's risk list ranked the output TREADY first, though it
       drives only the output register, FIFO pointer and credit return
       within the same 320 ps at any lane count, and left out the paths
       with the least slack.
     - low
     - The risks are ranked by measured slack: the occlusion lookups with
       ``curve_scale``, the address unit's fraction products, then the
       crossbar's settled-address and read paths.
     - the derivative's run record (placed and routed slack of each group)
   * - D4
     - An early sign-off on a placed DEF that CI had not built fails, and
       the derivative's CI entry left out coverage and mutants.
     - low
     - CI builds the derivative through global placement and runs its
       floorplan check, early sign-off and equivalence on that DEF, and its
       bench with coverage and mutants.
     - ``make lanes4-ci-layout`` and ``lanes4-ci-bench`` in ``make ci``; CI
       time in the release notes

Rows V1 to V3 are the findings of the review of release 1.1, rows V4 and V5
those of the review of release 1.3, and rows D1 to D4 those of the review of
the four-lane derivative's plan.

The plan of release 1.4, the spare-cell base and the view select, had a
review of its own. Its findings reuse the ids S1 to S3 and are listed apart:

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 31 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - The routes first listed for the right image alone cannot reach
       ``t`` = 256. With ``ramp_start`` = 0, column 0 has ``r`` = 0, so
       clearing WL also gives WR = 0, ``S`` = 0 and ``t`` = ``r`` = 0, the
       failed camera's pixel. Forcing ``r`` cannot reach 256 either.
     - high
     - The select clears the ramp share for the left image and, for the
       right image, clears the ramp complement and sets bit 0 of WR, so
       the blend takes its left-zero branch. ``t`` is 0 or 256 in every
       case, ``S`` = 0 included.
     - ``view_select`` (every value at ``r`` = 0 and 255, both and one curve
       weight 0, a value change between strips in flight, an abort and each
       reset mid-traffic); ``make view-select-values``; the release 1.4
       sign-off runs of ``viu_metal_eco``
   * - S2
     - The scan stitch traces every scan flop's clock to a port and stops on
       a spare flop's tie cell, and the chain check fails on every spare flop
       outside a chain, on the base and on the ECO.
     - medium
     - The stitch, the reorder and the chain checks leave out scan flops
       whose name matches ``spare_*`` and whose clock comes from a tie cell.
       Releases 1.1 to 1.3 rebuild bit for bit.
     - the base built to its merged GDS; ``make spare-check-floorplan`` and
       ``make metal-check-floorplan`` (chains on both layouts);
       ``make spare-selftest`` (a spare flop moved onto the clock fails the
       chain check); scan shift through every chain of the ECO layout
   * - S3
     - The spares push the base over release 1.1's limit of 64,500 placed
       cells.
     - medium
     - ``viu_spare`` has its own limits, 66,500 placed cells and 3,900 hold
       buffers, derived in the floorplan document by the four-lane
       derivative's rule with the spares counted.
     - ``make spare-measure`` on the base layout


The review also recomputed the bank map, the merging of equal reads, the
ring size, the port bandwidth, the output packing, the outline, the pins per
edge, the read, address and stall timing, the latency and the power, and
found them sound.

The plan of release 1.5, the 1.1 GHz speed grade, had a review of its own
with findings F1 to F5. Rows T1 to T4 cover four goals of the release that
the findings do not: the grade's own limits, one release run for all six
configurations, the CI time and the test gap that release 1.4 left open.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 31 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - Port budgets taken as a share of the 0.909 ns period loosen the
       specification's port delays (591 ps on ``out_tready`` against
       650 ps), so a path that signs off at 0 ps misses by 59 ps on the chip.
     - high
     - Every port budget of the grade stays in picoseconds as at 1.0 GHz.
       The grade's constraints set only the core period and the crossing
       bound and read the block's port constraints as they are.
     - the port budget items of the ``viu_fast`` sign-off (sdc and slack
       checks); output TREADY in the grade's group slack table (+82.7 ps at
       placement at 1.1 GHz)
   * - F2
     - A crossing bound of 1.0 ns outlasts the 0.909 ns core period, so two
       steps of a Gray pointer can overlap at the fill side.
     - medium
     - Every crossing bound of the grade, on the Gray pointers, the FIFO
       words and the reset synchronizers, is 0.909 ns in both modes, and the
       Gray spread measurement takes the shorter period from the
       constraints.
     - the constrained and crossings checks of the ``viu_fast`` sign-off
       (``max_delays_ns`` 0.909); ``make fast-measure`` (Gray spread limit
       909 ps, widest 27.1 ps at SS)
   * - F3
     - The locked bench cannot run an 880 MHz fill clock, and at
       ``+period_ns=0.909`` a row takes 22 core cycles, so the narrow-strip
       rule as first stated fails (0.727 at W = 48 against 0.8).
     - medium
     - The fill clock stays at 800 MHz, the specification states the
       grade's rate by ``W / (22 LANES)``, and every bench run of the grade
       sets ``+period_ns=0.909``.
     - the ``viu_fast`` sign-off bench (the command adds the design's
       0.909 ns period); ``make fast-narrow`` at 80, 64 and 48 columns held
       to 0.8 x min(1, W / 66); ``make fast-view-select``
   * - F4
     - A cells ceiling of 120,000 broke the rule used for the four-lane
       derivative.
     - low
     - 105,000, twice the planned 50,000 with 5% for the faster target.
     - the size check of the ``viu_fast`` sign-off
   * - F5
     - A die ceiling of 40,000 um2 applied the cells' growth to the macros
       and the pin margin.
     - low
     - 39,500 um2, and the project's utilization check stays the binding
       test.
     - the die goal of the ``viu_fast`` sign-off (37,807 um2);
       ``make fast-check-floorplan`` (53.8% starting utilization)
   * - T1
     - The spare base's limits came from its adopted layout, one hold buffer
       above its figure.
     - medium
     - The grade's limits, 3,500 hold buffers and 66,000 placed cells, were
       derived from its first routed layout and written into the floorplan
       document before any later run, and are not changed after.
     - ``make fast-measure`` (3,070 hold buffers and 65,128 placed cells on
       the adopted layout, which is the first routed one)
   * - T2
     - Release 1.4 was signed off in two steps from two commits, because a
       record row and a make rule were missing in the first.
     - medium
     - One ``make signoff`` signs off all six configurations in two streams
       side by side, each target even when one before failed, after the kit
       and both patched trees are made.
     - the release run of commit 92e3a77 in a clean checkout: six
       ``SIGNOFF PASS`` and every project check in 1 hour 30 minutes, then
       ``make views views-selftest`` (release record of 1.5)
   * - T3
     - CI took 34 minutes at release 1.4 against an aim of 20, and the speed
       grade adds a flow through placement with its checks.
     - medium
     - ``make ci`` makes the kit and both patched trees, then runs eleven
       parts side by side within the machine's cores, each with its own log,
       and prints the tail of a part that fails. No check was dropped.
     - CI on a clean clone of commit 92e3a77 with nothing else running:
       17 minutes 34 seconds (release notes, test command)
   * - T4
     - Dropping ``beats == 0`` or ``!group_valid`` from release 1.2's apply
       condition survived every run.
     - medium
     - The ``apply_drained`` run in the view select bench patch fails on the
       condition without ``!group_valid``. The condition without
       ``beats == 0`` is proved to equal the design's, so no run can fail
       on it.
     - ``make view-select-drain-selftest``; ``tests/formal/apply_drained.py``
       in ``make formal``

The plan of release 1.6, the derivative on 256x64 macros, had a review of
its own with findings G1 to G5, all fixed in the plan and the limits before
they were locked.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 31 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - Stacked halves with touching halos (pitch 46 um) put the high half of
       a column whose low half sits at y = 51.84 um at 97.84 um, off the
       2.16 um grid, so its 139 pins lie 0.016 um off every M4 track.
     - high
     - Every macro origin lies on a multiple of 2.16 um. The stack pitch is
       47.52 um, with a placement blockage and cut rows over the 1.52 um
       between the halos.
     - the floorplan check on the derivative (origins on the grid, columns,
       orientation) and its self-test with a macro 1.08 um off the grid;
       the router's and the sign-off's access, DRC and LVS results
   * - G2
     - The kit's 256x64 model ORs a write into the old word and starts
       unknown, so the first fill word leaves every 0 bit unknown and the
       first pixel mismatches the reference model.
     - medium
     - The project's own view of ``fakeram_256x64``, in which a write
       replaces the word, is named as the macro's model in the derivative's
       sign-off configuration.
     - the bench of the ``viu_mem64`` sign-off; ``make mem64-figures``
   * - G3
     - A die ceiling of 39,500 um2 counted the taller row and the extra
       halos twice and would have passed an outline 4% over the rule.
     - medium
     - The ceiling is the block's 38,000 um2, and the taller row is taken
       from the south band.
     - the die goal of the ``viu_mem64`` sign-off and the floorplan check's
       utilization
   * - G4
     - The macro power counted only the added estimate, leaving out the
       Liberty clock energy of 2.7 mW a macro, so sixteen macros draw
       107 mW, 54% more than the block's eight, not a third more.
     - low
     - The plan states the macro and total power with the clock energy
       and projects the static drop at 2.0 to 2.1% against 3%.
     - the power and IR checks of the ``viu_mem64`` sign-off, read against
       the projection in the derivative's run record
   * - G5
     - The bench figures were to equal the spare base's, which is the
       release 1.2 function and never ran the view select runs.
     - low
     - The derivative's figures are compared with those of
       ``viu_metal_eco``, the release 1.4 function.
     - ``make mem64-figures`` (every figure of 21 cases equal) and its
       self-test; the derivative's run record

The plan of release 1.7, the compact outline, had a review of its own with
findings H1 to H3, all fixed in the plan before the derivative was built.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 31 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - H1
     - The plan claimed every target of the block, but the slot's core of
       32,998 um2 gives a starting utilization of 60.3%, and at 54% the same
       cells and macros need a die of about 37,700 um2. A floorplan check
       held to the figure that follows would relax a target without saying
       so.
     - high
     - The compact keeps every target of the block but the starting
       utilization, whose rule the slot replaces for this derivative alone.
       The floorplan check holds it to the slot (1.5:1, at most
       34,000 um2) and to a starting utilization of at most 61%, and the
       documents give its figure against that rule.
     - the floorplan check on the compact (60.2%, 33,804 um2) and
       ``make compact-floorplan-selftest`` (fails on a copy at 61.2% and on
       one over the slot); the die goal of the ``viu_compact`` sign-off
   * - H2
     - The cluster rule gives 50 clusters on the compact, and at the base's
       19 cells a cluster that is 950 cells, about 1.44% of the placed
       cells, below the spare check's 1.5%. The base's content rule gives
       the same counts over 50 clusters.
     - medium
     - The compact's cluster content is its own setting, 25 cells a cluster
       for a share of about 1.9%, the extra cells of the kinds a functional
       change uses most; the base's content and stage are unchanged.
     - the spare checks on the compact (1,250 cells, 1.90% of the first
       routed layout) and ``make compact-spare-selftest``; the bit-for-bit
       rebuild of releases 1.4 to 1.6 in the release run
   * - H3
     - The channel was compared with the 12 um floor of the row rule on the
       14.3 um of rows between the halos, while the rule measures from
       macro edge to macro edge.
     - low
     - The plan compares the 18.3 um between macro edges with the 12 um
       floor.
     - the floorplan step's own stop on a narrow channel and the floorplan
       check (channels of 18.22 to 18.27 um)

The admission patch of release 1.8 had a review of its own, which worked
the credit count through cycle by cycle and ran stall patterns against the
patched and the release 1.2 RTL:

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 31 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - A1
     - At three lanes, on a strip of 3 columns with the fill far ahead,
       ``out_tready`` low at 5 edges after 12 cycles of full-rate flow: the
       beat taken at the first edge with ``out_tready`` high again has 16
       output beats ahead and leaves after 17 cycles. A row takes as many
       groups as output beats at 1, 2, 3, 5, 6 and 9 columns, and all six
       widths fail. The first version of the patch applied the rule at four
       lanes alone, and the stall run ran only at 128 columns.
     - high
     - The rule applies at every lane count. Since release 1.9 it is part
       of the block's RTL, so every configuration carries it, and the stall
       run stalls on strips of every width from 1 to 12 columns.
     - the stall run in every configuration's ``latency`` run (16 cycles
       at 1, 2, 3, 5, 6 and 9 columns at three lanes) and ``make
       stall-selftest`` (fails at 17 without the rule)
   * - A2
     - The microarchitecture and the RTL comment placed G's credit at the
       edge that takes the new beat, one edge late, and called the
       returning credit held back where it is added to the count.
     - low
     - Both describe the count as the RTL forms it.
     - the microarchitecture, section Output FIFO

Release 1.9 carries the rule to the three-lane configurations, through the
block's RTL. A review of that change read the requirements, the RTL diff
and the plan's text, and ran sweeps and random stalls against the old and
new RTL at three and four lanes:

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 31 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - B1
     - The change edits the block's RTL, which earlier releases kept
       frozen, so no recorded three-lane layout rebuilds from it, and
       neither ECO derivation can run on a base whose logic differs. The
       old and new RTL differ at ``flow_tready`` cycle by cycle: in the
       same ``latency`` run the old RTL takes 16 cycles after stalls of 8
       and 9 cycles where the new one takes 14, and 17 in the stall run.
     - high
     - Release 1.9 is a new release of every configuration. Each is laid
       out once from its own synthesis and signed off again, the two ECO
       configurations included, whose scripts stay in the tree and run at
       commit 007b5c2. The release notes and the ECO documents say so.
     - the release run of 1.9 (every configuration in ``SIGNOFF PASS``)
   * - B2
     - The documents of the first version still said that the three-lane
       configurations lack the rule and take 17 cycles, named targets that
       no longer exist (``lanes3-stall``), and gave the rule's three-lane
       figure as 15 cycles where the stall run on narrow strips measures
       exactly 16.
     - medium
     - The plan's, interface's, verification and release texts describe
       the rule in every configuration and give 16 cycles.
     - the documents of release 1.9

Checked and found sound by the reviewer: single stalls of 1 to 24 cycles
after leads of 0 to 30 cycles on 1, 2, 3, 5, 6 and 9 columns, and random
``out_tready`` windows with the flow valid at 100, 85 and 50% on strips of
1 to 128 columns, at three and four lanes, all within 16 cycles; the
workload rate (0.9567), the steady latency (14 cycles) and the narrow rates
from 8 to 128 columns equal to four digits between old and new RTL; the
conflict, strips, edges, weights, random and reset runs; 150 short strips
with random stalls drained in order; no deadlock, since ``credits`` and
``popped`` reset together, abort markers reserve nothing, ``credit_hold``
errs only on the safe side and an empty pipeline always admits. Not
reached: latency across strip boundaries on narrow strips (every such
pixel was excluded as a forced write), an abort during a stall, the timing
of the longer path into ``flow_tready``, netlist runs, the proofs and the
view select tree.
