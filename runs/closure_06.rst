Closure 06: the slice's hold buffers and the top's global route overflow
========================================================================

Two items that release 1.0 left open were taken up again: the slice's hold
buffers (6.1% of its placed cells, against 5% aimed at) and the overflow of
the top's global route (about 5,000). Neither change reached a release.
Every run below starts from the layouts and databases of release 1.0
(``signoff_slice_06.rst``, ``signoff_top_06.rst``, commit 17fd72f), in a
build folder of its own, at 12 threads for the runs that a release would
repeat (D, E and E4 to E6), at 8 for A and at 6 for B and C. Figures marked as partial
come from ``signoff run --only`` into a folder of their own, which is no
sign-off; no flat timing, drop analysis or whole sign-off run was made on
any of these layouts.

Slice hold buffers
------------------

Where they sit
~~~~~~~~~~~~~~

Traced forward from each chain of hold buffers in the release slice to the
pins that it reaches:

============================  =======  ======
Chain ends at                 Buffers  Chains
============================  =======  ======
Register D pins, from logic   2,228    1,093
Logic, from a register        1,311    395
Scan inputs (SI)              635      467
SRAM data and address inputs  258      82
Both logic and a scan input   15       5
============================  =======  ======

The note of ``signoff_slice_02.rst`` that most sat in front of the SRAMs no
longer holds: the SRAM inputs take 258, and their worst hold slack at FF is
+18.0 ps with no buffer on that path. Most buffers sit on functional paths
between registers, where the repair kept 10 ps of hold in hand.

The margin
~~~~~~~~~~

The slice's settings gave the 10 ps margin as cover for flat hold inside a
slice reading 4 to 6 ps worse than the slice alone, a figure from before the
flat check read each slice's own wires. The flat check of release
1.0 was read again at FF in func mode, in sign-off's timer, with one more
report of every register-to-register hold end under 15 ps, and the slice
alone was timed the same way from sign-off's extraction and constraints.
Each of the four slices has 3,966 such ends, and for every one the flat
slack equals the slice's own to 0.01 ps. The slice's inner paths see the
same wires and the same tree below its clock pin in both readings, and what
lies above the pin is common to launch and capture.

With 4 ps, the top's own margin, the slice was laid out again (run D):

==============================  ===============  ===============
Figure                          Release 1.0      Run D
==============================  ===============  ===============
Hold buffers                    4,447            3,518
Share of placed cells           6.1%             4.9%
Placed cells                    72,414           71,484
Setup, SS (partial)             +15.3 ps         +14.0 ps
Hold (partial)                  +8.0 ps          +4.5 ps
Clock checks (partial)          pass             pass
==============================  ===============  ===============

The top on that slice
~~~~~~~~~~~~~~~~~~~~~

The top is laid out anew on each slice's views. Run D's slice keeps its
abstract exactly, and its mean register latency moves by 0.8 ps, but its
port arcs move with the placement of its port logic: the largest change in
any table of a pin's arcs at SS is 52.8 ps (``fill_data[108]``), and 11.8 ps
at the median of the 731 pins. On that slice (run E) the top missed setup at
SS, where release 1.0 had met it by 2.4 ps::

    fail setup/func/SS: -0.02054 ns (at least 0), m_axi_wready to u_write_combiner.u_w_channel.shown_copy[5]$_DFF_P_/D; 129 of 31955 endpoints miss
    fail output_setup/func/SS: -0.005784 ns (at least 0), u_write_combiner.u_w_channel.shown_copy[2]$_DFF_P_/QN to m_axi_wdata[15]; 2 of 742 endpoints miss

The W channel's ``shown_copy`` registers take ``m_axi_wready`` after its
438 ps budget and drive ``m_axi_wdata`` into another 438 ps budget. In run E
``shown_copy[5]`` is clocked 58 ps ahead of the register that the budgets
count from, and its input path carries a hold buffer (29 ps at SS) that FF
needs. The sizing ECO did not reach these ends: it takes the worst 400 paths
in the router's reading and passes over the port ends among them, and the
512 ``m_axi_wdata`` ports, which the router reads about 66 ps harsher than
sign-off (``m_axi_wdata[15]``: -71.7 against -5.8 ps), filled that list
before the registers at -25.8 ps. Three ECOs on run E's routed database
gave the registers behind missing input ports a list of their own and sized
the register-fed outputs past a margin in the router's reading, launching
register included:

===  ================================  =====  ====================  ==================
Run  ECO                               Cells  Setup, SS (partial)   Hold, FF (partial)
===  ================================  =====  ====================  ==================
E    as in release 1.0                 49     -20.5 ps, 129 ends    +0.2 ps
                                              (``shown_copy``)
E4   register ends from 4,000 paths,   556    -51.0 ps, 74 ends     +0.03 ps
     outputs below -40 ps                     (``s1_line_middle``)
E5   registers behind inputs within    473    -26.3 ps, 78 ends     -0.15 ps
     8 ps, outputs below -40 ps               (``s1_line_low``)
E6   registers behind missing inputs,  204    -18.0 ps, 66 ends     -0.25 ps
     outputs below -60 ps                     (``field_error``)
===  ================================  =====  ====================  ==================

The misses of run E were not the W channel's alone. Of its 131 ends, 52
were the band's read data registers behind ``m_axi_rdata`` (-5.9 ps), 19 the
``shown_copy`` registers (-20.5 ps), and the rest lay in the W channel's
``head_copy`` (-8.3 ps), the combiner's ``g_pair`` registers (-14.5 ps), the
dispatcher's segment end (-9.0 ps) and the first stage of the combiner's
address pipeline (-15.9 ps), all of which release 1.0 met. Each ECO met the
two output ports and the read data registers and narrowed the
``shown_copy`` miss to -8.5 to -9.3 ps, but none closed the other
groups, and the larger edits made some worse: the reroute after run E4's
556 edits (1,250 tracks of overflow, against 20 after run E's) took the
address pipeline's stage 1 to -51.0 ps, and run E6 brought the parser's
``field_error`` to -18.0 ps. The runs were stopped as
not converging, the slice keeps 10 ps, and the ECO script is as in release
1.0 but for one fault that run E found: a path whose last buffer misses
after every size reaches the output port as a point of its own, and the
stage stopped there. Ports are now passed over like inputs, which changes
nothing on a run that reached its end before.

Open: the hold buffers stay at 6.1% of the slice's cells. The margin that
would bring them under 5% is known and measured. What stands in the way is
the top's thin margin: it is laid out anew on each slice view, and on run
D's it lost 6 to 20 ps in six groups of paths that release 1.0 met.

Top global route overflow
-------------------------

Where it is
~~~~~~~~~~~

In release 1.0 the global route ends with 5,013 tracks of overflow against
the capacity that the router derates for detailed routing (its own message
gives 3 gcell edges with more wires than free tracks), and detailed routing
ends with no marker. 4,237 of it lies on vertical edges, 4,186 of those in
the 13 um under the band across the spine (y 263 to 276 um): 1,542 in the
two 10 um gaps between the slices and the head SRAMs, 1,332 in the SRAMs'
pin channel and the rest over the SRAMs. Counted from the routed DEF, the
wires crossing a line across the spine rise from about 1,650 at y = 262 um
to 2,600 at y = 272 um, just under the band, on M3, M5 and M7. The head
SRAMs close M1 to M4 over half of the spine's width there, and the band
above the spine holds its cells at 60 to 90% of the rows after placement
and 88 to 99% after the tree's buffers and the hold repair: 1,004 of the
frame port's 1,218 pins lie in the 80 um over the spine, and the rest in two
clusters at the ends of their reach. By the nets that the congestion report
names for each overflowed edge, 4,673 of the 5,013 tracks lie on edges that
carry a net of the W channel and 3,526 on edges that carry a net of the fill
broadcast or of the read data, so the 512-bit broadcast meets the overflow
where it crosses the spine's head beside the write data, and routes there
with no marker only in detailed routing.

Three attempts
~~~~~~~~~~~~~~

==============  ========================================  ========  ====================================
Run             Change                                    Overflow  Where it went
==============  ========================================  ========  ====================================
signoff_top_06  release 1.0                               5,013     under the band, as above
A               head SRAM pair 10.8 um below the band     5,231     to the SRAMs' lower end and their
                                                                    pin channel (y 175 to 205 um)
B               frame pins spread evenly over their       3,863     still under the band, less in the
                reach, 50 um to either side of the spine            pin channel; the band's cells still
                                                                    crowd over the spine
C               B, and the band over the spine held at    5,069     the band's cells move to its sides,
                half density in global placement                    and their nets enter by the two side
                                                                    gaps
D               B, on run D's slice                       4,897
E               release 1.0's floorplan, on run D's       4,512
                slice
==============  ========================================  ========  ====================================

Run B's gain over the release did not survive a change of slice: on the same
slice, run E without the spread pins overflowed less than run D with them.
The spread pins and the partial blockage were taken back, and so was the SRAM
offset. What limits the route is the cross-section of the spine's head,
where every net between the band and the hub turns down through 65 um of
which the SRAMs close the lower layers over half; the band's own horizontal
overflow is 776 of the 5,013.

Open: the overflow stays at about 5,000, with no marker after detailed
routing in any run.

Mutant 22
---------

The lane sequencer's surviving mutant (``column``'s reset removed) has a
kept proof (``make formal-sequencer-column``, 0.8 s, and its fault target,
which fails at step 1). ``doc/verification.rst`` gives what it claims and
what rests on reading the RTL.
