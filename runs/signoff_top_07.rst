Top, whole sign-off run 07, and flat timing 07
==============================================

``make signoff`` in a clean checkout of commit 621ae38, the top built on the
slice of ``signoff_slice_07.rst``, 12 threads for the layout and ``-j 4``
for the sign-off command, with ``--record``; the whole ``make signoff`` took
156 minutes and passed 20 of its 22 steps. The top's RTL has the two mends
of commit 9f4c0f3 (the W channel no longer waits for its write address, and
the command parser holds a second pad command through ``pad_start``). Its
final DEF equals run M's of ``closure_07.rst`` byte for byte. The sign-off
command's verdict is OPEN: every check passes but slack, whose misses are
listed in ``signoff/pending``::

    OPEN  slack        39 of 42 items passed, 787 s
            fail setup/func/SS: -0.014621 ns (at least 0), m_axi_awready to u_write_combiner.u_aw_channel.output_valid$_DFF_P_/D; 15 of 31923 endpoints miss, by 0.05048 ns in all [open: ...]
            fail hold/func/FF: -0.000851 ns (at least 0), m_axi_rdata[306] to u_fill_broadcast.band_data[192]$_DFF_P_/D; 16 of 31923 endpoints miss, by 0.005423 ns in all [open: ...]
            fail hold/shift/FF: -0.000851 ns (at least 0), m_axi_rdata[306] to u_fill_broadcast.band_data[192]$_DFF_P_/D; 16 of 31922 endpoints miss, by 0.005423 ns in all [open: ...]
    PASS  bench        15 of 15 items passed, 1251 s
    PASS  ir           2 of 2 items passed, 1290 s
    PASS  clocks       10 of 10 items passed, 1477 s
    PASS  gatesim      24 of 24 items passed, 1972 s
    PASS  mutants      2 of 2 items passed, 3764 s
    PASS  drc          3 of 3 items passed, 5400 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF OPEN zpad_top (not signed off): 28 passed; open: slack; not applicable: frozen, antenna, rebuilt, faults, record

=============================  ==================  ==================
Figure                         Run 06              Run 07
=============================  ==================  ==================
Setup, worst (func, SS)        +2.4 ps             -14.6 ps, 15 ends
Hold, worst (func, FF)         +0.101 ps           -0.851 ps, 16 ends
Clock-pin slew (TT)            36.3 ps             50.9 ps
Clock latency, skew            380 ps, 26.7 ps     389 ps, 32.5 ps
Port skew (func, FF)           not kept            13.4 ps
Static drop, VDD / VSS         1.67% / 1.871%      1.668% / 1.871%
Power, virus run (TT)          338.7 mW            338.5 mW
                               (estimate)          (estimate)
Synthesized cells (figure)     36,068              36,578
Placed cells, utilization      48,402, 88.0%       49,599, 88.1%
Cell area                      8,676 um2           8,727 um2
SLVT share                     8.8%                7.8%
Wire, router markers, DRC      804 mm, 0, pass     822 mm, 0, pass
Global route overflow          5,013               4,147
Coverage, lines / branches     99.5% / 99.3%       99.5% / 99.3%
Mutants, all / control         29 of 30 /          28 of 30 /
                               18 of 20            18 of 20
=============================  ==================  ==================

The misses and their cause are in ``closure_07.rst``: the ready and read
data inputs of the frame port reach registers whose window between the
438 ps input budget at SS and hold at FF is a few picoseconds wide, and the
new layout of the band moved them out of it. The mutant survivors are
numbers 1, 22, 98 and 103. Number 1 is new to this draw (``zpad_status.sv``
line 72, bit 2 of the status queue's offered occupancy plus one stuck at
1), and no test or proof covers it yet; 22, 98 and 103 have kept proofs
(``doc/verification.rst``).

The routed check (``make routed-check-top``) reads setup -108.2 ps at the
slow corner and hold -3.3 ps at the fast one in the flow's own constraints,
with every failing end listed in ``signoff/pending`` (``closure_07.rst``),
and no DRC marker. The scan chains (40 at the top, through the slices)
trace and shift, the four-state run passes, and the floorplan, channel
(10.2 um) and SLVT checks pass.

What the report's notes say that these figures leave out: DRC ran the deck
on 354 of the die's 1,770 windows, and 1,203,058 markers lie in 16 rules
that the kit's stock blocks break too; LVS traced metal and vias to the
cells' pins and each slice to its pins; slack times each slice by its
Liberty view; power and drop count the SRAMs with typical views only.

Flat timing 07
--------------

``make flat-timing`` in the same run, in sign-off's timer on the stitched
parasitics of the whole die, failed, since its misses were not yet listed::

    FAIL setup/func/slow: worst -8.6 ps, TNS -21.1 ps, 7 failing ends
    PASS hold/func/slow: worst 10.9 ps, TNS 0.0 ps, 0 failing ends
    PASS setup/func/fast: worst 84.7 ps, TNS 0.0 ps, 0 failing ends
    FAIL hold/func/fast: worst -1.4 ps, TNS -19.4 ps, 47 failing ends
    PASS setup/shift/slow: worst 184.6 ps, TNS 0.0 ps, 0 failing ends
    PASS hold/shift/slow: worst 9.6 ps, TNS 0.0 ps, 0 failing ends
    PASS setup/shift/fast: worst 391.2 ps, TNS 0.0 ps, 0 failing ends
    FAIL hold/shift/fast: worst -2.3 ps, TNS -82.7 ps, 94 failing ends
    INFO clock arrival/func/slow: mean of the top's registers 389.2 ps, of the slices' 381.4 ps, of the die's 382.8 ps; 6 setup ends between registers fail

Every failing end is one of the top's own misses or their neighbours behind
the same inputs (``u_aw_channel.output_valid``, the parser's shadow,
``band_data`` behind ``m_axi_rdata``, ``u_aw_channel.spare_valid``). The top's
registers now lie 7.8 ps after the slices' at SS, where run 06 had them
within 0.2 ps. The three misses are listed in ``signoff/pending`` at commit
9b7e319, and ``make flat-timing`` run again at that commit on the same
sign-off runs gives the same figures, each failing check now OPEN with its
row, and exits 0::

    OPEN setup/func/slow: worst -8.6 ps, TNS -21.1 ps, 7 failing ends [open: ...]
    OPEN hold/func/fast: worst -1.4 ps, TNS -19.4 ps, 47 failing ends [open: ...]
    OPEN hold/shift/fast: worst -2.3 ps, TNS -82.7 ps, 94 failing ends [open: ...]

``make flat-spef-identity`` passed: without coupling capacitance the worst
end moves by 238.7 ps.

No handoff was written from this run, as the top is not signed off. The
handoff of release 1.0 is that of ``signoff_top_06.rst``.
