cortege-viu curve scale ECO
===========================

Release 1.2 adds the curve scale to the occlusion weights (specification,
sections Configuration beats and Occlusion weights). The change reached the
layout as an ECO on the routed database of release 1.1, which this
document describes.

Since release 1.9, whose admission rule changes the block's RTL, ``viu_eco``
is laid out from its own synthesis of the release 1.2 tree with the block's
settings (``make eco-finish``), and the ECO below no longer runs in the
build. Its scripts, ``eco/derive_patch.py`` and ``eco/curve_scale.tcl``,
stay in the tree and run at commit 007b5c2. On the release 1.9 netlist the
derivation stops, because bit 4 of the magnitude is no longer the sum of
three adder nets.

The change in the logic
-----------------------

Configuration bits [40:39] are loaded into two new registers,
``strip_config.curve_scale[1:0]``, on the strip configuration clock gate,
beside ``curve``. Like ``curve`` they load when a held configuration is
applied, and that waits until stage G holds no pixel of the strip before, so
a pixel in flight never sees the next strip's scale.

Each of the six curve lookups (three lanes, two images) then indexes the
curve with ``min(m << s >> 5, 15)`` in place of ``min(m >> 5, 15)``. That is
the same as ``min(m >> (5 - s), 15)``, and needs the magnitude bits 2 to 8
and a saturation flag for the bits above:

============ ========================= ======================================
scale ``s``  index bits                saturated when
============ ========================= ======================================
0            m[8:5]                    any of m[16:9] is set
1            m[7:4]                    any of m[16:8] is set
2            m[6:3]                    any of m[16:7] is set
3            m[5:2]                    any of m[16:6] is set
============ ========================= ======================================

No pipeline stage is added, so the latency and the rate do not change.

How the patch was found
-----------------------

Synthesis of the patched RTL gives a netlist that differs from the frozen
one in every lookup, because the adders and the index logic are rebuilt.
Copying the changed registers' whole fan-in cones would have replaced about
200 cells a lookup. The patch instead keeps the frozen adders and index logic
and feeds the index logic with shifted bits.

The frozen netlist keeps no names inside the lookups, so
``eco/derive_patch.py`` finds the nets by their function. It simulates each
lookup from its flow registers with 4,096 random flows (half of them under
18.75 pixels per component) and compares every net of the cone with the bits
of the L1 magnitude:

* The index logic is the set of nets that the curve index alone decides. Its
  inputs from the adder are m5, m6, m7, m8 and the saturation of bits 9 and
  up, each in either polarity. m8 only needs to match below saturation, and
  the saturation only where m[8:5] is not all ones, because the index is 15
  either way.
* m2 and m4 are not nets of the frozen adder, but each is the sum (XOR) of
  three of its nets. m3 is the sum of two more nets and the carry (majority)
  of m2's three.
* In lane 2's left lookup one index net (index 12 and up) reads an adder net
  that is no magnitude bit. That net is formed again from the shifted index
  bits, and its two frozen cells, which then drive nothing, are removed.

The patch for each lookup:

* three XOR pairs for m2, m3 and m4 and a majority gate for m3's carry,
* for each of m5 to m8 a select of bit k, k - 1, k - 2 or k - 3 by the
  decoded scale, in which the two upper (latest) bits pass one gate,
* the saturation ``sat9 | s >= 1 & m8 | s >= 2 & m7 | s = 3 & m6``, in which
  m8 and sat9 pass one gate,
* and inverters where a frozen net holds a bit inverted.

The scale is decoded once a lane (one-hot and thermometer). The two registers
take beat bits 39 and 40 through copies of the head select that carries bit
38 to ``col_offset``. Before the patch is written, the script simulates the
patched cone at each of the four scales and checks every index net against
``min(m >> (5 - s), 15)``. The patch has 161 cells, 113 moved cell inputs and
two removed cells.

The sign-off equivalence check then proves the ECO layout's netlist equal to
the synthesis of the patched RTL, and ``make eco-equivalence`` proves it
equal to the patched RTL itself.

How the patch was placed and routed
-----------------------------------

``eco/curve_scale.tcl`` runs on the routed release 1.1 database:

1. It extracts the 1.1 layout and reports the lookups' paths and the worst
   paths at SS and FF.
2. It removes the filler, adds the patch's cells, moves the index logic's
   inputs onto the shifted bits and removes the two dead cells.
3. Each new cell goes to the mean of the pins that it joins, over a few
   rounds, so that it sits beside the logic that it feeds. The scale and its
   decodes are static within a strip, so their pins do not pull the lookup
   cells.
4. Each new register is clocked from the leaf of the configuration gate's
   tree nearest to it, and stitched into the scan chain ahead of the nearest
   register on that leaf, with that register's scan enable.
5. The new cells are legalized with every frozen cell locked. Taps and end
   caps keep their fixed status.
6. The changed nets are routed globally, and repair may then size and buffer
   only those nets. Every frozen cell and every unchanged net is held, and
   repair does no cell moves, pin swaps, remapping or clock tree changes. Any
   frozen cell that repair still touched is put back, and the new cells are
   legalized again.
7. The changed nets lose their wires and are routed globally and in detail
   again. The rows are filled and the supplies joined.
8. The result is extracted and reported again. The stage fails on a router or
   antenna violation, on a moved frozen cell or on negative slack.

Running it
----------

======================== ============================================================
target                   what it does
======================== ============================================================
``make eco-tree``        copies ``rtl/``, ``model/`` and ``tb/`` to ``build/eco/tree``
                         and applies the patches in ``eco/`` and the stall run
``make eco-synth``       synthesizes the patched RTL (``files.synth`` of ``viu_eco``)
``make eco``             lays the patched RTL out into ``build/eco/flow`` through
                         detailed routing
``make eco-finish``      finishes the layout and merges its GDS
``make eco-equivalence`` proves the final netlist equal to the patched RTL
``make eco-signoff``     signs the layout off with ``signoff/viu_eco.toml`` and runs
                         the project checks on it
======================== ============================================================

``make signoff`` runs all of it after the block's sign-off, and ``make
views`` writes the hand-off views of this layout, which is release 1.2. At
commit 007b5c2 the same targets ran the ECO described above.

The patch was derived from the netlist of the 1.1 layout as make rebuilt
it. A change to the 1.1 layout scripts or the RTL gives a different
netlist, and the derivation then finds other nets or stops with the signal
that it could not find. It stopped so on a layout of the patched RTL built
in full, whose index logic no longer reads m5, and on the release 1.9 block.

The figures of the ECO layout are in the ECO record in ``runs/``, and those
of the release 1.9 layout in the README and the run record
``admission_all``.
