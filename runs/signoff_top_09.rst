Top, release run 09, and flat timing 09
=======================================

``make signoff SIGNOFF_FLAGS=--release`` in a clean checkout of commit
341dbaa (tag ``v1.1``), 12 threads for the layouts and ``-j 4`` for the
sign-off command. Every step ran at that one commit: the slice
(``signoff_slice_09.rst``), then the top from synthesis through the sizing
ECO and the two passes of the window ECO, its routed check, the sign-off
run, flat timing and the project's own checks. All 23 steps passed. The
window ECO changed 167 and 9 cells, as in run 08, and the routed top's DEF
equals run 08's. The sign-off command's verdict::

    PASS  slack        42 of 42 items passed, 727 s
    PASS  bench        15 of 15 items passed, 1062 s
    PASS  coverage     3 of 3 items passed, 1176 s
    PASS  ir           2 of 2 items passed, 1212 s
    PASS  clocks       10 of 10 items passed, 1283 s
    PASS  gatesim      24 of 24 items passed, 1956 s
    PASS  mutants      2 of 2 items passed, 3390 s
    PASS  drc          3 of 3 items passed, 5057 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS zpad_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

=============================  ==================  ==================
Figure                         Run 08              Run 09 (release)
=============================  ==================  ==================
Setup, worst (func, SS)        +1.4 ps             +1.4 ps
Hold, worst (FF)               +2.0 ps             +2.0 ps
Static drop, VDD / VSS         1.668% / 1.871%     1.668% / 1.871%
Power, virus run (TT)          338.5 mW            338.5 mW
                               (estimate)          (estimate)
Cell area, wire                8,727 um2, 822 mm   8,727 um2, 822 mm
Placed cells, utilization      49,599, 88.1%       49,599, 88.1%
Router markers, DRC            0, pass             0, pass
Coverage, lines / branches     99.5% / 99.3%       99.5% / 99.3%
Mutants, all / control         28 of 30 /          28 of 30 /
                               18 of 20            18 of 20
=============================  ==================  ==================

Every figure of the report equals run 08's, apart from the simulation time,
and the record check passed on all 24 figures. The GDS differs from run
08's only in the date stamps of its library and structure records. The
mutant survivors are numbers 1, 22, 98 and 103, as in runs 07 and 08.

The routed check (``make routed-check-top``) read setup -108.1 ps at the
slow corner on 645 ends, every one listed in ``signoff/pending`` (the
slices' ``scan_en`` pins, 634 output ports and seven register ends), hold
+0.3 ps at the fast corner, and no DRC marker. The scan chains (40, through
the slices) trace and shift, the four-state run passes, the floorplan check
passes eight of eight, channels are 10.2 um and SLVT is 7.82% of the top's
cells.

The report's notes are those of run 08: DRC ran the deck on 354 of the
die's 1,770 windows, and 1,203,085 markers lie in 16 rules that the kit's
stock blocks break too; LVS traced metal and vias to the cells' pins and
each slice to its pins; slack times each slice by its Liberty view; power
and drop count the SRAMs with typical views only.

Flat timing 09
--------------

``make flat-timing`` in the same run passed in both modes at both corners,
with nothing pending, and equals flat timing 08::

    PASS setup/func/slow: worst 1.9 ps, TNS 0.0 ps, 0 failing ends
    PASS hold/func/fast: worst 1.7 ps, TNS 0.0 ps, 0 failing ends
    PASS setup/shift/slow: worst 184.4 ps, TNS 0.0 ps, 0 failing ends
    PASS hold/shift/fast: worst 0.7 ps, TNS 0.0 ps, 0 failing ends

Handoff 09
----------

``make handoff`` in the same checkout, from run 09's final layouts, wrote
all 22 files of both levels; the virus run on the final netlists passed at
both levels (37,716 cycles). Every file equals run 08's handoff but the two
GDS files, which differ only in their date stamps. ``make clock-insertion``
on these views reads the top's clock pin at 342.1 to 412.5 ps at SS and
214.1 to 263.9 ps at FF (``doc/integration.rst``).
