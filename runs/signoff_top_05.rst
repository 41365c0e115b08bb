Top, whole sign-off run 05, and flat timing 05
==============================================

``make signoff`` in a clean checkout of commit d6674b9, the top built on the
slice of ``signoff_slice_05.rst``, 12 threads for the layout and ``-j 4`` for
the sign-off command; the whole ``make signoff`` took 151 minutes and passed
all 19 of its steps. Against run 04 the top has the changes of
``closure_04.rst``: after the tree, one BUFx24 (``clock_align_0``) delays the
branch that reaches only the top's registers, so that their mean arrival
meets the slices' registers', and the sizing stage after routing also sizes
the cells on paths from input ports, their kept port buffers included,
under a hold floor, timing by tables alone. The placed database equals run
04's byte for byte, and the layout equals run AE's (the final netlists
match). Global route ended with an overflow of 5,037 (4,330 in run 04), and
detailed routing with no marker.

::

    PASS  electrical   13 of 13 items passed, 896 s
    PASS  slack        42 of 42 items passed, 897 s
    PASS  lvs          7 of 7 items passed, 903 s
    PASS  clocks       10 of 10 items passed, 1661 s
    PASS  ir           2 of 2 items passed, 1803 s
    PASS  gatesim      24 of 24 items passed, 2312 s
    PASS  mutants      2 of 2 items passed, 3771 s
    PASS  drc          3 of 3 items passed, 5612 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS zpad_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=============================  ==================  ==================
Figure                         Run 04              Run 05
=============================  ==================  ==================
Setup, worst (func, SS)        +1.0 ps             +2.4 ps
Setup, worst (func, TT / FF)   +62.4 / +94.5 ps    +67.8 / +98.3 ps
Hold, worst (func, FF)         +3.3 ps             +0.1 ps
Clock-pin slew (TT)            41.3 ps             36.3 ps
Clock latency, skew            368 ps, 25.1 ps     380 ps, 26.7 ps
Static drop, VDD / VSS         1.668% / 1.871%     1.668% / 1.871%
Power, virus run (TT)          338.6 mW            338.7 mW
                               (estimate)          (estimate)
Synthesized cells (logic)      35,840              35,840
Placed cells, utilization      47,455, 88.0%       48,402, 88.0%
Hold buffers                   2,462 (5.2%)        2,384 (4.9%)
SLVT share                     7.4%                8.8%
Wire, router markers, DRC      801 mm, 0, pass     804 mm, 0, pass
Coverage, lines / branches     99.5% / 99.3%       99.5% / 99.3%
Mutants, all / control         29 of 30 /          29 of 30 /
                               18 of 20            18 of 20
=============================  ==================  ==================

The worst setup and hold ends are both the W channel's registers behind
``m_axi_wready`` (``shown_copy[3]`` at SS, ``shown_copy[1]`` at FF): that
interface's window is about 2.5 ps wide (``closure_04.rst``). The static
drop is run 04's to the microvolt, and the mutant survivors are the same
three (numbers 22, 98 and 103, ``doc/verification.rst``). Hold buffers are
counted by the repair's instance names.

Flat timing 05
--------------

``make flat-timing`` on the sign-off runs of both levels (step of
``make signoff``), timed by tables alone::

    OPEN setup/func/slow: worst -30.2 ps, TNS -3009.8 ps, 524 failing ends
    PASS hold/func/slow: worst 3.9 ps, TNS 0.0 ps, 0 failing ends
    PASS setup/func/fast: worst 83.4 ps, TNS 0.0 ps, 0 failing ends
    PASS hold/func/fast: worst 5.2 ps, TNS 0.0 ps, 0 failing ends
    PASS setup/shift/slow: worst 93.5 ps, TNS 0.0 ps, 0 failing ends
    PASS hold/shift/slow: worst 3.9 ps, TNS 0.0 ps, 0 failing ends
    PASS setup/shift/fast: worst 361.7 ps, TNS 0.0 ps, 0 failing ends
    PASS hold/shift/fast: worst 5.2 ps, TNS 0.0 ps, 0 failing ends
    INFO clock arrival/func/slow: mean of the top's registers 380.4 ps, of the slices' 380.1 ps, of the die's 380.2 ps; 0 setup ends between registers fail
    INFO clock arrival/func/fast: mean of the top's registers 234.2 ps, of the slices' 242.6 ps, of the die's 241.0 ps; 0 setup ends between registers fail
    INFO inputs switching together/func/slow: setup worst -39.3 ps, hold worst -3.9 ps (not judged)

These are run AE's figures. No setup end between registers fails flat in
either mode; the 524 ends of func mode at SS are all ports, where the flat
timer counts the budget from the reference register's early arrival and
sign-off's timer from its late one (the row in ``signoff/pending``,
``closure_04.rst``). Flat setup is therefore not met by the project's own
check, and the make step passes only because the row stands.

The release run (``signoff run --release``) was not made on this layout.
