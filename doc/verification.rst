Verification
============

The block is verified at the top level by a self-checking testbench, written
from the specification and the interface note, which runs in Verilator for
sign-off. Unit benches check the lane datapath, the slice and the top's units
on their own. The cache's fill and release protocol is model-checked in
Murphi, and a Python reference model defines the output bit by bit and
predicts the throughput.

The workload
------------

The workload pads six 128x128 faces with a 32-sample luma band and a
16-sample chroma band, 184,320 guard samples in 720 tiles (80 luma tiles and
20 tiles of each chroma plane per face).

=================  =======================  ==========  ========
Plane              Base                     Pitch       Stride
=================  =======================  ==========  ========
0 (Y)              ``0x00_0000_0000``       384         73,728
1 (Cb)             ``0x00_0010_0000``       192         18,432
2 (Cr)             ``0x00_0020_0000``       192         18,432
=================  =======================  ==========  ========

The adjacency is that of the usual cube-map faces +X, -X, +Y, -Y, +Z and -Z.
Each entry is (neighbor face, neighbor edge, flip) for the top, right, bottom
and left edges of the face.

====  ===========  ===========  ===========  ===========
Face  Top          Right        Bottom       Left
====  ===========  ===========  ===========  ===========
0     (2, 1, 1)    (5, 3, 0)    (3, 1, 0)    (4, 1, 0)
1     (2, 3, 0)    (4, 3, 0)    (3, 3, 1)    (5, 1, 0)
2     (5, 0, 1)    (0, 0, 1)    (4, 0, 0)    (1, 0, 0)
3     (4, 2, 0)    (0, 2, 0)    (5, 2, 1)    (1, 2, 1)
4     (2, 2, 0)    (0, 3, 0)    (3, 0, 0)    (1, 1, 0)
5     (2, 0, 1)    (1, 3, 0)    (3, 2, 1)    (0, 1, 0)
====  ===========  ===========  ===========  ===========

The reference model's tests check this table against 3-D ray casting of a
cube. For every guard sample of the workload the projected position lies
within 0.032 samples of the ray-cast one, and within 0.047 at full size.

Protocol model
--------------

Two Murphi models check the source cache's fill and release protocol with two
cache slots, three row groups on two faces, two beat columns, two lanes and
three tiles per pad command. The first models the messages between walker,
tags, fill path and lanes, and treats a message that a state does not expect
as an error. The second models the pipeline cycle by cycle with the tags, pins,
column ranges, bank words and their versions, the word registers with their
valid bits, the 6-cycle fill and two faces in a corner tile. Both check
ownership (no slot is refilled while pinned), data (every word a lane uses has
the version that its tag names), order (beats return in request order) and
deadlock. ``make model`` runs them.

===================  ===========  ========  =======
Model                States       Time      Result
===================  ===========  ========  =======
messages             24,963,755   57 s      no error
pipeline             1,970,766    3 s       no error
===================  ===========  ========  =======

The pipeline model leaves out the four banks, the eight words over three
columns, the projection, and more than two samples per lane. Each property was
seen to fail on a broken copy of the model: a barrier at the beat's arrival, a
held word that a fill does not clear, a refetch without the union rule, one
slot only (deadlock), tags not cleared, and a lost beat order.

Top-level testbench
-------------------

The testbench (``tb/``) drives the top's ports only, with an AXI memory model
that follows the workload's memory model, a command driver, a status monitor,
protocol checks in every cycle, and a reference model in SystemVerilog of the
projection, clamping, filter and write stream. Every written guard sample is
compared with the reference, every strobe is checked against the face
interior, and every burst against the 4 KB rule and the write order. Sign-off
runs it in Verilator, and the figures below are from its bench step (65 s for
all twelve runs).

================  ===================================================  ======================
Run               What it shows                                        Review items
================  ===================================================  ======================
workload          the 128x128 workload, 31,586 cycles for 184,320      O1, O2, O5, O7
                  samples
virus             the power virus of the specification, 36,971         O6
                  cycles: 5.98 samples, R 0.570 and W 0.218 beats,
                  6.14 bank reads and 3.42 bank writes a cycle, at
                  least 24.0 clock gates open, each checked against a
                  bound 5% below
reset             rst_n alone for 16 cycles in eight phases of         L5
                  traffic, outputs 0 in the cycle after it falls, a
                  command beat offered in the first cycle after it
                  rises
random_start      the same from the start of simulation (RTL from      L2
                  zeros; random and all-ones starts run on the
                  netlists)
axi_errors        read and write error responses reported, nothing
                  repeated
backpressure      random back-pressure and gaps on every channel,      R2
                  then one read ID delayed by 400 cycles
commands          malformed, early and repeated packets, a             L4
                  configuration during a pad command, status
                  back-pressure, and a completion behind held status
                  followed by packets until the queue is full
corners           corner tiles with several tables and N 64, then      O4, L1
                  guard memory holding markers before a pad
stale             planes and frames where stale cache data would       R1
                  show
tables            random legal tables, and each illegal kind dropped   O4
aw_after_w        ``awready`` only in a cycle with ``wvalid``, the
                  workload's pad finished with every guard sample
                  and its completion word
pad_pair          a second pad command offered in the cycle after the  L4
                  first is taken, one cycle later, and behind a
                  running pad with a one-beat packet between, held
                  until the first's completion word, both pads run
                  in full and both words in order; then six pads,
                  each finishing inside a stream of configuration,
                  unknown-opcode and short packets that starts 0 to
                  5 cycles after its last write data beat, every
                  packet reported, the completion word among the
                  packets' words as the interface note allows, and
                  no command beat held 32 cycles
================  ===================================================  ======================

A short four-state run of the same testbench (``make xcheck``) checks that no
control output is unknown after reset. ``make bench-sim`` runs all twelve runs
in the simulator, on the RTL or on a changed copy of it (``BENCH_RTL_DIR``).
``make bench-sim-faults`` runs the virus with reads answered after 40 to 120
cycles, and passes only when the virus fails its rate bounds.

What the testbench does not show: the O2 read-ahead and the O3 bank stall
are visible only inside a slice (an RTL assertion and the slice unit bench
cover them), R3 and R5 rest on every sample being checked and on the slice
unit bench, and the new-frame half of R1 is covered by the slice unit bench,
since a pad command always runs Y, Cb and Cr in order. The testbench holds
the block's assertions off until its first reset has passed the
synchronizers, so that gate simulation may start from any state. The RTL
runs still start from zeros.

Register copies
---------------

Some registers of the top are kept in copies, each loaded alike, so that no
single register drives a wide bus or a long wire; synthesis is told to keep
them. An RTL assertion checks each copy against the register it copies, and
each assertion was seen to fail once, in ``make bench-sim`` on a copy of the
RTL under ``build/`` with one copy loaded wrongly:

- The output stage's select, once for each 32 bits of data
  (``zpad_port_channel.sv``, ``shown_copy``): checked against the select;
  a copy whose last bit toggles with the spare flag fails it in the
  ``backpressure`` run.
- The load decision's copy for the next head select (``load_select``):
  checked against the load decision; a copy that ignores the spare flag
  fails it (and the head select's own check) in the ``backpressure`` run.
- The write combiner's row buffers' read select, once for each 32 bits
  (``zpad_skid_buffer.sv``, ``read_copy``): checked against the read
  select; a copy whose sixth bit toggles on a push fails it in the
  ``workload`` run.

The registers that a frame port ready reaches (the output stage's valid,
spare flag, select and its copies) take one of two next values prepared
without the ready, which only selects between them; the testbench's
``backpressure`` run holds the ready low at random and for
long stretches, and the equivalence of the final netlists with the RTL
covers the selection itself.

Mutants
-------

The sign-off command's mutant check draws its mutants from the whole RTL and
runs the twelve runs against each. Six mutants survived the first draw. The
``reset`` run was then made to reset in the middle of a 1216-sample face
(guard 64, every edge of face 0 meeting a neighbor's bottom edge) with read
addresses held back half of the time, which kills two of them. Of the
others, two were shown to change no output by proofs run once on the RTL of
that commit (SymbiYosys k-induction and a Yosys SAT check from any state).
Both proofs are now kept and run in ``make test``, with a third for the
sequencer mutant:

- ``make formal-walker-plane`` compares the run walker with a copy that
  ``tests/formal/walker_plane_mutant.py`` makes of it with the mutation (the
  ``PLANE`` match inverted in the logic of ``interior_end``, so that it loads
  in every other state and holds in ``PLANE``), from the same reset, for
  every configuration that the parser accepts, held from start on. Every
  output is equal at every cycle, by k-induction at depth 4, with the
  assertions that make it inductive: the copies' other registers equal, the
  tile counts those of the current plane, and ``PLANE`` entered at row 0 of
  face 0, where ``side_row`` is false since G_p is at least 16.
  ``make formal-walker-plane-fault`` allows a 16-sample face with no guard
  and compares the outputs alone; the stale value reaches an output at step
  50, and the check fails as it should.
- ``make formal-combiner-written`` proves on the write combiner, with every
  input free, from any state, that ``written_valid[1]`` implies bit 0 of
  ``written_slot[1]``: port 1 takes rows only from odd slots. Slot 30's
  term under the mutant needs ``written_slot[1] == 30``, so the mutant
  changes nothing. ``make formal-combiner-written-fault`` claims the same of
  port 0, whose rows come from even slots, and fails at step 7.

- ``make formal-sequencer-column`` compares the lane sequencer with a copy
  that ``tests/formal/sequencer_column_mutant.py`` makes of it with the reset
  of ``column`` removed. Both copies run on a front clock gated as in the
  lane and start from the same arbitrary state and the same reset, with
  every input free. After reset, every output but ``sample_column``,
  ``sample_first`` and the low four bits of ``sample_x`` is equal at every
  cycle, and those three are equal whenever ``sample_valid`` is set, by
  k-induction at depth 2. ``make formal-sequencer-column-fault`` claims
  ``sample_column`` equal while ``sample_valid`` is low as well, and fails
  at step 1, where the mutant's column has counted on through reset.

The sequencer's proof stops at its outputs. The projection registers the
sample position and tag whatever the value of ``sample_valid``, and that
every later stage acts on them only under its own valid rests on reading the
RTL. A proof over the whole lane, with the SRAMs' read data free, did not
reach 40 steps of a bounded check in 10 minutes and was not kept.

The status mutant changes only when a completion word waits. With the stuck
bit the reservation count reads 1 or 3, never 0, so a finished pad command
stays out of the queue while three words wait in it, and after an odd number
of packets since reset while any word waits, until the queue empties or the
next packet closes. Its word then usually leaves one cycle later than on the
RTL, in the same order. In one case the order changes as well. After an even
number of packets since reset, and with a word waiting, a completion that is
accepted in the cycle in which the closing beat of a configuration or
malformed packet is taken stays out of the queue until the queue has emptied.
The packet's word then leaves first, where the RTL sends the completion
first. That beat is taken three cycles after the last write response, inside
the status checker's eight-cycle window. A hand-made run in a copy of the
bench and RTL under ``build/`` (not kept) showed it: sixteen small pad
commands with held status, the closing beat taken 2 to 9 cycles after the
last response, and the order differed from the RTL's only at 3 cycles with an
even packet count. With the RTL assertions on, the queue's own check on
``count_next`` fired under the mutant in that run, but the sign-off's mutant
runs leave assertions out. The ``commands`` run holds the status stream while
its second pad command finishes and closes packets well after the completion
until the queue is full, but a copy of the RTL with this mutant passes every
run in the simulator. The interface note (Status words) has a pad command
finish two cycles after its last write response, and lets the word of a
packet that closes in the cycle after that leave before or after the
completion word. A beat taken three cycles after the last write response
closes its packet in that cycle, so the swapped pair keeps the stated order,
and so does the late word. The status checker lets words whose events lie up
to eight cycles apart leave in either order as well, so no run fails on the
swap, and the mutant survives.

The other status mutant, bit 2 of the offered occupancy stuck at 1 where one
is added to it (``zpad_status.sv`` line 72, number 1 of the draws of runs 07
and 08), acts
only in a cycle in which a packet closes, a completion word is offered and no
status word leaves. The occupancy then reads four too high, the room never
comes back, and the command input holds the next closing beat for good. The
completion word is offered in the cycle after the pad command finishes, and
no run closed a packet there. The second part of the ``pad_pair`` run does:
in two of its six pads a packet closes in that cycle with no word leaving,
and the run fails if none does. It counts those pads at the ports. In a copy
of the bench under ``build/`` (not kept, since sign-off refuses a bench that
reaches inside the design) a probe of ``status_reserve`` and
``finish_valid`` counted the same pads. A copy of the RTL with the mutant
fails the run at the first of them, where the command input holds a beat
for 32 cycles, and so does a copy with bit 2 of the sum stuck at 1. The
sign-off command takes at most twelve runs, so this part was added to
``pad_pair`` rather than made a run of its own. With it, ``make bench-top``
catches the mutant in ``pad_pair`` and 29 of 30 mutants and 18 of 20
control mutants of the same draw, coverage 99.5% of lines and 99.3% of
branches.

The slice's sign-off run of ``make signoff`` (run record Slice, whole sign-off
run 02) drew four survivors of its own: the three below and bit 4 of entry
4's beat column, which the earlier table left out. The slice bench
(``tests/unit/slice``) now runs as an extra bench of the slice's sign-off
run, with eleven of its eighteen runs, and ``make bench-slice`` runs the
coverage and mutant checks too. Three changes were made to it:

- Rows must leave in the order that the slice's design note gives, lines 0
  to 15 of each tile and tile by tile. Before, the bench only refused a row
  given twice.
- The ``large`` run (N 1920, G 128) pads corner tiles (6, 6) and then (5, 5)
  of face 2.
- The slice's assertions are held off for the first eight cycles of reset,
  since the mutant runs start from all ones.

Each of the four mutants was also made by hand in a copy of the RTL under
``build/`` and run in the slice bench in Verilator, with the RTL assertions
off, from a start of zeros, of ones and a random one.

- The row output's lane turn keeps its value through reset. From all ones it
  starts at 1, so lane 1's row leaves ahead of lane 0's, and every run of the
  slice bench fails on the row order. The top places each row by its line,
  which is why none of the twelve runs saw it. From zeros the mutant passes.
  The turn is 1 only while lane 0's row has left and lane 1's has not, and
  resets made by hand after one to four rows of a tile each found it at 0.
- Bit 4 of entry 4's beat column, and the inverted append condition, which
  lets entry 5 take the face of every later lookup, both fail the ``large``
  run from all three starts. In tile (6, 6), face 1 takes a sixth row group
  that only the window's unused last line reaches. Under the mutant that
  group is fetched from face 5, and tile (5, 5) hits it with the same columns
  and reads the wrong samples. Why the top's ``reset`` run, whose 1216-sample
  face has beat columns 16 to 31, misses the column bit was not analysed.
- Bit 9 of ``group_low`` is never set for a legal configuration. The
  footprint clamps every window start to at most N + G - 4, which is 2044
  for N 1920 and G 128, and the row group is that line divided by 4, at most
  511. ``make formal-footprint`` proves this on the footprint with PDR, from
  zeros, with N from 32 to 1920 and G from 16 to 128 (the walker passes N/2
  and G/2 for chroma) and with the projection's results left free. Forcing
  the bit to 0 thus changes no output from a start of zeros. The first
  version of the proof, with the projection in, ran 25 minutes without an
  answer. ``make formal-footprint-fault`` allows N up to 2047 and fails as it
  should, at step 23. The sign-off's own proof has no legal ranges, so the
  mutant still counts as a survivor there, and no test can kill it.

After these changes ``make bench-slice`` kills 29 of 30 mutants and all 20
control mutants, from the same draw as before. The slice bench kills the row
output mutant in its ``corner`` run and the two walker mutants in its
``large`` run, and the ``group_low`` mutant is the one survivor. The design's
own bench alone still kills 27 and 19, which is what binds at a release.
Line and branch coverage stay at 99.7% and 99.5%. ``make bench-top``, whose
bench is unchanged, drew the same mutants as before and kills 28 of 30 and 18
of 20, with lines at 99.4% and branches at 98.9%. Its survivors are the
status, sequencer, run walker and write combiner mutants of the table.

=========================================  =================  ==========================================
Mutant                                     Outcome            Cause
=========================================  =================  ==========================================
``zpad_tile_walker.sv:410``, bit 17 of     killed by          line bit 10 of a request that lands in
the skid request stuck at 0                ``reset``          the skid entry, which needs lines from
                                                              1024 up
``zpad_projection.sv:217``, bit 0 of a     killed by          the depth moves only where the product
multiply slice stuck at 0                  ``reset``          lies within 32 of a rounding step, first
                                                              reached at N 1216, G 64
``zpad_run_walker.sv:68``, ``PLANE``       no output          the stale value is read only where
match inverted                             changes (kept      ``side_row`` is false, since G is at
                                           proof)             least 32
``zpad_write_combiner.sv:220``,            no output          port 1 only takes rows from odd slots,
``written_valid[1]`` for slot 30           changes (kept      so the term is always false
                                           proof)
``zpad_lane_sequencer.sv:62``, a word      equal while        ``column`` is loaded with 0 by the take
register's reset removed                   valid (kept        that raises ``sample_valid``
                                           proof)
``zpad_status.sv:66``, ``reserved[0]``     survives (timing   a waiting completion word leaves one
stuck at 1                                 and order)         cycle late, or after a packet's word
                                                              that closed in its cycle of acceptance,
                                                              an order that the interface note
                                                              allows for a packet that closes in
                                                              the cycle after a pad command
                                                              finishes
``zpad_status.sv:72``, bit 2 of the        killed by          a packet closes in the cycle in which
offered occupancy stuck at 1 in its sum    ``pad_pair``       a completion word is offered, with no
                                                              word leaving, the occupancy counts
                                                              four too many and the command input
                                                              stalls
``zpad_row_output.sv:58``, the lane        killed by the      the turn is not reset, so from all ones
turn's reset removed                       slice bench        lane 1's rows leave first, which the top
                                           (``corner``)       hides and the row order check catches
``zpad_tile_walker.sv:169``, bit 9 of      no output          window starts are clamped to N + G - 4,
``group_low`` stuck at 0                   changes (proof,    so the bit is 0 for every legal
                                           legal N and G)     configuration
``zpad_tile_walker.sv:292``, bit 4 of      killed by the      the fifth row group of a tile whose
entry 4's beat column stuck at 0           slice bench        beat column has bit 4 set
                                           (``large``)
``zpad_tile_walker.sv:293``, the entry     killed by the      entry 5 takes face 5 from the later
append condition inverted (control)        slice bench        lookups, and (5, 5) reads the wrong
                                           (``large``)        group fetched for (6, 6)
=========================================  =================  ==========================================

Scan chains
-----------

``scripts/scan_chains.py`` traces every chain of a final netlist from its
``scan_in`` port through the SI pins to its ``scan_out`` port, and fails on a
broken or forked chain, a scan flop on no chain, an SE pin not reached from
``scan_en``, or a chain that ends on a synchronizer's first stage. The shift
testbench (``tests/scan``) then runs the netlist in the simulator with
``test_mode`` and ``scan_en`` high, pushes a random stream through all chains
for the longest chain plus 64 cycles, and checks each ``scan_out`` against its
input after the traced length and polarity, and never unknown.

=====  ======================  ==============================
Level  Chains                  Lengths
=====  ======================  ==============================
slice  8                       1,990 and 1,991 (15,925 flops)
top    8 own and 32 of the     1,842 each own; the slice
       slices                  chains pass through buffers
=====  ======================  ==============================

Both levels pass on their final layouts. ``tests/cases/scan_faults.py``
shortens one slice chain by three flops and ties one SE pin low; the tracer
fails on both and the shift fails on the shortened chain (``make
scan-faults``). Not covered by a fault case: a chain ending on a
synchronizer, and any fault at the top level.

Flat timing
-----------

``scripts/flat_timing.tcl`` times the whole die in func and shift mode at SS
and FF, in OpenSTA, the timer that the sign-off command runs, from the final
netlists of both levels' sign-off runs and one parasitics file of the whole
die. A miss passes only where ``signoff/pending`` lists it under the check's
own key, and a missing or partial parasitics file fails.

``scripts/flat_spef.py`` writes that file from the two levels' extracted
parasitics: each net of the top carries, behind every slice pin that it
reaches, the slice's own wires and loads, with the pin as an inner node, and
each slice's inner nets stand under the instance's name. Read level by
level, with each slice's file under its instance, the timer keys a net's
parasitics by the highest net that it reaches, and the slice's half of every
net that crosses into a slice went unannotated. The stitcher moves each
coupling capacitor to ground at its net's own node, as the timer reduces it
with its default coupling factor of one.

- ``tests/cases/flat_spef_cases.py`` (``make flat-spef-cases``, in ``make
  test``) stitches a small top with two copies of a small block and reads
  the result with a reader of its own: every net's capacitance adds up to
  its total, every node is reached through its resistors from its driver,
  the top's nets reach the blocks' loads and no capacitance is lost or
  counted twice. Nine bad inputs each stop the stitcher with their message
  (a missing port net, a coupling capacitor on neither of its nets, units
  that differ, a file cut inside a net, the top given as the block, a port
  on two nets, a net on two ports, a pin on two nets of the top, an unread
  line). The reader failed once on the case's own first draft, whose top
  net total did not add up.
- ``tests/cases/flat_spef_identity.py`` (``make flat-spef-identity``, a step
  of ``make signoff``) times the top alone, each slice as its timing view,
  from its own parasitics and from the stitcher's rewrite of them: on run
  05's top all 65,400 ends agree to 0.0000 ps. A copy without any coupling
  capacitor moves the worst end by 256.8 ps, and the test says so, so the
  comparison is seen to fail.

The report gives the mean clock arrival of the top's registers, of the
slices' and of the die, from which the port budgets count flat, and how many
setup ends between registers fail.

The router's timer reads the same die in seconds, and its reading is kept
for information only (``make flat-timing-router``): it counts a port's
budget given with ``-reference_pin`` from the reference register's early
arrival, with reconvergence credit for the shared tree only, where
sign-off's timer counts from the late arrival, and reads output ports about
40 ps harsher at the top alone (``scan_out[33]`` of run AE: -31.5 ps against
+11.8 ps at sign-off); by default it also slows a gate whose inputs carry
one signal, as switching together. Its readings of the flat die are in
``runs/closure_04.rst`` and ``runs/closure_05.rst``.

One limit: the check reads each slice from the slice's own sign-off
parasitics, not from one extraction of the whole die, so the coupling
between a slice's wires and the top's wires above it is in neither file.

``tests/cases/flat_timing_faults.py`` (``make flat-timing-faults``) plants a
heavy net, a short period, missing, swapped and cut parasitics, an unknown
cell, an empty slice and a pending row left behind; each fails the check.

Routed check
------------

After routing, ``make routed-check-slice`` and ``make routed-check-top`` time
each level's final database in the flow's own constraints and extraction at
the two corners that the flow times (slow and fast), and run the router's
DRC check over the whole layout (``flow/common/routed_check.tcl``).
``scripts/routed_check.py`` fails on a negative setup or hold slack or on a
DRC marker unless ``signoff/pending`` lists it, on a listed row under which
nothing misses, and on a missing report or an unread line. A row
``zpad_routed_LEVEL:SIDE/CORNER`` lists every failing end at that side and
corner, and ``zpad_routed_LEVEL:SIDE/CORNER:PATTERN`` only the ends whose
names match, so that a listed kind of miss hides no other. Both steps run in
``make test`` and ``make signoff``. ``tests/cases/routed_check_faults.py``
(``make routed-check-faults``) runs the reader on fifteen report sets of its
own: a clean layout passes, and a setup miss, a router marker, a pattern
that leaves one end out, a stale row, a negative worst slack without failing
ends, garbled, empty and missing reports all fail.

The flow's constraints are stricter than sign-off's in two places, so the
top's check lists readings that sign-off does not share: ``scan_en`` is
timed in one core cycle so that it gets a buffer tree, and every output
keeps 30 ps in hand for flat timing, in a timer that counts an output budget
from the reference register's early arrival. Seven register ends of the top
miss by up to 6.4 ps in the flow's reading only, and each has a row of its
own, so that any other register end that misses fails the check.
