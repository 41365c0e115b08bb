Top, whole sign-off run 06 (release), and flat timing 06
========================================================

``make signoff SIGNOFF_FLAGS=--release`` in a clean checkout of commit
17fd72f, the top built on the slice of ``signoff_slice_06.rst``, 12 threads
for the layout and ``-j 4`` for the sign-off command; the whole ``make
signoff`` took 137 minutes and passed all 20 of its steps. The sign-off
command ran every check and the release bars at both levels, with nothing
in ``signoff/pending``. Against run 05 the top has the change of
``closure_05.rst``: the sizing stage after routing also sizes the scan
outputs fed from a slice, 37 cells in all against 9. The stage's log equals
run AG's line for line (37 cells, reroute with no violation and a global
overflow of 123 on 120 edges), and every figure below equals run AG's.

::

    PASS  electrical   13 of 13 items passed, 544 s
    PASS  slack        42 of 42 items passed, 547 s
    PASS  lvs          7 of 7 items passed, 863 s
    PASS  clocks       10 of 10 items passed, 1199 s
    PASS  ir           2 of 2 items passed, 1723 s
    PASS  gatesim      24 of 24 items passed, 2009 s
    PASS  mutants      2 of 2 items passed, 3220 s
    PASS  drc          3 of 3 items passed, 4592 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS zpad_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

=============================  ==================  ==================
Figure                         Run 05              Run 06
=============================  ==================  ==================
Setup, worst (func, SS)        +2.4 ps             +2.4 ps
Setup, worst (func, TT / FF)   +67.8 / +98.3 ps    +67.6 / +98.1 ps
Hold, worst (func, FF)         +0.128 ps           +0.101 ps
Clock-pin slew (TT)            36.3 ps             36.3 ps
Clock latency, skew            380 ps, 26.7 ps     380 ps, 26.7 ps
Static drop, VDD / VSS         1.668% / 1.871%     1.67% / 1.871%
Power, virus run (TT)          338.7 mW            338.7 mW
                               (estimate)          (estimate)
Synthesized cells (logic)      35,840              35,840
Placed cells, utilization      48,402, 88.0%       48,402, 88.0%
Cell area                      8,673 um2           8,676 um2
Wire, router markers, DRC      804 mm, 0, pass     804 mm, 0, pass
Coverage, lines / branches     99.5% / 99.3%       99.5% / 99.3%
Mutants, all / control         29 of 30 /          29 of 30 /
                               18 of 20            18 of 20
=============================  ==================  ==================

The worst setup end at SS is the write combiner's address pipeline
(``s2_face_offset[0]`` into ``s3_face_address[38]``); the worst hold end at
FF is ``m_axi_wready`` into ``u_w_channel.shown_copy[1]``, and the ready
inputs also hold the worst setup ends at TT and FF. The mutant survivors are
numbers 22, 98 and 103, as in runs 04 and 05; 98 and 103 now have kept
proofs that they change no output (``doc/verification.rst``).

What the report's notes say that these figures leave out:

- DRC ran the deck on 354 of the die's 1,770 windows, which the command
  draws; 1,200,765 markers lie in 17 rules that the kit's stock blocks break
  too, and are not judged.
- LVS traced the GDS's metal and vias to the cells' pins (the kit has no
  LVS deck) and took each slice as traced to its pins, not inside.
- Slack times each slice by its Liberty view as given, not flat; the flat
  check below covers that.
- Power counts each slice with its own run's 73.63 mW, and the SRAMs with
  their typical views, so power and the drop are estimates.

Flat timing 06
--------------

``make flat-timing`` on the sign-off runs of both levels (a step of ``make
signoff``), in sign-off's timer on the stitched parasitics of the whole die::

    PASS setup/func/slow: worst 2.4 ps, TNS 0.0 ps, 0 failing ends
    PASS hold/func/slow: worst 4.9 ps, TNS 0.0 ps, 0 failing ends
    PASS setup/func/fast: worst 90.5 ps, TNS 0.0 ps, 0 failing ends
    PASS hold/func/fast: worst 5.3 ps, TNS 0.0 ps, 0 failing ends
    PASS setup/shift/slow: worst 93.0 ps, TNS 0.0 ps, 0 failing ends
    PASS hold/shift/slow: worst 3.9 ps, TNS 0.0 ps, 0 failing ends
    PASS setup/shift/fast: worst 361.5 ps, TNS 0.0 ps, 0 failing ends
    PASS hold/shift/fast: worst 4.6 ps, TNS 0.0 ps, 0 failing ends
    INFO clock arrival/func/slow: mean of the top's registers 380.2 ps, of the slices' 380.0 ps, of the die's 380.0 ps; 0 setup ends between registers fail
    INFO clock arrival/func/fast: mean of the top's registers 234.1 ps, of the slices' 242.4 ps, of the die's 240.8 ps; 0 setup ends between registers fail

``make flat-spef-identity`` (the next step) times the top alone from its own
parasitics and from the stitcher's rewrite: all 65,400 ends agree to
0.0000 ps, and the copy without coupling moves the worst end by 256.6 ps.

Flat timing is met in both modes at both corners. The router's reading of
the same layout, for information only, is in ``closure_05.rst`` (run AG):
setup -18.6 ps at output ports in func mode at SS, from its harsher reading
of port budgets given with a reference pin.

Handoff
-------

``make handoff`` in the same checkout, after ``make signoff``, wrote all 22
files of both levels into ``build/handoff`` from run 06's layouts in 28
minutes, the virus runs on both final netlists included (``BENCH PASS``,
37,716 cycles of the pad command on the top's netlist, as in the sign-off
bench). ``make clock-insertion`` read the clock pin's insertion delay from
the slice's views and the top's views of that handoff: 336.8 to 399.9 ps at
SS, 255.8 to 310.1 ps at TT and 209.4 to 258.6 ps at FF for the top, at a
20 ps rising edge (``doc/integration.rst``).
