Slice, whole sign-off run 07
============================

``make signoff`` in a clean checkout of commit 621ae38 (12 threads for the
layout, ``-j 4`` for the sign-off command), with ``--record``, so the run's
figures were written to ``runs/signoff.csv`` and not compared. The slice's
RTL, flow and constraints are those of release 1.0. Its testbench runs are
the twelve of the top-level testbench as now listed (``aw_after_w`` and
``pad_pair`` in place of ``clamp`` and ``slow_id``, which are now the last
pads of ``corners`` and ``backpressure``), so the layout and every figure
of the layout equal run 06's (``signoff_slice_06.rst``)::

    PASS  slack        36 of 36 items passed, 680 s
    PASS  coverage     3 of 3 items passed, 1281 s
    PASS  ir           2 of 2 items passed, 1943 s
    PASS  gatesim      24 of 24 items passed, 2224 s
    PASS  drc          3 of 3 items passed, 2328 s
    PASS  mutants      2 of 2 items passed, 2476 s
    SIGNOFF PASS zpad_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=============================  ==================  ==================
Figure                         Run 06              Run 07
=============================  ==================  ==================
Setup, worst (func, SS)        +15.3 ps            +15.3 ps
Hold, worst (FF)               +8.0 ps             +8.0 ps
Clock-pin slew (TT)            43.8 ps             43.8 ps
Static drop, VDD / VSS         0.279% / 0.287%     0.279% / 0.287%
Power, virus run (TT)          73.6 mW             73.6 mW (estimate)
Placed cells, utilization      72,414, 67.8%       72,414, 67.8%
Router markers, DRC            0, pass             0, pass
Coverage, lines / branches     99.7% / 99.5%       99.7% / 99.5%
Mutants, all / control         27 of 30 /          29 of 30 /
                               19 of 20 (release,  20 of 20 (all runs)
                               own bench)
=============================  ==================  ==================

The mutant figures of run 07 count every bench, since a run without
``--release`` does not take the slice's own bench alone; the survivor is
number 23, which a kept proof covers (``doc/verification.rst``). The routed
check of the slice (``make routed-check-slice``) reads setup +9.5 ps at the
slow corner and +104.4 ps at the fast one, hold +31.0 and +11.8 ps, and no
DRC marker, with nothing pending. The notes are those of run 06: DRC ran on
76 of 378 windows, LVS traced metal to the cells' pins, 85 of 49,082
equivalence points rest on random cycles, and the SRAM figures are
estimates from typical views.
