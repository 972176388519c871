viu power grid
==============

The standard cells draw their supply from M1 and M2 rails along the rows.
Vertical M9 straps cross the rails in VDD and VSS pairs, and a via stack from
M2 to M9 joins every rail to each strap of its net that it crosses. The M9
straps are the block's supply pins, and the chip feeds them from above. The
macros take their supply from M5 straps over each macro, which M8 straps
within the macro's halo join to the M9 straps above. Outside the macros
M3 to M7 carry no straps, only the stacks, so they stay free for signals.

===== ============ ========== ================= =====================================
layer direction    width      pitch per net     role
===== ============ ========== ================= =====================================
M1    horizontal   0.018 um   0.54 um           rails along the rows
M2    horizontal   0.018 um   0.54 um           rails over the M1 rails
M5    vertical     0.12 um    4 um              over each macro, onto its M4 pins
M8    horizontal   1.6 um     10 um             over each macro and its halo only
M9    vertical     1.6 um     a third of the    block supply pins, VDD and VSS
                              macro pair pitch  1.6 um apart
===== ============ ========== ================= =====================================

The M9 pitch follows the macro row. Each macro channel gets one VDD and VSS
pair at its centre, and two more pairs stand between channels, so the pitch
per net is a third of the pair pitch, 19.67 um for the current ``LANES`` = 3
build. Every macro then has exactly one pair above it.

M8 stays off the rows on purpose. An M8 strap over the rows blocks the stacks
of the other net to every rail beneath it, which cuts those rails off from
the grid. The first grid did this (see the placement records in runs/).

Drop budget
-----------

The specification's limit is a static drop of 3% per net on the workload's
activity, at the slow corner (0.63 V, 100 C) like every other target, which
is 18.9 mV. The budget below derives the strap pitch from it. Resistances
are the kit's wire values.

Current density
~~~~~~~~~~~~~~~

The logic is estimated at up to 100 mW at 1 GHz, and each macro is taken at
6 mW (an estimate for an uncharacterized macro), 48 mW for all eight. The
logic's 100 mW spreads over about 20,600 um2 of rows (the core less the macro
row outside the channels), which is 6.9 uA/um2 on average. The grid is sized
for 10 uA/um2 to cover denser spots.

Rails
~~~~~

A VDD rail serves the two rows on either side of it, a strip 0.54 um high,
so it carries 10 uA/um2 x 0.54 um = 5.4 uA per um of length. M1 has about
70 ohm/um and M2 about 46 ohm/um at the rail width, and the two rails are
joined along their length, which gives 28 ohm/um.

A rail fed from both ends of a span L drops i r L\ :sup:`2` / 8 at the middle
of the span. With feeds every 19.67 um per net:

.. code-block:: text

   5.4 uA/um x 28 ohm/um x (19.67 um)^2 / 8 = 7.3 mV

Feeds every 30 um would drop 17 mV on the rails alone, and M1 alone at
19 um would drop 17 mV, so both the second rail and the pitch are needed.

Via stacks
~~~~~~~~~~

Each stack from M2 to M9 has four cuts on every level but V5, where the M5
and M6 pads leave room for one cut only. Four is the most that keeps the
pads on the vertical M7 under the deck's 0.64 um width limit, which the
first grid's 14 cuts across the 1.6 um strap broke (rule M7.W.2, see the
record of the rebuild on the whole library). At the kit's cut resistances
(17.2 ohm for V2 and V3, 11.8 for V4 and V5, 8.2 for V6 and V7, 6.3 for V8)
a stack has 29.0 ohm, 11.8 of them in the single V5 cut. A stack feeds
5.4 uA/um x 19.67 um = 106 uA, so it drops 3.1 mV.

Macros
~~~~~~

A macro draws 8.6 mA on each net. The current reaches it through about nine
M8 straps, 36 M5 to M8 stacks (1.1 mV), the M8 straps themselves (about
0.8 mV) and four M5 straps per net, which are fed every 10 um along the
macro (1.2 mV). A stack has at most six rows of cuts, which keeps its M6
pad under the deck's 0.64 um width limit, so it has 4.7 ohm. The macro path
drops about 3.1 mV.

Summary
~~~~~~~

================================= ==============
part                              drop per net
================================= ==============
M1 and M2 rails between feeds     7.3 mV
M2 to M9 stack                    3.1 mV
standard-cell path                10.4 mV (1.7%)
macro path                        3.1 mV (0.5%)
budget                            18.9 mV (3%)
================================= ==============

The margin of 8.5 mV covers denser spots and the drop above the M9 pins,
which belongs to the chip's grid and adds to the block's own.

Estimate on the placed design
-----------------------------

``make ir-estimate`` analyzes each net of the placed database at the slow
corner, fed along its M9 straps. Without a workload every net is taken to
toggle once in ten clock periods, each macro is set to 6 mW, and the clocks
are still ideal. On the placed database of release 1.1:

========= ============ ============ =============
net       total power  worst drop   average drop
========= ============ ============ =============
VDD       67.6 mW      12.0 mV      1.1 mV
VSS       67.6 mW      15.1 mV      1.0 mV
========= ============ ============ =============

The estimate rests on an assumed activity, ideal clocks and the macro's
estimated power, so it is an estimate. The sign-off check of the static
drop, on the workload's activity and the routed grid, is the measure.

Sign-off result
---------------

The whole sign-off run of release 1.1 (see the release notes) takes power and
drop at SS on the workload run's activity. The block draws 90.98 mW, 71.27
mW of it the macros (their Liberty figures and the 6 mW estimate each).
The standard cells draw 19.71 mW: 2.42 mW in the clock trees, 7.60 mW in
the registers and 9.68 mW in the logic. Leakage is 1.82 mW of the total. With every net fed over its twelve M9 straps, the worst static
drop is 8.04 mV on VDD (1.28%) and 9.57 mV on VSS (1.52%), against the
limit of 3%. The figures rest on the macros' estimated power, so they are
estimates as well.

Release 1.2, the curve scale ECO on that layout, draws 91.00 mW, 19.73 mW
of it in the standard cells, with the same drop on both nets.

Release 1.0, measured the same way at SS, drew 91.12 mW, 19.85 mW of it in
the standard cells, and dropped 8.01 mV on VDD and 9.49 mV on VSS.

The four-lane derivative's sign-off run (release 1.8), on its own workload
run, gives 96.94 mW, 71.74 mW of it the macros
and 25.20 mW the standard cells: 3.24 mW in the clock trees, 9.55 mW in the
registers and 12.42 mW in the logic. Leakage is 1.96 mW. Its grid is built
by the same script from its own macro row, which spaces the M9 straps at
20.48 um per net (three lanes: 19.67 um), again with twelve pairs. The
worst static drop is 9.19 mV on VDD (1.46%) and 10.47 mV on VSS (1.66%).
These figures are estimates for the same reason as above.

The 1.1 GHz speed grade, on the same workload run at 0.909 ns, draws 100.30
mW at SS, 78.26 mW of it the macros (their Liberty figures and the 6.6 mW
estimate each) and 22.04 mW the standard cells, 1.16 mW of that in its
SLVT cells. Leakage is 1.98 mW, 0.15 mW of it in the SLVT cells. The spare
base of release 1.4, of the same outline at 1.0 GHz, draws 91.27 mW with
19.99 mW in the standard cells and 1.85 mW of leakage, so the cells draw
10.3% more at 10% more clock. The grade's grid is the spare base's. The
worst static drop is 7.36 mV on VDD (1.17%) and 9.64 mV on VSS (1.53%).
These figures are estimates for the same reason as above.

Memory derivative
-----------------

The memory derivative (``viu_mem64``) replaces each ``fakeram_256x128`` by a
pair of ``fakeram_256x64``, sixteen macros in place of eight. The new shape
is as uncharacterized as the old, so its power is derived from the 6 mW
taken for the 256x128 at 1.0 GHz:

=================================== ============= =============
part of the macro                   256x128       256x64
=================================== ============= =============
decoder, word lines and control     2 mW          2 mW
bit lines and sense amplifiers      4 mW          2 mW
taken for the macro                 6 mW          4 mW
=================================== ============= =============

The decoder, word lines and control serve 256 words in both shapes and do
not shrink with the width, so they keep their third. The bit lines and
sense amplifiers scale with the width and halve. The derivative's sign-off
adds the 4 mW to each instance's Liberty power.

The Liberty view of either shape gives its clock pin 1.345 pJ an edge. With
two edges a cycle that is about 2.7 mW at 1.0 GHz. On these figures the
macros and the block draw:

=================================== ========================== ==========================
                                    spare base, release 1.4    ``viu_mem64``
=================================== ========================== ==========================
macros                              8 ``fakeram_256x128``      16 ``fakeram_256x64``
each macro, added and clock pin     6 + 2.7 mW                 4 + 2.7 mW
all macros                          69.5 mW                    107 mW, 54% more
block at SS                         91.27 mW (sign-off)        about 129 mW
=================================== ========================== ==========================

The block's figure for the derivative keeps the spare base's standard cells
and adds the 37.5 mW of the macros. Both sums leave out the Liberty leakage
of each macro (129 uW in either view) and the small energy of the signal
pins, which the sign-off counts. The macro figures here rest on the
typical-only, uncharacterized macro model, so they are estimates.

Scaled with the block's power, the spare base's worst static drop of 1.39%
becomes a projection of about 2.0 to 2.1% for the derivative, against the
limit of 3% on each rail. Read the sign-off figure against that projection.

The sign-off of the derivative's layout gives 130.07 mW, of which the
macros take 109.87 mW, and a worst static drop of 1.12% on VDD (7.04 mV) and
1.10% on VSS (6.96 mV), both at the high half of one bank. The power meets
the projection within 1%. The drop falls under the projection, and under
the spare base's 1.39%, because the projection scaled the whole drop with
the block's power, while each macro draws its current through its own grid
of M5 and M8 straps. A 256x64 takes about 6.9 mW against 8.9 mW for a
256x128, and the worst drop, now at a macro, is lower by about that ratio.
These figures rest on the typical-only macro model and are estimates.

Compact outline
---------------

The compact outline (``viu_compact``) keeps the block's cells, macros and
clocks in a core of 32,998 um2, 10.7% smaller than the spare base's
36,954 um2. The power grid keeps the block's strap widths and pitches, which
the grid script finds by query, so the smaller core holds fewer straps and
each carries more current. The power was projected at the spare base's,
about 91 mW at SS, and the worst static drop, scaled with the current per
strap, at about 1.5 to 1.7% on each rail against the base's 1.39%, within
the limit of 3%.

The sign-off of the compact's layout gives 91.49 mW, 0.22 mW above the
spare base, and a worst static drop of 1.04% on VDD (6.57 mV) and 1.41% on
VSS (8.89 mV). Both rails stay under the projection. The worst VSS point
lies at the top of the second channel, the worst VDD point in the band just
below the macros. These figures rest on the typical-only macro model and
are estimates; the run record of the compact derivative compares them with
the base's.
