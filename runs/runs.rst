=========================================
Wrangel-RAS Runs
=========================================

Every run that decided something is listed in Table 1, with its record
beside this file. Timing is at the slow corner (1.08 V, 125 C) in
``func`` with 5% OCV and the 0.2553 ns setup uncertainty.

Table 1. Runs.

===== ============ ================ ======== ======== ======== ========== ===== =========== ===========
Run   Commit       Stage reached    WNS (ns) TNS (ns) Hold     Overflow   DRC   Instances   Area (um2)
===== ============ ================ ======== ======== ======== ========== ===== =========== ===========
01    ae48932      placement        -1.398   -16.674  -        -          -     49,299      2,189,521
02    0477717      placement        -0.003   -0.005   +0.069   0.100 (1)  -     33,515      2,054,412
03    211b3c4      detailed route   -3.871   -1438    -0.528   0          0 (2) 41,110      -
04    211b3c4 (3)  filled GDS       -3.871   -1438    -0.528   0          2 (4) 37,832 (5)  688,700 (6)
05    77e2d8b      global route     -0.936   -197.3   +0.095   0          -     -           -
06    1a71822      global route     -1.849   -605.9   -0.654   0 (7)      -     -           -
07    c0f9028 (8)  filled GDS       -0.351   -3.32    -0.395   0          0     40,731      731,807
08    2b66bbf      clock tree       -        -        -        -          -     -           -
09    c0f9028 (8)  filled GDS       -0.841   -5.381   -0.462   0          0     41,270      739,782
10    a8fc83b      clock tree       -2.804   -656.7   -0.361   -          -     -           -
11    c0f9028 (9)  filled GDS       -0.637   -11.43   -0.199   0          0     41,142      736,372
12    93b5601 (12) filled GDS       -0.613   -26.02   -0.136   0          0     41,136      735,585
13    c2ccfee (10) filled GDS       -0.200   -2.002   -0.142   0          0     41,297      739,114
14    968fa8a (13) filled GDS       -0.317   -4.882   -0.431   0          0     41,344      740,106
15    c8dfd05 (14) detailed route   -        -        -        0          -     -           -
16    6114b41 (13) filled GDS       -0.590   -4.546   -0.244   0          0     41,273      739,725
17    scratch (15) ECO              -        -        -        -          -     -           -
18    dc41ffc (13) filled GDS       -0.499   -3.468   -0.155   0          0     41,267      739,584
19    b2d26b5 (13) filled GDS       -0.342   -5.044   -0.130   0          0     41,896      752,695
20    scratch (16) filled GDS       -0.334   -        -0.052   -          0     41,988      754,197
21    scratch (16) filled GDS       -0.178   -        +0.036   -          0     42,028      755,376
22    8ce16e1 (16) filled GDS       -0.028   -        +0.058   -          0     42,257      758,735
23    8ce16e1 (17) ECO route        -        -        -        -          -     -           -
24    3d2f301 (17) ECO route        -        -        -        -          -     -           -
25    scratch (16) eco_post         -        -        -        -          -     -           -
26    1a5f682 (16) eco_post         -        -        -        -          -     -           -
27    7cebefb (16) filled GDS       -0.028   -        +0.058   -          0     42,259      758,768
28    a827ea0 (16) filled GDS       -        -        -        -          -     -           -
29    df3ec0e (16) filled GDS       -0.066   -        +0.058   -          -     -           -
30    df3ec0e (16) filled GDS       -0.337   -        +0.071   -          -     -           -
31    eeb8af2 (18) global route     -        -        -        21, 30     -     -           -
32    447a043 (19) filled GDS       +0.042   0.000    +0.077   0          0     -           755,140
33    448968e (20) filled GDS       +0.042   0.000    +0.077   0          0     -           755,159
34    102a8cb (20) filled GDS       +0.042   0.000    +0.075   0          0     -           754,798
35    ae641ca (20) filled GDS       +0.042   0.000    +0.062   0          0     -           754,656
36    8291750 (21) global route     -2.147   -556.6   -0.571   GRT-0232   -     -           -
37    4f9eeab (23) filled GDS       -0.009   -0.009   +0.070   0          0     -           754,986
38    edef69e (24) filled GDS       +0.031   0.000    +0.070   0          0     -           754,988
39    d493c37 (25) filled GDS       +0.050   0.000    +0.033   0          0     -           754,333
40    f2a47a3 (26) filled GDS       +0.050   0.000    +0.033   0          0     -           754,333
41    scratch (27) global route     -0.216   -3.815   +0.048   0          -     -           -
42    f5d9bc2 (28) ECO route        -0.151   -0.202   -0.114   0          -     -           -
43    26ab3b4 (29) ECO              +0.053   0.000    +0.050   0          -     -           -
44    65abc98 (30) final database   -0.144   -0.162   +0.100   0          -     -           -
45    a4e5cfe (31) final database   -0.199   -0.199   +0.100   0          -     -           -
46    65abc98 (32) ECO              +0.052   0.000    +0.050   0          -     -           -
47    scratch (33) final database   +0.095   0.000    +0.100   0          -     -           -
48    a33ec03 (34) filled GDS       +0.067   0.000    +0.026   0          0     -           754,522
49    scratch (35) final database   +0.058   0.000    +0.100   0          -     -           -
50    c27f580 (36) filled GDS       +0.067   0.000    +0.026   0          0     -           754,522
51    5aa7dcd (37) filled GDS       +0.067   0.000    +0.026   0          0     -           754,522
52    63e4d89 (38) global route     -0.541   -22.42   +0.050   42         -     -           -
53    8479803 (39) global route     -2.591   -        -        0          -     -           -
54    ce36bb4 (40) global route     -1.475   -333.0   -0.552   0          -     -           -
55    7afc52b (41) global route     -0.657   -107.9   +0.035   0          -     -           -
56    scratch (42) global route     -0.373   -58.05   +0.001   0          -     -           -
57    scratch (43) global route     -        -        -        -          -     -           -
58    scratch (44) global route     -        -        -        -          -     -           -
59    scratch (45) global route     -0.292   -29.41   -0.065   0          -     -           -
60    7501bbf (46) last stage       -0.105   -0.153   +0.100   0          -     -           -
61    e75741d (47) final database   -0.084   -0.275   -0.060   0          -     -           -
61f   2ea7a25 (48) filled GDS       +0.003   0.000    +0.050   0          0     -           771,280
62    39ce8ee (49) global route     -1.488   -        -        -          -     -           -
63    1a2fe32 (50) global route     -0.956   -312.1   -0.019   -          -     -           -
64    719677d (51) global route     -0.723   -189.9   -0.004   0          -     -           -
65    9716afa (52) global route     -0.723   -189.9   -0.004   0          -     -           -
66    5ab5a09 (53) global route     -5.012   -1967    -2.274   382        -     -           -
67    9e93bb9 (54) global route     -6.355   -1346    -2.531   28         -     -           -
68    scratch (55) global route     -        -        -        120        -     -           -
69    043aa66 (56) global route     -1.010   -113.2   -        0          -     -           -
70    dc33e52 (57) global route     -0.466   -62.7    -        0          -     -           -
71    c75a7e0 (58) global route     -2.769   -518.8   -0.640   0          -     -           -
72    f7af9c9 (59) detailed route   -0.942   -23.43   +0.041   0          0     -           -
73    5383930 (60) global route     -0.942   -23.43   +0.041   0          -     -           -
74    9310521 (61) filled GDS       -0.008   -0.008   +0.057   0          459   -           740,480
75    8ffd5f1 (62) filled GDS       -0.013   -0.013   +0.058   0          0     40,599      740,520
76    2f41bcf (63) filled GDS       +0.001   0.000    +0.057   0          0     40,600      740,535
77    cb99857 (64) closing ECO      -0.212   -1.721   +0.051   0          -     -           -
78    4dce50b (65) filled GDS       -0.164   -1.809   +0.044   0          0     -           781,195
79    527ab7b (66) closing ECO      -0.095   -0.458   +0.059   0          -     -           -
80    d4fec63 (67) filled GDS       -0.088   -0.150   +0.045   0          0     -           773,406
===== ============ ================ ======== ======== ======== ========== ===== =========== ===========

(1) Density overflow of the global placer; nothing was routed. (2)
Router violations; the GDS was not made, so DRC did not run.
Run 03 timing is sign-off's, on the routed database before ECO.
(3) The routed database of run 03, with filler cells, the GDS and fill of
commit 08c91bf; the ECO stage failed. (4) Two rules, both the
global density of Activ and Metal2. (5) Cells with no fill, decap or
antenna diodes, sign-off's placed_cells. (6) Sign-off's cell_area_um2.
Run 05 timing is the flow's estimate on the global routes after repair.
(7) Before repair at global route; the repair then overflowed (GRT-0116).
Run 06 timing is the flow's estimate on the global routes. Runs 06 to 10
are recorded in r06_clock_balance.rst, runs 07, 09 and 11 in
r07_routed.rst. (8) Final stage, GDS and fill of that commit on a routed
database of earlier stages, without an ECO; timing is sign-off's. Run 09
was the run recorded in runs/signoff.csv before run 12. (9) Run 07's routed database
through the ECO of that commit; timing is sign-off's. (10) Run 07's
routed database through the ECO of that commit, and its final stage,
GDS and fill; timing is sign-off's. (11) Run 07's routed database
through the ECO of that commit, stopped in its detailed route at 9
violations. (12) ``make signoff`` from a clean checkout, every stage
of that commit; timing is sign-off's, and run 12 is the run recorded in
runs/signoff.csv. Runs 11 and 13 are recorded in
r11_eco.rst. Runs 08 and 10 were stopped after the tree:
run 08's register spread widened to 3.57-4.98 ns; run 10's figures are
the flow's after the tree. (13) Run 07's routed database through the ECO
stages of that commit, driven stage by stage, then its final stage, GDS,
fill and the whole sign-off; timing is sign-off's. (14) As (13), stopped
in its detailed route. (15) Trials of the eco_tap stage on run 16's ECO;
its route was stopped. Runs 14 to 19 are recorded in r14_routes.rst. (16) Run 19's routed database (or the result of an earlier run, as
runs/r20_post_route.rst says) through stage eco_post of that commit,
driven stage by stage; timing is sign-off's, whole in runs 20 to 22
and 27, partial (routing, LVS, parasitics, slack, clocks, electrical,
antenna) in runs 29 and 30; runs 22 and 27 had three nets unrouted. Run
25's, 26's and 28's sign-offs were not made or were stopped. (17) Run
07's routed database through the ECO of that commit with an incremental
route, stopped in its detailed route. Runs 20 to 30 are recorded in
r20_post_route.rst. (18) A fresh clone
from synthesis, at 12 and at 8 threads; both stopped on overflow at the
first global route. (19) ``make`` from a fresh clone of that commit,
synthesis through global routing at 7 threads (65e6bbd), the rest at 14
threads with the flow of 275c4fe and the views and pending list of
447a043; timing is sign-off's, and run 32 was the run recorded in
runs/signoff.csv. Runs 31 and 32 are recorded
in r31_bank_synthesis.rst. (20) Run 32's build from its ECO route
through stage eco_post of that commit and the rest of ``make signoff``,
each in a fresh clone with a copy of run 32's build; timing is
sign-off's, and run 34, signed off again once its views and pending
list were committed (83e3f96), is the run recorded in runs/signoff.csv.
(21) A fresh clone of that commit with an empty build, ``make
global_route`` at 7 threads; figures before the stage's repair, whose
incremental route stopped on congestion. (22) As (21), at the commit
that orders the register lists by name; figures after the stage's
repair. Runs 33 to 36 are recorded in r33_tie_and_clock_repair.rst.
(23) ``make signoff THREADS=14`` in a fresh clone of 97dd94f with an
empty build, synthesis through global routing at 7 threads, the rest at
14, in three calls of ``make`` (the first stopped in ``eco_route``, the
second at its sign-off, since the committed views were run 34's), and
the recorded sign-off at 4f9eeab, which commits run 37's views; no
stage input changed between the calls. Timing is sign-off's, and run
37 was the run recorded in runs/signoff.csv before run 38. Its global route read
-0.187 ns after repair (TNS -3.804 ns, fast hold +0.050 ns). Run 37 is
recorded in r37_clean_build.rst, its start in
r33_tie_and_clock_repair.rst.
(24) Run 37's build, in the same clone, from its ECO route through
stage eco_post with the settings of 2d49b03 and the rest of ``make
signoff`` at 14 threads; the recorded sign-off ran at edef69e, which
commits run 38's views. Timing is sign-off's, and run 38 was the run
recorded in runs/signoff.csv before run 39; it is release 1.1. Run 38 is recorded in
r38_eco_post_sizing.rst.
(25) Run 37's build, in a clone copied before run 38, from the ECO
route of 45b25e3 through every later stage at 14 threads; the recorded
sign-off ran at d493c37, which commits run 39's views. Timing is
sign-off's, and run 39 was the run recorded in runs/signoff.csv before
run 40; it is release 1.2. Run 39 is recorded in r39_incremental_eco_route.rst.
(26) ``make signoff THREADS=14`` in a fresh clone of that commit with an
empty build, one call of ``make``, every stage at 14 threads; its
databases equal run 39's (GDS but for its dates), and its views the
committed ones. Timing is sign-off's, and run 40 is the run recorded in
runs/signoff.csv. Run 40 is recorded in r40_one_make_signoff.rst.
(27) A clone of f2a47a3 with run 37's stages through the spares, and
the tree and global-route stages of runs/r41_tree_trial.diff at 1
thread; figures are the global-route stage's own estimate after antenna
repair (hold at fast). It was not routed. Run 41 is recorded in
r41_clock_skew_cause.rst.
(28) A clone of that commit with run 41's build through the detailed
route (``make route`` at 14 threads on run 41's global routes); figures
are the last stage's extraction before its repair (hold at fast), after
the ECO route. Stopped in that stage. (29) As (28) at its commit;
figures are the ECO's estimate after its repair. Stopped in the ECO
route. (30) As (28) at its commit; figures are the last stage's
estimate after its repair. Stopped in the views; sign-off did not run.
(31) As (30). (32) A fresh clone of f5d9bc2 with an empty build, pulled
to 65abc98 during its route; its databases equal run 41's through the
route and run 44's through ``eco_tap``, and its figures are run 44's
ECO estimate. Stopped in the ECO route. Runs 42 to 46 are recorded in
r42_register_skew.rst; their flow change is r42_register_skew.diff,
not in head's flow.
(33) Run 40's ECO route, the last stage of runs/r47_post_balance.diff
and the final stage by hand in a clone of 697ea46; figures are the last
stage's estimate after its repair. Not signed off. Recorded in
r42_register_skew.rst.
(34) Run 40's build through its ECO route; the two last-stage sessions
and the final stage of ee1d77b's flow by ``make`` at 7 threads in a
clone with that flow, then GDS, fill, views and ``make signoff
THREADS=14`` at a33ec03 (views committed). Timing is sign-off's, and
run 48 is the run recorded in runs/signoff.csv; core_clk skew 0.386 ns
at slow. Recorded in r48_two_session_balance.rst.
(35) Run 48 without straightened clock paths, on the same build;
figures are the second session's estimate after its repair; core_clk
skew 0.632 ns at slow on its final database. Not signed off. Recorded
in r48_two_session_balance.rst.
(36) ``make signoff THREADS=14`` in a fresh clone of that commit with an
empty build, one call of ``make``; the last stage at 7 threads as the
commit pins, every other stage at 14. Its databases equal run 40's
through the ECO route and run 48's from the last stage to the final
database, and its runs/signoff.csv equals run 48's. Timing is
sign-off's. Recorded in r48_two_session_balance.rst.
(37) As (36), on the machine that replaced run 50's, with signoff 1.6d.
Its runs/signoff.csv equals run 48's, byte for byte. Its databases
could not be compared with run 50's, whose build was lost with that
machine; their MD5 sums are in r48_two_session_balance.rst. Recorded
there.
(38) ``make signoff THREADS=12`` in a fresh clone of the commit with an
empty build, the first run of the RTL mends. Stopped by GRT-0116 at the
first global route; timing is repair_func's estimate. Runs 52 to 55 are
recorded in r52_crossing_mends.rst.
(39) ``make views THREADS=14`` in run 52's clone, pulled to the commit
(grid change). Timing is the global-route stage's setup repair, from
its log; stopped by hand in its hold repair.
(40) The RTL before the mends, rebuilt in a clone with an empty build
for comparison, through the repair at 3 threads, then the decap and
global route at 14. Timing is the stage's first estimate, before its
repair; stopped there.
(41) ``make views THREADS=14`` in the same clone, pulled to the commit
(clock gates beside their branches), from the clock tree on. Timing is
the global-route stage's final estimate; detailed routing was stopped
within a minute of its start, the stage being 0.657 ns short.
(42) ``make global_route THREADS=4`` in a clone of 12d4113 with run
55's build through the decap stage, and the launch advance of the last
stage in the global-route stage. Timing is the stage's final estimate.
Runs 56 to 60 are recorded in r56_launch_advance.rst. (43) As (42),
with a 1.0 ns slew bound before the stage's repair; stopped in its
first repair_design. (44) As (42), the hold room without paths into
scan inputs, searching every output; stopped in its third round of the
advance. (45) As (44) with the search cut short, the flow of 7501bbf.
(46) ``make views THREADS=14`` in run 59's clone at the commit, from
the global-route stage on; the last stage at 7 threads. Timing is the
last stage's first session after its repair, on its own extraction
(hold at fast). Its second session stopped when remove_buffers removed
15,066 buffers (mended in 881bdb5); no final database, sign-off did
not run.
(47) ``make views THREADS=7`` in run 60's clone at the commit, from the
last stage on, both of its sessions at 7 threads. Timing is sign-off's
(``--only slack,clocks``); the hold figure is the output hold of
``ahb_hrdata[10]`` in shift at slow, and hold at fast read -0.021 ns.
ahb_hclk port skew failed (0.609 ns). Recorded in r61_closing_eco.rst.
(48) The closing ECO (fix_func, fix_shift), the final stage and the
GDS run by hand in that clone at 3 threads on run 61's last-stage
database, then ``signoff run signoff/wrangel_ras.toml -j 3``. Timing
is sign-off's; 28 checks passed, rebuilt and record failed against run
48's committed views and figures. A first pass at 1a2fe32, without the
port-register step, failed port skew.
(49) ``make decap`` and ``make global_route``, both ``THREADS=8``, in a
fresh clone of fa82d8b pulled to the commit, the first layout of that
RTL. Timing is the global-route stage's setup repair, from its log;
stopped in its hold repair.
(50) ``make global_route THREADS=12`` in run 62's clone at the commit,
from global placement on. Timing is the stage's final report; its
overflow was not kept (the next run's log replaced it).
(51) ``make global_route THREADS=12`` in the same clone at the commit,
from the placement repair on.
(52) ``make global_route THREADS=12`` in the same clone at the commit,
the global-route stage alone; equal to run 64's figures.
(53) ``make global_route THREADS=8`` in a fresh clone of the commit, the
RTL with the freeze inside the merge buffers. The first global route
stopped with 382 tracks of overflow; the timing is that of the same
stage run again on the same placement with the overflow allowed, after
its first global route, and that run was stopped. Recorded in
r66_channel_keepout.rst.
(54) ``make global_route THREADS=8`` in a fresh clone of the commit
(the channel mouths kept free), decap at 25f5e94. The first global route
stopped with 28 tracks of overflow; timing as in (53).
(55) Run 67 with the Metal3 adjustment at 0 instead of 0.05 (not
committed), ``THREADS=6``, from global placement on; stopped at its
first global route. Placement came out otherwise.
(56) ``make global_route THREADS=8`` in a fresh clone of 6b4156b (the
channel middles kept free as well), decap at the commit. Timing is the
stage's setup repair, from its log; stopped after it.
(57) ``make global_route THREADS=7`` in a fresh clone of the commit (the
blockages for global placement only), from global placement on.
Timing is the stage's setup repair, from its log. Its hold repair was
stopped unfinished after 85 minutes. Until 19:55 two runs left over
from runs 66 and 69 shared the machine with it.
(58) ``make global_route THREADS=6`` in a fresh clone of the commit (the
RTL of 45f0b59, the 40 um gap), beside run 72; stopped after its first
global route, whose figures these are. Recorded in r71_column_gap.rst.
(59) ``make global_route THREADS=6`` in a fresh clone of c75a7e0 with
the 120 um gap of b3e34f5, then ``make route THREADS=14`` at the commit.
Timing is the global-route stage's final report; the routed database
was not timed. DRC is the router's count. Recorded in
r71_column_gap.rst.
(60) Run 72 again from an empty build on a replaced machine, ``make
global_route THREADS=6``; every figure of the stage equal to run 72's.
Its route was stopped for run 74. Recorded in r73_mouth_keepout.rst.
(61) No mouth keep-out (f28f905): ``make global_route THREADS=6`` from
an empty build, ``make route THREADS=14``, ``make views THREADS=14``
(the ECO route of 3ee8c4b, the closing ECO of 0cf681f), then ``make
signoff THREADS=14`` at the commit. Timing and DRC are sign-off's; DRC
failed TV1.a and TV1.b. Recorded in r73_mouth_keepout.rst.
(62) Run 74's last-stage database through the closing ECO of 819a269
and the final stage of 9ba9aec, then ``make signoff THREADS=15`` at the
commit; SIGNOFF FAIL on slack alone. Its own checks did not run.
Recorded in r73_mouth_keepout.rst.
(63) Run 74's last-stage database through the closing ECO of 6ec2e9b
(with the settle session), then ``make signoff THREADS=15`` at the
commit. Recorded in r73_mouth_keepout.rst.
(64) SRAM antenna diodes (de79a6c, f34d664), built from an empty build
folder: ``make repair THREADS=6``, ``make global_route THREADS=6``,
``make route THREADS=14`` and ``make gds views THREADS=14``, whose
last-stage sessions after the first and closing ECO ran at
``POST_THREADS=14`` with the top-up of cb99857. The closing ECO's settle
session stopped with a segmentation fault, at 14 threads and again at
7; timing is that session's
estimate at the end of its repair. Recorded in r77_sram_diodes.rst.
(65) Run 77's last-stage database through the closing ECO of 4dce50b
(SRAM-input and weak-driver buffers; the settle session renews only
nets without guides), ``POST_THREADS=7``, then ``make gds views
THREADS=14`` and ``make signoff THREADS=11 ANTENNA_THREADS=4`` at the
commit, its views not committed: SIGNOFF FAIL on slack, electrical
(seven SRAM pins over their slew limit) and rebuilt. Timing and DRC are
sign-off's; area is sign-off's cell_area_um2. Recorded in r78_closing_eco_sram_inputs.rst.
(66) As run 78, with each ECO buffer legalized as it is put in; the
settle session was stopped in its detailed route. Timing is that
session's estimate at the end of its repair. Recorded in
r78_closing_eco_sram_inputs.rst.
(67) As run 79, with spare SRAM diodes taken out and SRAM inputs near
their slew limit buffered (792de06); fix_func at ``POST_THREADS=7``,
fix_shift and fix_settle at 14; then ``make gds views THREADS=14``, the
views committed, and ``make signoff THREADS=11 ANTENNA_THREADS=4`` at
the commit: SIGNOFF FAIL on slack and on two open nets (routing,
parasitics, LVS). Timing and DRC are sign-off's; area as in (65).
Recorded in r78_closing_eco_sram_inputs.rst.
