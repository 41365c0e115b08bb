Slice, whole sign-off run 01
============================

``signoff run signoff/zpad_slice.toml -j 4 --record`` on the slice of
commit 8a5daa1's tree (``make final-slice views-slice``, 12 threads), 38
minutes. Verdict SIGNOFF FAIL: 25 checks pass, ``ir`` and ``clocks`` fail,
and ``frozen``, ``antenna``, ``rebuilt``, ``levels``, ``goals`` and ``faults``
have nothing to judge. The figures are in ``runs/signoff.csv``.

::

    FAIL  clocks       8 of 10 items passed, 1186 s
            fail slew/func/TT: 65.121 ps (at most 60), u_fill_path.input_samples[244]$_DFF_P_/CLK; 2 of 15925 pins over
    FAIL  ir           0 of 2 items passed, 1558 s
            fail drop/VDD: 1.013 % (at most 0.4), 7.09 mV at clkbuf_leaf_4_clk (191.376, 79.65)
            fail drop/VSS: 0.86857 % (at most 0.4), 6.08 mV at clkbuf_2_1__f_clk (191.322, 79.38)
    PASS  slack        36 of 36 items passed, 507 s
    PASS  gatesim      24 of 24 items passed, 2024 s
    PASS  drc          3 of 3 items passed, 2128 s
    PASS  mutants      2 of 2 items passed, 2296 s

==============================  ===============  ==========================
Figure                          Value            Note
==============================  ===============  ==========================
Setup, worst (func, SS)         +4.8 ps
Hold, worst (func, FF)          +9.5 ps         flat timing reads 4 to 6 ps
                                                 worse inside a slice
Clock latency, skew (SS)        248 ps, 33 ps
Port skew                       24 ps            limit 33.7 ps
Clock-pin slew (TT)             65.1 ps          two pins over 60 ps
Static drop, VDD / VSS          1.01% / 0.87%    limit 0.4% each, hot spot at
                                                 the leaf clock buffers near
                                                 (191, 80) um
Power, virus run (TT)           76.8 mW          SRAMs 33.3 mW by typical
                                                 views only, an estimate
Placed cells, utilization       79,082, 69.2%
Wire, router markers            522 mm, 0
Coverage, lines / branches      99.7% / 99.5%
Mutants, all / control          27 of 30 / 19    bars 26 of 30 and 14 of 20
                                of 20
==============================  ===============  ==========================

The earlier whole run of the same session, on the first routed slice, also
failed ``gatesim`` (the top's RTL assertions fired from a start of ones before
reset), ``rtl`` (the reciprocal's valid bits), ``structure`` (192 unread fill
bits), ``power`` and ``ir`` (names of the new port buffers), which the changes
in ``runs/slice_route_01.rst`` removed.

Drop: the grid has M5 straps of 0.12 um and M6 straps of 0.288 um, each at
5.4 um, fed where the top's M7 straps cross the M6 straps, every 10.8 um. The
hot spot lies under leaf buffers of the clock tree at (191, 80) um.
Not tried yet: denser M5 and M6 straps in the slice and denser M7 at the top.
