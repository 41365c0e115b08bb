Slice, release run 09
=====================

``make signoff SIGNOFF_FLAGS=--release`` in a clean checkout of commit
341dbaa (tag ``v1.1``), 12 threads for the layout and ``-j 4`` for the
sign-off command. The whole run, both levels, ran at that one commit, and
its 23 steps passed. A release run compares its figures with
``runs/signoff.csv`` (run 08) and judges the mutants and coverage by the
design's own testbench alone. The slice's verdict::

    PASS  slack        36 of 36 items passed, 386 s
    PASS  coverage     3 of 3 items passed, 1227 s
    PASS  bench        15 of 15 items passed, 1256 s
    PASS  ir           2 of 2 items passed, 2114 s
    PASS  gatesim      24 of 24 items passed, 2565 s
    PASS  drc          3 of 3 items passed, 2608 s
    PASS  mutants      2 of 2 items passed, 2858 s
    PASS  goals        1 of 1 items passed, 0 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS zpad_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

=============================  ==================  ==================
Figure                         Run 08              Run 09 (release)
=============================  ==================  ==================
Setup, worst (func, SS)        +15.3 ps            +15.3 ps
Hold, worst (FF)               +8.0 ps             +8.0 ps
Static drop, VDD / VSS         0.279% / 0.287%     0.279% / 0.287%
Power, virus run (TT)          73.6 mW (estimate)  73.6 mW (estimate)
Cell area, wire                11,220 um2,         11,220 um2,
                               547 mm              547 mm
Router markers, DRC            0, pass             0, pass
Coverage, lines / branches     99.7% / 99.5%       99.7% / 99.5%
Mutants, all / control         29 of 30 /          27 of 30 /
                               20 of 20            19 of 20
                               (all benches)       (own bench)
=============================  ==================  ==================

Every figure of the report equals run 08's, apart from the simulation time
and the mutants. A release judges the mutants by the design's own testbench
alone, without the slice bench: the survivors are numbers 2, 15, 23 and 97,
those of release 1.0, of which the slice bench kills 2, 15 and 97 and a kept
proof covers 23 (``doc/verification.rst``). The record check passed on all
23 figures. The routed DEF and the sign-off report's inputs equal run 08's;
the GDS differs only in the date stamps of its library and structure
records.

The routed check (``make routed-check-slice``) read setup +9.5 ps at the
slow corner and +104.4 ps at the fast one, hold +31.0 and +11.8 ps, and no
DRC marker. The scan chains (8, 1,990 and 1,991 flops) trace and shift, and
the slice's floorplan check passes six of six. The notes are those of run
08: DRC ran on 76 of 378 windows, LVS traced metal to the cells' pins, 85 of
49,082 equivalence points rest on random cycles, and the SRAM figures are
estimates from typical views.
