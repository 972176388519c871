cortege-viu interface description
=================================

You drive ``viu`` through three AXI4-Stream inputs and take its pixels from
one AXI4-Stream output. The flow stream and the output run on ``clk`` and the
two fill streams on ``fill_clk``. Each clock domain has an active-low reset.
The block has no registers that you address, and the configuration of a
strip arrives as a beat of the flow stream. The cortege-viu specification
defines what the block computes, and this description covers what you see at
the ports.

Ports
-----

The parameter ``LANES`` (3 or 4) is fixed when the block is built. The ports
are the same for both values.

The memory derivative ``viu_mem64`` of release 1.6 and the compact
outline ``viu_compact`` of release 1.7 have this interface unchanged.
Their ports, their timing and the block's behaviour at them are as
described here; only the compact's pin places differ, along the same
edges of a smaller die (integration notes, release 1.7).

===================== === ===== ========= ===== ============== =================================================
port                  dir width clock     edge  budget in func meaning
===================== === ===== ========= ===== ============== =================================================
``clk``               in  1               south                core clock, 1.0 GHz
``rst_n``             in  1     none      south                core reset, active low, asynchronous
``fill_clk``          in  1               north                fill clock, 800 MHz, asynchronous to ``clk``
``fill_rst_n``        in  1     none      north                fill reset, active low, asynchronous
``flow_tdata``        in  256   clk       west  0.4 ns in      four pixels' flow, or a configuration
``flow_tuser``        in  1     clk       west  0.4 ns in      high on a configuration beat
``flow_tlast``        in  1     clk       west  0.4 ns in      not interpreted
``flow_tvalid``       in  1     clk       west  0.4 ns in
``flow_tready``       out 1     clk       west  0.4 ns out
``fill_left_tdata``   in  128   fill_clk  north 0.5 ns in      eight pixels of a left image window row
``fill_left_tuser``   in  1     fill_clk  north 0.5 ns in      first word of a strip
``fill_left_tlast``   in  1     fill_clk  north 0.5 ns in      not interpreted
``fill_left_tvalid``  in  1     fill_clk  north 0.5 ns in
``fill_left_tready``  out 1     fill_clk  north 0.5 ns out
``fill_right_tdata``  in  128   fill_clk  north 0.5 ns in      eight pixels of a right image window row
``fill_right_tuser``  in  1     fill_clk  north 0.5 ns in      first word of a strip
``fill_right_tlast``  in  1     fill_clk  north 0.5 ns in      not interpreted
``fill_right_tvalid`` in  1     fill_clk  north 0.5 ns in
``fill_right_tready`` out 1     fill_clk  north 0.5 ns out
``out_tdata``         out 64    clk       east  0.65 ns out    four output pixels
``out_tuser``         out 1     clk       east  0.65 ns out    first beat of a strip
``out_tlast``         out 1     clk       east  0.65 ns out    last beat of a row
``out_tvalid``        out 1     clk       east  0.65 ns out
``out_tready``        in  1     clk       east  0.65 ns in
``scan_en``           in  1               south held at 0      scan shift enable, test enable of the clock gates
``scan_in``           in  16    see below south                scan chain inputs, one a chain
``scan_out``          out 16    see below south                scan chain outputs, one a chain
===================== === ===== ========= ===== ============== =================================================

``clk`` enters at the middle of the south edge and ``fill_clk`` at the middle
of the north edge. A budget is the external input or output delay, counted
from the mean clock arrival at the port registers, and its minimum is 0.
Each input is driven by ``BUFx4_ASAP7_75t_R`` and each output drives 3 fF.
Each scan chain lies within one clock domain, and ``scan_in[i]`` and
``scan_out[i]`` belong to the clock of chain ``i``: ``fill_clk`` for chains 13
to 15 and ``clk`` for the others. In mode ``shift`` all ports have a budget of
4.0 ns each way. In mode ``func`` the scan ports carry nothing and take
0.4 ns each way.

Handshakes
----------

A transfer takes place on a rising edge of the stream's clock at which TVALID
and TREADY are both high, and the block acts only on transfers. At its output
the block keeps to AXI4-Stream. Once ``out_tvalid`` is asserted, it and the
beat stay unchanged until the transfer, unless ``rst_n`` is asserted. You are
expected to do the same on the three inputs, except that a fill stream may
also withdraw its word while ``fill_rst_n`` is asserted.

``flow_tready``, ``fill_left_tready``, ``fill_right_tready`` and
``out_tvalid`` come straight from registers, gated only by a reset. None of
them depends combinationally on an input, so you may wait for ready before
you assert valid.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - output
     - is low
   * - ``flow_tready``
     - from the cycle in which ``rst_n`` is asserted until the core has left
       reset, while the core sees a fill reset, from the cycle after a
       configuration beat is transferred until that configuration is applied,
       while a row that the next flow beat needs is not resident in both
       images, and while the output FIFO has no room for the next group
   * - ``fill_left_tready``, ``fill_right_tready``
     - from the cycle in which either reset is asserted until the fill side
       has left reset, and while that image's fill FIFO is full
   * - ``out_tvalid``
     - from the cycle in which ``rst_n`` is asserted, and while the output
       FIFO is empty

Between strips, with no configuration held, ``flow_tready`` is high, so a
configuration beat never waits for the fill.

Beats
-----

The fields below are those of section Streams of the specification, where the
arithmetic that uses them is defined.

Flow beat
~~~~~~~~~

A beat with ``flow_tuser`` low is a flow beat. Row ``y`` of a strip takes
ceil(W / 4) flow beats, and beat ``b`` of a row carries output pixels ``4b``
to ``4b + 3``. A row always starts a new beat. Pixels of the last beat of a
row at or beyond ``W`` are ignored. Pixel ``k`` of the beat (``k`` = 0 to 3)
has these fields, each in 1/16 pixel:

=================== ========= ==============================================
bits                field     format
=================== ========= ==============================================
[64k+15:64k]        left_x    signed
[64k+31:64k+16]     left_y    signed
[64k+47:64k+32]     right_x   signed
[64k+63:64k+48]     right_y   signed
=================== ========= ==============================================

For example, the right image's vertical flow of pixel 2 is
``flow_tdata[191:176]``.

Configuration beat
~~~~~~~~~~~~~~~~~~

A beat with ``flow_tuser`` high is a configuration beat. It is one beat long
and starts a strip, and you send exactly ``H`` rows of flow beats after it.
Reserved bits are ignored.

``curve_scale`` is new in release 1.2, the ECO build. In release 1.1 bits
[40:39] are reserved, and that release computes every strip as release 1.2
does with ``curve_scale`` at 0. Send 0 there to get the same pixels from both.

``view_select`` is new in release 1.4. In releases 1.1 and 1.2 bits [42:41]
are reserved, and release 1.4 gives the pixels of release 1.2 when you send 0
there. If your host leaves reserved bits undefined, clear these two. With 1 or
2 each output pixel is the left or the right image's warped sample alone,
whatever the occlusion weights and the ramp (section Blend of the
specification). You can use this to calibrate the seam blender against each
image in turn, or to keep one eye's panorama from the remaining camera when
the other camera fails. The value 3 blends as 0 does.

=========== ============ =============================================================
bits        field        format
=========== ============ =============================================================
[6:0]       width_m1     W - 1, unsigned (W is 1 to 128)
[15:7]      reserved
[31:16]     height_m1    H - 1, unsigned (H is 1 to 65,536)
[38:32]     col_offset   c0, unsigned, 0 to 127
[40:39]     curve_scale  curve step of 2 >> curve_scale pixels, unsigned, 0 to 3 (release 1.2)
[42:41]     view_select  0 or 3 blend, 1 left image, 2 right image (release 1.4)
[47:43]     reserved
[63:48]     frac_start   interpolation fraction at column 0, unsigned, 16 fraction bits
[79:64]     frac_step    fraction step a column, signed, 16 fraction bits
[95:80]     ramp_start   blend ramp at column 0, unsigned, 16 fraction bits
[111:96]    ramp_step    ramp step a column, signed, 16 fraction bits
[127:112]   reserved
[255:128]   curve        16 occlusion weights, entry i in [128+8i+7:128+8i], unsigned
=========== ============ =============================================================

Fill word
~~~~~~~~~

Each fill stream carries its image's window rows in raster order, strip row 0
first and 16 words a row. The next strip's rows follow directly. Word ``w``
of a row holds window columns ``8w`` to ``8w + 7``, and column ``8w + k``
lies in these bits of ``tdata``:

=================== ======================================================
bits                content
=================== ======================================================
[16k+7:16k]         luma of column 8w + k
[16k+15:16k+8]      Cb of the column pair for even k, Cr for odd k
=================== ======================================================

``tuser`` marks the first word of a strip. The block uses only the first
``tuser`` after a reset and discards the words before it. Later ``tuser``
flags and all ``tlast`` flags are ignored, so you may set ``tuser`` on the
first word of each strip and ``tlast`` on the last word of each row.

Output beat
~~~~~~~~~~~

The output carries each strip's pixels in raster order, ceil(W / 4) beats a
row, and each row starts a new beat. Pixel ``4b + k`` of a row lies in these
bits of beat ``b``:

=================== ======================================================
bits                content
=================== ======================================================
[16k+7:16k]         luma (``Y_out``)
[16k+15:16k+8]      ``Cb_out`` for even k, ``Cr_out`` for odd k
=================== ======================================================

Pixels at or beyond ``W`` are zero. ``out_tuser`` is high on the first beat
of a strip. ``out_tlast`` is high on the last beat of each row and on the
closing beat of an aborted strip (see `A fill reset against a strip`_).

Latency and rate are defined in section Latency and rate of the
specification.

Where requests meet
-------------------

Requests can meet on a bank, on the configuration registers, on the output
FIFO and at a reset. Unless a case below says otherwise, the outcome shows
at the ports only as delay, and pixel values and their order stay as the
specification defines them.

Two lanes on one bank
~~~~~~~~~~~~~~~~~~~~~

Lanes of one group that need the same word of a bank share one read. When
they need different words of one bank, the lowest lane's word is read first
and the others in later cycles, one a cycle in lane order. The group and
the stages before it wait meanwhile. The two images have separate banks,
and a single footprint does not read one bank twice (see the cortege-viu
rebanking note), so only lanes of one image can meet on a bank. The latency
bound does not apply to such a group or to the groups behind it.

A fill write and a read on one bank
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A bank performs one read or one write a cycle, and the read wins. The fill
word waits in the bank's two-word write buffer and is written in a cycle in
which no lane reads that bank. When the buffer is full, the image's fill FIFO
holds its words, and the fill stream's ``tready`` falls once the FIFO is
full. The write is forced ahead of the reads only when its row is the one
that the beat waiting at the flow input needs to become resident. The reads
of that bank then wait, and the latency bound does not apply to the waiting
group or to those behind it.

The fill against rows in use
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A flow beat is transferred only when all rows that its pixels can read are
resident in both images, and the fill writes a row only when the row that it
replaces in the ring is no longer needed. Both rules are given in section
Window and tile buffer of the specification. At the ports, a flow beat of
strip row ``y`` waits until strip rows up to ``min(y + 16, H - 1)`` are
written into the banks of both images. The fill writes at most 48 rows beyond the next flow
beat's row, and ``fill_*_tready`` falls once the FIFO and the write buffers
behind that limit are full. A row is not overwritten while a pixel can still
read it, however long the flow pauses.

Each strip's base is the previous strip's base plus its height, so the fill
can run into the next strip's rows before the current strip's output ends.

A configuration beat against pixels in flight
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After its transfer, a configuration beat is held until the previous strip's
last group has left address stage G+3, and it is then applied. ``flow_tready`` is
low from the cycle after the configuration beat's transfer until it is
applied. Each pixel uses the configuration of its strip, including the
pixels of the previous strip that are still in the pipeline.

A configuration beat that arrives before the current strip's last flow beat
starts the next strip, and the missing rows of the current strip are never
produced. The specification does not define the output when such a beat cuts
a row short, so send whole rows.

The output against the lanes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A group is issued to the lanes only when the output FIFO has room for all
groups between issue and the FIFO, plus this one. While ``out_tready`` is low
the FIFO fills and ``flow_tready`` falls. No pixel is lost or reordered. The
latency bound applies to a pixel only while ``out_tready`` is high at every
``clk`` edge from the transfer of its flow beat to that of its output beat.
A beat transferred as a stall of ``out_tready`` ends is held to the bound
as well, because ``flow_tready`` admits a beat only when the beats ahead of
it can leave in time.

A reset against a transfer
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each reset may be asserted at any time. Every handshake output falls in the
cycle in which a reset of its domain is asserted, before the next rising edge,
so no transfer takes place on that edge. ``rst_n`` reaches the fill side
through an asynchronously asserting synchronizer, so it counts as a reset of
both domains.

================= =======================================================================
reset asserted    handshake outputs that fall at once
================= =======================================================================
``rst_n``         ``flow_tready``, ``out_tvalid``, ``fill_left_tready``, ``fill_right_tready``
``fill_rst_n``    ``fill_left_tready``, ``fill_right_tready``
================= =======================================================================

``rst_n`` clears all core registers. The configuration, the pixels in the
pipeline and the output FIFO are lost, and a beat offered on the output is
withdrawn without a transfer. Both fill FIFOs are held in reset from both
sides, so words already transferred into them are lost.

A fill reset against a strip
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``fill_rst_n`` clears both fill FIFOs, and the core aborts the current strip
at the third or fourth ``clk`` edge after the assertion. Pixels that were
already issued to the lanes leave in order, so the output of the aborted
strip is a leading part of its pixels in raster order. How many come out
depends on the cycle of the abort. Every flow beat transferred before the
assertion leaves whole, except at most the last three, which can be cut
short or dropped. If the last pixel that comes out leaves a partial beat,
that beat is closed with ``out_tlast`` and zeros in the missing pixels. If
it completes its beat, that beat carries ``out_tlast`` only when it ends a
row. No other pixel of the strip is produced, and the running row count
restarts at 0. ``out_tvalid`` does not fall for a fill reset.

A fill reset against a held configuration
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The core sees the assertion at the second or third ``clk`` edge after it.
Flow beats transferred up to that edge are taken like earlier ones, so their
pixels can leave with the aborted strip's output. A flow beat transferred at
the next edge is dropped, configuration beats included, and so is a
configuration that is held or applied when the abort starts.
``flow_tready`` falls at that next edge and stays low until the core sees
the release, so a configuration beat offered after the release waits and is
not lost. After that, flow beats are discarded up to the next configuration
beat, and only that beat starts a strip.

After a reset
~~~~~~~~~~~~~

After either reset, flow beats are discarded up to the first configuration
beat, and on each fill stream words are discarded up to the first word with
``tuser`` set, which becomes word 0 of strip row 0. The first strip's base
is 0. The two resets may overlap and be released in either order, and the
block then starts from the later release. A beat offered in the first cycle
after a release waits for its ready output and is neither lost nor taken
twice. The first transfer after a release can take place at the fourth edge
of the port's clock, or the fifth when a synchronizer resolves a cycle late,
unless a condition of the Handshakes table holds the ready output low.

Each reset must be held low for at least 10 ns and for at least 10 periods
of ``clk`` and 8 of ``fill_clk``. The derivation is in section Resets of the
specification.
