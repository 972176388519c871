Release 1.7
===========

Release 1.7 adds the compact outline, ``viu_compact``, beside releases 1.1
to 1.6. The release run took place in one clean checkout of commit
2f024d8, with the lock beside it and ``build/`` empty at the start. One
``make signoff`` rebuilt and signed off all eight configurations with every
project check, in two streams side by side, and ``make views
views-selftest`` then built and checked the views of releases 1.2 to 1.7::

    signoff-stream: block-signoff started at 20:31:27
    signoff-stream: spare-signoff started at 20:31:27
    signoff-stream: block-signoff passed at 20:55:23
    signoff-stream: spare-signoff passed at 20:56:54
    signoff-stream: eco-signoff passed at 21:20:29
    signoff-stream: metal-signoff passed at 21:26:35
    signoff-stream: lanes4-signoff passed at 21:47:50
    signoff-stream: fast-signoff passed at 21:54:03
    signoff-stream: mem64-signoff passed at 22:15:35
    signoff-stream: compact-signoff passed at 22:20:05
    signoff: every step passed

``make signoff`` took 1 hour 48 minutes 42 seconds, against 1 hour 51
minutes for the seven configurations of release 1.6. The compact ran last
in the second stream, which held the spare-cell base, its metal-only ECO
and the grade, and ended 4.5 minutes after the first, because a third
stream could overrun the memory. Memory was sampled every 10 seconds: the
largest process, a Python process during the sign-off runs, held 16.4 GB,
and the machine used at most 41.3 GB of its 47 GB. A sample every 10
seconds can miss a shorter peak.

Every final DEF is bit for bit that of its recorded run:

============================ ============== ===========================
configuration                release        final DEF SHA-256
============================ ============== ===========================
``viu``                      1.1            ``0f8a04d6a05c29b2...``
``viu_eco``                  1.2            ``f985d73638c10b46...``
``viu_lanes4``               1.3            ``240feb2ac7a1fc53...``
``viu_spare``                1.4, base      ``549ee8e1a480ecfc...``
``viu_metal_eco``            1.4            ``067fb9dc094a142f...``
``viu_fast``                 1.5            ``85b4b3899fbc1ec1...``
``viu_mem64``                1.6            ``ee54d69a53865f13...``
``viu_compact``              1.7            ``d8ab1b7c7a812444...``
============================ ============== ===========================

The compact's DEF is that of its first routed layout (commit 61b4dd5),
and the other seven are those of the release 1.6 record, although the
floorplan step now reads a slot where the settings give one.

Sign-off
--------

All eight runs ended in ``SIGNOFF PASS`` with nothing pending, and the lock
and record checks passed in each::

    SIGNOFF PASS viu: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS viu_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS viu_lanes4: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS viu_spare: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS viu_metal_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS viu_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS viu_mem64: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS viu_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

==================== ========= ========= =========== ========= ========== ========= ========= =========
figure               viu       viu_eco   viu_lanes4  viu_spare metal ECO  viu_fast  viu_mem64 compact
==================== ========= ========= =========== ========= ========== ========= ========= =========
clock                1.0 GHz   1.0 GHz   1.0 GHz     1.0 GHz   1.0 GHz    1.1 GHz   1.0 GHz   1.0 GHz
die, um2             37,807    37,807    40,689      37,807    37,807     37,807    37,807    33,804
setup, func, SS      +62.4 ps  +18.0 ps  +42.3 ps    +20.2 ps  +21.0 ps   +24.7 ps  +53.6 ps  +53.1 ps
hold, func, FF       +10.0 ps  +10.0 ps  +9.2 ps     +7.9 ps   +7.9 ps    +7.7 ps   +6.8 ps   +10.5 ps
setup, shift, SS     +336.5 ps +336.5 ps +321.7 ps   +336.0 ps +336.0 ps  +293.2 ps +357.4 ps +339.6 ps
power, SS            90.98 mW  91.00 mW  97.01 mW    91.27 mW  91.33 mW   100.30 mW 130.07 mW 91.49 mW
worst drop           1.52%     1.52%     1.61%       1.39%     1.39%      1.53%     1.12%     1.41%
port skew            24.2 ps   24.2 ps   28.9 ps     38.8 ps   39.0 ps    39.0 ps   37.0 ps   36.8 ps
coverage, branches   99.65%    99.65%    97.90%      99.65%    99.66%     99.66%    99.66%    99.66%
mutants              93.3%,    93.3%,    90%, 90%    93.3%,    93.3%,     93.3%,    93.3%,    93.3%,
                     85%       85%                   85%       85%        85%       85%       85%
==================== ========= ========= =========== ========= ========== ========= ========= =========

Project checks of the compact
-----------------------------

::

    check_floorplan: 0 failures      (floorplan and placed, with the slot's rule and the spare checks)
    check_floorplan: ok 1250 spare cells, 1.90% of 65894 placed cells
    compact-floorplan-selftest: both slot checks failed on their copies
    spare-selftest: every spare check failed on its broken copy
    SLVT share 0.0%, limit 32.0%
    hold_buffers: PASS 2967 hold buffers (limit 3400), 65894 placed cells (limit 66500)
    viu_scan_tb: PASS                (16 chains, 0 mismatches)
    reset_x_tb: PASS
    Verdict: EQUIVALENT (exit 0)     (final netlist against the doubly patched RTL)
    compact-figures: all 27 figures equal
    compact-figures-selftest: the comparison failed as it must
    compact-signoff: every step passed

The other seven configurations ran their project checks as in release
1.6, and every one passed.

Views
-----

``make views views-selftest`` took 5 minutes 8 seconds. Each of the six
sets of views (``build/views``, ``build/views_lanes4``,
``build/views_metal_eco``, ``build/views_fast``, ``build/views_mem64`` and
``build/views_compact``) passed its checks, the hand-off constraints of
each mode timed all 1,248 port slacks within 0.005 ps of the project's,
and each self-test ended with ``views-selftest: every check failed on its
broken copy``.

Release run on the replaced machine
-----------------------------------

After the machine was replaced and CI was changed, the release run was
repeated in one clean checkout of commit 8926d36, with the lock beside it
and ``build/`` empty, as at 2f024d8. Commit 8926d36 differs from 2f024d8
in CI, the formal self-test and the records, not in any input of a
layout. ``make signoff`` passed in 2 hours 57 minutes 35 seconds, 1.63
times as long as at 2f024d8, the same ratio as the CI parts::

    signoff-stream: block-signoff passed at 01:14:00
    signoff-stream: spare-signoff passed at 01:17:01
    signoff-stream: eco-signoff passed at 01:50:43
    signoff-stream: metal-signoff passed at 02:05:39
    signoff-stream: lanes4-signoff passed at 02:31:27
    signoff-stream: fast-signoff passed at 02:47:28
    signoff-stream: mem64-signoff passed at 03:18:09
    signoff-stream: compact-signoff passed at 03:29:15
    signoff: every step passed

Both streams started at 00:31:46. All eight runs ended in ``SIGNOFF PASS``
with the same counts of passed and not applicable checks as at 2f024d8,
and every project check passed. ``make views views-selftest`` then passed
in 8 minutes 19 seconds, and all six self-tests failed every check on its
broken copy.

Every final DEF has the SHA-256 given in the table above, so the eight
layouts were rebuilt bit for bit on the new machine. Every figure of each
sign-off report equals the row of ``runs/signoff.csv`` at the precision
written there (setup, hold, power, areas, wire length, cells, endpoints
and bench figures), so the figures of this record and of the README hold
for both runs. Memory, sampled every 10 seconds, peaked at 43.2 GB in use,
and the largest process, a Python process during the sign-off runs, held
16.5 GB.

CI
--

CI adds two parts for the compact: its flow through placement with the
floorplan check, the slot's and the spare self-tests, the equivalence of
its placed netlist and its early sign-off, and the figure comparison with
the metal ECO. The report now gives the cores that each part kept busy
(processor time over the part's time).

On a clean clone of commit 823e037, with the compact's parts added and the
layout parts still holding 8 cores each, ``.ci/run`` took 24 minutes 18
seconds for ``make ci``, just within the 25 minutes allowed: the five
layout parts ran one after another, 24 minutes 14 seconds in a row, while
the busy column showed each keeping only 2.1 to 3.2 cores busy. With each
layout part holding 4 cores (commit 2f024d8, the release commit), the
layout parts ran side by side with the bench parts, and ``.ci/run`` took
16 minutes 34 seconds, with all 15 parts passing and 5.3 GB left in
``build/``::

    ================= ===== ======== ======== ====
    part              cores start    time     busy
    ================= ===== ======== ======== ====
    lanes4            4     0m03s    11m38s   2.3
    eco-bench         4     0m03s    7m13s    2.3
    bench             4     0m03s    6m13s    2.5
    formal-selftest   3     0m03s    6m50s    1.2
    spare             4     6m16s    4m45s    1.9
    formal            3     6m53s    3m35s    1.7
    fast              4     7m16s    3m38s    2.2
    flow              4     10m54s   3m15s    2.3
    mem64             4     11m01s   3m55s    2.0
    compact           4     11m41s   4m50s    1.8
    lanes             1     10m28s   0m10s    2.1
    eco-scales        1     10m28s   0m03s    1.7
    view-select       1     10m28s   0m04s    1.6
    mem64-bench       1     10m31s   0m16s    2.5
    compact-bench     1     10m32s   0m14s    2.5
    ================= ===== ======== ======== ====

The layout parts keep the flow's pinned 8 threads, so a placement briefly
runs more threads than its part holds. Since a clean run now leaves
5.3 GB, CI needs 7 GB free in ``build/`` before it starts (commit
9956fcd).

CI on a replaced machine
~~~~~~~~~~~~~~~~~~~~~~~~

The machine was replaced after the release run, with the same cores and
memory. On it, ``.ci/run`` on a clean clone of commit a61c77a took 25
minutes 31 seconds, and 29 minutes 41 seconds when run again at once: every
part took 1.4 to 1.75 times as long as at 2f024d8, with the same busy
figures. A loop of 15 single-core processes ran each only 1.15 times as
long as one alone, so the parts lose their time to one another, not to a
lack of cores. Three changes followed, each tried on a clean clone:

* The four-lane part ran its bench and mutants after its layout, 17 to 18
  minutes in a row. Its halves are now two parts (``make
  lanes4-ci-layout`` and ``lanes4-ci-bench``).
* The abort marker self-test ran the cover search on the close-all mutant
  to its full depth, 11 to 14 minutes, although the mutant's assertion
  fails in 2 seconds. The mutant now runs the two proofs alone, and
  ``make formal`` keeps the cover for mutant 22.
* A layout part ran its self-tests, the equivalence and the early sign-off
  one after another once its one-minute placement was done, keeping 1.5 to
  1.8 of its cores busy. They now run side by side under ``make -j 3``,
  once the placement and its early DEF are made. The synthesis record's
  scratch file is now each make call's own, because two calls can check it
  at once. The bench parts hold 3 cores, so that two layout parts start
  beside them.

=========== ================================================ ==========
commit      change                                           make ci
=========== ================================================ ==========
a61c77a     as released, 15 parts                            25m25s,
                                                             29m36s
fc56c2a     four-lane halves, self-test without the cover    24m08s
8926d36     layout checks side by side, benches on 3 cores   19m47s
a9a70e2     records only, after the second release run       20m21s
=========== ================================================ ==========

At 8926d36 all 16 parts passed, the machine used at most 9.3 GB of memory
(sampled every 10 seconds) and a clean run left 5.3 GB in ``build/``::

    ================= ===== ======== ======== ====
    part              cores start    time     busy
    ================= ===== ======== ======== ====
    lanes4-bench      3     0m06s    14m11s   2.0
    eco-bench         3     0m06s    13m20s   2.0
    bench             3     0m06s    12m05s   2.1
    compact           3     0m06s    6m20s    2.6
    spare             3     0m06s    6m29s    2.5
    mem64             3     6m26s    6m54s    2.2
    lanes4            3     6m35s    8m13s    2.0
    fast              3     12m11s   6m34s    2.1
    flow              3     13m20s   6m27s    1.9
    formal            3     13m26s   4m42s    2.2
    formal-selftest   1     14m17s   1m31s    1.8
    lanes             1     14m17s   0m19s    1.8
    eco-scales        1     14m17s   0m05s    1.6
    view-select       1     14m22s   0m07s    1.5
    mem64-bench       1     14m29s   0m35s    1.9
    compact-bench     1     14m36s   0m30s    2.0
    ================= ===== ======== ======== ====

The bench parts now take longest, 12 to 14 minutes, since the sign-off
bench and its mutants run with 3 cores in place of 4 and beside more
parts. The two runs of
a61c77a differ by 4 minutes, so a single figure on this machine can be a
few minutes off either way.
