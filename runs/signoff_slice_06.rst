Slice, whole sign-off run 06 (release)
======================================

``make signoff SIGNOFF_FLAGS=--release`` in a clean checkout of commit
17fd72f (12 threads for the layout, ``-j 4`` for the sign-off command), so
the sign-off command ran every check and the release bars, and compared the
run's figures with ``runs/signoff.csv`` (the ``record`` check). The slice's
design, flow and constraints are those of run 05, and every figure of its
report equals run 05's (``signoff_slice_05.rst``)::

    PASS  electrical   13 of 13 items passed, 973 s
    PASS  slack        36 of 36 items passed, 976 s
    PASS  clocks       10 of 10 items passed, 1669 s
    PASS  ir           2 of 2 items passed, 1931 s
    PASS  gatesim      24 of 24 items passed, 2158 s
    PASS  drc          3 of 3 items passed, 2281 s
    PASS  mutants      2 of 2 items passed, 2426 s
    PASS  goals        1 of 1 items passed, 0 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS zpad_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

=============================  ==================
Figure                         Run 06
=============================  ==================
Setup, worst (func, SS)        +15.3 ps
Hold, worst (func, FF)         +8.0 ps
Clock-pin slew (TT)            43.8 ps
Static drop, worst rail        0.287% (VSS)
Power, virus run (TT)          73.6 mW (SRAMs
                               33.3 mW, estimate)
Placed cells, utilization      72,414, 67.8%
Wire, router markers, DRC      547 mm, 0, pass
Coverage, lines / branches     99.7% / 99.5%
Mutants, all / control         27 of 30 /
                               19 of 20
=============================  ==================

What the report's notes say that these figures leave out:

- DRC ran the deck on 76 of the die's 378 windows, which the command draws;
  55,035 markers lie in 12 rules that the kit's stock blocks break too, and
  are not judged.
- The kit has no LVS deck: the GDS's metal and vias were traced to the
  cells' pins, and no device was extracted.
- Equivalence is not a full proof: 85 of 49,082 compare points (the filter's
  rounding bits) rest on 20,000 random cycles.
- The SRAMs have typical views only, so the paths that touch them, their
  power and the drop are estimates; the activity comes from a run without
  cell delays, so glitch power is left out.

A release run judges mutants by the design's own bench alone, without the
slice bench that a plain run adds, so four of the draw survive here where
one did in run 05 (29 of 30 and 20 of 20): bit 4 of entry 4's beat column
(number 2), the row output's lane turn without reset (15) and the inverted
entry append condition (97), which the slice bench kills, and ``group_low``
bit 9 (23), which ``make formal-footprint`` shows is 0 under every legal
configuration (``doc/verification.rst``).
