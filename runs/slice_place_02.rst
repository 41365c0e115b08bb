Slice, placement after the pipeline changes and the synthesis margin
====================================================================

The RTL changes after the first placement (reset and inputs registered at the
port corner, a seven-stage filter, a match register in stage T, an input
register in the reciprocal, the tag victim chosen a cycle ahead) halved the
TNS but left the WNS where it was, between -126 and -183 ps from run to run.
The synthesis log showed why: every stage was built to meet its own layout
estimate with 1 ps to spare (FLOW-040), so each new stage filled its cycle
again, and placement then added 100 to 300 ps of wire that the estimate had
not seen. The repair after placement stopped early, reporting that further
steps cost more area than they gained (RSZ-9933).

Changes, each with the reason read from the reports:

- Synthesis aims at 80% of the period with the constraints' 5% derate.
- The repair after placement aims at the sign-off timing, prices area lower
  and closes every reachable end.
- The flow SDC no longer times ``test_mode`` at the core clock. It only keeps
  the resets released in test, and as a timed input it put a false 404 ps
  path on every reset (the repair's worst path ran from ``test_mode``).
- The flow SDC gives ``scan_en`` the whole core cycle. It switches only in
  shift mode at 5 ns, and with the port budget the repair spent itself on a
  16,000-pin tree that sign-off times in shift mode.

Setup at SS in func mode (5% derate on cells and nets, 10% on the SRAM, 20 ps
uncertainty, placement parasitics, ideal clocks), after the flow's repair:

===========================================  =========  =========  ===========
Run                                          WNS (ps)   TNS (ns)   Cells
===========================================  =========  =========  ===========
pipelined RTL, old synthesis settings        -174.6     -33.05     61,108
aim 0.85, repair settings                    -45.8      -1.17
flow SDC without a timed ``test_mode``       -53.0      -0.79
aim 0.80, ``scan_en`` on the core cycle      0.0        0.00       67,786
===========================================  =========  =========  ===========

The last run's worst ends have 25 to 34 ps of slack (``tile_done``, the read
request port, the walker's projection multiplies, the filter's line sums).
Synthesis gave 64,798 cells (15,925 registers) against the plan's 68,000 with
``LANES_PER_SLICE = 2``. The core is 259.1 x 129.3 um at 66.2% utilization
after the scan swap, taps and repair, with 4.9% of the cells in SLVT. The
floorplan check passes all six rules.

Not yet run on this placement: the clock tree, hold repair and routing.
