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
groups every chain by the loads at its end::

    group                  chains  buffers
    flop D                    228      399
    flop SI                   436      478
    logic to flop             507     1685
    logic to macro addr_in       38      119
    macro addr_in               9        9
    macro ce_in                 1        1
    macro wd_in              1023     4324
    macro we_in                 2        3
    (others)                    4        8
    all                      2248     7026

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
