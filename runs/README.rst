Runs
====

Each row is one layout run that decided something, with its record. Placed
rows give setup at SS in func mode with ideal clocks and placement
parasitics. Routed rows give the sign-off command's figures, or the flow's
where the row says so. Global route overflow is the last figure of the
global route step, in tracks, and "not kept" where the run's record has
none. Area is the core area.

================  =====  ======  ========  ========  ========  ========  ========  ==========  =======
Run               Level  Stage   WNS (ps)  TNS (ns)  Hold      Global    Router    Area (um2)  Commit
                                                     (ps)      route     markers
                                                               overflow
================  =====  ======  ========  ========  ========  ========  ========  ==========  =======
slice_place_01    slice  placed  -156.0    -63.6     not run   not run   not run   33,508      dfd6a2b
slice_place_02    slice  placed  0.0       0.00      not run   not run   not run   33,508      77d51b7
top_place_01      top    placed  +13.8     0.00      not run   not run   not run   172,273     e7d0d03
slice_route_01    slice  routed  -5.1      -0.01     met       not kept  0         33,508      fcdc58e
                                 (flow)              (flow)
signoff_slice_01  slice  routed  +4.8      0.00      +9.5      not kept  0         33,376      8a5daa1
signoff_top_01    top    routed  -84.2     -28.82    -4.3      56        0         172,273     8a5daa1
flat_01           both   routed  -117.5    -89.03    -40.9     n/a       n/a       n/a         8a5daa1
closure_01 (B)    top    routed  -37.4     -0.64     +2.9      4,828     0         172,273     2b3920b
                                 (own)               (flow)
signoff_slice_02  slice  routed  +15.3     0.00      +8.4      not kept  0         33,376      0a9ba90
signoff_top_02    top    routed  -27.0     -0.15     +1.8      4,828     0         172,273     0a9ba90
flat_02           both   routed  -51.7     -1.92     +1.6      n/a       n/a       n/a         0a9ba90
closure_02 (S)    top    routed  -66.7     -0.31     +1.4      6,149     0         172,273     2b373d6
signoff_slice_03  slice  routed  +15.3     0.00      +8.0      not kept  0         33,376      fa6bd30
signoff_top_03    top    routed  -30.1     -0.25     +2.5      6,655     0         172,273     fa6bd30
flat_03           both   routed  -31.9     -0.86     +3.1      n/a       n/a       n/a         fa6bd30
closure_03 (T)    top    routed  -59.2     -1.63     +3.4      4,301     0         172,273     branch
closure_03 (V)    top    routed  -61.0     -1.39     -0.6      5,090     0         172,273     branch
closure_03 (W)    top    routed  -71.3     -0.87     +4.5      3,401     0         172,273     branch
closure_03 (X)    top    routed  -23.4     -0.38     -0.2      5,133     not read  172,273     789259f
closure_03 (Y)    top    routed  -25.4     -0.10     -4.5      4,330     not read  172,273     working
closure_03 (Z)    top    routed  -38.7     -0.81     +4.0      3,565     not read  172,273     working
closure_03 (AA)   top    routed  -36.4     -0.49     +3.3      4,170     not read  172,273     working
closure_03 (Y1)   top    routed  -22.4     -0.09     +3.2      4,330     not read  172,273     working
closure_03 (Y1e)  top    routed  +1.0      0.00      +3.3      4,330     0         172,273     b0239ed
                                                                         (flow)
signoff_slice_04  slice  routed  +15.3     0.00      +8.0      not kept  0         33,376      1ed6140
signoff_top_04    top    routed  +1.0      0.00      +3.3      4,330     0         172,273     1ed6140
flat_04           both   routed  -33.2     -1.30     +3.7      n/a       n/a       n/a         1ed6140
closure_04 (AB)   top    routed  -19.7     -0.27     +1.1      not kept  0         172,273     working
                                                                         (flow)
closure_04 (AC)   top    routed  -2.1      -0.00     +0.9      not kept  0         172,273     working
                                                                         (flow)
closure_04 (AE)   top    routed  +2.4      0.00      +0.1      not kept  0         172,273     d6674b9
                                                                         (flow)
flat (AE)         both   routed  -30.2     -3.01     +3.9      n/a       n/a       n/a         d6674b9
signoff_slice_05  slice  routed  +15.3     0.00      +8.0      not kept  0         33,376      d6674b9
signoff_top_05    top    routed  +2.4      0.00      +0.1      5,037     0         172,273     d6674b9
flat_05           both   routed  -30.2     -3.01     +3.9      n/a       n/a       n/a         d6674b9
closure_05 (AF)   both   routed  -1.5      -0.00     +3.7      not kept  n/a       n/a         4b15ab7
closure_05 (AG)   top    routed  +2.4      0.00      +0.1      not kept  0         172,273     95d6779
                                                                         (flow)
flat (AG)         both   routed  +2.4      0.00      +3.9      n/a       n/a       n/a         95d6779
signoff_slice_06  slice  routed  +15.3     0.00      +8.0      525       0         33,376      17fd72f
signoff_top_06    top    routed  +2.4      0.00      +0.1      5,013     0         172,273     17fd72f
flat_06           both   routed  +2.4      0.00      +3.9      n/a       n/a       n/a         17fd72f
closure_06 (A)    top    global  not read  not read  not read  5,231     not run   172,273     working
                         route
closure_06 (B)    top    global  not read  not read  not read  3,863     not run   172,273     working
                         route
closure_06 (C)    top    global  not read  not read  not read  5,069     not run   172,273     working
                         route
closure_06 (D)    slice  routed  +14.0     0.00      +4.5      456       0         33,376      a8dbf0e
                                                                         (flow)
closure_06 (E)    top    routed  -20.5     -0.77     +0.2      4,512     0         172,273     7868d68
                                                                         (flow)
closure_06 (E4)   top    routed  -51.0     -0.74     +0.03     4,512     0         172,273     working
                                                                         (flow)
closure_06 (E5)   top    routed  -26.3     -0.51     -0.15     4,512     0         172,273     working
                                                                         (flow)
closure_06 (E6)   top    routed  -18.0     -0.38     -0.25     4,512     0         172,273     working
                                                                         (flow)
closure_07 (M)    top    routed  -14.6     -0.05     -0.85     4,147     0         172,273     9f4c0f3
                                 (part)              (part)
closure_07 (A)    top    routed  -108.2    -6.02     +0.73     4,147     0         172,273     working
                                 (flow)              (flow)
closure_07 (B)    top    route   -95.8     -10.25    -6.2      5,363     not read  172,273     working
                         (cut)   (flow)              (flow)
closure_07 (C)    top    routed  -194.2    -3.17     +0.60     4,147     0         172,273     working
                                 (flow)              (flow)
signoff_slice_07  slice  routed  +15.3     0.00      +8.0      525       0         33,376      621ae38
signoff_top_07    top    routed  -14.6     -0.05     -0.85     4,147     0         172,273     621ae38
flat_07           both   routed  -8.6      -0.02     -2.3      n/a       n/a       n/a         621ae38
closure_08 (W1)   top    routed  +2.0      not read  -0.82     4,147     0         172,273     working
                                 (own)               (own)
closure_08 (W5)   top    routed  -4.6      not read  -1.43     4,147     0         172,273     working
                                 (own)               (own)
closure_08 (W8)   top    routed  +1.4      not read  +1.78     4,147     0         172,273     working
                                 (own)               (own)
closure_08        top    routed  +1.4      not read  +2.02     4,147     0         172,273     9e43b28
(W8+2)                           (own)               (own)
signoff_slice_08  slice  routed  +15.3     0.00      +8.0      525       0         33,376      235a96e
signoff_top_08    top    routed  +1.4      0.00      +2.0      4,147     0         172,273     5222c3a
flat_08           both   routed  +1.9      0.00      +0.7      n/a       n/a       n/a         5222c3a
signoff_slice_09  slice  routed  +15.3     0.00      +8.0      525       0         33,376      341dbaa
signoff_top_09    top    routed  +1.4      0.00      +2.0      4,147     0         172,273     341dbaa
flat_09           both   routed  +1.9      0.00      +0.7      n/a       n/a       n/a         341dbaa
================  =====  ======  ========  ========  ========  ========  ========  ==========  =======

The ``closure_03`` rows were laid out from working copies between commits
986577f and b0239ed, now on the main line; their record says which changes
each run held. Run Y1e's design and flow are commit b0239ed; its fillers were
placed again in commit 1ed6140 (the record's stopped whole run).

The ``closure_04`` rows were laid out from working copies between commits
931111d and d6674b9; run AE's design and flow are commit d6674b9, and its flat
row is read by tables alone with the clock arrival report of that commit.

Run AF is flat timing of run 05's layouts in sign-off's timer, with the flat
check of commit 4b15ab7; run AG is the top laid out again from run 05's
routed database with the sizing ECO of commit 95d6779
(``closure_05.rst``). The flat rows before AF come from the router's timer.

The ``closure_06`` rows were laid out from working copies on top of commit
f8c90a3: runs A to C on release 1.0's slice, run D with the slice's hold
margin of commit a8dbf0e, and runs E to E6 on run D's slice, E with the
sizing ECO of commit 7868d68 and E4 to E6 with working changes of it. Their
timing comes from ``signoff run --only`` into folders of their own, which is
no sign-off; runs A to C stopped after global routing.

The ``closure_07`` rows are the top on the mended RTL of commit 9f4c0f3:
run M was laid out in the working build at 12 threads, and its slack is
partial ("part"), from ``signoff run --only slack``; runs A to C were laid out at 6
threads from working copies on top of it, with the flow's own figures, and
run B's routing was cut off as not converging ("cut"). Runs 07 (``signoff_*_07``)
come from ``make signoff`` in a clean checkout of commit 621ae38, with 12
threads for the layouts and ``--record``, so they wrote ``signoff.csv``; the
top's verdict is OPEN, with its misses in ``signoff/pending``.

The ``closure_08`` rows are the window ECO on run 07's sized top, each
trial in a build folder of its own, W1 to W8 with working copies of the
moves script between commits 2e30dd5 and a6354eb, and W8+2 with the moves
and the two-pass stage of commit 9e43b28. Their slack is the project's own
reading ("own"): OpenSTA on the trial's routed DEF, the script's extraction
with sign-off's settings, one mode and corner a session, which read run
07's top exactly as sign-off did; it is no sign-off. Global route overflow
is run 07's, since the trials start after routing.

The runs of record of release 1.0 (``signoff_*_06``) come from ``make signoff
SIGNOFF_FLAGS=--release`` in a clean checkout of commit 17fd72f, with 12
threads for the layouts; CI runs both with 8, so its figures can differ a
little from these. ``signoff.csv`` holds the figures that the sign-off
command compares its runs with; a release run can't write it, so it holds
run 07's now, and held run 05's until then, which run 06's match within
the ``record`` check's 2%.

Later RTL changes need a reason from a report, a review or a failing test,
recorded here. Two have been made since the RTL freeze at 8a5daa1: commit
39df666 took the frame port's ready off the W channel's 582 output registers
and split the address pipeline's adds over five stages, for the setup misses
of ``signoff_top_01.rst`` (its causes section); the testbench, coverage,
mutants and equivalence pass after it (``signoff_top_02.rst``). Commit 2685bc4 gave
each slice its own fill register, copied the port channels' head select once
a 32-bit group and took the ready off the W channel's accepted tag, for the
setup misses of ``signoff_top_02.rst``; the testbench, coverage, mutants, the
virus run and the equivalence of the synthesized top pass after it
(``closure_02.rst``).

The third attempt changed it in commits 986577f, 7637d40 (a copy of the
slices' configuration for each slice, a one-hot dispatcher, the status
occupancy chosen at its end, ``m_axi_awready`` only at the W gate count's last
select), a8216ba (the W channel's head mark and the W gate's comparison with
zero as registers of their own, the next head select prepared for both load
outcomes) and b71b793 (the registers that a frame port ready reaches load one
of two prepared next values; the row buffers' read select copied), for the
setup misses of ``signoff_top_03.rst`` and of the working runs of
``closure_03.rst``. The testbench, coverage, mutants, gate simulation and the
equivalence of the final netlists pass after them (``signoff_top_04.rst``).

Commit 9f4c0f3 changed the top's RTL for two functional faults, with no
timing aim: the W channel waited for its write address, which AXI4 forbids
a master to do, and the command parser let a second pad command in while the
first was starting. The new runs ``aw_after_w`` and ``pad_pair`` of the
testbench fail on the RTL before it and pass after it, and the testbench,
coverage, mutants, gate simulation and the equivalence of the final netlists
pass (``signoff_top_07.rst``).

Runs 08 (``signoff_*_08``) come from ``make signoff`` in a clean checkout
with 12 threads for the layouts and ``--record``: the slice's steps at
commit 235a96e, and the top's from commit 9e43b28 on; the checkout moved to
commit 696e589 during the top's window ECO and to 5222c3a during the top's
sign-off run, each a change of ``signoff/pending`` alone
(``signoff_top_08.rst``). Both levels pass.

Runs 09 (``signoff_*_09``) are the release run of the mended design:
``make signoff SIGNOFF_FLAGS=--release`` in a clean checkout of commit
341dbaa (tag ``v1.1``), 12 threads for the layouts, all 23 steps at that
one commit. Both levels pass, the record check included, and the routed
DEFs equal run 08's.
