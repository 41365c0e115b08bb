Power and static drop
=====================

Zeunerite-PAD draws its power from a 50 um checkerboard of alternating VDD
and VSS bumps over the whole die, through M9 and M8 strap arrays, an M7 mesh
and the slices' M6 supply pins. The specification (Power grid) gives the grid
of each level and the split of the drop limit: 3% per rail at 1.25 times the
virus power, which is 2.4% at the virus power, shared as 2.0% for the top and
0.4% for the slice. This note gives the results of the runs of record of
``make signoff`` (commit 0a9ba90's tree), with the slice's sign-off run made
again on the same layout once its stale pending rows were removed (run records
Slice, whole sign-off run 02 and Top, whole sign-off run 02).

Every power and drop figure below rests on the SRAMs' typical-only Liberty
(``fakeram_256x128``, 33.3 mW of the slice's 74.9 mW), so all of them are
estimates.

Results
-------

The virus run of the top-level testbench (``test=virus``, 37,716 cycles on
the netlists) gives the activity at both levels, the slice's through
``u_slice0``. The drop is static, at TT, with each level fed at its sources:
the slice at the 2,856 points a rail where the top's M7 crosses its M6 pins,
the top at its rail's M9 straps under each 16 um bump pad.

=======  =====  ==========  =================  =================  ==================================
Level    Rail   Power       Drop at the virus  Drop at 1.25       Worst place
                            power              times
=======  =====  ==========  =================  =================  ==================================
slice    VDD    74.9 mW     0.368% (2.57 mV)   0.459%             ``sram_clock_buffer_7``
                                                                  (240.6, 129.9) um
slice    VSS                0.307% (2.15 mV)   0.383%             (233.3, 129.6) um
top      VDD    344.4 mW    2.270% (15.9 mV)   2.837%             u_slice1, middle of its M6 pins
                                                                  (130.4, 67.5) um
top      VSS                2.334% (16.3 mV)   2.917%             u_slice3, middle of its M6 pins
                                                                  (456.6, 67.9) um
=======  =====  ==========  =================  =================  ==================================

The sum over the two levels is 2.64% on each rail at the virus power (VDD
2.270 + 0.368, VSS 2.334 + 0.307), against 2.4%, and 3.30% at 1.25 times,
against 3%. The slice meets its share, the top does not, and the sum is
missed by 0.24 points. Both rows stand in the pending list.

The same layouts have these timing margins (func mode, sign-off's own
figures):

=======  ==============  =============
Level    Setup, SS       Hold, FF
=======  ==============  =============
slice    +15.3 ps        +8.4 ps
top      -27.0 ps        +1.8 ps
=======  ==============  =============

Hot spots
---------

Each hot spot was read with ``scripts/ir_path.py``, which walks a pin back to
its feed point and splits the drop by layer and via level (run record
Closure 01).

- Slice, leaf clock buffers at (191.4, 79.7) um. Before: 1.013% VDD, 0.869%
  VSS. 77% of the VDD drop lay on 4.6 um of M2 rail, because the SRAM grid's
  2 um halo removed the M5 strap beside the SRAM and left 9.8 um between via
  stacks, where the tree's leaf buffers stood. Fix: the core's M5 straps at
  1.8 um everywhere. After: the slice's worst pin moved to an SRAM clock
  buffer at 0.368% VDD and 0.307% VSS (0.459% and 0.383% at 1.25 times).
- Top, the middle of each slice. Before: 3.764% VDD, 3.292% VSS over
  u_slice1. The top's analysis takes each slice's current in at one node in
  the middle of each of its M6 pins, 3.5 mA a pin, and on u_slice1 the
  nearest M7 strap stood 2.3 um away. Fix: a dense M7 mesh over each slice
  (0.544 um at 2.176 um) with a strap of each rail 0.544 um either side of
  the slice's middle. After: 2.270% VDD, 2.334% VSS, still at the slices'
  middles (2.837% and 2.917% at 1.25 times). What remains has not been split
  by layer at those nodes.
- Top, between the bottom pair of combiner SRAMs, (296.0, 26.2) um. With the
  slices taken at zero power, the top's own cells read 1.40%. In the run of
  record the worst cell pin of the top, ``sram_clock_buffer_3`` at
  (295.5, 0.8) um, reads 9.6 mV (1.37%) by the drop path script, 35% of it
  on M2 rail and 27% on M8. The top's M5 straps are still at 5.4 um. Not
  fixed.

Not covered
-----------

- Dynamic drop, decoupling and the supply's response to clock gating.
- Current density and electromigration; ASAP7's LEF gives no limits.
- The package and the bumps' own resistance: each bump's pad is an ideal
  source.
- The drop inside the slice as the top sees it: the top takes each slice as
  a current at the middle of its pins, and the slice's own analysis takes its
  pins as ideal sources.
- Glitch power: the activity comes from a run without cell delays.
