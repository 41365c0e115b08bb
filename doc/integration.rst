Chip integration
================

Zeunerite-PAD goes into the camera SoC as one hardened block, ``zpad_top``, a
587.0 x 293.5 um die area in ASAP7 that holds four hardened slices
(``zpad_slice``) and 36 SRAMs. It has one clock, one reset, an AXI4 master
port to memory, two AXI4-Stream ports to the command processor and 40 scan
chains. The chip sees only the top. The slice is handed over as well, so that
the chip can time and analyze the block flat.

Both levels are signed off, and the block meets timing flat. Release 1.1
(commit 341dbaa, tag ``v1.1``) passed the sign-off command's release bars at
both levels (runs signoff_slice_09 and signoff_top_09), and the handoff was
written from its layouts. Release 1.0 (commit 17fd72f) has two faults of the
top's RTL that release 1.1 mends. What stays open is in the project's
overview (Zeunerite-PAD, Status).

The handoff
-----------

``make handoff`` writes one folder for each level under ``build/handoff``,
from the final layouts of both levels. Every file is looked for at the end,
and the target fails when one is missing or empty.

============================  ==================================================
File                          Content
============================  ==================================================
``LEVEL.gds``                 the final layout, the slices merged into the top's
``LEVEL.def``                 the final layout as DEF
``LEVEL.lef``                 the abstract
``LEVEL_slow.lib``            timing view at SS (0.63 V, 100 C)
``LEVEL_typical.lib``         timing view at TT
``LEVEL_fast.lib``            timing view at FF
``LEVEL.v``                   the final netlist
``LEVEL.spef``                parasitics extracted from the final layout
``LEVEL_func.sdc``            constraints of functional mode
``LEVEL_shift.sdc``           constraints of scan shift mode
``LEVEL_virus.saif``          switching activity of the power virus
============================  ==================================================

Each timing view is written in a session of its own, from parasitics that are
extracted, written as SPEF and read back, and from constraints without port
drivers or clock uncertainty. A driver on ``clk`` would otherwise be counted
into every arc, and a second corner in memory gives the fast view the slow
clock-to-output. The views hold no case analysis, so they carry the scan arcs
as well as the functional ones.

The kit has a single set of extraction rules, so one SPEF serves all three
corners.

Clock
-----

``clk`` is the only clock. It runs at 1.485 GHz (673.4 ps) in functional mode,
and the SoC's test clock controller switches the same pin to the tester's
200 MHz shift clock with the clock stopped. The pin sits on the north edge at
the spine, on M7, about 292.5 um from the west edge.

The insertion delay below is the ``min_clock_tree_path`` and
``max_clock_tree_path`` of the ``clk`` pin in each timing view, for a rising
edge with a 20 ps transition at the pin. The falling edge is 7 to 17 ps
later, and the design uses only the rising edge. These figures come from
the layouts of release 1.1 (signoff_slice_09, signoff_top_09): the slice's
views of ``make views-slice`` and the top's of ``make handoff``, read by
``make clock-insertion`` (``scripts/clock_insertion.py``).

=====  ======  ===============  ===============
Level  Corner  Min (ps)         Max (ps)
=====  ======  ===============  ===============
top    SS      342.1            412.5
top    TT      260.7            316.0
top    FF      214.1            263.9
slice  SS      220.6            279.3
slice  TT      167.8            215.6
slice  FF      137.2            179.2
=====  ======  ===============  ===============

The top's tree is long because it is built to match the insertion of the
slices' registers behind their own clock pins, which puts the top's clock
gates well ahead of its registers (Zeunerite-PAD, Status). After the tree is
built, the branch that reaches only the top's registers is delayed by one
buffer, so that the mean arrival of the top's registers meets that of the
slices' registers, and with it the die's mean, from which the port budgets
count (``flow/top/clock_align.tcl``). Timed flat in release 1.1 (flat_09,
func mode), the top's registers' mean arrival is 389.3 ps against the die's
382.9 ps at SS, and 243.8 against 243.7 ps at FF. A chip that times the block
flat should find the ports' reference there.

Reset
-----

``rst_n`` is active low and is also the ARESETn of the frame port and both
streams. Its assertion is asynchronous. It clears the block's three reset
synchronizers at once, and their outputs force every valid and ready output to
0 in the same moment. Its release is resynchronized and takes effect two edges
after ``rst_n`` rises, and a two-stage pipeline carries it on to the slices.

- Hold ``rst_n`` low for at least 16 ``clk`` cycles with the clock running.
  The reset reaches every flop of both levels within seven edges, and the
  rest is margin for the reset controller and the memory behind the frame
  port.
- A transfer offered in the first cycle after ``rst_n`` rises waits until the
  block leaves reset. It is neither lost nor taken twice.
- The configuration is lost, and outstanding reads and writes are abandoned,
  since the memory resets with the block.

The timing views give ``rst_n`` setup and hold arcs to ``clk`` only. The
path from ``rst_n`` through the synchronizers' clear to the handshake outputs
is not in the views. The constraints bound every path from ``rst_n`` to one
period without clock latency.

Port timing
-----------

Every port is synchronous to ``clk``. Each budget below is the time that the
outside takes, counted from the mean clock arrival at the block's registers.
Every input is driven by a BUFx4_ASAP7_75t_R and every output drives 4 fF in
sign-off. The clock uncertainty is 20 ps for setup and 8 ps for hold in both
modes, and every minimum delay is 0 ps.

=======================  ===========================  ==========  ==========  ==========
Interface                Ports                        Mode        Input (ps)  Output (ps)
=======================  ===========================  ==========  ==========  ==========
Frame port               ``m_axi_*``                  func        438         438
Frame port               ``m_axi_*``                  shift       438         438
Command stream           ``s_axis_cmd_*``             func        300         300
Status stream            ``m_axis_sts_*``             func        300         300
Command, status          as above                     shift       300         300
Scan chains              ``scan_in``, ``scan_out``    func        20          20
Scan chains              ``scan_in``, ``scan_out``    shift       2000        2000
=======================  ===========================  ==========  ==========  ==========

Inside the block a frame-port path thus has 673.4 - 438 - 20 = 215 ps and a
stream path 353.4 ps, counted from the mean clock arrival. In shift mode the
period is 5 ns and the tester has 2000 ps on each side of the pins, which
leaves 500 ps each way for the top's unregistered scan wiring to the slices.

The test controls are held by case analysis, at 0 in functional mode and at 1
in shift mode. ``rst_n`` has a maximum delay of one period (673.4 ps) without
clock latency and no hold check in either mode.

The mode constraints count from the mean clock arrival through the helper of
the sign-off command, which they source. A chip flow needs that helper, or
its own ``at_mean_arrival``, to read them.

The slice's functional ports are registered on both sides, and each has
404 ps outside the slice in both modes. Its scan ports have 20 ps in
functional mode and 2500 ps in shift mode.

Power
-----

The block has one supply, VDD (0.7 V at TT, 0.63 V at SS), and its ground,
VSS. The analysis assumes flip-chip bumps that alternate VDD and VSS on a 50 um
checkerboard over the whole die, 55 bumps in all, so that each rail's bumps
lie 100 um apart along a row or a column. Each bump has a 16 um pad and feeds
its rail's M9 straps under that pad. The top's drop analysis is fed at points
on those straps, 264 points for VDD and 256 for VSS, never at whole straps.

==========  =========================================================
Level       Supply pins
==========  =========================================================
top         VDD and VSS on the M9 straps, 2 um wide at a 6 um pitch
            for each rail, over the whole die
slice       VDD and VSS on its M6 straps (0.288 um at 5.4 um), which
            the top's M7 straps join from above
==========  =========================================================

The slice's drop analysis is fed where the top grid's M6 to M7 vias land on
u_slice0. The drop budget is 3% for each rail at 1.25 times the virus power,
which is 2.4% at the virus power, shared as 2.0% for the top and 0.4% for
the slice. The grid is described in the specification (Zeunerite-PAD
specification, Power grid).

Layers
------

========  ======================  ====================  ======================
Level     Signal routing          Pins                  Power
========  ======================  ====================  ======================
slice     M2 to M6, clock from    731 on M6 along the   M1 rails, M2
          M4                      edge that faces the   followpins, M5 and M6
                                  spine                 straps
top       M2 to M7, clock from    1,404 on M4 to M7,    as the slice, with M7
          M4                      the frame port and    straps, and M8 and M9
                                  clk on the north      for power only
                                  edge, the others on
                                  the west edge
========  ======================  ====================  ======================

Each abstract closes every layer that its level uses over the whole outline,
M1 to M6 for the slice and M1 to M9 for the top. The chip can route nothing
over the block, and reaches its supply only through the bumps.

Test
----

Both levels are full scan with mux-D flops. In shift mode ``scan_en`` and
``test_mode`` are both 1 and ``clk`` carries the 200 MHz shift clock.
``scan_en`` selects the scan input of every flop and opens every clock gate,
and ``test_mode`` holds the synchronized reset inactive. Both reach the slices
unregistered as buffered trees. Sign-off holds both by case analysis in each
mode and times no path from them.

=============  =====  ======================================================
Port           Dir    Use
=============  =====  ======================================================
``scan_en``    in     shift enable, 0 in functional mode
``test_mode``  in     test mode, 0 in functional mode
``scan_in``    in     40 chain inputs
``scan_out``   out    40 chain outputs
=============  =====  ======================================================

=================  ========  ===============================================
Chains             Count     Length
=================  ========  ===============================================
0 to 7             8         the top's own, 1,842 flops each
``8 + 8s + k``     32        chain ``k`` of slice ``s``, 1,990 or 1,991 flops
=================  ========  ===============================================

The kit's scan flop has only an inverted output, so every chain inverts at
each stage. The synchronizers' flops have an asynchronous clear and are not
on a chain.

Power virus
-----------

``make virus`` runs the ``virus`` run of the top-level testbench on the final
netlists, with the kit's cell models, and writes the switching activity as
SAIF. Cells switch without delay, so the activity holds no glitches.

- The top's file comes from the top's netlist around the slices' RTL. Its
  scope is ``zpad_tb/dut``.
- The slice's file comes from the slice's netlist in ``u_slice0``, with the
  top and the other three slices as RTL. Its scope is
  ``zpad_tb/dut/u_slice0``.

A gate-level run of the whole die, the top and four slice netlists, needs
over 9 GB to build, so each file comes from its own run.

Each file covers the whole run, 37,816 cycles from the start of reset. The pad
command takes 37,716 of them on a netlist, against 36,971 on the RTL, and
the rates fall by about 2% (5.86 samples and 0.552 read beats a cycle against
5.98 and 0.570). They stay within the bounds that the testbench checks. On
the test build the slice's file annotated all 290,763 pins of the slice and
gave 74.9 mW at TT, where the slice's sign-off run had 76.8 mW.

Estimates
---------

The SRAMs have a typical timing view only. Every corner reads it, with a 10%
derate in place of a slow and a fast view. So these figures are estimates:

- the power on the virus run, 73.6 mW a slice and 338.7 mW for the block at
  TT, of which the SRAMs take 33.3 mW a slice (runs of record
  signoff_slice_06 and signoff_top_06)
- the static drop, which follows that power
- the timing of every path into or out of an SRAM, at every corner

Not checked
-----------

- Dynamic drop. Only the static drop on the virus run was analyzed.
- Current density and electromigration. The kit gives no current limits.
- The package and the bumps themselves.
- Signal integrity and crosstalk. No noise or crosstalk analysis was run.
- Antennas. ASAP7 has no antenna rules.
