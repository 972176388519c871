viu runs
========

Each run that decided something has a record in this folder.

======================== ============= ========= ========= ======== ========== ========== ================
run                      stage reached WNS       TNS       hold     overflow   DRC        area
======================== ============= ========= ========= ======== ========== ========== ================
`grid_rows`_             power grid    not timed not timed n/a      n/a        not run    n/a
`place_first`_ LANES=3   placement     -20.6 ps  -20.6 ps  n/a      not routed not run    20,309 um2 (58%)
`place_first`_ LANES=4   placement     -15.8 ps  -15.8 ps  n/a      not routed not run    21,836 um2 (58%)
`scan_sim`_              placement     n/a       n/a       n/a      n/a        n/a        n/a
`kit_loss`_              none          n/a       n/a       n/a      n/a        n/a        n/a
`route_first`_ LANES=3   routing       not timed not timed n/a      0          0          20,309 um2 (58%)
`cell_groups`_           synthesis     n/a       n/a       n/a      n/a        n/a        21,049 um2
`signoff_first`_ 1       sign-off      -3,211 ps -9.58 ns  -73.9 ps 0          not run    23,203 um2 (59%)
`signoff_first`_ 2       sign-off      +53.3 ps  0         +2.6 ps  0          not run    23,431 um2 (60%)
`signoff_first`_ 3       sign-off      +44.4 ps  0         -2.2 ps  0          not run    23,332 um2 (60%)
`eco_hold`_ trial        ECO           +35.9 ps  0         +9.1 ps  n/a        0 (router) n/a
`eco_hold`_ 4            sign-off      +44.5 ps  0         +8.8 ps  0          not run    23,471 um2 (60%)
`rebuild_library`_ 1     sign-off      +38.7 ps  0         +7.9 ps  0          1,593      21,264 um2 (60%)
`rebuild_library`_ 2     sign-off      +66.6 ps  0         +5.7 ps  0          0          21,981 um2 (60%)
`scan_reorder`_ before   sign-off      +66.6 ps  0         +5.7 ps  0          0          21,981 um2 (60%)
`scan_reorder`_ after    sign-off      +59.0 ps  0         +9.6 ps  0          0          21,606 um2 (59%)
`release_1_0`_           sign-off      +59.0 ps  0         +9.6 ps  0          0          21,606 um2 (59%)
`macro_hold`_ nearest    ECO           +46.6 ps  0         +7.8 ps  n/a        0 (router) n/a
`macro_hold`_ root       ECO           +39.3 ps  0         +11.8 ps n/a        0 (router) n/a
`macro_hold`_ feeder     ECO           +54.8 ps  0         +11.1 ps n/a        0 (router) n/a
`macro_hold`_ upsized    ECO           +49.6 ps  0         +11.0 ps n/a        0 (router) n/a
`macro_hold`_ copy       ECO           +55.1 ps  0         +12.0 ps n/a        0 (router) n/a
`macro_hold`_ HB hold    ECO           +51.9 ps  0         +8.3 ps  n/a        0 (router) n/a
`macro_hold`_ HB ports   ECO           +36.1 ps  0         +12.4 ps n/a        0 (router) n/a
`macro_hold`_ recorded   sign-off      +62.4 ps  0         +10.0 ps 0          0          21,225 um2 (58%)
`release_1_1`_           sign-off      +62.4 ps  0         +10.0 ps 0          0          21,225 um2 (58%)
`eco_curve_scale`_ 1     ECO           -10.5 ps  n/a       +7.8 ps  n/a        0 (router) n/a
`eco_curve_scale`_ 2     ECO           +6.7 ps   0         +7.8 ps  n/a        0 (router) n/a
`eco_curve_scale`_ 2     sign-off      +18.0 ps  0         +10.0 ps 0          0          21,258 um2 (58%)
`release_1_2`_           sign-off      +18.0 ps  0         +10.0 ps 0          0          21,258 um2 (58%)
`lanes4_macro_hold`_ 1   placement     +69.3 ps  0         n/a      not routed not run    22,854 um2 (57%)
`lanes4_macro_hold`_ 2   ECO           -13.5 ps  n/a       +9.8 ps  n/a        0 (router) n/a
`lanes4_macro_hold`_ 3   ECO           +31.6 ps  0         +9.5 ps  n/a        0 (router) n/a
`lanes4_macro_hold`_ 3   sign-off      +29.1 ps  0         +9.2 ps  0          0          23,095 um2 (58%)
`lanes4_macro_hold`_ 4   ECO           +46.4 ps  0         +9.5 ps  n/a        0 (router) n/a
`lanes4_macro_hold`_ 4   sign-off      +42.3 ps  0         +9.2 ps  0          0          23,116 um2 (58%)
`release_1_3`_           sign-off      +42.3 ps  0         +9.2 ps  0          0          23,116 um2 (58%)
`spare_base`_ placed     placement     +79.1 ps  0         n/a      not routed not run    21,204 um2 (57%)
`spare_base`_ late 35    sign-off      +27.5 ps  0         +8.6 ps  0          0          21,512 um2 (58%)
`spare_base`_ adopted    sign-off      +20.2 ps  0         +7.9 ps  0          0          21,501 um2 (58%)
`metal_eco`_ 1           sign-off      +20.9 ps  0         +7.9 ps  0          0          21,501 um2 (58%)
`metal_eco`_ 2           sign-off      +21.0 ps  0         +7.9 ps  0          0          21,501 um2 (58%)
`release_1_4`_           sign-off      +21.0 ps  0         +7.9 ps  0          0          21,501 um2 (58%)
`speed_grade`_ first     placement     +45.2 ps  0         n/a      not routed not run    21,191 um2 (58%)
`speed_grade`_ adopted   placement     +82.7 ps  0         n/a      not routed not run    21,253 um2 (58%)
`speed_grade`_ routed    sign-off      +24.7 ps  0         +7.7 ps  0          0          21,537 um2 (58%)
`release_1_5`_           sign-off      +24.7 ps  0         +7.7 ps  0          0          21,537 um2 (58%)
`mem64`_ placement       placement     +87.9 ps  0         n/a      not routed not run    21,191 um2 (57%)
`mem64`_ routed          sign-off      +53.6 ps  0         +6.8 ps  0          0          21,646 um2 (59%)
`release_1_6`_           sign-off      +53.6 ps  0         +6.8 ps  0          0          21,646 um2 (59%)
`compact`_ placement     placement     +83.7 ps  0         n/a      not routed not run    21,219 um2 (64%)
`compact`_ routed        sign-off      +53.1 ps  0         +10.5 ps 30 edges   0          21,486 um2 (65%)
`release_1_7`_           sign-off      +53.1 ps  0         +10.5 ps 30 edges   0          21,486 um2 (65%)
`lanes4_admission`_      sign-off      +46.5 ps  0         +7.6 ps  17 edges   0          23,063 um2 (58%)
`release_1_8`_           sign-off      +46.5 ps  0         +7.6 ps  17 edges   0          23,063 um2 (58%)
`admission_all`_ first   sign-off      not kept  not kept  -2.5 ps  not kept   not run    not kept
`admission_all`_ viu     sign-off      +43.8 ps  0         +7.2 ps  22 edges   0          21,334 um2 (58%)
`admission_all`_ eco     sign-off      +46.0 ps  0         +10.6 ps 23 edges   0          21,325 um2 (58%)
`admission_all`_ spare   sign-off      +58.0 ps  0         +10.3 ps 21 edges   0          21,438 um2 (58%)
`admission_all`_ metal   sign-off      +43.7 ps  0         +11.2 ps 15 edges   0          21,440 um2 (58%)
`admission_all`_ fast    sign-off      +26.7 ps  0         +9.0 ps  6 edges    0          21,506 um2 (59%)
`admission_all`_ mem64   sign-off      +54.1 ps  0         +11.0 ps 51 edges   0          21,628 um2 (58%)
`admission_all`_ compact sign-off      +57.2 ps  0         +8.3 ps  24 edges   0          21,430 um2 (65%)
======================== ============= ========= ========= ======== ========== ========== ================

.. _grid_rows: grid_rows.rst
.. _place_first: place_first.rst
.. _scan_sim: scan_sim.rst
.. _kit_loss: kit_loss.rst
.. _route_first: route_first.rst
.. _cell_groups: cell_groups.rst
.. _signoff_first: signoff_first.rst
.. _eco_hold: eco_hold.rst
.. _rebuild_library: rebuild_library.rst
.. _scan_reorder: scan_reorder.rst
.. _release_1_0: release_1_0.rst
.. _macro_hold: macro_hold.rst
.. _release_1_1: release_1_1.rst
.. _eco_curve_scale: eco_curve_scale.rst
.. _release_1_2: release_1_2.rst
.. _lanes4_macro_hold: lanes4_macro_hold.rst
.. _release_1_3: release_1_3.rst
.. _spare_base: spare_base.rst
.. _metal_eco: metal_eco.rst
.. _release_1_4: release_1_4.rst
.. _speed_grade: speed_grade.rst
.. _release_1_5: release_1_5.rst
.. _mem64: mem64.rst
.. _release_1_6: release_1_6.rst
.. _compact: compact.rst
.. _release_1_7: release_1_7.rst
.. _lanes4_admission: lanes4_admission.rst
.. _release_1_8: release_1_8.rst
.. _admission_all: admission_all.rst

WNS and TNS are the worst over both clocks and both modes at the slow
corner, and hold the worst at the fast corner. The placement rows use ideal
clocks and placement parasitics, and hold is not judged before the clock
tree. The sign-off rows come from whole sign-off runs with extracted
parasitics; their area is the cell area with the macros (11,236 um2) and
the utilization the sign-off command reports. For the compact, the
overflow is the router's count of gcell edges over the layer capacity less
its 25% reserve after the repair in the route stage (the spare base's
route stage counted 21 the same way), and its utilization is against its
own smaller core. The ECO trial row is the ECO
stage's own extraction. The DRC column counts the markers in rules that
stock blocks do not break, on the windows that the deck samples. DRC did
not run between the loss of the cell GDS and the rebuild on a new machine.

The first cell count is in the synthesis record. ``scan_sim`` shifted through
all 16 chains of the earlier placement and held every control output known
after reset. ``kit_loss`` records the loss of the installed platform's
Liberty and GDS files on the earlier machine and the partial repair, and
``cell_groups`` the synthesis on the remaining cell groups there. Both are
history: ``rebuild_library`` records the rebuild on the whole library, its
first whole sign-off run and the fixes that made the second one pass.
``scan_reorder`` records the first release candidate and the second stitch
of the scan chains by clock leaf that followed it, and ``release_1_0`` the
release run from a clean checkout with the views. ``macro_hold`` diagnoses
the hold buffers at the macros' write data on release 1.0, and records the
fix, the variants that were run to the ECO stage and the recorded sign-off
run that followed. ``release_1_1`` is the release run of release 1.1 with
its before-and-after table against 1.0. ``eco_curve_scale`` records the
curve scale ECO of release 1.2 on the 1.1 layout: the derivation of the
patch, its first stage run that missed setup, the run that met it, and the
ECO configuration's recorded sign-off run. Its ECO rows are the stage's own
extraction. ``release_1_2`` is the release run of both configurations from
a clean checkout, with the views. ``lanes4_macro_hold`` records the
four-lane derivative of release 1.3: its first placement (1), the block's
way of clocking the macros early, which missed setup at the ECO stage (2),
the trials that followed, the late write data that was adopted (3), its
first sign-off run, which failed on the skew of delayed scan chain ends,
and the run after the fix (4). Its pictures are ``lanes4_place.png``,
``lanes4_congestion.png`` and ``lanes4_final.png``. ``release_1_3`` is the
release run of all three configurations from a clean checkout, with both
sets of views; its row is the derivative's.
``spare_base`` records the spare-cell base of release 1.4: its placement
with the spares (ideal clocks), the sign-off run of the late-write-data
layout that failed on the skew of a chain that was late from end to end,
and the run of the adopted layout. ``metal_eco`` records the view select's
metal-only ECO on that base: its first sign-off run, which failed on the
slew of the select decode's long nets (1), and the run after the fix (2).
``spare_clusters.png`` is drawn by ``make metal-picture``. ``release_1_4``
is the release run of all five configurations, with the three sets of
views; its row is the ECO's. ``speed_grade`` records the 1.1 GHz grade: its
first placement, the adopted placement after the synthesis aim and the
placement margin, both timed by group at 1.0 and 1.1 GHz, and the sign-off
run of its first routed layout, which is the adopted one. ``release_1_5``
is the one release run of all six configurations, with the four sets of
views; its row is the grade's. ``mem64`` records the 256x64 derivative's
timing plan and the sign-off run of its first routed layout, and
``release_1_6`` the release run of all seven configurations; its row is
that derivative's. ``compact`` records the compact outline of release 1.7:
its placement timed by group beside the spare base's (ideal clocks), its
global route and congestion picture, and the sign-off run of its first
routed layout, which is the adopted one. ``release_1_7`` is the release run
of all eight configurations, with the six sets of views, its repetition on
a replaced machine and the CI trials there; its row is the compact's.
``route_first`` routed the earlier ``LANES`` = 3 placement from its LEF
views alone, without a clock tree or timing. ``lanes4_admission`` records the
admission patch of release 1.8 on the four-lane derivative: the failing
stall run, the fix, its layout from synthesis and its sign-off run, which
is the derivative's current layout. Its overflow is counted as the
compact's. ``lanes4_final.png`` is now that layout, drawn by ``make
lanes4-picture-final``. ``release_1_8`` is the release run of all eight
configurations at commit 1d83b06, with the six sets of views, and the CI
trial; its row is the derivative's. ``admission_all`` records release 1.9, the admission
rule in every configuration: the block's first sign-off run, which failed
hold at FF and whose other figures were not kept, and the sign-off run of
each new three-lane layout, the compact's with its clock delay stage.
``final_picture.png`` is now the block's release 1.9 layout, drawn by
``make picture-final``.

``runs/signoff.csv`` holds the main figures of the last recorded whole
sign-off run of each configuration, written by ``signoff run --record``. ``final_picture.png`` is
drawn by ``make picture-final``, ``fast_final.png``, the speed grade's
final layout, by ``make fast-picture-final``, ``mem64_final.png``, the
memory derivative's, by ``make mem64-picture-final``, and
``compact_final.png``, the compact's, by ``make compact-picture-final``.
``compact_congestion.png`` is drawn by ``scripts/draw_congestion.py`` from
the compact's route-stage DEF, guides and congestion report.
