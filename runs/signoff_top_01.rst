Top, whole sign-off run 01
==========================

``signoff run signoff/zpad_top.toml -j 4 --record`` on the top of commit
8a5daa1's tree (``make synth-top floorplan-top place-top power-sources-top
cts-top grt-top route-top final-top``, 12 threads), on the slice of
``runs/signoff_slice_01.rst``, 86 minutes.

Before this layout the top was routed twice. Both times the router stopped
with 183 to 496 markers, all at the slices' pin edges: first with 925 slice
pins packed on M4 and M6 in 44 um, then with the pins on M6 along the whole
edge but the top's own M6 straps running up to the slice edge across them.
The slice pins and the top grid were changed (``runs/slice_route_01.rst``,
the specification's floorplan and power grid), and this layout routed with
no marker. Global routing still ended with an overflow of 56, 47 of it on
M6, and detailed routing cleared it.

::

    FAIL  slack        39 of 42 items passed, 544 s
            fail setup/func/SS: -0.084206 ns (at least 0), u_read_arbiter.u_address.s0_base[9]$_DFF_P_/QN to u_read_arbiter.u_address.s1_face_address[17]$_DFF_P_/D; 1140 of 26366 endpoints miss, by 28.82 ns in all
            fail hold/func/FF: -0.004326 ns (at least 0), s_axis_cmd_tdata[35] to u_cmd_parser.beat_data[35]$_DFFE_PP_/D; 4 of 26366 endpoints miss, by 0.005846 ns in all
    FAIL  ir           0 of 2 items passed, 1054 s
            fail drop/VDD: 3.7637 % (at most 2), 26.3 mV at u_slice1 (130.383, 67.467)
            fail drop/VSS: 3.2919 % (at most 2), 23 mV at u_slice1 (130.383, 67.851)
    FAIL  clocks       8 of 10 items passed, 1062 s
            fail slew/func/TT: 69.223 ps (at most 60), u_cmd_parser.g_stage[3].value[27]$_DFF_P_/CLK; 7 of 11951 pins over
    FAIL  electrical   10 of 13 items passed, 540 s
            fail slew/func/SS: 2 pins over; worst load_slew134623/A 0.4419 ns (at most 0.32)
            fail port_buffers: 6 ports meet logic with no buffer or pad between: m_axi_arvalid, m_axi_awvalid, m_axi_bready, m_axi_rready, m_axi_wlast and 1 more
    FAIL  structure    5 of 7 items passed, 31 s
    PASS  gatesim      24 of 24 items passed, 1619 s
    PASS  mutants      2 of 2 items passed, 3119 s
    PASS  drc          3 of 3 items passed, 5075 s
    FAIL  levels       0 of 1 items passed, 0 s
            fail zpad_slice: build/signoff/zpad_slice/report.json says FAIL
    SIGNOFF FAIL zpad_top (not signed off): 23 passed; failed: structure, ir, slack, clocks, electrical, levels

The structure check failed on the AXI fields that the interface fixes as
constants and on inputs that no field reads. They are now listed under
``[[allow]]`` in ``signoff/zpad_top.toml`` with their reasons; the run of
record was made before the listing, and ``--only structure`` on the same
layout passes after it.

==============================  ================  ===========================
Figure                          Value             Note
==============================  ================  ===========================
Setup, worst (func, SS)         -84.2 ps          1,140 of 26,366 ends
Hold, worst (FF)                -4.3 ps           four command inputs
Static drop, VDD / VSS          3.76% / 3.29%     limit 2.0% each, hot spot
                                                  over u_slice1
Clock-pin slew (TT)             69.2 ps           seven pins over 60 ps
Router markers, DRC             0, pass          DRC took 85 minutes
LVS, gate simulation, mutants   pass
Power, virus run (TT)           346.7 mW          with each slice at 76.8 mW,
                                                  an estimate (typical SRAM
                                                  views)
Utilization, SLVT share         87.9%, 24.2%      ``make measure-final``
==============================  ================  ===========================

Causes, as read from the reports:

- Setup: the worst ends are the read arbiter's address pipeline, the W
  channel's output registers behind ``m_axi_wready`` (582 loads, with a hold
  buffer on the port) and nets that the repair strung with slew buffers
  across the spine. The top's tree takes 310 ps to match the slices'
  insertion delay.
- Drop: the slices' current reaches them through the top's M7 straps at
  10.8 um and the slices' M6 straps; the hot spot lies over u_slice1 at
  (130.4, 67.5) um. Which share falls on the top's straps and which on the
  slice's own grid has not been separated yet.
- The flow adds buffers at input ports only, so the six outputs that leave
  an AND gate with ``port_enable`` have none.
