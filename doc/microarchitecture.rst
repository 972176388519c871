cortege-viu microarchitecture
=============================

This document describes the units of ``viu``, their pipeline stages and the
ports between them. The arithmetic that they implement is defined in the
specification.

Pipeline
--------

Stages are named by the register that ends them. A group of ``LANES``
adjacent pixels of one row moves through the pipeline together, with one
valid bit per lane and a small sideband (lane mask, position of lane 0 in its
output beat, row end, strip start, abort marker, running row).

======= ====================== =============================================================
stage   unit                   work
======= ====================== =============================================================
I       flow ingress           skid entries; a beat that meets an empty skid bypasses it
G       flow ingress           group register: each lane's flow, column, f and r; strip row
G+1     address, occlusion     fraction products (first half), flow magnitudes and curve lookup
G+2     address, occlusion     fraction products (second half), WL and WR
G+3     address, blend         position add, split, clamp, slots and words; S, first quotient bits
A       arbiter, crossbar,     each lane's request and word address for each bank, address
        blend                  matches between lanes (the conflict check)
R       arbiter, tile banks,   arbitration; bank address, enable and write enable driven to the
        crossbar, blend        macros, which capture them; grant masks and tap selects
T       crossbar, blend        tap registers loaded from the read data
T+1     bilinear, blend        horizontal interpolation
T+2     bilinear, blend        vertical interpolation and rounding; quotient t complete
T+3     blend                  weighted mix and rounding
O       output                 regrouping into 4-pixel beats, written into the output FIFO
out     output                 ``out_tvalid``, ``out_tdata``, ``out_tuser`` and ``out_tlast``
======= ====================== =============================================================

The residency check is made before a beat is accepted, in the cycle that
computes ``flow_tready``. The credit check is made when G issues its group
into G+1. The conflict check is made at A, and the arbitration that acts on
it fills the cycle that ends at R.

Stages G+1 to A load only when ``advance`` is high, that is, when every bank
finishes its last read for the group in A in this cycle, or A is empty. Each
bank keeps in a register whether its next read is its last one, so
``advance`` is an AND of eight terms and reaches the load enables early in
the cycle. G loads when it is empty or issues. R loads on ``advance``. T and
every later stage shift every cycle, with a valid bit that is ``advance``
delayed by one cycle. A tap register loads in the cycle after its bank was
read for it, from a clock gate enabled by the registered grant.

With ``LANES`` = 4 a group is one flow beat, and a beat that arrives when
the skid is empty is written straight into G. With ``LANES`` = 3 a beat's
four pixels fall into two consecutive groups. The first of them is formed
from the arriving beat at the edge of its transfer, or a cycle later when
the skid still holds pixels. ``flow_tready`` is raised only when fewer than
``LANES`` pixels will wait in the skid, so a beat arrives about when its
pixels are needed. A group takes fewer lanes at a row end and when no further
beat is in the skid.

Latency
~~~~~~~

The latency of a conflict-free pixel with ``out_tready`` high is counted in
rising edges of ``clk`` from the transfer of its flow beat (edge 0).

============================== =============== =================
register loaded                ``LANES`` = 4   ``LANES`` = 3
============================== =============== =================
G, group with the first pixel  0               0 or 1
G, group with the last pixel   0               1 or 2
G+1, G+2, G+3, A               1 to 4          up to 3 to 6
R, T                           5, 6            up to 7, 8
T+1, T+2, T+3                  7 to 9          up to 9 to 11
O (FIFO write)                 10              up to 12
out register                   11              up to 13
output beat transferred        12              13 or 14
============================== =============== =================

With ``LANES`` = 3 the group with the beat's first pixel is loaded at edge 0,
or at edge 1 when the skid still holds pixels of the beat before, and the
group with its last pixel follows one edge later.

The output beat and the flow beat hold the same four pixel columns, so an
output beat is complete when the group holding the flow beat's last pixel
reaches O. A stall of the arbiter (a conflict or a forced write) delays its
group and every group behind it by the stalled cycles.

Output FIFO
~~~~~~~~~~~

The output FIFO has 16 entries. A group reserves one entry when it issues
from G if it holds the first pixel of an output beat, so each beat is
reserved exactly once, including a beat that an abort closes early. The
entry returns to the credit count in the cycle after the beat moves from the
FIFO to the output register. A credit taken by an issue at edge 0 (G+1
loaded) is thus free for an issue at edge 12 (beat written at 9, read at 10,
count updated at 11), so 12 entries keep one beat a cycle in flight with
``out_tready`` high.
``flow_tready`` also asks for more credits than the beats waiting in the
skid and G, which holds two more entries in steady state, and 16 leaves the
rest for the extra cycle of a beat's second group with ``LANES`` = 3.
``out_tready`` drives only the output registers (the data register through
a clock gate), the read pointer and the registered credit return.

A beat can leave only after every beat ahead of it, so a beat taken as a
stall of ``out_tready`` ends must find at most 15 beats ahead to leave
within 16 cycles. The credit count does not show that on its own. Its
register lags the FIFO read by a cycle, while the beat in the output
register leaves at the edge that takes the new beat, and G can take a
credit at the edge that raises ``flow_tready``. ``flow_tready`` therefore
counts the credit that returns at the next edge (``popped``) and keeps back
one credit while G holds a group that reserves one. In steady state both
terms are 1 and cancel, so the steady latency and the rates are those of
the credit count alone. The margin matters most where the lanes keep pace
with the output, on strips where a row takes as many groups as output
beats (1, 2, 3, 5, 6 and 9 columns at three lanes), since there the
backlog of a stall does not drain before the flow resumes.

Datapath units
--------------

These four units are instantiated once per lane. Their registers carry no
reset, because the valid bits travel beside them in the control units.

viu_address
~~~~~~~~~~~

Inputs at stage G, outputs registered at G+3. Every register loads on
``advance``.

================ ===== ====== ===========================================================
port             dir   width  meaning
================ ===== ====== ===========================================================
clk              in    1
advance          in    1      load enable of all three stages
flow             in    64     one pixel's flow as in a flow beat
column           in    8      x + c0 (0 to 254)
row              in    16     strip row y
height_m1        in    16     H - 1
frac             in    8      f
base             in    6      strip base mod 64
left_cx          out   7      cx of the left footprint
left_cx1         out   7      cx1
left_slot0       out   6      ring slot of strip row cy, (base + cy) mod 64
left_slot1       out   6      ring slot of strip row cy1
left_fx          out   4
left_fy          out   4
right_*          out          the same six fields for the right image
================ ===== ====== ===========================================================

viu_occlusion
~~~~~~~~~~~~~

Inputs at stage G, outputs registered at G+2. Every register loads on
``advance``.

================ ===== ====== ===========================================================
port             dir   width  meaning
================ ===== ====== ===========================================================
clk              in    1
advance          in    1
flow             in    64
curve            in    128    occlusion curve
ramp             in    8      r
weight_left      out   17     WL
weight_right     out   16     WR
ramp_out         out   8      r, carried to stage G+2
================ ===== ====== ===========================================================

viu_blend
~~~~~~~~~

The quotient ``t`` is found by restoring division, two quotient bits a stage,
over stages G+3, A, R, T and T+1 (ten bits, 0 to 512 before the final
rounding). Stages G+3, A and R load on ``advance``. T and later stages shift
every cycle. The weighted mix is registered at T+3.

================ ===== ====== ===========================================================
port             dir   width  meaning
================ ===== ====== ===========================================================
clk              in    1
advance          in    1      load enable of stages G+3, A and R
weight_left      in    17     WL at G+2
weight_right     in    16     WR at G+2
ramp             in    8      r at G+2
left_y           in    8      the left sample's channels at T+2
left_cb          in    8
left_cr          in    8
right_y          in    8      the right sample's channels at T+2
right_cb         in    8
right_cr         in    8
out_y            out   8      mixed channels, registered at T+3
out_cb           out   8
out_cr           out   8
================ ===== ====== ===========================================================

viu_bilinear
~~~~~~~~~~~~

Two a lane, one an image. Inputs at stage T, outputs registered at T+2. The
registers shift every cycle.

================ ===== ====== ===========================================================
port             dir   width  meaning
================ ===== ====== ===========================================================
clk              in    1
luma             in    32     Y at (cy,cx), (cy,cx1), (cy1,cx), (cy1,cx1), in that order
                              from bit 0
cb               in    32     Cb at the same four taps
cr               in    32     Cr at the same four taps
fx               in    4
fy               in    4
out_y            out   8      registered at T+2
out_cb           out   8
out_cr           out   8
================ ===== ====== ===========================================================

Control units
-------------

========================= ============================================================
unit                      work
========================= ============================================================
``viu_flow_ingress``      registered ``flow_tready``, skid entries, configuration beat
                          held in the skid, regrouping into groups of ``LANES``, f and r
                          per lane from running column sums, group register G, credit
                          check at issue, abort marker
``viu_config``            strip registers, occlusion curve and strip base; a held
                          configuration is applied once the previous strip's last group
                          has left G+3
``viu_group_pipeline``    group sideband from G+1 to T+3, and the oldest row that a group
                          up to A still has to read
``viu_window``            running row counts, fill word placement, residency of each
                          image's ring, the fill bound, which rows a waiting beat needs
``viu_bank_arbiter``      per bank one read (merged across lanes) or one fill write a
                          cycle; ``advance``; grant masks for the tap registers
``viu_tile_bank``         one of eight: ``viu_sram`` around ``fakeram_256x128``, the
                          bank's two-word write buffer and its forced-write flag
``viu_crossbar``          one a lane: selects the lane's taps from the eight banks' read
                          data into the tap registers at T
``viu_output``            regrouping into 4-pixel beats, output FIFO and credit count,
                          output registers
``viu_fill_fifo``         one an image: asynchronous FIFO with Gray pointers, 8 words
``viu_clock_gate``        ICG with ``scan_en`` as test enable
``viu_sync``              two-flop synchronizer
``viu_reset_sync``        reset synchronizer, asynchronous assertion
``viu_sram``              wrapper of ``fakeram_256x128``
========================= ============================================================

The lanes never see ``out_tready``. A group is issued from stage G only when
the output FIFO has room for every group between G and the FIFO plus this
one, counted by the FIFO's registered credit count.
