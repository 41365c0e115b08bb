Slice, whole sign-off run 02
============================

``make signoff`` in a clean checkout of commit 68ab56e (12 threads for the
layout, ``-j 4`` for the sign-off command), 46 minutes for the slice's run.
Its verdict was SIGNOFF FAIL with 26 checks passing: ``ir`` and ``clocks``
failed only on their pending rows, because nothing failed under them any
more::

    FAIL  ir           2 of 4 items passed, 1884 s
            fail pending/drop/VDD: nothing fails under the pending row zpad_slice:ir:drop/VDD: remove the row
            fail pending/drop/VSS: nothing fails under the pending row zpad_slice:ir:drop/VSS: remove the row
    FAIL  clocks       10 of 12 items passed, 2083 s
            fail pending/slew/func/TT: nothing fails under the pending row zpad_slice:clocks:slew/func/TT: remove the row

The four rows were removed (commit 0a9ba90, which changes only the pending
list and the specification's text), and the slice's whole run was made again
on the same layout, in the same checkout, while the top was being built::

    SIGNOFF PASS zpad_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Both runs gave the same figures. They are in ``runs/signoff.csv``
(``--record``).

==============================  ===============  ===============  ==========================
Figure                          Run 01           Run 02           Note
==============================  ===============  ===============  ==========================
Setup, worst (func, SS)         +4.8 ps          +15.3 ps
Hold, worst (func, FF)          +9.5 ps          +8.4 ps          ``fill_data[18]`` input
Clock latency, skew (SS)        248 ps, 33 ps    258 ps, 44 ps
Port skew (SS)                  24 ps            17.0 ps          limit 33.7 ps
Clock-pin slew (TT)             65.1 ps          43.8 ps          limit 60 ps
Static drop, VDD / VSS          1.013% / 0.869%  0.368% / 0.307%  limit 0.4% each
Power, virus run (TT)           76.8 mW          74.9 mW          SRAMs 33.3 mW by typical
                                                                  views, an estimate
Placed cells, utilization       79,082, 69.2%    72,390, 67.7%
Hold buffers                    11,318           4,423            6.1% of placed cells
SLVT share                      6.1%             7.1%             ``make measure-final``
Wire, router markers            522 mm, 0        547 mm, 0
Coverage, lines / branches      99.7% / 99.5%    99.7% / 99.5%
Mutants, all / control          27 of 30 /       27 of 30 /       bars 26 of 30, 14 of 20
                                19 of 20         19 of 20
==============================  ===============  ===============  ==========================

The virus of run 02 is the stronger one of commit 6016c16 (37,716 cycles,
5.86 samples, 0.55 R beats and 6.0 bank reads a cycle), so its power is not
directly comparable with run 01's; the drop fell with the grid (run record
Closure 01). The hold buffers are 6.1% of the placed cells, above the 5%
aimed at: 649 of them sit on scan links and 3,774 on functional paths, most
in front of the SRAMs' inputs, which need 50 ps of hold.

The draw's survivors differ from run 01's: three mutants in the row output,
the tile walker's group register and its entry append survived, and the
verification note lists them without analysis.
