Zeunerite-PAD interface
=======================

Zeunerite-PAD reads the six faces of a cube-map frame over an AXI4 master port,
computes a guard band around every face by projecting each guard position onto
the neighboring face and filtering it with a bicubic kernel, and writes the
padded samples back over the same port. It is controlled by a 64-bit
AXI4-Stream command input and reports on a 32-bit AXI4-Stream status output.
This note gives everything that can be seen at the ports of the top level
(``zpad_top``) and of the slice partition (``zpad_slice``).

Clocking and reset
------------------

Every port of both levels is synchronous to ``clk``. In shift mode the same pin
carries the 200 MHz scan clock. ``rst_n`` is the active-low reset of the whole
block and also the ARESETn of the frame port and of both streams.

Conventions
-----------

- A transfer takes place on a rising edge of ``clk`` at which both valid and
  ready are 1.
- Samples are 10-bit unsigned values stored in 16-bit little-endian
  containers, with the upper six bits zero. A 512-bit beat holds 32 samples,
  sample ``k`` in bits ``16k+9`` to ``16k``.
- Planes are numbered 0 (Y), 1 (Cb) and 2 (Cr). Faces are numbered 0 to 5.
  Face edges are numbered 0 (top), 1 (right), 2 (bottom) and 3 (left).

Top-level ports
---------------

Clock, reset and test
~~~~~~~~~~~~~~~~~~~~~

=================  =====  =====  ==================================================
Port               Dir    Width  Description
=================  =====  =====  ==================================================
``clk``            in     1      core clock, 1.485 GHz (scan clock in shift mode)
``rst_n``          in     1      reset, active low, asserted asynchronously
``scan_en``        in     1      scan shift enable, 0 in functional mode
``test_mode``      in     1      test mode, 0 in functional mode
``scan_in``        in     40     scan chain inputs
``scan_out``       out    40     scan chain outputs
=================  =====  =====  ==================================================

Chains 0 to 7 are the top's own. Chains ``8 + 8s + k`` are chain ``k`` of slice
``s``.

Frame port (AXI4 master)
~~~~~~~~~~~~~~~~~~~~~~~~

======================  =====  =====  ============================================
Port                    Dir    Width  Value or use
======================  =====  =====  ============================================
``m_axi_arid``          out    2      slice number of the request
``m_axi_araddr``        out    40     byte address, a multiple of 64
``m_axi_arlen``         out    8      always 0 (single beat)
``m_axi_arsize``        out    3      always 6 (64 bytes)
``m_axi_arburst``       out    2      always 1 (INCR)
``m_axi_arvalid``       out    1
``m_axi_arready``       in     1
``m_axi_rid``           in     2      slice number of the returned beat
``m_axi_rdata``         in     512
``m_axi_rresp``         in     2      any value other than 0 is an error
``m_axi_rlast``         in     1      ignored (every read is one beat)
``m_axi_rvalid``        in     1
``m_axi_rready``        out    1      1 whenever the block is out of reset
``m_axi_awid``          out    2      always 0
``m_axi_awaddr``        out    40     byte address, a multiple of 64
``m_axi_awlen``         out    8      beats minus one, at most 15
``m_axi_awsize``        out    3      always 6
``m_axi_awburst``       out    2      always 1 (INCR)
``m_axi_awvalid``       out    1
``m_axi_awready``       in     1
``m_axi_wdata``         out    512
``m_axi_wstrb``         out    64     set only on guard samples
``m_axi_wlast``         out    1
``m_axi_wvalid``        out    1
``m_axi_wready``        in     1
``m_axi_bid``           in     2      ignored
``m_axi_bresp``         in     2      any value other than 0 is an error
``m_axi_bvalid``        in     1
``m_axi_bready``        out    1      1 whenever the block is out of reset
======================  =====  =====  ============================================

Command stream (AXI4-Stream slave)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==========================  =====  =====
Port                        Dir    Width
==========================  =====  =====
``s_axis_cmd_tdata``        in     64
``s_axis_cmd_tvalid``       in     1
``s_axis_cmd_tready``       out    1
``s_axis_cmd_tlast``        in     1
==========================  =====  =====

Status stream (AXI4-Stream master)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==========================  =====  =====  ==============================
Port                        Dir    Width  Value
==========================  =====  =====  ==============================
``m_axis_sts_tdata``        out    32
``m_axis_sts_tvalid``       out    1
``m_axis_sts_tready``       in     1
``m_axis_sts_tlast``        out    1      always 1 (one-beat packets)
==========================  =====  =====  ==============================

Frame layout in memory
----------------------

Each plane ``p`` of each face ``f`` is stored as a padded square image of
``W_p = N_p + 2 G_p`` lines of ``W_p`` samples. Luma has the configured face
size ``N`` and guard width ``G``. Chroma is 4:2:0, so ``N_p = N/2`` and
``G_p = G/2`` for planes 1 and 2. Sample ``(x, y)`` of the padded image, with
``0 <= x, y < W_p``, lies at byte address

    ``base_p + f * stride_p + y * pitch_p + 2 x``

where ``base_p``, ``stride_p`` and ``pitch_p`` come from the configuration.
The face interior is the square ``G_p <= x, y < G_p + N_p``. Every other sample
of the padded image is a guard sample. The block writes only guard samples and
uses only interior samples, although its reads are whole beats that can cover
guard samples next to the interior. A read can also be the beat that follows a
line's last interior beat, which holds guard samples alone.

Command packets
---------------

A packet is a sequence of beats ending with ``tlast``. The opcode is in bits
63 to 60 of the first beat. Fields not listed are ignored.

Configuration packet (opcode 1, ten beats)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=======  ========  ===================================================
Beat     Bits      Field
=======  ========  ===================================================
0        63:60     opcode, 1
0        10:0      ``N``, luma face size in samples
0        23:16     ``G``, luma guard width in samples
1 to 3   47:0      adjacency entries ``8(b-1)`` to ``8(b-1)+7``, six bits each
4+2p     39:0      ``base_p``, byte address of plane ``p`` of face 0
5+2p     31:0      ``stride_p``, bytes from one face to the next
5+2p     47:32     ``pitch_p``, bytes from one padded line to the next
=======  ========  ===================================================

Adjacency entry ``e = 4f + edge`` describes edge ``edge`` of face ``f``. Its
bits 2 to 0 give the neighboring face, bits 4 and 3 the neighbor's edge that is
shared, and bit 5 is set when the lateral direction reverses across the edge
(see Projection). Entry ``e`` lies in bits ``6(e mod 8)+5`` to ``6(e mod 8)`` of
its beat.

The packet is accepted when all of the following hold. Otherwise it is
dropped:

- ``N`` is a multiple of 32 from 64 to 1920.
- ``G`` is a multiple of 32 from 32 to 128, and ``G <= N/2``.
- Every neighboring face is 0 to 5, no face is its own neighbor, and the four
  edges of a face have four different neighboring faces, as on a cube. (A
  corner tile then has its two footprints on two different faces, and each
  fits the source cache's 72-sample window.)
- ``base_p``, ``stride_p`` and ``pitch_p`` are multiples of 64, and
  ``pitch_p >= 2 W_p``.

The images of all planes and faces must lie apart and below 2^40. The block
does not check this, and its output is otherwise undefined.

Pad command (opcode 2, one beat)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=======  ========  ==============================================
Beat     Bits      Field
=======  ========  ==============================================
0        63:60     opcode, 2
0        15:0      tag, returned in the completion status
=======  ========  ==============================================

A pad command pads planes 0, 1 and 2 of all six faces.

Malformed packets
~~~~~~~~~~~~~~~~~

A packet is malformed when its opcode is neither 1 nor 2, when ``tlast``
arrives before its last beat (short), when its last beat arrives without
``tlast`` (long), or when a configuration field fails the rules above. A short
or long configuration packet reports that reason, whatever its fields. A long
packet, and a packet with an unknown opcode, is dropped together with every
following beat up to and including the next beat with ``tlast``. A malformed
packet changes nothing but the status output, and its status word is sent when
the beat with ``tlast`` that closes it has been taken.

Configuration and pad order
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Packets take effect in the order in which they arrive.

- A configuration packet is collected in a staging register and copied to the
  shadow configuration only when its last beat arrives with ``tlast`` and all
  fields are valid.
- A pad command copies the shadow configuration to the active one when it
  starts, and the slices and the write path use only the active one.
- The first beat of a pad command is not accepted while an earlier pad command
  is still running. This holds every first beat with opcode 2, whatever its
  ``tlast``. A configuration packet that arrives during a pad command is
  accepted and affects only later pad commands.
- A pad command that arrives before any configuration packet has been accepted
  since reset is rejected.

Status words
------------

Each event gives one status word, sent as a one-beat packet. Words leave in
the order of their events.

=======  =====================  ==============================================
[31:28]  Event                  Other fields
=======  =====================  ==============================================
1        configuration taken    none
2        pad command finished   [24] read error, [25] write error, [15:0] tag
3        packet dropped         [27:24] reason: 1 short, 2 long, 3 opcode,
                                4 field
4        pad command rejected   [15:0] tag
=======  =====================  ==============================================

Bits not listed are 0. A pad command finishes two cycles after its last write
response has been received. The word of a packet that closes in the cycle
after a pad command finishes can leave before or after the completion word.
The read and write error bits say that at least
one response of that pad command had a nonzero ``rresp`` or ``bresp``. The
block uses the data of a beat with a read error as it arrives and writes every
beat whatever its response.

Status words wait in a four-entry queue, whose first entry is the word shown
on the status port. While the queue is full, the command input holds
``s_axis_cmd_tready`` at 0 before the last beat of any packet, and a finished
pad command waits to report. No status word is ever lost. When a packet's
word and a completion word arise in the same cycle, the packet's word goes
first. ``s_axis_cmd_tready`` is registered, so a beat that directly follows a
transfer can be held for one cycle even when the block could take it.

Projection and filtering
------------------------

All arithmetic below is on integers, and it defines the block's output bit by
bit. ``>>`` is an arithmetic shift to the right (floor division by a power of
two). Quantities are given for plane ``p`` with ``N_p`` and ``G_p``.

Guard position
~~~~~~~~~~~~~~

Only guard samples are projected. For a guard sample at padded position
``(x, y)`` let ``fx = x - G_p`` and
``fy = y - G_p``. Its horizontal overhang ``uh`` and vertical overhang ``uv``
are given in half samples, so they are odd:

- ``uh = -2 fx - 1`` if ``fx < 0``, ``uh = 2 (fx - N_p) + 1`` if
  ``fx >= N_p``, else 0.
- ``uv = -2 fy - 1`` if ``fy < 0``, ``uv = 2 (fy - N_p) + 1`` if
  ``fy >= N_p``, else 0.

If ``uh >= uv`` the sample belongs to the left or right edge, with overhang
``u = uh`` and lateral offset ``v = 2 fy + 1 - N_p``. Otherwise it belongs to
the top or bottom edge, with ``u = uv`` and ``v = 2 fx + 1 - N_p``. ``v`` is
measured in half samples from the middle of the edge, positive towards larger
``x`` or ``y``. In a corner tile the edge can change inside a row.

Reciprocal and multiplies
~~~~~~~~~~~~~~~~~~~~~~~~~

With ``h = N_p / 2`` the neighbor point lies ``h u / (h + u)`` from the shared
edge and ``h v / (h + u)`` along it. In fixed point:

- ``R = floor(N_p * 65536 / (N_p + u))``, 16 bits.
- ``d16 = (u * R + 4096) >> 13``, the distance in 1/16 sample.
- ``l16 = (v * R + 4096) >> 13``, the lateral offset in 1/16 sample.

Neighbor position
~~~~~~~~~~~~~~~~~

The adjacency entry of the source face and edge gives the neighbor face
``nf``, its edge ``ne`` and the flip bit. With ``s16 = d16 - 8`` and
``t16 = l16' + 8 N_p - 8``, where ``l16' = -l16`` if the flip bit is set and
``l16`` otherwise, the position on the neighbor face interior in 1/16 sample is:

======  ========================  ========================
``ne``  ``x16``                   ``y16``
======  ========================  ========================
0       ``t16``                   ``s16``
1       ``16 (N_p - 1) - s16``    ``t16``
2       ``t16``                   ``16 (N_p - 1) - s16``
3       ``s16``                   ``t16``
======  ========================  ========================

The integer positions are ``ix = x16 >> 4`` and ``iy = y16 >> 4`` and the
phases are ``px = x16 & 15`` and ``py = y16 & 15``.

Bicubic filter
~~~~~~~~~~~~~~

Tap ``k`` (0 to 3) of each axis lies at ``ix - 1 + k`` and ``iy - 1 + k``,
clamped to ``0 .. N_p - 1``, so a tap outside the face interior takes the edge
sample. With ``S(a, b)`` the interior sample at column ``a`` and line ``b`` of
face ``nf`` and ``C[phase][k]`` from the table below:

- ``H_r = sum over k of C[px][k] * S(clamp(ix - 1 + k), clamp(iy - 1 + r))``
- ``V = sum over r of C[py][r] * H_r``
- output ``= min(max((V + 2048) >> 12, 0), 1023)``

======  ====  ====  ====  ====
Phase   C0    C1    C2    C3
======  ====  ====  ====  ====
0       0     64    0     0
1       -2    64    2     0
2       -3    61    6     0
3       -4    59    10    -1
4       -4    56    14    -2
5       -5    51    20    -2
6       -5    47    25    -3
7       -4    41    30    -3
8       -4    36    36    -4
9       -3    30    41    -4
10      -3    25    47    -5
11      -2    20    51    -5
12      -2    14    56    -4
13      -1    10    59    -4
14      0     6     61    -3
15      0     2     64    -2
======  ====  ====  ====  ====

The table is the Catmull-Rom kernel (a = -0.5) at phase/16, scaled by 64 and
rounded to the nearest integer with ties to even (phases 4 and 12 have exact
ties), with the rounding error of each phase added to its largest tap so that
every phase sums to 64.

Write stream
------------

Tiles, segments and runs
~~~~~~~~~~~~~~~~~~~~~~~~

The padded image of a plane is cut into 16x16 tiles. Tile ``(tx, ty)`` covers
``16 tx <= x < 16 tx + 16`` and ``16 ty <= y < 16 ty + 16``. Because ``G_p``
and ``N_p`` are multiples of 16, a tile holds only guard samples or only
interior samples, and only guard tiles are computed.

A tile row ``ty`` in the top or bottom band (``ty < G_p/16`` or
``ty >= (G_p + N_p)/16``) is one segment of ``W_p/16`` tiles. A tile row in
the side band has two segments, the left one (``tx < G_p/16``) and the right
one (``tx >= (G_p + N_p)/16``). Each segment is cut from the left into runs of
at most four tiles. The run is the unit of dispatch and of writing. A slice
can be given its next run as soon as every tile of its current run has been
sent to it.

Order
~~~~~

Each run goes whole to one slice, to a slice with no run still waiting to be
issued, chosen in rotating order among those.

Runs are written in this order: plane 0, 1, 2; within a plane face 0 to 5;
within a face tile row ``ty`` from 0; within a tile row segments and runs from
left to right. For each run, lines 0 to 15 are written in order, and each line
is one or more bursts. The write address channel and the write data channel
keep that order, each on its own: a burst's data beats are offered whether or
not its address has been accepted, and the block never waits for
``m_axi_awready`` before asserting ``m_axi_wvalid``. All writes use ID 0. While ``m_axi_wvalid`` is 0,
``m_axi_wlast`` is 0 and the other write payload is undefined.

Bursts and strobes
~~~~~~~~~~~~~~~~~~

The line ``y`` of a run covers samples ``x_a <= x < x_b``. Its beats are those
of the padded line from ``floor(x_a/32)`` to ``floor((x_b - 1)/32)``. A burst
ends at the last beat, after 16 beats, or before a beat whose address is a
multiple of 4096, whichever comes first. A strobe bit is set exactly for the
bytes of samples with ``x_a <= x < x_b``, so no face interior byte and no byte
outside the run is written. Bytes without a strobe carry 0.

Memory model of the workload
----------------------------

The throughput figure is measured with this memory model, which the testbench
implements:

- Read addresses and write addresses are accepted in the cycle they are
  offered (``arready`` and ``awready`` are 1).
- Each read's beat becomes due 40 to 120 cycles after its address was
  accepted, the delay drawn uniformly. Beats of one ID return in request
  order, so a beat that falls due before an earlier beat of its ID waits for
  it, and beats of different IDs interleave. At most one beat returns in a
  cycle.
- ``wready`` is 1. Each burst's response follows its last beat after 20
  cycles. Responses are OKAY.

The workload's cycle count runs from the first beat of its configuration
packet to the last write response.

Requests that meet
------------------

============================================  ================================================
Case                                          Outcome
============================================  ================================================
Two slices request a read in one cycle        The read arbiter grants them in rotating order.
                                              The order is free; each slice's beats return
                                              in its own request order.
A pad write and a source read of one address  Happens in every pad command: a read beat of a
                                              face's first or last column can cover guard
                                              samples that the same command writes. The order
                                              between them is free. No tap ever uses such a
                                              sample, since taps are clamped to the interior.
Configuration packet during a pad command     Accepted into the shadow, used from the next
                                              pad command on.
Pad command during a pad command              Held (``tready`` 0) until the first finishes.
Status queue full                             Command input stalls before each packet's last
                                              beat; completion waits. Nothing is lost.
Read response with an error                   The data are used and the error is reported.
Write response with an error                  Reported; no write is repeated.
An R beat or B response that answers no       A protocol error of the memory. The block's
request                                       behavior is then undefined.
Any transfer offered during reset or in the   Not taken: every valid and ready output is 0
cycles before the block leaves reset          until the block leaves reset.
============================================  ================================================

Slice ports
-----------

All functional ports of the slice are registered inside the slice, and the top
drives and samples them from registers.

=====================  =====  =====  ============================================
Port                   Dir    Width  Description
=====================  =====  =====  ============================================
``clk``                in     1      core clock
``rst_n``              in     1      synchronous reset, active low, from the
                                     top's reset pipeline
``tile_valid``         in     1      a tile descriptor is offered (no ready: the
                                     top holds credits)
``tile_plane``         in     2      plane
``tile_face``          in     3      face
``tile_x``             in     8      ``tx``
``tile_y``             in     8      ``ty``
``tile_slot``          in     5      write combiner slot of the tile
``tile_credit``        out    1      one-cycle pulse: a tile queue entry was
                                     freed
``tile_done``          out    1      one-cycle pulse: the last row of a tile was
                                     accepted on ``row_``
``rreq_valid``         out    1      read request
``rreq_ready``         in     1
``rreq_plane``         out    2
``rreq_face``          out    3
``rreq_line``          out    12     padded line ``y``
``rreq_column``        out    7      beat column, ``x / 32``
``fill_valid``         in     1      a read beat for this slice, in request order
``fill_data``          in     320    sample ``k`` of the beat in bits ``10k+9`` to
                                     ``10k``; the top keeps only the ten sample
                                     bits of each container, and the bits hold
                                     a beat only while ``fill_valid`` is set
``row_valid``          out    1      one tile row of 16 samples
``row_ready``          in     1
``row_slot``           out    5      combiner slot of the tile
``row_line``           out    4      row within the tile
``row_data``           out    160    sample ``k`` in bits ``10k+9`` to ``10k``
``cfg_face_size``      in     11     ``N`` (luma), may change at the latest in
                                     the cycle of ``cfg_clear``, and stays
                                     stable until the slice is idle again
``cfg_guard``          in     8      ``G`` (luma), may change at the latest in
                                     the cycle of ``cfg_clear``, and stays
                                     stable until the slice is idle again
``cfg_adjacency``      in     144    adjacency entry ``e`` in bits ``6e+5`` to
                                     ``6e``, may change at the latest in the
                                     cycle of ``cfg_clear``, and stays stable
                                     until the slice is idle again
``cfg_clear``          in     1      one-cycle pulse at the start of each pad
                                     command, given only while the slice is
                                     idle (both credits returned and a
                                     ``tile_done`` for every tile given):
                                     every cache tag and held word is
                                     invalidated
``scan_en``            in     1
``test_mode``          in     1
``scan_in``            in     8
``scan_out``           out    8
=====================  =====  =====  ============================================

The top gives each slice at most two tiles that it has not returned a credit
for. After reset each slice has two credits. A slice issues reads only for the
tiles in its queue and in progress, and the top returns their beats in
``fill_`` in request order, each ``fill_valid`` cycle carrying one beat. The
slice accepts ``fill_`` in every cycle, since read data have no back-pressure.
Once ``rreq_valid`` or ``row_valid`` is 1, it stays 1 with its payload until
the transfer. A fill may come in any cycle after its request is accepted.
