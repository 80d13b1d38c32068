=========================================
Hipped-DPE depth engine: specification
=========================================

1 Design
========

Hipped-DPE turns the tap samples of an indirect time-of-flight sensor into
points. Each pixel carries four 12-bit samples (0, 180, 90 and 270 degrees) at
three modulation frequencies. The engine forms a phasor for each frequency,
takes its phase and the amplitude of frequency 0, corrects the phases for
wiggling and column offset, and unwraps them into one distance by scoring twelve
wrap-count hypotheses. It then flags the result against thresholds and against
its eight neighbors, and projects it along the pixel's ray into x, y and z.

The engine is one flat block, ``dpe``, in ASAP7 at 1.0 GHz, of about 50,000
placed cells and eight SRAM macros. Tap beats arrive on a 72-bit AXI4-Stream,
points leave on a 64-bit valid-only stream, and configuration and tables are
loaded through a 32-bit AHB-Lite slave on its own clock. Ports, registers and
word formats are given in the interface document (Hipped-DPE depth engine:
interface). The arctangent and square-root methods follow the accelerator of
the IToF processor paper (Design of Ultra-Low-Power RISC-V Dedicated Processor
for IToF Sensor, Computer Engineering, 2022, section 2.1): an arctangent from an
octant fold, a divide and a lookup table, and a successive-approximation square
root.

1.1 Throughput
--------------

The lane count ``LANES`` sets the size and the rate. A pixel takes one slot of
``S = ceil(12 / LANES)`` cycles. Four lanes were planned, with a slot of 3 cycles
and 333 Mpixel/s. The trial placement gave 61,378 placed cells at 4 lanes and
53,992 at 3 lanes, so this build has ``LANES = 3``, the count nearer the planned
50,000 cells (section 12). The slot is then 4 cycles and the engine accepts
250 Mpixel/s. A 512 x 424 frame takes 868,352 cycles, which is 0.87 ms at
1.0 GHz and clears within the 1 ms motion-latency budget of the sensor.

The flush that emits the last row of a frame runs in the slots of the next
frame's first row, so back-to-back frames sustain exactly ``S`` cycles per pixel.

1.2 Latency
-----------

Every pixel has the same latency from its last tap beat to its corrected
distance, and no unit stalls once a pixel has been accepted. The latency is 38
cycles at 3 lanes and 37 at 4 lanes, within the bound of 40 (section 4). A
point leaves a fixed number of cycles after the last beat of its last neighbor
(section 6), so it leaves one image row plus at most 16 cycles after its
distance while the source
keeps ``s_axis_tvalid`` high through a frame. A gap in the source delays the
waiting points by the length of the gap and never reorders them.

2 Clocks, resets and modes
==========================

The block has two clocks and two modes. The modes are listed in the following
table.

======  ========  ============================  ============================
Mode    ``clk``   ``hclk``                      Case analysis
======  ========  ============================  ============================
func    1.0 ns    2.5 ns, asynchronous to clk   ``scan_en = 0``, ``test_mode = 0``
shift   10 ns     10 ns                         ``scan_en = 1``, ``test_mode = 1``
======  ========  ============================  ============================

2.1 Resets
----------

Each reset is asserted asynchronously into a two-flop synchronizer of its own
domain (``dpe_reset_sync``) and released synchronously. ``test_mode`` bypasses
both synchronizers. Only control state is reset: valid flags, counters, state
machines, handshake flops and configuration registers. Datapath registers have
no reset. Control flops are reset synchronously, because no ASAP7 scan flop has
an asynchronous reset.

Two places take a reset as logic, so that it acts at the assertion and not
three edges later. ``s_axis_tready`` and ``pt_valid`` are gated by the core
synchronizer output, which rises at the assertion of ``rst_n``. The AHB
slave's response registers take ``hresetn`` itself as their synchronous reset,
and ``hreadyout`` and ``hresp`` are forced to OKAY while it is low. AHB-Lite
releases ``hresetn`` synchronously to ``hclk``, so these registers answer a
transfer on the first edge after the release (section 8). The AHB slave takes
``hwdata`` only at the first data-phase edge of a write, so data that a master
drives in reset is never performed (section 8).

The synchronized reset reaches the control flops through a register tree. The
top level holds one leaf register for each unit, and each unit registers its
leaf once more into local copies, each of which drives at most 32 flops. Every
path has the same depth, so the release takes 2 synchronizer cycles and 2 tree
cycles, 4 cycles in all, in each domain. ``rst_n`` and ``hresetn`` must be held
low for at least 2 cycles of their own clock.

2.2 Clock gates
---------------

Every clock gate is an ICG cell behind the wrapper ``dpe_clock_gate``. Its
enable is forced on while the domain's reset is asserted, so that every gated
register sees a clock edge in reset. Its test enable is driven by ``scan_en``,
so that gated registers shift. The AHB address, data and direction hold
registers are the one exception. They are not behind a gate, and their load
enable is made of registers alone (section 8).

2.3 Clock-domain crossings
--------------------------

Register and table accesses cross from ``hclk`` to ``clk`` by a four-phase
request and acknowledge handshake. The request and the acknowledge pass through
two-flop synchronizers (``dpe_sync``). Address, data and direction load into
``hclk`` flops at the edge where the request rises and hold until the next
request, and the read data and response are held stable in ``clk`` flops while
the acknowledge is high, so both are qualified crossings. A level that shows the core in reset or in release
crosses to ``hclk`` through ``dpe_sync`` as well. No other signal crosses.

2.4 Clock tree
--------------

The ``clk`` tree has a trunk placed by the flow from the floorplan, one branch
for each clock gate and one for the free registers of each region, and leaves
built by the tree builder below each branch. The levels are listed in the
following table.

========  ==================================  ======================================================  =======================
Level     Cells                               Placement                                               Drives
========  ==================================  ======================================================  =======================
Root      1 buffer                            At the ``clk`` pin on the north edge                    Centre buffer
Centre    1 buffer                            Centre of the hubs, weighted by their register counts   4 hubs
Hub       4 buffers                           Centre of the region's branches, weighted likewise      Branches of its region
Branch    27 clock gates, 4 free buffers      Centre of the branch's registers                        One leaf tree each
Leaves    Tree builder                        Clusters of at most 24 registers within 40 um           Registers
========  ==================================  ======================================================  =======================

The regions split the core at the median x of the ``clk`` registers, and each
half at its own median y. A gate belongs to the region of its centre, so the
hubs serve from 1,261 to 2,340 registers (R9 placement). A gate thus sits in
the middle of its registers, and the leaf tree below it is as shallow as its
spread allows. A trunk cell or gate whose place falls on a macro or its row
halo moves to the nearest edge outside it. The root stands at the pin, so that
the SoC's driver sees one buffer input and no wire. Root, centre and hubs are
SLVT BUFx24, the tree builder's upper levels SLVT BUFx16f and its leaves LVT
BUFx8. SLVT takes about 8 ps off each level against LVT, and LVT leaves keep
most of the clock power low. The tree builder adds no dummy loads. The clock gates keep the ICGx1 cell of the RTL. Clock nets are
routed on M4 to M7 apart from their pin connections. The tree builder's root
nets carry its non-default rule of double spacing up to the routed ECO, and
the trunk nets have none.

The free registers of a region hang on a buffer at the level of the gates, so
that gated and ungated registers see the same number of cells above their leaf
tree. Once the tree is built, a gate whose registers arrive more than 30 ps
after the mean arrival of ``clk`` at SS moves from its hub to the centre net,
one level up. Then each branch, gated or free, whose registers arrive more
than 15 ps before that mean gets one more buffer ahead of it, in up to six
passes, so that a path between two branches sees little skew. Late branches
are not delayed further.

Each SRAM clock pin leaves the net before the tree and gets a buffer of its own
afterwards, fed from the ungated tree where it arrives about 40 ps before the
register mean at FF, so that a flop beside the macro holds its inputs without
repair. A port register more than 15 ps from the mean at SS moves to a leaf of
its own branch within 25 um that lies nearer the mean, with at most 24
registers on a leaf. The routed ECO gives each port register still more than
45 ps early two clock buffers at its pin. The ``hclk`` tree, 106 registers, is
built by the tree builder alone from its pin.

The scan chains are stitched at placement by clock gate and then by location
(section 13), so consecutive flops share a branch except where a chain passes
from one gate's group to the next, and mostly share a leaf. A hop from QN to
the next SI on one leaf has 10 to 15 ps of hold at FF, under the 16 ps repair
margin, so each hop would take a delay cell. A flop whose QN feeds an SI and
whose setup slack exceeds 60 ps at SS on both its input and its output
becomes SDFHx1 in RVT before hold repair, and its slower clock-to-output
covers the hop. The tree is the same in ``func`` and ``shift``: ``scan_en``
opens every gate, and the reset forces every gate on, so no mode or reset
leaves a branch without edges.

The targets at SS on the sign-off extraction are a mean ``clk`` register
arrival of at most 270 ps, every port register within 50 ps of the mean at
every corner (section 11), and at most 2,000 hold cells, with the hold margin
of 16 ps kept. The margin was checked again on R9: the flow's hold estimate
after global route lay within 11.7 ps of sign-off's at FF for 99.9% of the
15,744 register inputs. The insertion delay is part of the SoC's view of the
block, so the integration notes give it for each corner with every release.

2.5 Carry structure
-------------------

Eight adders in each unwrap lane lie on the period's worst paths: the three
candidate sums (``c0_b`` to ``c2_b``), the mean sum, the three differences
behind it and the hypothesis score (sections 3.7 and 4.2). Their carries are
built as Brent-Kung prefix trees of AO21 and AND2 cells, which the final
mapping keeps. Its area recovery otherwise folds a prefix tree back into a
ripple of up to 22 MAJ cells, 700 ps of the 1,000 ps period at SS for a
candidate sum. The mean sum takes a tree too, because a difference with a
tree waits for the last bit of a rippled mean. Every other adder keeps the
stock map.

The adders are selected in synthesis by the registers or wires that take
their sums, and synthesis stops unless it finds exactly eight in each lane.
A Brent-Kung tree needs about 40% of the cells of a Kogge-Stone tree, which
keeps the starting utilization in the frozen outline of RTL freeze at 56.08%,
within the limit of 56.5%. The map is proved equal to the stock adders for
additions and subtractions of 1 to 33 bits and for the whole lane
(``make carry-equiv``).

3 Arithmetic
============

All arithmetic is integer and exact. ``floor`` rounds toward minus infinity,
``>>>`` is an arithmetic shift, and ``clamp(x, a, b)`` limits x to the range
a to b. The reference model in ``model/`` computes exactly what this section
states.

3.1 Phasor and saturation
-------------------------

For each frequency f, with the samples s0, s180, s90 and s270 of that frequency:

.. code-block:: text

   I_f = s0 - s180            13-bit signed, -4095 to 4095
   Q_f = s90 - s270

A pixel is saturated when any of its 12 samples equals 4095.

3.2 Arctangent
--------------

The phase is the angle of (I, Q) in units of 2^-16 of a cycle. It is formed by
an octant fold, a divide of the smaller magnitude by the larger one, an
interpolated table of the first octant, and an unfold.

.. code-block:: text

   ax   = |I|                                 12 bits
   ay   = |Q|
   swap = ay > ax
   mn   = swap ? ax : ay
   mx   = swap ? ay : ax
   q    = (mx == 0) ? 0 : floor(mn * 2^15 / mx)   0 to 32768, 16 bits
   i    = q >> 9                                0 to 64
   t    = q & 511                               9 bits
   a    = T[i] + ((T[i+1] - T[i]) * t >> 9)     first-octant angle, 2^-20 cycle
   a1   = swap ? 2^18 - a : a                   first-quadrant angle
   p    = a1            when I >= 0 and Q >= 0
          2^19 - a1     when I <  0 and Q >= 0
          2^19 + a1     when I <  0 and Q <  0
          2^20 - a1     when I >= 0 and Q <  0
   phase = ((p + 8) >> 4) mod 2^16              rounded to nearest, ties up

The table has 65 entries, ``T[k] = floor(2^20 * atan(k / 64) / (2 pi) + 0.5)``
for k from 0 to 64, so ``T[0] = 0`` and ``T[64] = 131072``. The entry
``T[65]`` is defined as ``T[64]`` and is only read with ``t = 0``. The zero
phasor gives phase 0.

3.3 Amplitude
-------------

The amplitude is that of frequency 0, ``A = floor(sqrt(I_0^2 + Q_0^2))``, a
13-bit value from 0 to 5791. It is found by successive approximation from bit 12
down to bit 0: a trial value with the next bit set is kept when its square does
not exceed ``I_0^2 + Q_0^2``.

3.4 Wiggling correction
-----------------------

The phase of frequency f selects bin ``b = phase[15:8]`` of the wiggling table,
whose field for f holds a signed 12-bit ``offset`` and a signed 9-bit ``slope``
(interface, section 5.1):

.. code-block:: text

   fraction   = phase[7:0]
   correction = offset + ((slope * fraction) >>> 8)
   phase1     = (phase + correction) mod 2^16

3.5 Column offset
-----------------

The column table holds a signed 16-bit offset for each column c and frequency f:

.. code-block:: text

   phase2 = (phase1 + column_offset[c][f]) mod 2^16

3.6 Scaling
-----------

``RANGE_f`` is the unambiguous range of frequency f in quarter-millimeters
(18 bits):

.. code-block:: text

   d_f = (phase2 * RANGE_f) >> 16              18 bits, below RANGE_f

3.7 Hypothesis score
--------------------

A hypothesis h (0 to 11) holds three wrap offsets ``O[h][f]`` in
quarter-millimeters, written by software as a wrap count times the range of that
frequency. The weights w0, w1 and w2 are 8-bit unsigned and are normally
programmed to sum to 256, so that the weighted mean below is a true mean. For
each hypothesis:

.. code-block:: text

   c_f   = d_f + O[h][f]                                 19 bits unsigned
   m     = (w0 * c_0 + w1 * c_1 + w2 * c_2) >> 8         21 bits unsigned
   r_f   = clamp(c_f - m, -2047, 2047)                   12 bits signed
   score = w0 * r_0^2 + w1 * r_1^2 + w2 * r_2^2          32 bits unsigned

The winner is the hypothesis with the lowest score, and on equal scores the one
with the lower index. Every lane and every node of the minimum tree compares the
pair (score, h), so the result does not depend on the lane count. The result is:

.. code-block:: text

   distance = min(m_win, 2^18 - 1)                       18 bits, quarter-mm
   residual = score_win                                  32 bits

3.8 Flags
---------

For each pixel:

.. code-block:: text

   amp_low   = A < AMP_MIN
   res_high  = residual > RES_MAX
   saturated = any sample == 4095

The flying-pixel test of point (r, c) looks at the neighbors (r + i, c + j),
with i and j from -1 to 1, not both zero, that lie inside the frame:

.. code-block:: text

   count  = number of neighbors n with |distance_n - distance_(r,c)| > FLY.delta
   flying = (FLY.count != 0) and (count >= FLY.count)

A point is valid when none of ``amp_low``, ``res_high``, ``flying`` and
``saturated`` is set.

3.9 Ray and projection
----------------------

The ray grid has 17 x 15 points spaced 32 pixels apart. For point (r, c):

.. code-block:: text

   gx = c >> 5      fx = c & 31
   gy = r >> 5      fy = r & 31

For each component v of the ray words V(gy, gx), V(gy, gx + 1), V(gy + 1, gx)
and V(gy + 1, gx + 1), named V00, V01, V10 and V11:

.. code-block:: text

   top    = V00 * (32 - fx) + V01 * fx
   bottom = V10 * (32 - fx) + V11 * fx
   ray    = (top * (32 - fy) + bottom * fy) >>> 10     16 bits signed, 14 fractional

The coordinate in millimeters is the distance in quarter-millimeters times the
ray, divided by 2^16, rounded half away from zero and saturated:

.. code-block:: text

   P     = distance * ray                              34 bits signed
   coord = sign(P) * ((|P| + 2^15) >> 16)
   out   = clamp(coord, -32768, 32767)

x, y and z are formed alike from the three ray components. An aborted point has
x, y and z equal to zero.

4 Pipeline
==========

The depth pipeline runs from the tap beats to the corrected distance, and the
point stage from the distance to the point word. The units are listed in the
following table in data-flow order. The latency of each unit is counted in
cycles from its input to its output, and the sum runs from the cycle in which
beat 1 of a pixel is accepted.

=================  ===========  ==========================================================  =========
Unit               Module       Function                                                    Cycles
=================  ===========  ==========================================================  =========
Input              dpe_axis_in  beat capture, counters, framing checks, ``s_axis_tready``   1
Phasor             dpe_phasor   I and Q of the three frequencies, one frequency a cycle     1
Arctangent         dpe_atan     fold, divide (``dpe_divide``), table, unfold, round         12
Frequency skew                  frequencies 1 and 2 follow frequency 0 by 1 and 2 cycles    2
Wiggling           dpe_wiggle   table read by bin, offset plus slope times fraction         4
Column offset      dpe_column   offset read ahead from the column tag                       1
Scale              dpe_scale    phase times range, then the three distances in parallel     3
Unwrap             dpe_unwrap   ``LANES`` lanes (``dpe_lane``) and the minimum tree         14
Total                                                                                       38
Amplitude          dpe_sqrt     successive approximation, delayed to align with the result  parallel
=================  ===========  ==========================================================  =========

The total is 38 cycles at the 3 lanes of this build, and 37 at 4 lanes, whose
unwrap takes 13 cycles, against the bound of 40.
The frequencies share one arctangent, wiggling, column and scale path, one
frequency a cycle, so the wiggling table is read three times in each slot. The
scale unit collects the three distances and hands them to the unwrap unit
together. Lane l scores hypotheses l, l + LANES and so on, one a cycle, and keeps
its minimum. The unwrap latency includes the result register.

4.1 Unit latencies and tags
---------------------------

Every unit has a fixed latency and a valid flag. ``dpe_depth`` wraps the depth
pipeline. It carries each pixel's tags (column, first of frame, last of frame,
saturated and abort token) alongside the data in delay lines, feeds the column
unit its column 3 cycles ahead of the phase of frequency 0, and delays the
amplitude to meet the result.

A stage holds about 830 ps of logic and wire at the slow corner after
uncertainty, clock-to-output, setup and derate. The divide retires two quotient
bits a stage with log-depth carries, and synthesis leaves out the platform's
full-adder map, because a rippled 15-bit step alone takes about 650 ps. A divide
stage that misses becomes three bits in two stages. SRAM inputs come straight
from flops and SRAM outputs go straight into flops, because the 218 ps access
(240 ps derated) leaves little of the period for wire.

4.2 Lane copies
---------------

The three distances, the slot index and the three weights fan out into every
lane. Each lane registers its own copies, and each multiplier of a lane has its
own copy of the weights, so that no flop drives more than 32 sinks. The copies
carry the ``keep`` attribute, and synthesis keeps them from merging.

5 Input and control
===================

5.1 Accepting pixels
--------------------

The input unit accepts beat 0 and beat 1 of a pixel and passes the pixel on in
the cycle after beat 1. It spaces pixels at least ``S`` cycles apart by holding
``s_axis_tready`` low, so a gapless source gets exactly one pixel each slot. It
counts columns and rows against ``FRAME`` and checks ``s_axis_tuser`` and
``s_axis_tlast`` on every beat (interface, section 2.1).

5.2 Enable, abort and frame errors
----------------------------------

The input unit has the states listed in the following table.

==========  ======================  ===============================================
State       ``s_axis_tready``       Leaves when
==========  ======================  ===============================================
OFF         low                     ``CTRL.enable`` is 1: to SEEK
SEEK        high, beats discarded   a beat with ``s_axis_tuser``: to FRAME
                                    ``CTRL.enable`` is 0: to OFF
FRAME       high, spaced by ``S``   last beat of the frame: to BETWEEN
BETWEEN     high if enabled         beat 0 with ``s_axis_tuser``: to FRAME
                                    ``CTRL.enable`` is 0: to OFF
ABORT       low                     token sent and the engine drained: to SEEK or OFF
==========  ======================  ===============================================

An abort or a frame error in any state but OFF goes to ABORT. ABORT sends one
abort token down the depth pipeline behind the last accepted pixel. The token
reaches the point stage after every accepted pixel, which then emits every
pending point as an aborted point, one a slot. The input leaves ABORT when the
token has been sent and the depth pipeline and point stage are empty.

6 Point stage
=============

6.1 Line buffers and window
---------------------------

The point stage keeps the two previous rows in the line buffers ``u_line0`` and
``u_line1``, two pixels a word. Each pixel takes 32 bits: distance in [17:0],
``amp_low`` in [18], ``res_high`` in [19] and ``saturated`` in [20]. Row r is
written to buffer r mod 2 of a row count that runs on across frames, over the
word of row r - 2 that was read for the same column pair. A 3 x 3 window of
registers holds the neighborhood of the point being tested.

6.2 Emission
------------

The arrival of pixel (r, c) at the point stage emits point (r - 1, c - 1), whose
last neighbor it is. At column 0 it emits point (r - 2, W - 1) instead, the last
point of the row before. The point of the first row of a frame is emitted when
the second row arrives, so the first row of a frame emits nothing of its own.

After the last pixel of a frame the point stage runs W + 1 flush slots at the
pixel rate. They emit the last point of row H - 2 and then every point of row
H - 1, as if a row H without pixels had arrived. The flush runs on its own slot
timer while the next frame's first row arrives. That row emits no points, and its
line-buffer writes reach each column pair after the flush has read it, so the
engine keeps the input open and sustains ``S`` cycles per pixel across frames.
``STATUS.busy`` falls after the last point of the frame has left.

Pixels on the frame border compare only the neighbors that exist. The flying
test and the ray multiply together take at most 12 cycles from the arrival of the
last neighbor to ``pt_valid``, so a point leaves ``(W + 1) S + 12`` cycles after
its distance at most, which is one row plus ``S + 12 <= 16`` cycles.

6.3 Ray grid
------------

The ray grid is kept in four banks (``u_ray0`` to ``u_ray3``) by row and column
parity, at bank address ``{gy[3:1], gx[4:1]}``. The four corners of any pixel's
cell lie in four different banks and are read in one cycle. The ray depends only
on the point's coordinates, which follow raster order, so the ray unit computes
rays ahead of the emission and holds them until the distance is ready.

7 Memories
==========

The eight macros are the platform's fakeram abstracts. Each sits behind a
wrapper (``dpe_sram_256x64``, ``dpe_sram_256x128``, ``dpe_sram_128x64``)
around the macro instance ``u_macro``. The project's behavioral model of each
macro writes the whole word, because the shipped models OR a write into the old
word and ``fakeram7_128x64`` ships none. The macros' Liberty is typical only, so
the SDC derates them by 10% and every figure that rests on them is an estimate.
The memories are listed in the following table.

===========  =================  ===================  ==========================================
Instance     Macro              W x H (um)           Accesses per pixel
===========  =================  ===================  ==========================================
u_wiggle     fakeram_256x64     16.72 x 42.0         3 reads
u_column     fakeram_256x128    16.72 x 84.0         1 read
u_line0      fakeram_256x64     16.72 x 42.0         1 read and 1 write per 2 pixels
u_line1      fakeram_256x64     16.72 x 42.0         1 read and 1 write per 2 pixels
u_ray0..3    fakeram7_128x64    16.72 x 21.6         1 read each, ahead of emission
===========  =================  ===================  ==========================================

The wiggling table is busy in every cycle of a frame at 4 lanes, so table reads
and writes through AHB are allowed only while the engine is disabled and idle.
A table access from AHB takes the SRAM for one cycle and is answered 3 cycles
after the request, a read with its data and a write after the SRAM edge that
takes it.

8 Register access
=================

The AHB slave (``dpe_ahb``) takes address and direction at the address phase
and ``hwdata`` at the first data-phase edge of a write, copies them into hold
registers as it raises the request, and holds ``hreadyout`` low until the
acknowledge returns. The core side (``dpe_regs``) performs the access in the
cycle after the synchronized request rises, decides the response, and raises
the acknowledge with the read data and response held. The access rules are in the interface
document, section 5.2.

The hold registers have no reset and load only while the handshake is idle:
request low, synchronized acknowledge low, and the leaf register of the
``hclk`` reset tree low. A write loads them no earlier than the edge after its
first data-phase edge, where its data was taken. The load enable and the set of
the request are made of registers alone, so at each ``hclk`` edge either every
hold register loads and the request rises, or none loads and the request stays
low. An assertion of ``hresetn`` reaches them only through the leaf register,
which clears the request one edge later. An assertion before the first
data-phase edge of a write is in the leaf register by the next edge, so that
write is never launched, and one after it leaves the write with the data taken
at that edge. A request raised before an AHB reset reaches the core
within 3 core cycles, and the leaf register blocks loads for at least 4
``hclk`` cycles (10 ns), so the core reads the address and data before any later
load. The AHB side raises a new request only after the synchronized acknowledge
has fallen, so the core finishes its half of the handshake first.

The response registers of the AHB slave take ``hresetn`` itself (section 2.1).
A transfer taken while the leaf register or its local copy is still set gets
ERROR, which covers the first 4 rising edges of ``hclk`` after the release, so
no transfer completes with OKAY without being performed.

While the core is in reset or release, its acknowledge follows the request
with an ERROR response and nothing is performed, so a request that meets a core
reset is refused from the core side. A table access is answered from a delay
line 3 cycles after the core performs it. The table units' reset copies have
the depth of the register unit's own, so a reset that clears a unit's write
enable before the SRAM edge also clears the delay line, and the write gets
ERROR. The core's copy of the last request seen
follows the request in reset too, so a request refused in reset is never
performed later, and a request that rises in the first cycle after the release
is performed once. The AHB side also refuses a new access locally while the
synchronized core-reset level is high. A waiting access therefore stalls for as
long as ``rst_n`` is held low, which requires the core clock to run during reset.

9 Floorplan
===========

Data flows west to east. The front end sits by the west pins, the unwrap lanes in
the middle, and the filter, ray and output stage by the east pins. The AHB slave
and registers sit under the north pins, and the scan ports are on the south edge.

Macros stand flush with a core edge with their pin edges facing the logic. The
fakeram pins are all on one side edge (M4), so each pair stands back to back with
one macro mirrored. The column and wiggling SRAMs pair on the south edge in the
west half, and the two line buffers pair on the south edge east of center. The
four ray banks form a 2 x 2 block on the north edge near the north-east corner,
east of the AHB pins, so that the south edge keeps open stretches for logic.
The lower banks stand 2.16 um below the upper ones, inside the row halo,
because abutted banks put the lowest read-data pin of an upper bank too close
to the bank below for M4 spacing.
Every macro pin edge faces an open channel of at least 10 um under a soft
blockage, which leaves room for the hold buffers at the SRAM inputs. The 84 um
column SRAM leaves a band of about 34 um above it for the front end to reach the
lanes.

9.1 Outline
-----------

The outline is a 1.5:1 landscape rectangle at 56% starting utilization, counting
standard cells and macros over the core. The macros take 4,955 um2:

.. code-block:: text

   u_column             16.72 x 84.0   1,404.5 um2
   u_wiggle, u_line0/1  16.72 x 42.0   3 x 702.2 um2
   u_ray0..3            16.72 x 21.6   4 x 361.2 um2
   total                               4,955 um2

With about 51,000 cells of 0.13 um2 the standard cells take about 6,700 um2, so
the core is about (6,700 + 4,955) / 0.56 = 20,800 um2, or 177 x 118 um. The
outline is computed from the measured synthesis area at RTL freeze and then
fixed.

10 Power grid
=============

The grid ends on M7, because M8 and M9 belong to the SoC. M1 and M2 follow the
rows, M5 and M6 form the mesh, and the M7 straps are the block's power pins. The
SoC's M8 straps are taken as one VDD and one VSS strap every 21.6 um, so the block
is fed only where these cross its M7 straps. Macros connect from their M4 pins
through M5. Static drop must stay within 3% per rail with 5 mW for the 256x128
SRAM, 4 mW for each 256x64 and 3 mW for each 128x64. The ray block puts 12 mW
into about 1,450 um2, so the grid is checked there first.

11 Timing
=========

The SDC is in ps and fF. Uncertainty is 30 ps for setup and 8 ps for hold, with
5% derates on cells and nets early and late and 10% on the SRAMs. The port budgets
are 400 ps on the tap stream, 450 ps on the point stream and 1.25 ns each way on
the AHB, counted from the mean clock arrival. Every register on a port path is
clocked within 5% of the period of the mean arrival of its clock at every
corner, 50 ps on ``clk`` and 125 ps on ``hclk``, so that the budgets hold for
each port bit. In ``shift`` every port has 20% of the 10 ns period. Crossings between ``clk`` and ``hclk`` carry ``set_max_delay
-ignore_clock_latency`` and ``set_false_path -hold``. Setup is judged at SS
0.63 V 100 C, and hold at SS and FF.

The flow times one SDC with ``scan_en`` and ``test_mode`` free, so that the scan
paths get hold repair. In that flow mode only, ``scan_en`` has a setup multicycle
of 10 core cycles with its hold check at the launch edge, because it changes
only while the clocks run at the 10 ns shift period. The sign-off modes hold
``scan_en`` by case analysis in ``func`` and time it at 10 ns in ``shift``, so the
multicycle is never part of the sign-off constraints.

12 Size
=======

The unit estimate below sets the planned size. The trial synthesis and placement
check it and fix ``LANES``.

========================================  ========
Unit                                      Cells
========================================  ========
Input, phasor, arctangent, amplitude      10,000
Wiggling, column, scale                   5,000
Unwrap, 4 lanes and minimum               25,000
Filter and ray                            8,000
AHB, registers, clock gates               3,000
Total                                     51,000
========================================  ========

13 Test
=======

Scan uses 16 chains: 15 in the ``clk`` domain and one in the ``hclk`` domain,
stitched by clock gate and then by location, each with a port buffer at its
input and output pins, with no chain ending on a synchronizer's first stage. The
reference model is bit-exact and generates the test vectors. The top-level
testbench checks every point word against the model. The latency from the last
tap beat to the corrected distance is measured by a bench of ``dpe_depth`` at its
own ports, and the point latency at the top.
