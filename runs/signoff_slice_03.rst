Slice, whole sign-off run 03
============================

``make signoff`` in a clean checkout of commit fa6bd30 (12 threads for the
layout, ``-j 4`` for the sign-off command), 42 minutes for the slice's run.
Against run 02 the slice's design is unchanged; the routed repair now keeps
to the dont-use list, the slice is fed at the 4,824 VDD and 4,848 VSS
crossings of the top's denser M7 mesh, and the slice's own bench joins the
testbench as an extra bench::

    PASS  slack        36 of 36 items passed, 638 s
    PASS  electrical   13 of 13 items passed, 635 s
    PASS  clocks       10 of 10 items passed, 1448 s
    PASS  ir           2 of 2 items passed, 1944 s
            note: static, with ideal supplies: VDD at the 4824 points of power.sources; VSS at the 4848 points of power.sources
    PASS  gatesim      24 of 24 items passed, 2211 s
    PASS  drc          3 of 3 items passed, 2378 s
    PASS  mutants      2 of 2 items passed, 2486 s
    SIGNOFF PASS zpad_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=============================  ==================  ==================
Figure                         Run 02              Run 03
=============================  ==================  ==================
Setup, worst (func, SS)        +15.3 ps            +15.3 ps
Hold, worst (func, FF)         +8.4 ps             +8.0 ps
Clock-pin slew (TT)            43.8 ps             43.8 ps
Clock skew, latency (SS)       not recorded        44.0 ps, 258 ps
Static drop, VDD               0.368%              0.279% (1.95 mV),
                                                   ``sram_clock_buffer_0``
                                                   (20.1, 129.9) um
Static drop, VSS               0.307%              0.287% (2.01 mV),
                                                   ``clkbuf_0__016972_``
                                                   (165.7, 43.2) um
Power, virus run (TT)          74.9 mW             73.6 mW (SRAMs
                                                   33.3 mW, estimate)
Placed cells, utilization      72,390, 67.7%       72,414, 67.8%
Wire, router markers, DRC      not recorded, 0,    547 mm, 0, pass
                               pass
Coverage, lines / branches     99.7% / 99.5%       99.7% / 99.5%
Mutants, all / control         27 of 30 /          29 of 30 /
                               19 of 20            20 of 20
=============================  ==================  ==================

The power fell by 1.3 mW because each slice's fill input register now
toggles only on that slice's beats (each slice's fill register at the top
loads only those). The drop fell with the denser feed. At 1.25 times the
virus power the slice reads 0.349% VDD and 0.359% VSS. The mutant figures
count the slice's own bench too.

``signoff run --release`` on the same layout (41 minutes) gives SIGNOFF PASS
with 29 checks, the record included. At a release the command counts the
design's own testbench alone, and its mutant notes list four survivors (27
of 30 and 19 of 20): the three that the slice's bench kills
(``zpad_tile_walker.sv:292`` and ``:293``, ``zpad_row_output.sv:58``) and
``group_low`` bit 9::

    PASS  mutants      2 of 2 items passed, 2253 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS zpad_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
