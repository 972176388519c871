cortege-viu integration notes
=============================

``viu`` is the view interpolation unit of the stereo 360 camera processor.
The chip holds two copies, one for each eye. Each copy reads a flow stream
and the fill streams of a left and a right image, and sends interpolated
pixels to the seam blender. It is a flat hard block of 238.14 by 158.76 um
with eight ``fakeram_256x128`` macros and ``LANES`` = 3, timed at 1.0 GHz.
The ports, the beat formats and the outcome of each collision are given in
the cortege-viu interface description. These notes say what the block
expects of the chip around it and what it hands over.

Driving the streams
-------------------

You cut the panorama into strips. Each strip has a window of 128 columns of
each image and up to 128 output columns, placed in the window by
``col_offset``. Leave a margin in the window on each side of the output
columns, as wide as the horizontal flow can reach. Send each strip as
follows:

#. On the flow stream, one configuration beat and then exactly ``H`` rows of
   flow beats.
#. On each fill stream, the strip's ``H`` window rows of that image, with
   ``tuser`` on the first word.
#. The next strip follows directly on all three streams.

The fill must run ahead of the flow. A flow beat of strip row ``y`` is taken
only when both images hold strip rows up to ``y + 16`` (or the strip's last
row), and the fill may run ahead of the flow up to the limit given in the
interface description. Keep both fill streams going while ``flow_tready`` is
low, because the flow waits for them. If your fill waits for the flow stream
or for the output, the block deadlocks.

The output follows the flow beats in order and carries ``out_tuser`` on the
first beat of a strip and ``out_tlast`` on the last beat of each row.
``out_tready`` may fall at any time, and the block then holds its flow
input. The sustained rate in section Latency and rate of the specification
holds while both fills are always valid and ``out_tready`` stays high.

The rate also depends on the strip width, because the fill delivers a
window row in 20 core cycles however few output columns the strip has. Cut
strips at least as wide as the lane count's knee if you count on 0.8 pixels
per lane and cycle:

============ ================= ================= =============================
``LANES``    0.8 a lane from   below that        measured (testbench)
============ ================= ================= =============================
3            60 columns        0.8 x W / 60      0.957 at 128, 0.916 at 64,
                                                 0.754 at 48
4            80 columns        0.8 x W / 80      0.969 at 128, 0.945 at 104,
                                                 0.820 at 80, 0.707 at 64
============ ================= ================= =============================

At four lanes each bank is free about one cycle in four on a 128-column
strip, so the fill leans on forced writes: the workload run counts 1,453
cycles in which one could be forced, against 387 at three lanes. The rate
then rests on the host keeping both fills always valid.

What the block expects of the host
----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - rule
     - when it is broken
   * - exactly ``H`` rows of flow beats after each configuration beat
     - a configuration beat that comes early starts the next strip, and the
       rows still missing are never produced
   * - fill rows ahead of the flow
     - the flow stalls, and a fill that waits for the flow deadlocks the block
   * - the strips of the three streams in step
     - the later strips read the wrong window rows
   * - the restart below after each reset
     - the block discards the streams, or the fill stays a strip ahead
   * - ``curve_scale`` (configuration bits [40:39]) at the value that you
       mean, from release 1.2 on
     - release 1.1 ignores these bits, and release 1.2 reads them, so a host
       that wrote junk into the reserved bits gets other occlusion weights

Ports and budgets
-----------------

The edges are those of the pin table in section Pins of the viu floorplan.

.. list-table::
   :header-rows: 1
   :widths: 13 37 14 16 20

   * - interface
     - ports
     - clock
     - edge
     - budget in func
   * - flow stream
     - ``flow_tdata``, ``flow_tuser``, ``flow_tlast``, ``flow_tvalid`` in,
       ``flow_tready`` out
     - ``clk``
     - west
     - 400 ps in and out
   * - left fill
     - ``fill_left_tdata``, ``fill_left_tuser``, ``fill_left_tlast``,
       ``fill_left_tvalid`` in, ``fill_left_tready`` out
     - ``fill_clk``
     - north, west half
     - 500 ps in and out
   * - right fill
     - ``fill_right_tdata``, ``fill_right_tuser``, ``fill_right_tlast``,
       ``fill_right_tvalid`` in, ``fill_right_tready`` out
     - ``fill_clk``
     - north, east half
     - 500 ps in and out
   * - output
     - ``out_tdata``, ``out_tuser``, ``out_tlast``, ``out_tvalid`` out,
       ``out_tready`` in
     - ``clk``
     - east
     - 650 ps in and out
   * - scan
     - ``scan_in[15:0]`` in, ``scan_out[15:0]`` out
     - the chain's (see Scan)
     - south
     - 400 ps in and out, 4 ns in shift
   * - scan enable
     - ``scan_en`` in
     - none
     - south
     - held at 0
   * - core clock and reset
     - ``clk``, ``rst_n`` in
     - none
     - south, ``clk`` at the middle
     - ``rst_n`` asynchronous
   * - fill clock and reset
     - ``fill_clk``, ``fill_rst_n`` in
     - none
     - north, ``fill_clk`` at the middle, ``fill_rst_n`` in the east half
     - ``fill_rst_n`` asynchronous

A budget is the delay that the logic outside the block may use, counted from
the mean clock arrival at the block's port registers, and its minimum is 0.
The hand-off constraints give each budget as a delay from the clock port
(see Constraints).
Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output loads 3 fF.
In mode ``shift`` every stream and scan port has a budget of 4 ns each way.
The block reads none of the three TLAST inputs.

Your clock tree should reach the block's clock pins with the latency that
the block's timing views give, so that the top and the block share one
reference for the budgets.

``out_tready`` has the longest budget, because the seam blender's input sits
across the die. Inside the block it reaches only the output register stage
and the output FIFO's read pointer. ``flow_tready``, ``fill_left_tready``,
``fill_right_tready`` and ``out_tvalid`` come straight from registers.

Clocks
------

============ ========= ======== ============= ===================================================
clock        func      shift    pin           drives
============ ========= ======== ============= ===================================================
``clk``      1.0 GHz   100 MHz  south middle  every core register, the eight macros, the clock gates
``fill_clk`` 800 MHz   100 MHz  north middle  the write sides of the fill FIFOs and their synchronizers
============ ========= ======== ============= ===================================================

The two clocks are asynchronous, and the block assumes no phase or frequency
relation between them. The only crossings are the two fill FIFOs, whose Gray
pointers pass through two-flop synchronizers, and the reset synchronizers in
each direction. Each crossing path is bounded to 1.0 ns, the shorter period.

Resets
------

``rst_n`` resets the core and ``fill_rst_n`` the fill side. Both are active
low, and you may assert and release each at any time, without regard to
either clock. The block synchronizes them itself.

Each reset must be held low for at least 10 ns and for at least 10 periods
of ``clk`` and 8 of ``fill_clk``. In mode ``func`` this is 10 ns. The
slowest path that a reset has to complete is ``fill_rst_n`` into the core,
where it passes a two-flop synchronizer and takes one more cycle to start
the strip abort. That is 3 ``clk`` cycles, or 4 when the synchronizer
resolves a cycle late, while the release of ``rst_n`` into the fill side
takes 2 ``fill_clk`` cycles. The rule leaves a margin of at least six
cycles of each clock.

Restart after a reset
---------------------

After any reset you restart all three streams at a common strip boundary,
with a configuration beat on the flow stream and a word with ``tuser`` set on
each fill stream. Start once both resets are released, from the first cycle
after the later release on. The restart is needed because nothing in the streams
numbers a strip, and a fill that had already entered the next strip before
the reset would otherwise stay one strip ahead of the flow.

A reset ends the output stream in one of two ways:

============== ====================================================================
reset          what the seam blender sees
============== ====================================================================
``rst_n``      ``out_tvalid`` falls at once, also in the middle of a row, and a beat
               that was offered but not taken is withdrawn
``fill_rst_n`` the aborted strip ends early, after a leading part of its pixels, and
               a partial last beat is closed with ``out_tlast`` and zero pixels
============== ====================================================================

The logic downstream must accept both and find the next strip by
``out_tuser``.

Latency at the seam blender
---------------------------

The latency of a pixel is counted in ``clk`` rising edges, from the edge
that transfers its flow beat to the edge that transfers its output beat. The
specification bounds it at 16 cycles for every pixel whose group, and every
group ahead of it in the pipeline, meets no bank conflict and no forced fill
write, while ``out_tready`` is high at every ``clk`` edge from the transfer
of its flow beat to that of its output beat (section Latency and rate of the
cortege-viu specification). On the rebanked design at ``LANES`` = 3, the
worst such latency that the testbench measured in the sign-off bench runs
``latency`` and ``workload`` is 14 cycles (figure ``bench_latency_cycles``).

The latency is not fixed. A group that meets a bank conflict waits for the
extra reads, a forced fill write holds the reads of its bank, and while
``out_tready`` is low the output FIFO fills and the pixels wait in it. Every
group behind a group held by a conflict or a forced write is held with it.
These pixels can take longer than 16 cycles, and by how much depends on the
image content and on the host.

The seam blender must therefore align to the output by the stream handshake
and not by a cycle count. A strip starts at the beat with ``out_tuser`` and a
row ends at the beat with ``out_tlast``. Delay the seam blender's copy of the
column mask by at least the bound of 16 cycles, and pair each entry with its
output beat by these flags, so that the mask never runs ahead of its pixels.

Scan
----

Scan is full. Every register other than those of the reset synchronizers is a
scan flip-flop, on 16 chains. Each chain lies within one clock domain. The
chains on ``scan_in[13]`` to ``scan_in[15]`` and ``scan_out[13]`` to
``scan_out[15]`` are on ``fill_clk``, and the other thirteen on ``clk``. No
chain needs a lockup latch.

Hold ``scan_en`` at 0 in mode ``func``. In mode ``shift`` it is 1 and both
clocks run at 100 MHz.

``scan_en`` is also the test enable of every clock gate, so the gated
registers shift with the others. The reset synchronizers are not on the
chains. Hold ``rst_n`` and ``fill_rst_n`` high for at least two cycles of
each clock before the first shift, so that their outputs are known during
shift and capture. The scan flip-flops of the kit have only an inverting
output. Take the order of each chain, its clock and the polarity of each
stage from the hand-off netlist.

Power
-----

VDD and VSS are the block's own M9 straps, vertical and 1.6 um wide, in
pairs 1.6 um apart. They are the supply pins of the abstract, and you connect
the chip's supply to them from above. Below M9 the block has its own grid
down to the M1 and M2 rails and the macros (see the viu power grid).

The specification allows a static drop of 3% on each supply net inside the
block, at the slow corner (0.63 V, 100 C). The sign-off runs of release 1.9
measure 7.87 mV (1.25%) on VDD and 10.3 mV (1.64%) on VSS for the block and
8.21 mV (1.30%) and 10.0 mV (1.59%) for the release 1.2 function at SS, with
each net fed over its twelve M9 straps, on the workload's activity, while
they draw 91.25 and 91.19 mW (71.27 mW of it the macros, an estimate). The
drop in the chip's grid above the M9 pins adds to the block's own, so your
grid has the remaining 1.36% of the supply. The power and drop rest on the macros'
estimated power.

Hand-off views
--------------

``make views`` writes the block's views into ``build/views/`` from the routed
and filled database of release 1.2, the curve scale ECO
(``build/eco/flow/final.odb``). ``make views VIEWS_RESULTS=build/flow``
writes those of release 1.1 instead. If make would rebuild the database
because an input changed, you keep the one that exists with ``make -o
build/eco/flow/final.odb views``. Each view is checked in
the step that writes it, and a failed check stops make.

================================================= ================================================
file                                              content
================================================= ================================================
``viu.gds``                                       the layout, with an empty cell for each macro
``viu.lef``                                       the abstract of the block
``viu.v``                                         the routed netlist with the scan chains stitched
``viu_SS.lib``, ``viu_TT.lib``, ``viu_FF.lib``    the timing model of each corner in mode ``func``
``viu_SS.spef``, ``viu_TT.spef``, ``viu_FF.spef`` the parasitics extracted from the routed wires
``viu_func.sdc``, ``viu_shift.sdc``               the constraints of modes ``func`` and ``shift``,
                                                  each complete on its own
================================================= ================================================

The GDS view is a copy of the merged GDS that ``make finish`` writes.
``make views`` does not merge it, and stops if there is no merged GDS or if
it is older than the database, so run ``make finish`` first. ``make
views-without-gds`` builds and checks all the other views, which is enough
for timing the chip. The kit has no layout for ``fakeram_256x128``, so the
GDS holds an empty cell of that name at each macro. Replace it with the
memory's layout when you merge the chip.

Abstract and netlist
~~~~~~~~~~~~~~~~~~~~

The abstract is 238.14 by 158.76 um. Every signal port is a pin at the die
edge on M4 to M7. Every layer from M1 to M9 is obstructed over the whole
block, so the top cannot route across it. The supply pins are the block's
own M9 straps (see Power).

The netlist holds LVT cells of the kit's INVBUF, SIMPLE, AO, OA and SEQ
groups, without ``FAx1``. The netlist writer leaves out the tap, fill and
decap cells, because they have no function. The netlist keeps the eight
``fakeram_256x128`` instances and every buffer of the clock trees and of
the repairs.

Timing models
~~~~~~~~~~~~~

Each Liberty file holds one cell ``viu`` and is written in a session that
loads only the cell libraries of its corner. With several corners loaded,
the fast model gets the slow clock-to-output, which hides hold misses at
the top. The clocks are propagated through the built tree, and the
constraints are read from a copy without ``set_driving_cell``, made at build
time in ``build/views/run/model_sdc/``, so that no arc holds a port driver
and the drivers at the top add their delay once.

Each clock pin carries the insertion delay of its tree as a minimum and a
maximum clock tree path. Each output has an early and a late clock-to-output
arc, and the early one is the timing group with an ``sdf_cond``. These
figures change with every layout, so read them from the views themselves
(``viu_SS.lib``, ``viu_TT.lib`` and ``viu_FF.lib``).

Corners, derates and parasitics
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================================ ============================== ================================ ===============================
view                             corner                         derate                           parasitics
================================ ============================== ================================ ===============================
``viu_SS.lib``                   SS cells, 0.63 V, 100 C        none                             the extracted wires
``viu_TT.lib``                   TT cells, 0.70 V, 25 C         none                             the extracted wires
``viu_FF.lib``                   FF cells, 0.77 V, 0 C          none                             the extracted wires
``viu_SS.spef`` and the others   none                           none                             the kit's one rule set
``viu_func.sdc`` and             clock arrivals at SS in the    5% on every delay, 10% on the    the extracted wires, in the
``viu_shift.sdc``                maximum port delays, at FF in  macro's cell delays              clock arrivals
                                 the minimum ones
================================ ============================== ================================ ===============================

In every corner the macro is timed by its own typical view (0.7 V, 25 C),
which is uncharacterized.

The kit has one set of extraction rules, with a single process model, so the
three SPEF files carry the same resistance and capacitance. The flow adds the
resistance of M8 and M9, which the platform leaves out. A net that drives no
load, such as an unused carry output or an unread TLAST input, has no entry.
Read a SPEF with ``read_spef -path`` and the instance name when you time the
top flat with ``viu.v``.

The timing models carry no on-chip variation derate. A chip-level run must
therefore apply its own, as the hand-off constraints do. They derate every
delay by 5% early and late, and the cell delays of ``fakeram_256x128`` by
10% because its view is typical only.
With the Liberty models, apply the 5% to the arcs of ``viu`` as to any other
cell. The macros
lie only on paths inside the block, which the models leave out. In flat
timing with ``viu.v``, the block's constraints set both derates when you read
them, and a top that uses constraints of its own must set the same.

Constraints
~~~~~~~~~~~

``viu_func.sdc`` and ``viu_shift.sdc`` each hold every constraint of their
mode: the clocks and their margins, the derates, the value of ``scan_en``,
the port drivers and loads, the bounds of the clock crossings and the port
delays. Each file is complete on its own. It reads no other file or
environment variable and defines no procedure, and every value in it is a
number, so any SDC reader can take it. The files constrain the block's
netlist, for flat timing of the top with ``viu.v``, and name registers
inside the block, so they do not apply around the Liberty view. To read them
you need the RVT buffer library of the kit, whose ``BUFx4_ASAP7_75t_R``
drives every input. Times are in ps and loads in fF.

``make views`` writes both files from the block's own constraints and the
released layout. The block's own constraints count every port budget from
the mean clock arrival at its registers, and that arrival differs by corner.
The hand-off files give each budget instead as a delay from the clock edge
at the clock port. An input delay is the budget plus the clock arrival at
the register nearest the mean arrival, and an output delay is the budget
minus that arrival. The arrival is measured on the final database with its
extracted wires, in one session for each corner that loads only the cell
libraries of that corner, because with several corners loaded the latencies
mix. Each delay takes the arrival that the timer uses on its side of the
check:

============== =========================
port delay     clock arrival
============== =========================
input -max     SS, late
input -min     FF, early
output -max    SS, early
output -min    FF, late
============== =========================

The header of each file lists these arrivals for both clocks. At TT the
arrival lies between the two. The delays hold for this layout only and with
the clocks propagated through the block's own tree, so each file ends with
``set_propagated_clock [all_clocks]``. A new layout needs new files from
``make views``.

The block's own timing counts a port delay from a register's clock pin. An
output path that shares part of the clock tree with that register earns a
reconvergence credit there, which a delay from the clock port does not
earn. Some outputs therefore have somewhat less setup and hold slack with
the hand-off files than in the block's sign-off, and none has more. The
inputs time exactly alike.

Checks
~~~~~~

============= ==================================================================
view          checked for
============= ==================================================================
netlist       as many port bits as the final DEF has signal pins, eight macros,
              and no tap, fill or decap cell
abstract      ``MACRO viu`` with every port of the netlist as a pin of the same
              direction, as many M9 shapes on VDD and VSS as the final DEF's
              supply pins, and obstructions on M1 to M7
Liberty       cell ``viu`` with every port as a pin of the same direction, a
              clocked arc on every output, and the voltage of the corner's cells
SPEF          design ``viu``, every port, a whole entry for each net, and at
              least 99% of the netlist's nets
SDC           each mode creates both clocks, sets port delays and reads no other
              file or environment variable, and the copy for the models sets
              no driving cell
SDC timing    each mode read by the router on the final database at SS and at
              FF with the corner's SPEF and without the sign-off installation,
              with every name matched, every endpoint constrained, and the
              setup slack at SS and hold slack at FF of every port within
              0.05 ps of those with the block's own constraints when the
              reconvergence credit is left out, and no worst port slack better
              with it
GDS           ``viu`` as the only top cell, not empty, and no older than
              ``final.odb``
============= ==================================================================

``make views-selftest`` breaks a copy of each view and passes only when its
check fails with the expected message. The copies are a netlist with an
added tap cell, an abstract without the pin ``out_tvalid``, a model whose
``out_tvalid`` arcs are combinational, the SS model checked as FF, the first
half of a SPEF, the model constraints with their driving cell, hand-off
constraints with a line that reads a file, the block's own constraints read
as hand-off constraints, hand-off constraints in which ``flow_tready`` is
renamed, or the output stream has no output delays, or the ``-max`` input
delay of the flow stream is 50 ps shorter, and a GDS with another top cell.

Kit set-up script
-----------------

Synthesis, the layout and the sign-off command read a copy of the ASAP7
platform, not the installed one. ``flow/kit_setup.sh`` makes that copy:

.. code-block:: sh

   bash flow/kit_setup.sh DESTINATION

``FLOW_HOME`` must name the installed flow scripts, whose platform lies in
``$FLOW_HOME/platforms/asap7``. Make runs the script as ``bash
flow/kit_setup.sh build/kit`` (target ``build/kit/config.mk``) before the
steps that read the copy. The floorplan and the bench have the copy made
again after the script changes.

The script copies every file of the platform into the destination. Files over
1 MB, such as the Liberty and GDS files, are linked to the installed ones
instead of copied, so the copy needs the installation in place. Every view of
``fakeram7_256x256`` is left out, and every line that names it is deleted
from the copied text files, the memory lists among them. The script then
checks that the name appears nowhere in the copy and that the LEF, Liberty
and Verilog views of ``fakeram_256x128`` are there, and it fails otherwise.

Before the copy the script removes the old one, so it refuses a destination
that it could harm:

* a symbolic link
* a folder inside the installed flow, or one that holds the installed platform
* a folder that is not empty and was not made by the script, which marks its
  own copies with a file ``.kit_setup``

The sign-off configuration holds a fault test for the copy. Its ``[[fault]]``
entry applies ``tests/cases/withdrawn_macro.patch``, which makes the bank
wrapper instantiate ``fakeram7_256x256``, and runs synthesis on it. The
faults check of ``signoff run`` passes only when that synthesis fails and
names ``fakeram7_256x256``, which shows that a reference to the withdrawn
macro fails to link.

Four-lane derivative
--------------------

Release 1.3 adds ``viu_lanes4``, the release 1.2 function at ``LANES`` = 4
on an outline of its own. Its ports, beat formats, clocks, modes, port
budgets and scan ports are those of ``viu``, so the interface description
and the notes above hold for it, with these differences:

==================================== ======================== ========================
figure                               ``viu_eco`` (1.2, 1.9)   ``viu_lanes4``
==================================== ======================== ========================
outline                              238.14 x 158.76 um       247.86 x 165.24 um
peak rate                            3 pixels a cycle         4 pixels a cycle
sustained rate, 128-column strips    0.957 a lane             0.969 a lane
worst conflict-free latency, steady  14 cycles                12 cycles
same, beat taken as a stall ends     16 cycles                16 cycles
power at SS                          91.19 mW                 96.94 mW
static drop, VDD and VSS, SS         8.21 and 10.0 mV         9.19 and 10.47 mV
scan chains on ``clk``, flops        13 of 705                13 of 792 to 793
==================================== ======================== ========================

Both need 2.01 pixels a cycle for the panorama, which the derivative reaches
on strips of 64 columns and more (0.707 a lane at 64, 2.8 pixels a cycle),
and ``viu`` on strips of 48 columns and more (0.754 at 48, 2.3 a cycle).
The rate table above gives the widths for which each lane count's claim
holds. The derivative's write-buffer words are clocked up to 90 ps after
the other registers at SS on purpose (see the clocking document), which
does not touch the port registers.

``make lanes4-signoff`` builds and signs it off in ``build/lanes4``, and
``make views`` writes its views into ``build/views_lanes4`` beside those of
``viu``, with the same names and checks. The power and drop rest on the
macros' estimated power, as for ``viu``.

Release 1.4: spare base and view select
---------------------------------------

Release 1.4 is ``viu_metal_eco``, the view select taken as a metal-only ECO
onto ``viu_spare``, a base layout of the release 1.2 function with spare
cells. Its ports, beat formats, clocks, modes, port budgets and scan ports
are those of ``viu``, and its outline is that of release 1.2. The only
difference at the interface is ``view_select`` in bits [42:41] of the
configuration beat (interface description, section Configuration beats).
Send 0 there, and clear those two bits if your host leaves reserved bits
undefined, to get the pixels of release 1.2.

``make metal-signoff`` signs it off in ``build/metal_eco``, and ``make
views`` writes its views into ``build/views_metal_eco`` with the same names
and checks as those of ``viu``. Its 952 spare cells, 814 of them still
unused, and their 112 tie cells stay in the netlist. An unused spare's
inputs are tied low and its output is open. 26 clusters sit in the north
fill strip and the macro channels and 30 in the south band, so a later
metal-only change has spares within about 15 um of any logic cell.

Release 1.5: the 1.1 GHz speed grade
-------------------------------------

``viu_fast`` is the function of release 1.4, view select included, at
``LANES`` = 3 with ``clk`` at 0.909 ns (1.1 GHz). Ports, pins, pin order,
outline (238.14 by 158.76 um) and supply pins are those of release 1.4, so
it drops into the same place on the chip. ``make fast-signoff`` signs it off
in ``build/fast``, and ``make views`` writes its views into
``build/views_fast`` with the same names and checks as those of ``viu``.

The views assume these clocks and budgets:

=================== ============================================================
item                value
=================== ============================================================
``clk``             0.909 ns in ``func``, 10 ns in ``shift``
``fill_clk``        1.25 ns in ``func``, 10 ns in ``shift``
port budgets        as for the block, in picoseconds (flow 400, fill 500,
                    output 650, scan 400 in ``func``, 4,000 in ``shift``)
crossing bounds     0.909 ns on the Gray pointers, FIFO words and resets
uncertainty         30 ps setup, 8 ps hold
=================== ============================================================

``out_tready`` then leaves 0.909 - 0.650 - 0.030 = 0.229 ns inside the block
to reach every lane, against 0.320 ns at 1.0 GHz. Keep the output budget at
650 ps at the top. A top that gives the block less of the period breaks
that path.

The netlist holds LVT and, on the critical cones, SLVT cells of the same
groups, and SLVT fillers beside the LVT ones. The SLVT cells leak more, so
the grade's power at SS is higher than the clock alone explains (see the
power notes).

Release 1.6: the memory derivative
----------------------------------

``viu_mem64`` is the function of release 1.4, view select included, at
``LANES`` = 3 and 1.0 GHz, for a chip whose memory list holds
``fakeram_256x64`` and not ``fakeram_256x128``. Its ports, pins, beat
formats, clocks, modes, port budgets and scan ports are those of ``viu``,
so the interface description and the notes above hold for it. Its outline
comes from the block's rule at 54% starting utilization and 1.5:1, which
gives about the block's 37,807 um2. Take the exact outline from its
abstract.

The differences lie in the macros and the power:

==================================== ============================ ==============================
item                                 ``viu_spare`` (release 1.4)  ``viu_mem64``
==================================== ============================ ==============================
macro on the memory list             ``fakeram_256x128``          ``fakeram_256x64``
macro instances                      8                            16, ``low_half`` and
                                                                  ``high_half`` in each bank
macro outline                        16.72 x 84 um                16.72 x 42 um
macro clock pins on ``clk``          8                            16
power taken for each macro           6 mW and its Liberty power   4 mW and its Liberty power
power of the block at SS             91.27 mW                     130.07 mW (129 projected)
static drop, worst rail              1.39%                        1.12% (2.0 to 2.1% projected)
==================================== ============================ ==============================

The figures of the derivative are estimates on the typical-only macro model
(see the viu power grid document), and the run record of the memory
derivative explains why the drop came out under its projection. Plan the
chip's supply for the higher power. On the measured drop, your grid above
the M9 pins has about 1.9% of the supply left, against 1.6% for the spare
base. If you plan on the projection instead, keep 0.9%.

The 256x64 has the 256x128's pin edge and pitch on M4 and the same Liberty
timing, and the hand-off constraints derate its cell delays by 10% as they
do the 256x128's. The GDS holds an empty ``fakeram_256x64`` cell at each of
the sixteen macros, which you replace with the memory's layout. The netlist
keeps the sixteen instances.

The derivative reads a kit copy made by ``flow/kit_setup_mem64.sh``, which
takes the same destination argument as the block's script (see Kit set-up
script), runs it, and then withdraws ``fakeram_256x128`` as well. A netlist
that still names the 256x128 therefore fails to link. If you simulate the
chip with the derivative's netlist, use a memory view in which a write
replaces the word, such as ``model/fakeram_256x64.v``, because the kit's
model ORs each write into the old word.

``make mem64-TARGET`` runs any target of the block on the derivative in
``build/mem64``. ``make mem64-views`` builds its hand-off views with the
same names and checks as those of ``viu``, except that the netlist check
counts sixteen ``fakeram_256x64`` instances.

Release 1.7: the compact outline
--------------------------------

``viu_compact`` is the function of release 1.4, view select included, at
``LANES`` = 3 and 1.0 GHz on eight ``fakeram_256x128``, for a chip whose
floorplan leaves the block a slot of at most 34,000 um2 at 1.5:1. Its
ports, beat formats, clocks, modes, port budgets and scan ports are those
of ``viu``, so the interface description and the notes above hold for it.
The outline and the pin places differ:

==================================== ============================ ==============================
item                                 ``viu_spare`` (release 1.4)  ``viu_compact``
==================================== ============================ ==============================
die                                  238.14 x 158.76 um,          225.18 x 150.12 um,
                                     37,807 um2                   33,804 um2
core, inside a 1.08 um margin        235.98 x 156.60 um           223.02 x 147.96 um
starting utilization                 53.7%, by the 54% rule       60.2%, from the slot
flow pins, west edge                 y = 1.08 to 54.16 um, below  y = 1.08 to 45.52 um, below
                                     the macro row                the macro row
output pins, east edge               beside the south band        beside the south band
fill pins, north edge                west and east halves         west and east halves
power of the block at SS             91.27 mW                     91.49 mW
static drop, worst rail              1.39%                        1.41% (1.5 to 1.7% projected)
==================================== ============================ ==============================

Take the exact outline and pin places from its abstract
(``make compact-views`` in ``build/views_compact``). The die stays within
the slot with 196 um2 to spare, so the slot holds it with its pin margin
and no more; keep the chip's own halo around the slot. The drop of 1.41%
leaves your grid above the M9 pins about 1.6% of the supply, as for the
spare base. The figures rest on the typical-only macro model and are
estimates.

``make compact-TARGET`` runs any target of the block on the derivative in
``build/compact``. ``make compact-views`` builds its hand-off views with
the same names and checks as those of ``viu``.

What was not checked
--------------------

The block's own sign-off leaves the following open. Take them into the
chip's own checks where they matter to you.

* The macro has only a typical, uncharacterized timing view. The slack of
  the paths into and out of the macros at SS and FF, the 6 mW taken for each
  macro (4 mW for each ``fakeram_256x64`` of the memory derivative), and the
  power and static drop that include it are estimates.
* The kit has no layout for the memory. DRC and LVS treat it as a black box,
  whose pins are compared and whose metal is checked for spacing and shorts,
  and the GDS holds an empty cell in its place.
* The kit has no sign-off deck. DRC runs the ASAP7 flow's KLayout deck on a
  fifth of the die's 10 um windows, drawn by a seed, so the rest of the die
  is not checked by the deck. LVS holds each cell's layout to its library's
  and traces the metal to the pins, and extracts no devices.
* One set of extraction rules serves every corner, so no spread of wire
  resistance or capacitance is timed.
* The hand-off timing models carry no derate (see Corners, derates and
  parasitics). No chip-level run has used the views yet.
* No ATPG was run and no fault coverage is known. The scan chains are checked
  by timing in mode ``shift`` and by a shift simulation through every chain of
  the final netlist.
* The equivalence check of the netlist against the RTL runs with its control
  rule off, because the block has two clocks. Glitches on clocks and resets
  and the clock crossings are therefore left to the sign-off crossings check,
  which judges each crossing and each reset path by its structure.
* The static drop check does not judge current density, so electromigration
  of the grid is not checked.
