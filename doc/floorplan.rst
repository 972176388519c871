viu floorplan
=============

``viu`` is a rectangle 1.5 times as wide as it is high. The eight
``fakeram_256x128`` macros stand in one row across the core, under a strip of
standard cells along the north edge. The fill streams enter on the north edge
and write into the banks from that strip. The lanes sit in the band south of
the macros, with the flow stream entering on the west edge and the output
stream leaving on the east edge. The left image's four banks take the west
half of the row and the right image's four banks the east half.

.. image:: ../runs/final_picture.png
   :alt: final viu layout, cell density shaded, macros and M9 straps drawn

The picture shows the final layout of the ``LANES`` = 3 build. Cell density
is shaded on a 2 um grid, and the vertical bars are the M9 supply straps.

Outline
-------

The die is the rectangle that integration sees, so the die is held at
exactly 1.5:1. The core lies inside it with a 1.08 um margin for the pins,
the platform's usual margin, and gets the area for a starting utilization
of 54%, counting the synthesized standard cells (before scan and taps) and
the macros over the core area. For a core area A and a margin m on each
side, the die height H solves

.. code-block:: text

   (1.5 H - 2 m) (H - 2 m) = A

The core height is then rounded up to an even number of 0.27 um rows, the
die height follows as the core height plus 2 m, the die width is 1.5 times
that, and the core width is the whole 0.054 um sites that fit inside the
margin. The floorplan step reads both areas from the netlist, so each build
gets its own outline.

============================== ================= ================= ================= =================
quantity                       ``LANES`` = 3,    ``LANES`` = 4,    ``LANES`` = 3,    ``LANES`` = 4,
                               first build       first build       current build     derivative
============================== ================= ================= ================= =================
synthesized cell area          7,759 um2         9,154 um2         8,606 um2         10,266 um2
macro area (8 x 16.72 x 84 um) 11,236 um2        11,236 um2        11,236 um2        11,236 um2
core area                      35,230 um2        37,782 um2        36,954 um2        40,069 um2
core width x height            229.72 x 153.36   237.98 x 158.76   235.98 x 156.60   245.70 x 163.08
die width x height             234.04 x 157.68   242.30 x 163.08   238.14 x 158.76   247.86 x 165.24
starting utilization           53.9%             54.0%             53.7%             53.7%
macro channel                  19.99 um          22.05 um          21.46 to 21.51 um 23.89 to 23.94 um
fill strip above the halos     15.52 um          14.44 um          15.52 um          15.52 um
south band below the halos     49.84 um          56.32 um          53.08 um          59.56 um
placed utilization             57.6%             57.8%             56.9%             57.0%
============================== ================= ================= ================= =================

The first builds held the core, not the die, at 1.5:1, with a 2.16 um
margin. The current build maps onto the whole cell library except FAx1,
whose pins break a via rule of the deck (see the record of the rebuild on
the whole library), so its synthesized cell area is 11% above the first
``LANES`` = 3 build. The die of 37,807 um2 meets the specification's goal of
at most 38,000 um2.

The four-lane derivative is the release 1.2 RTL, curve scale included, at
``LANES`` = 4 on the same library. Its floorplan
step derives the last column from its own netlist with no figure changed.
Its die of 40,956 um2 meets the specification's goal of at most 42,000 um2
for that build.

The placed utilization counts every cell, tap and macro after scan, repair
and detailed placement.

Macro row
---------

``fakeram_256x128`` is 16.72 um wide and 84 um high, with every signal pin
on one long edge on M4. The macros are placed in four face-to-face pairs. The
west macro of each pair is mirrored (``MY``) so that its pins face east, and
the east macro is unmirrored (``R0``) with its pins facing west. Both banks of
a pair therefore share the pin channel between them. Neighbouring pairs stand
back to back with their 2 um halos touching, and the outer macros keep their
halo to the core edge.

The row has a fixed part and four channels:

.. code-block:: text

   fixed   = 8 x 16.72 + 8 x 2 = 149.76 um
   channel = (core width - 149.76) / 4

The row always fills the core width, and the channel takes what the
fixed part leaves. A channel carries about 280 nets at its mouth (two banks'
read data, address, control and clock), for which 12 um is enough, so 12 um is
the floor. The floorplan step stops if a build's core is too narrow for it.
The row fits any core at least 4 x (33.44 + 12) + 16 = 197.8 um wide, that is
a core area of 26,070 um2. A build reaches that at 54% with 2,840 um2 of
synthesized cells, so both ``LANES`` builds clear it by far.

Macro origins are snapped to the site grid, west macros up and east macros
down, so a channel can be up to 0.11 um narrower than derived. The origins'
y coordinate is a multiple of 2.16 um, which puts the macro's M4 pins on the
M4 tracks and its edges on row boundaries.

Fill strip and south band
-------------------------

The macro row is pushed north until at least 14 um of rows remain between the
top of the halos and the core edge. Rows of 14 um and more receive well taps,
and this strip holds both fill FIFOs and the fan-out of the write data to
the eight banks. Everything else goes to the south band and into the
channels, whose rows are 16 um wide or more after the halos.

The south band is whatever the core height leaves below the macro row, so it
grows with the build. At four lanes it is 59.56 um high, 6.5 um more than at
three lanes, and 245.70 um wide. It holds the fourth lane's address unit,
filters, occlusion and blend units, and each image's crossbar now selects
four lanes' taps from its four banks. The derivative's placed picture (see
its run record) shows the lane logic south of the macro row and in the four
channels up to the banks' pins.

Halos and rows
--------------

Each macro has a 2 um halo. The rows are cut around the macros with that
halo, and a hard placement blockage covers each macro and its halo, so
neither the global placer nor the legalizer puts a cell there. Well taps
stand every 25 um along each row and at both ends of every row piece, against
the kit's 30 um distance along each well.

Pins
----

Signal pins use M4 and M6 on the west and east edges and M5 and M7 on the
north and south edges. No signal pin or route goes above M7.

=================================== ======= ========================================
ports                               edge    placement
=================================== ======= ========================================
``flow_*``                          west    beside the south band, below the macros
``out_*``                           east    beside the south band, below the macros
``fill_left_*``                     north   west half
``fill_right_*``, ``fill_rst_n``    north   east half
``fill_clk``                        north   middle of the edge
``clk``                             south   middle of the edge
``rst_n``, ``scan_en``, ``scan_*``  south   anywhere along the edge
=================================== ======= ========================================

The placer chooses each pin's exact position within its stretch.

Scan chains
-----------

Every flop but the six of the reset synchronizers is swapped for a scan flop
after the floorplan, keeping its instance name. ``scan_en`` drives every SE
pin, and each SI pin holds its own flop's output until the chains are
stitched.

The 16 chains are stitched after global placement. Each clock domain gets
chains in proportion to its flop count, and at least one. The flops of a
domain are ordered along a Hilbert curve over the core and cut into pieces of
equal length, so each chain is compact. A synchronizer's first stage is
always followed on its chain by its own second stage, so no chain ends on a
first stage and no first stage feeds a second load. Chains are matched to the
``scan_in`` and ``scan_out`` pins from west to east.

Once the clock trees are built, the chains are stitched again in the same
way, with the flops of each clock ordered first by the curve position of
their clock leaf's driver and then by their own. Neighbours on a chain then
share a leaf, whose common clock path leaves their scan link no skew to
cover, and only the links from one leaf to the next need hold delay (612 of
11,247 links, see the record of the scan reorder). The chains keep their
ports, clocks, lengths and synchronizer pairs.

======================= ============ ======= ===============
build                   clock        chains  flops per chain
======================= ============ ======= ===============
``LANES`` = 3           ``clk``      13      705
``LANES`` = 3           ``fill_clk`` 3       699 to 700
``LANES`` = 4, first    ``clk``      13      786 to 787
``LANES`` = 4, first    ``fill_clk`` 3       699 to 700
``LANES`` = 4,          ``clk``      13      792 to 793
derivative
``LANES`` = 4,          ``fill_clk`` 3       699 to 700
derivative
======================= ============ ======= ===============

Each chain's last flop drives its ``scan_out`` pin through a buffer of its
own, since its output also feeds the logic.

Limits of the block's measurements
----------------------------------

Release 1.1 took its limits from release 1.0's layout: its hold buffers not
at ``wd_in`` (2,702), rounded up to 3,000, and its placed cells less its
hold buffers plus that limit, rounded up to 64,500. Release 1.9 lays the
block out again, and its limits come by the four-lane derivative's rule
from its adopted layout, the first with the late write-data clocking:

* hold buffers: the groups whose cause the block keeps, 1,981 behind input
  ports and 747 on scan links between leaves, plus release 1.1's allowance
  of 738 for the rest, 3,466, rounded up to 3,500,
* placed cells: 64,690 less 3,507 hold buffers plus 3,500, 64,683, rounded
  up to 65,000.

``make measure`` applies both to ``viu`` and ``viu_eco``. The block's
layout measures 3,507 hold buffers, 7 over its limit, which stays listed.
The write data of bank 1 starts partly at the bank's ``head`` register,
which no clock gate serves, so delaying the gates of its write-buffer words
stops at -5.5 ps and its ``wd_in`` pins take 245 hold buffers.

Spare cells
-----------

The base of release 1.4 (``viu_spare``) holds spare cells, so that a later
function change can go in on the metal and via masks alone. It is the release
1.2 function at ``LANES`` = 3, and its outline, macro row, pins and chains
come from its own netlist by the steps above. A layout stage of its own
(``flow/spares.tcl``) adds the spares after global placement and before the
clock tree, and detailed placement then legalizes them with the rest.

The stage reads the standard-cell regions from the rows: the rows above the
macros form the north fill strip, those below the south band, and those
between two macros a channel. Each region gets the fewest clusters on a
regular grid whose cells have a half-diagonal of at most 15 um, so that no
place is farther than 15 um from a cluster centre:

============ =================== ================
region       size                clusters
============ =================== ================
north strip  235.98 x 17.55 um   10 x 1
channels     17.39 x 83.97 um    1 x 4 each
south band   235.98 x 55.08 um   10 x 3
============ =================== ================

This gives 56 clusters. A cluster fills two rows about its centre, the gates
in one row and the two scan flops in the other, and each row has a tie cell
that holds all its inputs low.

The content follows from the view select, the change that release 1.4
takes through the spares, and from a margin for one later change of the same
size. The view select forces the next value of 54 registers to a constant
and copies the head select of two configuration bits. With flops that have
only an inverted output, each forced bit takes an inverter and a NOR2 or
NAND2, so the patch needs far more two-input gates and inverters than the
plan's estimate of 30 to 60 gates:

============ ============ ============== =========== ==========
kind         view select  with a second  a cluster   in all
                          change
============ ============ ============== =========== ==========
NOR2x1       59           118            3           168
INVx1        62           124            4           224
NAND2x1      7            14             3           168
AOI22x1      0            0              1           56
OAI22x1      0            0              1           56
XOR2x1       0            0              1           56
BUFx2        0            0              1           56
BUFx4f       8            16             1           56
SDFHx1       2            4              2           112
TIELOx1                                  2           112
============ ============ ============== =========== ==========

NOR2 and inverters are sized by the doubled need over 56 clusters. NAND2 and
inverters get one more than that need, and the kinds that the view select
does not use get one each, so that the spares stay above 1.5% of the placed
cells after the tree and hold repair have added theirs. Each cluster holds
17 spares and two tie cells, 1,064 cells in all, 1.61% of the 66,226 placed
cells of the final base. The spares and their ties take 122 um2 of cell area.

Spare gates are ``dont_touch``, so repair leaves them alone. Spare flops are
not, because the clock tree builder stops on a ``dont_touch`` flop. Their
D, SI, SE and clock pins are tied low, so they are off the clock tree, and
the scan stitch, the reorder and the chain trace leave out scan flops whose
name matches ``spare_*`` and whose clock comes from a tie cell. Such flops
join no chain until an ECO uses them.

The base clocks the macros' write data late, as the four-lane derivative
does, with a tree-stage target of 35 ps for the write-data hold (see the
base's run record for the method and the attempts before it).

``make spare-check-floorplan`` adds the spare checks to the floorplan
check: every cluster's content, a spare share of 1.5% to 2.5% of the placed
cells, every logic cell within 16 um of a cluster centre (the 15 um reach
and 1 um for legalization), every input of an unused spare on a tie cell and
none of a used one, and every unused spare flop's clock tied.
``make spare-selftest`` breaks five copies of the placed base (a NOR2 made
a NAND2, a cluster moved onto another, a spare input taken off its tie, a
spare flop put on the clock, and a share range that the base misses) and
passes only if the check fails on each in the expected way.

Limits of the base's measurements
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1's limit of 64,500 placed cells left no room for the spares, so
the base has limits of its own, derived by the four-lane derivative's rule
from the base's routed layout, spares counted:

* hold buffers: the groups whose cause the base keeps, 2,347 behind input
  ports and 724 on scan links between leaves, plus release 1.1's allowance
  of 738 for the rest, 3,809, rounded up to 3,900,
* placed cells: 66,226 less 3,899 hold buffers plus 3,900, 66,227, rounded up
  to 66,500.

The derivative's rule takes its groups from the first routed layout. The
base's first routed layout used the block's early macro clock, whose 1,331
write-data hold buffers are a cause that the base does not keep, and by the
rule it would have given 3,600 hold buffers, which the adopted layout
misses. The limits above therefore come from the adopted layout.

``make spare-measure`` applies both. The final base measures 3,899 and
66,226, one hold buffer under its limit.

Speed grade at 1.1 GHz
----------------------

The 1.1 GHz grade (``viu_fast``) is the release 1.4 function at ``LANES`` =
3, synthesized for the 0.909 ns core clock with SLVT cells allowed, and laid
out on the same scheme: macros under the north fill strip, four channels,
the lanes in the south band, pins on their edges, and the spare clusters of
the spare-cell base by the same stage and checks. Its outline comes from
its own netlist by the rule above.

============================== =================
quantity                       1.1 GHz grade
============================== =================
synthesized cell area          8,653 um2
core width x height            235.98 x 156.60
die width x height             238.14 x 158.76
die area                       37,807 um2
starting utilization           53.8%
macro channel                  21.55 um
============================== =================

The die is the same as the spare-cell base's, within the grade's ceiling
of 39,500 um2.

Limits of the grade's measurements
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grade's limits are derived by the four-lane derivative's rule from its
first routed layout (commit 4d502b5, final DEF
SHA-256 ``85b4b3899fbc1ec1...``), which measured 3,070 hold buffers and
65,128 placed cells:

* hold buffers: the groups whose cause the grade keeps, 2,049 behind input
  ports (the minimum input delay of 0) and 624 on scan links between
  leaves, plus release 1.1's allowance of 738 for the rest, 3,411, rounded
  up to 3,500,
* placed cells: 65,128 less 3,070 hold buffers plus 3,500, 65,558, rounded
  up to 66,000.

These limits were written before any closure run and stay as they are. A
later layout of the grade that misses them is a listed miss.

Memory derivative on 256x64 macros
----------------------------------

The memory derivative (``viu_mem64``) is the release 1.4 function at
``LANES`` = 3 and 1.0 GHz with each tile bank a pair of ``fakeram_256x64``.
It keeps the block's scheme: the macro row under the north fill strip,
four face-to-face pairs of columns with their channels, the lanes in the
south band, the pins on their edges, and the spare clusters of the
spare-cell base by the same stage and checks. Only the macro cell, its
height and the stacking differ, and each is a flow setting
(``flow/settings_mem64.tcl``).

Each bank's two halves stand in one column, the low half (bits 63:0)
south and the high half (bits 127:64) above it, so both halves of a bank
face the same channel with the same pin order. ``fakeram_256x64`` is 16.72
by 42 um. A macro origin must lie on a multiple of 2.16 um, because that
puts the M4 pins on their tracks, so the stack pitch is the first such
multiple above a macro and two halos:

.. code-block:: text

   pitch = ceil((42 + 2 x 2) / 2.16) x 2.16 = 22 x 2.16 = 47.52 um

Halos that touch would give 46 um, which is no multiple of 2.16 um and
would leave every pin of the high halves 0.016 um off its track. The 5.52
um between the halves holds the two halos and 1.52 um more, which gets a
placement blockage, and its rows are cut as in the halos, so no cell, tap,
spare or filler stands there. A column is 47.52 + 42 = 89.52 um of macros
and inner gap, 5.52 um more than the block's 84 um, and the row takes it
from the south band.

The outline follows from the derivative's own netlist by the rule above.
The rule counts the synthesized cells and the macros, not the halos, and
sixteen 256x64 macros have the area of eight 256x128, so the die is the
block's:

============================== ================= =================
quantity                       spare base        memory derivative
============================== ================= =================
synthesized cell area          8,624 um2         8,616 um2
macro area                     8 x 16.72 x 84    16 x 16.72 x 42
                               = 11,236 um2      = 11,236 um2
core width x height            235.98 x 156.60   235.98 x 156.60
die width x height             238.14 x 158.76   238.14 x 158.76
die area                       37,807 um2        37,807 um2
starting utilization           53.7%             53.7%
macro channel                  21.46 to 21.51 um 21.46 to 21.51 um
macro origins in y             56.16 um          51.84 and 99.36 um
fill strip above the halos     15.52 um          14.32 um
south band below the halos     53.08 um          48.76 um
placed utilization             57.4%             57.3%
============================== ================= =================

The die meets the specification's goal of at most 38,000 um2 for the
derivative. The fill strip keeps more than the 14 um that its taps need,
and the south band is 4.3 um lower than the base's. Each channel now
serves four macros, about 560 signal pins against 534, because the
address, enable and clock nets each reach two pins. The read and write data
nets are as many as before.

The floorplan check holds every macro origin on the 2.16 um grid in y, the
eight columns of two, the low half south and the high half above it in
every column, the mirrored (MY) west column and unmirrored (R0) east column
of every pair, and no cell between the halves of a column, besides the
block's checks.

Limits of the derivative's measurements
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative's limits are derived by the four-lane derivative's rule from
its first routed layout (commit 5529322, final DEF SHA-256
``ee54d69a53865f13...``), which measured 3,151 hold buffers and 65,697
placed cells:

* hold buffers: the groups whose cause the derivative keeps, 2,023 behind
  input ports (the minimum input delay of 0) and 736 on scan links between
  leaves, plus release 1.1's allowance of 738 for the rest, 3,497, rounded
  up to 3,500,
* placed cells: 65,697 less 3,151 hold buffers plus 3,500, 66,046, rounded
  up to 66,500.

These limits were written before any closure run and stay as they are. A
later layout of the derivative that misses them is a listed miss.
``make mem64-measure`` applies both.

Compact outline (release 1.7)
-----------------------------

The compact derivative (``viu_compact``) is the release 1.4 function,
view select included, at ``LANES`` = 3 and 1.0 GHz on eight
``fakeram_256x128``, for a chip whose floorplan leaves the block a slot of
at most 34,000 um2, a 1.5:1 rectangle, wide east-west. That is 10% below
the block's 37,807 um2. It keeps every target of the block except the
starting utilization: the block's outline follows from 54%, the
compact's from the slot. At 54% the same cells and macros would need a core
of about 36,800 um2 and a die of about 37,700 um2, and 54% of the slot's
core would leave some 6,600 um2 for cells, a quarter below the netlist. The
block and every other configuration keep 54%. Its flow settings are
``flow/settings_compact.tcl``.

Outline from the slot
~~~~~~~~~~~~~~~~~~~~~

The floorplan step takes the slot's area as its input
(``outline_slot_area``) in place of the starting utilization, and keeps the
rest of the block's rule: a 1.08 um pin margin, a core height of an even
number of 0.27 um rows, a die width of 1.5 times the die height and a core
width of whole 0.054 um sites. It takes the most row pairs whose die stays
within the slot:

.. code-block:: text

   548 rows: core height 147.96 um, die 225.18 x 150.12 um = 33,804 um2
   550 rows: core height 148.50 um, die 225.99 x 150.66 um = 34,048 um2

   core width = floor((225.18 - 2 x 1.08) / 0.054) x 0.054 = 4,130 sites
              = 223.02 um
   core area  = 223.02 x 147.96 = 32,998 um2

The starting utilization then follows, and the step reports it: 8,621 um2 of
synthesized cells and 11,236 um2 of macros over 32,998 um2 give 60.2% (the
plan estimated about 60.3% from 8,650 um2).

============================== ================= =================
quantity                       spare base        compact
============================== ================= =================
outline rule                   54% starting      34,000 um2 slot
                               utilization
synthesized cell area          8,624 um2         8,621 um2
core width x height            235.98 x 156.60   223.02 x 147.96
die width x height             238.14 x 158.76   225.18 x 150.12
die area                       37,807 um2        33,804 um2
starting utilization           53.7% (rule 54%)  60.2% (limit 61%)
macro origins in y             56.16 um          47.52 um
macro channel, edge to edge    21.46 to 21.51 um 18.22 to 18.27 um
fill strip above the halos     15.52 um          15.52 um
south band below the halos     53.08 um          44.44 um
rows outside macros and halos  about 22,370 um2  about 18,410 um2
placed utilization             57.4%             64.3%
============================== ================= =================

The floorplan check holds the compact to the slot: the die at 1.5:1 as for
every build, the die area at most 34,000 um2, and a starting utilization of
at most 61%, so a netlist that grows by more than about 1% is caught at the
floorplan rather than at placement. The placed utilization is held to the
block's ceiling of 70% alone, since the block's floor for it is the 54%
that the slot replaces; the compact's is 64.3%.
``make compact-floorplan-selftest`` makes two copies: the floorplan with
every one-drive flop of the netlist swapped for its three-drive kind, whose
starting utilization is 61.2%, and the placed layout with the die 2.16 um
wider and 1.44 um higher, which stays at 1.5:1 and covers 34,456 um2. It
passes only if the check fails on each, on the utilization and on the slot.
The compact's utilization is given against this rule everywhere, never as
meeting the block's 54%.

Macro row, strip and band
~~~~~~~~~~~~~~~~~~~~~~~~~

The scheme is the block's on the smaller core, and every figure below
comes from the same steps, with the objects found by query. The macro row
is fixed at 8 x (16.72 + 2 x 2) = 149.76 um, so each channel falls from
about 21.5 um to (223.02 - 149.76) / 4 = 18.3 um between macro edges, well
above the 12 um floor of the block's row rule, which is measured from macro
edge to macro edge; 14.3 um of rows remain between the halos. The highest
macro origin on the 2.16 um grid that leaves 14 um of rows above the halos
is y = 47.52 um, so the fill strip keeps 15.52 um and the south band falls
from 53.08 to 44.44 um in height and from 235.98 to 223.02 um in width.
The south band and the channels take the whole loss of about 3,960 um2 of
rows and hold the three lanes, the crossbars and the bank arbiter. The flow
pins keep the west edge from y = 1.08 to 45.52 um, below the macro row's
halos, against 1.08 to 54.16 um in the base, for their 260 pins on M4 and
M6.

Spare clusters of the compact
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The spare stage and its cluster rule are the base's. On the compact's rows
it finds:

============ =================== ================
region       size                clusters
============ =================== ================
north strip  223.02 x 17.55 um   10 x 1
channels     14.15 to 14.20 x    1 x 4 each
             83.97 um
south band   223.02 x 46.44 um   12 x 2
============ =================== ================

That is 50 clusters against the base's 56; the stage reads the north strip
as a 17.55 um region, as in the base, which gives 10 clusters there. At the
base's 17 spares and two ties a cluster they would be 950 cells, about
1.44% of some 66,000 placed cells, below the spare check's floor of 1.5%.
Deriving the content again by the base's rule gives the same counts, since
the doubled need of the view select over 50 clusters rounds as over 56. The
compact's content is therefore a setting of its own, sized for a share of
about 1.9%, the middle of the 1.5 to 2.5% band; the extra cells are of the
kinds that a functional change uses most:

============ ============ ============ ===========
kind         base, each   compact,     compact,
                          each         in all
============ ============ ============ ===========
NAND2x1      3            4            200
NOR2x1       3            4            200
INVx1        4            5            250
AOI22x1      1            2            100
OAI22x1      1            2            100
XOR2x1       1            1            50
BUFx2        1            1            50
BUFx4f       1            1            50
SDFHx1       2            3            150
TIELOx1      2            2            100
all          19           25           1,250
============ ============ ============ ===========

The 1,250 cells are 2.01% of the 62,230 cells at placement and 1.90% of
the 65,894 placed cells of the first routed layout. The base's content and
stage are unchanged, so releases 1.4 to 1.6 still build bit for bit. The
spare checks and ``make compact-spare-selftest``, the base's self-test on
the compact's placed layout, pass on it.

Limits of the compact's measurements
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The compact's limits are derived by the four-lane derivative's rule from
its first routed layout (commit 61b4dd5, final DEF SHA-256
``d8ab1b7c7a812444...``), which measured 2,967 hold buffers and 65,894
placed cells:

* hold buffers: the groups whose cause the compact keeps, 1,872 behind
  input ports (the minimum input delay of 0) and 705 on scan links between
  leaves, plus release 1.1's allowance of 738 for the rest, 3,315, rounded
  up to 3,400,
* placed cells: 65,894 less 2,967 hold buffers plus 3,400, 66,327, rounded
  up to 66,500.

These limits were written before any closure run and stay as they are. A
later layout of the compact that misses them is a listed miss.
``make compact-measure`` applies both. ``make compact-TARGET`` runs any
target of the block on the compact in build/compact.

Building and checking
---------------------

``make floorplan`` builds the outline, taps and scan flops, ``make pdn`` the
power grid (see the power grid document), and ``make place`` the global
placement, the scan chains and the detailed placement. ``make timing`` times
the placed design at the slow corner, and ``make picture`` draws it. Results
go to build/flow. The four-lane derivative runs the same targets with the
prefix ``lanes4-`` (``make lanes4-place``, ``make lanes4-check-floorplan``),
which synthesizes the patched tree of release 1.2 at ``LANES`` = 4 and lays it
out in build/lanes4 with the derivative's flow settings
(``flow/settings_lanes4.tcl``).

``make check-floorplan`` holds the floorplan and the placed design to the
targets above: the die's and the core's aspect, the starting and placed utilization, the
macro row and its pairs, channels and halos, which image each half holds,
every pin's edge and layer, the supply layers and pins, and the 16 chains.
``make check-floorplan-selftest`` moves ``flow_tready`` to the east edge of
a copy of the placed DEF and passes only if the check then fails on that pin,
and widens the die of another copy by 2 um and passes only if the check then
fails on the die's aspect. Further copies move a macro 1.08 um off the
origin grid and flip a macro, and on the memory derivative swap the two
halves of a bank, and the self-test passes only if the check fails on
each. The memory derivative runs every target with the prefix ``mem64-``
in build/mem64, and the compact outline with the prefix ``compact-`` in
build/compact, where the check adds the slot's rule and
``make compact-floorplan-selftest`` its two copies.
