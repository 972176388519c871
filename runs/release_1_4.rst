Release 1.4
===========

Release 1.4 adds the spare-cell base ``viu_spare`` and the view select as a
metal-only ECO on it, ``viu_metal_eco``, beside releases 1.2 and 1.3. The
release run took place in one clean checkout, with the lock beside it and
``build/`` empty at the start:

1. ``make signoff`` at commit 3b4da71 rebuilt release 1.1's layout, the
   release 1.2 ECO and the four-lane derivative, signed each off and ran
   their project checks, and all three passed. It then built the spare base
   and signed it off, and that run failed only its record check, because
   ``runs/signoff.csv`` of that commit had no row for ``viu_spare`` yet. The
   next step, the synthesis of the doubly patched RTL, called itself without
   end in the clean checkout and was stopped.
2. Commit 19d40db added the recorded rows, and commit 8f966a5 mended the
   synthesis rule. Neither changes a layout input, and the checkout was
   moved to 8f966a5, where make found every layout stage current.
3. ``make spare-signoff metal-signoff`` at 8f966a5 signed off the base and
   the ECO and ran their project checks, followed by ``make
   lanes4-narrow-seeds`` and ``make views views-selftest``.

The first step took 95 minutes, the base's sign-off and checks 24 and the
ECO's 27. A ``make signoff`` that runs through takes about the sum of the
five parts, 2 hours and 20 minutes on this machine.

The final DEFs of releases 1.1, 1.2 and 1.3 have their recorded hashes,
``0f8a04d6...``, ``f985d736...`` and ``240feb2a...``. Those of the base
(``549ee8e1...``) and of the ECO (``067fb9dc...``) are bit for bit those
of the recorded sign-off runs in the base's and the ECO's records.

Sign-off
--------

All five runs ended in ``SIGNOFF PASS`` with nothing pending::

    SIGNOFF PASS viu: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
    SIGNOFF PASS viu_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS viu_lanes4: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS viu_spare: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS viu_metal_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The lock check of the first two runs found no lock beside the checkout's
folder at that time, and a link to it was then added. ``signoff run
signoff/viu.toml --only lock`` and the same for ``viu_eco`` then passed in
the same checkout. The ECO's run, with its frozen check and goals::

    PASS  frozen       8 of 8 items passed
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=232

=========================== ================= =================
figure                      spare base        metal ECO
=========================== ================= =================
setup, func, SS             +20.2 ps          +21.0 ps
hold, func, FF              +7.9 ps           +7.9 ps
setup, shift, SS            +336.0 ps         +336.0 ps
power, workload, SS         91.27 mW          91.33 mW
static drop, VDD and VSS    1.39%, 1.29%      1.39%, 1.29%
port skew, clk, SS          38.8 ps           39.0 ps
coverage, lines, branches   100%, 99.65%      100%, 99.66%
mutants, general, control   93.3%, 85%        93.3%, 85%
=========================== ================= =================

Project checks
--------------

The base's and the ECO's lines::

    check_floorplan: ok 1064 spare cells, 1.61% of 66226 placed cells
    check_floorplan: ok every logic cell within 15.06 um of a spare cluster
    check_floorplan: ok 952 spares: 0 used and free of ties, the rest tied low            (base)
    check_floorplan: ok 952 spares: 138 used and free of ties, the rest tied low          (ECO)
    check_floorplan: ok 110 unused spare flops with their clocks tied, off the clock tree and every chain
    hold_buffers: PASS 3899 hold buffers (limit 3900), 66226 placed cells (limit 66500)
    scan_chains: 16 chains hold all 11264 scan flops                                      (ECO)
    viu_scan_tb: PASS
    reset_x_tb: PASS
    equivalence: EQUIVALENT (exit 0)                                                      (both)
    13 layers differ, 0 placed cells other than vias differ in name or place
    metal-layers-selftest: the comparison found the box on M8 alone, as it must
    spare-selftest: every spare check failed on its broken copy
    spare-signoff: every step passed
    metal-signoff: every step passed

``make view-select-values`` gave 0.9567 pixels per lane and cycle and 14
cycles at every select value, and ``make lanes4-narrow-seeds`` 0.8197 to
0.8609 at 80 columns on seeds 1 to 5. The checks of releases 1.1 to 1.3
gave the lines of release 1.3.

Views
-----

``make views views-selftest`` at 8f966a5 built and checked the hand-off
views of release 1.2 (``build/views``), of the derivative
(``build/views_lanes4``) and of release 1.4 (``build/views_metal_eco``), in
3 minutes, and each self-test failed every check on its broken copy::

    views: build/views/viu.gds has the top cell viu
    views: build/views_lanes4/viu.gds has the top cell viu
    views: build/views_metal_eco/viu.gds has the top cell viu
    views-selftest: every check failed on its broken copy

CI
--

``make ci`` passed on a clean clone of commit 7aa9be8 in 36 minutes, while
the first step above shared the machine, and on a clean clone of commit
0f332d3, which holds every change of the release, in 34 minutes with
nothing else running. The commits after 0f332d3 change the README, this
record and one paragraph of the floorplan document alone.
