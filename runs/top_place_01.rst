Top, first placement on the slice's views
=========================================

The first placement of the top at full size, on the LEF and SS Liberty of the
placed slice (run slice_place_02) and the kit's SRAM views. Synthesis gave
30,164 cells (11,777 registers) with the slices as black boxes. The die is
587.0 x 293.5 um (2:1), with a 64.4 um spine, 10.0 um channels and a 20.0 um
band. Placement left 35,187 standard cells and 6,251 taps, 87.1% of the core
with the macros, and 6.1% of the cells in SLVT.

Setup at SS (5% derate, 10% on the SRAMs, 20 ps uncertainty, placement
parasitics, ideal clocks), after the flow's repair:

=================================================  =========  =========
Run                                                WNS (ps)   TNS (ps)
=================================================  =========  =========
stand-in slice views, every port cone in the hub   -43.4      -4,764
real views, one reset synchronizer in the hub      -58.7
synchronizers beside the ports, prepared counts    -89.4      -1,296
scan ports on the whole cycle in func mode         +13.8      0
=================================================  =========  =========

With one reset synchronizer, the gates that force the valid and ready
outputs low sat far from the band and the west mouth: ``m_axis_sts_tvalid``
missed by 58.7 ps and ``m_axi_awvalid`` by 47.7 ps. A synchronizer beside
each port group put the gate next to its output register (+151 and +31 ps).
The late ready inputs (438 ps budget) then missed into the write combiner's
counters by up to 33 ps, and the counters now prepare both counts so that the
ready only selects.

The 34 ends left after that were all scan ports of the slice chains in func
mode: a slice's last chain flop (214 ps to its pin) then 228 ps across the die
to the west edge, against 353 ps. Nothing drives or samples the scan ports in
func mode, so they now have a delay of 0 there (the shift SDC keeps the
tester's budget). The worst ends are then the combiner's address pipe and W
data register, at +13.8 to +28 ps.

The floorplan check passes all eight rules, and the channels measure 10.0 um.
Not yet run on this placement: the clock tree, hold and routing.
