Design review
=============

The plan was reviewed before design work by reviewers who saw only the
requirements and the plan. Each finding below gives the case that fails, its
severity, the fix in the design, and the test or run that shows it. A second
reading of the plan added the cases R1 to R6. Runs named ``test=...`` are runs
of the top-level testbench.

Ordinary operation
------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1
     - Dispatch to the first idle slice gives no window reuse, so full-size
       tiles fetch about 2.2 million beats against 1.91 million cycles.
     - high
     - Runs of up to four adjacent tiles go whole to one slice, only the beat
       columns that a footprint covers are read, and each band has a fill
       budget in the throughput model.
     - throughput model at full size, FIGURE pad_cycles of ``test=workload``
   * - O2
     - A slice that reports idle only at tile done starts every tile with a
       cold miss, 42,840 cycles for the workload.
     - high
     - Two-entry tile queue per slice. The walker fetches the next tile while
       the lanes compute the current one.
     - FIGURE pad_cycles; an assertion in the walker that the next tile's
       reads start before the current tile ends
   * - O3
     - A fill write stalls both lanes in every write cycle, 50% of peak on a
       side column.
     - high
     - Word registers per bank. A bank is read only when the lane's word
       changes, and a fill stalls a lane only when it needs that bank.
     - FIGURE pad_cycles; the slice unit bench's fill to one bank while the
       lane reads another
   * - O4
     - Corner tiles need two faces in one row, and one window held one face.
     - high
     - A tag (plane, face, group, x0) per group of four lines, so both
       footprints are resident.
     - ``test=corners``; the Murphi pipeline model has two faces
   * - O5
     - The 16-sample chroma band shares beats with the face interior, and a
       full-size luma segment can cross 4 KB.
     - medium
     - Half-beat strobes and bursts split at 4 KB.
     - the strobe and 4 KB checks of every bench run
   * - O6
     - The first power virus was not reachable (W at one beat a cycle, a bank
       read and filled in one cycle).
     - medium
     - The virus is the highest activity that the function reaches, and its
       rates are printed.
     - ``test=virus``, whose rates are checked against bounds
   * - O7
     - One lane per slice cannot meet the locked throughput.
     - medium
     - The design uses two lanes per slice.
     - the goal on bench_pad_cycles

Limits, errors and mode changes
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - A bicubic tap past the face edge reads a guard sample that the same
       pass writes.
     - high
     - Taps outside the interior are clamped by folding their coefficients
       into the edge tap in stage T.
     - ``test=corners``, whose last pad runs with guard memory holding a
       marker value
   * - L2
     - A synchronous reset does not reach flops behind a closed clock gate.
     - medium
     - The clock gate is open while its local reset is asserted.
     - ``test=random_start``, the gate-level runs from random and all-ones
       starts, and the four-state simulation after reset
   * - L3
     - scan_en and test_mode registered at the slice boundary follow pattern
       data during shift.
     - medium
     - Both reach the slices unregistered as buffered trees.
     - scan shift simulation through every chain
   * - L4
     - A short configuration packet corrupts the waiting configuration.
     - medium
     - Staging register, copied to the shadow only at a correct tlast.
     - ``test=commands``
   * - L5
     - Valid outputs stay high into reset.
     - medium
     - Every valid and ready output is forced to 0 by the asynchronously
       asserted reset.
     - ``test=reset``

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - A 10 um north band cannot carry the frame port to the spine.
     - high
     - A 20 um band, frame pins within 50 um of the spine.
     - global route of the top (the band's horizontal overflow is 776
       tracks, and about 4,200 more lie on vertical edges under the band at
       the spine's head, open in ``runs/closure_06.rst``); floorplan check
       of pin sides
   * - B2
     - A single-stage vertical filter needs about 835 ps at SS.
     - high
     - Two stages each for the horizontal and vertical filters.
     - placed timing of the slice at SS
   * - B3
     - One 2 um strap per bump row on M8 drops 1.4% to 2.3% alone.
     - medium
     - Arrays of 2 um straps on M8 and M9, and the split of 2.0% for the top
       and 0.4% for the slice.
     - the ir check at both levels on the virus run
   * - B4
     - Four combiner SRAMs do not fit the head of a 60 um spine.
     - medium
     - One facing pair at the head and one at the foot, with the hub between.
     - floorplan check of macro placement and orientation

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Tags named neither the plane nor the frame, so a Cr tile could hit a
       group left by the Cb pass, and a new frame could hit the old frame's
       samples.
     - high
     - The plane is part of the tag, and cfg_clear invalidates every tag and
       held word at the start of each pad command.
     - ``test=stale``; the slice unit bench's second pass after cfg_clear
   * - R2
     - With runs dispatched to any free slice, later runs can fill the
       combiner while the run to be written next has no room, and the block
       hangs.
     - high
     - Each run reserves its tiles' slots in a ring in write order before it
       is dispatched, and the slots free when its last W beat is accepted.
     - ``test=backpressure``, whose last pad has one read ID delayed by 400
       cycles
   * - R3
     - A lane reuses its held bank word after the same address was refilled
       with another group.
     - high
     - Each held word has a valid bit, cleared by a fill write to its address.
     - the slice unit bench's refill at the same address; the lane's
       assertion that a fill over a held word drops it; the Murphi pipeline
       model
   * - R4
     - The frame-port outputs have 215 ps from the clk pin, which a tree
       balanced to the slices exceeds.
     - high
     - The frame-port registers sit in the north band beside their pins, the
       AR, AW and W channels have a register stage between the hub and the
       band, and each of these channels ends in a two-entry output stage.
     - port timing of the top after the clock tree
   * - R5
     - Reading only the covered beat columns leaves the word that straddles
       two beats wrong, and a later extension finds the tail register holding
       another group's samples.
     - high
     - A group holds one contiguous column range and only words wholly inside
       it are valid. An extension refetches the union of the held and needed
       columns from its left end, which reloads the tail.
     - every sample of ``test=workload``, ``test=corners`` and
       ``test=tables``; the slice unit bench's run sequence; the Murphi
       pipeline model
   * - R6
     - The drop along the slice's M6 straps between M7 crossings is counted
       at neither level.
     - medium
     - The slice's IR check is fed at the locations of the top grid's M6 to
       M7 vias, never on whole M6 straps.
     - the slice's ir check with sources at those points
