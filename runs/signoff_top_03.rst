Top, whole sign-off run 03, and flat timing 03
==============================================

``make signoff`` in a clean checkout of commit fa6bd30, the top built on the
slice of ``signoff_slice_03.rst``, 12 threads for the layout (about 14
minutes to GDS) and ``-j 4`` for the sign-off command (94 minutes, most of it DRC).
Against run 02 the top has a fill register for each slice, the port
channels' one-hot head select and an unenabled accepted tag (commit
2685bc4), ``test_mode`` released for the slew repair with 15% slew margin,
the dont-use list in the routed repair, and the denser M7 mesh with full V6
arrays over the slices (run record Closure 02). Its global route ended with
an overflow of 6,655, and detailed routing with no marker.

::

    PASS  electrical   13 of 13 items passed, 590 s
    OPEN  slack        41 of 42 items passed, 596 s
            fail setup/func/SS: -0.030076 ns (at least 0), m_axi_awready to u_write_combiner.aw_ahead[3]$_DFFE_PP_/D; 27 of 30905 endpoints miss, by 0.252 ns in all [open: ...]
    PASS  clocks       10 of 10 items passed, 1222 s
    PASS  ir           2 of 2 items passed, 1619 s
    PASS  gatesim      24 of 24 items passed, 2310 s
    PASS  mutants      2 of 2 items passed, 3839 s
    PASS  drc          3 of 3 items passed, 5651 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF OPEN zpad_top (not signed off): 28 passed; open: slack; not applicable: frozen, antenna, rebuilt, faults, record

=============================  ==================  ==================
Figure                         Run 02              Run 03
=============================  ==================  ==================
Setup, worst (func, SS)        -27.0 ps, 10 ends   -30.1 ps, 27 ends
Hold, worst (func, FF)         +1.8 ps             +2.5 ps
Slew-limited pins (SS)         6, 1.018 ns         0
Clock-pin slew (TT)            44.7 ps             38.5 ps
Static drop, VDD               2.270% (15.9 mV)    1.668% (11.7 mV)
                                                   at u_slice1's middle
Static drop, VSS               2.334% (16.3 mV)    1.871% (13.1 mV)
                                                   at u_slice3's middle
Power, virus run (TT)          344.4 mW            339 mW (slices
                                                   294.5 mW, estimate)
Placed cells, utilization      42,517, 87.5%       48,375, 87.9%
Coverage, lines / branches     99.4% / 98.9%       99.4% / 98.9%
Mutants, all / control         28 of 30 /          28 of 30 /
                               18 of 20            18 of 20
SLVT share                     11.2%               9.4%
Hold buffers                   2,384               3,743
Wire, router markers, DRC      755 mm, 0, pass     773 mm, 0, pass
Die area                       172,273 um2         172,273 um2
=============================  ==================  ==================

The setup misses, by cause (27 ends):

- ``m_axi_awready`` into the W gate's address count ``aw_ahead``
  (-30.1 ps), and ``m_axi_wready`` into the W channel's spare flag
  (-1.1 ps).
- The command parser's ``active`` configuration register into
  ``u_slice2``'s ``cfg_adjacency`` (6 ends, -22.5 ps): one register serves
  all four slices.
- The W channel's mark bit (``g_entry[1].value[0]``) into the output
  entries' data (4 ends, -20.7 ps), through the head's load decision.
- The south slices' fill registers from the band register (4 ends,
  -11.9 ps), now a flop-to-flop path across the spine.
- Read data from ``m_axi_rdata`` into the band register (6 ends, under
  2.4 ps), the parser's ``field_error`` (-10.7 ps) and the status unit's
  ``pending`` (-1.3 ps).

The fill data, read pointer and accepted tag paths of run 02 are gone. The
drop passes at both levels with the new mesh, and the electrical check finds
no slew miss.

Drop paths
----------

``scripts/ir_path.py`` on this run's files (``--macro u_slice``) rebuilds the
grid's node drops within 0.43 mV (median) of the voltage file. Its paths to
the worst slice nodes now put M8 first and the slice pin and its vias far
behind; the path sums run 1.5 mV over the file, within the script's
tolerance::

    Worst macro pin: u_slice1 VDD M1 (130.383, 67.467)
      drop 11.678 mV, 1.668 % of 0.7 V, at grid node M6 (130.1510, 37.7670)
      V8 1.457, M8 9.064, V7 0.446, M7 1.567, V6 0.680 mV
    Worst macro pin: u_slice3 VSS M1 (456.591, 67.851)
      drop 13.096 mV, 1.871 % of 0.7 V, at grid node M6 (456.5910, 129.9510)
      M9 0.415, V8 0.564, M8 9.692, V7 0.221, M7 1.990, V6 0.355, M6 1.371 mV


The verdict is OPEN: every check passes but ``slack``, whose one miss stands
in the pending list. The pending row's text, written before this run from
the working layouts, named the dispatcher's state, which does not miss
here; it now gives this run's causes.

Flat timing 03
--------------

``make flat-timing`` on the two runs' netlists and parasitics, 338,067
cells:

========  ======  ====================  ====================
Mode      Corner  Setup (ps, ends)      Hold (ps)
========  ======  ====================  ====================
func      SS      -31.9, 322            +21.9
func      FF      +68.9                 +3.1
shift     SS      +268.6                +21.9
shift     FF      +444.5                +3.1
========  ======  ====================  ====================

Flat setup improved from -51.7 ps on 257 ends to -31.9 ps on 322 ends. The
worst ends are the top's own misses (``aw_ahead``, the W channel's entries,
the configuration into ``u_slice2``, the south fill registers) and the frame
port's outputs (``m_axi_wdata[253]`` -25.8 ps, ``m_axi_araddr`` and
``m_axi_wlast`` under 8 ps) and ``scan_out[32]`` (-20.0 ps), whose budgets
count from the die's mean clock arrival, later than the top's port
registers. Flat hold is met in
both modes at both corners.

Scan shift passed on all 8 chains of the slice and all 40 of the top, and
the four-state run, the floorplan checks and the measurements passed
(``make signoff``'s steps, 17 of 18; the one failure is the top's verdict,
which is OPEN, not PASS).
