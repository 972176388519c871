Compact outline derivative (viu_compact)
========================================

The derivative is the release 1.4 function, view select included, at
``LANES`` = 3 and 1.0 GHz on eight ``fakeram_256x128``, laid out by the
spare base's flow in a slot of at most 34,000 um2 (floorplan document,
section "Compact outline (release 1.7)"). Its outline comes from the slot:
225.18 x 150.12 um, 33,804 um2, with a starting utilization of 60.2%
against the slot's limit of 61%; the block's 54% rule does not apply to
it. ``make compact-finish`` rebuilds it in ``build/compact``. The layout
below is its first routed layout, from commit 61b4dd5 (final DEF SHA-256
``d8ab1b7c7a812444...``). It passed every sign-off check, so it is also the
adopted one and no closure run followed. The picture
(``make compact-picture-final``) shows the eight macros under the 15.52 um
fill strip, the four 18.3 um channels and the 44.44 um south band.

.. image:: compact_final.png
   :width: 480
   :alt: final layout of the compact derivative, eight macros under the fill strip and a lower south band

Timing plan
-----------

Both placements were timed at SS on placement parasitics with ideal
clocks, OCV derates, the 30 ps uncertainty, the scan flops and the clock
gates in (``make compact-group-slack``, on the compact's placement of
61b4dd5 and the spare base's placement, whose final DEF is that of release
1.6). The plan expected the macro and port groups to gain a little from
distances about 5% shorter east-west and 16% shorter in the south band, and
the logic groups to lose a little to the higher density.

=========================== ============ ============ ==========
group                       spare base   compact      change
=========================== ============ ============ ==========
occlusion weights           +100.9 ps    +110.7 ps    +9.8 ps
occlusion lookups           +105.4 ps    +114.7 ps    +9.3 ps
address unit                +79.1 ps     +83.7 ps     +4.6 ps
blend unit                  +99.5 ps     +87.6 ps     -11.9 ps
ingress                     +90.9 ps     +104.3 ps    +13.4 ps
macro read data             +455.5 ps    +440.2 ps    -15.3 ps
crossbar taps               +283.7 ps    +267.7 ps    -16.0 ps
macro address and enables   +239.1 ps    +359.5 ps    +120.4 ps
macro write data            +419.9 ps    +388.8 ps    -31.1 ps
output TREADY               +141.8 ps    +122.8 ps    -19.0 ps
output stream               +115.8 ps    +101.8 ps    -14.0 ps
flow stream                 +90.9 ps     +115.7 ps    +24.8 ps
fill streams                +433.1 ps    +432.2 ps    -0.9 ps
crossings                   +880.9 ps    +879.9 ps    -1.0 ps
FIFO words                  +310.9 ps    +317.5 ps    +6.6 ps
whole block                 +79.1 ps     +83.7 ps     +4.6 ps
=========================== ============ ============ ==========

The worst path of each group in the compact's placement::

    occlusion weights          lanes[1].occlusion.ramp_g1[2] -> lanes[1].occlusion.weight_right_g2[15]
    occlusion lookups          ingress.group_flow[98] -> lanes[1].occlusion.curve_right_g1[2]
    address unit               ingress.group_frac[10] -> lanes[1].address.left_x_low[19]
    blend unit                 lanes[2].blend.remainder_r[0] -> lanes[2].blend.remainder_t[15]
    ingress                    ingress.frac_sum[0] -> ingress.frac_sum[23]
    macro read data            tile[0].tile_bank.sram.macro/rd_out[116] -> lanes[1].crossbar...column_taps[1].value[4]
    crossbar taps              lanes[2].crossbar.select_r[8] -> lanes[2].crossbar...column_taps[0].value[7]
    macro address and enables  tile[6].tile_bank.force_write -> tile[6].tile_bank.sram.macro/addr_in[5]
    macro write data           tile[7].tile_bank.head -> tile[7].tile_bank.sram.macro/wd_in[0]
    output TREADY              out_tready -> output_stage.out_tuser
    output stream              port_reset_sync.second -> out_tvalid
    flow stream                flow_tvalid -> ingress.ready
    fill streams               fill_left_tvalid -> left_fifo.ready
    crossings                  right_fifo.read_gray[3] -> right_fifo.read_crossing.first[3]
    FIFO words                 left_fifo.slot[2].word[128] -> window.image_window[0].fill_allowed

And in the spare base's::

    occlusion weights          lanes[2].occlusion.curve_left_g1[2] -> lanes[2].occlusion.weight_left_g2[15]
    occlusion lookups          ingress.group_flow[63] -> lanes[0].occlusion.curve_right_g1[0]
    address unit               ingress.group_frac[6] -> lanes[0].address.left_x_high[19]
    blend unit                 lanes[0].blend.remainder_g3[0] -> lanes[0].blend.remainder_a[16]
    ingress                    flow_tuser -> ingress.row_rest[6]
    macro read data            tile[0].tile_bank.sram.macro/rd_out[112] -> lanes[0].crossbar...column_taps[1].value[0]
    crossbar taps              lanes[2].crossbar.select_r[13] -> lanes[2].crossbar...column_taps[0].value[15]
    macro address and enables  arbiter.busy[7] -> tile[7].tile_bank.sram.macro/addr_in[0]
    macro write data           tile[2].tile_bank.head -> tile[2].tile_bank.sram.macro/wd_in[28]
    output TREADY              out_tready -> output_stage.read_pointer[1]
    output stream              port_reset_sync.second -> out_tvalid
    flow stream                flow_tuser -> ingress.row_rest[6]
    fill streams               fill_left_tvalid -> left_fifo.ready
    crossings                  left_fifo.read_gray[2] -> left_fifo.read_crossing.first[2]
    FIFO words                 right_fifo.slot[7].word[128] -> window.image_window[1].fill_allowed

The logic groups moved by 12 ps at most, with both signs, and the whole
block gained 4.6 ps. Six groups moved by more than 15 ps. Each was read
from its worst paths on both placements (``report_checks`` with
capacitance, slew and fanout, and the placed cell locations) before the
first routed run. The spare base is the release 1.2 function, so a change
can come from the netlist, synthesized afresh from the release 1.4 RTL, as
well as from the outline:

* Macro address and enables gained 120.4 ps. The base's worst path ran
  from ``arbiter.busy[7]``, placed in the south band at (141.8, 59.1) um,
  to ``tile[7]``'s address through an OA332 and an OA331 that drive 9.8
  and 8.8 fF of wire, arriving at 680.9 ps. The compact's placer puts that
  register in the north strip at (85.0, 132.0) um, and the group's worst
  is ``tile[6]``'s own ``force_write`` register, 2 um from it at (90.3,
  130.7) um, through the same kind of cone with 1.3 and 9.2 fF on those two
  cells, arriving at 560.5 ps.
* Flow stream gained 24.8 ps. The base's worst ran from ``flow_tuser``
  through a 19-load rebuffer to ``ingress.row_rest[6]``, 844.5 ps. In the
  compact that path is no longer the worst; the worst is ``flow_tvalid`` to
  ``ingress.ready``, 825.7 ps, with the port buffer at (9.1, 27.5) um and
  the ready register at (67.4, 37.8) um, 22 um lower than the base's
  (81.5, 60.2) um. The flow pins sit on the west edge from y = 1.08 to
  45.52 um, below the macro row's halos, and the ingress moved down with
  the lower band.
* Macro write data lost 31.1 ps. The head register that selects a bank's
  128 write-data words drives them through a tree of five buffer levels
  with 16 to 28 loads each. ``tile[7].head`` sits in the north strip at
  (145.9, 137.2) um, some 41 um west of its bank's channel, and its tree
  arrives at 531.2 ps, against 500.1 ps for the base's worst,
  ``tile[2].head``, which sits above its own channel.
* Output TREADY lost 19.0 ps. The compact's worst ends at
  ``output_stage.out_tuser``, through an AND2x2 that drives seven loads and
  14.5 fF (59.3 ps); the base's worst ends at ``read_pointer[1]`` through
  an OR2 and an INV. The port buffer and the output registers sit within
  5 um of the same place in both (208.0 against 212.0 um in x), so this is
  the netlist's cone, not the outline; the 256x64 derivative, the same
  function, lost 18.2 ps on this group as well.
* Crossbar taps lost 16.0 ps. Both worst paths run from a lane's select
  register through a buffer tree to a tap register. The compact's ends in
  AND3, AND2, AO32, AO221 and an OR5 (73.7 ps into 4.5 fF); the base's in
  AO32, AO32 and an OR4 (26.3 ps). The mux decomposition differs between
  the two netlists.
* Macro read data lost 15.3 ps. Both worst paths run from ``tile[0]``, at
  the west end, to a tap register of another lane through four cells of
  the same kinds; the last OR5 drives 10.4 fF against 7.3 fF (92.9 against
  81.8 ps), a longer wire into the denser band.

No group came near zero, so the first routed run went ahead with the spare
base's settings unchanged.

Global route and congestion
---------------------------

The placement was first routed globally from LEF views alone
(``make compact-route-placed ROUTE_GLOBAL_ONLY=1``), as was the spare base
for comparison. The router counts the gcell edges whose demand is over the
layer's capacity less the 25% reserve:

=============================== ============== ==============
global route                    spare base     compact
=============================== ============== ==============
placed, LEF views only          6 edges        21 edges
route stage, first pass         22 edges       25 edges
route stage, after the repair   21 edges       30 edges
tightest area, placed           101%           107%
tightest area, after the repair 102%           106%
share of the die above 100%     0.0%           0.1%
gcells above 90% (picture)      3,916 of       4,209 of
                                116,622        104,544
routed wire length (sign-off)   424,375 um     440,523 um
=============================== ============== ==============

The router's report places the compact's edges over the reserve at the
channel-facing pin edges and over the lower halves of ``tile[1]``,
``tile[2]``, ``tile[5]`` and ``tile[6]``, where a gcell edge has one to
eight tracks left and the demand is one more, and in the foot of channel 2
between x = 81 and 89 um, where six edges of 19 or 27 tracks carry one
more. The base's picture shows the same places. Neither the south
band nor the channels congest as a whole: the mean use of the busiest
layer, M6, is 0.27 of the reserved capacity against the base's 0.22, and
4.0% of the gcells are above 90% against 3.4%, with the hottest spots at
the foot of channel 2 and in the band below it, as in the base. The picture
(demand from the router's guides against the tracks less the reserve,
worst layer per gcell, macro outlines in white, the router's overflowed
edges in magenta) is from the route stage after the repair:

.. image:: compact_congestion.png
   :width: 480
   :alt: global route demand of the compact, hottest at the foot of channel 2 and on the macro pin edges

The flow was run in one make call from synthesis to the merged GDS, so
detailed routing started on this global route with 25 edges over the
reserve, as every release before it did (the spare base with 22), not
with none. Detailed routing closed with no violation and no antenna
violation in 4 s, and the ECO's reroute closed likewise.

First routed layout
-------------------

The clock tree stage delayed the write data of the banks with 114 buffers
ahead of their clock gates, as the base's late write-data clocking does,
the hold repairs after the tree and in routing added the hold buffers, and
the ECO stage added or changed 169 cells and rerouted 326 nets, ending at
+10.99 ps of hold and +48.30 ps of setup on its own extraction.
``signoff run signoff/viu_compact.toml`` on it passed every check but the
record, since the runs table had no row for the new level; the same layout
was signed off again with ``--record``, which ended in ``SIGNOFF PASS
viu_compact: 28 passed`` and wrote the row of ``runs/signoff.csv``. The
figures::

    setup_slack_ns=0.05308 hold_slack_ns=0.010538 power_mw=91.4921
    die_area_um2=33804 core_area_um2=32998 cell_area_um2=10250.5
    synth_cells=57626 wire_length_um=440523

The worst setup path is ``ingress.frac_sum[0]`` to ``frac_sum[23]``
(+53.1 ps), and the worst hold path ``lanes[0].occlusion.ramp_out[6]`` to
``weight_right_g2[9]`` (+10.5 ps at FF).

The project's own checks on the layout all passed (``make
compact-signoff``): the floorplan check with the slot's rule and the spare
checks (50 clusters, 1,250 spare cells, 1.90% of 65,894 placed cells,
every logic cell within 14.95 um of a cluster), its self-test and the
spare self-test on the compact, the scan shift simulation through all 16
chains, the four-state reset simulation, the clock report, the Gray spread
(20.6 ps at most at SS), the SLVT share (0%), the hold buffer count (2,967,
limit 3,400) and placed cells (65,894, limit 66,500), the macro timing
table, the equivalence of the final netlist with the doubly patched RTL,
and the figure comparison with the metal ECO with its self-test.

The ``out_tready`` path
~~~~~~~~~~~~~~~~~~~~~~~

In the spare base the limiting setup path is ``out_tready`` to
``out_tlast`` with four hold buffers from the repair after the clock tree.
In the compact it does not limit: the worst setup path is the ingress
path above. ``make compact-path-report PATH_FROM=out_tready
PATH_TO='output_stage.out_tlast$$_DFFE_PP_/D'`` at SS and FF on the final
layout gives +105.9 ps of setup and +24.5 ps of hold (the report's own
extraction), with one hold buffer (31.5 ps at SS), ``hold8512``, which
first appears in the route stage's DEF and not in the clock tree stage's.
The repair after the tree put no buffer on this path, so there was no
cause there to correct.

Power and drop against the projection
-------------------------------------

Power and drop are taken at SS on the workload's activity. Every macro
figure rests on the typical-only, uncharacterized macro model and is an
estimate.

=============================== ================ ================ ================
figure                          projection       compact          spare base
=============================== ================ ================ ================
total power                     about 91 mW      91.49 mW         91.27 mW
worst static drop, VDD          1.5 to 1.7%      1.04%, 6.57 mV   1.39%, 8.74 mV
worst static drop, VSS          1.5 to 1.7%      1.41%, 8.89 mV   1.29%, 8.13 mV
=============================== ================ ================ ================

The power is 0.22 mW above the base's; the metal ECO, the same function
on the base's layout, draws 0.06 mW more than the base, and the rest was
not split further. Both rails stay under the projection: VDD by about
0.5% and VSS by 0.1 to 0.3%. The projection scaled the base's worst drop
with the current per strap in a core 10.7% smaller. The worst VSS point
lies at the top of channel 2 at (91.2, 128.0) um, the worst VDD point in
the band just below the macros at (181.5, 44.0) um. Why VDD fell below the
base's while VSS rose was not traced. The drop is 1.41% at worst against
3%.

Against the spare base and the metal ECO
----------------------------------------

=========================== ============== ============== ============== ===============
figure                      spare base     metal ECO      compact        run
=========================== ============== ============== ============== ===============
function                    release 1.2    release 1.4    release 1.4
die                         37,807 um2     37,807 um2     33,804 um2     sign-off goals
starting utilization        53.7% (54%)    53.7% (54%)    60.2% (61%)    make
                                                                         compact-check-
                                                                         floorplan
setup at SS                 +20.2 ps       +21.0 ps       +53.1 ps       sign-off slack
hold at FF                  +7.9 ps        +7.9 ps        +10.5 ps       sign-off slack
synthesized cells           57,598         57,626         57,626         sign-off size
placed cells                66,226         66,226         65,894         make measure
hold buffers                3,899          3,899          2,967          make measure
spare cells                 1,064, 1.61%   1,064, 138     1,250, 1.90%   check-floorplan
                                           used
power                       91.27 mW       91.33 mW       91.49 mW       sign-off power
static drop, VDD and VSS    1.39%, 1.29%   1.39%, 1.29%   1.04%, 1.41%   sign-off ir
wire length                 424,375 um     430,553 um     440,523 um     sign-off
=========================== ============== ============== ============== ===============

The compact holds 932 fewer hold buffers than the base. By the groups of
the hold buffer report the base has 2,347 behind input ports and 724 on
scan links, the compact 1,872 and 705; the rest of the difference lies in
the smaller groups and was not traced further. Its setup slack is 33 ps
above the base's: the base's limiting ``out_tready`` path carries four hold
buffers from the repair after the clock tree, the compact's one from the
route stage (+105.9 ps), and the compact's worst path is an ingress path.

Bench figures against the metal ECO
-----------------------------------

``make compact-figures`` runs 21 cases on the compact's sources and on the
metal ECO's RTL, both with the locked testbench and the two released bench
patches at 1.0 GHz, and compares every figure that they print. All 27
figures are equal, and ``make compact-figures-selftest`` shows the
comparison failing on a latency changed by one.

=================================== ============== ==============
case: figures                       metal ECO      compact
=================================== ============== ==============
workload: rate, latency             0.9567, 14     0.9567, 14
workload: start and end, ns         379.5, 4659.5  379.5, 4659.5
latency, conflict, edges, strips    14 each        14 each
view select 1, 2, 3: workload       0.9567, 14     0.9567, 14
view select 1, 2, 3: latency        14             14
narrow, W = 64: rate, latency       0.9161, 14     0.9161, 14
narrow, W = 48: rate, latency       0.7541, 13     0.7541, 13
=================================== ============== ==============

The other eight cases (``weights``, ``random``, the three reset runs,
``scale``, ``view_select`` and ``apply_drained``) print no figure and passed
on both sides. The sign-off's own bench on the compact gave a rate of
0.9567 and a worst latency of 14 cycles, and counts the workload from
376.5 to 4656.5 ns, as it does for the other configurations; the make
targets' runs count it from 379.5 to 4659.5 ns on both sides.

What was not checked
--------------------

* Detailed routing started on a global route with 25 edges over the
  router's reserve, not with none; no run stopped after global routing to
  read the map first.
* The picture's demand comes from the router's guides against the tracks
  less the reserve, without the straps and macro obstructions taken off,
  so it approximates the router's own map.
* Why the compact's hold repair added 932 fewer buffers than the base's
  was not traced beyond the group counts.
* Why the drop fell on VDD and rose on VSS against the base was not
  traced.
* The compact's routed wire is 3.8% longer than the base's (440,523
  against 424,375 um) in a die 10.6% smaller; the cause was not traced.
* The drop and the power rest on the typical-only macro model.
* The compact's spare clusters have not been used by an ECO.
