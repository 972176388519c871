View select metal-only ECO (viu_metal_eco)
==========================================

The ECO takes the view select onto the routed spare-cell base through its
spares and wires alone (``make metal-finish``, in ``build/metal_eco``). The
figures below come from the ECO of commit 3b4da71 on the base of commit
2656c29, and from its sign-off run.

The patch
---------

``eco/view_select/derive.py`` on the base's netlist and the synthesis of the
doubly patched RTL (57,634 cells)::

    derive: new registers: strip_config.view_select[0] strip_config.view_select[1]
    derive: 63 registers change their next value
    derive: 24 registers with their next value forced to 0 at select 1
    derive: 27 registers with their next value forced to 0 at select 2
    derive: 3 registers with their next value forced to 1 at select 2
    derive: 136 gates: 8 BUF, 62 INV, 7 NAND2, 59 NOR2
    derive: the patched base equals the patched netlist on every register at every select value
    derive: gates on 136 spare cells from 21 clusters, the farthest 68.7 um from its place (spare_channel2_0_0_nor2x1_0)

The other nine changed registers are the blend's G+3 registers, whose new
value follows from bit 0 of WR. The 138 spares come from 21 clusters: 19
of the south band and the lowest of each of the first two channels, with
three spares each. The select registers are ``spare_south_1_0_sdfhx1_1`` and
``_0``, 0.8 and 1.2 um from the configuration registers that they sit
beside. The most used cluster gave 13 of its 17 spares.

========================= ======= =====================================
role                      gates   kinds
========================= ======= =====================================
forced next values        111     57 INV, 51 NOR2, 3 NAND2
select decode             6       2 INV, 2 NOR2, 2 BUFx4f
select buffers, a lane    6       BUFx4f
head select of bits 41-42 13      3 INV, 4 NAND2, 6 NOR2
========================= ======= =====================================

The layout stage
----------------

``eco/view_select/metal_eco.tcl`` on the routed base::

    eco: 136 spare gates wired
    eco: 54 cell pins moved onto the patch
    eco: spare_south_1_0_sdfhx1_1 stitched ahead of strip_config.curve\[14\]$_DFF_P_
    eco: spare_south_1_0_sdfhx1_0 stitched ahead of strip_config.curve\[79\]$_DFF_P_
    eco: 229 nets to route again
    eco: 0 router violations, 0 antenna violations
    eco: 0 cells added, 0 cells moved or resized, 0 removed

The touched paths at SS (setup) and FF (hold), in the stage's own
extraction:

=========================== ================= ================= =============
group                       setup, base       setup, ECO        hold, ECO
=========================== ================= ================= =============
ramp shares at G+1          +290.5 ps         +106.3 ps         +56.2 ps
blend at G+3                +123.1 ps         +123.2 ps         +29.7 ps
configuration registers     +101.3 ps         +51.6 ps          +18.2 ps
whole block                 +23.05 ps         +23.06 ps         +8.95 ps
=========================== ================= ================= =============

The ramp shares lost 184 ps to the decode and the long select wires, and
the configuration registers 50 ps to the load of the copied head select on
the skid entries' outputs. No path needed repair. The 138 new nets hold
4,502 um of wire. The longest, 161 um, carries a decoded select from its
buffer to the three lanes' buffers. The stage's slew guard found no pin over
280 ps.

The layers
----------

``make metal-layers``::

    layer      name                     XOR area um2       vias  other cells
    19/0       M1 drawing                     0.0000        753  same
    20/0       M2 drawing                     5.8319       1911  same
    21/0       V1 drawing                     0.0000        753  same
    25/0       V2 drawing                     0.0000       1158  same
    30/0       M3 drawing                     9.5036       1753  same
    35/0       V3 drawing                     0.0000        595  same
    40/0       M4 drawing                    28.9327       1168  same
    45/0       V4 drawing                     0.0000        573  same
    50/0       M5 drawing                    45.1271       1004  same
    55/0       V5 drawing                     0.0000        431  same
    60/0       M6 drawing                    50.3124        773  same
    65/0       V6 drawing                     0.0000        342  same
    70/0       M7 drawing                    38.7994        342  same

    13 layers differ, 0 placed cells other than vias differ in name or place

The change needs 13 masks, M1 to M7 and V1 to V6. M1 changes only through
the pads of the 753 changed V1 vias, and no shape of the cells, fill
included, changes. M8, M9, V7 and V8 are the same.

What failed on the way
----------------------

* The first patch set bit 0 of WR at the register's output. The ECO then
  left the blend's G+3 registers at -209.5 ps of setup, since the select's
  decode and buffers came ahead of the blend's adders. The RTL patch now
  sets the bit in the register's next value, where the path has 335 ps.
* The first derivation copied the head select with a wrong NAND/NOR chain
  rule and mapped the expanded library function of OA332 into 112 gates.
  Its own check did not compare the two new registers, and the equivalence
  checker found the difference on ``out_tdata``. The check now compares
  every register, the chain rule was mended, and the function is factored
  first. A copy of the script with the old rule fails the check on the
  select registers.
* The first sign-off run failed electrical: the NOR2x1 of each select decode
  drove the long net to the lanes' buffers at 334 ps of slew against 320
  ps. A spare BUFx4f beside each decode now drives that net, and the stage
  holds its nets to 280 ps, since its own extraction read them 26 ps faster
  than sign-off's. On the old patch the stage stopped on 4 pins over.
* The equivalence checker paired neither the spare flops nor the registers
  that they feed by behaviour and found a spurious difference. The proof now
  reads a copy in which the two flops carry their registers' names.
* The derivation first drew its random values in Python's set order, which
  changes from run to run. It now draws them in sorted order.

The ECO's sign-off run and project checks are in the release record of
release 1.4.
