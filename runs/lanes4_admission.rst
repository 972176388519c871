Four-lane admission after an output stall
==========================================

The four-lane derivative took a flow beat as soon as the output FIFO's
credits covered the beats in the skid and G. At four lanes a beat leaves as
fast as one enters, so a beat taken as a stall of ``out_tready`` ended
waited behind the stall's whole backlog. The specification holds such a
beat to 16 cycles, since ``out_tready`` is high at every edge from its
transfer to that of its output beat.

The failing case
----------------

The stall run (``stall_latency``, written for this fix and described in
the verification plan) drives ``out_tready`` low for 1 to 20 cycles amid
conflict-free flow at full rate, and holds every pixel whose
``out_tready`` stayed high from its flow transfer to its output transfer
to 16 cycles. It ends every ``latency`` run of the derivative's bench. On
the release 1.2 RTL at four lanes that run fails on the first beat taken
after a 4-cycle stall, a 5-cycle stall from the steady state and a burst of
2 and 3 cycles, and on the 9-column strip after stalls of 5 and 7 cycles::

    ERROR at cycle 13714 (13714.500 ns): latency 17 cycles for conflict-free pixel 84 of strip 59 row 7 (flow beat at cycle 13697)
    [31573] stall_latency: W 9, lead 12, stall 5, worst 17 cycles at strip 62 row 238 pixel 8, W 9, 64 pixels
    stall_latency: worst 17 cycles over 27431 pixels with out_tready high from flow beat to output beat, bound 16
    BENCH FAIL

Diagnosis
---------

A beat can leave only after every beat ahead of it, so its latency is at
least the number ahead plus one, and the bound needs at most 15 ahead.
``flow_tready`` for the edge after next asked for more credits than the
beats in the skid plus one for G. That count missed two beats. The credit
register lags the FIFO read by a cycle, so while the output register holds
a beat that waits, its credit is already back. G can issue at the edge that
raises ``flow_tready`` and take a credit that the rule had counted as free.
In a stall both show, and a beat taken at the first edge with
``out_tready`` high again had 16 beats ahead. With ``out_tready`` always
high the FIFO holds at most one beat and credits stay at 4 or more, so no
earlier run met the case, and the latency monitor leaves out 64 cycles
after ``out_tready`` was low.

Fix
---

The admission patch (``eco/admission/rtl.patch``) adds the credit that
returns at the next edge (``popped`` of the output stage) to the count and
keeps back one credit while G holds a group that reserves one. In steady
state ``popped`` and G are both 1 and cancel, so the rule binds only after
``out_tready`` was low. The patch applies after the release 1.2 patches in
``build/lanes4/tree``, for the four-lane derivative alone. Its bench patch
adds the stall run and ends every ``latency`` run with it.

========================================== ========== =============== ==========
stall run                                  ``LANES``  release 1.2     patched
========================================== ========== =============== ==========
worst latency, ``out_tready`` high         4          17 cycles       16 cycles
worst latency, ``out_tready`` high         3          17 cycles       15 cycles
workload rate, ``W`` = 128                 4          0.9691          0.9691
steady latency, ``workload``               4          12 cycles       12 cycles
narrow rates at 104, 80 and 64 columns     4          0.9451, 0.8197, same
                                                      0.7070
========================================== ========== =============== ==========

Every other bench run at four lanes prints the same figures before and
after, and the narrow runs at 80 columns on seeds 1 to 10 give the same
rates. The three-lane row comes from ``make lanes3-stall`` and ``make
lanes3-stall-admission``.

Layout
------

The patched RTL went through the derivative's flow from synthesis with no
setting changed, in one ``make lanes4-finish`` at 8 threads. Synthesis gave
69,475 cells, the floorplan step a die of 247.86 x 165.24 um at 53.7%
starting utilization, and global routing ended with 14 gcell edges over
the router's reserve, 17 after the repair's reroute, where release 1.3 had
30. Detailed routing closed with no violation, so the layout was not tuned
further. A first layout from the patch with the rule written for four
lanes alone gave the same final DEF (SHA-256 ``1854b4b7280ef5aa...``) as
the patch that applies it at every lane count.

.. image:: lanes4_final.png
   :alt: routed four-lane derivative with the admission patch

================================= ================== ==================
figure                            release 1.3        admission patch
================================= ================== ==================
setup at SS, mode func            +42.3 ps           +46.5 ps
hold at FF                        +9.2 ps            +7.6 ps
scan shift setup at SS            +321.7 ps          +301.9 ps
synthesized cells                 69,326             69,475
placed cells (limit 78,000)       76,861             76,321
hold buffers (limit 3,400)        3,214              3,019
die area (limit 42,000 um2)       40,689 um2         40,956 um2
static drop, VDD and VSS          1.22%, 1.61%       1.46%, 1.66%
power at SS                       97.01 mW           96.94 mW
routed wire                       506,111 um         504,822 um
coverage, lines and branches      99.3%, 97.9%       99.3%, 97.9%
mutants, general and control      90%, 90%           90%, 90%
================================= ================== ==================

The worst setup path runs from a strip configuration register to the
ingress fraction sum (``strip_config.frac_multiple[24]`` to
``ingress.frac_sum[22]``). The new terms of ``flow_tready`` are not on it.

Sign-off
--------

``make lanes4-signoff`` on the sources of commit e35759b signed
the derivative off and passed every project check::

    PASS  mutants      2 of 2 items passed, 2011 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS viu_lanes4: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    hold_buffers: PASS 3019 hold buffers (limit 3400), 76321 placed cells (limit 78000)
    lanes4-narrow-seeds: lowest 0.8197 at seed 1
    lanes4-signoff: every step passed

The mutation draw kept its survivors 6, 20, 22, 96 and 100. Mutant 22, the
close flag load, moved to line 408 of the flow ingress, and its proof
(``tests/formal/abort_marker.py``), now on the patched RTL, passed with its
three covers reached, while the close-all mutant failed it. The apply proof
passed at both lane counts and failed without ``!group_valid``. The
sign-off bench's worst conflict-free latency over all runs is now 16
cycles (``bench_max_latency_cycles``), from the stall run, against the
goal of 16. ``make lanes4-views lanes4-views-selftest`` and the
equivalence of the placed netlist passed. A second sign-off run with
``--record`` wrote the figures to ``runs/signoff.csv``. The release run of
1.8 (release record) rebuilt all eight configurations from a clean checkout
and gave this layout bit for bit.

Review
------

A review of the rule worked the count through and swept stall lengths,
strip widths and random stall patterns. At four lanes it found no pixel
over 16 cycles at any width from 1 to 17 or at 24, 33, 61, 64, 127 and 128
columns, and identical ``flow_tready`` traces with and without the patch
wherever ``out_tready`` stayed high. It found two faults:

* At three lanes the release 1.2 ingress takes 17 cycles on strips of 1, 2,
  3, 5, 6 and 9 columns, where a row takes as many groups as output beats
  and the lanes keep pace with the output. The first version of the patch
  left the three-lane rule unchanged on the belief that three lanes always
  fall behind the output. The rule now applies at every lane count, and
  the stall run gained the 9-column strip, which fails at both lane counts
  on release 1.2. The three-lane configurations do not carry the patch,
  which is open (release notes).
* The description of when G takes its credit was one edge late, in the
  microarchitecture and in the RTL comment. Both were corrected.

Not done
--------

* The seven three-lane configurations keep the release 1.2 ingress and
  miss the bound in the narrow case above. Carrying the patch changes
  their logic, and each would need a new layout, its ECOs derived again and
  a new sign-off.
* Detailed routing started with 17 gcell edges over the router's reserve,
  not with none, as in release 1.3.
