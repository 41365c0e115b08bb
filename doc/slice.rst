Slice microarchitecture
=======================

Each slice takes 16x16 guard tiles from the top, fetches the source samples
that the tiles project onto into its source cache, and filters them in
``LANES_PER_SLICE`` lanes (2 in the built design). Lane ``l`` computes tile
rows ``l``, ``l + 2`` and so on, one sample per cycle, so a tile takes 128
cycles when nothing stalls.

Units
-----

================  ==========================================================
Unit              Work
================  ==========================================================
tile queue        two tile descriptors, a credit back to the top for each
                  entry that frees
tile walker       footprint of the next tile, tag allocation, read requests,
                  the barrier that starts a tile in the lanes
cache tags        32 row-group entries shared by both lanes
fill path         request descriptors, the fill input register, the
                  per-bank tail register and the shared bank write register
lane (x2)         projection, tap folding, tag check, bank read and
                  alignment, filter, row buffer
row output        alternates between the lanes' finished rows
================  ==========================================================

Source cache
------------

Each lane has four banks, one 256x128 SRAM each. Bank ``k`` holds the lines
``y`` of the padded source image with ``y mod 4 = k``. A row group is the four
lines ``4i`` to ``4i + 3``, one in each bank, over a window of 72 positions
starting at ``x0``, a multiple of 32. The group sits in one of 32 slots, and
word ``k`` (0 to 7) of a slot is bank address ``8 slot + k``. Word ``k`` holds
the samples ``x0 + 9k`` to ``x0 + 9k + 11``, sample ``j`` of the word in bits
``10j+9`` to ``10j``, with bits 127 to 120 zero. Any four adjacent samples that
start at ``x0 + 9k + o``, ``0 <= o <= 8``, lie in word ``k`` at offset ``o``.

Both lanes keep identical copies: every fill write goes to bank ``k`` of both
lanes in the same cycle.

Tags
~~~~

A tag entry holds the plane, the source face, the group index ``i``, ``x0``,
the range of beat columns ``[c_lo, c_hi]`` (relative to ``x0``, 0 to 2) that
the slot holds, and two pins, one for the tile in the lanes and one for the
next tile. Only words that lie wholly inside the held columns are valid: words
0 to 2 need column 0, word 3 columns 0 and 1, words 4 and 5 column 1, words 6
and 7 columns 1 and 2. ``cfg_clear`` invalidates every entry.

Fill
~~~~

For each row group that the next tile needs, the walker looks up the tags:

- A hit whose columns cover the need pins the entry.
- A hit that lacks columns is fetched again over the union of what it holds and
  what is needed, so the fetched columns are always one contiguous range that
  starts where the old one did or further left. This reloads each bank's tail
  register before the word that straddles two beats.
- A miss takes an unpinned slot, invalid ones first, then in rotating order,
  and fetches the needed columns.

A fetch issues one read per line and column, lines ``4i`` to ``4i + 3`` of the
first column, then of the next. Beats of one slice return in request order, so
beats for one bank are at least four cycles apart. The fill path writes up to
three words of one beat in three successive cycles after the bank write
register: a beat of column 0 writes words 0 to 2, column 1 words 3 to 5 and
column 2 words 6 and 7. The tail register of the bank keeps samples 27 to 31 of
a column 0 beat and 54 to 63 of a column 1 beat for the straddling words.

A fill write to bank ``k`` takes that bank's SRAMs for the cycle. A lane that
needs to read bank ``k`` in that cycle stalls for one cycle, and the others go
on.

Barrier and release
~~~~~~~~~~~~~~~~~~~

The walker issues the reads of the next tile while the lanes compute the
current one. The lanes start a tile only when every beat that tile needs has
been written to the banks. When both lanes have finished a tile, its pins are
dropped, so a slot is given to another row group only after both lanes have
released it. A slot pinned by either tile is never taken.

A group that the current tile holds may be widened for the next tile by the
union refetch while the lanes read it. The refetch writes the same samples
again into the words that the lanes use, so their data do not change, and
each write clears the held word of its address.

The protocol model (Murphi) fixed these points:

- The slot map is a handshake. The walker offers the next tile's map only
  after the lanes have taken the previous one, since a tile whose groups all
  hit passes its barrier at once.
- The next tile's pins become the current ones when the lanes take its map.
- ``tile_done`` follows the drop of the tile's pins, so a ``cfg_clear`` after
  the last ``tile_done`` never meets a release in flight.
- ``cfg_clear`` reaches the walker, the tags, the fill path and both lanes in
  the same cycle, and the first tile of the pad command comes after it.
- The top counts credits, since two ``tile_credit`` pulses can come before it
  takes one.

Lane pipeline
-------------

============  ==============================================================
Stage         Work
============  ==============================================================
P1 to P14     guard position and edge, the adjacency entry and both
              denominators, the reciprocal's input register, eight divider
              stages of two quotient bits, two multiply stages, rotation
T1 to T4      positions, tap folding, tag match in the tile's slot map,
              word, offset and bank addresses (this register drives the
              SRAM pins)
R             read of each bank whose word changed or whose held word was
              overwritten, nine-way alignment per bank
H1 to H3      half products, products, line sums, for four lines
V1 to V4      half products, products, sum and rounding, clamping into the
              output register
============  ==============================================================

The pipeline has two enables, each with its own clock gate. The front stages
(P1 to T4) hold while stage T waits for the next tile's slot map and send
bubbles on, and the later stages (R to V4 and the row buffer) hold only for a
fill write to a bank that R needs or a full row buffer. One enable for all
stages would deadlock, since the map of the next tile comes only after the
current tile's last sample has passed R.

The stage counts come from placed timing at SS. The filter was first built in
four stages (H1, H2, V1, V2), whose products and sums missed the period by up
to 115 ps after placement (record slice_place_01 in runs/).

Each bank of each lane keeps its last word in a word register with the word's
address and a valid bit. A fill write to that address clears the bit. A bank is
read when the address changes or the bit is clear.

The groups of window line 0 and of window line 3 can have different ``x0``
(in a corner tile, or where two fetches chose different windows), so each
bank forms its own word and offset from the group of its window line and
aligns its own word. The vertical coefficients are rotated onto the banks,
rather than the samples onto the lines. A lane ignores ``map_valid`` in the cycle of its ``tile_released`` and
until it has seen it low.

Rows leave the slice on ``row_`` in order, lines 0 to 15 of each tile and tile
by tile, alternating between the lanes. ``tile_done`` rises at the first edge
after the edge that accepts a tile's last row, for one cycle.

Ports and reset
---------------

Every functional input goes into a register at the port corner before any
logic. ``rreq_ready`` and ``row_ready`` drive only the two-entry skid buffers
behind the output registers. ``rst_n`` is registered at the port corner and
again in one reset register for each unit, so the units see it two cycles
late, and the reset has a whole cycle to spread. ``test_mode`` holds these
resets released in test. Valid, credit and done outputs are 0 from the third
clock edge with ``rst_n`` low until two edges after it rises. A tile offered
at an edge with ``rst_n`` low is not taken, and one offered at any edge after
``rst_n`` rises is taken.

The slice's functional ports are registered on both sides of the boundary.
Of the 673.4 ps period, the top's hub register, the channel wire and the
slice's port pin take 404 ps (60%), which is the input and output delay of the
slice's constraints, and the slice keeps 249 ps after the 20 ps uncertainty for
the wire from its pin to its port register.

Test
----

The slice has eight scan chains, stitched by placement. Every flop is a mux-D
scan flop, and the kit's scan flop has only an inverted output, so each chain
inverts at every stage. ``scan_en`` and
``test_mode`` arrive unregistered from the top. ``scan_en`` opens every clock
gate through its test enable. In the RTL ``scan_out`` is tied to 0 and
``scan_in`` is unread, since the chains exist only in the netlist.

Tap folding
~~~~~~~~~~~

For each axis the window start is ``ws = clamp(i - 1, 0, N_p - 4)`` and window
sample ``j`` gets the sum of the coefficients of the taps that clamp onto
sample ``ws + j``. Folded coefficients stay within -5 and 72, so they fit in
eight signed bits, and the filter never sees a sample outside the face
interior. The register between stages R and H1 belongs to the lane.
