Release notes
=============

``viu`` is the view interpolation unit of a stereo 360 camera processor, one
flat ASAP7 block at 1.0 GHz with eight ``fakeram_256x128`` memories and
``LANES`` = 3 lanes. Releases 1.2 to 1.7 each add a configuration beside
those of the releases before it, release 1.8 mends the four-lane one,
release 1.9 carries that mend to every configuration, and one ``make
signoff`` rebuilds and signs off every configuration. The newest release
comes first.

Release 1.9: admission in every configuration
---------------------------------------------

.. image:: ../runs/final_picture.png
   :width: 360
   :alt: routed block of release 1.9

Release 1.9 puts the flow admission rule of release 1.8 into the block's
RTL, so the seven three-lane configurations carry it too. Before, a flow
beat taken as a stall of ``out_tready`` ended could leave after 17 cycles
on strips of 1, 2, 3, 5, 6 and 9 columns at three lanes. The stall run now
ends every ``latency`` run of every configuration's bench, on strips of
every width from 1 to 12 columns beside the 128-column bursts, and ``make
stall-selftest`` shows it failing at 17 cycles without the rule. Every rate
and steady latency that the documents state is unchanged. The picture is
the block's new layout (``make picture-final``).

The seven three-lane configurations were laid out again from synthesis,
``viu_eco`` and ``viu_metal_eco`` included, since neither ECO derivation
matches its new base (run record ``admission_all``). Their scripts stay in
the tree and run at commit 007b5c2. The layout flow gained two stages
after the ECO stage, and the block changed its macro clocking:

* ``8_skew`` gives each port register that the settings name a buffer of
  its own ahead of its clock pin. Only the compact names one, the first
  flop of scan chain 5, which its first sign-off read 50.1 ps ahead of the
  port registers' mean against the limit of 50.
* ``8_hold`` repairs hold with the fast corner alone and then times setup
  at SS. With both corners loaded the fast scene had passed flow port
  paths that missed hold at FF by 2.5 ps on the block's first layout.
* The block clocks its macros' write data late, as the spare base does,
  because its early macro clock left two macros short and their write
  data took 1,148 hold buffers. Its own limits come from the new layout by
  the derivative's rule (floorplan document).

The figures are in the README. One ``make signoff
SIGNOFF_RECORD=--record`` on the sources of commit 071f1ba signed off seven
configurations, and ``make compact-signoff`` on those of commit 24f16ff the
compact. At 24f16ff the other seven final DEFs rebuild bit for bit, and
``viu_lanes4`` keeps its release 1.8 layout. ``make views views-selftest``
built and checked the views of releases 1.2 to 1.9. CI on a clean clone of
commit da18e11 passed all 18 parts in 13 minutes 4 seconds.

Open on release 1.9:

* The block holds 3,507 hold buffers against its own limit of 3,500, so
  ``make signoff`` fails on the block's ``make measure``, listed in
  ``signoff/pending``. Bank 1's write data starts partly at the bank's
  ``head`` register, which no clock gate serves and which the late
  write-data clocking therefore does not delay.
* No release run from a clean checkout was made.
* Detailed routing of the seven new layouts started with 6 to 51 gcell
  edges over the router's reserve, not with none, and closed each with no
  violation.
* The hold repairs of the clock tree, routing and ECO stages still time
  with both corners loaded. Only the last stage repairs with the fast
  corner alone.

Release 1.8: four-lane admission
--------------------------------

.. image:: ../runs/lanes4_final.png
   :width: 360
   :alt: routed four-lane derivative with the admission patch

Release 1.8 mends the flow admission of ``viu_lanes4``. At four lanes a
beat leaves as fast as one enters, and a flow beat taken as a stall of
``out_tready`` ended could wait behind 16 beats and leave after 17 cycles,
although ``out_tready`` stayed high from its transfer on. The admission
patch (``eco/admission`` at that release, in the block's RTL since
release 1.9) counts the credit that returns at the next edge
and keeps back the one that G can take, so at most 15 beats are ahead of a
new beat. It applies after the release 1.2 patches, in the derivative's
own tree, so no other configuration takes any of its inputs. The
derivative was laid out again from synthesis with no setting changed and
signed off. The picture is that layout (``make lanes4-picture-final``).

The specification's latency bound now reads with ``out_tready`` high at
every ``clk`` edge from the transfer of a pixel's flow beat to that of its
output beat. The derivative's bench ends every ``latency`` run with the
stall run, which holds every such pixel to 16 cycles after stalls of 1 to
20 cycles at 128 and 9 columns. The release 1.2 RTL fails it at 17 cycles,
the patched RTL passes at 16.

Its targets against release 1.3, from ``make lanes4-signoff`` on the
sources of commit e35759b (run record ``lanes4_admission``). Timing, power
and drop are at SS, hold at FF, and the drop is given for VDD and VSS:

========================= ============== ================ =================
target                    limit          release 1.3      release 1.8
========================= ============== ================ =================
setup at SS, mode func    met            +42.3 ps         +46.5 ps
hold at FF                met            +9.2 ps          +7.6 ps
scan shift setup at SS    met            +321.7 ps        +301.9 ps
synthesized cells         120,000        69,326           69,475
placed cells              own limit      76,861 (78,000)  76,321 (78,000)
hold buffers              own limit      3,214 (3,400)    3,019 (3,400)
outline, 1.5:1            42,000 um2     40,689 um2       40,956 um2
static IR drop            3% a rail      1.22%, 1.61%     1.46%, 1.66%
power                     no limit       97.01 mW         96.94 mW
port register skew        50 ps          28.9 ps          23.6 ps
latency, steady           16 cycles      12 cycles        12 cycles
latency after a stall     16 cycles      17 cycles        16 cycles
rate, W = 128             at least 0.8   0.969            0.969
rate, narrow strips       0.8 W / 80,    0.945, 0.820,    0.945, 0.820,
                          at most 0.8    0.707            0.707
coverage, lines, branches 90%            99.3%, 97.9%     99.3%, 97.9%
mutants, general, control 85%, 70%       90%, 90%         90%, 90%
DRC and LVS               clean          clean            clean
sign-off                  SIGNOFF PASS   SIGNOFF PASS     SIGNOFF PASS
========================= ============== ================ =================

The narrow rates are at 104, 80 and 64 columns. What changed for it:

* ``build/lanes4/tree`` is the release 1.2 tree with ``eco/admission``
  applied, and ``designs/viu_lanes4.json`` names its sources.
* The abort marker proof of mutant 22 and the apply proof at four lanes
  now derive their copies from the patched RTL. The survivors of the
  derivative's mutation draw are those of release 1.3, and mutant 22 lies
  at line 408 of the flow ingress.

The other seven configurations take none of the patch's inputs. The release
run of 1.8, one ``make signoff`` at commit 1d83b06 in a clean checkout with
the lock beside it and ``build/`` empty, rebuilt and signed off all eight
configurations in two streams in 2 hours 22 minutes. All eight ended in
``SIGNOFF PASS`` with nothing pending, every project check passed, the
four-lane derivative's final DEF was bit for bit that of its run at
e35759b and the other seven those of the release 1.7 record. ``make views
views-selftest`` passed in 5 minutes. Memory peaked at 42.3 GB. CI on a
clean clone of commit fe41529 passed all 16 parts in 11 minutes 14
seconds (release record).

Open on release 1.8, none of it pending at sign-off:

* Detailed routing of the derivative started with 17 gcell edges over the
  router's reserve, not with none, and closed with no violation.

Release 1.7: the compact outline
--------------------------------

.. image:: ../runs/compact_final.png
   :width: 480
   :alt: final layout of the compact derivative in its 33,804 um2 outline

``viu_compact`` is the release 1.4 function, view select included, at
``LANES`` = 3 and 1.0 GHz on eight ``fakeram_256x128``, for a chip whose
floorplan leaves the block a slot of at most 34,000 um2 at 1.5:1. Its
outline comes from the slot, not from a starting utilization: 548 rows,
a die of 225.18 x 150.12 um (33,804 um2), 10.6% smaller than the block's.
Its starting utilization, 60.2%, is held to the slot's limit of at most
61%, which replaces the block's 54% rule for it alone; every other target
of the block holds. The scheme is the block's on the smaller core: macro
origins at y = 47.52 um, channels of 18.3 um between macro edges, a 15.52
um fill strip and a 44.44 um south band. The interface is the block's.
``make compact-TARGET`` runs any target of the block on it in
``build/compact``. The picture is its final layout
(``make compact-picture-final``).

Its targets against the spare base and the metal ECO of release 1.4.
Timing, power and drop are at SS, hold at FF, and the drop is given for VDD
and VSS. The figures come from the sign-off runs and make targets of the
release run at commit 2f024d8, whose layout of the compact is bit for
bit its first routed layout of commit 61b4dd5 (see the release record and
the compact's run record in runs/):

========================= ============== ================== ================== ================== =========================
target                    limit          spare base         metal ECO          compact            run
========================= ============== ================== ================== ================== =========================
setup at SS, mode func    met            +20.2 ps           +21.0 ps           +53.1 ps           sign-off slack
hold at FF                met            +7.9 ps            +7.9 ps            +10.5 ps           sign-off slack
scan shift setup at SS    met            +336.0 ps          +336.0 ps          +339.6 ps          sign-off slack
synthesized cells         1.5 x plan     57,598             57,626             57,626             sign-off size
placed cells              own limit      66,226 (66,500)    66,226 (66,500)    65,894 (66,500)    make compact-measure
hold buffers              own limit      3,899 (3,900)      3,899 (3,900)      2,967 (3,400)      make compact-measure
spare cells               1.5 to 2.5%    1,064, 1.61%       1,064, 138 used    1,250, 1.90%       compact-check-floorplan
outline, 1.5:1            own limit      37,807 um2         37,807 um2         33,804 um2         sign-off goals
                                         (38,000)           (38,000)           (34,000)
starting utilization      own rule       53.7% (54%)        53.7% (54%)        60.2% (at most     compact-check-floorplan
                                                                               61%)
static IR drop            3% a rail      1.39%, 1.29%       1.39%, 1.29%       1.04%, 1.41%       sign-off ir
power                     no limit       91.27 mW           91.33 mW           91.49 mW           sign-off power
latency, conflict-free    16 cycles      14 cycles          14 cycles          14 cycles          sign-off bench
rate, W = 128             at least 0.8   0.957              0.957              0.957              sign-off goals
view select runs          as metal ECO   not run            14 cycles, 0.957   14 cycles, 0.957   make compact-figures
coverage, lines, branches 90%            100%, 99.7%        100%, 99.7%        100%, 99.7%        sign-off coverage
mutants, general, control 85%, 70%       93.3%, 85%         93.3%, 85%         93.3%, 85%         sign-off mutants
DRC and LVS               clean          clean              clean              clean              sign-off drc, lvs
sign-off                  SIGNOFF PASS   SIGNOFF PASS       SIGNOFF PASS       SIGNOFF PASS       sign-off
========================= ============== ================== ================== ================== =========================

What changed for it:

* The floorplan step takes a slot's area in place of the starting
  utilization where a configuration's settings give one, and keeps the
  rest of the block's rule. With no slot every script computes as before,
  so the layouts of releases 1.1 to 1.6 stay bit for bit.
* The floorplan check holds a configuration with a slot to the slot's area
  and to its own starting utilization limit, and
  ``make compact-floorplan-selftest`` shows it failing on a copy at 61.2%
  and on one over the slot.
* The compact's spare clusters have a content of their own, 25 cells a
  cluster (50 clusters, 1,250 cells, 1.90% of the placed cells), and the
  base's spare self-test runs on it as ``make compact-spare-selftest``.
* The timing plan compared the placed compact with the spare base before
  the first routed run; six groups moved by more than 15 ps, each traced
  to its paths (run record). The macro address group gained 120 ps.
* The first routed layout signed off, so it is the adopted one. Its limits
  of 3,400 hold buffers and 66,500 placed cells were derived from it and
  written into the floorplan document before any further run.
* Every bench figure equals the metal ECO's (27 figures of 21 runs, the
  view select and narrow runs included).
* CI adds the compact's flow part and its figure part, reports the cores
  each part keeps busy, and now holds 4 cores for each layout part.

Release run of 1.7
~~~~~~~~~~~~~~~~~~

The block is signed off at release 1.7, which adds ``viu_compact`` beside
releases 1.1 to 1.6. One ``make signoff`` at commit 2f024d8, in a clean
checkout with the lock beside it and ``build/`` empty, rebuilt all eight
layouts from the RTL to the merged GDS, signed each off and ran the
project's own checks on each, in two streams side by side, in 1 hour 48
minutes: release 1.1, its curve scale ECO, the four-lane derivative and the
memory derivative in one stream, and the spare-cell base, its view select
metal-only ECO, the speed grade and the compact outline in the other. All
eight runs ended in ``SIGNOFF PASS`` with nothing pending, and every
project check passed on all eight layouts. ``make views views-selftest``
then built and checked the hand-off views of releases 1.2 to 1.7 in 5
minutes. Every final DEF is bit for bit that of its recorded run, the
compact's that of its first routed layout (see the release record in
runs/). Memory, sampled every 10 seconds, peaked at 41.3 GB in use, with
16.4 GB in the largest process.

The release run was repeated at commit 8926d36 on the machine that
replaced the first, after the CI changes below, which touch no input of a
layout. It passed in 2 hours 58 minutes, with all eight configurations in
``SIGNOFF PASS``, every final DEF bit for bit the same and every recorded
sign-off figure the same, and ``make views views-selftest`` passed.
Memory peaked at 43.2 GB.

CI adds two parts for the compact: its flow through placement with the
floorplan, slot and spare checks and self-tests, the equivalence of its
placed netlist and its early sign-off, and the figure comparison with the
metal ECO. With them, and the five layout parts holding 8 cores each, CI on
a clean clone of commit 823e037 took 24 minutes 18 seconds, because the
layout parts ran one after another while each kept only 2 to 3 cores busy
(the report's new busy column). They now hold 4 cores each and run side
by side with the bench parts: on a clean clone of commit 2f024d8, with
nothing else running, ``.ci/run`` took 16 minutes 34 seconds, all 15 parts
passing (table in the release record).

On the machine that replaced it, the same CI took 25 to 30 minutes, with
every part 1.4 to 1.75 times as long. The four-lane part is now split into
its layout and bench halves, the abort marker self-test runs its mutant's
proofs without the cover search, and each layout part runs its checks,
equivalence and early sign-off side by side under ``make -j 3``. On a
clean clone of commit 8926d36, ``make ci`` then took 19 minutes 47
seconds there, all 16 parts passing.

Open on release 1.7, none of it pending at sign-off:

* Detailed routing of the compact started on a global route with 25 gcell
  edges over the router's 25% reserve (30 after the repair), where the
  spare base's had 22, not with none; no run stopped after global routing
  to read the map first. The edges lie on the macro pin edges, over the
  macros and at the foot of channel 2, and detailed routing closed with
  no violation.
* The static drop, 1.04% on VDD and 1.41% on VSS, is under the projected
  1.5 to 1.7%; why VDD fell and VSS rose against the base's was not
  traced. Both figures rest on the typical-only macro model.
* The compact holds 932 fewer hold buffers than the spare base, traced to
  the hold buffer report's groups only.
* The compact's spare clusters have not been used by an ECO.

Release 1.6: the memory derivative on 256x64 macros
---------------------------------------------------

.. image:: ../runs/mem64_final.png
   :width: 480
   :alt: final layout of the 256x64 derivative, sixteen macros in eight stacked columns

``viu_mem64`` is the release 1.4 function, view select included, at
``LANES`` = 3 and 1.0 GHz for a memory list that holds the 256x64 shape and
not the 256x128. Each tile bank is a pair of ``fakeram_256x64`` behind the
same ``viu_sram`` wrapper, the low half holding bits 63:0 (pixels 0 to 3)
and the high half bits 127:64, with clock, enable, write enable and address
shared. The interface is the block's, unchanged. The derivative's kit
set-up withdraws the 256x128 as well, and ``make mem64-link-selftest``
shows a synthesis of a copy that still names it failing to link. Both
halves of a bank stand in one column, low half south, at a stack pitch of
47.52 um on the 2.16 um origin grid. ``make mem64-TARGET`` runs any target
of the block on it in ``build/mem64``. The picture is its final layout
(``make mem64-picture-final``).

Its targets against the spare base and the metal ECO of release 1.4.
Timing, power and drop are at SS, hold at FF, and the drop is given for VDD
and VSS. The figures come from the sign-off runs and make targets of the
release run at commit 6f91bf4, whose layout of the derivative is bit
for bit its first routed layout of commit 5529322 (see the release record
and the derivative's run record in runs/):

========================= ============== ================== ================== ================== =======================
target                    limit          spare base         metal ECO          derivative         run
========================= ============== ================== ================== ================== =======================
setup at SS, mode func    met            +20.2 ps           +21.0 ps           +53.6 ps           sign-off slack
hold at FF                met            +7.9 ps            +7.9 ps            +6.8 ps            sign-off slack
scan shift setup at SS    met            +336.0 ps          +336.0 ps          +357.4 ps          sign-off slack
synthesized cells         1.5 x plan     57,598             57,626             57,547             sign-off size
placed cells              own limit      66,226 (66,500)    66,226 (66,500)    65,697 (66,500)    make mem64-measure
hold buffers              own limit      3,899 (3,900)      3,899 (3,900)      3,151 (3,500)      make mem64-measure
spare cells               1.5 to 2.5%    1,064, 1.61%       1,064, 138 used    1,064, 1.62%       mem64-check-floorplan
macros                                   8 x 256x128        8 x 256x128        16 x 256x64        mem64-check-floorplan
outline, 1.5:1            38,000 um2     37,807 um2         37,807 um2         37,807 um2         sign-off goals
static IR drop            3% a rail      1.39%, 1.29%       1.39%, 1.29%       1.12%, 1.10%       sign-off ir
power                     no limit       91.27 mW           91.33 mW           130.07 mW          sign-off power
latency, conflict-free    16 cycles      14 cycles          14 cycles          14 cycles          sign-off bench
rate, W = 128             at least 0.8   0.957              0.957              0.957              sign-off goals
view select runs          as metal ECO   not run            14 cycles, 0.957   14 cycles, 0.957   make mem64-figures
coverage, lines, branches 90%            100%, 99.7%        100%, 99.7%        100%, 99.7%        sign-off coverage
mutants, general, control 85%, 70%       93.3%, 85%         93.3%, 85%         93.3%, 85%         sign-off mutants
wrapper mutants           all killed                                           7 of 7             make mem64-wrapper-mutants
DRC and LVS               clean          clean              clean              clean              sign-off drc, lvs
sign-off                  SIGNOFF PASS   SIGNOFF PASS       SIGNOFF PASS       SIGNOFF PASS       sign-off
========================= ============== ================== ================== ================== =======================

What changed for it:

* The flow names the macro cell and the stacking in its settings, and the
  floorplan, power grid, libraries, timing, routing, merge and check
  scripts read them. With one macro a bank every script computes as
  before, so the layouts of releases 1.1 to 1.5 stay bit for bit.
* The floorplan check holds every macro origin on the 2.16 um grid, the
  columns and their stacking order and the orientation of every column, and
  its self-test fails on a macro off the grid, a flipped macro and swapped
  halves.
* The timing plan compared the placed derivative with the spare base
  before the first routed run. The macro groups lost 28 to 34 ps as
  planned, and the three other changes were traced to their paths (run
  record).
* The first routed layout signed off, so it is the adopted one. Its limits
  of 3,500 hold buffers and 66,500 placed cells were derived from it and
  written into the floorplan document before any further run.
* Every bench figure equals the metal ECO's (27 figures of 21 runs), and
  seven mutants that swap, drop or tie a half are all killed.
* The README was rewritten short, and the release notes of 1.0 to 1.6
  moved into this document.

Release run of 1.6
~~~~~~~~~~~~~~~~~~

The block is signed off at release 1.6, which adds ``viu_mem64`` beside
releases 1.1 to 1.5. One ``make signoff`` at commit 6f91bf4, in a clean
checkout with the lock beside it and ``build/`` empty, rebuilt all seven
layouts from the RTL to the merged GDS, signed each off and ran the
project's own checks on each, in two streams side by side, in 1 hour 51
minutes: release 1.1, its curve scale ECO, the four-lane derivative and the
memory derivative in one stream, and the spare-cell base, its view select
metal-only ECO and the speed grade in the other. All seven runs ended in
``SIGNOFF PASS`` with nothing pending, and every project check passed on
all seven layouts. ``make views views-selftest`` then built and checked the
hand-off views of releases 1.2 to 1.6 in 5 minutes. Every final DEF is bit
for bit that of its recorded run, the derivative's that of its first routed
layout (see the release record in runs/). Memory, sampled every 10 seconds,
peaked at 40.2 GB in use, with 14.0 GB in the largest process.

CI adds two parts for the derivative: its synthesis and flow through
placement with the floorplan and spare checks, the equivalence check of its
placed netlist and its early sign-off, and, in one short part, the figure
comparison with the metal ECO, the wrapper mutants and the link self-test.
The parts now start longest first, so the short simulator parts fill the
gaps at the end. On a clean clone of commit 2b2abf1 (documents and records
only after 6f91bf4), with nothing else running, ``.ci/run`` took 22 minutes
12 seconds, within the 25 minutes allowed. The parts' times:

================= ===== ======== ========
part              cores start    time
================= ===== ======== ========
lanes4            8     0m04s    9m33s
eco-bench         4     0m04s    8m21s
formal-selftest   3     0m04s    9m09s
bench             4     8m25s    7m02s
formal            3     9m13s    3m30s
spare             8     9m37s    4m53s
lanes             1     12m43s   0m12s
eco-scales        1     12m43s   0m03s
view-select       1     12m43s   0m05s
mem64-bench       1     12m46s   0m22s
fast              8     14m30s   3m50s
flow              6     15m27s   3m10s
mem64             8     18m20s   3m49s
================= ===== ======== ========

The first submission of release 1.6 (commit 10d48a1) failed CI after 16
minutes: the parts ``fast``, ``flow`` and ``mem64`` failed within a minute
of each other, the last in rebuilding the view select tree. The disk then
had about 3.3 GB free for it, less than the 4.4 GB that a clean run leaves
in ``build/``, and a full disk is taken as the cause; that run's logs were
not kept, so it rests on the free space and the timing, not on a message.
Old run folders were removed, and CI now checks the free space of
``build/`` first and fails at once, before it builds anything, below
``CI_DISK_GB`` (6 GB). With that check, CI on a clean clone of commit
286f07d took 21 minutes 42 seconds, with all 13 parts passing and 39 GB
left free.

Open on release 1.6, none of it pending at sign-off:

* The derivative's hold slack, +6.8 ps at FF on a fill data port path, is
  the lowest of the seven configurations. Like the other port-group hold
  buffers it comes from the minimum input delay of 0.
* The static drop was projected at 2.0 to 2.1% and measured 1.12% and
  1.10%. The projection scaled the whole drop with the block's power,
  while the macros draw through their own grid, so it was too high. Both
  figures rest on the typical-only macro model.
* The setup slack, +53.6 ps, is 33 ps above the spare base's, and the
  ``out_tready`` path that limits the base is not the worst here. The
  placement table did not predict this. Traced after the release with
  ``make spare-path-report`` and ``mem64-path-report`` on the release
  layouts: the base's path carries four hold buffers from the hold repair
  after the clock tree, 91 ps at SS, and still has +48.3 ps of hold slack
  at FF, while the derivative's carries one, 23 ps. Faster cells on the
  derivative's cone give 20 ps more. Why the two clock trees leave this
  path different hold needs at the tree stage was not traced (run record
  of the derivative).
* The wrapper has no operator of its own, so the sign-off's mutant draw
  finds nothing in it. Its mutants run through make and CI.
* The block's early macro clock was not tried on the derivative, which
  takes the spare base's late write-data clocking as it is.
* The GDS layer comparison with the spare base finds every drawn layer
  different, as for any new layout, so the derivative needs a full mask
  set.
* The derivative's spare clusters have not been used by an ECO.

Release 1.5: the 1.1 GHz speed grade
-------------------------------------

.. image:: ../runs/fast_final.png
   :width: 480
   :alt: final layout of the 1.1 GHz speed grade, cell density shaded, macros and M9 straps drawn

``viu_fast`` is the release 1.4 function, view select included, at
``LANES`` = 3 with ``clk`` at 0.909 ns. Every other target of the
specification holds as at 1.0 GHz: ``fill_clk`` at 800 MHz, the port
budgets in picoseconds, the crossing bounds at the new period, the latency
bound of 16 cycles and the rate of 0.8 a lane, stated by ``W / (22 LANES)``
on narrow strips. It is synthesized afresh for the shorter period with SLVT
cells allowed, laid out on the ``viu`` floorplan scheme with the spare
clusters of release 1.4, and ``make fast-TARGET`` runs any target of the
block on it in ``build/fast``. The picture is its final layout (``make
fast-picture-final``).

Its targets against release 1.4's. Timing, power and drop are at SS, hold
at FF, and the drop is given for VDD and VSS. The figures come from the
sign-off runs and make targets of the release run at commit 92e3a77, whose
layout of the grade is bit for bit its first routed layout of commit
4d502b5 (see the release record and the grade's run record in runs/):

========================= ============== ================== ================== =======================
target                    limit          release 1.4        speed grade        run
                                         (spare base)
========================= ============== ================== ================== =======================
core clock                1.1 GHz        1.0 GHz            1.1 GHz            sign-off
setup at SS, mode func    met            +20.2 ps           +24.7 ps           sign-off slack
hold at FF                met            +7.9 ps            +7.7 ps            sign-off slack
scan shift setup at SS    met            +336.0 ps          +293.2 ps          sign-off slack
crossing bounds           0.909 ns       1.0 ns             0.909 ns           sign-off sdc, constrained
Gray spread, widest       0.909 ns       23.8 ps            27.1 ps            make fast-measure
synthesized cells         105,000        57,598             57,509             sign-off size
SLVT share                32%            0%                 3.9%               make fast-measure
placed cells              own limit      66,226 (66,500)    65,128 (66,000)    make fast-measure
hold buffers              own limit      3,899 (3,900)      3,070 (3,500)      make fast-measure
spare cells               1.5 to 2.5%    1,064, 1.61%       1,064, 1.63%       fast-check-floorplan
outline, 1.5:1            39,500 um2     37,807 um2         37,807 um2         sign-off goals
static IR drop            3% a rail      1.39%, 1.29%       1.17%, 1.53%       sign-off ir
power                     no limit       91.27 mW           100.30 mW          sign-off power
port register skew        5%, 45.5 ps    38.8 ps            39.0 ps            sign-off clocks
latency, conflict-free    16 cycles      14 cycles          14 cycles          sign-off bench
rate, W = 128             at least 0.8   0.957              0.957              sign-off goals
rate, W = 80, 64, 48      0.8 x          other rule         0.964, 0.910,      make fast-narrow
                          min(1, W/66)                      0.726
coverage, lines, branches 90%            100%, 99.7%        100%, 99.7%        sign-off coverage
mutants, general, control 85%, 70%       93.3%, 85%         93.3%, 85%         sign-off mutants
DRC and LVS               clean          clean              clean              sign-off drc, lvs
sign-off                  SIGNOFF PASS   SIGNOFF PASS       SIGNOFF PASS       sign-off
========================= ============== ================== ================== =======================

What changed for it:

* The grade's constraints (``constraints/fast``) set the core period and
  the crossing bound to 909 ps and read the block's own, so every port
  budget stays in picoseconds. The crossing bound moved from the common
  file into the mode files for that.
* Synthesis reads LVT and SLVT, aims at 0.9 of the period and prices the
  leakiest twins 4% larger. The placement repair keeps 100 ps in hand. Both
  were chosen from the group slack table of the placed grade at 1.0 and 1.1
  GHz, before the first routed run (``make fast-group-slack``).
* The first routed layout signed off, so it is the adopted one. Its limits
  of 3,500 hold buffers and 66,000 placed cells were derived from it and
  written into the floorplan document before any further run.
* No RTL change was needed. The worst setup path is the ``out_tready`` port
  path with its 229 ps inside the block.

Release run
~~~~~~~~~~~

The block is signed off at release 1.5, which adds the 1.1 GHz speed grade
``viu_fast`` beside releases 1.1 to 1.4. One ``make signoff`` at commit
92e3a77, in a clean checkout with the lock beside it and ``build/`` empty,
rebuilt all six layouts from the RTL to the merged GDS, signed each off
and ran the project's own checks on each, in two streams side by side, in
1 hour 30 minutes: release 1.1, its curve scale ECO (release 1.2) and the
four-lane derivative (release 1.3) in one stream, and the spare-cell base,
its view select metal-only ECO (release 1.4) and the speed grade in the
other. All six runs ended in ``SIGNOFF PASS`` with nothing pending, with
power and static drop at the SS corner, and every project check passed on
all six layouts: the floorplan and scan check (with the spare checks on
the base, the ECO and the grade), the scan shift simulation through all 16
chains, the four-state reset simulation, the clock, Gray spread, SLVT
share, hold buffer and macro timing measurements, the equivalence of the
rebuilt netlists with their RTL, the GDS layer comparison, and the
narrow-strip and view select runs. ``make views views-selftest`` then built
and checked the hand-off views of releases 1.2 to 1.5. Every final DEF is
bit for bit that of its recorded run (see the release record in runs/).
CI passes in 17 minutes 34 seconds on a clean clone of the same commit.

CI
~~

At release 1.5 the test command ``make ci``, which CI runs, covers every
bench run in the simulator at both lane counts, the testbench with mutants
and coverage through the sign-off command for release 1.1 and for the
ECO's patched copy, the ECO's workload and latency at every curve
scale, synthesis and the flow through detailed placement with the floorplan
check and the self-tests of the project's own checks, the equivalence check
of the placed netlist, the early sign-off on the placed DEF, and the proofs
for mutant 102 and for mutant 22 of the four-lane draw with the latter's
self-test. For the four-lane derivative it runs the same flow, floorplan
check, equivalence check and early sign-off on its placed DEF, its bench
with coverage and mutants through the sign-off command, and the
narrow-strip runs at both lane counts, the knee on five seeds included. For
release 1.4 it runs the spare base's flow through placement with the spare
stage, its floorplan check with the spare checks and their self-tests, the
equivalence check and early sign-off on its placed netlist, and the
``view_select`` run with the workload and latency at every select value.
For release 1.5 it adds the ``apply_drained`` run with its self-test on the
mutant without ``!group_valid``, the proof that ``beats == 0`` never
changes the apply condition with its self-test, and the speed grade's
synthesis and flow through placement with its floorplan and spare checks,
the equivalence check of its placed netlist and its early sign-off.

The kit and both patched trees are made first, and then the checks run as
eleven parts side by side, each in a make call of its own with its log in
``build/ci/logs``. ``scripts/ci_parts.sh`` lists the parts with the cores
that each one holds, and a part starts once its cores are free within the
budget, which is every core of the machine unless you set ``CI_CORES``. The
layout parts keep the flow's thread counts, 6 for the block and 8 for the
four-lane derivative and the spare base, and the sign-off command gets the
cores of its part. A line is printed as each part starts and ends, with the
last 40 lines of its log if it fails, and a table of the parts' times closes
the run. The run fails if any part fails or runs longer than an hour
(``CI_PART_LIMIT``, in seconds).

On a clean clone of commit 92e3a77, with nothing else running, ``.ci/run``
took 17 minutes 34 seconds from the package install to the end, and ``make
ci`` itself 17 minutes 31 seconds on 15 cores. Its largest process held
1.5 GB. The serial run of release 1.4 (commit 0f332d3) had taken 34
minutes. The parts' times in that run:

================= ===== ======== ========
part              cores start    time
================= ===== ======== ========
lanes             1     0m03s    0m11s
eco-scales        1     0m03s    0m03s
view-select       1     0m03s    0m04s
lanes4            8     0m03s    8m40s
eco-bench         4     0m03s    7m29s
bench             4     7m32s    7m13s
formal-selftest   3     0m14s    7m04s
spare             8     8m43s    4m27s
formal            3     7m18s    3m32s
flow              6     13m10s   2m28s
fast              8     14m45s   2m46s
================= ===== ======== ========

The core budget sets the whole: the four-lane part holds 8 cores for its
flow, bench with mutants and narrow runs, so the spare base, the block and
the speed grade start only as cores come free. Nothing was dropped. A new
part is one more line in the list, and it must write build folders that no
other part writes.

Closed and open at release 1.5
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Closed: the specification, interface description and review table, the
reference model and testbench (coverage 100% of lines and 99.7% of
branches, mutants 93.3%), the RTL at full size for both ``LANES`` values,
the constraints by mode, the kit set-up script, the layout flow from
synthesis through the clock trees, routing and the hold ECO to the merged
GDS, timing in both modes, DRC and LVS, the scan chains, the four-state
reset simulation, the clock tree, Gray spread, hold buffer and macro timing
measurements, the hand-off views with stand-alone constraints, the
curve scale ECO of release 1.2 with its own sign-off, the four-lane
derivative of release 1.3 with its own layout, sign-off, views and
narrow-strip runs, release 1.4: the spare-cell base with its own
sign-off and the view select as a metal-only ECO on it, with its own
sign-off, equivalence proof, layer comparison and views, and release 1.5:
the 1.1 GHz speed grade with its own constraints, timing plan, layout,
limits, sign-off, project checks and views, one release run of all six
configurations, and CI in parallel parts. The findings V4 and V5 of the
release 1.3 review and F1 to F5 of the release 1.5 review are closed
(review table).

RTL freeze: the RTL is frozen at commit c1259bf. Release 1.2 changes it
only through ``eco/rtl.patch``, applied to a copy, and the four-lane
derivative synthesizes that copy at ``LANES`` = 4 with no patch of its own.
Release 1.4 adds a second patch set in ``eco/view_select``, applied after
the first to another copy. The speed grade synthesizes that doubly patched
copy with no patch of its own.

Open: nothing is pending at sign-off. Release 1.2 trades setup slack for
the curve scale: the worst setup slack at SS fell from +62.4 to +18.0 ps,
on an occlusion lookup (see the ECO record). Release 1.1 traded register
clock skew for the macro hold buffers (41.8 ps against 21.9 ps). Control
mutant 97 survives: its worst conflict-free latency in the directed run is
16 cycles, the bound itself, and the verification notes give why no case
reaches 17. The release layouts have not been used in a chip-level run. The
integration notes list what the block's own checks leave out.

Open on release 1.5
~~~~~~~~~~~~~~~~~~~

None of it is pending at sign-off.

* The grade's worst setup path, +24.7 ps at SS, is the ``out_tready`` port
  path, which has 229 ps inside the block. It carries a hold buffer for the
  minimum input delay of 0, which costs it 22 ps.
* Of the two terms whose removal release 1.4 left untested, only
  ``!group_valid`` can be caught by a run. Dropping ``beats == 0`` is
  proved to change nothing, so the directed run cannot fail on it, and the
  self-test lists one mutant, not two.
* ``apply_drained`` runs through make and CI, not through the sign-off
  bench, which holds twelve runs.
* The bench's narrow run states the block's rule of a 20-cycle row, so the
  grade's narrow runs pass ``+rate_floor`` with its own rule of 22 cycles.
  They also meet the bench's stricter line.
* The SLVT share is 3.9% against the allowed 32%. No lever beyond the
  synthesis aim and the placement margin was run, because the first routed
  layout met every target.
* The 1.0 GHz column of the grade's timing plan times the grade's own
  placement with the block's constraints, not a layout built for 1.0 GHz.

Release 1.4: spare cells and the view select
--------------------------------------------

.. image:: ../runs/spare_clusters.png
   :width: 480
   :alt: the spare base, spare cells in blue and those that the ECO uses in yellow

``viu_spare`` is the release 1.2 function at ``LANES`` = 3, synthesized afresh
and laid out on its own outline with 56 clusters of spare cells: NAND2,
NOR2, inverters, AOI22, OAI22, XOR2, two buffers and two scan flops each,
1,064 cells with their tie cells, 1.61% of the placed cells, every logic
cell within 15.1 um of a cluster. ``viu_metal_eco`` adds the view select
(bits [42:41] of the configuration beat: the left image alone, the right
image alone, or the blend) on the routed base through 138 of those spares
and wires alone: no cell added, removed, moved or resized, fill included.
The change needs 13 masks, M1 to M7 and V1 to V6. The picture is the base
from ``make metal-picture``: the spares in blue, those that the ECO uses in
yellow.

Targets of both against release 1.2. Timing, power and drop are at SS,
hold at FF, and the drop is given for VDD and VSS. The figures come from
the sign-off runs and make targets of the release run at commit 8f966a5,
whose base and ECO layouts are bit for bit those of the recorded runs (see
the release record):

========================= ============== ================ ================= =================== =================
target                    limit          release 1.2      spare base        metal ECO           run
========================= ============== ================ ================= =================== =================
setup at SS, mode func    met            +18.0 ps         +20.2 ps          +21.0 ps            sign-off slack
hold at FF                met            +10.0 ps         +7.9 ps           +7.9 ps             sign-off slack
scan shift setup at SS    met            +336.5 ps        +336.0 ps         +336.0 ps           sign-off slack
synthesized cells         1.5 x plan     57,598           57,598            57,626              sign-off size
placed cells              own limit      63,701 (64,500)  66,226 (66,500)   66,226 (66,500)     make measure
hold buffers              own limit      2,381 (3,000)    3,899 (3,900)     3,899 (3,900)       make measure
spare cells               1.5 to 2.5%    none             1,064, 1.61%      1,064, 138 used     check-floorplan
cells added, removed,     0, 0, 0                                           0, 0, 0             ECO sign-off
moved                                                                                           frozen, goals
nets rerouted             at most 5%                                        232 (0.35%)         ECO sign-off goals
GDS layers changed        metal and via                                     13: M1 to M7,       make metal-layers
                                                                            V1 to V6
outline, 1.5:1            38,000 um2     37,807 um2       37,807 um2        37,807 um2          sign-off goals
static IR drop            3% a rail      1.28%, 1.52%     1.39%, 1.29%      1.39%, 1.29%        sign-off ir
power                     no limit       91.00 mW         91.27 mW          91.33 mW            sign-off power
port register skew        50 ps          24.2 ps          38.8 ps           39.0 ps             sign-off clocks
latency, conflict-free    16 cycles      14 cycles        14 cycles         14 cycles           sign-off bench
rate, W = 128             at least 0.8   0.957            0.957             0.957 at every      sign-off goals,
                                                                            value               view-select-values
coverage, lines, branches 90%            100%, 99.7%      100%, 99.7%       100%, 99.7%         sign-off coverage
mutants, general, control 85%, 70%       93.3%, 85%       93.3%, 85%        93.3%, 85%          sign-off mutants
DRC and LVS               clean          clean            clean             clean               sign-off drc, lvs
sign-off                  SIGNOFF PASS   SIGNOFF PASS     SIGNOFF PASS      SIGNOFF PASS        sign-off
========================= ============== ================ ================= =================== =================

What changed for it:

* One new layout stage, ``flow/spares.tcl``, finds the standard-cell
  regions from the rows and lays the clusters on a grid after global
  placement. The floorplan document derives their content and pitch from
  the view select with a second change of the same size.
* The scan stitch, reorder and chain checks leave out scan flops with a tied
  clock that match ``spare_*``, and the floorplan check gains the spare
  checks (``make spare-selftest`` breaks each once). Releases 1.1 to 1.3
  rebuild bit for bit.
* The block's early macro clock left 1,331 write-data hold buffers on this
  layout, so the base clocks its write data late, as the four-lane
  derivative does, and the reorder borrows a unit that is not late for a
  chain whose registers are all late (see the base's run record).
* The view select's RTL, model and bench changes stand as a second patch set
  in ``eco/view_select``. The bench patch adds the ``view_select`` run
  (every value at ``r`` = 0 and 255, with both and one curve weight 0, a
  change between strips in flight, an abort and each reset).
* ``eco/view_select/derive.py`` derives the patch from a synthesis of the
  doubly patched RTL, maps it onto the nearest spares and checks it by
  simulation, and ``eco/view_select/metal_eco.tcl`` wires and routes it on
  the base. ``make metal-equivalence`` proves the ECO layout's netlist equal
  to the doubly patched RTL (see the metal ECO document).

Open on release 1.4
~~~~~~~~~~~~~~~~~~~

None of it is pending at sign-off.

* The base's hold buffers, 3,899, are one under the limit of 3,900 that the
  four-lane derivative's rule gives from the base's own layout. The base
  clocks its write data late, as the derivative does, because the block's
  early macro clock left 1,331 write-data hold buffers on this layout (see
  the base's run record).
* The view select took 136 gates and two flops from the spares, against the
  plan's estimate of 30 to 60 gates, because the scan flops give only an
  inverted output and each forced bit needs an inverter and a two-input
  gate. A second change of the same size still fits in the clusters, but
  the ECO's farthest gate sits 69 um from the register that it serves, and
  the ramp-share paths kept 106 ps of their 290 ps of setup slack.
* The derivation's second way of explaining a change, a forced register
  output, is not used by the adopted patch. It was used by the first patch,
  which missed setup by 210 ps at the ECO stage.
* The equivalence proof of the ECO reads a copy of its netlist in which
  the two select flops carry their registers' names (metal ECO document).
* In the release 1.4 runs only ``view_select`` guards the rule that a
  configuration is applied while G+1 to G+3 are empty, and dropping either
  of two terms of that rule in release 1.2's logic survives every run.
  Release 1.5 adds the ``apply_drained`` run, which fails without
  ``!group_valid``, and a proof that ``beats == 0`` never changes the
  condition (verification notes).
* The base's own hand-off views were not built; the views of release 1.4
  come from the ECO layout.

Release 1.3: the four-lane derivative
-------------------------------------

``viu_lanes4`` is the release 1.2 function, curve scale included, at
``LANES`` = 4: the frozen RTL with ``eco/rtl.patch`` applied, synthesized,
floorplanned, placed, clock-tree built, routed, filled, merged to GDS and
signed off with its own configuration (``signoff/viu_lanes4.toml``) and
locked limits. It gives a third more peak pixel rate at the same clock.
``make lanes4-TARGET`` runs any target of the block on it, in
``build/lanes4``, and its only own flow setting is in
``flow/settings_lanes4.tcl``. Release 1.1's layout and the 1.2 ECO rebuild
bit for bit beside it. Release 1.8 gave it the admission patch and a new
layout, whose picture is in that release's section.

The derivative is signed off: ``SIGNOFF PASS`` with 30 checks passed,
record included, and every project check passing, in the release run at
commit b554af6 (see the release record in runs/). Its pending list is
empty, and what stays open is listed at the end of this section.

Its targets against release 1.2, each from the named run of the release
run at commit b554af6 (the ECO and the derivative configurations, and
``make measure``, ``make check-floorplan``, ``make eco-narrow`` and ``make
lanes4-narrow`` on their layouts and sources). Timing, power and drop are at
SS, hold at FF as well, and the drop is given for VDD and VSS:

========================= ============== ================ =============== =================
target                    limit          release 1.2      derivative      run
========================= ============== ================ =============== =================
setup at SS, mode func    met            +18.0 ps         +42.3 ps        sign-off slack
hold at FF                met            +10.0 ps         +9.2 ps         sign-off slack
scan shift setup at SS    met            +336.5 ps        +321.7 ps       sign-off slack
synthesized cells         1.5 x plan;    57,598           69,326          sign-off size
                          120,000
placed cells              own limit      63,701 (64,500)  76,861 (78,000) make measure
hold buffers              own limit      2,381 (3,000)    3,214 (3,400)   make measure
SLVT share                at most 32%    0%               0%              make measure
starting utilization      54%            53.7%            54.0%           check-floorplan
outline, 1.5:1            38,000 um2;    37,807 um2       40,689 um2      check-floorplan,
                          42,000 um2                                      sign-off goals
pin edges and layers      as specified   on their edges   on their edges  check-floorplan
static IR drop            3% a rail      1.28%, 1.52%     1.22%, 1.61%    sign-off ir
power                     no limit       91.00 mW         97.01 mW        sign-off power
port register skew        50 ps          24.2 ps          28.9 ps         sign-off clocks
latency, conflict-free    16 cycles      14 cycles        12 cycles       sign-off bench
rate, W = 128             at least 0.8   0.957            0.969           sign-off goals
rate, narrow strips       0.8 W / 20 L,  0.916 at 64,     0.945 at 104,   eco-narrow,
                          at most 0.8    0.754 at 48      0.820 at 80,    lanes4-narrow
                                                          0.707 at 64
coverage, lines, branches 90%            100%, 99.7%      99.3%, 97.9%    sign-off coverage
mutants, general, control 85%, 70%       93.3%, 85%       90%, 90%        sign-off mutants
DRC and LVS               clean          clean            clean           sign-off drc, lvs
sign-off                  SIGNOFF PASS   SIGNOFF PASS     SIGNOFF PASS    release run
========================= ============== ================ =============== =================

The narrow-strip runs fail under the stated rate, and ``make measure``
holds each layout to its own hold buffer and placed cell limits (in
parentheses). The specification states the rate as 0.8 a lane wherever the fill's bound
``W / (20 LANES)`` is 1 or more, that is on strips of 60 columns or more at
three lanes and 80 or more at four, and as 0.8 of that bound on narrower
strips. The derivative reaches the panorama's 2.01 pixels a cycle on
strips of 64 columns or more.

What changed for it:

* The flow derives the outline, macro row, channels, south band, pins,
  power straps and scan chains from the four-lane netlist with no figure
  changed (see the floorplan document's last column).
* On the wider die the block's way of clocking each macro early, from the
  root net, skewed the register tree and missed setup by 13.5 ps with 6,618
  hold buffers. The derivative instead clocks the write-buffer words late,
  behind 78 buffers ahead of their clock gates, which gave 3,214 hold
  buffers and +42.3 ps (see its run record and the clocking document).
* The scan reorder keeps those late words off the chain ends, which lie on
  the scan ports' paths.
* The bench patch gains the ``narrow`` run, and the specification states
  the rate by strip width.

Open on the four-lane derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

None of it is pending at sign-off.

* Five mutants survive its mutation run (90% and 90%). Four are the
  survivors of release 1.2 in other banks or lanes. The fifth, 22, clears
  the abort marker's close flag while the marker waits in G. A proof shows
  that the output beats stay the same, since at four lanes the marker finds
  no partial beat to close. The mutant can still let the fill start a few
  cycles earlier after a short abort, which changes timing only by an
  argument, not by the proof (verification notes, section Mutants).
* The ``narrow`` runs go through make and CI, not through the sign-off
  bench, which takes twelve runs. At 80 columns the four-lane rate is 0.820
  at its lowest, at seed 1, 2.5% over the stated 0.8. Seeds 2 to 10 gave
  0.837 to 0.861, and ``make lanes4-narrow-seeds`` fails if any of seeds 1
  to 5 falls under 0.8.
* Its write-buffer words are clocked up to 90 ps after the mean on purpose,
  and its hold buffers, 3,214, are held to a limit of its own (3,400).
* The derivative's only own flow setting, the late write-data clocking, has
  been run on this outline alone.

Release 1.2
-----------

Release 1.2 is commit 7b5bbdc. It adds ``curve_scale`` in bits
[40:39] of the configuration beat (specification, section Occlusion
weights): each image's weight becomes ``curve[min(m >> (5 - curve_scale),
15)]``, so one curve step is 2, 1, 1/2 or 1/4 pixel of flow, and a strip
sent with the field at 0 gives the pixels of release 1.1. It is an ECO on
the routed release 1.1 database:

* The frozen RTL and the 1.1 layout scripts are unchanged, and ``make``
  still rebuilds the 1.1 database bit for bit. The RTL, model and bench
  changes stand as patches in ``eco/``, applied to a copy in
  ``build/eco/tree``.
* The logic change was derived on the frozen netlist: 161 cells that feed
  each lookup's unchanged index logic with the shifted magnitude bits, two
  registers on the configuration gate's clock, stitched into the nearest
  scan chain, and two cells removed. Timing repair added 136 buffers on
  the changed nets. No frozen cell moved, and 479 nets were routed again.
* ``signoff/viu_eco.toml`` signs the ECO layout off against the frozen one,
  with the ECO's goals, and the equivalence check proves its netlist equal
  to the patched RTL (``make eco-equivalence``).
* The latency is 14 cycles and the rate 0.957 pixels per lane and cycle at
  every curve scale.

The ECO note in ``doc/`` gives how the patch was found and placed, and the
ECO and release records in runs/ the figures before and after. Release 1.2
also closes the findings of the 1.1 review: a directed latency run for
mutant 97, the mutant proof in make and CI, and one Gray spread bound.

Release 1.1
-----------

Release 1.1 is commit d365fcf. From a clean checkout, ``make signoff``
ended in ``SIGNOFF PASS`` with every project check passing, and ``make
views`` built the views below. Changes from release 1.0 (commit 3f62fe9,
which still builds from its own commit):

* The clock tree stage clocks each macro ahead of its write-data registers
  from a buffer of its own, so the 4,460 hold buffers at the macro inputs
  are gone. Hold buffers fell from 7,026 to 2,381, placed cells from 68,045
  to 63,406 and cell area from 10,370 to 9,989 um2. The register clock
  skew rose from 21.9 to 41.8 ps (see the record of the macro hold
  buffers).
* Power and static drop are taken at SS, as the limits now ask. The
  standard cells draw 19.71 mW against 19.85 mW for release 1.0 measured
  the same way.
* The hand-off constraints stand alone: every budget is resolved to a
  number for this layout, and the views check reads them without the
  sign-off installation.
* The layout stages share one session set-up file, and the kit copy has one
  stamp beside it.
* The verification notes state what each surviving mutant's judgement
  rests on.

The release record in runs/ gives the before-and-after table against 1.0.

The views below are those of release 1.2, built from the ECO layout.
``make views VIEWS_RESULTS=build/flow`` builds those of release 1.1.

=========================== ====================================================
view                        files in ``build/views``
=========================== ====================================================
layout                      ``viu.gds``, a copy of the GDS that ``make
                            eco-finish`` merges
abstract                    ``viu.lef``
netlist                     ``viu.v``
timing models, mode func    ``viu_SS.lib``, ``viu_TT.lib``, ``viu_FF.lib``
parasitics                  ``viu_SS.spef``, ``viu_TT.spef``, ``viu_FF.spef``
constraints                 ``viu_func.sdc``, ``viu_shift.sdc``, each standing
                            alone
=========================== ====================================================

``make views`` builds and checks all of them, and ``make views-selftest``
shows each check failing on a broken copy. The kit set-up script
(``flow/kit_setup.sh``) is part of the hand-off, and the integration notes
say how to run it.

What was not checked
~~~~~~~~~~~~~~~~~~~~

The DRC deck checks a draw of 77 of the die's 384 windows. Besides the
release run's own draw, ``signoff run --only drc --seed N`` passed on this
layout for seeds 2, 3 and 4, but the whole die has never been checked in
one run. The macros' Liberty is a typical view, so the macro paths, power
and drop are estimates. The layout has not been used in a chip-level run.

Release 1.0
-----------

Release 1.0 is commit 3f62fe9, the first signed-off layout of ``viu``.
``make signoff`` from a clean checkout rebuilt it from the RTL to the merged
GDS and ended in ``SIGNOFF PASS`` with 30 checks passed and nothing
pending. The project's own checks passed on the same layout, and ``make
views`` built every hand-off view from that database. ``make finish`` at
that commit still rebuilds the same final DEF. The release record in runs/
gives its figures, and the release 1.1 record compares them with release
1.1 measured the same way.

What was not run
~~~~~~~~~~~~~~~~

No chip-level run has read the views. The DRC deck covers only the windows
that its draws reached. Seeds 2 to 4 passed besides the release run's own
draw, but the draws overlap, so part of the die is still unchecked. The
integration notes list what the block's own checks leave out.
