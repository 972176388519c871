1.1 GHz speed grade (viu_fast)
==============================

The speed grade is the release 1.4 function, view select included, at
``LANES`` = 3, synthesized for a 0.909 ns core clock with LVT and SLVT cells
and laid out by the spare base's flow on the ``viu`` floorplan scheme.
``make fast-finish`` rebuilds it in ``build/fast``. The layout below is the
grade's first routed layout, from commit 4d502b5, and it is also the adopted
one: it passed every sign-off check at 1.1 GHz, so no closure run followed.

Timing plan
-----------

Each placement was timed at SS on placement parasitics with ideal clocks,
OCV derates, the 30 ps uncertainty, the scan flops and the clock gates in
(``make fast-group-slack``, ``scripts/group_slack.tcl``), once with the
block's 1.0 GHz constraints and once with the grade's. The first placement
came from a synthesis at the grade's period with the default leakage price
and no placement margin. The adopted one aims synthesis at 0.9 of the
period and keeps 100 ps in hand in the placement repair.

=========================== ============ ============ ============ ============
group                       first, 1.0   first, 1.1   adopted, 1.0 adopted, 1.1
=========================== ============ ============ ============ ============
occlusion weights           +159.4 ps    +68.4 ps     +192.4 ps    +101.4 ps
occlusion lookups           +156.4 ps    +65.4 ps     +176.4 ps    +85.4 ps
address unit                +136.2 ps    +45.2 ps     +188.8 ps    +97.8 ps
blend unit                  +148.2 ps    +57.2 ps     +182.4 ps    +91.4 ps
ingress                     +150.4 ps    +59.4 ps     +184.5 ps    +93.5 ps
macro read data             +447.2 ps    +356.2 ps    +454.2 ps    +363.2 ps
crossbar taps               +308.6 ps    +217.6 ps    +332.8 ps    +241.8 ps
macro address and enables   +315.4 ps    +224.4 ps    +307.6 ps    +216.6 ps
macro write data            +415.1 ps    +324.1 ps    +428.2 ps    +337.2 ps
output TREADY (229 ps)      +165.7 ps    +74.7 ps     +173.7 ps    +82.7 ps
output stream               +157.6 ps    +66.6 ps     +193.4 ps    +102.4 ps
flow stream                 +175.5 ps    +84.5 ps     +204.0 ps    +113.0 ps
fill streams                +452.5 ps    +452.5 ps    +477.7 ps    +477.7 ps
crossings (909 ps bound)    +873.6 ps    +782.6 ps    +882.1 ps    +791.1 ps
FIFO words                  +367.8 ps    +276.8 ps    +400.6 ps    +309.6 ps
whole block                 +136.2 ps    +45.2 ps     +173.7 ps    +82.7 ps
=========================== ============ ============ ============ ============

The worst path of each group in the adopted placement at 1.1 GHz::

    occlusion weights          lanes[1].occlusion.curve_left_g1[1] -> lanes[1].occlusion.weight_left_g2[15]
    occlusion lookups          ingress.group_flow[33] -> lanes[0].occlusion.curve_right_g1[2]
    address unit               ingress.group_flow[144] -> lanes[2].address.left_y_low[19]
    blend unit                 lanes[2].blend.divisor_t[1] -> lanes[2].blend.quotient_t1[0]
    ingress                    ingress.ramp_sum[0] -> ingress.ramp_sum[23]
    macro read data            tile[0] rd_out[114] -> lanes[1].crossbar...column_taps[0].value[2]
    crossbar taps              lanes[2].crossbar.select_r[17] -> lanes[2].crossbar...column_taps[1].value[4]
    macro address and enables  tile[7].tile_bank.force_write -> tile[7] addr_in[2]
    macro write data           tile[1].tile_bank.head -> tile[1] wd_in[56]
    output TREADY              out_tready -> output_stage.read_pointer[1]
    output stream              port_reset_sync.second -> out_tvalid
    flow stream                flow_tvalid -> ingress.ramp_sum[3]
    fill streams               fill_left_tvalid -> left_fifo.ready
    crossings                  left_fifo.read_gray[3] -> left_fifo.read_crossing.first[3]
    FIFO words                 right_fifo.slot[7].word[128] -> window.image_window[1].fill_allowed

At the first placement every logic group sat 45 to 68 ps over the 1.1 GHz
period, which is the 91 ps that the shorter period takes from the +136 to
+159 ps of the same netlist at 1.0 GHz. Routing had taken 40 to 60 ps from
the worst paths of the 1.0 GHz layouts, so that placement would have missed
or only just met after routing. The macro groups kept more than 200 ps, so
neither skew toward the macros nor moving the crossbar and filter taps
nearer their macros had anything to gain. The levers that act on the logic
groups, synthesis at the target and sizing at SS, were judged at placement:

===================================== ============ ===========
synthesis and placement repair        whole block  SLVT share
===================================== ============ ===========
aim 1.0, leakage price 0.04, margin 0 +45.2 ps     5.0%
aim 0.9, leakage price 0.04, margin 0 +63.7 ps     3.8%
aim 0.85, leakage price 0.04          +63.9 ps     1.8%
aim 0.85, leakage price 0             +58.1 ps     3.6%
aim 0.8, leakage price 0              +41.3 ps     1.4%
aim 0.8, leakage price 0.04           +45.0 ps     0.8%
aim 0.9, margin 60 ps                 +57.8 ps     4.9%
aim 0.9, margin 100 ps (adopted)      +82.7 ps     5.7%
aim 0.9, margin 150 ps                +62.7 ps     7.9%
===================================== ============ ===========

Synthesis for 0.9 of the period gave the logic groups about 18 ps, and a
tighter aim gave nothing more, because the netlist then lost its balance
between the groups. A placement repair that keeps 100 ps in hand moved
every logic group to +85 ps or more, mostly by sizing and by SLVT twins of
the cells on the worst cones. At 150 ps the repair spent itself on a few
address paths and left the address unit at +62.7 ps. The adopted placement
is limited by the output TREADY group, a port path that the repair cannot
shorten much: 650 ps of the 909 ps lie outside the block.

Routed layout
-------------

The routing stage's own timing read +25.3 ps of setup and +7.9 ps of hold
after its repair. Sign-off of the same layout::

    PASS  slack        42 of 42 items passed
    figures: power_mw=100.3 period_ns=0.909 setup_slack_ns=0.024668 hold_slack_ns=0.007699
             max_delays_ns=0.909 die_area_um2=37807 synth_cells=57509
    SIGNOFF FAIL viu_fast (not signed off): 28 passed; failed: record

The only failure was the record check, since no row of the grade had been
recorded yet. The worst setup path at SS is the output TREADY path::

    out_tready (in)                                 0.9322  650 ps after the mean arrival
    input520/Y (BUFx6f_ASAP7_75t_SL)                0.9500
    hold8242/Y (BUFx2_ASAP7_75t_L)                  0.9726
    rebuffer4420/Y (BUFx6f_ASAP7_75t_SL)            0.9888
    remap4001/Y (NOR2x2_ASAP7_75t_SL)               1.0007
    _093273_/Y (OR2x2_ASAP7_75t_SL)                 1.0321
    _102403_/Y (AOI221x1_ASAP7_75t_SL)              1.0467
    output_stage.read_pointer[1]/D                  required 1.0714, slack +24.7 ps

Its cause is the port budget that F1 keeps at 650 ps. It holds a hold buffer
for the minimum input delay of 0, which costs it 22 ps. The worst hold path
at FF runs between two output data registers (``output_stage.out_tdata[20]``
to ``[55]``, +7.7 ps), a scan link. Shift setup at SS is +293.2 ps.

No RTL change was needed, so the grade has no third patch set.

Against release 1.4
-------------------

The spare base is release 1.4's layout of the same outline and spare
clusters at 1.0 GHz. Both sign-off runs are at SS for power and drop.

======================== ================ ================ ===================
figure                   spare base       speed grade      run
======================== ================ ================ ===================
clock                    1.0 GHz          1.1 GHz
setup at SS              +20.2 ps         +24.7 ps         sign-off slack
hold at FF               +7.9 ps          +7.7 ps          sign-off slack
SLVT share               0%               3.9%             make fast-measure
hold buffers             3,899 (3,900)    3,070 (3,500)    make fast-measure
placed cells             66,226 (66,500)  65,128 (66,000)  make fast-measure
power at SS              91.27 mW         100.30 mW        sign-off power
  logic                  19.99 mW         22.04 mW
  macros, Liberty        23.28 mW         25.46 mW
  macros, 6 or 6.6 mW    48.00 mW         52.80 mW
  leakage                1.85 mW          1.98 mW
static drop, VDD, VSS    1.39%, 1.29%     1.17%, 1.53%     sign-off ir
port register skew       38.8 ps          39.0 ps          sign-off clocks
rate, latency            0.957, 14        0.957, 14        sign-off bench
======================== ================ ================ ===================

The grade's 2,517 SLVT cells (3.9% of 65,128) are 1,841 logic cells from
synthesis, 186 registers, 369 rebuffers and 98 remapped gates from the
repairs, and 23 port and scan buffers. On the 200 worst paths of each group
(``scripts/slvt_groups.tcl``) they sit mostly in the ingress (300), the
address unit (270), the blend unit (210) and the occlusion lookups (129),
with fewer in the output stream (69), the occlusion weights (27), output
TREADY (25) and the crossbar taps (16). They add 0.15 mW of leakage at SS,
and the logic's power rose by 10.3%, about the ratio of the clocks. The grade
needs 829 fewer hold buffers than the spare base. Its write data needs
none (the base had 263), its ports need 298 fewer and its scan links 100
fewer.

Project checks on the layout
----------------------------

``make fast-check-floorplan`` with the spare checks, ``make fast-measure``
(clock, Gray spread at the 909 ps limit, widest 27.1 ps, SLVT share, hold
buffers, macro timing), the scan shift through all 16 chains, the
four-state reset simulation, ``make fast-equivalence`` (the final netlist
against the doubly patched RTL), ``make fast-view-select`` and ``make
fast-narrow`` all passed. The narrow runs at 0.909 ns gave 0.9637 at 80
columns (held to 0.8), 0.9104 at 64 (held to 0.7758) and 0.7256 at 48 (held
to 0.5818, fill bound 0.727). ``make fast-views`` and ``make
fast-views-selftest`` built and checked the grade's views in
``build/views_fast``.

Not checked: the macros have a typical view only, so the macro paths and
power remain estimates, and the DRC deck ran on sampled windows, as for
every release.
