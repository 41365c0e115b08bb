Zeunerite-PAD specification
===========================

Zeunerite-PAD pads every reconstructed cube-map frame of a 360-degree camera
encoder before the frame serves as a reference. For each of the six faces it
fills a guard band by projecting each guard position onto the neighboring face
and filtering the source there with a separable bicubic kernel. It runs at
1.485 GHz (673.4 ps), ten times the 148.5 MHz pixel clock, in ASAP7, and pads
an 8K frame at 120 fps: a 128-sample luma band and a 64-sample chroma band
around six 1920x1920 faces in 4:2:0, 9,437,184 samples, in under 1.91 million
cycles.

The ports, packets, arithmetic and write stream are defined in the interface
note (Zeunerite-PAD interface). The slice's internals are in the slice note
(Slice microarchitecture). This document covers the structure, clocking,
reset, throughput, floorplan and power of the block.

Levels
------

===========  ===========  =========================================  ============  =======
Level        Module       Instances                                  Cells (plan)  SRAMs
===========  ===========  =========================================  ============  =======
top          zpad_top     one                                        30,000        4
slice        zpad_slice   u_slice0 (NW), u_slice1 (SW), u_slice2     68,000 each   8 each
                          (NE), u_slice3 (SE)
===========  ===========  =========================================  ============  =======

The slice has the parameter ``LANES_PER_SLICE``. It is 2 in the built design,
since one lane per slice gives at most 4 samples a cycle and the workload then
needs at least 46,080 cycles against its limit of 37,161.

Every SRAM is the kit's 256x128 single-port macro behind
``zpad_sram_256x128``. The kit's behavioral model ORs a write into the old
word, so simulation uses the project's own model, which writes plainly and
returns an unknown word after a cycle without access. No register loads the
read data after a cycle in which that SRAM was not read. Clock gates are kit
ICG cells behind ``zpad_clock_gate``, and the reset synchronizer is
``zpad_reset_sync``.

Data flow
---------

1. The command parser takes configuration packets into a staging register and
   copies them to the shadow configuration at a correct ``tlast``. A pad
   command copies the shadow to the active configuration.
2. The tile dispatcher cuts each plane's guard band into 16x16 tiles and hands
   out runs of up to four adjacent tiles in write order. Before a run is
   dispatched its tiles get slots in the write combiner's ring of 32 tile
   slots, so the combiner can always accept every row that a slice produces.
3. Each slice queues two tiles. Its walker computes the next tile's
   footprint, allocates cache slots and issues the reads, while both lanes
   compute the current tile (lane 0 the even rows, lane 1 the odd rows).
4. The read arbiter grants the slices' requests in rotating order and issues
   single-beat reads with the slice number as the ID. Read data are broadcast
   to all slices, and each slice takes the beats with its own ID.
5. Each lane projects its guard position, folds the bicubic taps into the
   face, reads its four cache banks and filters.
6. The write combiner collects tile rows in its four SRAMs and writes each
   run line by line, in write order, with strobes only on guard samples.

Luma and the two chroma planes pass through the same datapath one after the
other. A pad command ends when the last write response of the Cr plane has
arrived, and the status output reports it.

Fill path
---------

Read data reach every slice's banks at a fixed time after the beat is
accepted, so the walker marks a tile ready at a known cycle and no return
queue is needed. ``m_axi_rready`` is 1 whenever the block is out of reset.

=========================  ==========================  ==================
Edge after the beat        Register                    Place
=========================  ==========================  ==================
0                          frame-port R register       north band
1                          broadcast register          hub
2                          slice input register        slice port corner
3                          bank write register         SRAM pin channel
4 to 6                     SRAM writes of up to three
                           words
=========================  ==========================  ==================

Clocks and modes
----------------

=====  =========  ===========  ========  ===================
Mode   SDC clock  Source port  Period    Uncertainty (setup,
                                         hold)
=====  =========  ===========  ========  ===================
func   clk        clk          673.4 ps  20 ps, 8 ps
shift  scan_clk   clk          5.0 ns    20 ps, 8 ps
=====  =========  ===========  ========  ===================

The SoC's test clock controller switches the clk pin between the core PLL and
the tester's 200 MHz shift clock with the clock stopped, so the block has one
clock tree at each level and no functional clock-domain crossing. In func mode
``scan_en`` and ``test_mode`` are held at 0. In shift mode both are 1:
``test_mode`` holds the synchronized reset inactive and ``scan_en`` opens every
clock gate. Both reach the slices unregistered as buffered trees timed in
shift mode.

Setup is signed off at SS (0.63 V, 100 C) and hold at SS and FF, with 5%
derate on cells and nets. The SRAM views are typical only and carry a 10%
derate, so every figure that rests on them is an estimate.

Reset
-----

``rst_n`` is asserted asynchronously. It clears the reset synchronizer at once,
and the synchronizer's output forces every valid and ready output of the top to
0 in the same moment (``m_axi_arvalid``, ``m_axi_awvalid``, ``m_axi_wvalid``,
``m_axi_rready``, ``m_axi_bready``, ``s_axis_cmd_tready`` and
``m_axis_sts_tvalid``). The synchronizer releases two edges after ``rst_n``
rises, and a two-stage pipeline carries the synchronous reset to the top's
logic and to the slices' ``rst_n`` pins. Every control flop has a synchronous
reset. Datapath flops have none, and no valid bit depends on them. Each clock
gate is open while its local reset is asserted, so every flop behind a gate
sees the reset.

A reset ends everything in flight. The configuration is lost, so a pad
command after reset is rejected until a configuration packet has been taken.
Outstanding reads and writes are abandoned, since ``rst_n`` is also the
frame port's ARESETn and the memory resets with the block.

Ports during and after reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=======================================  ====================  =====================
Port                                     During reset          First cycle after
=======================================  ====================  =====================
valid and ready outputs                  0                     0
other outputs                            undefined             undefined
``s_axis_cmd_tready``                    0                     0 until the reset
                                                               pipeline has cleared
=======================================  ====================  =====================

A transfer offered in the first cycle after ``rst_n`` rises waits until the
block leaves reset. It is never lost or taken twice.

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

``rst_n`` must stay low for at least 16 clk cycles with the clock running. The
reset reaches every flop of both levels within seven edges of ``rst_n``
falling:

==================================================  ======
Step                                                Edges
==================================================  ======
synchronizer, which asserts at once and releases    2
after two edges
the top's reset pipeline                            2
the slice's port-corner and unit reset registers    2
one edge behind a clock gate                        1
==================================================  ======

No pipeline has to empty, since every valid bit has a synchronous reset, and
a synchronizer that holds its output low for two edges after ``rst_n`` rises
stretches even a one-cycle pulse over all seven edges (the top's unit bench
checks a one-cycle reset in mid-traffic). The other nine cycles are margin for
the SoC's reset controller and for the memory behind the frame port, which
takes the same ``rst_n`` as its ARESETn.

Throughput
----------

Each lane produces one sample a cycle, so the peak is eight samples a cycle
for the block. The requirement is 62% of that peak.

==========================  ==========  ===========  ===================
Case                        Samples     Cycles at    Limit (cycles)
                                        peak
==========================  ==========  ===========  ===================
128x128 workload            184,320     23,040       37,161
full size (N 1920, G 128)   9,437,184   1,179,648    1,910,000
==========================  ==========  ===========  ===================

The workload pads six 128x128 faces in 4:2:0 with a 32-sample luma band and
a 16-sample chroma band, 720 tiles. Its configuration is given in the
verification plan (Verification), and its memory model in the interface note
(Memory model of the workload). The cycle count runs from the first command
beat to the last write response.

Three things stop a lane: a fill that writes the bank the lane needs in that
cycle (one cycle), a tile whose fills have not all been written when the
lanes are ready for it (the barrier), and a full row output. The read channel
is shared by the four slices at one beat a cycle, so the fill beats per tile
set the floor. The transaction-level model (``model/zpad_throughput.py``)
follows the design cycle by cycle at the level of tiles, requests and beats:
dispatch in write order with runs of up to four tiles, the 32-tile combiner
ring, two-entry tile queues, the walker's footprints, 32 cache slots per slice
with pins and the union refetch, the memory model, the 6-cycle fill path, the
barrier and the bank stalls.

The model gives these figures (``python3 model/zpad_throughput.py --size
workload --seed 1`` and ``--size full --seed 1``). Beats are fill beats per
tile, stall is the slower lane's cycles lost to fill writes per tile, and wait
is the cycles a tile waits at the barrier.

=================  =======  =======  =======  =======  =======  =======
Band               128:     128:     128:     full:    full:    full:
                   beats    stall    wait     beats    stall    wait
=================  =======  =======  =======  =======  =======  =======
luma top, bottom   18.0     11.2     16.6     26.9     15.9     30.8
luma side          23.1     11.4     25.1     23.7     15.5     26.1
luma corner        19.2     12.1     20.6     35.4     23.2     44.1
chroma top, bottom 17.3     12.9     13.5     26.8     15.7     31.9
chroma side        19.6     13.1     16.1     32.7     22.5     39.5
chroma corner      18.0     18.9     13.4     34.3     24.9     39.3
=================  =======  =======  =======  =======  =======  =======

The workload takes 29,188 cycles (seeds 1 to 5 give 28,967 to 29,471), 79%
of its limit. The full size takes 1,630,128 cycles, 85% of its limit, with the
read channel busy in 62% of the cycles. The barrier costs more than the bank
stalls, because one tile of prefetch covers only part of the 40 to 120 cycles
of read latency.

The design parameters were set from the same model. Each row changes one
parameter from the built design.

=========================================  ==========  ============
Change                                     128x128     full size
=========================================  ==========  ============
built design                               29,188      1,630,128
runs of one tile                           30,747      1,791,162
runs of two tiles                          30,163      1,661,291
ring of 16 tiles                           35,035      1,901,493
every fetch reads all three beat columns   37,058      1,984,515
next run only when the slice's run is done 39,081      1,917,556
a busy group waits for release to widen    31,290      1,815,450
=========================================  ==========  ============

So the design reads only the beat columns that a footprint covers, hands a
slice its next run as soon as the current run's tiles have been sent, lets
the union refetch widen a group in use, and keeps the ring at 32 tiles. The
dispatch run length is four tiles.
