Release 1.1
===========

Release 1.1 is the layout that ``make signoff`` rebuilt from a clean
checkout of commit d365fcf, with the lock beside the checkout, followed by
``make views views-selftest picture-final`` on the same database::

    make signoff && make views views-selftest picture-final

Nothing was reused from earlier builds. ``make signoff`` took 22 minutes
on the build machine (the layout at 6 threads, the sign-off run at 8), and
the views about one more. The final DEF has the same hash as that of the
recorded run in the record of the macro hold buffers.

Sign-off
--------

The sign-off command ended in ``SIGNOFF PASS`` with nothing pending, power
and drop taken at SS::

    PASS  slack        42 of 42 items passed, 342 s
    PASS  clocks       16 of 16 items passed, 890 s
    PASS  power        4 of 4 items passed, 865 s
    PASS  ir           2 of 2 items passed, 1004 s
    PASS  drc          3 of 3 items passed, 1006 s
    PASS  lvs          7 of 7 items passed, 388 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS viu: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Project checks
--------------

``make signoff`` ran these on the same layout, and each passed::

    check_floorplan: ok die 238.140 by 158.760 um, aspect 1.5000
    check_floorplan: ok starting utilization 53.7%
    check_floorplan: ok placed utilization 56.9%
    check_floorplan: ok 16 chains, each within one clock, hold every scan flop
    SLVT share 0.0%, limit 32.0%
    gray_spread: right_fifo.write_gray spread 49.8 ps, limit 1250.0 ps, ok
    hold_buffers: PASS 2381 hold buffers (limit 3000), 63406 placed cells (limit 64500)
    viu_scan_tb: PASS
    reset_x_tb: PASS
    signoff: every step passed

Against release 1.0
-------------------

Release 1.0 is the layout of commit 3f62fe9. ``make finish`` from a clean
checkout of that commit rebuilt it with the same final DEF hash as its
release run, so 1.0 still builds from its own commit. Its power and drop
were measured again at SS (``signoff run --only power,ir``),
and its hold buffer groups and macro figures by this release's scripts, so
both columns are measured the same way. Slack is in ps, worst over both
clocks.

==================================== ============== ============== ==========
figure                               1.0            1.1            change
==================================== ============== ============== ==========
hold buffers at macro inputs         4,460          0              -4,460
hold buffers behind input ports      2,071          1,797          -274
hold buffers on scan links           441            465            +24
hold buffers on data paths           54             119            +65
hold buffers, all                    7,026          2,381          -4,645
placed cells (no taps or fill)       68,045         63,406         -4,639
cell area without macros             10,370 um2     9,989 um2      -3.7%
power at SS, whole block             91.12 mW       90.98 mW       -0.14 mW
power at SS, macros                  71.27 mW       71.27 mW       0
power at SS, standard cells          19.85 mW       19.71 mW       -0.14 mW
power at SS, clock trees             2.42 mW        2.42 mW        0
power at SS, registers               7.60 mW        7.60 mW        0
power at SS, logic                   9.83 mW        9.68 mW        -0.15 mW
leakage at SS                        1.87 mW        1.82 mW        -0.05 mW
setup, func, SS / TT / FF            +59.0 / +157.0 +62.4 / +156.3 +3.4 /
                                     / +195.3       / +191.9       -0.8 / -3.3
setup, shift, SS / TT / FF           +340.3 /       +336.5 /       -3.8 /
                                     +538.2 /       +533.6 /       -4.6 /
                                     +645.4         +641.5         -3.9
hold, func and shift, FF / TT / SS   +9.6 / +16.8 / +10.0 / +17.0  +0.4 / +0.2
                                     +30.7          / +30.3        / -0.5
macros' worst read path, SS          +435.2         +500.6         +65.4
macros' worst address path, SS       +206.7         +197.0         -9.7
macros' worst write data path, SS    +234.5         +268.3         +33.8
macros' worst hold, wd_in, FF        +19.6          +20.3          +0.7
static drop VDD, SS                  8.01 mV        8.04 mV        +0.03 mV
static drop VSS, SS                  9.49 mV        9.57 mV        +0.08 mV
wire length                          429,339 um     428,108 um     -0.3%
vias                                 681,748        661,568        -3.0%
clock skew (sign-off)                21.9           41.8           +19.9
port register skew, SS (limit 50)    10.4           24.2           +13.8
mean clock arrival of clk, SS        227.4          239.5          +12.1
clock pin slew, TT (limit 60)        40.1           40.5           +0.4
==================================== ============== ============== ==========

The macro figures come from ``make measure`` (``macro_timing``), with the
macros' typical view, so they are estimates. The 1.0 hold at ``wd_in`` is
the slack left after its buffers.

Trades
------

Every target of release 1.1 is met: 2,381 hold buffers (at most 3,000),
63,406 placed cells (at most 64,500) and 19.71 mW of standard-cell power
(below 19.85 mW), with setup and hold met in both modes at the
specification's uncertainty. These figures are worse than 1.0's:

* Clock skew rose by 19.9 ps and the skew at the port registers by 13.8 ps,
  and the mean arrival of ``clk`` by 12.1 ps at SS. The wire to each
  macro's new clock buffer loads the tree net that it taps, so the
  registers below it are clocked later, the write-buffer words of banks 0
  and 1 most (see the record of the macro hold buffers). The port budgets
  count from the mean arrival, so the later mean costs no budget.
* Setup in mode shift lost 3.8 ps at SS, out of 336 ps, and setup at FF
  and TT in mode func lost up to 3.3 ps. Hold at SS lost 0.5 ps.
* The macros' worst address path lost 9.7 ps at SS, as the macros are
  clocked earlier, and keeps 197 ps.
* Static drop rose by 0.08 mV on VSS, and clock pin slew by 0.4 ps.
* The data-path hold buffers rose by 65 and the scan-link ones by 24,
  because the register tree is spread wider.

The standard-cell power fell by only 0.7%: the buffers at ``wd_in``
switched only on bank writes, and most of the power is in the registers,
the logic and the tree, which did not change.

Views
-----

``make views`` wrote and checked every view, and ``make views-selftest``
saw each check fail on its broken copy::

    views: build/views/viu.v has 629 port bits, 8 macros and no physical-only cell
    views: build/views/viu.lef has all 629 ports, 12 VDD and 12 VSS straps on M9, and M1 to M7 obstructed
    views: build/views/viu_SS.lib has all 629 ports at 0.63 V, with clocked arcs on all 86 outputs
    views: build/views/viu_func.sdc stands alone and creates both clocks
    views: func hand-off constraints time 1248 port slacks within 0.005 ps of the project constraints without the reconvergence credit
    views: build/views/viu.gds has the top cell viu
    views-selftest: every check failed on its broken copy

The hand-off constraints give worse output slack than the project's own
(hold at FF +15.8 against +26.2 ps, setup at SS +107.9 against +115.5 ps),
because a delay from the clock port earns no reconvergence credit. The
integration notes explain this.

What was not checked
--------------------

The DRC deck runs on 77 of the die's 384 windows a draw. Besides the
release run's own draw, ``signoff run --only drc --seed N`` passed on this
layout for seeds 2, 3 and 4, but the whole die has never been checked in
one run. The layout has not been
used in a chip-level run. The macros' Liberty is a typical view, so the
macro paths, power and drop are estimates.
