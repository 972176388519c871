Release 1.2
===========

Release 1.2 is the curve scale ECO on the layout of release 1.1, as ``make
signoff`` rebuilt both from a clean checkout of commit 7b5bbdc, with the
lock beside the checkout, followed by the views, the picture and the proof
of the ECO netlist against the patched RTL on the same databases::

    make signoff && make views views-selftest && \
      make picture-final FLOW_RESULTS=build/eco/flow -o build/eco/flow/final.odb && \
      make eco-equivalence

Nothing was reused from earlier builds. The run took 45 minutes on
the build machine (the 1.1 layout at 6 threads, the ECO stage and both
sign-off runs at 8), while CI ran beside it. The 1.1 final DEF has the hash
of the release 1.1 run, and the ECO final DEF that of the recorded ECO run.

Sign-off
--------

Both sign-off runs ended in ``SIGNOFF PASS`` with nothing pending, power and
drop at SS, and the record check held their figures to ``runs/signoff.csv``.
The 1.1 configuration::

    PASS  slack        42 of 42 items passed, 292 s
    PASS  power        4 of 4 items passed, 741 s
    PASS  ir           2 of 2 items passed, 853 s
    PASS  drc          3 of 3 items passed, 955 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS viu: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The ECO configuration::

    PASS  frozen       7 of 7 items passed, 113 s
    PASS  slack        42 of 42 items passed, 238 s
    PASS  equiv        6 of 6 items passed, 874 s
    PASS  power        4 of 4 items passed, 924 s
    PASS  drc          3 of 3 items passed, 960 s
    PASS  ir           2 of 2 items passed, 1050 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS viu_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Project checks
--------------

``make signoff`` ran these on both layouts, and each passed. The lines of
the ECO layout::

    check_floorplan: ok placed utilization 57.9%
    check_floorplan: ok 16 chains, each within one clock, hold every scan flop
    gray_spread: right_fifo.write_gray spread 49.8 ps, limit 1000.0 ps, ok
    SLVT share 0.0%, limit 32.0%
    hold_buffers: PASS 2381 hold buffers (limit 3000), 63701 placed cells (limit 64500)
    viu_scan_tb: PASS
    reset_x_tb: PASS
    eco-signoff: every step passed
    signoff: every step passed

``make eco-equivalence`` proved the ECO layout's netlist equal to the patched
RTL, with the scan enable held at 0 and the eight macros compared at their
pins. The tool's own lines are kept out of this record, as the tool notes in
``tools/`` ask.

Against release 1.1
-------------------

The ECO record gives the whole table. In short:

==================================== ============== ============== ==========
figure                               1.1            1.2            change
==================================== ============== ============== ==========
setup at SS, mode func               +62.4 ps       +18.0 ps       -44.4 ps
hold at FF                           +10.0 ps       +10.0 ps       0
placed cells                         63,406         63,701         +295
cell area                            9,989 um2      10,022 um2     +0.3%
power at SS                          90.98 mW       91.00 mW       +0.03 mW
static drop VDD, VSS                 8.04, 9.57 mV  8.04, 9.57 mV  0
latency, rate                        14, 0.957      14, 0.957      0
frozen cells moved                   n/a            0
nets rerouted                        n/a            479
==================================== ============== ============== ==========

A first release candidate, commit 1adb05c, passed the same ``make signoff``
in 63 minutes, both configurations with ``SIGNOFF PASS`` and every project
check passing. Its ECO bench compiled for 17 minutes or more, against about
1 minute for the 1.1 bench, because the compiler unrolled three nested loops
of the ``scale`` run into 8,192 inlined calls. Commit 7b5bbdc keeps those loops as loops and changes nothing else,
and is the release. The commit that records this run also renames the
folder of ``make eco-equivalence`` and changes nothing that a build reads.
