Closure 05: flat timing in sign-off's timer
===========================================

The fifth attempt on flat timing. Run AF reads the layouts of run 05
(``signoff_slice_05.rst``, ``signoff_top_05.rst``) flat in sign-off's timer,
with no change to the layout. Run AG lays out the top again from run 05's
routed database before its sizing ECO, with the ECO of commit 95d6779, and is
read with ``signoff run --only slack,electrical,clocks`` into a folder of its
own and with ``make flat-timing`` on that layout and run 05's slice, at 12
threads. None of these figures comes from a whole sign-off run; that is the
record of the next ``make signoff``. The design and flow of run AG are
commit 95d6779.

Where flat setup stood
----------------------

flat_05 read setup -30.2 ps on 524 ends in func mode at SS, all at ports, in
the router's timer, which counts a port budget given with
``-reference_pin`` from the reference register's early arrival where
sign-off's timer counts from its late one (``closure_04.rst``). Sign-off's
timer, run on the whole die with each slice's parasitics read under its
instance, keys a net's parasitics by the highest net that it reaches, so the
slice's half of each of the 2,924 nets that cross into a slice went
unannotated, and the check refused the reading.

The change
----------

- ``scripts/flat_spef.py`` writes one parasitics file of the whole die:
  each of the top's nets carries, behind every slice pin that it reaches,
  the slice's wires and loads, with the pin as an inner node; each slice's
  inner nets stand under its instance's name; coupling capacitors go to
  ground at their net's own node. On run 05: 47,723 nets of the top alone,
  2,922 joined nets with 2,924 slice pins, 307,912 inner slice nets, 522 MB,
  52 s.
- The flat check runs in sign-off's timer on that file (about 7 to 8
  minutes a mode and corner, the four side by side). The router's reading
  stays, for information (``make flat-timing-router``).
- ``tests/cases/flat_spef_identity.py`` times run 05's top alone from its own
  parasitics and from the stitcher's rewrite of them: all 65,400 ends agree
  to 0.0000 ps; without coupling capacitance the worst end moves by
  256.8 ps. ``tests/cases/flat_spef_cases.py`` passes its good case and
  catches its nine bad inputs.

Run AF: run 05 flat in sign-off's timer
---------------------------------------

========  ========  ===================  =============  ===========================
Mode      Corner    Setup                Hold           Mean arrival (top / slices
                                                        / die)
========  ========  ===================  =============  ===========================
func      SS        -1.5 ps, 1 end       +4.5 ps        380.3 / 380.1 / 380.1 ps
func      FF        +90.8 ps             +5.3 ps        234.1 / 242.5 / 240.9 ps
shift     SS        +93.2 ps             +3.7 ps        381.3 / 376.3 / 377.5 ps
shift     FF        +361.7 ps            +4.2 ps        236.9 / 239.2 / 238.7 ps
========  ========  ===================  =============  ===========================

Of flat_05's 524 ends, one stays: ``scan_out[33]`` at -1.5 ps (required
1,041.67 ps, arrival 1,043.17 ps). Its path starts at a register of
``u_slice3``'s projection stage, whose clock arrives at 399.2 ps, leaves the
slice through a BUFx3 that drives 27.4 fF at a 124 ps slew, and crosses the
die to the west edge through two BUFx5 and six BUFx2, the last four at
89 to 119 ps slews on 15 to 21 fF each. At the top alone, where the slice is
its timing view, sign-off reads the same end at +11.8 ps: the view leaves out
13.3 ps that the flat die sees on this path. Four other scan outputs fed from
a slice met by 32 to 46 ps at the top alone. The scan outputs have a 20 ps
budget in func mode, where nothing samples them.

Run AG: the scan outputs sized
------------------------------

The top's sizing ECO now also takes output ports whose paths start at a
slice's pin, to a margin of their own (``TOP_ECO_PORT_MARGIN``, 0 ps) in the
router's reading, which reads them about 40 ps harsher than sign-off does.
It changed 37 cells where run AE's changed 9: the same nine, and 28 buffers
on five scan outputs (``scan_out[8]``, ``[24]``, ``[25]``, ``[32]`` and
``[33]``), each to a stronger size of its threshold voltage (``scan_out[33]``:
two BUFx5 to BUFx6f and two BUFx2 to BUFx12f; the router's reading went from
-50.1 ps to +1.8 ps). The reroute after the edits left no violation, with a
global overflow of 123 on 120 edges (117 on 112 in run AE).

Sign-off's slack, electrical and clocks checks pass on run AG (13.5
minutes):

====================  ==============  ==============
Figure                Run 05          Run AG
====================  ==============  ==============
Setup, SS             +2.4 ps         +2.4 ps
Hold, FF              +0.128 ps       +0.101 ps
Worst output, SS      +11.8 ps        +26.0 ps
                      (scan_out[33])  (m_axi_wdata[444])
scan_out[33], SS      +11.8 ps        +59.8 ps
====================  ==============  ==============

The worst setup end at SS, in both runs, is the write combiner's address
pipeline (``s2_face_offset[0]`` into ``s3_face_address[38]``); the worst
hold end at FF is ``m_axi_wready`` into ``u_w_channel.shown_copy[1]``. The
records of runs AE and 05 named the ready inputs for both, which holds for
hold and for setup at TT and FF only.

Flat timing of run AG, in sign-off's timer:

========  ========  =============  =============  ===========================
Mode      Corner    Setup          Hold           Mean arrival (top / slices
                                                  / die)
========  ========  =============  =============  ===========================
func      SS        +2.4 ps        +4.9 ps        380.2 / 380.0 / 380.0 ps
func      FF        +90.5 ps       +5.3 ps        234.1 / 242.4 / 240.8 ps
shift     SS        +93.0 ps       +3.9 ps        381.3 / 376.2 / 377.4 ps
shift     FF        +361.5 ps      +4.6 ps        236.9 / 239.2 / 238.6 ps
========  ========  =============  =============  ===========================

Flat setup and hold are met in both modes at both corners. The worst flat
setup end is the same as the top's own (``s3_face_address[38]``, +2.38 ps).
The flat row in ``signoff/pending`` is removed.

The flat check's fault cases, run in sign-off's timer on run AG's layout,
each fail as they should (10 of 10, ``make flat-timing-faults``, 18 minutes
with three side by side), and ``make flat-spef-identity`` on run AG's top
agrees at all 65,400 ends to 0.0000 ps.

The router's reading of run AG, for information (``make
flat-timing-router``, per level, inputs that carry one signal timed apart):
setup -18.6 ps on 523 ends in func mode at SS, all at ports, and +90.9,
+93.2 and +361.5 ps at the other three; hold +4.0 ps at SS and +5.2 ps at
FF. With inputs switching together it reads setup -37.2 ps and hold -3.8 ps
at SS. Neither reading is judged.

What is left open
-----------------

- The margins: setup +2.4 ps at SS in the write combiner's address pipeline
  and hold +0.1 ps at FF at the W channel's ready input, at the top and
  flat alike.
- The router's reading of the flat die stays harsher at output ports
  (-18.6 ps on 523 ends), for the reason above; it is not judged.
