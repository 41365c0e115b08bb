Runs
====

Each row is one layout run that decided something, with its record. Placed
rows give setup at SS in func mode with ideal clocks and placement
parasitics. Routed rows give the sign-off command's figures, or the flow's
where the row says so. Area is the core area.

================  =====  =======  ========  ========  ========  ========  ==========  =======
Run               Level  Stage    WNS (ps)  TNS (ns)  Hold      Router    Area (um2)  Commit
                                                      (ps)      markers
================  =====  =======  ========  ========  ========  ========  ==========  =======
slice_place_01    slice  placed   -156.0    -63.6     not run   not run   33,508      dfd6a2b
slice_place_02    slice  placed   0.0       0.00      not run   not run   33,508      77d51b7
top_place_01      top    placed   +13.8     0.00      not run   not run   172,273     e7d0d03
slice_route_01    slice  routed   -5.1      -0.01     met       0         33,508      fcdc58e
                                  (flow)              (flow)
signoff_slice_01  slice  routed   +4.8      0.00      +9.5      0         33,376      8a5daa1
signoff_top_01    top    routed   -84.2     -28.82    -4.3      0         172,273     8a5daa1
flat_01           both   routed   -117.5    -89.03    -40.9     n/a       n/a         8a5daa1
================  =====  =======  ========  ========  ========  ========  ==========  =======

The final slice ran with 12 threads and the final top with 12; CI runs both
with 8, so its figures can differ a little from these. ``signoff.csv`` holds
the figures that the sign-off command compares its runs with (``--record``).

Later RTL changes need a reason from a report, a review or a failing test,
recorded here. None has been made since the RTL freeze at 8a5daa1.
