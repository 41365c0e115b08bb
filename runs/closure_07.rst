Closure 07: the top on the mended frame port and command parser
================================================================

The W channel no longer waits for its write address, and the command parser
holds a second pad command through the cycle of ``pad_start`` (commit
9f4c0f3). The slice is unchanged, and the slice laid out again from this
commit at 12 threads gives the figures of release 1.0. The top was laid out
anew on its views at 12 threads (run M, the RTL and flow of commit
9f4c0f3), and three variants were tried on it at 6
threads, each in a build folder and worktree of its own. Figures marked
partial come from ``signoff run --only slack`` into a folder of its own,
which is no sign-off. The whole sign-off run of this layout is
``signoff_top_07.rst``.

Run M
-----

=====================================  ==================  ==================
Figure                                 Release 1.0         Run M
=====================================  ==================  ==================
Setup, SS (partial)                    +2.4 ps             -14.6 ps, 15 ends
Hold, FF (partial)                     +0.1 ps             -0.85 ps, 16 ends
Global route overflow (tracks)         5,013               4,147
Router DRC markers                     0                   0
Timing repair buffers (flow)           not kept            12,317
=====================================  ==================  ==================

The sign-off command's slack check::

    fail setup/func/SS: -0.014621 ns (at least 0), m_axi_awready to u_write_combiner.u_aw_channel.output_valid$_DFF_P_/D; 15 of 31923 endpoints miss, by 0.05048 ns in all
    fail hold/func/FF: -0.000851 ns (at least 0), m_axi_rdata[306] to u_fill_broadcast.band_data[192]$_DFF_P_/D; 16 of 31923 endpoints miss, by 0.005423 ns in all
    fail hold/shift/FF: -0.000851 ns (at least 0), m_axi_rdata[306] to u_fill_broadcast.band_data[192]$_DFF_P_/D; 16 of 31922 endpoints miss, by 0.005423 ns in all

The ends, read again in OpenSTA from the sign-off run's extraction and the
func constraints at each corner alone:

=============================================  =====  ============  ==================
Group                                          Ends   Setup, SS     Other side
=============================================  =====  ============  ==================
``m_axi_awready`` into ``u_aw_channel``        1      -14.6 ps      hold +10.6 ps
(``output_valid``)
``m_axi_wready`` into ``u_w_channel``          6      -4.8 ps       hold +5.5 to +13.0
(``shown_copy``)
parser configuration into ``shadow``           5      -5.8 ps       internal path
``m_axi_rdata`` into ``band_data``             3      -1.7 ps       not read
``m_axi_rdata`` into ``band_data`` (hold, FF)  15     -0.85 ps      setup +18.6 to
                                                                    +23.4 ps
``m_axi_awready`` into ``u_aw_channel``        1      hold -0.62    setup +8.2 ps
(``spare_valid``, hold, FF)
=============================================  =====  ============  ==================

The registers that a ready input reaches share one chain of hold buffers
after the port buffer. Behind ``m_axi_awready`` it runs through
``hold15134`` and ``hold15135``, and then splits: ``hold13333`` takes the
ready itself to each register's AO33 select, and ``hold13331`` takes it to
the inverter that gives the other leg. ``spare_valid`` needs the chain for
hold at FF, where it is clocked 44 ps after the register that the port
budgets count from, and still misses by 0.6 ps. ``output_valid`` is
clocked 54 ps before that register at SS, and its setup path runs through
``hold13331`` and the inverter (28 ps at SS) to its AO33 (45 ps). Its
hold at FF comes through the other leg and keeps 10.6 ps. The W channel's
``shown_copy`` registers and the band register behind ``m_axi_rdata`` sit in
the same narrow window between the 438 ps input budget at SS and hold at
FF. Release 1.0 met the same window by 2.4 ps and 0.1 ps, and the new
netlist gives the placer and the tree another layout of the band.

The flow's own timing at the routed top (``make routed-check-top``), in its
constraints and at its corners:

===========  ===========  ===========================================
Side         Worst        Ends below 0
===========  ===========  ===========================================
setup, slow  -108.2 ps    4 slice ``scan_en`` pins, 615 output ports
                          (-46.2 ps, ``m_axi_wlast``), 20 registers
                          (-17.6 ps, ``output_valid``)
hold, slow   +10.5 ps     none
setup, fast  +47.4 ps     none
hold, fast   -3.3 ps      8 (``u_aw_channel.spare_valid``)
===========  ===========  ===========================================

The flow times ``scan_en`` in one core cycle so that it gets a buffer tree,
and keeps 30 ps in hand at every output for flat timing. Its timer counts an
output budget from the reference register's early arrival, so it reads
``m_axi_wlast`` at -46.2 ps where sign-off meets it by 8.4 ps.

Runs A to C
-----------

=====  ====================================================  ===================================
Run    Change                                                Result
=====  ====================================================  ===================================
A      the routed repair may also move late registers'       flow worst setup -108.2 ps and
       clocks and shorten late nets (its option for narrow   hold +0.73 ps after routing, as
       misses)                                               run M; not kept
B      ``scan_en`` timed over seven core cycles in the       the routed repair started at
       flow's constraints, so that the flow's worst setup    -28.0 ps with 1,723 pins over
       miss is the ports' and not ``scan_en``                their slew or load limits and
                                                             drifted to -95.8 ps by its 34th
                                                             round; stopped, not kept
C      after the sizing ECO, the repair's own setup and      setup repair taken back (it timed
       hold moves on the ECO's exact reading, outputs and    -25.0 ps at its end, against
       ``scan_en`` left out of that session                  -17.0 ps before); hold repair at
                                                             3 ps added 592 buffers on 94
                                                             ends with the rows full, and
                                                             after rerouting the flow read
                                                             -194.2 ps; not kept
=====  ====================================================  ===================================

Run A starts from run M's global route, run B from its netlist and run C
from its routed database. Run A changed nothing: the repair takes its narrow-miss steps only where the
worst miss is narrow, and the flow's worst is ``scan_en`` at -108 ps. Run B
was stopped 26 minutes into routing, as not converging.

Not tried
---------

``output_valid`` could take the inverted ready from an inverter of its own
behind ``hold15135``, past ``hold13331``. By the path's delays at SS that
would gain about 20 ps on its setup, while its hold at FF comes through the
other leg; this is an estimate from the report, and no layout was made. It
would leave the W channel's, the parser's and the band's ends open. The
sizing ECO after routing took ``output_valid`` from -31.5 to -17.0 ps in
its own reading and found no further move.

Open: the top misses setup at SS by 14.6 ps on 15 ends and hold at FF by
0.85 ps on 16 ends. Both are listed in ``signoff/pending``, and so are the
routed check's readings above.
