Slice, whole sign-off run 05
============================

``make signoff`` in a clean checkout of commit d6674b9 (12 threads for the
layout, ``-j 4`` for the sign-off command). The slice's design, flow and
constraints are those of run 04; its views step now also writes the mean
register latency at each clock-pin slew, which the top's tree alignment
reads, and its Liberty views are unchanged byte for byte. The routed DEF
equals run 04's but for its date, and every figure of the sign-off report
equals run 04's (``signoff_slice_04.rst``)::

    PASS  electrical   13 of 13 items passed, 927 s
    PASS  slack        36 of 36 items passed, 931 s
    PASS  clocks       10 of 10 items passed, 2055 s
    PASS  ir           2 of 2 items passed, 2180 s
    PASS  drc          3 of 3 items passed, 2531 s
    PASS  gatesim      24 of 24 items passed, 2540 s
    PASS  mutants      2 of 2 items passed, 2676 s
    SIGNOFF PASS zpad_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=============================  ==================
Figure                         Run 05
=============================  ==================
Setup, worst (func, SS)        +15.3 ps
Hold, worst (func, FF)         +8.0 ps
Static drop, VDD / VSS         0.279% / 0.287%
Power, virus run (TT)          73.6 mW (SRAMs
                               33.3 mW, estimate)
Placed cells, utilization      72,414, 67.8%
Wire, router markers, DRC      547 mm, 0, pass
Coverage, lines / branches     99.7% / 99.5%
Mutants, all / control         29 of 30 /
                               20 of 20
Mean register latency (view,   248.3 ps at SS,
40 ps edge at the clock pin)   155.6 ps at FF
=============================  ==================

The surviving mutant is number 23, ``group_low`` bit 9 in the tile walker,
as in run 04 (``doc/verification.rst``). The release run of
``signoff_slice_03.rst`` (SIGNOFF PASS, 29 checks) was made on the same
layout; it was not run again here.
