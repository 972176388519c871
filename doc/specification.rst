cortege-viu specification
=========================

cortege-viu is the view interpolation unit of a stereo 360 camera processor.
Each panorama column is a virtual camera between two physical ones, and each
output pixel is a blend of the left and right images, each warped along its
own flow field by the column's interpolation fraction. The block is one flat
design (top module ``viu``) clocked at 1.0 GHz. It holds a 64-row window of
each image in eight ``fakeram_256x128`` macros and produces ``LANES`` output
pixels a cycle at peak, where ``LANES`` is 3 or 4.

Two copies sit on the chip, one per eye. An 8K by 4K panorama at 60 frames per
second is 2.01 Gpixel/s, so the block must sustain at least 2.01 pixels per
core cycle. With ``LANES`` = 3 this is 0.67 pixels per lane per cycle, and the
design target is 0.8 on realistic flow.

Port tables and the outcome of every collision at the ports are in the
interface description. This document defines what the
block computes.

Streams
-------

You feed the block three AXI4-Stream inputs and take one output stream.

=========== ======= ========== ==================================================
stream      width   clock      content
=========== ======= ========== ==================================================
flow        256     clk        configuration beats and flow beats, four pixels a beat
fill left   128     fill_clk   the left image's window rows, eight pixels a word
fill right  128     fill_clk   the right image's window rows, eight pixels a word
out         64      clk        four output pixels a beat
=========== ======= ========== ==================================================

A transfer takes place on a rising clock edge at which both TVALID and TREADY
are high. The block's TREADY and TVALID outputs never depend combinationally
on an input.

Strips
~~~~~~

The output is cut into strips. A strip is ``W`` output columns wide (1 to
128) and ``H`` rows high (1 to 65,536). A configuration beat starts every
strip. Output pixel (x, y) of a strip, with 0 <= x < W and 0 <= y < H, uses
window column ``x + c0`` and strip row ``y`` of each image as its reference
point, where ``c0`` is the strip's column offset. The host cuts strips with a
margin on each side so that the flow can reach outside the output columns.

Flow beats
~~~~~~~~~~

A beat with ``flow_tuser`` low is a flow beat. Row ``y`` of a strip takes
ceil(W / 4) flow beats, and beat ``b`` of the row carries the flow of output
pixels ``4b`` to ``4b + 3``. A row always starts a new beat. Lanes of the last
beat of a row that lie at or beyond ``W`` are ignored.

Pixel ``k`` of a beat (k = 0 to 3) occupies ``flow_tdata[64k+63:64k]``:

======== ========= ==================================================
bits     field     format
======== ========= ==================================================
[15:0]   left_x    signed, 4 fraction bits (1/16 pixel)
[31:16]  left_y    signed, 4 fraction bits
[47:32]  right_x   signed, 4 fraction bits
[63:48]  right_y   signed, 4 fraction bits
======== ========= ==================================================

``flow_tlast`` is not interpreted. The host may set it on the last beat of
each row.

Configuration beats
~~~~~~~~~~~~~~~~~~~

A beat with ``flow_tuser`` high is a configuration beat. It is one beat long
and applies to every flow beat that follows it, up to the next configuration
beat. Reserved bits are ignored.

``curve_scale`` is present from release 1.2, the ECO build. Release 1.1
reserves bits [47:39] and ignores them, and a configuration beat with
``curve_scale`` at 0 gives the same pixels in both releases.

``view_select`` is present from release 1.4. Releases 1.1 and 1.2 reserve
bits [42:41] and ignore them, and a configuration beat with ``view_select``
at 0 gives the same pixels in release 1.4 as in release 1.2.

=========== ============ ==========================================================
bits        field        format
=========== ============ ==========================================================
[6:0]       width_m1     W - 1, unsigned
[15:7]      reserved
[31:16]     height_m1    H - 1, unsigned
[38:32]     col_offset   c0, unsigned, 0 to 127
[40:39]     curve_scale  occlusion curve scale, unsigned, 0 to 3 (release 1.2)
[42:41]     view_select  output image select, unsigned, 0 to 3 (release 1.4)
[47:43]     reserved
[63:48]     frac_start   interpolation fraction at column 0, unsigned, 16 fraction bits
[79:64]     frac_step    fraction step per column, signed, 16 fraction bits
[95:80]     ramp_start   blend ramp at column 0, unsigned, 16 fraction bits
[111:96]    ramp_step    ramp step per column, signed, 16 fraction bits
[127:112]   reserved
[255:128]   curve        occlusion curve, entry i in bits [128+8i+7:128+8i], unsigned
=========== ============ ==========================================================

The host sends exactly ``H`` rows of flow beats after each configuration beat.
A configuration beat that arrives before the strip's last flow beat is taken
as the start of the next strip, and the rows still missing from the current
strip are never produced.

Fill words
~~~~~~~~~~

Each fill stream carries its image's window rows in raster order, 16 words a
row, covering window columns 0 to 127. Word ``w`` of a row holds columns
``8w`` to ``8w + 7``. Column ``8w + k`` occupies ``tdata[16k+15:16k]`` with
luma in the low byte and chroma in the high byte. The chroma byte of an even
column is Cb and that of an odd column is Cr, so each pair of columns holds
Y0 Cb Y1 Cr.

The fill of a strip is exactly ``H`` rows, strip row 0 first, and the next
strip's rows follow directly. ``tuser`` marks the first word of a strip. After
a reset the block discards fill words up to the first word with ``tuser``
set, which becomes word 0 of strip row 0. Later ``tuser`` flags and every
``tlast`` flag are not interpreted. The host may set ``tlast`` on the last word
of each row.

Output beats
~~~~~~~~~~~~

The output carries the strip's pixels in raster order, ceil(W / 4) beats a
row, and each row starts a new beat. Pixel ``4b + k`` of a row occupies
``out_tdata[16k+15:16k]``: luma in the low byte, chroma in the high byte,
where the chroma is Cb for an even output column and Cr for an odd one.
Pixels of the last beat of a row at or beyond ``W`` are zero.

``out_tuser`` is high on the first beat of a strip and ``out_tlast`` on the
last beat of each row.

Arithmetic
----------

Every value below is an integer. ``>>`` on a signed value is an arithmetic
shift (a floor division by a power of two). ``clamp(v, lo, hi)`` is ``lo``
below ``lo``, ``hi`` above ``hi``, and ``v`` otherwise.

Column fraction and ramp
~~~~~~~~~~~~~~~~~~~~~~~~

For output column x::

    alpha = clamp(frac_start + x * frac_step, 0, 65535)
    f     = alpha >> 8                        (0 to 255)
    rho   = clamp(ramp_start + x * ramp_step, 0, 65535)
    r     = rho >> 8                          (0 to 255)

``f`` is the left image's share of the flow and ``256 - f`` the right
image's. ``r`` is the right image's share of the blend ramp.

Sample points
~~~~~~~~~~~~~

Each image is sampled at its own point, in 1/16 pixel units. For the left
image, with flow (``left_x``, ``left_y``)::

    dx = (left_x * f + 128) >> 8
    dy = (left_y * f + 128) >> 8

For the right image, with (``right_x``, ``right_y``) and ``g = 256 - f``::

    dx = (right_x * g + 128) >> 8
    dy = (right_y * g + 128) >> 8

Then, for either image::

    sx  = clamp(16 * (x + c0) + dx, 0, 16 * 127)
    sy  = clamp(16 * y + dy, 16 * max(y - 15, 0), 16 * min(y + 15, H - 1))
    cx  = sx >> 4        fx = sx & 15
    cy  = sy >> 4        fy = sy & 15
    cx1 = min(cx + 1, 127)
    cy1 = min(cy + 1, H - 1)

The footprint is the four pixels at columns ``cx`` and ``cx1`` of strip rows
``cy`` and ``cy1``. Every footprint of output row ``y`` lies in strip rows
``y - 15`` to ``y + 16`` and inside the strip.

Bilinear filter
~~~~~~~~~~~~~~~

For column c of a window row, the luma is the low byte of column c, the Cb is
the high byte of column ``c & ~1`` and the Cr the high byte of column
``c | 1``. For each channel K (Y, Cb, Cr) of each image::

    top = K(cy, cx)  * (16 - fx) + K(cy, cx1)  * fx
    bot = K(cy1, cx) * (16 - fx) + K(cy1, cx1) * fx
    K'  = (top * (16 - fy) + bot * fy + 128) >> 8

Occlusion weights
~~~~~~~~~~~~~~~~~

Each image's weight comes from the magnitude of its own flow, through the
configuration's curve::

    m_left  = |left_x| + |left_y|
    w_left  = curve[min(m_left >> (5 - curve_scale), 15)]

and alike for the right image. The magnitude has 4 fraction bits, so one
curve step is 2, 1, 1/2 or 1/4 pixel of L1 magnitude for ``curve_scale`` 0, 1,
2 or 3, and entry 15 is taken from 30, 15, 7.5 or 3.75 pixels on. A strip with
small flow can so spread its 16 entries over the magnitudes that it has.

Release 1.1 has no ``curve_scale`` and computes ``curve[min(m_left >> 5,
15)]``, which is the formula above at ``curve_scale`` 0.

``curve_scale`` is a strip setting, like ``curve``. It applies from the first
pixel of the strip that its configuration beat starts, and never to a pixel of
an earlier strip, however many of those are still in the pipeline.

Blend
~~~~~

::

    WL = w_left * (256 - r)
    WR = w_right * r
    S  = WL + WR
    t  = r                                    if S = 0
    t  = (512 * WR + S) / (2 * S)             otherwise, rounded down (0 to 256)

The output pixel is, for each channel K::

    K_out = (K'_left * (256 - t) + K'_right * t + 128) >> 8

The luma byte is ``Y_out``, and the chroma byte is ``Cb_out`` for an even
output column and ``Cr_out`` for an odd one. When both occlusion weights are
zero at a column, ``S`` is zero and the pixel is mixed by the ramp alone.

``view_select`` can replace ``t`` for a whole strip:

=============== ==================================================
``view_select`` ``t``
=============== ==================================================
0 or 3          as above
1               0, the left image alone
2               256, the right image alone
=============== ==================================================

At ``t`` = 0 the blend gives ``K_out = K'_left``, and at ``t`` = 256 it gives
``K_out = K'_right``. The output pixel is then exactly the selected image's
warped sample, as the bilinear filter rounds it, whatever the occlusion
weights and the ramp, ``S`` = 0 included.

``view_select`` is a strip setting, like ``curve`` and ``curve_scale``, and
takes effect with the rest of its configuration beat. It applies from the
first pixel of the strip that the beat starts, and never to a pixel of an
earlier strip, however many of those are still in the pipeline.

Window and tile buffer
----------------------

Each image has four banks, one ``fakeram_256x128`` each, holding a ring of 64
window rows of 16 words. Rows are numbered by a running count that starts at 0
at a reset and continues across strips. A strip's first row is its base, and
its strip row ``y`` is running row ``base + y``. The base of the first strip
after a reset is 0, and each later strip's base is the previous base plus the
previous height. Running row ``k`` lives in ring slot ``k mod 64``.

Word ``w`` of ring slot ``s`` is in bank ``{s[0], w[0]}`` at address
``{s[5:1], w[3:1]}``. A footprint touches each bank of its image at most once,
because its two rows have opposite slot parity (or are one row) and its two
columns lie in at most two words of opposite parity.

A row is resident when all 16 of its words are written into the banks. A flow
beat of strip row ``y`` is accepted only when running rows ``base`` to
``base + min(y + 16, H - 1)`` are resident in both images. The fill writes
running row ``k`` only when row ``k - 64`` is no longer needed, that is, when
``k - 64`` is below every row that an accepted pixel still has to read and
below the next flow beat's row minus 15.

Reads and writes on one bank
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In one cycle a bank performs one read or one write. The lanes of one group
that read the same word of a bank share one read. When lanes ask for two
different words of one bank (a conflict), the lowest lane's word is read
first and the others in later cycles, in lane order. A fill word waits in its
bank's two-word write buffer and is written in a cycle in which no lane reads
that bank. A write is forced ahead of the reads only when its row is the one
that the beat waiting at the flow input needs to become resident.

Latency and rate
~~~~~~~~~~~~~~~~

The latency of a pixel is the number of ``clk`` rising edges from the edge at
which its flow beat is transferred to the edge at which its output beat is
transferred. It is at most 16 for every pixel whose group, and every group
ahead of it in the pipeline, meets no conflict and no forced write, while
``out_tready`` is high at every ``clk`` edge from the transfer of its flow
beat to that of its output beat. Lanes work on groups of ``LANES`` adjacent
pixels of one row. A group never spans two rows, and a group at a row end, or
formed when no further flow beat is waiting, issues with its missing lanes
masked.

On strips of 128 columns, with the fill streams always valid and
``out_tready`` always high, the block sustains at least 0.8 pixels per lane
per cycle on realistic flow, which is piecewise smooth with depth steps,
horizontal flow up to 12 pixels and vertical flow up to 3.5 pixels.

On narrower strips the fill sets a bound. The fill port delivers a window
row of 16 words in 20 core cycles, while the lanes finish a row of ``W``
output columns in ``W / LANES`` cycles, so no strip can sustain more than
``W / (20 LANES)`` pixels per lane per cycle. The block sustains at least
0.8 of that bound, and at least 0.8 wherever the bound is 1 or more:

============ ======================== ==================================
``LANES``    strip width ``W``        sustained rate per lane per cycle
============ ======================== ==================================
3            60 to 128                at least 0.8
3            under 60                 at least 0.8 x W / 60
4            80 to 128                at least 0.8
4            under 80                 at least 0.8 x W / 80
============ ======================== ==================================

At ``LANES`` = 4 a 64-column strip is therefore bound to 0.8 and held to at
least 0.64.

Note that a four-lane strip of 80 columns is where the fill's bound is
exactly 1, and the margin there is smallest. On ten seeds of the narrow run
the block sustained 0.8197 to 0.8609 pixels per lane and cycle, the lowest at
seed 1.

Resets
------

``rst_n`` resets the core clock domain and ``fill_rst_n`` the fill clock
domain. Both are active low and may be asserted at any time, without regard
to either clock. ``rst_n`` resets the core through a reset synchronizer,
asserted asynchronously and released on ``clk``. Each reset enters the fill
domain through a reset synchronizer of the same kind on ``fill_clk``.
``fill_rst_n`` reaches the core through a plain two-flop synchronizer, so the
core logic that keeps running during a fill reset sees both of its edges on a
``clk`` edge. The strip abort and the reset of the fill FIFOs' core halves are
driven only from that registered level.

================ ===================================================================
reset            what it does
================ ===================================================================
``rst_n``        Every core register is cleared. Both fill FIFOs are held in reset from
                 both sides, so ``fill_left_tready`` and ``fill_right_tready`` are low.
                 After release the block accepts flow beats and discards them until a
                 configuration beat, and discards fill words until a word with
                 ``tuser`` set, on each fill stream.
``fill_rst_n``   Both fill FIFOs are cleared and both ``fill_*_tready`` are low. The
                 core aborts the current strip. Pixels already issued to the lanes
                 leave. If the last of them leaves a partial output beat, that beat
                 is closed with ``out_tlast`` and zeros in the missing pixels. A
                 full beat keeps ``out_tlast`` only where it ends a row. No other
                 pixel of the strip is produced. The core sees the assertion at the
                 second or third ``clk`` edge after it. Flow beats transferred up to
                 that edge are taken like earlier ones, so their pixels can leave
                 with the aborted strip's output. A flow beat transferred at the
                 next edge is dropped, configuration beats included, and so is a
                 configuration that is held or applied when the abort starts.
                 ``flow_tready`` falls at that next edge and stays low until the
                 core sees the release. After the release the core discards flow
                 beats up to the next configuration beat, which starts a strip. The
                 running row count restarts at 0.
================ ===================================================================

Every handshake output (``flow_tready``, ``out_tvalid``, ``fill_left_tready``,
``fill_right_tready``) falls in the same cycle as its domain's reset is
asserted, so no transfer takes place on the next edge.

Each reset must be held low for at least 10 ns and for at least 10 periods
of ``clk`` and 8 of ``fill_clk``. At the clocks of mode ``func`` all three
come to 10 ns. The longest chain that a reset has to pass is ``fill_rst_n``
into the core, through two synchronizer stages and one more cycle to start
the abort. That is 3 ``clk`` cycles, or 4 when the synchronizer resolves a
cycle late, and the fill FIFO's core half is held in reset meanwhile. The
release of ``rst_n`` into the fill domain takes two ``fill_clk`` cycles. The
rule covers both with a margin of at least six cycles of each clock.

After any reset the host restarts all three streams at a common strip
boundary, with a configuration beat on the flow stream and a word with
``tuser`` set on each fill stream.

Clocks and modes
----------------

=========== ========== ========== ================================================
clock       func       shift      reaches
=========== ========== ========== ================================================
clk         1.000 ns   10 ns      every core register, the eight macros, clock gates
fill_clk    1.250 ns   10 ns      the fill FIFO write sides and their synchronizers
=========== ========== ========== ================================================

The two clocks are asynchronous. In mode ``func`` ``scan_en`` is 0. In mode
``shift`` ``scan_en`` is 1 and both clocks run at 100 MHz. Scan is full: every
register other than the reset synchronizers' is a scan flip-flop, on 16
chains, each within one clock domain.

Chains 13 to 15 (``scan_in[13]`` to ``scan_in[15]`` and the matching
``scan_out`` bits) run on ``fill_clk``, and the other thirteen on ``clk``.

Speed grade at 1.1 GHz
~~~~~~~~~~~~~~~~~~~~~~

The block also comes as a 1.1 GHz speed grade (``viu_fast``) with the
release 1.4 function at ``LANES`` = 3. Only the core clock changes:

=========== ========== ========== ================================================
clock       func       shift      reaches
=========== ========== ========== ================================================
clk         0.909 ns   10 ns      every core register, the eight macros, clock gates
fill_clk    1.250 ns   10 ns      the fill FIFO write sides and their synchronizers
=========== ========== ========== ================================================

Every port budget stays in picoseconds as for the block (flow 400 ps, fill
500 ps, output 650 ps, scan ports 400 ps in ``func`` and 4 ns in
``shift``), because wires and neighbours outside the block set them. The
uncertainties stay at 30 ps for setup and 8 ps for hold. Every crossing
bound, on the Gray pointers, the FIFO words and the reset synchronizers,
is the shorter period, 0.909 ns. A reset held for 10 ns spans 11 periods of
``clk`` and 8 of ``fill_clk``, so 10 ns is also the least reset length of
the speed grade.

The latency bound of 16 cycles holds as stated above. A window row of 16
words now takes 16 x 1.25 / 0.909 = 22 core cycles to fill, so the fill's
bound on the rate is ``W / (22 LANES)`` pixels per lane per cycle:

============ ======================== ==================================
``LANES``    strip width ``W``        sustained rate per lane per cycle
============ ======================== ==================================
3            66 to 128                at least 0.8
3            under 66                 at least 0.8 x W / 66
============ ======================== ==================================

The workload strip of 128 columns has a bound of 1.94 and stays
compute-bound.

Memory derivative
-----------------

Release 1.6 adds ``viu_mem64`` for a chip whose memory list holds the
256x64 shape and not the 256x128 one. It computes the release 1.4 function,
view select included, at ``LANES`` = 3 and 1.0 GHz, and every target of
this specification holds for it. It carries the spare clusters of release
1.4, placed by the same stage and rule and held to the same checks.

The interface is unchanged. Ports, port timing, the stream protocol and the
configuration beat are those of the block, and as in the block there are no
registers that you address.

Tile banks
~~~~~~~~~~

Each of the eight tile banks is a pair of ``fakeram_256x64`` macros behind
the ``viu_sram`` wrapper module, which keeps its ports. The two halves split
the 128-bit bank word:

=============== ============ ==================== =====================
instance        bank word    pixels of the word   macro
=============== ============ ==================== =====================
``low_half``    [63:0]       0 to 3               ``fakeram_256x64``
``high_half``   [127:64]     4 to 7               ``fakeram_256x64``
=============== ============ ==================== =====================

Both halves share ``clk``, ``ce_in``, ``we_in`` and ``addr_in``, so each
read and each fill write accesses both in the same cycle. The bank map,
the capacity of eight banks of 256 words of 128 bits, the one-cycle read
and the throughput are those of section Window and tile buffer, and no unit
outside the wrapper sees a difference. ``clk`` reaches sixteen macros
instead of eight.

The derivative's wrapper is a separate source file with the same module
name (``rtl/mem64/viu_sram.v``), and the derivative's file list selects it
in place of the block's. The frozen RTL and both patch sets are unchanged,
and no patch set is added.

Limits
~~~~~~

The derivative's sign-off configuration (``signoff/viu_mem64.toml``) holds
it to these limits:

=================================== ===================================================
limit                               value
=================================== ===================================================
clocks and modes                    as the block (section Clocks and modes)
port budgets                        as the block, in ``func`` and in ``shift``
crossing bounds                     1.0 ns, as the block
power of each ``fakeram_256x64``    its Liberty power plus 4 mW, an estimate
planned size                        at most 100,000 synthesized cells
die area                            at most 38,000 um2
sustained rate, workload run        at least 0.8 pixels per lane per cycle
conflict-free latency               at most 16 cycles
static IR drop                      3% of the supply on each rail
signal routing                      up to M7
=================================== ===================================================

The 4 mW rests on the typical-only macro model and is derived in the viu
power grid document, section Memory derivative.

Bench figures
~~~~~~~~~~~~~

Each bench run of the derivative uses the locked testbench with the two
released bench patches at 1.0 GHz, with no change. The banks return the
same words in the same cycles as the block's, so the latency and rate of
each run, the view select runs included, must equal those of release 1.4
(``viu_metal_eco``):

================================ ==============================================
figure                           required value
================================ ==============================================
worst conflict-free latency      14 cycles
sustained rate, workload run     0.957 pixels per lane per cycle at each
                                 ``view_select`` value
================================ ==============================================

The measured figures are in the run record of the memory derivative.

Compact outline
---------------

Release 1.7 adds ``viu_compact`` for a chip whose floorplan leaves the
block a slot of at most 34,000 um2, a 1.5:1 rectangle, wide east-west,
10% below the block's 37,807 um2. It computes the release 1.4 function,
view select included, at ``LANES`` = 3 and 1.0 GHz on eight
``fakeram_256x128``, from the same sources as ``viu_metal_eco``, with no
new RTL and no patch set. It carries spare clusters placed by the stage and
rule of release 1.4, with a content of its own (floorplan document,
section Compact outline). The interface is unchanged.

Every target of this specification holds for it except the starting
utilization. The block's outline follows from a starting utilization of
54%; the compact's follows from the slot, and its starting utilization is
whatever the slot leaves, held to at most 61%. The block and every other
configuration keep 54%.

Its sign-off configuration (``signoff/viu_compact.toml``) holds it to the
block's clocks, modes, port budgets and crossing bounds, 6 mW for each
``fakeram_256x128``, at most 100,000 synthesized cells, a static drop of
3% on each rail, signals up to M7, a sustained rate of at least 0.8 pixels
per lane per cycle, a conflict-free latency of at most 16 cycles, and a die
of at most 34,000 um2. Each bench run uses the locked testbench with the
two released bench patches at 1.0 GHz, and every latency and rate figure,
the view select runs included, must equal that of ``viu_metal_eco`` (14
cycles, 0.957). The measured figures are in the run record of the compact
derivative.

RTL freeze
----------

The RTL is frozen at commit c1259bf. A later change to ``rtl/`` needs a
reason from a report, a review finding or a failing test, given in its
commit.
