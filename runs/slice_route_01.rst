Slice, first pass through clock tree, routing and sign-off
==========================================================

The slice was taken from its placement through the clock tree, global and
detailed routing, a routed ECO, fill and the GDS merge, and then through a
whole ``signoff run``. Five layouts were needed before the last one; each
change below came from a report of the one before.

- The tree builder gave the eight SRAMs a tree of their own. Their clock
  pins now leave the clock net before the tree and each gets a twin of the
  nearest leaf buffer after it, fed from the same net. Hung straight on a
  leaf, two SRAMs (25 fF each) slowed that leaf to 152 ps of slew at TT and
  pulled four port registers 74 ps off the mean clock arrival.
- The constraints are read again before each repair. After the first
  repair behind the tree the register used as the reference of the port
  budgets had moved 30 ps ahead of the mean, and 8,285 ends missed setup.
- Input ports keep a buffer that repair may not remove (sign-off's
  ``port_buffers`` failed on ``fill_valid``), and the new buffers' names
  carry no bus brackets, which the parasitics wrote escaped and the power
  check could not match.
- Two clock gates took their enable from an input port (``fill_valid``,
  then ``row_ready``) and missed by 43 and 39 ps, since a gate's own clock
  runs about 180 ps ahead of the registers' mean, from which the port budget
  counts. Those registers now take a load enable or an enable without the
  port (RTL change, see the specification's port budgets).
- The reciprocal's stage valid bits became registers of each stage, since
  the RTL check paired them wrongly as elements of an unpacked array.
- The fill port was narrowed to its 320 sample bits, and the 733 ports were
  moved onto M6 along the whole east edge with a free track between them,
  because the top's router could not reach 925 pins packed on M4 and M6 in
  44 um.

Routed results (the flow's own timing at SS and FF, with extracted
parasitics after the ECO):

=========================  ===========  ===========  ==========  ==========
Layout                     Setup (ps)   Hold (ps)    Router      Cells
                                                     markers
=========================  ===========  ===========  ==========  ==========
first route                -5.1         met          0           165,523
                                                                 with fill
narrowed port, M6 pins     +4.45        met, 10 in   0           see below
                                        hand
=========================  ===========  ===========  ==========  ==========

The whole sign-off run of the last layout is summarized in
``runs/signoff_slice_01.rst``.
