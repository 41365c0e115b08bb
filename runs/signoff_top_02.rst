Top, whole sign-off run 02, and flat timing 02
==============================================

``make signoff`` in a clean checkout, the top built from commit 0a9ba90's tree
(design files as at 68ab56e) on the slice of ``signoff_slice_02.rst``, 12
threads for the layout (9 minutes to GDS) and ``-j 4`` for the sign-off
command. The top's global route ended with an overflow of 4,828 and detailed
routing with no marker.

::

    FAIL  electrical   7 of 14 items passed, 556 s
            fail slew/func/SS: 6 pins over; worst _35042_/A1 1.018 ns (at most 0.32), _35043_/A1 1.018 ns (at most 0.32)
            fail pending/port_buffers: nothing fails under the pending row zpad_top:electrical:port_buffers: remove the row
    FAIL  slack        41 of 44 items passed, 560 s
            fail pending/hold/func/FF: nothing fails under the pending row zpad_top:slack:hold/func/FF: remove the row
            fail setup/func/SS: -0.027011 ns (at least 0), u_fill_broadcast.fill_data[191]$_DFF_P_/QN to u_slice3/fill_data[191]; 10 of 28648 endpoints miss, by 0.1461 ns in all
    FAIL  clocks       10 of 12 items passed, 1206 s
            fail pending/slew/func/TT: nothing fails under the pending row zpad_top:clocks:slew/func/TT: remove the row
    OPEN  ir           0 of 2 items passed, 2046 s
            fail drop/VDD: 2.2697 % (at most 2), 15.9 mV at u_slice1 (130.383, 67.467)
            fail drop/VSS: 2.3337 % (at most 2), 16.3 mV at u_slice3 (456.591, 67.851)
    PASS  mutants      2 of 2 items passed, 3508 s
    SIGNOFF FAIL zpad_top (not signed off): 24 passed; failed: slack, clocks, electrical; open: ir, levels; not applicable: frozen, antenna, rebuilt, faults, record

``levels`` was open because the slice's first run had failed on its stale
rows. Once the slice's second run passed, ``--only levels`` on the same top
passed (1 of 1 items). The pending list now drops the rows that nothing
fails under and carries the new figures, so the top's remaining misses are
setup, six slew pins and the drop. A whole top run with that list was not
made; with it the verdict would be OPEN on these three checks.

==============================  ================  ================  =============================
Figure                          Run 01            Run 02            Note
==============================  ================  ================  =============================
Setup, worst (func, SS)         -84.2 ps, 1,140   -27.0 ps, 10      fill broadcast to far slices,
                                ends              ends              W and AR channel pointers
Hold, worst (func, FF)          -4.3 ps           +1.8 ps
Clock latency, skew (SS)        about 310 ps      360 ps, 28 ps     balanced to the slices' real
                                                                    insertion
Clock-pin slew (TT)             69.2 ps           44.7 ps           limit 60 ps
Port buffers                    6 outputs         0
                                without
Slew-limited pins (SS)          2, 0.44 ns        6, 1.018 ns       one INVx1 net
Static drop, VDD / VSS          3.76% / 3.29%     2.27% / 2.33%     limit 2.0% each
Power, virus run (TT)           346.7 mW          344.4 mW          slices 316.7 mW, an estimate
Placed cells, utilization       87.9%             42,517, 87.5%
Hold buffers                    9,492             2,384
SLVT share                      24.2%             11.2%             ``make measure-final``
Wire, router markers, DRC       0, pass           755 mm, 0, pass
Coverage, lines / branches      n/a               99.4% / 98.9%
Mutants, all / control          n/a               28 of 30 /        bars 85% and 70%
                                                  18 of 20
Die area                        172,273 um2       172,273 um2       goal at most 172,300
==============================  ================  ================  =============================

Causes of what remains:

- Setup: ``u_fill_broadcast.fill_data`` is one register for all four slices.
  Its clock gate puts it 280 ps after the slices' clock pins, and the far
  slices' pins lie 250 um and four buffers away. The other misses are
  ``m_axi_wready`` into the W channel's accepted tag and the W and AR
  channels' read pointers into their entries, 100 to 140 um apart.
- Slew: the INVx1 ``_35037_`` drives five gates of the command port's ready
  logic across the band. The repair after global routing, which would have
  sized it, is left out at the top (run record Closure 01).
- Drop: the analysis takes each slice's 117 mA in at the middle of its M6
  pins. The dense M7 over the slices took the drop there from 26.3 to
  15.9 mV; the rest has not been split by layer at those nodes.

Drop paths
----------

``scripts/ir_path.py`` on this run's VDD files (``--macro u_slice``) rebuilds
the grid's node drops within 0.34 mV (median) of the voltage file, looser
than on the slice because of the M8 and M9 via arrays, so its split of the
slices' current among pin nodes is uncertain. It finds each slice's largest
node current at the middle of an M6 pin, as the analysis takes it in::

    u_slice1: 2880 pin nodes, 1100 with current (M6 1100 nodes 119.453 mA)
      largest 5.549 mA at M6 (130.383, 129.567), 5 % of the total; mean 0.1340 mA, max/mean 41.4

The top's worst cell pin, ``sram_clock_buffer_3`` at (295.5, 0.8) um, reads
9.6 mV, 35% of it on M2 rail, 27% on M8 and 18% in the stack from M5 to M2.
The drop at the slices' injection nodes was not split by layer, since the
script walks cell pins only.

Flat timing 02
--------------

``make flat-timing`` on the two runs' netlists and parasitics, 332,113 cells.
The first pass stopped at the first corner on the old pending rows for flat
hold; the four corners were then run with the new list:

========  ======  ====================  ====================
Mode      Corner  Setup (ps, ends)      Hold (ps)
========  ======  ====================  ====================
func      SS      -51.7, 257            +10.9
func      FF      +59.4                 +1.6
shift     SS      +352.0                +10.9
shift     FF      +478.3                +1.6
========  ======  ====================  ====================

Flat hold, which missed by 40.9 ps in ``flat_01``, is met in both modes at
both corners: the slice's views now carry its real clock insertion, so the
top's tree is balanced to it. The worst flat setup ends are the frame port's
ready inputs (``m_axi_wready``, ``m_axi_awready``), whose budgets count from
the die's mean clock arrival, and the top's own misses.

Scan shift passed on all 8 chains of the slice and all 40 of the top, and the
four-state run, the floorplan checks (6 of 6 at the slice) and the
measurements passed (``make signoff``'s steps, 15 of 18; the three failures
are the two sign-off verdicts and the flat step above).
