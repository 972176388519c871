cortege-viu view select metal-only ECO
======================================

Release 1.4 adds the view select (specification, sections Configuration
beats and Blend) to the spare-cell base ``viu_spare`` as a change of the
metal and via masks alone. Every cell of the base keeps its master and its
place, fill included. The gates of the change are spare cells of the base,
and its two registers are two of the base's spare scan flops. This
document describes that ECO.

Since release 1.9, whose admission rule changes the block's RTL and with it
the spare base, ``viu_metal_eco`` is laid out from its own synthesis of the
doubly patched tree with the spare base's settings, spare clusters
included (``make metal-finish``), and the ECO below no longer runs in the
build. Its scripts, ``eco/view_select/derive.py``, ``metal_eco.tcl`` and
``name_registers.py``, stay in the tree and run at commit 007b5c2. On the
release 1.9 base the derivation stops, because one register of the base
(``arbiter.same[0][7]``) has no counterpart in the patched synthesis.

The change in the logic
-----------------------

Configuration bits [42:41] are loaded into two new registers on the
configuration gate's clock, like ``curve_scale``. A configuration is applied
only while stages G+1 to G+3 hold no pixels, so the select may act on any
value that a group forms at or before G+3. It acts on three registers of
each lane's occlusion stage, in their next value:

================================= ============ =========================
register                          select       next value
================================= ============ =========================
``ramp_g1`` (8 bits)              1            0
``ramp_complement_g1`` (9 bits)   2            0
``weight_right_g2`` bit 0         2            1
================================= ============ =========================

With the ramp share at 0, WR is 0 and ``t`` is 0, and where WL is 0 as well
the blend falls back to ``t = r``, which is then 0. With the ramp complement
at 0, WL is 0, and WR is at least 1, so the blend takes its left-zero branch
and ``t`` is 256.

The points were chosen by their slack on the base at placement
(``make spare-patch-points``), where the paths into these next values have
335 to 364 ps to spare, against 100 to 160 ps for the outputs of the
occlusion registers and the blend's G+3 registers. A first version that set
bit 0 of WR at the register's output put the select's decode and buffers in
front of the blend's adders and missed setup by 210 ps, so the bit moved
into the register's next value.

How the patch is found
----------------------

``eco/view_select/derive.py`` works on the base's final netlist and on the
synthesis of the doubly patched RTL. Both are simulated from the same
random register, port and macro values, 4,096 patterns at each select value.
A register whose next value changes only to a constant at some select
values is patched at its D pin. A register whose new value is no constant
is explained, where that is possible, by one register ahead of it whose
output the select forces. The new registers' next values are found in the
base where some net carries them, and otherwise the cells of the synthesis
that form them are copied, after their library function is factored, down to
nets that the base has.

Every gate is then mapped onto NOR2, NAND2, inverters and buffers, the kinds
of the spare clusters:

* a next value forced to 0 by a select becomes ``NOR2(INV(D), select)``,
  and one forced to 1 becomes ``NAND2(INV(D), INV(select))``,
* each select value is decoded once, by a NOR2 of the register outputs,
  driven to the lanes by a buffer beside the decode and buffered again once
  a lane,
* the copied head select of bits 41 and 42 becomes NOR2 and NAND2 chains.

Each gate takes the nearest free spare of its kind to the register that it
serves. Before it writes the patch, the script simulates the base with the
patch against the synthesis on every register at every select value, and
stops on any difference.

How the patch is wired and routed
---------------------------------

``eco/view_select/metal_eco.tcl`` runs on the routed base database:

1. It extracts the base and reports the touched groups at SS and FF.
2. Each used spare leaves its tie nets, and its pins are joined to the
   patch's nets. The forced registers' D pins move onto the patch.
3. The two select flops are clocked from the nearest leaf of the
   configuration gate's tree and stitched into the scan chain ahead of the
   nearest register on that leaf, with its scan enable.
4. The touched nets, the tie nets among them, lose their wires and are
   routed globally and in detail again. No cell is added, removed, resized
   or moved, and the fill stays.
5. The result is extracted and reported again. The stage fails on a router
   or antenna violation, on any changed cell, on negative slack, or on a pin
   over 280 ps of slew or over its load limit. The slew guard lies 40 ps
   under the library's limit, because sign-off's extraction read the long
   select nets 26 ps slower than the stage's own.

No timing repair was needed: setup and hold at the stage's own estimate
equal the base's, so no spare buffer or inverter went to repair.

Checks
------

At commit 007b5c2 ``signoff/viu_metal_eco.toml`` froze the ports, pins,
pin order, outline, placement, base layers and clock tree against the
base's final DEF, with the two select flops excepted as new sinks of the
configuration clock, and set goals of no cell added, removed or moved and
at most 3,341 nets (5% of the base's) routed again. The equivalence proof
read a copy of the ECO's netlist in which the two spare flops carried the
names of the registers that they implement, since the equivalence checker
pairs registers by name or by behaviour and under their spare names paired
neither them nor the registers that they feed. ``make metal-layers``
compared the base's and the ECO's GDS layer by layer to give the mask
count of the change. The router's vias are cells of their own in the GDS,
and a V1 via also draws its M1 and M2 pads, so a changed V1 via counted for
M1.

Running it
----------

=========================== ==========================================================
target                      what it does
=========================== ==========================================================
``make view-select-tree``   copies ``rtl/``, ``model/`` and ``tb/`` and applies the
                            release 1.2 patches, those in ``eco/view_select`` and the
                            stall run
``make metal-synth``        synthesizes the doubly patched RTL (``files.synth``)
``make metal-finish``       lays it out with the spare clusters into
                            ``build/metal_eco/flow`` and merges its GDS
``make metal-equivalence``  proves the final netlist equal to the doubly patched RTL
``make view-select-values`` runs the workload and latency at every select value
``make metal-signoff``      signs the layout off with ``signoff/viu_metal_eco.toml``
                            and runs the project checks on it
``make metal-views``        writes the hand-off views of release 1.4
=========================== ==========================================================

At commit 007b5c2 ``make metal-eco``, ``metal-layers`` and
``metal-picture`` derived and ran the ECO, compared its GDS with the base's
and drew the spares that it used.

The figures of the ECO layout are in its run record in ``runs/``, and
those of the release 1.9 layout in the README and the run record
``admission_all``.
