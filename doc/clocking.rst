viu clocking
============

``viu`` has two clocks, each with a tree of its own. ``clk`` enters at the
middle of the south edge and clocks the lanes, the banks and every other core
register. ``fill_clk`` enters at the middle of the north edge and clocks the
write sides of the two fill FIFOs in the fill strip. The two clocks are
asynchronous, so the trees are not balanced against each other.

============ ========= ========================= =========== ======
clock        period    registers (``LANES`` = 3) clock gates macros
============ ========= ========================= =========== ======
``clk``      1.000 ns  9,169                     61          8
``fill_clk`` 1.250 ns  2,102                     16          none
============ ========= ========================= =========== ======

Both clocks run at 10 ns in mode ``shift``, on the same trees.

Tree plan
---------

The clock tree stages (``make cts``) build both trees on the detailed
placement (``flow/cts.tcl``), stitch the scan chains again by clock leaf
(``flow/scan_reorder.tcl``) and then repair timing on the tree
(``flow/cts_repair.tcl``). The settings are in the clock tree section of
``flow/settings.tcl``.

====================== ===================================================
setting                value
====================== ===================================================
tree buffers           ``BUFx12``, ``BUFx8``, ``BUFx6f``, ``BUFx4f`` (LVT)
root buffer            ``BUFx16f`` (LVT)
clock wire estimate    M5 (``set_wire_rc -clock -layer M5``)
clock routing layers   M4 to M7
setup and hold margin  10 ps setup at SS, 5 ps hold at SS and FF
====================== ===================================================

The platform estimates clock wires at about 51 ohm/um, while M5, where the
router lays the tree's long wires, has 19 ohm/um. Estimating on M5 keeps the
tree builder from inserting buffers that the real wires do not need, which
shortens the insertion delay.

The 77 clock gates (``viu_clock_gate``) are balanced against the ungated
branches, so a register behind a gate is clocked at about the same time as
one on the trunk.

Macro clock pins
----------------

The eight ``fakeram_256x128`` clock pins are sinks of the ``clk`` register
tree while it is built, like the register clock pins. Each loads about
25 fF, as much as fifty register pins. A first trial took the macro pins off
the clock before the tree was built and hung each on the nearest register
leaf afterwards. The extra load and up to 80 um of wire clocked the macros
at about 415 ps at SS, against 240 to 265 ps for the registers, and hold
repair then added 14,071 buffers.

Once the tree is built, the stage moves each macro's clock pin ahead of its
write-data registers. The macro's Liberty asks for 50 ps of hold on every
input (``addr_in``, ``wd_in``, ``we_in`` and ``ce_in``) at every corner, as
it has a typical view only. On the tree the macro and the words of its
bank's write buffer arrive at about the same time, and the hold check takes
the macro's late arrival against the words' early one. Against 50 ps of
hold and 8 ps of uncertainty the word's clock-to-output and the head select
give about 39 ps, so every write-data bit lacked about 35 ps at FF and took
about four hold buffers.

For each macro whose worst input hold slack at FF is under 15 ps
(``macro_hold_target``), the stage puts a ``BUFx6f`` in the pin channel
beside the clock pin and feeds it from the nearest net up the same tree
that brings the slack to 15 ps. A net that would leave the macro's inputs
less than 50 ps of setup slack at SS (``macro_setup_floor``) is given up for
the one below it. The macro's read paths start earlier by as much as its
inputs lose. The stage log lists each macro, each net tried, and the
resulting arrival and slacks. The record of the macro hold buffers in
runs/ has the diagnosis and the variants that were tried.

The wire to each macro's buffer loads the net that it taps, so the
registers below that net are clocked later. This is why the nearest net
that serves is taken, and why the register spread below is wider than in
release 1.0.

Since release 1.9 the block clocks the write data late instead, as the
four-lane derivative and the spare-cell base do (section Four-lane
derivative below, with the spare base's target of 35 ps). On the release
1.9 layout the early clock left two macros short of the target. The macro
of bank 7 met it only from the root net, which left its inputs 30 ps of
setup slack at SS, under the floor, so it stayed on a net with -21 ps of
hold, and its write data and bank 6's took 1,148 hold buffers.

After the tree
--------------

Once the tree exists, the stage sets ``clock_tree_built`` to 1 and reads the
mode ``func`` SDC again. The port delays then count from the mean clock
arrival at the port registers, as the interface budgets require. The clocks
are propagated, setup is repaired at the slow corner and hold at both
corners, and the cells are legalized again.

With both corners loaded in one session, the fast scene times a port path
from another launch arrival than a session with the fast corner alone, and
hides port hold misses at FF. On the release 1.9 block, ``flow_tdata[186]``
to the skid times +16.1 ps with both corners and -5.2 ps with the fast
corner alone, and the sign-off timing read -2.5 ps on 188 such endpoints.
A last layout stage (``8_hold``, ``flow/hold_fast.tcl``) therefore reads
the fast corner alone on the routed layout, times hold on extracted wires
and repairs it only where it misses, with the ECO stage's 5 ps margin. Where
hold is met it keeps the database bit for bit. ``flow/setup_check.tcl``
then times setup at SS on the result, and fails the stage under 0.

The sign-off holds the port registers within 5% of the period of their
mean clock arrival. A stage before that one (``8_skew``,
``flow/port_skew.tcl``) gives each register that a configuration's settings
name in ``port_clock_delay`` a ``BUFx4f`` of its own ahead of its clock
pin, and copies the database bit for bit where none is named. Only the
compact names one, the first flop of scan chain 5, whose leaf of six
synchronizer flops clocked it 50.1 ps ahead of the mean, and the buffer
delays it by 24 ps at SS.

Measured trees
--------------

``make measure`` reports each tree at SS and FF on the final layout with
extracted wires (``scripts/clock_report.tcl``). On the final layout of
release 1.1 (see the release notes):

============ ===== ========================= ======== =====================
clock        sinks register insertion, SS    skew, SS register insertion, FF
============ ===== ========================= ======== =====================
``clk``      9,169 227.1 to 272.7 ps         45.5 ps  127.7 to 166.6 ps
``fill_clk`` 2,102 149.5 to 166.4 ps         16.9 ps  88.8 to 96.7 ps
============ ===== ========================= ======== =====================

The macros are clocked at 125.9 to 184.3 ps at SS and 75.1 to 114.0 ps at
FF, 49 to 80 ps ahead of their write-data registers at FF. The clock gates
take their clock 40 to 110 ps ahead of their registers, as a gate must, so
a skew figure over every sink of ``clk`` (146.8 ps) is mostly those leads.
The sign-off command reads 41.8 ps of clock skew and 24.2 ps of skew at the
port registers, against 21.9 and 10.4 ps in release 1.0. The latest
registers are the write-buffer words of banks 0 and 1, below the net that
feeds those two macros' clocks.

On the block's final layout of release 1.9, with the write data clocked
late, ``make measure`` reads the ``clk`` registers at 205.3 to 369.7 ps at
SS (mean 251.8 ps), the latest being the delayed write-buffer words, the
macros at 214.4 to 225.4 ps and the ``fill_clk`` registers at 149.2 to
160.1 ps. The sign-off run reads 42.9 ps of skew at the port registers.

The tree builder is given a skew limit of 40 ps and a slew aim of 60 ps
(``clock_max_skew`` and ``clock_max_slew`` in the settings), so that the port
registers stay near the mean arrival that the port budgets count from.

Hold repair
-----------

A scan input is wired straight to the previous flop's output, so at FF its
path is a clock-to-output delay and a short wire. Two flops on one clock
leaf share their whole clock path, and the link between them meets hold
without help. Two flops on different leaves see the 5% early and late
derate on their own branches, about 13 ps at FF, on top of the 8 ps
uncertainty and the 5 ps margin, and most such links miss. The chains are
therefore stitched again by clock leaf once the tree is built (see the
floorplan's section Scan chains), which leaves 612 of the 11,247
links between leaves.

The repair stage then added 1,525 buffers, the routing stage 696 and the
ECO stage 159. ``scripts/hold_buffers.tcl`` groups the final layout's
2,381 hold buffers by the driver of each chain and the loads at its end:

=============================== ======== ======== ==========================================
group                           chains   buffers  cause
=============================== ======== ======== ==========================================
from an input port              687      1,797    minimum input delay of 0 from the mean
                                                  arrival, against the capture register's
                                                  late arrival and the 8 ps uncertainty
scan links between leaves       424      465      derate on two branches
data paths between leaves       86       119      short paths into a later leaf
macro inputs                    0        0        moved ahead of their registers (see above)
=============================== ======== ======== ==========================================

The repair aims at 5 ps of hold slack, and the sign-off run reads +10.0 ps
at FF. Release 1.0 held 7,026 hold buffers, 4,460 of them at the macro
inputs.

A trial that freed the kit's HB delay cells for hold repair alone gave
2,230 hold cells in place of 2,381 and routed without violations, and one
that used ``HB4xp67`` as the buffer of every data input gave 1,606, but
changed the tree and cost 10 ps of setup. Neither was taken (see the
record of the macro hold buffers).

Four-lane derivative
--------------------

The derivative builds its trees with the same stage, settings and limits,
with one exception in its own settings file (``flow/settings_lanes4.tcl``).
On its wider die every macro needed the root net to reach its hold target,
and the eight wires from the root to the macro row delayed the branches
below them by up to 90 ps. Hold repair then had to cover that skew between
leaves, and the layout held 6,618 hold buffers and missed setup by 13.5 ps.
A separate branch for the macros, from the root or from the clock port,
balanced the tree again, but its long wires clocked the macros no earlier
than their write-data registers.

With ``macro_hold_fix`` set to ``late_write_data`` the macros stay on their
leaves, and the write data is launched later instead. The stage finds the
clock gates of the bank write-buffer words behind each macro's ``wd_in``
pins and puts a ``BUFx4f`` ahead of each gate's clock pin, one at a time,
until the write data meets 15 ps of hold at FF or a buffer gains nothing.
Each buffer delays the words by about 9 ps at FF, and 70 buffers in all
serve the eight macros on the release 1.8 layout (78 on that of release
1.3). The write data keeps over 280 ps of setup slack at SS. The address and control inputs, launched from undelayed registers, get
a few hold buffers each.

On the derivative's final layout of release 1.8 ``make measure`` reads the
``clk`` registers at 220.3 to 337.5 ps at SS (mean 245.7 ps) and the macros
at 217.6 to 224.6 ps. The ``fill_clk`` registers arrive at 151.6 to 159.3
ps. The final layout holds 3,019 hold buffers: 1,996 behind input ports,
551 on scan links, 156 at the macros' inputs and the rest on data paths
between leaves. The run record of the
derivative's macro hold gives the trials.
