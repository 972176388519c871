Spare-cell base (viu_spare)
===========================

The base of release 1.4 is the release 1.2 sources at ``LANES`` = 3,
synthesized afresh (57,598 cells) and laid out by the block's flow with one
new stage, ``flow/spares.tcl``, between global placement and the scan
stitch. ``make spare-finish`` rebuilds it in ``build/spare``. The figures
below come from the layout of commit 2656c29 and its sign-off run.

Spare grid
----------

The stage found the six regions from the rows and put 56 clusters on them::

    spares: north     235.98 x  17.55 um, 10 x 1 clusters
    spares: channel1   17.39 x  83.97 um, 1 x 4 clusters
    spares: channel2   17.44 x  83.97 um, 1 x 4 clusters
    spares: channel3   17.39 x  83.97 um, 1 x 4 clusters
    spares: channel4   17.44 x  83.97 um, 1 x 4 clusters
    spares: south     235.98 x  55.08 um, 10 x 3 clusters
    spares: 56 clusters
    spares: 1064 cells

======================= ========= ==========
kind                    a cluster in all
======================= ========= ==========
NAND2x1                 3         168
NOR2x1                  3         168
INVx1                   4         224
AOI22x1, OAI22x1, XOR2x1 1 each   56 each
BUFx2, BUFx4f           1 each    56 each
SDFHx1                  2         112
TIELOx1                 2         112
======================= ========= ==========

The floorplan check on the placed and the final base::

    check_floorplan: ok 56 spare clusters, each with the set content
    check_floorplan: ok 1064 spare cells, 1.72% of 61726 placed cells            (placed)
    check_floorplan: ok 1064 spare cells, 1.61% of 66226 placed cells            (final)
    check_floorplan: ok every logic cell within 15.06 um of a spare cluster
    check_floorplan: ok 952 spares: 0 used and free of ties, the rest tied low
    check_floorplan: ok 112 unused spare flops with their clocks tied, off the clock tree and every chain

Placement with and without spares
---------------------------------

The same netlist was also placed without the spare stage
(``spare_clusters`` 0), and both placements were timed with
``scripts/patch_points.tcl`` at SS on placement parasitics:

=========================== ============== ============
group                       without spares with spares
=========================== ============== ============
occlusion weights           +100.3 ps      +100.9 ps
occlusion lookups           +105.8 ps      +105.4 ps
address unit                +82.6 ps       +79.1 ps
blend unit                  +99.2 ps       +99.5 ps
ingress                     +101.9 ps      +90.9 ps
macro address and enables   +237.1 ps      +239.1 ps
whole block                 +82.6 ps       +79.1 ps
cell area and utilization   21,083 um2     21,204 um2
=========================== ============== ============

The spares cost the ingress 11 ps and the address unit 3.5 ps at placement,
and nothing elsewhere. The view select's patch points ranked by slack on the
placed base::

    patch_points:  1 ramp_out, output                      769.5 ps
    patch_points:  2 ramp at G, output                     534.1 ps
    patch_points:  3 ramp_complement_g1, next value        363.9 ps
    patch_points:  4 ramp_g1, next value                   363.3 ps
    patch_points:  5 weight_right_g2 bit 0, next value     335.1 ps
    patch_points:  6 ramp_complement_g1, output            159.2 ps
    patch_points:  7 weight_left_g2, output                154.8 ps
    patch_points:  8 weight_right_g2, output               148.8 ps
    patch_points:  9 blend G+3 registers, next value       148.8 ps
    patch_points: 10 curve_right_g1, output                136.0 ps
    patch_points: 11 ramp_g1, output                       108.2 ps
    patch_points: 12 curve_left_g1, output                 100.9 ps

The ECO uses points 3, 4 and 5. Points 1 and 2 cannot give ``t`` = 256.

Macro hold
----------

With the block's early macro clock, four macros were fed from the root net,
whose buffer sat 110 um south of the macro clock pins on this layout. The
tree stage's estimate met its 15 ps target, but the routed layout needed
1,331 hold buffers at ``wd_in``. Three attempts, each through routing:

=============================== ============ ============ ============ =====================
attempt                         hold buffers at ``wd_in`` placed cells setup after ECO
=============================== ============ ============ ============ =====================
early macro clock (the block's)  4,698        1,331        66,943       +17.9 ps
late write data, target 15 ps    4,175        659          66,488       +30.9 ps
late write data, target 35 ps    3,902        262          66,212       +29.2 ps
the same, chain ends borrowed    3,899        263          66,226       +23.1 ps
=============================== ============ ============ ============ =====================

The base keeps the third method (``flow/settings_spare.tcl``). At the 15 ps
target the tree stage read the write-data hold about 20 ps above what the
routed layout gave, so the target is 35 ps.

Sign-off runs
-------------

The first run, on the early-clock layout, failed ``parasitics`` on all 112
tie nets: each tie net had the name of its tie cell, and a parasitics file
maps nets and cells by one name table. The tie nets are now named
``..._low0`` and ``..._low1``.

The run on the late-write-data layout failed ``clocks``::

    fail port_skew/func/SS/clk: 0.084457 ns (at most 0.05), tile[5].tile_bank.slot[1].word[75]$_DFF_P_/CLK at 0.3268, mean 0.2424; 2 of 1210 port registers over

Chain 7 ran along tile 5's write buffer and held late registers only, so the
reorder's rule that keeps late registers off the chain ends found no unit to
move. The reorder now borrows, for each late end of such a chain, the
nearest unit that is not late from the middle of another chain on the same
clock (8 ends moved). The layouts of releases 1.1 to 1.3 rebuilt with their
recorded SHA-256 after the change.

The run on the adopted layout, with ``--record``::

    SIGNOFF PASS viu_spare: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

========================== =============================================
setup, func, SS            +20.2 ps (``out_tready`` to ``out_tlast``)
hold, func, FF             +7.9 ps (``fill_left_tdata[28]`` to the FIFO)
setup, shift, SS           +336.0 ps
port skew, clk, SS         38.8 ps (limit 50)
power (workload, SS)       91.27 mW
static drop                1.39% VDD, 1.29% VSS (8.74 and 8.13 mV)
die                        37,807 um2 (limit 38,000)
latency, rate              14 cycles, 0.9567 pixels a lane and cycle
coverage                   100% lines, 99.65% branches
mutants                    28 of 30 (93.3%), 17 of 20 (85%)
========================== =============================================

The mutants are release 1.2's survivors (6, 20, 95, 97, 102). The project's
checks on the final base: ``make spare-check-floorplan`` with
``PLACED_DEF`` at the final DEF passed, ``make spare-measure`` measured 3,899
hold buffers and 66,226 placed cells against 3,900 and 66,500, the scan
shift passed on all 16 chains (11,262 scan flops, 112 spare flops left
out), and ``make spare-equivalence`` proved the final netlist equal to the
release 1.2 RTL, with the spare flops as registers that no port rests on.

What failed on the way
----------------------

* The spare stage first failed to connect its tie cells, because a
  ``dont_touch`` cell cannot be connected; the flag is now set after the
  wiring. The flops' clock pins, of signal type CLOCK, were first left
  untied.
* The detailed placement stage stopped on 112 unclocked spare clock pins;
  the endpoint check now counts tied spare clock pins apart.
* The scan reorder deleted a spare inverter as a buffer without loads; it
  now keeps spares.
* The floorplan check's chain walk stopped at a clock inverter pair that
  timing repair had put on the path to ``scan_out[11]``; it now follows
  clock inverters.

Not checked: the base's own hand-off views were not built (the views of
release 1.4 come from the ECO layout). The hold-buffer limit is met by one
buffer.
