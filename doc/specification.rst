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

===========  ===========  ===========================  ============  ==============  =======
Level        Module       Instances                    Cells (plan)  Cells (synth.)  SRAMs
===========  ===========  ===========================  ============  ==============  =======
top          zpad_top     one                          30,000        30,164          4
slice        zpad_slice   u_slice0 (NW), u_slice1      68,000 each   64,798 each     8 each
                          (SW), u_slice2 (NE),
                          u_slice3 (SE)
===========  ===========  ===========================  ============  ==============  =======

The synthesized counts are those of the first placements at full size (runs
slice_place_02 and top_place_01 in runs/), with every register kept and
stages built for 80% of the period. Both levels lie within 5% of the plan's
estimates. The block holds 289,356 synthesized cells in all.

The slice has the parameter ``LANES_PER_SLICE``. It is 2 in the built design,
since one lane per slice gives at most 4 samples a cycle and the workload then
needs at least 46,080 cycles against its limit of 37,161. Two lanes give the
count nearest the plan's 68,000 cells, with one the slice would hold about
half its lane logic.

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
   command copies the shadow to the active configuration, and its face size,
   guard and adjacency also to a register of each slice's own, which feeds
   that slice alone.
2. The tile dispatcher cuts each plane's guard band into 16x16 tiles and hands
   out runs of up to four adjacent tiles in write order. Before a run is
   dispatched its tiles get slots in the write combiner's ring of 32 tile
   slots, so the combiner can always accept every row that a slice produces.
3. Each slice queues two tiles. Its walker computes the next tile's
   footprint, allocates cache slots and issues the reads, while both lanes
   compute the current tile (lane 0 the even rows, lane 1 the odd rows).
4. The read arbiter grants the slices' requests in rotating order and issues
   single-beat reads with the slice number as the ID. Each read beat is
   loaded into the fill register of the slice that its ID names, next to
   that slice's ports.
5. Each lane projects its guard position, folds the bicubic taps into the
   face, reads its four cache banks and filters.
6. The write combiner collects tile rows in its four SRAMs and writes each
   run line by line, in write order, with strobes only on guard samples.

Luma and the two chroma planes pass through the same datapath one after the
other. A pad command ends two cycles after the last write response of the Cr
plane has arrived, and the status output reports it.

Fill path
---------

Read data reach every slice's banks at a fixed time after the beat is
accepted, so the walker marks a tile ready at a known cycle and no return
queue is needed. ``m_axi_rready`` is 1 whenever the block is out of reset.

=========================  ==========================  ==================
Edge after the beat        Register                    Place
=========================  ==========================  ==================
0                          frame-port R register       north band
1                          slice's fill register       spine, at the slice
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
clock gate. Both reach the slices unregistered as buffered trees. Sign-off
holds both by case analysis in each mode and times no path from them.

Setup is signed off at SS (0.63 V, 100 C) and hold at SS and FF, with 5%
derate on cells and nets. The SRAM views are typical only and carry a 10%
derate, so every figure that rests on them is an estimate.

Reset
-----

``rst_n`` is asserted asynchronously. It clears the reset synchronizers at
once, and their outputs force every valid and ready output of the top to 0 in
the same moment (``m_axi_arvalid``, ``m_axi_awvalid``, ``m_axi_wvalid``,
``m_axi_rready``, ``m_axi_bready``, ``s_axis_cmd_tready`` and
``m_axis_sts_tvalid``). There are three synchronizers: one beside the frame
port's pins in the north band, one beside the stream pins at the mouth of the
west channel, and one in the hub for the logic, so that the forcing gates sit
next to the output registers. Each releases two edges after ``rst_n`` rises, and
a two-stage pipeline carries the synchronous reset from the hub's synchronizer
to the top's logic and to the slices' ``rst_n`` pins. A port synchronizer may
release a cycle after the hub's, which no port shows, since the pipelined reset
that holds every valid and ready register releases two cycles later. Every control flop has a synchronous
reset. Datapath flops have none, and no valid bit depends on them. Each clock
gate is open while its local reset is asserted, so every flop behind a gate
sees the reset.

A reset ends everything in flight and clears the status queue. The
configuration is lost, so a pad command after reset is rejected until a
configuration packet has been taken. Outstanding reads and writes are
abandoned, since ``rst_n`` is also the frame port's ARESETn and the memory
resets with the block.

Ports during and after reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=======================================  ====================  =====================
Port                                     During reset          First cycle after
=======================================  ====================  =====================
valid and ready outputs                  0                     0
other outputs                            undefined             undefined
``m_axi_rready``, ``m_axi_bready``,      0                     0, and rise at the
``s_axis_cmd_tready``                                          fifth edge after
                                                               ``rst_n`` rises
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
with pins and the union refetch, the 8 cycles from a read's grant to its
transfer on the AR channel, the memory model, the 6-cycle fill path, the
barrier and the bank stalls.

The model gives these figures (``python3 model/zpad_throughput.py --size
workload --seed 1`` and ``--size full --seed 1``). Beats are fill beats per
tile, stall is the slower lane's cycles lost to fill writes per tile, and wait
is the cycles a tile waits at the barrier.

===================  =======  =======  =======  =======  =======  =======
Band                 128:     128:     128:     full:    full:    full:
                     beats    stall    wait     beats    stall    wait
===================  =======  =======  =======  =======  =======  =======
luma top, bottom     18.0     5.1      28.9     26.9     6.7      45.2
luma side            23.9     5.8      35.8     23.5     6.9      39.2
luma corner          19.4     5.4      31.4     35.2     10.0     60.3
chroma top, bottom   17.3     7.8      19.7     26.8     7.0      45.8
chroma side          19.2     7.4      25.9     32.5     9.9      56.7
chroma corner        18.2     11.2     20.0     34.5     10.2     57.9
===================  =======  =======  =======  =======  =======  =======

The workload takes 29,991 cycles (seeds 1 to 5 give 29,926 to 30,194), 81%
of its limit. The full size takes 1,674,429 cycles, 88% of its limit, with the
read channel busy in 60% of the cycles. The barrier costs more than the bank
stalls, because one tile of prefetch covers only part of a read's latency,
48 to 128 cycles from its grant.

The design parameters were set from the same model. Each row changes one
parameter from the built design.

============================================  ==========  ============
Change                                        128x128     full size
============================================  ==========  ============
built design                                  29,991      1,674,429
runs of one tile                              31,742      1,835,664
runs of two tiles                             30,613      1,713,110
ring of 16 tiles                              35,874      1,954,830
every fetch reads all three beat columns      37,466      2,026,073
next run only when the slice's run is done    40,173      1,970,538
a busy group waits for release to widen       32,167      1,857,853
============================================  ==========  ============

So the design reads only the beat columns that a footprint covers, hands a
slice its next run as soon as the current run's tiles have been sent, lets
the union refetch widen a group in use, and keeps the ring at 32 tiles. The
dispatch run length is four tiles.

Port budgets
------------

========================  ============  ============  ===============================
Ports                     Input (ps)    Output (ps)   From
========================  ============  ============  ===============================
``m_axi_*``               438           438           the memory arbiter across the
                                                      die registers late
``s_axis_cmd_*``,         300           300           the SoC's command processor
``m_axis_sts_*``
slice functional ports    404           404           the top's hub registers and the
                                                      channel wire
scan ports, func mode     20            20            nothing drives or samples them
scan ports, shift mode    2000 (top),   2000 (top),   the tester, and 500 ps of the
                          2500 (slice)  2500 (slice)  top's unregistered scan wiring
========================  ============  ============  ===============================

Budgets count from the mean clock arrival at the registers. Every input is
driven by a BUFx4_ASAP7_75t_R and every output drives 4 fF.

A frame-port output has 673.4 - 438 - 20 = 215 ps from the clock pin, which
must hold the clock insertion, the register's clock-to-output, the entry
select or the reset gate, and the wire to the pin. The frame-port registers
therefore sit in the north band next to their pins, the AR, AW and W channels
have a register stage between the hub and the band, and the frame port's
reset synchronizer sits with them. An early clock branch for these registers
can give them little, since sign-off holds every register on a port path
within 5% of the period (33.7 ps) of the mean arrival, and none is built.

A frame-port ready input leaves the same 215 ps to its registers, too little
to fan out to a channel's data. Each AR, AW and W channel therefore ends in a
two-entry output stage:

- The port shows one entry, picked by a select register. A transfer toggles
  the select, so the stage passes one beat a cycle while the ready is held
  at 1.
- The ready drives only the select, the stage's two valid flags and the
  registers that count transfers, never a data register.
- An entry is loaded from registered state alone. The hidden entry is loaded
  while the shown one is full, and the shown entry while its valid is 0.
- The select is copied once for every 32 port bits, so that no copy drives
  more than 32 entry selects. Every bit of ``m_axi_wstrb`` has its own
  register in each entry.

No input port and no late logic may reach a clock gate's enable. The gate's
own clock arrives ahead of its registers by the depth of the tree below it,
about 180 ps in the slice, and the port budget counts from the registers'
mean. Registers loaded from a port or from late logic take a load enable
instead (the slice's fill input register, row output register and the top's
configuration shadow).

The slice's ports are registered on both sides. Of the period the top's hub
register, the channel wire and the slice pin take 404 ps (60%), and the slice
keeps 249 ps after uncertainty from its pin to its port register, which sits at
the port corner. A ready input drives only the two-entry skid buffer behind an
output register.

Floorplan
---------

The figures below are those of the first placements of both levels (runs
slice_place_02 and top_place_01).

The slice (261.3 x 131.7 um as placed for u_slice0) holds its eight SRAMs in
one row along its long outer edge, the north edge for u_slice0, in four facing
pairs. Pair ``k`` holds lane 0 bank ``k`` (MY) and lane 1 bank ``k`` (R0) across a
12 um pin channel, so the banks' pins face each other and the channel holds
the bank's shared write register, both lanes' word registers and alignment,
and the horizontal filter stages. The band between the SRAM row and the inner
edge holds the projections, the vertical filters, the walker, the tags and the
fill path. The 733 ports lie on M6 along the whole edge that faces the spine
(east for u_slice0), with a free track between pins, so that every pin has a
straight M6 track into the spine. Packed on M4 and M6 below the SRAM row, the
first 925 ports left the top's router with shorts at the pin corners. The
fill port carries only the ten sample bits of each container (320 of 512).

The top is a 2:1 die of 587.0 x 293.5 um. A north band 20 um tall across the
die holds the frame-port registers beside their pins, which lie on the north
edge within 50 um of the spine, with clk at the spine. The spine, 64.4 um wide,
runs down the middle: one facing pair of combiner SRAMs sits at its head under
the band and the other at its foot, and the hub at the die center between them
holds the arbiter, the dispatcher, the parser, the status unit, the
combiner's logic and the clock root. Each slice's fill register is placed in
the spine along that slice's edge. The four slices lie two
on each side of the spine, u_slice0 NW in R0, u_slice1 SW in MX, u_slice2 NE
in MY and u_slice3 SE in R180, so that every port corner faces the hub. The
channels between north and south slices are 10 um. rst_n, the streams and the
scan ports lie on the west edge at the mouth of the west channel. The spine is
wider than the plan's 60 um because the die is held at 2:1 with 10 um channels
and a 20 um band around slices of this size.

Power grid
----------

Both levels have M1 rails and M2 followpins and M6 horizontal straps
(0.288 um at 5.4 um). The slice's M5 vertical straps (0.12 um) run at 1.8 um,
so that no cell lies more than 0.9 um along its rail from a via stack. At
5.4 um the rail carried 77% of the slice's worst drop, where the SRAM grid's
halo removed the strap beside an SRAM and left 9.8 um between stacks (see
the run record Closure 01). The top's M5 straps stay at 5.4 um. The SRAMs'
M4 supply rails are joined by M5 straps across each macro. The slice's
supply pins are its M6 straps. At the top, the M5 and M6 straps and the cell
rows stop 3 um short of the slices' long sides, which leaves the router room
to reach the M6 pins.

M6 tracks start at 12 nm at both levels, like M4's, in place of the kit's
16 nm, because a slice mirrored about the x axis lands on the top's tracks on
both layers only with equal offsets.

The top adds M7 straps (0.544 um) joined to every slice's M6 pins and to M8:
at 10.8 um over the spine, the band and the channels, and over each slice,
where the top routes almost no signal, a mesh of straps 0.096 um apart (42% of
the layer for each rail) whose two rails meet at the slice's middle. The drop
analysis at the top takes each slice's current in at the middle of each of its
M6 pins, about 5 mA a pin, so the M6 and V6 resistance next to that point set
much of the slice's share of the top's drop. M8 and M9 are arrays of 2 um
straps (the layers' widest) at a 6 um pitch for the two rails, so each rail
covers a third of each layer. Vias between M6 and M7 use a cut pitch of 0.34
by 0.08 um in the core grid and 0.078 um both ways on the slices' pins (28
cuts a crossing), M7 to M8 0.078 um and M8 to M9 0.114 um, to keep the cut
spacing rules.

Bumps alternate VDD and VSS on a 50 um checkerboard over the whole die, so each
rail's bumps are 100 um apart along a row or a column. We assume a 16 um pad for
each bump, and its source is its rail's M9 straps under that pad. The top's IR
check is given these points, 264 for VDD and 256 for VSS over 55 bumps, never
whole straps. The slice's IR check is fed at the locations of the top grid's M6
to M7 vias over u_slice0, 4,824 for VDD and 4,848 for VSS, since in the chip
the slice's M6 straps are fed only where M7 crosses them.

Static drop is linear in current, so X% at 1.25 times the virus power is
X/1.25% at the virus power. The 3% per rail at 1.25 times is 2.4% at the virus
power, shared as 2.0% for the top (bumps to slice pins and top cells) and 0.4%
for the slice (its pins to its cells).

Power virus
-----------

The power and drop checks of both levels take their activity from the
``virus`` run of the top-level testbench, which drives the highest activity
that the function reaches. It pads faces of N 160 and G 32 with the
workload's neighboring faces and plane bases, each pitch the least multiple of
64 at or above 2 W_p and each stride W_p lines, 221,184 guard samples in 864
tiles, with random full-swing samples. Every top and bottom edge meets its
neighbor's right edge, reversed, and every side edge meets its neighbor's
bottom edge, not reversed. Each step along a tile row then moves the source
window along the neighbor's lines, and a lane reads a new word in one bank at
nearly every sample. The memory answers each read in the next cycle and each
write burst a cycle after its last beat, no channel is back-pressured, and
configuration packets arrive through the whole pad command, alternating between
two configurations that differ in most bits.

The rates below are counted over the pad command, 36,971 cycles from its
command beat to the last write response. Bank reads and clock gates are not
visible at the ports, so the testbench derives them:

- Bank reads are counted from the reference projection. A lane reads bank
  ``k`` whenever the word that the bank must give changes from one of its
  samples to the next, with ``x0`` at the multiple of 32 at or below the
  tile's leftmost window start on that face, and the first sample of a tile
  reads all four banks. The count leaves out the rereads after a refetch
  rewrites a held word, and lies within 0.1% of the RTL's own count of this
  run.
- Bank writes are six a read beat, three words into bank ``k`` of each lane.
  The testbench checks that no tile of the run reaches 54 samples past
  ``x0``, where a fetch of the third beat column would write two words a beat.
- Clock gates open are a lower bound over the 129 gates. Each read beat opens
  five (its slice's fill register, tail register and three word writes), each bank
  read one word gate, each tile row four (lane row buffer, slice skid entry,
  combiner skid entry, combiner SRAM data), each tile one map gate, each write
  beat three and each command beat one staging gate. The lanes' front and back
  gates are open in every cycle without a stall and are counted once a sample
  each.

.. list-table::
   :header-rows: 1
   :widths: 18 10 12 60

   * - Rate, a cycle
     - Reached
     - Most the function allows
     - Why no higher rate is reachable
   * - Guard samples
     - 5.98
     - 8
     - Each lane makes one sample a cycle. A fill write takes its bank in both
       lanes and stalls a lane that needs that bank, about a fifth of each
       lane's cycles here, and the first sample of a tile waits about 4% of the
       cycles for its slot map. Fewer fills would stall less but lower R and
       the bank writes.
   * - R beats
     - 0.570
     - 0.76
     - The shared channel carries at most one beat a cycle, but the tiles of
       this run need 24.4 beats each (21,088 reads), which is 0.76 a cycle
       when the lanes make 8 samples a cycle. R follows the sample rate.
   * - W beats
     - 0.218
     - 0.29
     - A write beat carries 27.4 guard samples on average (8,064 beats), so W
       follows the lanes, although the combiner could write a beat a cycle.
       G 32 gives the narrowest runs, one beat for 16 samples on the chroma
       sides, while luma lines always fill 32.
   * - Bank writes
     - 3.42
     - 4.58
     - Six words a read beat at the read rate that the lanes allow. One beat a
       cycle would give 6.
   * - Bank reads
     - 6.14
     - 8.2
     - The source window moves by less than one sample a step along a tile
       row, so a sample reads a new word in one bank at most, apart from row
       and tile starts and the face change in corner tiles (1.03 reads a
       sample here). The 32 banks could give 32 reads a cycle, but a bank is
       read only when its word changes, and never in a cycle in which it is
       filled.
   * - Clock gates open
     - 24.0
     - 32
     - Most gates open only for an event, so their count follows the rates
       above. At 8 samples a cycle every front and back gate is open.
   * - Command beats
     - 0.91
     - 1
     - During a pad command the parser holds ``s_axis_cmd_tready`` for a cycle
       at the start of each packet, until it sees that the beat is not a pad
       command.

The run fails when a rate falls more than 5% below the figure reached, or
when the pad command takes 50,000 cycles or more. Reads answered after two
cycles instead of one give R 0.552 and 5.86 samples a cycle, so a change of
one cycle in the read path moves the rates by up to 3%, and a tighter bound
would fail on such a change rather than on a weaker virus. With reads
answered after the workload's 40 to 120 cycles every rate falls below its
bound.

Test
----

Both levels are full scan with mux-D scan flops, swapped in after the
floorplan and stitched by placement. Each slice has 8 chains. The top has 8
chains of its own and brings the 32 slice chains out, 40 in all on
``scan_in[39:0]`` and ``scan_out[39:0]``: chains 0 to 7 are the top's, and
chain ``8 + 8s + k`` is chain ``k`` of slice ``s``. The kit's scan flop has only an
inverted output, so each chain inverts at every stage. No chain ends on a
synchronizer's first stage, and the synchronizers' flops, which have an
asynchronous clear, are not scan flops. Every clock gate has its test enable
on ``scan_en``.
