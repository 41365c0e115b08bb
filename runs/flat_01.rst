Flat timing 01
==============

``make flat-timing`` on both levels' sign-off runs (``runs/signoff_slice_01.rst``
and ``runs/signoff_top_01.rst``): the final netlists, the top's parasitics and
each slice instance's from the slice run, 370,135 cells, timed by the router's
timer with the project's script, 10 to 14 s a corner.

========  ======  ====================  ====================
Mode      Corner  Setup (ps, ends)      Hold (ps, ends)
========  ======  ====================  ====================
func      SS      -117.5, 1,685         -34.3, 664
func      FF      +13.0                 -40.9, 670
shift     SS      +326.9                -34.3, 663
shift     FF      +460.7                -40.9, 670
========  ======  ====================  ====================

Every net was annotated. The setup misses are the top's own (-84.2 ps at its
sign-off) and those across the slice boundary. The hold misses are at the
frame-port outputs: flat, the port budgets' mean clock arrival takes in the
slices' 64,000 registers, so the reference register of the output delays is
one inside u_slice0 (247 ps at FF) rather than one of the top's, and the
outputs' 0 ps hold is missed by up to 41 ps. The top alone misses hold by
only 4.3 ps. The misses stand in ``signoff/pending`` under the check's own
keys, and the check reports OPEN.
