Power and static drop
=====================

Zeunerite-PAD draws its power from a 50 um checkerboard of alternating VDD
and VSS bumps over the whole die, through M9 and M8 strap arrays, an M7 mesh
and the slices' M6 supply pins. The specification (Power grid) gives the grid
of each level and the split of the drop limit: 3% per rail at 1.25 times the
virus power, which is 2.4% at the virus power, shared as 2.0% for the top and
0.4% for the slice. This note gives the results of ``make signoff`` in a
clean checkout, runs 08 (run records Slice, whole sign-off run 08 and Top,
whole sign-off run 08), which the release run 09 of release 1.1 repeated
with equal layouts and figures. The slice's layout is that of run 03, and the top's
drop equals that of release 1.0 (runs 06) to 0.001%, at the same places:
the top of run 08 differs from release 1.0's by the two RTL mends and the
window ECO's cell swaps, and each rail's worst point lies at the middle of a
slice's pins.

Every power and drop figure below rests on the SRAMs' typical-only Liberty
(``fakeram_256x128``, 33.3 mW of the slice's 73.6 mW), so all of them are
estimates.

Results
-------

The virus run of the top-level testbench (``test=virus``, 37,716 cycles on
the netlists) gives the activity at both levels, the slice's through
``u_slice0``. The drop is static, at TT, with each level fed at its sources:
the slice at the 4,824 VDD and 4,848 VSS points where the top's M7 crosses
its M6 pins, the top at its rail's M9 straps under each 16 um bump pad.

=======  =====  ==========  =================  =================  ==================================
Level    Rail   Power       Drop at the virus  Drop at 1.25       Worst place
                            power              times
=======  =====  ==========  =================  =================  ==================================
slice    VDD    73.6 mW     0.279% (1.95 mV)   0.349%             ``sram_clock_buffer_0``
                                                                  (20.1, 129.9) um
slice    VSS                0.287% (2.01 mV)   0.359%             ``clkbuf_0__016972_``
                                                                  (165.7, 43.2) um
top      VDD    338.5 mW    1.668% (11.7 mV)   2.085%             u_slice1, middle of its M6 pins
                                                                  (130.4, 67.5) um
top      VSS                1.871% (13.1 mV)   2.339%             u_slice3, middle of its M6 pins
                                                                  (456.6, 67.9) um
=======  =====  ==========  =================  =================  ==================================

Both levels meet their shares. The sum over the two levels is 1.95% on VDD
(1.668 + 0.279) and 2.16% on VSS (1.871 + 0.287) at the virus power, against
2.4%, and 2.43% and 2.70% at 1.25 times, against 3%. In run 03 the top's
own worst cells read 8.3 mV on VDD (``clkbuf_7_4__f_clk``, (295.3, 23.5) um) and
8.4 mV on VSS (``sram_clock_buffer_3``, (295.9, 2.2) um), between the
bottom pair of combiner SRAMs.

The same layouts have these timing margins (func mode, sign-off's own
figures):

=======  ==============  =============
Level    Setup, SS       Hold, FF
=======  ==============  =============
slice    +15.3 ps        +8.0 ps
top      +1.4 ps         +2.0 ps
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
  Fed at the crossings of the top's denser M7 mesh, run 03 reads 0.279% and
  0.287%.
- Top, the middle of each slice. Before: 3.764% VDD, 3.292% VSS over
  u_slice1. The top's analysis takes each slice's current in at one node in
  the middle of each of its M6 pins, about 5 mA a pin, and on u_slice1 the
  nearest M7 strap stood 2.3 um away. First fix: a dense M7 mesh over each
  slice (0.544 um at 2.176 um) with a strap of each rail 0.544 um either
  side of the slice's middle, which gave 2.270% VDD and 2.334% VSS. The drop
  path of the worst slice node then split as M8 51%, V6 21%, M6 15% and the
  rest on V7, V8, M7 and M9 (run record Closure 02). M8 and M9 already use
  their widest straps at the spacing that long runs need. Second fix: M7
  over the slices at 0.096 um spacing (42% of the layer per rail), both
  rails' straps within 0.41 um of each slice's middle, and 28 V6 cuts at
  every crossing with a slice pin instead of 6. After: 1.668% VDD and
  1.871% VSS, still at the slices' middles (2.085% and 2.339% at 1.25
  times).
- Top, between the bottom pair of combiner SRAMs, (296.0, 26.2) um. With the
  slices taken at zero power, the top's own cells read 1.40%. In run 03 the
  top's worst cell pins there read 8.3 mV VDD and 8.4 mV VSS (1.19% and
  1.21%). The top's M5 straps are still at 5.4 um. Not fixed, as the level
  meets its share.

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
