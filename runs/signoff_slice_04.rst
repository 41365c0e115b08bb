Slice, whole sign-off run 04
============================

``make signoff`` in a clean checkout of commit 1ed6140 (12 threads for the
layout, ``-j 4`` for the sign-off command), 42 minutes for the slice's run.
The slice's design, flow and constraints are those of run 03, and so is its
layout: the routed DEF equals run 03's line for line but for its date, and
every figure below equals run 03's::

    PASS  electrical   13 of 13 items passed, 407 s
    PASS  slack        36 of 36 items passed, 409 s
    PASS  clocks       10 of 10 items passed, 1126 s
    PASS  drc          3 of 3 items passed, 2335 s
    PASS  ir           2 of 2 items passed, 2344 s
            note: static, with ideal supplies: VDD at the 4824 points of power.sources; VSS at the 4848 points of power.sources
    PASS  gatesim      24 of 24 items passed, 2362 s
    PASS  mutants      2 of 2 items passed, 2502 s
    SIGNOFF PASS zpad_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=============================  ==================
Figure                         Run 04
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
=============================  ==================

The release run of ``signoff_slice_03.rst`` (SIGNOFF PASS, 29 checks) was
made on the same layout; it was not run again here.
