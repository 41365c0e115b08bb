Closure 08: the frame port's windows at the top, mended after routing
=====================================================================

The top laid out on the mended RTL (run 07, ``closure_07.rst``) missed setup
at SS by 14.6 ps on 15 ends and hold at FF by 0.85 ps on 16 ends, all at the
frame port's ready and read data inputs and at the command parser's shadow
configuration. Each of those ends had the other side in hand: the inputs
that missed setup kept 5 to 13 ps of hold at FF, and the read data registers
that missed hold kept 18 to 23 ps of setup at SS. The routed repairs of the
flow did not see them as sign-off does, since the flow's timer counts a port
budget given with ``-reference_pin`` from the reference register's early
arrival.

The layout now ends with a window ECO (``flow/top/window_moves.tcl``, the
stage ``eco-window-top``). It reads the sized and routed top from its DEF in
OpenROAD's timer, with its own extraction (the kit's rules, the cuts'
resistance) and the functional constraints, SS and FF loaded together, and
changes cells in place: threshold voltage and drive on the failing paths,
the regular threshold voltage for buffers on hold paths, and the last clock
buffer ahead of a failing register. The chosen changes are applied in the
layout tool, routed and extracted, and the moves are read and applied a
second time on that result.

The reading
-----------

On run 07's top, with sign-off's own extraction, the script's reading of
both corners at once gave -15.23 ps of setup at SS and -1.23 ps of hold at
FF, where sign-off (one corner a session) gave -14.62 and -0.85 ps. Read one
corner a session from the script's own extraction, the same top gave
-14.62 and -0.85 ps, as sign-off. That one-corner reading of a routed DEF is
what the trials below report after routing (``func`` and ``shift`` modes, in
a session a mode and corner); it is no sign-off.

Trials on run 07's top
----------------------

Each trial ran the moves on run 07's sized top (its ``5_4_sized`` database,
equal to ``5_route`` of run 07), in a build folder of its own, at 4 threads
for the moves. Trials marked routed were applied in the layout tool and
routed with no router marker.

=====  ===========================================  ========================  ===========================
Trial  Moves                                        Moves' reading            After routing, one corner a
                                                    (both corners)            session
=====  ===========================================  ========================  ===========================
W1     hold first; LVT and SLVT, the same drive     setup +1.51 ps, hold      setup +1.98 ps (SS), hold
       and the next two; the worst slack of the     -1.06 ps; 37 changes      -0.82 ps on 8 read data
       other side may not fall below its value or                             registers (FF), shift hold
       the margin; last clock buffers; margins                                +3.00 ps
       1.5 ps (setup) and 1 ps (hold)
W3     as W1, plus the regular voltage for hold     setup -4.72 ps            not routed
       buffers, the plain and ``f`` cells of a      (``shown_copy[9]``), and
       drive, a hold margin of 2 ps, and copies     -2.78 ps after one copy
                                                    (``shown_copy[11]``);
                                                    hold +1.37 ps
W4     as W3, setup first                           setup -2.76, hold         not routed
                                                    +0.73 ps after copies
W5     setup first; no other end that a cell        setup +0.83, hold         setup -4.59 ps
       reaches may fall below its margin; copies    +0.58 ps; 130 changes,    (``shown_copy[9]``), hold
                                                    one copy                  -1.43 ps (``output_valid``,
                                                                              behind its copy)
W6     hold first, no copies, guards per end of     setup -4.72 ps            not routed
       0.5 ps (setup) and 1 ps (hold)               (``shown_copy[9]``),
                                                    hold +1.37 ps
W7     as W6, guards of 0.3 ps                      the same                  not routed
W8     as W7, with no floor on the other side's     setup +0.94, hold         setup +1.38 ps (SS), hold
       worst slack                                  +1.74 ps; 167 changes     +1.78 ps (FF), shift hold
                                                                              +5.32 ps
W8+2   a second pass on W8's routed result          setup +1.17, hold         setup +1.38 ps (SS), hold
                                                    +1.76 ps; 9 changes       +2.02 ps (FF), shift hold
                                                                              +5.56 ps
=====  ===========================================  ========================  ===========================

W1 closed setup but could not reach the read data registers' hold: their
paths are chains of the weakest LVT buffers, whose smaller sizes are no
slower at their light loads. The regular threshold voltage is slower, and
took them over their margin from W3 on, but there the hold moves on the
ready inputs' shared buffers took the W channel's select copies back below
zero setup, since only the worst slack and the sum of negative slack
guarded the other side. W5 guarded every end that a changed cell reaches at
the full margins, and W6 and W7 at guards under them, but all three kept the
floor on the other side's worst slack: once most hold ends met their margin,
no move on the shared buffers of ``m_axi_wready`` could stand, and the
select copies kept their miss. W5's copy of the inverter ahead of
``u_aw_channel.output_valid`` met its setup but, once routed, missed hold by
1.4 ps; a trial takes the extraction off the nets that it touches, so the
copies are left off. W8 dropped the floor and kept the guard per end.

Of W8's 167 changes, 126 put hold buffers into the regular threshold
voltage, 22 took cells to SLVT and 19 to LVT or another LVT drive. Six of
them are last clock buffers, all made weaker, so that ``output_valid`` and
the W channel's select copies, with the other registers on those six
buffers, are clocked later.

Other runs of the script ended without changes: one stopped as too slow
while its guard walked every end within the margin, one crashed when a
copy named a cell that both corners' libraries hold, one crashed when the
script reused the timer's paths after a change, one (W2) was stopped since
its variants left out a drive's plain cell, and one stopped when the script
was edited while it ran.

Run 08
------

In ``make signoff`` of a clean checkout (``signoff_top_08.rst``), the top's
layout up to the sizing ECO equalled run 07's, and the window ECO's two
passes chose exactly W8's and W8+2's changes: 175 cells in all, 133 of them
hold buffers in the regular threshold voltage. The sign-off command passed
every check of the top, with setup +1.4 ps at SS (``shown_copy[6]`` behind
``m_axi_wready``) and hold +2.0 ps at FF (``band_data[95]`` behind
``m_axi_rdata[149]``) in both modes, and flat timing passed with setup
+1.9 ps and hold +1.7 ps (func) and +0.7 ps (shift). The flow's own reading
at the routed top still shows seven register ends within 6.4 ps at the slow
corner, which sign-off meets; each is listed in ``signoff/pending`` by name.
