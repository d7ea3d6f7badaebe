Run records
===========

Every run of the flow or of sign-off that decided something has a row here and
a short record beside it. Timing is at the SS corner (0.63 V, 100 C) with 5%
OCV and 28 ps of setup uncertainty. Before the clock tree, clocks are ideal and
parasitics are the placer's estimates, so placement figures are estimates of
what routing will give. The fakeram7_64x256 view is typical only, so every
figure that times an SRAM path rests on it.

=====  ============  =========  =================  ========  ===========  ========  ==========  ========  ===========  ===============================
run    level         commit     stage reached      WNS (ps)  TNS (ps)     hold      overflow    DRC       area (µm²)   record
=====  ============  =========  =================  ========  ===========  ========  ==========  ========  ===========  ===============================
P1     menard_codec  (tree)     placement          -41.8     -108.1       not run   not routed  not run   11,136       `p1_codec_place.rst`
P2     menard_codec  f8f3850    placement          -8.0      -11.2        not run   not routed  not run   -            `p2_codec_place.rst`
M1     menard_codec  f8f3850    mutants, baseline  -         -            -         -           -         -            `m1_mutant_baseline.rst`
T1     menard_top    f3b00cc    placement          -3,299    -5,251,000   not run   not routed  not run   2,679        `t1_top_place.rst`
P3     menard_codec  f3b00cc    placement          -14.7     -31.5        not run   not routed  not run   11,130       `p3_codec_place.rst`
T2     menard_top    246a544    placement          -1,442    -4,917,167   not run   not routed  not run   2,737        `t2_top_controls.rst`
T3     menard_top    b7f055a    placement          -714.8    -1,193,138   not run   not routed  not run   2,771        `t2_top_controls.rst`
T4     menard_top    (tree)     placement          -279.5    -789,670     not run   not routed  not run   -            `t4_top_copies.rst`
T5     menard_top    4914873    placement          -259.2    -89,575      not run   not routed  not run   2,825        `t4_top_copies.rst`
C1     menard_codec  b7f055a    CI, global place   -         -            -         -           -         -            `c1_ci_rehearsal.rst`
P4     menard_codec  70551ac    placement          -4.0      -49.6        not run   not routed  not run   11,007       `p4_codec_place.rst`
K1     menard_codec  f3b00cc    clock tree         -19.7     -190.5       +8.5      -           not run   11,353       `k1_codec_cts.rst`
K1     menard_codec  f3b00cc    global route       -73.9     -            -1.9      0           not run   -            `k1_codec_cts.rst`
M2     menard_codec  ae04c58    mutants, coverage  -         -            -         -           -         -            `m2_mutants_coverage.rst`
M2     menard_top    (tree)     mutants, coverage  -         -            -         -           -         -            `m2_mutants_coverage.rst`
R1     menard_codec  (tree)     detailed route     -73       -            -8.2      0           73,673    -            `r1_codec_route.rst`
P5     menard_codec  a1194db    placement          -5.9      -12.6        not run   not routed  not run   11,055       `r1_codec_route.rst`
P5a    menard_codec  (tree)     placement          -118.6    -47,316.6    not run   not routed  not run   -            `r1_codec_route.rst`
K3     menard_codec  a1194db    clock tree         -18.5     -149.0       +8.9      -           not run   11,427       `r1_codec_route.rst`
R2     menard_codec  a1194db    global route       -         -            -         not solved  not run   -            `r1_codec_route.rst`
T6     menard_top    8de5f83    placement          -428.3    -9,764.9     not run   not routed  not run   -            `t6_top_place.rst`
T7     menard_top    77655d1    placement          -151.3    -1,026.7     not run   not routed  not run   -            `t6_top_place.rst`
P6     menard_codec  160e8b6    placement          -21.3     -875.0       not run   not routed  not run   11,094       `p6_codec_padding.rst`
K4     menard_codec  160e8b6    clock tree         -20.7     -373.0       +9.2      -           not run   11,450       `p6_codec_padding.rst`
T8     menard_top    7fab8d6    placement          -31.4     -226.5       not run   not routed  not run   3,143        `t6_top_place.rst`
R3     menard_codec  7fab8d6    detailed route     -84.9     -            +2.9      0           2,543     -            `r3_codec_route.rst`
T9     menard_top    6827c54    clock tree         -215.7    -115,462     -303.9    -           not run   -            `t9_top_cts.rst`
T10    menard_top    76fd89d    clock tree         -97.4     -11,286      -198.2    -           not run   -            `t10_top_clock.rst`
P7     menard_codec  a3eb7e7    placement          -3.4      -22.4        not run   not routed  not run   11,092       `r3_codec_route.rst`
K5     menard_codec  a3eb7e7    clock tree         -33.3     -273.4       +9.0      -           not run   -            `r3_codec_route.rst`
R4     menard_codec  a3eb7e7    detailed route     -51.9     -            -5.2      0           43,123      -            `r3_codec_route.rst`
M3     menard_codec  8e68705    mutants, coverage  -         -            -         -           -         -            `m3_partition_bench.rst`
M4     menard_top    (tree)     mutants, coverage  -         -            -         -           -         -            `m4_top_mutants.rst`
F1     menard_top    03ce9f9    flat, placement    -31.4     -5,031.1     +1.0      not routed  not run   -            `f1_flat_timing.rst`
S1     menard_top    7836b2c    power cycle        -         -            -         -           -         -            `s1_power_cycle.rst`
P8     menard_codec  8362f30    placement          -522.4    -13,140.9    not run   not routed  not run   11,638       `p8_codec_place.rst`
P9     menard_codec  b54a06e    placement          -35.4     -1,406.5     not run   not routed  not run   11,191       `p8_codec_place.rst`
K6     menard_codec  b54a06e    clock tree         -2.0      -3.5         +9.0      -           not run   -            `r5_codec_route.rst`
R5     menard_codec  21cc510    detailed route     -117.5    -24,356.1    -0.2      0           1         11,587       `r5_codec_route.rst`
E1     menard_codec  5b0f7c8    final, ECO         -105.7    -11,611.4    +2.6      0           0         -            `r5_codec_route.rst`
V1     menard_codec  13e78e9    sign-off, whole    -105.7    -11,610      +2.6      0           pass      11,656       `v1_codec_signoff.rst`
O1     both          e9a8677    own check tests    -         -            -         -           -         -            `o1_own_checks.rst`
A1     both          30407dd    scan timing, STA   -         -            -         -           -         -            `a1_scan_func.rst`
T11    menard_top    (tree)     placement          -54.1     -1,000.0     not run   not routed  not run   3,140        `t11_top_clock.rst`
T11    menard_top    (tree)     clock tree         -175.9    -30,018.0    -49.9     -           not run   -            `t11_top_clock.rst`
U1     menard_top    (tree)     global route       -679.8    -            -287.7    0           -         -            `u1_top_route.rst`
T12    menard_top    374e2bb    clock tree         -193.5    -1,606.2     +7.0      -           not run   -            `t11_top_clock.rst`
U2     menard_top    5935fbf    detailed route     -159.9    -15,972.5    -136.4    0           2         3,623        `u1_top_route.rst`
E2     menard_top    5935fbf    final, ECO         -203.7    -4,887.9     +3.2      0           0         -            `u1_top_route.rst`
O2     both          5935fbf    own checks, final  -         -            -         -           -         -            `o2_own_checks_final.rst`
V2     menard_top    5935fbf    sign-off, stopped  -         -            -         -           not run   -            `v2_top_signoff.rst`
C2     menard_codec  ed1ae7a    closure study      -         -            -         0           not run   -            `c1_codec_closure_study.rst`
C3     menard_codec  aa08006    global route       -71.6     -7,075.4     -6.6      0           not run   -            `c1_codec_closure_study.rst`
X1     menard_top    ed56d7b    rtl check cause    -         -            -         -           -         -            `x1_top_rtl_check.rst`
P10    menard_top    399b9cc    placement          -116.0    -238.4       not run   not routed  not run   -            `p10_top_rerun.rst`
P11    menard_top    (tree)     placement          -159.0    -1,507.0     not run   not routed  not run   -            `p10_top_rerun.rst`
P12    menard_top    7bd782b    placement          +0.6      0.0          not run   not routed  not run   3,151        `p10_top_rerun.rst`
T13    menard_top    7bd782b    clock tree         -27.8     -268.5       +4.9      -           not run   -            `p10_top_rerun.rst`
U3     menard_top    7bd782b    detailed route     -265.6    -68,804.1    -149.8    0           1         3,674        `p10_top_rerun.rst`
E3     menard_top    7bd782b    final, ECO         -301.6    -36,846.0    -33.0     0           0         -            `p10_top_rerun.rst`
V3     menard_top    ed56d7b    sign-off, whole    -300.8    -            -33.0     0           136,607   4,321        `v3_top_signoff.rst`
E4     menard_top    ed56d7b    final, supplies    -         -            -         -           -         -            `v3_top_signoff.rst`
V4     menard_top    5641a87    sign-off, partial  -         -            -         -           -         -            `v3_top_signoff.rst`
F2     both          ed56d7b    flat, sign-off     -300.8    -171,466.4   -47.2     -           -         -            `v3_top_signoff.rst`
O3     both          ed56d7b    own checks, final  -         -            -         -           -         -            `v3_top_signoff.rst`
P13    menard_top    2d636dd    placement          -0.5      -1.7         not run   not routed  not run   3,150        `t16_top_south_tap.rst`
T16a   menard_top    (tree)     clock tree         -41.1     -1,981.8     -40.7     -           not run   -            `t16_top_south_tap.rst`
T16a   menard_top    (tree)     global route       -163.0    -31,124.6    -36.0     0           not run   -            `t16_top_south_tap.rst`
T16b   menard_top    f39204d    clock tree         -40.2     -1,967.6     +7.8      -           not run   -            `t16_top_south_tap.rst`
T16b   menard_top    f39204d    global route       -378.0    -21,040.8    -12.7     0           not run   -            `t16_top_south_tap.rst`
T16c   menard_top    (tree)     global route       -376.8    -17,748.1    -102.9    0           not run   -            `t16_top_south_tap.rst`
P14    menard_codec  1772a49    placement          -90.5     -31,082.8    not run   not routed  not run   11,930       `r7_codec_rebuild.rst`
K7     menard_codec  1772a49    clock tree         -78.0     -5,051.3     +8.1      -           not run   -            `r7_codec_rebuild.rst`
R6     menard_codec  1772a49    detailed, stopped  -95.7     -            -13.5     0           13,830    -            `r7_codec_rebuild.rst`
P15    menard_codec  816eaa8    placement          -83.1     -14,008.2    not run   not routed  not run   11,919       `r7_codec_rebuild.rst`
K8     menard_codec  816eaa8    clock tree         -68.0     -6,456.6     +8.8      -           not run   -            `r7_codec_rebuild.rst`
R7     menard_codec  816eaa8    detailed route     -72.5     -9,455.0     -18.1     0           27        12,344       `r7_codec_rebuild.rst`
E5     menard_codec  816eaa8    final, ECO         -74.8     -5,359.1     +7.2      0           29        -            `r7_codec_rebuild.rst`
V5     menard_codec  816eaa8    sign-off, whole    -74.8     -5,359       +5.2      0           pass      12,385       `v5_codec_signoff.rst`
T17    menard_top    0632425    placement          -0.5      -0.5         not run   not routed  not run   -            `t16_top_south_tap.rst`
T17    menard_top    0632425    clock tree         -40.7     -907.2       +8.1      -           not run   -            `t16_top_south_tap.rst`
T17    menard_top    0632425    global route       -359.7    -16,092.0    -1.2      0           not run   -            `t16_top_south_tap.rst`
P16    menard_top    f92e2b3    placement          -0.4      -0.4         not run   not routed  not run   3,140        `u4_top_full_pass.rst`
T18    menard_top    f92e2b3    clock tree         -51.0     -1,618.5     +7.6      -           not run   -            `u4_top_full_pass.rst`
U4     menard_top    029e585    detailed route     -51.5     -2,628.7     -47.9     0           0         3,507        `u4_top_full_pass.rst`
V6     menard_codec  029e585    sign-off, whole    -74.8     -5,359       +5.2      0           pass      12,385       `v5_codec_signoff.rst`
E6     menard_top    26c74f1    final, ECO         -295.3    -36,308.5    -19.1     0           1         -            `u4_top_full_pass.rst`
P17    menard_codec  bb9e64e    placement          -2.6      -7.1         not run   not routed  not run   11,788       `x2_engine_retime.rst`
K9     menard_codec  bb9e64e    clock tree         +20.3     0.0          +5.4      -           not run   12,149       `x2_engine_retime.rst`
R8     menard_codec  bb9e64e    global route       +0.4      0.0          +3.9      0           not run   -            `x2_engine_retime.rst`
X2     menard_codec  4270fb5    engine proof       -         -            -         -           -         -            `x2_engine_retime.rst`
M5     menard_codec  4270fb5    mutants, coverage  -         -            -         -           -         -            `m5_engine_survivors.rst`
V7     menard_top    26c74f1    sign-off, partial  -         -            -         -           not run   -            `u4_top_full_pass.rst`
I1     menard_top    727cacd    floorplan, IR      -         -            -         -           -         -            `i1_top_grid.rst`
T18a   menard_top    be5906c    clock tree         +2.1      0.0          -38.3     -           not run   -            `t18_top_lead.rst`
T18a   menard_top    be5906c    global route       -34.2     -            -6.4      0           not run   -            `t18_top_lead.rst`
T18b   menard_top    e4fe659    clock tree         -18.4     -461.9       -52.5     -           not run   -            `t18_top_lead.rst`
M6     menard_top    7175a64    mutants            -         -            -         -           -         -            `m6_top_survivors.rst`
P18    menard_codec  6964d9b    placement          -2.6      -7.1         not run   not routed  not run   11,788       `r9_codec_route.rst`
K10    menard_codec  6964d9b    clock tree         +22.2     0.0          +5.6      -           not run   -            `r9_codec_route.rst`
R9     menard_codec  6964d9b    detailed route     -24.2     -557.4       -2.9      0           32        -            `r9_codec_route.rst`
E7     menard_codec  bcd6b11    final, ECO         -3.8      -7.6         +8.9      0           1,187     -            `r9_codec_route.rst`
E7b    menard_codec  cf09330    final, ECO         -3.8      -7.6         +8.9      0           1,179     -            `r9_codec_route.rst`
E8     menard_codec  (tree)     final, ECO route   -         -            -         0           stopped   -            `r9_codec_route.rst`
E9     menard_codec  b40ef38    final, full route  -36.5     -130.8       +2.7      0           3         -            `r9_codec_route.rst`
V8     menard_codec  b40ef38    sign-off           -36.3     -128.1       +3.0      -           3         12,199       `v8_codec_signoff.rst`
T19    menard_top    ffc36e0    clock tree         -15.0     -319.5       +7.5      -           not run   -            `t19_top_e9_views.rst`
T19    menard_top    ffc36e0    global route       -30.8     -            +8.6      0           not run   -            `t19_top_e9_views.rst`
D1     menard_codec  (tree)     GDS probe          -         -            -         -           -         -            `d1_m4_width_probe.rst`
P19    menard_codec  ffc36e0    placement          -1.2      -4.0         not run   not routed  not run   -            `r10_codec_nordff.rst`
K11    menard_codec  ffc36e0    clock tree         +19.7     0            +5.9      -           not run   -            `r10_codec_nordff.rst`
R10    menard_codec  ffc36e0    detailed route     -7.7      -44.0        +5.0      0           0         -            `r10_codec_nordff.rst`
E10    menard_codec  ffc36e0    final, full route  -18.3     -399.3       -7.9      0           1         -            `r10_codec_nordff.rst`
E11    menard_codec  a8ec103    final, ECO route   -5.8      -29.3        -0.1      0           0         -            `r10_codec_nordff.rst`
V9     menard_codec  a8ec103    sign-off           -5.8      -29.3        -0.1      -           pass      12,202       `v9_codec_signoff.rst`
X3     menard_codec  (tree)     rtl check          -         -            -         -           -         -            `v9_codec_signoff.rst`
T20    menard_top    9d55a40    placement          -0.5      -0.5         not run   not routed  not run   -            `t20_top_e11_views.rst`
T20    menard_top    9d55a40    clock tree         -15.1     -323.7       +8.0      -           not run   -            `t20_top_e11_views.rst`
T20    menard_top    9d55a40    global route       -42.4     -1,302.4     +6.4      0           not run   -            `t20_top_e11_views.rst`
U5     menard_top    9d55a40    detailed route     -28.9     -590.8       -16.1     0           4         4,100        `t20_top_e11_views.rst`
E12    menard_top    de56a43    final, ECO route   +3.0      0            +5.9      0           1         -            `t20_top_e11_views.rst`
P20    menard_codec  9d55a40    placement          -2.1      -8.2         not run   not routed  not run   11,873       `r11_codec_one_register.rst`
K12    menard_codec  1682a02    clock tree         +17.5     0            +9.0      -           not run   12,235       `r11_codec_one_register.rst`
R11    menard_codec  1682a02    detailed route     -10.7     -65.8        +5.6      0           4         -            `r11_codec_one_register.rst`
E13    menard_codec  de56a43    final, ECO route   +1.4      0            +5.6      0           2         -            `r11_codec_one_register.rst`
V10    menard_codec  de56a43    sign-off           +1.4      0            +5.6      -           2         12,291       `r11_codec_one_register.rst`
I2     menard_codec  (tree)     IR trials          -         -            -         -           -         -            `i2_codec_band_drop.rst`
M7     menard_top    f6356b8    mutants, coverage  -         -            -         -           -         -            `m7_top_function.rst`
M8     both          d5d8e68    mutants, coverage  -         -            -         -           -         -            `m8_ring_drain_tests.rst`
T21    menard_top    de56a43    clock tree         -17.2     -413.6       +8.4      -           not run   -            `t20_top_e11_views.rst`
U6     menard_top    de56a43    detailed route     +20.4     0            -16.2     0           10        -            `t20_top_e11_views.rst`
P21    menard_codec  f6356b8    placement          -9.0      -36.4        not run   not routed  not run   11,863       `r12_codec_wide_straps.rst`
K13    menard_codec  f6356b8    clock tree         +17.7     0            +8.9      -           not run   -            `r12_codec_wide_straps.rst`
R12    menard_codec  f6356b8    detailed route     -33.2     -430.6       +3.8      0           46        -            `r12_codec_wide_straps.rst`
E15    menard_codec  c15b341    final, ECO route   -78.6     -262.1       +3.8      0           3         -            `r12_codec_wide_straps.rst`
V11    menard_codec  21b18bb    sign-off           -78.1     -260.2       +3.8      -           3         12,309       `r12_codec_wide_straps.rst`
T22    menard_top    bff8518    placement          -0.5      -0.5         not run   not routed  not run   -            `t22_top_e15_views.rst`
T22    menard_top    bff8518    clock tree         -14.5     -295.9       +7.5      -           not run   -            `t22_top_e15_views.rst`
U7     menard_top    bff8518    detailed route     -23.5     -656.4       -16.2     0           6         -            `t22_top_e15_views.rst`
E16    menard_top    bff8518    final, ECO route   +7.0      0            +6.4      0           3         -            `t22_top_e15_views.rst`
P22    menard_codec  d5d8e68    placement          -13.5     -20.2        not run   not routed  not run   11,775       `r13_codec_ring_rtl.rst`
K14    menard_codec  d5d8e68    clock tree         +20.4     0            +9.3      -           not run   12,141       `r13_codec_ring_rtl.rst`
R13    menard_codec  d5d8e68    detailed route     -38.3     -1,816.4     +1.5      0           26        12,237       `r13_codec_ring_rtl.rst`
E17a   menard_codec  d5d8e68    final, ECO route   -386.7    -31,725.0    +1.4      0           0         -            `r13_codec_ring_rtl.rst`
E17    menard_codec  b470ad9    final, second ECO  -90.6     -2,515.2     +1.5      0           0         -            `r13_codec_ring_rtl.rst`
V13    menard_codec  b470ad9    sign-off           -90.6     -2,515.2     met       -           pass      12,246       `r13_codec_ring_rtl.rst`
T23    menard_top    208a6ba    placement          -9.2      -14.6        not run   not routed  not run   3,146        `t23_top_e17_views.rst`
T23    menard_top    208a6ba    clock tree         -63.4     -1,278.0     -48.2     -           not run   -            `t23_top_e17_views.rst`
U8     menard_top    208a6ba    global route       -         -            -         1           not run   -            `t23_top_e17_views.rst`
T24    menard_top    (tree)     clock tree         -63.4     -1,278.3     -2.4      -           not run   -            `t25_top_routability.rst`
T24    menard_top    (tree)     global route       -         -            -         2           not run   -            `t25_top_routability.rst`
T25    menard_top    2df0f2c    placement          -35.3     -718.8       not run   not routed  not run   3,146        `t25_top_routability.rst`
T25    menard_top    2df0f2c    clock tree         -33.4     -1,149.1     +2.9      -           not run   -            `t25_top_routability.rst`
U9     menard_top    2df0f2c    detailed route     -2.9      -6.4         -18.2     0           0         4,265        `t25_top_routability.rst`
E18a   menard_top    2df0f2c    final, ECO route   -18.8     -364.5       -23.2     0           0         -            `t25_top_routability.rst`
E18    menard_top    7f94b1e    final, second ECO  -18.7     -352.7       -11.3     0           0         -            `t25_top_routability.rst`
V14    menard_top    7f94b1e    sign-off, partial  -18.1     -            -11.4     -           not read  -            `t25_top_routability.rst`
V15    menard_top    af8c77a    sign-off, drc      -         -            -         -           -         -            `e19_top_eco.rst`
E19a   menard_top    (tree)     final, third ECO   -28.8     -3,836.0     -1.7      0           0         -            `e19_top_eco.rst`
E19    menard_top    0c18595    final, fourth ECO  -0.2      -0.2         -6.4      0           0         -            `e19_top_eco.rst`
V16    menard_top    0c18595    sign-off, partial  -0.3      -0.3         -7.0      -           not read  -            `e19_top_eco.rst`
P23    menard_codec  c759af0    placement          -1.7      -2.8         not run   not routed  not run   11,799       `p23_codec_larger_core.rst`
K15    menard_codec  c759af0    clock tree         +21.5     0            +8.9      -           not run   12,243       `p23_codec_larger_core.rst`
R14    menard_codec  c759af0    detailed route     -37.7     -257.6       +4.3      0           28        12,212       `p23_codec_larger_core.rst`
E20    menard_codec  c759af0    final, ECO route   +7.6      0            +4.5      0           0         -            `p23_codec_larger_core.rst`
T26    menard_top    c759af0    placement          -26.4     -59.5        not run   not routed  not run   3,185        `p23_codec_larger_core.rst`
V17    menard_codec  c759af0    sign-off           +7.6      0            +4.5      -           pass      12,213       `p23_codec_larger_core.rst`
V18    menard_codec  c759af0    sign-off, PASS     +7.6      0            +4.5      -           pass      12,213       `p23_codec_larger_core.rst`
T27    menard_top    687cec5    placement          -26.4     -59.5        not run   not routed  not run   3,183        `p23_codec_larger_core.rst`
T27    menard_top    687cec5    clock tree         +0.4      0            -1.9      -           not run   -            `p23_codec_larger_core.rst`
U10    menard_top    687cec5    global route       -         -            -         2,890       not run   -            `p23_codec_larger_core.rst`
T28    menard_top    (tree)     placement          -134.2    -26,314.2    not run   not routed  not run   3,178        `p23_codec_larger_core.rst`
T28    menard_top    (tree)     clock tree         -144.0    -13,325.3    +4.2      -           not run   -            `p23_codec_larger_core.rst`
U11    menard_top    (tree)     global route       -         -            -         3,443       not run   -            `p23_codec_larger_core.rst`
T29    menard_top    (tree)     placement          -36.5     -695.7       not run   not routed  not run   3,204        `p23_codec_larger_core.rst`
T29    menard_top    (tree)     clock tree         -75.3     -3,396.8     +3.0      -           not run   -            `p23_codec_larger_core.rst`
U12    menard_top    (tree)     global route       -         -            -         41          not run   -            `p23_codec_larger_core.rst`
T30    menard_top    (tree)     placement          -35.9     -726.1       not run   not routed  not run   3,196        `p23_codec_larger_core.rst`
T30    menard_top    (tree)     clock tree         -66.7     -3,039.7     -38.0     -           not run   -            `p23_codec_larger_core.rst`
U13    menard_top    (tree)     global route       -         -            -         2           not run   -            `p23_codec_larger_core.rst`
U14    menard_top    0672fb3    global route       -68.4     -            +10.0     0           not run   -            `u14_top_e20_route.rst`
U14    menard_top    0672fb3    detailed route     -65.1     -2,706.0     -23.9     0           5         4,474        `u14_top_e20_route.rst`
E21a   menard_top    0672fb3    final, first pass  -59.2     -2,090.1     +4.5      0           4         -            `u14_top_e20_route.rst`
E21    menard_top    0a8caf0    final, ECO route   +9.3      0            +4.5      0           1         -            `u14_top_e20_route.rst`
V19    menard_top    f3348af    sign-off, stopped  -         -            -         -           not run   -            `u14_top_e20_route.rst`
V19b   menard_top    07247fc    sign-off, partial  +61.4     0            +4.5      -           not run   -            `u14_top_e20_route.rst`
P24    menard_codec  86194ea    placement          -1.7      -2.8         not run   not routed  not run   11,799       `r15_codec_rebuild.rst`
K16    menard_codec  86194ea    clock tree         +21.5     0            +8.9      -           not run   -            `r15_codec_rebuild.rst`
R15    menard_codec  86194ea    detailed route     -26.3     -96.1        -1.2      0           46        -            `r15_codec_rebuild.rst`
E22a   menard_codec  86194ea    final, first pass  -46.8     -358.2       +1.4      0           0         -            `r15_codec_rebuild.rst`
E22    menard_codec  86194ea    final, ECO route   +11.9     0            +1.5      0           0         -            `r15_codec_rebuild.rst`
V20    menard_codec  dafd90b    sign-off, PASS     +11.9     0            +1.5      -           pass      12,200       `r15_codec_rebuild.rst`
T31    menard_top    86194ea    placement          -35.9     -726.1       not run   not routed  not run   -            `u15_top_e22_route.rst`
T31    menard_top    86194ea    clock tree         -66.7     -            -38.0     -           not run   -            `u15_top_e22_route.rst`
U15    menard_top    86194ea    detailed route     -37.7     -1,268.5     -11.9     0           4         -            `u15_top_e22_route.rst`
P25    menard_codec  07472be    placement          -1.7      -2.8         not run   not routed  not run   -            `r16_rebuild_early_views.rst`
K17    menard_codec  07472be    clock tree         +21.5     0.0          +8.9      -           not run   -            `r16_rebuild_early_views.rst`
R16    menard_codec  07472be    detailed route     -9.2      -14.3        +5.5      0           37        12,195       `r16_rebuild_early_views.rst`
E23a   menard_codec  07472be    final, 1st pass    -23.2     -103.9       +5.6      0           2         -            `r16_rebuild_early_views.rst`
E23    menard_codec  07472be    final              +15.0     0.0          +5.6      0           0         -            `r16_rebuild_early_views.rst`
V21    menard_codec  774b708    sign-off, PASS     +15.0     0            +5.6      -           pass      12,197       `r16_rebuild_early_views.rst`
T32    menard_top    07472be    placement          -35.9     -726.0       not run   not routed  not run   -            `r16_rebuild_early_views.rst`
T32    menard_top    07472be    clock tree         -57.2     -2,516.6     -48.6     -           not run   -            `r16_rebuild_early_views.rst`
U16    menard_top    07472be    detailed route     -18.7     -398.1       -29.2     0           4         4,731        `r16_rebuild_early_views.rst`
=====  ============  =========  =================  ========  ===========  ========  ==========  ========  ===========  ===============================

Area is the standard-cell area without taps; each partition adds 6,224 µm² of
SRAM, and at the top the partitions are macros. The areas of P2 and T4 were not
recorded. "(tree)" marks a run on a
working tree that was never committed as such. F1 times the top flat with its
eight partitions, so its TNS counts each partition's failing paths eight times. S1 is
the four-state power-cycle simulation on T8's and P6's placed netlists.

The bench runs under ``signoff run --only lock,design,bench`` are in the
README's table. ``menard_codec_final.png`` is drawn from E23's database (second pass),
``menard_top_final.png`` from E21's (second pass),
``menard_top_ir_vdd.png`` from V16's VDD solve by ``scripts/ir_map.py``,
``menard_codec_place.png`` from P7's and
``menard_top_place.png`` from T5's by ``flow/common/picture.py``.
