Slice, whole sign-off run 08
============================

``make signoff`` in a clean checkout of commit 235a96e (12 threads for the
layout, ``-j 4`` for the sign-off command), with ``--record``. The slice's
steps ran at that commit; the checkout was then advanced to commits
9e43b28, 696e589 and 5222c3a for the top's steps, which change only the
top's window ECO, its make stage and ``signoff/pending``
(``signoff_top_08.rst``). The
slice's RTL, flow and constraints are those of runs 06 and 07, and its
layout equals theirs::

    PASS  slack        36 of 36 items passed, 1062 s
    PASS  bench        15 of 15 items passed, 1423 s
    PASS  coverage     3 of 3 items passed, 2409 s
    PASS  ir           2 of 2 items passed, 2805 s
    PASS  drc          3 of 3 items passed, 3018 s
    PASS  gatesim      24 of 24 items passed, 3064 s
    PASS  mutants      2 of 2 items passed, 3221 s
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS zpad_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=============================  ==================  ==================
Figure                         Run 07              Run 08
=============================  ==================  ==================
Setup, worst (func, SS)        +15.3 ps            +15.3 ps
Hold, worst (FF)               +8.0 ps             +8.0 ps
Clock-pin slew (TT)            43.8 ps             43.8 ps
Static drop, VDD / VSS         0.279% / 0.287%     0.279% / 0.287%
Power, virus run (TT)          73.6 mW (estimate)  73.6 mW (estimate)
Placed cells, utilization      72,414, 67.8%       72,414, 67.8%
Router markers, DRC            0, pass             0, pass
Coverage, lines / branches     99.7% / 99.5%       99.7% / 99.5%
Mutants, all / control         29 of 30 /          29 of 30 /
                               20 of 20            20 of 20
=============================  ==================  ==================

The figures that the run wrote to ``runs/signoff.csv`` equal run 07's. The
survivor is mutant 23, which a kept proof covers (``doc/verification.rst``).
The routed check of the slice (``make routed-check-slice``) reads setup
+9.5 ps at the slow corner and +104.4 ps at the fast one, hold +31.0 and
+11.8 ps, and no DRC marker, with nothing pending. The notes are those of
run 07: DRC ran on 76 of 378 windows, LVS traced metal to the cells' pins,
85 of 49,082 equivalence points rest on random cycles, and the SRAM figures
are estimates from typical views.
