Admission rule in every configuration
=====================================

Release 1.8 mended the flow admission of the four-lane derivative alone.
The seven three-lane configurations kept the release 1.2 ingress, and a
flow beat taken as a stall of ``out_tready`` ended could still leave after
17 cycles on strips where a row takes as many groups as output beats.
Release 1.9 puts the rule into the block's RTL, so every configuration
carries it, and lays the seven three-lane configurations out again.

The failing case
----------------

The stall run now ends every ``latency`` run of every configuration's
bench, with strips of every width from 1 to 12 columns beside the
128-column bursts (verification plan, section Stall run). ``make
stall-selftest`` runs it at three lanes on the release 1.2 tree with the
rule taken out again (``tests/cases/admission_removed.patch``)::

    [33281] stall_latency: W 1, stalls 1 to 20, worst 17 cycles, 56 pixels
    [101582] stall_latency: W 4, stalls 1 to 20, worst 14 cycles, 1016 pixels
    [121693] stall_latency: W 5, stalls 1 to 20, worst 17 cycles, 1110 pixels
    [198991] stall_latency: W 9, stalls 1 to 20, worst 17 cycles, 1335 pixels
    stall_latency: worst 17 cycles over 40276 pixels with out_tready high from flow beat to output beat, bound 16
    stall-selftest: the stall run failed without the admission rule, as it must:

Widths 1, 2, 3, 5, 6 and 9 fail at 17 cycles, the others stay at 14 to 16.
A sweep of leads from 8 to 16 cycles at every width, run while the stall
run was written, found every miss with the stall ending 17 to 20 cycles
after the flow started, and each failing width misses where it ends at 17,
which the run's lead follows.

Fix
---

The rule of the four-lane patch, unchanged, is now in ``rtl/``: ``flow_tready``
counts the credit that returns at the next edge and keeps back one credit
while G holds a group that reserves one. The four-lane tree is a plain copy
of the release 1.2 tree, byte for byte the RTL of its recorded layout.

=============================== ======= ============= =============
figure                          LANES   release 1.8   release 1.9
=============================== ======= ============= =============
stall run, worst latency        3       17 cycles     16 cycles
stall run, worst latency        4       16 cycles     16 cycles
workload rate, W = 128          3       0.9567        0.9567
steady latency                  3       14 cycles     14 cycles
narrow rates at 64 and 48       3       0.9161,       same
                                        0.7541
grade's rates at 80, 64, 48     3       0.9637,       same
                                        0.9104,
                                        0.7256
=============================== ======= ============= =============

The narrow runs also print the same stall cycles by cause. A review of the
change found the same rates to four digits at widths from 8 to 128 columns
and no pixel over 16 cycles in sweeps and random stalls at three and four
lanes (design review, findings B1 and B2).

ECO derivations
---------------

Both ECO configurations derived their patches from the layout of their
base, and neither derivation matches the new bases::

    derive_patch: lane0_left: m4 is no sum of three nets
    derive: registers of the base missing from the patched netlist: arbiter.same[0][7]

``viu_eco`` and ``viu_metal_eco`` are therefore laid out from their own
synthesis, the first with the block's settings, the second with the spare
base's and its spare clusters. Their scripts stay in the tree and run at
commit 007b5c2.

The block's first layout
------------------------

The first sign-off run of the block failed hold at FF on flow port paths::

    FAIL  slack        40 of 42 items passed, 559 s
            fail hold/func/FF: -0.002452 ns (at least 0), flow_tdata[186] to ingress.skid[2].beat[186]$_DFF_P_/D; 188 of 23670 endpoints miss, by 0.2019 ns in all

The flow's ECO stage had reported +12.65 ps. The same path times +16.1 ps
in a session with both corners loaded and -5.2 ps with the fast corner
alone: with both loaded, the fast scene launches the port path from
another arrival. A new last stage, ``8_hold`` (``flow/hold_fast.tcl`` and
``flow/setup_check.tcl``), repairs hold with the fast corner alone and then
times setup at SS. On this layout it added 711 buffers and left +12.66 ps
at FF and +30.86 ps of setup at SS. The other seven configurations meet
hold there (+6.6 to +11.4 ps) and keep their databases bit for bit.

``make measure`` then counted 4,566 hold buffers (3,855 before the stage),
1,148 of them at the macros' ``wd_in`` pins. The early macro clock had left
two macros short of its target: bank 7 reached it only from the root net,
with 30.1 ps of setup slack against the floor of 50, so it stayed at
-21.4 ps, and bank 6 reached 14.1 ps. Trials, each laid out to the final
stage and measured:

==================================================== ============ =========== ==============
variant                                              hold buffers at ``wd_in`` setup, SS
==================================================== ============ =========== ==============
early clock, first layout, FF stage                  4,566        1,148       +30.9 ps
early clock with a setup floor of 25 ps              3,514        840         +51.9 ps
early clock, late write data where short             3,842        523         +23.1 ps
late write data, target 35 ps (adopted)              3,507        274         +35.6 ps
late write data, target 45 ps                        3,411        295         +40.0 ps
adopted, bank 1's head register delayed too          3,557        269         +38.4 ps
==================================================== ============ =========== ==============

The block adopted the spare base's late write-data clocking with its
target of 35 ps, which cut the ``wd_in`` buffers from 1,148 to 274. The
45 ps target
gave one more buffer ahead of two banks' gates, and its lower total comes
from the port groups, which vary from layout to layout, so it was not
taken. Bank 1's write data stops at -5.5 ps at the tree stage, because its
worst path starts at the bank's ``head`` register on an ungated leaf, which
the stage does not delay. Delaying that register too brought the tree
stage to +0.7 ps and saved no buffer. ``viu_eco`` on the same settings
measures 3,304.

The block's own limits come by the derivative's rule from the adopted
layout (floorplan document): 1,981 port and 747 scan-link buffers plus the
allowance of 738, 3,466, rounded up to 3,500. The layout measures 3,507, 7
over, and the miss stays listed in ``signoff/pending``.

Sign-off
--------

One ``make signoff SIGNOFF_RECORD=--record`` on the sources of commit
071f1ba, with the lock beside the checkout, laid out the seven three-lane
configurations and signed off all eight in two streams from 17:32 to 19:16::

    SIGNOFF PASS viu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS viu_eco: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS viu_lanes4: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS viu_spare: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS viu_metal_eco: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS viu_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS viu_mem64: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL viu_compact (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record
    block-signoff: failed: measure
    hold_buffers: FAIL 3507 hold buffers, above 3500

Every other project check passed. The compact failed one item by 0.1 ps::

    fail port_skew/func/SS/clk: 0.050103 ns (at most 0.05), right_fifo.write_crossing.first[0]$_DFF_P_/CLK at 0.1899, mean 0.24; 1 of 1209 port registers over

The flop is the first of scan chain 5, a port register through
``scan_in[5]``, and one of six synchronizer flops on a leaf of their own.
A new stage, ``8_skew`` (``flow/port_skew.tcl``), gives each register that
the settings name a buffer of its own ahead of its clock pin on the routed
layout, and copies the database bit for bit where none is named. The
compact's settings name this flop, which moved from 192.0 to 216.0 ps at
SS, with 2 nets routed again and no violation. A version of the stage that
found the port registers by itself put this flop 30.8 ps ahead of a mean
of 222.5 ps, against the sign-off's 50.1 ps ahead of 240, so it could not
stand in for the sign-off's set and was dropped. With both stages in the
flow the other seven final DEFs rebuild bit for bit. ``make
compact-signoff SIGNOFF_RECORD=--record`` on the sources of commit 24f16ff
then gave::

    SIGNOFF PASS viu_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    hold_buffers: PASS 2761 hold buffers (limit 3400), 65396 placed cells (limit 66500)
    compact-signoff: every step passed

``make views views-selftest`` built the six sets of views, each mode
timing all 1,248 port slacks within 0.006 ps of the project's, and every
self-test failed its broken copy. ``.ci/run`` on a clean clone of commit
da18e11 passed all 18 parts in 13 minutes 4 seconds, leaving 6.8 GB in
``build/``.

The bench's ``latency`` run passed on the RTL and on both netlists of every
configuration, the stall run included (16 cycles at worst on the netlists
too). The mutation draws of the three-lane configurations kept the
survivors 6, 20, 95, 97 and 102 of release 1.1 (93.3%, 85%).

Figures
-------

Timing, power and drop are at SS, hold at FF, setup and hold in ps. The
earlier figures are those of each configuration's last release before 1.9.

================= ============ ============ ============ ============== =========== ================
configuration     setup        hold         hold buffers power, mW      drop, VDD,  final DEF
                  before, 1.9  before, 1.9  before, 1.9  before, 1.9    VSS, 1.9    SHA-256
================= ============ ============ ============ ============== =========== ================
``viu``           +62.4, +43.8 +10.0, +7.2  2,381, 3,507 90.98, 91.25   1.25, 1.64% 95092c9de2c34bbc
``viu_eco``       +18.0, +46.0 +10.0, +10.6 2,381, 3,304 91.00, 91.19   1.30, 1.59% 91876cadd6035e31
``viu_lanes4``    +46.5, +46.5 +7.6, +7.6   3,019, 3,019 96.94, 96.94   1.46, 1.66% 1854b4b7280ef5aa
``viu_spare``     +20.2, +58.0 +7.9, +10.3  3,899, 3,164 91.27, 91.24   1.61, 1.89% 28ab540d179542f1
``viu_metal_eco`` +21.0, +43.7 +7.9, +11.2  3,899, 3,262 91.33, 91.33   1.14, 1.48% 427364a0dd3b25ad
``viu_fast``      +24.7, +26.7 +7.7, +9.0   3,070, 2,821 100.30, 100.20 1.68, 1.41% 278b3efc63d87c75
``viu_mem64``     +53.6, +54.1 +6.8, +11.0  3,151, 3,279 130.07, 130.15 1.12, 1.11% 9de26e4cf4001d48
``viu_compact``   +53.1, +57.2 +10.5, +8.3  2,967, 2,761 91.49, 91.40   1.31, 1.39% 4bde733b4bee5208
================= ============ ============ ============ ============== =========== ================

Global routing ended with 22 (block), 23, 21, 15, 6, 51 and 24 gcell edges
over the router's reserve on the seven new layouts, not with none, and
detailed routing closed each with no violation.

Not run or not met
------------------

* The block's own hold buffer limit, missed by 7 (listed).
* No release run from a clean checkout was made for release 1.9. The
  record rests on the working checkout's runs at 071f1ba and 24f16ff and
  on the bit-for-bit rebuild of the seven other final DEFs at 24f16ff.
* The compact's clock delay names one flop from the sign-off report. A
  later layout whose first flops land elsewhere needs the list read again.
