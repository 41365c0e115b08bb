Closure 04: the top's tree at the die's mean clock arrival
===========================================================

Working runs of the top, AB to AE, each laid out at 12 threads from the
placed database of run 04 (``signoff_top_04.rst``; the changes here act from
the clock tree on) on the slice of ``signoff_slice_04.rst``, and read with ``signoff run --only
slack,electrical,clocks`` into a folder of its own. Flat timing was read with
``make flat-timing`` on each run's sign-off layout and the slice of run 04.
None of these figures comes from a whole sign-off run; that is the record of
the next ``make signoff``. Runs AB, AC and AE were laid out from working
copies between commits 931111d and d6674b9; the design and flow of run AE
are commit d6674b9. Run AD's change was not kept.

Where flat setup stood
----------------------

Flat timing of run 04 (flat_04) missed setup by -33.2 ps on 265 ends in func
mode at SS. Two readings of run 04's layout found two causes.

The clock tree. The mean clock arrival of each level's registers, timed flat
(a scratch script on the flat check's inputs, midway between early and late,
as the port budgets count it):

=======  ==============  ========================  ============
Corner   Top (14,746)    Slices (4 x 15,933)       Die
=======  ==============  ========================  ============
SS       368.1 ps        390.5 to 392.5 ps         387.1 ps
FF       228.9 ps        249.2 to 255.1 ps         247.8 ps
=======  ==============  ========================  ============

The slices' registers, four fifths of the die's, came about 23 ps after the
top's at both corners, and the die's mean with them. The top's port budgets
count from the top's own mean at the top alone and from the die's mean flat,
so every input path lost that much flat; the 218 ends of the frame port's
read data into the band register were this class. The tree builder reaches
a slice's clock pin from the slice view's ``min_clock_tree_path``, the
latency of the slice's earliest register: 224.9 ps at SS for a 40 ps edge,
where the mean register latency of the slice at that edge is 248.3 ps
(155.6 ps at FF), 23.5 ps more.

The flat timer. The flat check runs in the router's timer, which differs
from sign-off's in two ways:

- It slows a gate whose inputs carry one signal, as switching together.
  The write combiner's line multiply (``s0_line`` into ``s1_line_low``,
  flat_04's worst end) read -33.17 ps in it at the top alone, +43.71 ps with
  that model off, and +43.76 ps in sign-off's timer.
- It times a port delay given with ``-reference_pin`` from the reference
  register's early arrival, with reconvergence credit for the shared part of
  the tree, where sign-off's timer takes the register's late arrival without
  credit. ``scan_out[24]`` at the top alone: required 986.1 ps from an
  early arrival of 340.1 ps and 12.6 ps of credit, slack -29.2 ps; in
  sign-off's timer required 1,028.4 ps from a late arrival of 395.0 ps,
  slack +13.0 ps. No setting of the router's timer changes this.

With the first model off, flat_04 read -23.4 ps on 260 ends.

The change
----------

- After the tree, ``flow/top/clock_align.tcl`` measures the slices' register
  mean (their pin's arrival plus the slice's mean register latency at the
  pin's slew, which the slice's view step now writes) against the top's
  registers' at SS and FF, and delays each head of a branch that reaches
  only the top's registers by a buffer of the size that leaves the smallest
  gap at the worse corner, while the gap is over 5 ps, at most three.
- The flat check times by tables alone, as sign-off does, reports the other
  reading for information, and reports each level's mean arrival and the
  setup ends between registers that fail.
- The top's sizing ECO times by tables alone, may give an input port's
  buffer a stronger size, and keeps a change only if the worst hold slack
  stays at least the lower of its value before and 3 ps.

A copy of the slice's view with both clock tree path tables set to the mean
register latency, which the tree builder read in place of the view, was
tried first at the tree stage: the top's registers came 19 ps earlier
(344.0 to 324.9 ps at SS), not later, and the gap widened. It was not kept.

Runs
----

========  ===========================  ==========  ==========  ================  ===================
Run       Change                       Setup SS    Hold        Flat setup,       Flat means, SS
                                       (sign-off)  (sign-off)  func SS           (top / slices)
========  ===========================  ==========  ==========  ================  ===================
04        (record)                     +1.0 ps     +3.3 ps     -33.2 ps, 265     368.1 / 391.5 ps
                                                               ends
AB        tree aligned, one BUFx24     -19.7 ps,   +1.1 ps     -46.1 ps, 55      not read
                                       27 ends                 ends
AC        AB, ECO on input-port        -2.1 ps,    +0.9 ps     not read          not read
          paths                        2 ends
AD        slices' buffers one level    not routed  not routed  not routed        not routed
          up, then aligned
AE        AB, ECO with port buffers,   +2.4 ps     +0.1 ps     -30.2 ps, 524     380.4 / 380.1 ps
          by tables alone                                      ends, all ports
========  ===========================  ==========  ==========  ================  ===================

Run AB. At the tree the gap fell from +25.3/+22.6 ps (SS/FF) to +2.6/+8.2 ps
with one BUFx24 after ``clkbuf_2_0_0_clk``, the one head whose branch
reaches only the top's registers. Flat, the band register's 218 ends were
met; what stayed was the W and AW channels' ready inputs and two scan
outputs. At the top alone the ready inputs missed by up to -19.7 ps
(``m_axi_wready`` into ``u_w_channel.shown_copy[9]``): the routed layout put
a BUFx2 hold buffer (``hold44344``, 39 ps at SS) on ``m_axi_wready``, which
run 04 did not have, and the sizing ECO left paths from ports alone.

Run AC. The ECO sized the cells on those paths too, under the hold floor:
18 cells, among them the hold buffers to BUFx12f. -2.1 ps on two ends
remained; the input ports' buffers, kept from repair, were not sized.

Run AD. Moving the buffers that drive the slices' pins one level up the tree
narrowed the gap to +10.9 ps, but by loading the level above, so that the
top's registers came later rather than the slices earlier; with a buffer
after it the top's mean was 375.4 ps at SS against run AB's 366.7 ps, a
deeper tree that costs each port path 5% of the depth twice. Not kept.

Run AE. Run AB with the ECO of this commit: 9 cells, ``m_axi_wready``'s port
buffer to BUFx6f, ``m_axi_awready``'s to BUFx24, the two hold buffers to
BUFx12f. Sign-off's slack, electrical and clocks checks pass: setup +2.4 ps
at SS, hold +0.1 ps at FF, both on ``m_axi_wready`` into the W channel's
registers (``shown_copy[3]`` and ``shown_copy[1]``). The ready inputs'
window is about 2.5 ps wide: the 438 ps input budget, the 5% derates on a
tree about 390 ps deep at SS, and hold at FF from a 0 ps minimum delay. The
ECO's last reading of the worst hold slack was 4.8 ps where sign-off read
0.1 ps; that gap was not traced.

Flat timing of run AE:

========  ========  =============  =============  ================================
Mode      Corner    Setup          Hold           Mean arrival (top / slices /
                                                  die)
========  ========  =============  =============  ================================
func      SS        -30.2 ps,      +3.9 ps        380.4 / 380.1 / 380.2 ps
                    524 ends
func      FF        +83.4 ps       +5.2 ps        234.2 / 242.6 / 241.0 ps
shift     SS        +93.5 ps       +3.9 ps        380.4 / 380.1 / 380.2 ps
shift     FF        +361.7 ps      +5.2 ps        234.2 / 242.6 / 241.0 ps
========  ========  =============  =============  ================================

No setup end between registers fails in either mode. The 524 ends are all
ports: 386 of ``m_axi_wdata``, 58 ``m_axi_wstrb``, 39 ``m_axi_awaddr``, 30
``m_axi_araddr``, 5 scan outputs and 6 others. Flat, the register nearest
the die's mean at both corners, which the constraints take as the ports'
reference, is a slice's register (``u_slice3``'s projection stage) on a
branch of its own; the flat timer reads its early arrival (351.3 ps) with
11.3 ps of credit, and ``m_axi_wdata[444]`` misses by -19.2 ps. Read from
its late arrival, as sign-off's timer does, the required time would come
about 25 ps later (an estimate from the derates, not a timing run). At the
top alone the same timer reads ``scan_out[33]`` at -31.5 ps, which sign-off
meets. The flat row in ``signoff/pending`` says so.

With inputs switching together, the flat check's reading for information is
setup -39.3 ps and hold -3.9 ps at SS in func mode, and hold +1.6 ps at FF:
a hold path at SS misses under that model, which sign-off does not use.

The flat check's fault cases, run on run AE's layout, each fail as they
should (10 of 10, ``make flat-timing-faults``).

What is left open
-----------------

- Flat setup in func mode at SS, at ports only, as above.
- The top's setup (+2.4 ps) and hold (+0.1 ps) margins at the ready inputs.
