Four-lane derivative: first layout and macro hold
==================================================

The four-lane derivative (``make lanes4-finish``) is the release 1.2 RTL at
``LANES`` = 4. Its synthesis gave 69,334 cells, 10,026 um2 of them standard
cells, and a slack estimate of -145 ps, limited by the address unit's
fraction products. The floorplan step derived a die of 247.05 by 164.70 um
from that netlist (see the floorplan document). All runs below used 8
threads.

First placement
---------------

Placement and its repair closed at +69.3 ps (ideal clocks, placement
parasitics), 57.4% placed utilization, with the blend quotient as the worst
endpoint. The picture (``runs/lanes4_place.png``) shows the lanes in the
south band and in the four channels, and the fill FIFOs in the north strip.

.. image:: lanes4_place.png
   :alt: placed four-lane derivative, cell density shaded

The worst group slacks at placement, at SS on placement parasitics, ranked
the risks for the rest of the flow (``report_checks`` to each group's
registers):

====================================== ========== ===========
group                                  placement  after ECO
====================================== ========== ===========
ingress (``flow_tuser`` to ready)      +77.6 ps   +46.4 ps
blend unit                             +69.3 ps   +52.1 ps
address unit (fraction products)       +77.8 ps   +63.9 ps
occlusion, curve registers             +83.6 ps   +67.4 ps
occlusion lookups with ``curve_scale`` +90.9 ps   +78.2 ps
``out_tready`` to the output stage     +124.9 ps  +81.4 ps
crossbar select to taps                +221.7 ps  +172.2 ps
settled address to the macros          +250.9 ps  +214.0 ps
write data to the macros               +377.6 ps  +398.4 ps
macro read data to the taps            +412.2 ps  +427.1 ps
====================================== ========== ===========

The after-ECO column is the ECO stage's own extraction on the final layout
(run 4 below). The occlusion lookups, which bind release 1.2 at +18.0 ps,
keep +78.2 ps here, where synthesis builds the scale into the lookup
instead of a patch beside it. The worst ``out_tready`` path ends at the
output data register's clock gate, within the output stage. The risks
therefore rank by slack as ingress, blend, address unit and occlusion,
with the crossbar and macro paths far behind.

Global routing
--------------

.. image:: lanes4_congestion.png
   :alt: guide density of the global routes on the four-lane placement

The congestion picture, drawn by ``scripts/draw_congestion.py`` from the
final layout's guides as for the three-lane build, shows the same pattern
as there: the two inner channels (banks 2 and 3, banks 4 and 5), which face
the middle of the south band, carry most of the load, and the outer two
are light. On the final layout's routes 5,274 of 125,426 gcells are above
90% of their adjusted tracks (three lanes: 3,941 of 116,622), and the worst
ratio is 1.57 on M4 (1.46). The router's last congestion report, after the
repair's reroute, counts 30 overflowing edges, all on M6, and detailed
routing ended with no violation, in 6 seconds.

The block's method
------------------

The first full run used the flow settings of release 1.1, in which each
macro's clock pin moves to a buffer fed from the nearest tree net that
brings its write-data hold slack at FF to 15 ps. On this die every macro
needed the root net (the macros' own leaves gave -25 to -41 ps). The eight
wires from the root to the macro row loaded the root net, and the branch
below ``clkbuf_leaf_2_clk`` took 148 ps instead of 58. The tree stage's
report of setup skew rose from 194 ps (release 1.1) to 343 ps, and the
ECO stage stopped on setup::

    ingress.ready$_DFF_P_/D                  -13.52 (VIOLATED)
    ingress.group_flow[42]$_DFFE_PP_/D       -7.98 (VIOLATED)
    lanes[0].address.right_x_high[10]/D      -0.35 (VIOLATED)
    eco: worst hold slack 9.83 ps, worst setup slack -13.52 ps

The worst path carried ten hold buffers (265 ps at SS), and the second 22
of them from ``flow_tdata[42]``. Hold repair had to cover the skew that the root
net's wires created between neighbouring leaves. The routed layout of the
same settings held 6,618 hold buffers (``scripts/hold_buffers.tcl`` on
``7_route``): 2,183 behind input ports, 431 on scan links, 2,725 on data
paths between leaves and 469 at ``wd_in``, with 80,764 placed cells.
``make lanes4-route LANES4_SETTINGS= LANES4_DIR=build/lanes4_block``
rebuilds that routed layout (its DEF's SHA-256 begins ``ea2d7a71``).

Attempts
--------

Each attempt below was run through routing from the same placement, and
judged by the macros' arrival, the hold buffers and the setup slack.

========================== ================ ============ =========== ===========
attempt                    macro clock, FF  wd_in hold   hold        setup
                                            (tree stage) buffers     after ECO
========================== ================ ============ =========== ===========
block's method, target 15  115 to 190 ps    +15 to +36   6,618       -13.5 ps
block's method, target 5   116 to 217 ps    +6 to +36    5,671       not run
buffer at the tap          up to 302 ps     to -167      over 14,689 +53.2 ps
branch from the root net   127 to 133 ps    -11 to +2    8,964       not run
branch from the port       103 to 146 ps    -15 to +23   8,289       not run
branch with pair buffers   139 to 146 ps    -14 to -24   stopped     not run
late write data (adopted)  on their leaves  +12 to +23   3,256       +31.6 ps
========================== ================ ============ =========== ===========

The hold buffer counts of the first five rows are those of the routed
layout before the ECO, and of the last row the final layout. The buffer at
the tap and the three branch variants were trial edits of the tree stage,
withdrawn after these runs, so only the first two rows and the last can be
rebuilt from the repository. The rows:

* Target 5: a lower hold target kept three macros on first-level nets,
  which still carried the wires. It removed 950 buffers.
* Buffer at the tap: the macro buffer stood beside the driver of the net it
  tapped, so that its own output carried the wire. A ``BUFx6f`` driving
  about 200 um to a 25 fF pin clocked the macros 150 ps later than the tree,
  and hold repair put 14,689 buffers on the write data.
* A branch of its own: one ``BUFx16f`` beside the root buffer drove every
  macro buffer, fed first from the root net and then from the clock port.
  The tree kept its balance (setup skew 185 ps), but 250 um of wire on one
  net, at 19 ohm and 0.17 fF per um on M5, delays the far macros by about
  100 ps. Once all eight hung on it, the macros were clocked as late as
  their write-data registers, and the write data took 4,900 to 5,700
  buffers. A buffer in each pair's channel, driving both clock pins,
  balanced the macros to within 6 ps but not earlier.

From the clock port at the middle of the south edge, no branch reaches the
macro row much sooner than the register tree reaches the write-buffer words
beside it, and the macros ask for 50 ps of hold. The early clock of release
1.1 came only from loading the root net.

Late write data
---------------

The adopted fix leaves the macros on their leaves and clocks the
write-buffer words later instead. Each bank's two words stand behind their
own clock gates (``tile[i].tile_bank.slot[k].gate``). With
``macro_hold_fix`` set to ``late_write_data`` (``flow/settings_lanes4.tcl``),
the tree stage finds the gates behind each macro's ``wd_in`` pins by
tracing back through the head select and up the gated branch, and puts one
``BUFx4f`` ahead of each gate's clock pin at a time, until the worst
``wd_in`` hold slack at FF reaches 15 ps. Each buffer gives about 9 ps at FF,
and the write data keeps over 360 ps of setup slack at SS. Paths into the
delayed words lose as much hold slack as they gain setup slack, and hold
repair covers them with the rest.

::

    cts: tile[0].tile_bank.sram.macro write data behind 2 clock gates: hold slack -25.1 ps at FF
    cts: tile[0].tile_bank.sram.macro write data with 5 buffers ahead of its gates: hold slack 23.3 ps at FF
    cts: tile[2].tile_bank.sram.macro keeps 6 buffers, since the last gained 0.0 ps
    cts: 78 buffers delay the write data of the macros

Bank 2 stops at +12.1 ps, where its worst ``wd_in`` path no longer starts
behind the gates, and the seventh buffer is taken back. The routed layout
holds 179 hold buffers at ``wd_in`` (release 1.1: none) and 189 at the
address and control pins, which the macros' late clock leaves to repair.
The register tree's spread at SS is 205 to 325 ps, the latest registers
being the delayed words; the port registers are not among them.

======================================= =============== ===============
figure                                  block's method  late write data
======================================= =============== ===============
setup skew in the tree stage's report   343.3 ps        175.7 ps
hold buffers                            6,618 (routed)  3,256 (final)
placed cells without taps and fill      80,764          76,724
worst setup slack, ECO stage, SS        -13.52 ps       +31.63 ps
worst hold slack, ECO stage, FF         +9.83 ps        +9.49 ps
======================================= =============== ===============

The block's own settings keep ``early_clock``, and release 1.1's final DEF
rebuilt bit for bit after the change (SHA-256 ``0f8a04d6a05c29b2...``).

Limits of the measurements
--------------------------

Release 1.1's limits were derived from release 1.0's layout: its hold
buffers not at ``wd_in`` (2,702), rounded up to 3,000, and its placed cells
less its hold buffers plus that limit, rounded up to 64,500. The
derivative's are derived the same way from its own first routed layout
(the block's method above):

* hold buffers: the groups whose cause the derivative keeps, 2,183 behind
  input ports (the minimum input delay of 0) and 431 on scan links between
  leaves, plus release 1.1's allowance of 738 for the rest (3,000 less its
  1,797 port and 465 scan-link buffers), 3,352, rounded up to 3,400,
* placed cells: 80,764 less 6,618 hold buffers plus 3,400, 77,546, rounded
  up to 78,000.

The final layout measures 3,256 and 76,724.

Sign-off runs
-------------

The first whole sign-off run of the adopted layout failed two checks::

    FAIL  clocks       14 of 16 items passed, 1178 s
        fail port_skew/func/SS/clk: 0.083392 ns (at most 0.05),
          tile[2].tile_bank.slot[0].word[101]$_DFF_P_/CLK at 0.3159, mean 0.2325;
          8 of 1015 port registers over
    ERROR record       0 of 1 items passed, 0 s
        error run: runs/signoff.csv has no row for viu_lanes4
    SIGNOFF FAIL viu_lanes4 (not signed off): 28 passed; failed: clocks, record

The word drove ``scan_out[10]``: the scan reorder had cut eight chains at
delayed write-buffer words, which put them on the scan ports' paths. The
reorder now moves the nearest other unit of a chain to any end that holds a
register behind the write-data delay buffers (8 moved; none on the
three-lane layout, which rebuilt bit for bit). The record check needs the
configuration's rows in ``runs/signoff.csv``, which the second run wrote
with ``--record``::

    PASS  slack        42 of 42 items passed, 490 s
    PASS  clocks       16 of 16 items passed, 1128 s
        port_skew/func/SS/clk: 0.028925 ns (at most 0.05), 0 of 1015 port registers over
    PASS  mutants      2 of 2 items passed, 1291 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       1 of 1 items passed, 9 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS viu_lanes4: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

============================ ================ ================
figure                       first run        second run
============================ ================ ================
setup at SS, mode func       +29.1 ps         +42.3 ps
hold at FF                   +9.2 ps          +9.2 ps
port register skew, SS       83.4 ps          28.9 ps
cell area with macros        23,095 um2       23,116 um2
power at SS                  96.97 mW         97.01 mW
============================ ================ ================

The worst setup path of the second run is ``flow_tuser`` to
``ingress.ready`` (the flow input's budget of 400 ps), and hold binds at
``fill_right_tdata[101]`` at FF. The project's checks passed on the second
run's layout (``make lanes4-check-floorplan lanes4-measure``, scan shift
and reset simulation of its netlist); the release record gives their lines
from the release run.
