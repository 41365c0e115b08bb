Runs
====

Each row is one layout run that decided something, with its record. Setup is
at SS in func mode with ideal clocks and placement parasitics. Hold, overflow
and DRC need a clock tree and routing, which no run has reached yet. Area is
the core area.

===============  =====  =======  ========  ========  =======  ========  =======  ==========  =======
Run              Level  Stage    WNS (ps)  TNS (ns)  Hold     Overflow  DRC      Area (um2)  Commit
===============  =====  =======  ========  ========  =======  ========  =======  ==========  =======
slice_place_01   slice  placed   -156.0    -63.6     not run  not run   not run  33,508      dfd6a2b
slice_place_02   slice  placed   0.0       0.00      not run  not run   not run  33,508      77d51b7
top_place_01     top    placed   +13.8     0.00      not run  not run   not run  172,273     e7d0d03
===============  =====  =======  ========  ========  =======  ========  =======  ==========  =======

The slice was placed again on the tree of e7d0d03, with the scan ports'
func-mode budget of top_place_01, and gave the same WNS of 0 with 6.7% SLVT.
