Top, whole sign-off run 04, and flat timing 04
==============================================

``make signoff`` in a clean checkout of commit 1ed6140, the top built on the
slice of ``signoff_slice_04.rst``, 12 threads for the layout and ``-j 4`` for
the sign-off command (92 minutes, most of it DRC); the whole ``make signoff``
took 147 minutes and passed all 19 of its steps. Against run 03 the top has
the third setup attempt's changes (``closure_03.rst``): a copy of the
slices' configuration for each slice, a one-hot dispatcher, the registers
that a frame port ready reaches loading one of two prepared next values,
the write combiner's row buffers' read select copied once for each 32 bits,
the fill registers, the parser's shadow and the fill clock gates placed by
region, the command port's hold mended with 10 ps in hand after routing,
and the sizing stage on exact extraction after routing (25 cells). The
layout repeats run Y1e's, with the fillers placed again after the sizing
stage; global route ended with an overflow of 4,330, and detailed routing
with no marker.

::

    PASS  electrical   13 of 13 items passed, 838 s
    PASS  slack        42 of 42 items passed, 840 s
    PASS  lvs          7 of 7 items passed, 926 s
    PASS  ir           2 of 2 items passed, 1106 s
    PASS  clocks       10 of 10 items passed, 1482 s
    PASS  gatesim      24 of 24 items passed, 2180 s
    PASS  mutants      2 of 2 items passed, 3575 s
    PASS  drc          3 of 3 items passed, 5488 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS zpad_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=============================  ==================  ==================
Figure                         Run 03              Run 04
=============================  ==================  ==================
Setup, worst (func, SS)        -30.1 ps, 27 ends   +1.0 ps
Setup, worst (func, TT / FF)   +40.3 / +75.4 ps    +62.4 / +94.5 ps
Hold, worst (func, FF)         +2.5 ps             +3.3 ps
Clock-pin slew (TT)            38.5 ps             41.3 ps
Clock latency, skew            381 ps, 26.3 ps     368 ps, 25.1 ps
Static drop, VDD               1.668% (11.7 mV)    1.668% (11.7 mV)
                               at u_slice1's       at u_slice1's
                               middle              middle
Static drop, VSS               1.871% (13.1 mV)    1.871% (13.1 mV)
                               at u_slice3's       at u_slice3's
                               middle              middle
Power, virus run (TT)          339 mW              338.6 mW
                               (estimate)          (estimate)
Synthesized cells (logic)      34,866              35,840
Placed cells, utilization      48,375, 87.9%       47,455, 88.0%
Wire, router markers, DRC      773 mm, 0, pass     801 mm, 0, pass
Coverage, lines / branches     99.4% / 98.9%       99.5% / 99.3%
Mutants, all / control         28 of 30 /          29 of 30 /
                               18 of 20            18 of 20
=============================  ==================  ==================

The static drop is that of run 03 to the microvolt: its worst nodes are the
slices' currents at the middle of their pins, and the grid and the slices'
power are unchanged. At 1.25 times the virus power the top reads 2.085% on
VDD and 2.339% on VSS, and with the slice's 0.279% and 0.287% the sums are
1.95% and 2.16% at the virus power, against 2.4%.

The mutant check's survivors: number 22 (all), ``zpad_lane_sequencer.sv:62``,
a word gate's reset stuck at 1 in ``u_slice0``; number 98 (control),
``zpad_run_walker.sv:68``, the case match for ``PLANE`` inverted in the
run walker's ``interior_end``; number 103 (control),
``zpad_write_combiner.sv:221``, ``written_valid[1]`` stuck at 0 for slot 30.
All three survived run 03 as well (``doc/verification.rst``); the status
mutant of run 03 was killed in this draw.

Flat timing 04
--------------

``make flat-timing`` on the sign-off runs of both levels (step of
``make signoff``)::

    OPEN setup/func/slow: worst -33.2 ps, TNS -1301.0 ps, 265 failing ends
    PASS hold/func/slow: worst 19.7 ps, TNS 0.0 ps, 0 failing ends
    PASS setup/func/fast: worst 74.4 ps, TNS 0.0 ps, 0 failing ends
    PASS hold/func/fast: worst 3.7 ps, TNS 0.0 ps, 0 failing ends
    PASS setup/shift/slow: worst 30.8 ps, TNS 0.0 ps, 0 failing ends
    PASS hold/shift/slow: worst 19.7 ps, TNS 0.0 ps, 0 failing ends
    PASS setup/shift/fast: worst 317.4 ps, TNS 0.0 ps, 0 failing ends
    PASS hold/shift/fast: worst 3.7 ps, TNS 0.0 ps, 0 failing ends

Setup in func mode at SS stays open (flat_03: -31.9 ps on 322 ends). The
misses: the frame port's read data into the band register (218 ends), its
ready inputs into the output stages (W, AW and AR channels), the write
combiner's line multiply (``s0_line`` into ``s1_line_low``, -33.2 ps flat,
met at the top alone) and one scan output (``scan_out[24]``, -23.4 ps). The
flat budgets count from a register at the die's mean clock arrival, which
the slices' registers set: on the worst ready path the reference is a
register of ``u_slice3`` at 415.5 ps (late) and the top's capturing
register sits at 340.9 ps (early), about 37 ps earlier once the derates
are taken out. The top's tree is balanced to the slices' clock pins, not to
their registers, at SS. The make step passes, since every miss stands under
the pending row; ``make signoff`` does not count flat setup as met.

Release run
-----------

``signoff run --release`` on the same layout, in the same checkout (95
minutes, ``-j 4``), gives SIGNOFF PASS with 30 checks, the record included;
its mutant survivors are the same three::

    PASS  mutants      2 of 2 items passed, 3679 s
    PASS  drc          3 of 3 items passed, 5695 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS zpad_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The sign-off command does not run the project's flat timing, which stays
open (above).
