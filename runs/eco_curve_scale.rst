Curve scale ECO on the release 1.1 layout
=========================================

Release 1.2 adds ``curve_scale`` to the occlusion lookup (specification,
section Occlusion weights) as an ECO on the routed database of release 1.1.
How the patch is found and placed is in the ECO note of ``doc/``. This
record gives the runs that led to it and the figures before and after.

Finding the logic change
------------------------

Synthesis of the patched RTL gave 57,598 cells against the frozen 57,555,
but every lookup's adder and index logic came out rebuilt, and the fan-in
cones of the 96 weight registers hold about 200 cells a lookup. The patch
was therefore derived on the frozen netlist. Simulating each lookup with
4,096 random flows showed the same structure in all six:

* the index logic reads m5, m6 and m7 exactly, m8 below saturation and the
  saturation of bits 9 and up (in lane 0's right lookup and lane 2's, two
  saturation nets, one of them decided only below index 15),
* m2 and m4 are the XOR of three adder nets each, and m3 that of two more
  nets and the majority of m2's three,
* in lane 2's left lookup, index net ``_042369_`` (index 12 and up) also
  reads ``_016674_``, an adder net that is no magnitude bit.

========================= ======= ===================================================
part                      cells   kinds
========================= ======= ===================================================
registers and beat select 8       2 SDFHx1, 2 OA332x1 (copies of bit 38's head
                                  select), 4 INVx1
scale decode              15      for each lane 4 AND2x2 and 1 NAND2x1
lookups (six)             138     20 XOR2x1, 16 XNOR2x1, 6 MAJx2, 26 AOI22x1,
                                  12 AOI221x1, 18 AO22x1, 5 AOI211x1, 2 AO211x2,
                                  13 NAND2x2, 17 INVx1, and 2 OR2x2 and 1 AND2x2
                                  that rebuild ``_042369_``
total                     161     with 113 moved cell inputs and 2 removed cells
========================= ======= ===================================================

The two removed cells are ``_088552_``, which drove ``_042369_``, and the
inverter ``_062814_`` that fed it. Both drive nothing after the patch.

Before the patch was written, the script simulated each patched lookup at
the four scales and checked every index net against ``min(m >> (5 - s),
15)``. The sign-off equivalence check proved the ECO layout's netlist equal
to the patched RTL's synthesis, and ``make eco-equivalence`` proved it equal
to the patched RTL, with the 8 macros compared at their pins and the scan
enable held at 0.

Placement
---------

Each lookup's cells lie within about 5 by 5 um beside its adder and index
logic, and the two registers beside the configuration registers that share
their clock leaf:

============== ===== =========================================
group          cells where (um, lower left corners)
============== ===== =========================================
registers      2     x 21.8 to 22.3, y 34.0 to 34.3
beat select    6     x 22.0 to 33.8, y 32.9 to 36.2 (with the
                     scale inverters)
lane 0 left    22    x 24.0 to 28.5, y 38.6 to 44.0
lane 0 right   22    x 16.4 to 21.2, y 46.7 to 49.4
lane 1 left    22    x 36.8 to 42.1, y 28.4 to 31.9
lane 1 right   21    x 51.1 to 55.0, y 33.5 to 37.3
lane 2 left    29    x 26.1 to 43.1, y 19.2 to 22.7
lane 2 right   22    x 33.5 to 41.3, y 22.7 to 24.6
decodes        15    x 29.5 to 38.4, y 29.2 to 36.7
============== ===== =========================================

Both registers hang on ``clknet_leaf_4__012369_`` of the configuration gate,
2.8 um from ``strip_config.frac_first[13]``, and are stitched ahead of it in
its chain.

What failed on the way
----------------------

* The first patch selected each shifted bit with an AO222 and an AO21, and
  the saturation with an AO222 and an OR. m8 and the saturation come last
  from the adder (731 ps at SS), and the two non-inverting gates added about
  100 ps: the lookup went from +96.5 ps to -10.5 ps in the stage's own
  extraction. The selects became a NAND of two AOI22s, or an AOI221 where
  the frozen net is inverted, and the saturation an AOI211 or AO211, so that
  m8, m7 and the saturation pass one gate. Placing the lookup cells by their
  data pins alone, not the scale's decodes, gave the rest: +6.7 ps in the
  stage's extraction, +18.0 ps at sign-off.
* Repair in the first runs moved 47 frozen cells: end caps and taps lost
  their fixed status between the two legalizations, and repair's cell moves
  shifted index cells by up to 1.6 um. The stage now restores each cell's
  own status, repair runs without cell moves, pin swaps, remapping or clock
  changes, and any frozen cell that repair still touched is put back.
* Holding the frozen cells with the timer's dont-touch also stopped the
  script's own pin moves (ODB-0370). The cells are now held in the
  database, after the edits and for repair only.
* A make call that proved the ECO netlist passed the ECO synthesis folder
  down to the layout stages, which then rebuilt the 1.1 layout from the
  patched RTL. The derivation, run on that layout, stopped with "the index
  logic does not read m5", as it must on a netlist that is not the frozen
  one. The equivalence rule now takes the RTL list and stages as variables
  of its own, and the 1.1 layout rebuilt from the frozen RTL gave the
  release 1.1 final DEF bit for bit.

Figures
-------

The whole sign-off runs of both configurations on the same build (1.1 at
the left, recorded as ``viu``, the ECO as ``viu_eco`` in
``runs/signoff.csv``). Both ended in ``SIGNOFF PASS``.

=================================== ================ ================
figure                              release 1.1      ECO (1.2)
=================================== ================ ================
setup at SS, mode func              +62.4 ps         +18.0 ps
setup at SS, mode shift             +336.5 ps        +336.5 ps
hold at FF, both modes              +10.0 ps         +10.0 ps
hold at SS                          +30.3 ps         +30.3 ps
occlusion lookups, setup at SS      +96.5 ps         +6.7 ps
(ECO stage's extraction)
occlusion lookups, hold at FF       +33.0 ps         +33.0 ps
(ECO stage's extraction)
clock skew, port register skew      41.8, 24.2 ps    41.8, 24.2 ps
clock slew                          40.5 ps          40.5 ps
placed cells                        63,406           63,701
synthesized cells                   57,547           57,598
cell area                           9,989 um2        10,022 um2
hold buffers                        2,381            2,381
power at SS                         90.98 mW         91.00 mW
standard cells                      19.71 mW         19.73 mW
static drop VDD, VSS                8.04, 9.57 mV    8.04, 9.57 mV
wire length                         428,108 um       429,297 um
vias                                661,568          664,346
latency, rate                       14, 0.957        14, 0.957
coverage lines, branches            100%, 99.7%      100%, 99.7%
mutants caught (all, control)       93.3%, 85%       93.3%, 85%
=================================== ================ ================

The frozen check on the ECO layout against the 1.1 final DEF:

=============== ======= =====================================
figure          value   goal
=============== ======= =====================================
cells_added     297     at most 1,000 (161 patch, 136 repair)
cells_removed   2       at most 2, the cells the change replaces
cells_moved     0       0
cells_resized   0
nets_rerouted   479     at most 3,248 (5% of 64,973 nets)
=============== ======= =====================================

Ports, pins, pin order, outline and the clock tree are unchanged but for
the two new sinks. Equivalence with the patched RTL's synthesis, the RTL
check, crossings, routing, DRC and LVS passed. The bench, coverage and
mutant checks ran on the patched copy with the ``scale`` and
``scale_switch`` runs, and the five surviving mutants are those of release
1.1 (numbers 6, 20, 95, 97 and 102), none of them in the changed logic.

The trade is setup slack. The lookup was 96.5 ps from critical on the 1.1
layout, and the shifted bits pass two more gates after the adder's last
bits, so it is now the block's critical path, at +18.0 ps at sign-off
(``setup.rpt`` of mode func at SS)::

    eco_curve_scale_lane1_left_86/Y (AO22x2_ASAP7_75t_L)      0.7806 v
    eco_curve_scale_lane1_left_87/Y (AOI211x1_ASAP7_75t_L)    0.8025 ^
    lanes[1].occlusion.curve_left_g1[5]$_DFFE_PP_/D           1.1726 v

Every other figure moved by less than 1%: 295 more placed cells, 33 um2 of
cell area, 0.03 mW and 1,189 um of wire. The project's checks on the ECO
layout passed: floorplan and scan check (placed utilization 57.9%, 13 core
chains of 705 to 707 flops), scan shift through all 16 chains, the
four-state reset simulation, Gray spread at most 49.8 ps (bound 1.0 ns),
SLVT share 0%, 2,381 hold buffers and 63,701 placed cells within their
limits, and the macro timing tables.

Not run: the ECO was not tried at ``LANES`` = 4, whose 1.1 layout is not
built. The patch derivation's search is exercised only on this layout, and
a differently built 1.1 netlist may need a wider search.
