Release 1.3
===========

Release 1.3 adds the four-lane derivative ``viu_lanes4`` beside release 1.2.
``make signoff`` rebuilt all three layouts from a clean checkout of commit
b554af6, with the lock beside the checkout and ``build/`` empty, followed by
both sets of views, the pictures and the proof of the ECO netlist against
the patched RTL on the same databases::

    make signoff && make views views-selftest && \
      make picture-final FLOW_RESULTS=build/eco/flow -o build/eco/flow/final.odb && \
      make lanes4-picture-final && make eco-equivalence

Nothing was reused from earlier builds. ``make signoff`` took 68 minutes on
the build machine, and the whole sequence 73. The final DEFs have the hashes
of the runs recorded before: release 1.1's ``0f8a04d6...``, the ECO's
``f985d736...`` and the derivative's ``240feb2a...``, which is also that of
the derivative's recorded sign-off run (see its record).

Sign-off
--------

All three sign-off runs ended in ``SIGNOFF PASS`` with nothing pending,
power and drop at SS, and the record check held each one's figures to
``runs/signoff.csv``. The derivative's configuration::

    PASS  slack        42 of 42 items passed, 632 s
    PASS  power        4 of 4 items passed, 701 s
    PASS  ir           2 of 2 items passed, 948 s
    PASS  drc          3 of 3 items passed, 1037 s
    PASS  mutants      2 of 2 items passed, 1156 s
    PASS  clocks       16 of 16 items passed, 1222 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       1 of 1 items passed, 8 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS viu_lanes4: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The 1.1 and ECO configurations gave the lines of release 1.2, with 30
checks passed each::

    SIGNOFF PASS viu: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS viu_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Project checks
--------------

``make signoff`` ran the project's checks on all three layouts, and each
passed. The lines of the derivative::

    check_floorplan: ok placed utilization 57.4%
    check_floorplan: clk has 13 chains of 792 to 793 flops
    check_floorplan: ok 16 chains, each within one clock, hold every scan flop
    gray_spread: left_fifo.read_gray spread 27.0 ps, limit 1000.0 ps, ok
    SLVT share 0.0%, limit 32.0%
    hold_buffers: PASS 3214 hold buffers (limit 3400), 76861 placed cells (limit 78000)
    viu_scan_tb: PASS
    reset_x_tb: PASS
    narrow: the specification states at least 0.8000 pixels per lane and cycle at W 104 with LANES 4
    narrow: the specification states at least 0.6400 pixels per lane and cycle at W 64 with LANES 4
    lanes4-signoff: every step passed
    signoff: every step passed

The release 1.2 layout also passed ``make eco-narrow`` (0.916 a lane at
``W`` = 64 and 0.754 at 48 with three lanes). ``make views`` built and
checked the views of release 1.2 in ``build/views`` and those of the
derivative in ``build/views_lanes4``, and ``make views-selftest`` showed
every view check failing on a broken copy, for both.

Against release 1.2
-------------------

==================================== ============== ============== ==========
figure                               1.2            derivative     change
==================================== ============== ============== ==========
lanes                                3              4              +1
die                                  37,807 um2     40,689 um2     +7.6%
synthesized cells                    57,598         69,326         +20.4%
placed cells                         63,701         76,861         +20.7%
hold buffers                         2,381          3,214          +833
cell area with macros                21,258 um2     23,116 um2     +8.7%
setup at SS, mode func               +18.0 ps       +42.3 ps       +24.3 ps
hold at FF                           +10.0 ps       +9.2 ps        -0.8 ps
power at SS                          91.00 mW       97.01 mW       +6.6%
static drop VDD, VSS                 8.04, 9.57 mV  7.67, 10.13 mV
worst conflict-free latency          14             12             -2
sustained rate on 128 columns        0.957          0.969
peak pixels a cycle                  3              4              +33%
==================================== ============== ============== ==========

The derivative's figures are those of the release run and of its recorded
run, which match: both built the same final DEF.
