Runs
====

Each row is one layout run that decided something, with its record. Setup is
at SS in func mode with ideal clocks and placement parasitics. Hold, overflow
and DRC need a clock tree and routing, which no run has reached yet.

===============  =========  =======  =========  ==========  =========  ========  =====  ===========  ===============================
Run              Level      Stage    WNS (ps)   TNS (ns)    Hold (ps)  Overflow  DRC    Area (um2)   Commit
===============  =========  =======  =========  ==========  =========  ========  =====  ===========  ===============================
slice_place_01   slice      placed   -156.0     -63.6       not run    not run   n/r    33,508 core  dfd6a2b
slice_place_02   slice      placed   0.0        0.00        not run    not run   n/r    33,508 core  77d51b7, scan budget of top_01
top_place_01     top        placed   +13.8      0.00        not run    not run   n/r    172,273 core this commit
===============  =========  =======  =========  ==========  =========  ========  =====  ===========  ===============================

Area is the core area. ``n/r`` means not routed.
