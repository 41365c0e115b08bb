Closure 02: the top's setup, slew and drop
==========================================

Working runs of the top on commits 69e67ae to the commit of this record, 8
threads for the layout, each read with ``signoff run --only
slack,electrical`` into a folder of its own, and with a drop estimate of our
own (below). None of the figures here is from a whole sign-off run; those are
in the records of ``make signoff``. Runs E, H, R and S are successive layouts
of the top on the slice of ``signoff_slice_02.rst``.

Slew
----

In ``signoff_top_02`` six pins on one net read up to 1.018 ns against
0.32 ns. The net is the output of an INVx1 on ``test_mode`` in the north band,
with loads at the command port on the west edge, 380 um away, already at
placement. The flow's constraints held ``test_mode`` at 0, so the inverter's
output was a constant to the repair, which left it alone, while sign-off
reports its slew. The flow's constraints now release ``test_mode`` with a
false path (its paths stay untimed, its nets get the design rule repair). In
run E one pin of a slew buffer on the fill data then read 0.330 ns, 3% over,
which the routed repair had also seen and not mended; the repair before
routing now keeps 15% of each slew limit in hand (``SLEW_MARGIN``). From run H
on, sign-off's electrical check finds no slew, capacitance or fanout miss at
the top.

Setup
-----

The three causes named in ``signoff_top_02`` were fixed in the RTL (commit
2685bc4, its reason in the message): a fill register for each slice, loaded
only on that slice's beats and placed by the tool along that slice's edge of
the spine (mean y 228 um for the north slices, 32 um for the south ones); the
port channels' head select as a registered one-hot, copied once a 32-bit
group; and the accepted tag loaded every cycle. The testbench, coverage,
mutants, the virus run and the equivalence of the synthesized top pass after
the change.

Run R showed a new worst path, ``u_cmd_parser.beat_data[37]`` to
``field_error`` at -88.8 ps, through four slew buffers in RVT. The route step
of the flow sets no dont-use list, so the routed repair had placed 1,392 RVT
cells (309 slew buffers) that the top's list bars. The hook now sets the list
before the repair (run S). The slice's route step ran again with it: setup
+15.3 ps and hold +8.0 ps at sign-off, as before.

Run S, with the dont-use list, has no RVT cell; its worst paths are the
configuration below (-66.7 ps, 31 ends) and, for the first time, two of the
scan outputs in func mode (``u_slice3/scan_out[0]`` to ``scan_out[32]``,
-55.5 ps against the 20 ps token budget), which cross the die from the
south-east slice to the west edge.

What remains after runs R and S is the configuration that the command parser's
``active`` register sends to all four slices: it lies in the south half of
the spine, and the north slices' ``cfg_adjacency`` pins are 190 um away
(-48.3 ps in R, -66.7 ps in S), the dispatcher's state into its next state
and the status occupancy (-29.3 and -33.3 ps), the W channel's mark bit into
the output entries' loads (-15.4 and -16.9 ps) and ``m_axi_arready`` into the
AR channel's select (-8.0 ps in R). These are not fixed in the design of record.

A copy of the slices' configuration for each slice, loaded on the same gated
clock as ``active``, was written and passed the unit benches, the
simulator's twelve runs, the four-state run and the equivalence of its
synthesized top (not merged). Its first layout (run C, 4 threads, on a slice
of the same design built at 8 threads) missed by -60.8 ps on 547 ends, 394 of
them from the parser's beat staging into its shadow register, which the
placer had moved apart, and the W channel's wire stage into its output
entries. It needs the parser's registers placed by region before it can be
judged. A one-hot dispatcher state, a status occupancy chosen at its end,
and ``m_axi_awready`` only at the last select of the W gate's address count
were written after ``signoff_top_03`` for its misses (not merged): unit
benches, the simulator's twelve runs with unchanged cycle counts, the
four-state run and the equivalence of the synthesized top with that RTL
pass, but the equivalence against the previous binary state encoding was
not decided, and neither change has been laid out.

Drop
----

``scripts/ir_path.py`` now gives the path of the worst slice supply node too.
On ``signoff_top_02``'s files it split the 15.9 mV at u_slice1's middle as
M8 8.2 mV (51%), V6 3.4 mV (21%), M6 2.4 mV (15%), V7 1.4 mV, V8 1.3 mV,
M7 0.8 mV and M9 0.4 mV; the analysis takes about 5.5 mA in at that node. M8
and M9 are already at their widest straps and the spacing that long
parallel runs need, so the change went to M7 and V6, next to the node:

- M7 over each slice as a mesh of 0.544 um straps 0.096 um apart, 42% of the
  layer for each rail (25% before). The top routed two nets across the
  slices on M7 in ``signoff_top_02``, and the mesh leaves one track in each
  gap.
- The two rails' straps meet at each slice's middle, their centers within
  0.41 um of it (0.52 and 0.57 um before).
- 28 V6 cuts (0.078 um pitch both ways, 46 nm apart against the 45 nm rule)
  at every crossing with a slice pin, instead of 6.

The drop was estimated by our own analysis of each layout (the same solver,
layer resistances and bump sources as sign-off's ir check, and the cell
powers of ``signoff_top_02``'s virus run by instance name); on the layout of
``signoff_top_02`` it gives sign-off's 2.270% exactly. The slice's feed points
were written again from the new mesh (4,824 VDD and 4,848 VSS, from 2,856).

=====================  ==============  ==========  ==========  ==========
Figure                 signoff_top_02  Run H       Run R       Run S
=====================  ==============  ==========  ==========  ==========
Drop VDD (estimate)    2.270%          1.70%       1.70%       not run
Drop VSS (estimate)    2.334%          1.90%       1.90%       not run
Cell power in the      344 mW          340 mW      338 mW      not run
estimate
Setup, func SS         -27.0 ps, 10    -49.5 ps,   -88.8 ps,   -66.7 ps,
                       ends            33 ends     25 ends     31 ends
Hold, func FF          +1.8 ps         +4.1 ps     +0.4 ps     +1.4 ps
Slew pins over         6               0           0           0
Global route overflow  4,828           4,856       6,149       6,149
=====================  ==============  ==========  ==========  ==========

Run H has the old RTL with the new grid and constraints, run R the new RTL,
and run S run R's global route with the dont-use list in the routed repair.
The estimates of runs H and R take the cell powers of the old netlist by
name, so the new fill registers count at zero there; the run of record gives
the real figure.
