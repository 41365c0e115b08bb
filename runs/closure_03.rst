Closure 03: the top's setup, third attempt
==========================================

Working runs of the top, T to Y1e, each laid out at 12 threads on the slice
of ``signoff_slice_03.rst`` (its views as ``make signoff`` wrote them) and
read with ``signoff run --only slack,electrical`` into a folder of its own.
None of the figures here is from a whole sign-off run; those are in the
records of ``make signoff``. Each row names its run.

Runs T to X were laid out from working copies between commits 986577f and
789259f, as each section says; runs Y to Y1e from working copies between
789259f and b0239ed. Runs Z and AA carried changes that were not kept (their
section says which). The design and flow of run Y1e are commit b0239ed;
with the fillers placed again after the sizing stage (commit 1ed6140) they
gave the runs of record ``signoff_slice_04.rst`` and ``signoff_top_04.rst``,
SIGNOFF PASS at both levels.

Changes
-------

Against the design of ``signoff_top_03`` (commit fa6bd30):

- RTL, for that run's misses: a copy of the slices' configuration for each
  slice, a one-hot dispatcher state, the status occupancy chosen at its end,
  ``m_axi_awready`` only at the last select of the W gate's address count
  (all from Closure 02), and, new here, the W channel's head mark bit held in
  a register of its own, loaded from the next head, so that the load
  decision starts at a register and not behind the head select (an
  assertion checks it against the head's bit; a copy of the RTL with the
  next head read wrongly fails it in the ``backpressure`` run).
- Placement: the south slices' fill registers sit in two small regions near
  the south slices' inner corners (about 170 um from the band register and
  80 um from their pins, where the placer had put them at the pins, 255 um
  from the band), and the command parser's shadow register in one at the
  spine's west edge, where the channel from the command port enters, so
  that the four configuration copies do not pull it away from its load
  enable.
- The flow's constraints keep 30 ps in hand at every output, for the flat
  reference (Flat timing 03).

Run T
-----

The configuration, the south fill registers and the W channel's mark bit no
longer miss. Two new classes came up, and the input ports got worse:

- ``u_cmd_parser.event_word`` and ``u_status.pending_word`` into
  themselves (-59.2 and -50.6 ps): one inverter of the register's output fed
  both the stream logic at the channel mouth and the register's own load
  select in the spine, and the mouth's region took it, so the loop ran
  210 um to the mouth and back. The mouth region now takes only gates whose
  every load is in it.
- Inputs: 220 of the 225 ends at the frame port's capture registers that
  missed setup at SS kept over
  10 ps of hold slack at FF (15 ps on average). ``m_axi_rdata[357]`` into
  ``band_data[225]``: five hold buffers, setup -10.8 ps, hold +63.8 ps at SS
  and +18.3 ps at FF. The repair after the tree reads hold from estimated
  wires and over-mended the inputs; each buffer that gives 10 ps at FF takes
  about 22 ps at SS.

Run U
-----

Run T with the mouth rule. The loops are gone (the tree's repair still
over-mended the inputs, since run U's tree step ran before the next change).
Worst -71.8 ps, ``m_axi_awready`` into ``aw_ahead``, with three hold
buffers; the timing reference of the port budgets moved to a register 28 ps
later than run 03's.

Run V
-----

Run U's placement, with the repair after the tree reading the inputs'
minimum delays 10 ps later (``constraints/zpad_top_cts_hold.sdc``), so that
the routed repair, on extracted wires and the plain constraints, adds the
last hold buffers. The ends from a port that miss setup fell from 290 to 114, but 16
frame port inputs ended 0.6 ps short of hold at FF, and the W gate's count
into itself missed by -61.0 ps: its comparison with zero, the W channel's
load decision and the next count's select, eleven cells deep. The routed
repair now keeps 8 ps of hold, and the count's comparison with zero is a
register of its own (an assertion checks it).

Run W
-----

Run V with the registered comparison and an 8 ps hold margin in the routed
repair, placed and routed anew. Hold is met at every corner (+4.5 ps at FF),
and only 4 ends from a port miss (``m_axi_awready`` into ``aw_ahead``,
-1.8 ps); the reference is ``g_fill[3].value[77]``. The 28 misses are now
logic within the top:

- ``band_id`` into the clock gate of ``g_fill[2]`` (-71.3 ps): the band
  register's id lies between the north fill gates and the south fill
  regions, and the enable runs 250 um through slew buffers to a gate whose
  clock arrives about 135 ps ahead of the registers.
- The AR channel's count into its head select copies (-48.8 ps, 20 ends):
  the next select waits for the load decision after the buffer tree that
  takes it to every entry, and then for the count's adders.
- ``aw_nonzero`` into the W channel's head mark (-36.9 ps): the same load
  decision ahead of the next head's pointer.
- ``u_cmd_parser.beat_data`` into itself (-35.6 ps): the mouth rule of run
  U left the inverter that gives the register's true output in the hub, so
  its load select's loop crossed the channel twice.

Written after run W, in the RTL: the next head select and the next mark bit
prepared from registers for both outcomes of the load decision, which picks
at the end from a copy of its own (assertions check the copy and the
select). In the placement: the four fill clock gates in the band with the
band register, and a register's output inverter kept with that register in
the mouth's region. The unit benches, the simulator's twelve runs and the
four-state run pass on that RTL; its layout is run X below.

Run X
-----

Run W's changes with those written after it, that is the branch's last
commit 789259f, placed and routed anew. Setup -23.4 ps on 32 ends (0.378 ns
in all), the best of the top's layouts so far; hold misses by 0.2 ps at FF on
one end (``m_axi_awready`` into ``aw_ahead[2]``), and global route ended with
an overflow of 5,133. The reference is ``u_cmd_parser.active[224]``. By
cause:

- ``m_axi_wready`` into the W channel's select copies, select and spare
  flag (19 ends, -23.4 ps), and ``m_axi_awready`` into the AW channel's
  valid and select copies (-21.3 and -16.4 ps): the ready inputs, with their
  hold buffers, into the output stage.
- The write combiner's row buffer read index into a pair's write data
  (-20.6 ps), its address pipeline's face offset (-13.4 ps, 3 ends), its
  beat count into the row buffers' ready and count (-10.3 and -6.5 ps), and
  the W wire stage's valid into the head mark (-8.3 ps).

The band_id, AR head select, parser loop and W gate misses of run W are
gone. Not done: the coverage, mutants and equivalence of the branch's RTL,
the flat timing of this layout, and a ``make signoff`` from a clean checkout
of the branch.

Run Y
-----

Run X's branch with three RTL changes for its misses, placed and routed anew:
the output stage's registers that the raw ready reaches (valid, spare,
select and its copies) take one of two next values prepared without the
ready, which selects at the end, so that the port drives a buffer and a
multiplexer only (it went through an AND, an inverter, a buffer and an
AO33); the row buffers of the write combiner copy their read select once
for each 32 bits, as the output stages do; and their count and registered
ready are prepared for both outcomes of the pop. Assertions check the
copies; a copy of the RTL whose sixth read select copy toggles on a push
fails it in the ``workload`` run.

Setup -25.4 ps on 14 ends (0.098 ns in all, against 0.378 ns in run X) and
no end from a port misses setup. Hold misses by 4.5 ps at FF on 9 command
inputs (``s_axis_cmd_tdata[10]`` into ``beat_data[10]``), which the routed
repair saw met by 3.4 ps: the flow times both corners against one reference
register, sign-off each corner against its own, and here they differ by
about 8 ps at FF. Global route overflow 4,330. The reference is
``g_pair[0].wdata_value[242]`` at SS and ``g_entry[5].value[413]`` at FF.
By cause:

- ``beat_data[62]`` into the enable of the staging clock gate
  ``g_stage[7]`` (-25.4 ps): the opcode's compare, behind two slew buffers
  on the wire from the channel mouth, and three AND gates, to a gate whose
  clock arrives 129 ps ahead of the register.
- A row buffer's read select copy into a pair's write data (-18.7 ps):
  the row arbitration between the heads and two slew buffers on the wire to
  the register at the combiner's SRAM.
- The W channel's band buffer count into its output entries (-17.2 ps) and
  the AW channel's wire stage valid into its entries (-7.2 ps): the load
  decision and its tree to every entry.

Runs Z and AA
-------------

Two changes were written for run Y's misses and tried together, and neither
is kept: the configuration opcode decoded from the bus and registered with
the beat, for the staging clock gate's enable (an assertion checked it; a
copy of the RTL that decoded the wrong bits failed it in the ``commands``
run), and the command port's inputs taken 10 ps earlier for hold by the
repair after the tree. The routed repair also made rounds for any gain.

Run Z met hold (+4.0 ps) but missed setup by -38.7 ps on 102 ends (0.81 ns
in all): the new placement left the address pipelines' adders of the read
arbiter and the write combiner 30 to 40 ps short
(``u_read_arbiter.u_address.s3_face_address`` into ``out_address``), which
met in run Y, and the AW channel's band buffer count into its valid
(-29.8 ps). Run AA, run Z with the repair pricing 1% of the period at 20%
of area (``set_opt_config -area_per_period 20``), met hold (+3.3 ps) and
missed setup by -36.4 ps on 35 ends (0.49 ns), 32 of them from a port: the
ready inputs' paths took a hold buffer and a rebuilt multiplexer, and the
mean clock arrival, from which the port budgets count, came 38 ps later at
SS than in run Y. The reference register of the flow's constraints, read
on run AA's layout, stands within 1.2 ps of sign-off's at SS and FF, so the
port budgets are read alike in both.

Runs Y1 and Y2
--------------

Run Y's design and settings again, placed to the same global route (the
databases of placement, tree and global route repeat run Y's byte for
byte), with the routed repair reading the command port's inputs 10 ps
earlier for hold (``constraints/zpad_top_route_hold.sdc``). Run Y1: setup
-22.4 ps on 13 ends (0.090 ns), hold met (+3.2 ps at FF). Run Y2, the same
with the routed repair making rounds for any gain: setup -23.6 ps on 14
ends, hold +3.7 ps; that option is not kept.

Run Y1's misses read met or near to the routed repair: timed on the flow's
own extraction done exactly, the staging clock gate's enable is at
-14.9 ps, where the repair's estimate had +13.0 ps and sign-off -22.5 ps.
The repair prices most nets by quick estimates, and on the top's long
wires behind small buffers (two BUFx2 on 110 um from ``beat_data`` to the
gate's enable logic) these read up to 35 ps early; the remaining 8 ps
against sign-off come from the fill and the clock's own wires.

Run Y1e
-------

Run Y1's routed database with a sizing ECO as a stage of its own
(``eco-top``): the top timed on exact extraction, each internal path within
8 ps of a miss given stronger cells of the same function and threshold
voltage where that gains slack at its end without losing any in total,
and the changed cells and nets placed, routed and extracted again. It
changed 25 cells (the two BUFx2 on the gate's enable path to BUFx6f and
BUFx12f, the AW channel's load tree, the write data select's last
buffers), added no router marker, and left 45 gcell edges over capacity on
the changed nets' global routes.

Sign-off's slack check passes at every corner and mode: setup +1.0 ps, hold
+3.3 ps. Flat timing of this layout (``make flat-timing`` on it and the
slice of ``signoff_slice_03.rst``) stays open in func mode at SS, -33.2 ps
on 265 ends: the frame port's read data into the band register (218 ends)
and its ready inputs into the output stages, whose budgets count from the
die's mean clock arrival, the write combiner's line multiply
(``s0_line`` into ``s1_line_low``, -33.2 ps flat, met at the top alone),
and one scan output. Hold flat is met (+3.7 ps at FF), and shift mode
passes at both corners.

A whole run of commit b0239ed, stopped
--------------------------------------

``make signoff`` in a clean checkout of commit b0239ed (run Y1e's design and
flow) repeated run Y1e's layout: the databases of placement, tree, global
and detailed route match run Y1's byte for byte, and the sizing stage
changed the same 25 cells. The slice gave SIGNOFF PASS (28 checks, its
figures those of ``signoff_slice_03.rst``). At the top, 20 checks had passed
after 1,394 s, slack among them (42 of 42 items), when LVS failed: 1,711
n-wells reach no tap. The router's edit step in the sizing stage had taken
all 62,380 fillers out of the rows. The run was stopped there; the stage now
places the fillers again and fails if none stand (commit 1ed6140, 62,360
fillers on the same layout), and ``make signoff`` was started anew on that
commit.

Where the inputs stand
----------------------

The frame port's inputs have 438 ps outside, and the port budgets count from
a register near the mean clock arrival, whose path is derated late while the
capturing register's is derated early. At the top the tree is about 410 ps
deep at SS, since it is balanced to the slices' own trees, so the 5% derate
alone costs about 40 ps on every input, and hold at FF, where the capturing
register runs 10 to 16 ps later against the reference than at SS, asks 40 to
55 ps of minimum delay. A port-to-register path with no logic then has about
145 ps at SS for its buffer and the hold buffers; in runs T to V it missed by
11 to 21 ps, and in run W, with the last hold buffers added on extracted
wires, such paths met. The register that sign-off takes as the reference changes from
run to run (run 03: 409.7 ps late arrival at SS; T 420.5; U 438.4; V 437.4),
and so does every input's slack with it.

=====================  ==============  =========  =========  =========  =========  =========
Figure                 signoff_top_03  Run T      Run U      Run V      Run W      Run X
=====================  ==============  =========  =========  =========  =========  =========
Setup, func SS         -30.1 ps,       -59.2 ps,  -71.8 ps,  -61.0 ps,  -71.3 ps,  -23.4 ps,
                       27 ends         267 ends   323 ends   122 ends   28 ends    32 ends
Hold, func FF          +2.5 ps         +3.4 ps    -0.3 ps,   -0.6 ps,   +4.5 ps    -0.2 ps,
                                                  3 ends     16 ends               1 end
Ends from a port that  10              226        290        114        4          22
miss setup
Global route overflow  6,655           4,301      5,239      5,090      3,401      5,133
=====================  ==============  =========  =========  =========  =========  =========

=====================  =========  =========  =========  =========  =========  =========
Figure                 Run Y      Run Z      Run AA     Run Y1     Run Y2     Run Y1e
=====================  =========  =========  =========  =========  =========  =========
Setup, func SS         -25.4 ps,  -38.7 ps,  -36.4 ps,  -22.4 ps,  -23.6 ps,  +1.0 ps
                       14 ends    102 ends   35 ends    13 ends    14 ends
Hold, func FF          -4.5 ps,   +4.0 ps    +3.3 ps    +3.2 ps    +3.7 ps    +3.3 ps
                       9 ends
Ends from a port that  0          3          32         0          0          0
miss setup
Global route overflow  4,330      3,565      4,170      4,330      4,330      4,330
=====================  =========  =========  =========  =========  =========  =========

Global route overflow is the last figure of the global route step; run
Y1e's ECO adds 45 edges on the changed nets alone.
