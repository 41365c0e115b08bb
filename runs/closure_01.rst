Closure 01: hold buffers, slice views, supply grids and the top's routing
=========================================================================

Working runs between commits 6a365bd and 2b3920b, 12 and 6 threads, read at the tree, global route and detailed route stages and with
partial sign-off runs (``--only power,ir`` into folders of their own). None of
the figures below is from a whole sign-off run; those are in the records of
``make signoff``.

Hold buffers and scan order
---------------------------

The slice held 11,318 hold buffers. Traced back from each SI pin, 8,183 of
them sat on scan links, and of the 15,925 links, 5,556 crossed between two
leaves of the clock tree and took a buffer, against 91 of 8,760 links within
one leaf. The chains were stitched by place before the tree was built, so a
chain changed leaf 6,903 times.

``flow/common/scan_reorder.tcl`` now walks each chain again after the tree,
leaf by leaf (leaves in the mean order of their flops in the old walk), with
the same flops and ends. A first version moved the repeater nearest the chain's
end even where it also drove functional loads, which the slice's equivalence
check and the virus run on its netlist caught (``row_line[3]`` differed); the
tail is now the repeater nearest the port whose input net feeds other loads.
The top routed for the Top routing section below (run B) still had the first
version: a trace of its netlist for the hand-off found
``u_fill_broadcast.fill_data[11]`` loaded from ``band_data[278]``, and the
virus run on that netlist failed. The runs of record use the corrected script,
and both levels' gate simulation and equivalence pass there.

=========================  =============  ============
Figure                     Before         After
=========================  =============  ============
Slice leaf crossings       6,903          871
Slice hold buffers         11,318         3,913
Top leaf crossings         8,836          725
Top hold buffers (tree)    7,654          2,805
=========================  =============  ============

Slice views without wires
-------------------------

The slice's timing views were written from a session that had extracted the
routed slice but never read the result: the timer sees an extraction only
through a SPEF. The views' clock tree path was 110 to 162 ps at SS, against
215 to 265 ps with the wires read, so the top balanced its tree to a slice
100 ps faster than the real one. The flat hold misses of ``flat_01`` (the
top's port registers up to 41 ps ahead of the die's mean clock arrival) have
this cause. ``flow/slice/write_views.tcl`` now writes and reads the SPEF.

Cuts and clock slew
-------------------

The technology LEF gives the cuts no resistance, and sign-off's extraction
adds the platform's via values. With the cuts at zero, the slice's leaf net
``clknet_leaf_178_clk`` read 25 ps of slew at TT, and sign-off read 65.1 ps
(two of its 34 sinks lay 25 um from the rest). Every cut layer now takes the
platform's value before the tree is built (``flow/common/cut_resistance.tcl``).
The slice of this note reads 58.9 ps at its worst pin at TT, with the cuts
counted, in a timing of our own (not sign-off's).

Slice drop
----------

``scripts/ir_path.py`` on the slice's drop files (first slice, 576 feed points
a rail) walks the worst VDD pin, ``clkbuf_leaf_4_clk`` at (191.4, 79.7) um,
back to its feed point::

    level   segments  current uA, source..pin   drop mV  % drop
    M6             2             59.70..59.70     0.101     1.4
    V5             1             67.95..67.95     0.050     0.7
    M5             6             49.26..28.48     0.538     7.6
    V4             1             44.38..44.38     0.262     3.7
    V3             1             44.38..44.38     0.382     5.4
    V2             1             44.38..44.38     0.254     3.6
    M2            21             20.50..24.19     5.443    76.8
    V1             1             21.93..21.93     0.063     0.9
    path          34                              7.092   100.0

The VSS path is alike (71.8% on M2). The pin sits 4.6 um along its rail from
the nearest via stack: the SRAM grid's 2 um halo removed the core's M5 strap
beside the SRAM at x = 188.7 um, leaving a 9.8 um gap between stacks, and the
tree's leaf buffers stand in that gap. M5 and M6 carry under 10% of the drop.
The core's M5 straps now run at 1.8 um everywhere (the pitch the pin channels
already had), so no cell lies more than 0.9 um from a stack. The slice's M5
resource falls from 802,115 to 727,460 tracks in global routing (usage 22.5%),
its overflow rises from 306 to 450, and it still routes with no marker, setup
+2.8 ps and hold +12.3 ps in the flow.

Top drop
--------

With each slice at its own run's 76.8 mW, the top read 3.76% on VDD at
u_slice1 (130.383, 67.467) um, as in ``signoff_top_01``. The drop files show
how a slice's current enters the top's analysis: at one node in the middle of
each of its M6 supply pins, 3.5 mA a pin. On u_slice1 the nearest M7 strap
stood 2.3 um away, so each pin's current ran along 2.3 um of M6 before it met
the top's grid, and that alone is about 10 mV. The top's own cells, with the
slices taken at zero, read 1.40% (9.8 mV) at (296.0, 26.2) um, between the
bottom pair of combiner SRAMs.

The top now lays a dense M7 mesh over each slice (0.544 um straps at
2.176 um), with one strap of each rail 0.544 um to either side of the slice's
middle. The slice's feed points, regenerated from this grid, rise from 576 to
2,856 a rail. No drop run has yet been made on the new grids of either level;
those figures come from ``make signoff``.

Top routing
-----------

With the RTL of commit 39df666 (the frame port's ready off the W registers,
five address stages) and the slice views with wires, the top's global route
rose from 778,551 to 901,199 um and from an overflow of 56 to 5,682. The
repair after global routing then buffered 15,687 nets and left an overflow of
124,402, which stopped the flow (GRT-0232). Neither the cut resistance nor the
scan order changed those figures (runs with each left out gave 901,199 and
881,816 um). With that repair left out (``SKIP_INCREMENTAL_REPAIR``), the top
routed with an overflow of 4,828 in global routing and no marker after
detailed routing; the routed ECO left 87 ends short of setup, and a timing of
our own on the routed top (SS, extracted with the cuts) reads:

=====================================  ==========  ================================
Path group                             Slack (ps)  Cause
=====================================  ==========  ================================
``u_slice1/fill_data``                 -37.4       249 um from the fill register,
                                                   253 ps of skew to the slice pin
``m_axi_wstrb``, ``m_axi_wdata``       -36.2       output mux and port buffer
W and AR channel entries               -28.6       104 to 142 um from the buffer
=====================================  ==========  ================================

Worst setup -37.4 ps and total -638 ps, against -107.9 ps and -27,688 ps on
the first top in the same timing. Five pins miss the slew limit, two of them
by 105 ps. Not done: the fill registers near each slice, which the
``fill_data`` paths need.
