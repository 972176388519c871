Hold buffers at the macros' write data
======================================

Diagnosis on release 1.0
------------------------

This part was written from the release 1.0 layout (commit 3f62fe9, rebuilt
bit for bit by ``make finish``) before any change. The figures come from two
new measurement scripts, ``scripts/hold_buffers.tcl`` and
``scripts/macro_timing.tcl``, each run on the final database with extracted
parasitics and one corner a session, and from the sign-off timer's own
parasitics for the path below.

Of the 7,026 hold buffers in the final layout, 4,324 sat on 1,023 chains that
end at a ``wd_in`` pin, about four ``BUFx2`` a bit. The hold buffer script
groups every chain by its driver and the loads at its end::

    group                              chains  buffers
    flop to flop SI                       421      441
    flop to logic to macro wd_in            2        4
    flop to mixed                           2        4
    logic to flop D                        44       50
    logic to logic to macro addr_in        38      119
    logic to macro addr_in                  9        9
    logic to macro ce_in                    1        1
    logic to macro wd_in                 1023     4324
    logic to macro we_in                    2        3
    port to flop D                        184      349
    port to flop SI                        15       37
    port to logic to flop                 507     1685
    all                                  2248     7026

A write-data bit runs from one of the two words of the bank's write buffer
(``slot[0]`` or ``slot[1]``, each behind its own clock gate) through one
``OAI22`` of the head select to the macro. The worst ``wd_in`` path of bank
5 at FF, before its buffers::

      85.6 ^ tile[5].tile_bank.slot[1].gate.gate/GCLK (ICGx1)
     117.2 ^ tile[5].tile_bank.slot[1].word[83]/CLK (SDFHx1)   early, x0.95
     148.3 v .../QN (SDFHx1)                                   31.1 ps
     156.3 ^ _079505_/Y (OAI22x1)                              8.0 ps
     ...   seven hold buffers, 72 ps
     138.4 ^ tile[5].tile_bank.sram.macro/clk                  late, x1.05
       8.0   clock uncertainty
      -3.7   clock reconvergence pessimism
      50.0   library hold time

The macro's Liberty (a typical view, used at every corner) asks 50 ps of
setup and 50 ps of hold on every input at any slew, and gives 218 ps from
``clk`` to ``rd_out``. The constraints derate the macro's delays by 10% and
every other delay by 5%, early and late, and the checks themselves are not
derated. The tree builder had put each macro's clock pin on a leaf five
buffers deep, while the write-data registers hang three levels down behind
their clock gate. Both arrive near 130 ps at FF, so the hold check compares
the macro's late arrival with the words' early one, and only the 4 ps of
shared trunk come back. Against 50 ps of hold and 8 ps of uncertainty the
register and the multiplexer give 39 ps, which leaves a need of about 35 ps
on every bit.

Per macro (``macro_timing``, arrivals in ps with the derates, slack in ps):

============ ====== ====== ======== ========= ======= ======= ======= ======
macro        clock  words  distance wd_in     addr_in wd_in   addr_in read
             FF     FF     (um)     hold FF   hold FF setup   setup   setup
                                                      SS      SS      SS
============ ====== ====== ======== ========= ======= ======= ======= ======
tile[0]      132.8  143.9  10.0     19.6      25.7    363.8   212.3   452.7
tile[1]      133.8  144.5  8.4      20.7      22.9    385.9   321.6   460.5
tile[2]      131.6  143.1  7.5      23.0      23.0    412.1   293.8   467.6
tile[3]      132.1  142.5  10.3     24.7      27.5    382.4   309.1   468.2
tile[4]      134.3  137.8  6.4      25.5      32.9    234.5   240.1   435.2
tile[5]      135.5  138.4  7.0      29.2      31.4    268.1   259.1   449.8
tile[6]      132.4  140.2  6.4      19.6      16.9    343.5   259.5   454.9
tile[7]      132.9  140.1  13.4     20.7      19.7    326.2   206.7   455.9
============ ====== ====== ======== ========= ======= ======= ======= ======

The words' column is the mean late arrival of the bank's 272 write-buffer
registers, and distance the mean from each register to the pin of its bit.
The hold slacks are those left after the buffers. The worst setup path of
the block (+59.0 ps at sign-off) lies in the blend unit, far from every
macro path: the read paths keep 435 ps or more at SS, the address paths 207
ps and the write data 234 ps.

What this rules in and out:

* The registers already sit within 6 to 13 um of their pins on average, so
  placing them closer gives nothing for hold and would only shorten wires
  that delay the data.
* The kit's delay cells stay barred, because nothing else is needed for the
  write data.
* The macro's clock can arrive earlier. Each macro has over 200 ps of setup
  slack at SS on its address and write inputs, and its read paths, which
  start at its clock, gain what the inputs lose. Clocking the registers
  later instead would move the hold need onto the window control's row and
  address paths into the same registers.

Fix
---

The clock tree stage (``flow/cts.tcl``) now moves each macro's clock pin
once the tree is built. It measures the worst hold slack at FF on the
macro's inputs on the tree, and where that is under 15 ps it hangs the pin
on a ``BUFx6f`` of its own, placed in the pin channel beside the pin, and
feeds that buffer from the nearest net up the same tree that brings the
slack to 15 ps. A net that would leave less than 50 ps of setup slack at SS
on the macro's inputs is given up for the one below it. The stage log
shows each step, for example::

    cts: tile\[4\].tile_bank.sram.macro clock at 171.0 ps at FF, hold slack -42.6 ps
    cts: ... fed from clknet_4_3__f_clk: clock at 172.7 ps at FF, hold slack -44.3 ps, setup slack 321.5 ps at SS
    cts: ... fed from clknet_3_2__f_clk: clock at 153.8 ps at FF, hold slack -25.3 ps, setup slack 296.4 ps at SS
    cts: ... fed from clknet_2_1__f_clk: clock at 141.9 ps at FF, hold slack -13.5 ps, setup slack 267.9 ps at SS
    cts: ... fed from clknet_0_clk: clock at 88.9 ps at FF, hold slack 45.1 ps, setup slack 191.6 ps at SS

Four macros hang on the root net and four on nets one level below it. No
hold uncertainty, derate or Liberty arc changed, and no exception was added.

Result
------

The flow was run from synthesis to the merged GDS at commit 7ad62f1 (8
threads), and the same layout was signed off whole. The hold buffer script
on the final layout::

    group                              chains  buffers
    flop to flop SI                       424      465
    flop to logic to flop                   8       13
    logic to flop D                        77      105
    logic to logic to flop                  1        1
    port to flop D                        174      308
    port to flop SI                        15       33
    port to logic to flop                 498     1456
    all                                  1197     2381

No chain ends at a macro pin any more. ``macro_timing`` on the final
layout:

============ ====== ====== ========= ======= ======= ======= ======
macro        clock  words  wd_in     addr_in wd_in   addr_in read
             FF     FF     hold FF   hold FF setup   setup   setup
                                             SS      SS      SS
============ ====== ====== ========= ======= ======= ======= ======
tile[0]      119.7  170.7  21.9      60.0    403.0   223.0   500.6
tile[1]      119.3  171.0  20.7      43.3    424.8   262.3   513.6
tile[2]      81.1   160.9  41.1      57.6    408.8   248.1   575.5
tile[3]      80.5   156.3  41.7      56.5    376.5   274.8   577.8
tile[4]      78.8   151.6  39.7      51.3    268.3   250.5   558.6
tile[5]      79.3   151.9  39.5      53.4    309.1   249.0   564.8
tile[6]      101.4  150.5  20.3      37.7    325.0   280.9   518.0
tile[7]      101.7  150.6  20.7      45.7    334.7   197.0   517.4
============ ====== ====== ========= ======= ======= ======= ======

The macros now run 49 to 80 ps ahead of their write-data registers at FF.
The read paths gained 50 to 110 ps at SS, the address paths lost up to 46
ps and keep 197 ps at least.

The trade is on the register tree. The wire from each macro's buffer loads
the net that it taps, and every register below that net is clocked later.
At SS the registers' insertion delay went from 217.6 to 243.9 ps to 227.1
to 272.7 ps, their mean from 231.9 to 243.9 ps and their spread from 26.3
to 45.5 ps. The latest registers are the write buffers of banks 0 and 1,
below the net that feeds those two macros. The sign-off command reads the
clock skew as 41.8 ps (1.0: 21.9 ps) and the skew at the port registers as
24.2 ps (1.0: 10.4 ps, limit 50 ps), the worst a write-buffer word at the
end of scan chain 11.

Other ways that were tried
--------------------------

Each was run from synthesis to the final layout, or to the tree where the
tree already showed the outcome.

=================================== ======== ========= =========================================
variant                             hold     ECO setup outcome
                                    buffers  at SS
=================================== ======== ========= =========================================
nearest net, buffer by the macro    2,381    +46.6 ps  taken
every macro on the root net         3,214    +39.3 ps  the root's extra wire slowed every register
feeding buffer by the tree's load   3,084    +54.8 ps  two buffers in series put all eight on the
and a second by the macro                              root, 236 ``wd_in`` chains came back
macro root buffer on the port net   not run  not run   the tree stage put the macros only 25 ps
                                                       earlier, short of the need
nearest net, its driver upsized     2,420    +49.6 ps  the tapped nets' loads stayed late, since
                                                       their wire, not their driver, sets it
a copy of the tapped net's driver   2,873    +55.1 ps  register spread 37.8 ps at SS against 45.5,
beside it, fed like it                                 but 363 ``wd_in`` buffers came back
=================================== ======== ========= =========================================

Clocking the write-data registers later instead was measured on the 1.0
tree: two ``BUFx4f`` behind each of the 16 write-buffer clock gates gave 15
ps at FF, and cut the hold slack of the same registers' data inputs from
20.9 to 5.1 ps, so the roughly 45 ps that ``wd_in`` needs would have moved
hold buffers onto the row and address bits of the fill.

The rest of the hold buffers
----------------------------

The remaining 2,381 buffers fall in three groups, each with its cause.

=========================== ======== ======== ===============================
group                       1.0      1.1      chains of the script's table
=========================== ======== ======== ===============================
macro inputs                4,460    0        ``... to macro ...``
input ports                 2,071    1,797    ``port to ...``
scan links between leaves   441      465      ``flop to flop SI``
data paths between leaves   54       119      the rest
all                         7,026    2,381
=========================== ======== ======== ===============================

Input ports. The chains start at a data input of the flow or fill streams,
or at its port buffer, and end at the first register (the ingress skid and
group registers and the fill FIFO words), or at a chain head for the scan
inputs. The limits allow a minimum input delay of 0 at most, counted from
the mean clock arrival, and the timer launches it from the early arrival of
a register near the mean while the capturing register takes its late
arrival, with no common path to give back. With 8 ps of uncertainty and
the register's own hold time, a port buffer of 16 ps leaves about 20 ps to
cover at FF and more at SS. Two changes were tried:

* The kit's HB delay cells, freed for hold repair alone, gave 2,230 hold
  cells in place of 2,381. The router left no violation beside them, so the
  M2 end-of-line markers of the earlier trial did not come back, but a 6%
  saving did not justify a new cell family in every repair.
* An ``HB4xp67`` as the buffer of every data input (18 ps more than a
  ``BUFx2`` at FF) cut the hold buffers to 1,606, but the changed placement
  gave the tree a different shape, 249 ``wd_in`` chains came back and the
  ECO setup slack fell to +36.1 ps.

Neither was taken. Clocking the capture registers earlier would spend more
of the port skew, which the macro change has already raised to 24 ps.

Scan links between clock leaves. The chains are stitched by clock leaf
after the tree (see the record of the scan reorder), and these chains sit
at the links that still cross from one leaf to another, where the derate
on the two branches and the uncertainty exceed the flop's clock-to-output
delay. The later write-buffer leaves of banks 0 and 1 added a few.

Data paths between leaves. Short register-to-register paths whose capture
leaf is later than the launch leaf by more than the path delay allows,
mostly in the lanes' address and crossbar registers and the group
pipeline, and 12 buffers on the fill's row and word bits into the
write-buffer words. The count rose with the spread of the register tree.

What was not checked
--------------------

The macro's Liberty is a typical view used at every corner, so every macro
figure above is an estimate. The trade on the register tree was measured at
SS and FF only, and the earlier clocking of the macros was not simulated
at gate level beyond the sign-off command's own gate-level runs.
