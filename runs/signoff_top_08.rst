Top, whole sign-off run 08, and flat timing 08
==============================================

``make signoff`` in a clean checkout, with ``--record``, 12 threads for the
layout and ``-j 4`` for the sign-off command. The slice's steps ran at
commit 235a96e (``signoff_slice_08.rst``). The make was then stopped before
the top's steps, the checkout advanced to commit 9e43b28, and the top's
steps ran from synthesis on with its two-pass window ECO. The checkout moved
to commit 696e589 during the window ECO, so that the top's routed check and
sign-off run read a pending list without the rows of the misses that the
ECO closes, and to 5222c3a during the sign-off run, for the routed check's
rows; flat timing and the later steps ran at 5222c3a. Both commits change
``signoff/pending`` alone. The top's RTL is that of
commit 9f4c0f3, with the two mends. Its layout up to the sizing ECO equals
run 07's (``5_4_sized.def`` and run 07's ``5_route.def`` differ in no
line), and the window ECO's two passes changed 167 and 9 cells
(``closure_08.rst``). The sign-off command's verdict::

    PASS  slack        42 of 42 items passed, 1072 s
    PASS  bench        15 of 15 items passed, 1305 s
    PASS  clocks       10 of 10 items passed, 1903 s
    PASS  ir           2 of 2 items passed, 2154 s
    PASS  gatesim      24 of 24 items passed, 2952 s
    PASS  mutants      2 of 2 items passed, 4746 s
    PASS  drc          3 of 3 items passed, 6964 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       22 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS zpad_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=============================  ==================  ==================
Figure                         Run 07              Run 08
=============================  ==================  ==================
Setup, worst (func, SS)        -14.6 ps, 15 ends   +1.4 ps
                                                   (``shown_copy[6]``)
Hold, worst (func, FF)         -0.851 ps, 16 ends  +2.0 ps
                                                   (``band_data[95]``)
Hold, worst (shift, FF)        -0.851 ps           +2.0 ps
Clock-pin slew (TT)            50.9 ps             50.9 ps
Clock latency, skew            389 ps, 32.5 ps     389 ps, 32.5 ps
Port skew (func, FF)           13.4 ps             15.3 ps
Static drop, VDD / VSS         1.668% / 1.871%     1.668% / 1.871%
Power, virus run (TT)          338.5 mW            338.5 mW
                               (estimate)          (estimate)
Synthesized cells (figure)     36,578              36,578
Placed cells, utilization      49,599, 88.1%       49,599, 88.1%
Cell area                      8,727 um2           8,727 um2
Wire, router markers, DRC      822 mm, 0, pass     822 mm, 0, pass
Global route overflow          4,147               4,147
Coverage, lines / branches     99.5% / 99.3%       99.5% / 99.3%
Mutants, all / control         28 of 30 /          28 of 30 /
                               18 of 20            18 of 20
=============================  ==================  ==================

The window ECO swaps cells in place, so the cell count, the area and the
wire stay as they were within 0.01%. The worst setup end is the W channel's
select copy ``shown_copy[6]`` behind ``m_axi_wready``, and the worst hold
end the band register behind ``m_axi_rdata[149]``; both were among the
misses of run 07's windows or their neighbours. The drop of each rail is
read at the middle of a slice's pins, as in run 07 (VDD 11.7 mV at
``u_slice1``, VSS 13.1 mV at ``u_slice3``), so the window ECO leaves it as
it was. The mutant survivors are numbers 1, 22, 98 and 103, as in run 07;
number 1 (``zpad_status.sv`` line 72) has no test or proof yet, and 22, 98
and 103 have kept proofs (``doc/verification.rst``).

The routed check (``make routed-check-top``) reads setup -108.1 ps at the
slow corner and hold +0.3 ps at the fast one in the flow's own constraints:
the slices' ``scan_en`` pins, 634 output ports and seven register ends
within 6.4 ps, each listed in ``signoff/pending``, and no DRC marker. In the
step list of the run it failed, since the pending rows of the misses that
the window ECO closed were still there; run again at commit 5222c3a on the
same layout, it passed. The scan chains (40 at the top, through the slices)
trace and shift, the four-state run passes, and the floorplan, channel and
SLVT checks pass (channels 10.2 um, SLVT 7.82% of the top's cells). Of
the run's 23 steps, the slice's four and 18 of the top's 19 passed; the
one that failed is the routed check above.

What the report's notes say that these figures leave out: DRC ran the deck
on 354 of the die's 1,770 windows, and 1,203,085 markers lie in 16 rules
that the kit's stock blocks break too; LVS traced metal and vias to the
cells' pins and each slice to its pins; slack times each slice by its
Liberty view; power and drop count the SRAMs with typical views only.

Flat timing 08
--------------

``make flat-timing`` in the same run, in sign-off's timer on the stitched
parasitics of the whole die, passed in both modes at both corners, with
nothing pending::

    PASS setup/func/slow: worst 1.9 ps, TNS 0.0 ps, 0 failing ends
    PASS hold/func/slow: worst 8.9 ps, TNS 0.0 ps, 0 failing ends
    PASS setup/func/fast: worst 87.7 ps, TNS 0.0 ps, 0 failing ends
    PASS hold/func/fast: worst 1.7 ps, TNS 0.0 ps, 0 failing ends
    PASS setup/shift/slow: worst 184.4 ps, TNS 0.0 ps, 0 failing ends
    PASS hold/shift/slow: worst 6.6 ps, TNS 0.0 ps, 0 failing ends
    PASS setup/shift/fast: worst 391.0 ps, TNS 0.0 ps, 0 failing ends
    PASS hold/shift/fast: worst 0.7 ps, TNS 0.0 ps, 0 failing ends
    INFO clock arrival/func/slow: mean of the top's registers 389.3 ps, of the slices' 381.4 ps, of the die's 382.9 ps; 0 setup ends between registers fail

Flat hold in shift mode at FF (+0.7 ps) is the thinnest figure of the run;
the top alone keeps 2.0 ps there. Read flat, the port budgets count from the
die's mean clock arrival (242.0 ps at FF in shift mode, where the top's
registers' mean is 247.2 ps).

Handoff 08
----------

``make handoff`` in the same checkout, from run 08's final layouts, wrote
all 22 files of both levels into ``build/handoff`` (GDS, DEF, abstract,
timing views at SS, TT and FF written one corner a session, netlist, SPEF,
the constraints of both modes and the virus activity); the virus run on the
final netlists passed at both levels (37,716 cycles). The per-rail drop at
1.25 times the virus power is in ``doc/power.rst``.
