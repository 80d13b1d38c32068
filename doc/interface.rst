=====================================
Hipped-DPE depth engine: interface
=====================================

1 Ports
=======

The block ``dpe`` has five interfaces. Every output is driven from a flop
except four, which also take a reset as logic so that they change at its
assertion. ``s_axis_tready`` and ``pt_valid`` are gated by the output of the
core reset synchronizer, and ``hreadyout`` and ``hresp`` by ``hresetn``. The
ports are listed in the following table.

=================  =====  =========  ======  ==============================================
Port               Dir    Width      Clock   Function
=================  =====  =========  ======  ==============================================
``clk``            in     1          own     core clock, 1.0 GHz
``rst_n``          in     1          async   core reset, active low
``s_axis_tdata``   in     72         clk     tap beat (section 2)
``s_axis_tvalid``  in     1          clk     beat valid
``s_axis_tlast``   in     1          clk     last beat of a row
``s_axis_tuser``   in     1          clk     first beat of a frame
``s_axis_tready``  out    1          clk     beat accepted when high with ``s_axis_tvalid``
``pt_valid``       out    1          clk     point word valid, no back-pressure
``pt_data``        out    64         clk     point word (section 3)
``hclk``           in     1          own     AHB-Lite clock, up to 400 MHz, asynchronous to ``clk``
``hresetn``        in     1          async   AHB-Lite reset, active low, released synchronously to ``hclk``
``hsel``           in     1          hclk    slave select
``haddr``          in     16         hclk    byte address
``htrans``         in     2          hclk    transfer type
``hwrite``         in     1          hclk    write when high
``hsize``          in     3          hclk    transfer size, only 3'b010 (word) is accepted
``hwdata``         in     32         hclk    write data
``hready``         in     1          hclk    previous transfer complete
``hreadyout``      out    1          hclk    transfer complete
``hresp``          out    1          hclk    ERROR when high
``hrdata``         out    32         hclk    read data
``scan_en``        in     1          both    scan shift enable
``test_mode``      in     1          both    test mode, bypasses the reset synchronizers
``scan_in``        in     16         both    scan chain inputs
``scan_out``       out    16         both    scan chain outputs, low until the chains are stitched
=================  =====  =========  ======  ==============================================

In functional operation ``scan_en`` and ``test_mode`` must be held low. The
four-phase handshake between the clocks holds at any ``hclk`` frequency up to
400 MHz. ``hclk`` may stop while no access is in progress and ``hresetn`` is
not asserted, because the core does not need it.

2 Tap stream
============

A pixel arrives as two beats on ``s_axis_tdata``. Every sample is a 12-bit
unsigned code, and the value 4095 marks a saturated sample. The sample
positions are listed in the following table.

=========  =====================  =====================
Bits       Beat 0                 Beat 1
=========  =====================  =====================
[11:0]     frequency 0, 0 deg     frequency 1, 90 deg
[23:12]    frequency 0, 180 deg   frequency 1, 270 deg
[35:24]    frequency 0, 90 deg    frequency 2, 0 deg
[47:36]    frequency 0, 270 deg   frequency 2, 180 deg
[59:48]    frequency 1, 0 deg     frequency 2, 90 deg
[71:60]    frequency 1, 180 deg   frequency 2, 270 deg
=========  =====================  =====================

Pixels arrive in raster order, row by row from row 0 and column 0.
``s_axis_tuser`` is high on beat 0 of pixel (0, 0) and low on every other beat.
``s_axis_tlast`` is high on beat 1 of the last pixel of each row and low on every
other beat. The frame size is set by the ``FRAME`` register.

The engine accepts at most one pixel every ``S`` cycles, where ``S = ceil(12 /
LANES)`` (4 cycles at the 3 lanes of this build). A pixel counts as accepted in the cycle in which
its beat 1 is accepted. Beat 0 can be accepted in any cycle after the previous
beat 1, and only beat 1 waits for the slot. ``s_axis_tready`` is low in the cycles that would
bring the next pixel in early, so a source that keeps ``s_axis_tvalid`` high sees
a pixel accepted exactly every ``S`` cycles. ``s_axis_tready`` is also low while
the core is in reset or releasing from it, while the engine is disabled between
frames, and during an abort flush.

2.1 Framing
-----------

The input unit counts beats, columns and rows. A frame error is any beat whose
``s_axis_tuser`` or ``s_axis_tlast`` disagrees with the count, or a beat 0 that
starts a frame without ``s_axis_tuser`` after a complete frame. On a frame error
the beat is dropped, ``STATUS.frame_error`` is set, and the engine performs an
abort (section 5.3). After the abort the input discards beats until one arrives
with ``s_axis_tuser`` high, which is accepted as beat 0 of pixel (0, 0).

The input also discards beats, with ``s_axis_tready`` high, after a core reset,
after ``CTRL.enable`` is set from 0 and after an abort, until a beat arrives with
``s_axis_tuser`` high. A discarded beat has no other effect.

3 Point stream
==============

A point word leaves on ``pt_data`` in each cycle in which ``pt_valid`` is high.
Points leave in raster order, one for every accepted pixel. The word format is
listed in the following table.

=========  ===============  ====================================================
Bits       Field            Meaning
=========  ===============  ====================================================
[15:0]     ``x``            signed millimeters
[31:16]    ``y``            signed millimeters
[47:32]    ``z``            signed millimeters
[48]       ``valid``        none of bits 49 to 52 and 55 is set
[49]       ``amp_low``      amplitude below ``AMP_MIN``
[50]       ``res_high``     residual above ``RES_MAX``
[51]       ``flying``       flying-pixel test failed
[52]       ``saturated``    a tap sample of the pixel was 4095
[53]       ``first``        point (0, 0) of a frame
[54]       ``last``         last column of a row
[55]       ``aborted``      point flushed by an abort; x, y and z are zero
[63:56]    reserved         zero
=========  ===============  ====================================================

Point (r, c) leaves a fixed number of cycles after pixel (r + 1, c + 1) is
accepted, and point (r, W - 1) the same number of cycles after pixel (r + 2, 0)
is accepted. Where that pixel does not exist, the point leaves in its slot of
the flush after the frame (specification, section 6.2). ``pt_valid`` has no
back-pressure.

4 Registers
===========

Registers are 32 bits wide and are accessed by word transfers only. The register
map is given in the following table. Bits not listed read as zero and are ignored
on writes.

=========  ================  ======  ===========  ===========================================
Address    Name              Access  Reset        Fields
=========  ================  ======  ===========  ===========================================
0x0000     ``ID``            RO      0x44504531   identification
0x0004     ``CTRL``          RW      0            [0] ``enable``, [1] ``abort`` (write 1, reads 0)
0x0008     ``STATUS``        RO/W1C  0            [0] ``busy``, [1] ``frame_error`` (W1C), [7:4] ``LANES``
0x000C     ``FRAME``         RW      0x01A80200   [9:0] width W, [24:16] height H
0x0010     ``AMP_MIN``       RW      0            [12:0] amplitude threshold
0x0014     ``RES_MAX``       RW      0xFFFFFFFF   [31:0] residual threshold
0x0018     ``FLY``           RW      0            [17:0] ``delta``, [27:24] ``count``
0x0020     ``RANGE0``        RW      0            [17:0] range of frequency 0, quarter-mm
0x0024     ``RANGE1``        RW      0            [17:0] range of frequency 1
0x0028     ``RANGE2``        RW      0            [17:0] range of frequency 2
0x002C     ``WEIGHTS``       RW      0            [7:0] w0, [15:8] w1, [23:16] w2
0x0100     ``HYP``           RW      0            36 words, hypothesis h at 0x100 + 16h + 4f
=========  ================  ======  ===========  ===========================================

``HYP`` word (h, f) holds in [17:0] the wrap offset of hypothesis h (0 to 11) for
frequency f (0 to 2), in quarter-millimeters. The words at 0x10C + 16h are not
mapped. The width W must be even, from 2 to 512, and the height H from 2 to 424.
Other values give undefined points but never stop the engine. ``STATUS.LANES``
reads the lane count, which is 3 in this build.

``STATUS.busy`` is high from the first accepted beat of a frame until the last
point of every accepted pixel has left, including the flush after the frame. It
is also high during an abort until the abort flush has ended. A read returns
``STATUS.busy`` as it stood 2 core cycles before the core performs the read.

5 Table windows
===============

Three tables are visible through windows. A table word is wider than the bus, so
it is written in 32-bit parts. A write to any part but the top one stores that
part in a staging register, and a write to the top part writes the whole word,
the top part from the bus and the others from the staging register. The staging
register is shared by all tables and is not checked against the address, so the
lower parts must be written before the top part of the same word. A read of any
part reads the table word at that address and returns that part. The windows are
listed in the following table.

========================  =========  ==========  =====  ========================================
Window                    Table      Word        Parts  Part address
========================  =========  ==========  =====  ========================================
0x1000 to 0x17FF          wiggling   256 x 64    2      0x1000 + 8b + 4p, bin b
0x2000 to 0x2FFF          column     256 x 128   4      0x2000 + 16w + 4p, column pair w
0x4000 to 0x4FFF          ray grid   255 x 64    2      0x4000 + 8(32gy + gx) + 4p
========================  =========  ==========  =====  ========================================

Part p holds bits [32p + 31 : 32p] of the word. A ray-grid address with ``gx`` above 16
or ``gy`` above 14 is not mapped.

5.1 Word formats
----------------

The wiggling word of bin b holds a field of 21 bits for each frequency f at bits
[21f + 20 : 21f]. Bit 63 is stored and not used. The fields are listed in the
following table.

===========  ========  ========================================================
Field bits   Name      Meaning
===========  ========  ========================================================
[11:0]       offset    signed correction at the start of the bin, phase LSBs
[20:12]      slope     signed change of the correction across the bin
===========  ========  ========================================================

The column word w holds column 2w in bits [63:0] and column 2w + 1 in bits
[127:64]. In each half, bits [16f + 15 : 16f] hold the signed phase offset of
frequency f, and bits [63:48] are stored and not used.

The ray-grid word of grid point (gy, gx) holds the ray direction of pixel
(32 gy, 32 gx) as three signed values with 14 fractional bits: x in [15:0], y in
[31:16] and z in [47:32]. Bits [63:48] are stored and not used. The word is kept in
bank 2 (gy mod 2) + (gx mod 2) at bank address 16 floor(gy / 2) + floor(gx / 2).

5.2 Access rules
----------------

An access gets an ERROR response, and changes nothing, in each of these cases:

- ``hsize`` is not a word, or ``haddr[1:0]`` is not zero.
- The address is not mapped, or a read-only register is written.
- A table is read or written, or a register other than ``CTRL`` and ``STATUS``
  is written, while ``CTRL.enable`` is 1 or ``STATUS.busy`` is 1.
- The core is in reset or releasing from it when the request reaches it
  (section 5.4).
- The transfer has its address phase on one of the first 4 rising edges of
  ``hclk`` after the release of ``hresetn`` (section 5.4).

Register reads never have side effects. ``CTRL`` and ``STATUS`` can be written at
any time. Every access is completed with wait states while it crosses to the core
clock, typically 6 ``hclk`` cycles for a register read and 7 for a register
write, whose request rises one edge after its write data is taken. A table
access is answered 3 core cycles after the core performs it, a read with its
data and a write once the SRAM has taken the word. A write that completes with
OKAY returns zero on ``hrdata``. ``IDLE`` and ``BUSY`` transfers get a
zero-wait OKAY response. An ERROR response takes two cycles, as AHB-Lite requires.

5.3 Enable and abort
--------------------

Setting ``CTRL.enable`` from 0 starts the input, which then discards beats until
``s_axis_tuser``. Clearing ``CTRL.enable`` takes effect at the next frame
boundary, and only if ``CTRL.enable`` is still 0 there, so a clear that is undone
within the frame has no effect. The input then stops before the next frame and
the engine finishes the frame that it has, including its flush. ``STATUS.busy``
then falls.

Writing 1 to ``CTRL.abort`` stops the input at once. A pixel of which only beat 0
has arrived is dropped. Every accepted pixel completes the depth pipeline. A
frame whose last pixel has been accepted finishes its flush with normal points,
and every other accepted pixel whose point has not left is then emitted in order
as an aborted point. An aborted point has x, y and z zero, bit 55 set, bits 53 and 54
set by its position, and bits 48 to 52 clear. The engine then returns to idle,
``STATUS.busy`` falls, and the input discards beats until ``s_axis_tuser`` if
``CTRL.enable`` is still 1. A frame error performs the same abort.

An abort written while the input is off has no effect, and a write that sets
``CTRL.enable`` from 0 together with ``CTRL.abort`` only starts the input. In
every other state an abort sends its token even with nothing to flush.
``s_axis_tready`` is then low and ``STATUS.busy`` is 1 until the token has
drained, for 44 core cycles at 3 lanes and 43 at 4 lanes, after which the input
discards beats until ``s_axis_tuser``.

5.4 Resets
----------

A reset of one domain alone has the effects listed in the following table.

=============  ================================================================================
Reset          Effect
=============  ================================================================================
``rst_n``      No beat is accepted and no point leaves at any ``clk`` edge after the
               assertion, and ``s_axis_tready`` and ``pt_valid`` stay low until 4 cycles
               after the release. Every register and the engine state return to reset
               values. Table contents are kept, and the staging register is not reset. An
               access that starts or waits while the core is in reset or release gets ERROR
               and is not performed. Where a short reset ends before the request reaches the
               core, the access is performed after the reset and completes with OKAY. A
               waiting access is answered once the core clock has sampled the request in
               reset.
``hresetn``    The core keeps streaming with its configuration. ``hreadyout`` is high and
               ``hresp`` low from the assertion to the release. An access in progress is
               abandoned without a response. If its request had reached the core, the core
               performs it once with its own address and data, otherwise not at all. A
               write takes ``hwdata`` at the first ``hclk`` edge of its data phase only, and
               is not performed if ``hresetn`` is asserted before that edge. A transfer
               with its address phase on one of the first 4 rising edges of ``hclk`` after
               the release gets ERROR and changes nothing. Transfers from the fifth edge on
               are performed.
=============  ================================================================================

An access that the core performs just before its own reset can be answered with
ERROR. The register write then has no effect, because the reset clears it, but a
table write is kept. A table write that completes with OKAY is in the table.

6 Outcome of colliding requests
===============================

The table below lists each resource that two requests can reach in the same cycle,
and the outcome.

=========================  ====================================  =====================================
Resource                   Requests                              Outcome
=========================  ====================================  =====================================
wiggling, column, ray      pixel reads and AHB table access      AHB access gets ERROR while enabled
                                                                 or busy, so the order never matters
``CTRL.abort``             AHB abort and a frame error           one abort is performed
``STATUS.frame_error``     W1C write and a new frame error       the new error wins, bit stays 1
``CTRL.enable``            AHB write while a frame is running    takes effect at the frame boundary
staging register           two table writes of lower parts       the later write is kept
``rst_n`` and AHB access   reset and a pending request           ERROR, or OKAY once a short reset
                                                                 has ended (section 5.4)
=========================  ====================================  =====================================
