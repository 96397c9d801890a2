run,design,stage,setup_wns_slow_ns,setup_tns_slow_ns,setup_wns_fast_ns,hold_wns_ns,overflow,drc,cell_area_um2,utilization_pct,record
flowdev-1,development top,3_place,-3.867,-1633.9,0.788,-0.507,0,,545059,56,flow_development_top.rst
flowdev-1,development top,4_cts,-0.23,-1.12,,0.05,,,580627,57,flow_development_top.rst
rtl-stock-abc,RTL 17:08 snapshot,3_place,-3.330,-797.5,2.247,-0.356,1129,,,,place_rtl.rst
rtl-noabc,RTL 17:08 snapshot,3_place,-1.192,-197.9,2.238,-0.469,,,,,place_rtl.rst
rtl-soft-channels,RTL 19:10,4_cts,-1.458,-615.0,1.626,-0.449,,,,,place_rtl.rst
rtl-ends-blocked,RTL 20:05,3_place,-4.165,-234.4,2.230,-0.677,2653,,1762212,55,place_rtl.rst
rtl-open-channels,RTL 888b51f,3_place,-0.640,-80.4,2.061,-0.677,202,,1760547,55,place_rtl.rst
rtl-place-repair,RTL 888b51f with flow/detail_place.tcl,3_place repaired,-0.23,-1.31,2.06,-0.68,,,,55,place_repair.rst
rtl-cts-first,RTL 888b51f,4_1_cts failed DPL-0036,-1.17 (flow view),-494.1 (flow view),,,,,,,cts_first.rst
rtl-cts-balanced,RTL 888b51f at d6d7721,4_cts,-0.81 (func),-162.8 (func),,0.03,,,,,cts_balanced.rst
rtl-route-channels-90,RTL 888b51f at 112b58c,5_1_grt stopped (overflow),,,,,3085 tiles,,,,route_channels.rst
rtl-route-channels-150,RTL 888b51f at c8d4f78,5_1_grt GRT-0116,,,,,13 tracks,,,,route_channels.rst
route-first,RTL 888b51f at e07ac0c,6_final (sign-off),-1.838 (func slow),-201.7 (func slow),1.799 (func fast),-0.108 (fast),0,0 (router),1933947,61,route_first.rst
layout-a,RTL 888b51f at f71e4dd,4_cts (flow view),-0.39 (func),,,0.05,,,,,cts_regions.rst
layout-a,RTL 888b51f at f71e4dd,5_1_grt,-0.79 (func),-92.1 (func),,0.04,0,,,,cts_regions.rst
layout-a,RTL 888b51f at f71e4dd,6_final (sign-off timing),-1.505 (func slow),-39.6 (func slow),,-0.114 (slow),0,0 (router),,,cts_regions.rst
layout-a-eco,RTL 888b51f at f71e4dd,ECO view (new wires estimated),+0.053 (func),0.0,,0.050,,,,,cts_regions.rst
final,RTL 888b51f at 8c9d71c,eco 6_final (sign-off),-1.368 (func slow),-145.6 (func slow),2.067 (func fast),0.039 (fast),0,0 (router),1263999,61,closure.rst
final-base,RTL 888b51f at 8c9d71c,base 6_final before the ECO (ECO view of sign-off parasitics),-1.018 (func slow),-59.9 (func slow),,-0.139,0,0 (router),,,closure.rst
r11-run1,RTL d668419 at ed4b92b,3_place,-0.509 before repair; +0.303 after (ideal clocks),,,,,,,"die from the area: 2165.76 x 1553.58 um, past the outline",release11.rst
r11-run1,RTL d668419 at ed4b92b,4_cts,-2.002 before repair; -0.007 after,,,,,,,,release11.rst
r11-run1,RTL d668419 at ed4b92b,5_1_grt,,,,,overflow after 86 iterations (stopped),,,,release11.rst
r11-runA,RTL d668419 at 7028a7c,3_place,-0.051 before repair; +0.303 after (ideal clocks),,,,,,,54.5,release11.rst
r11-runA,RTL d668419 at 7028a7c,4_cts,-1.934 before repair; +0.210 after,,,0.050 (flow),,,,,release11.rst
r11-runA,RTL d668419 at 7028a7c,5_1_grt,,,,,"overflow after 2 rounds; 1,400 tracks at the west end of coef_bank1 (stopped)",,,54.5,release11.rst
r11-runB,RTL d668419 at 7028a7c without SRAM output buffers,5_1_grt,,,,,overflow after 4 rounds at the coefficient pins (stopped),,,54.5,release11.rst
r11-grt-capacity,runB's tree with Metal2 0.5 and Metal3 0.4,5_1_grt,,,,,GRT-0116 after 80 iterations,,,54.5,release11.rst
r11-runD,RTL d668419 at 13dbc5f,3_place,-0.154 before repair; +0.302 after (ideal clocks),,,,,,,54.5,release11.rst
r11-runD,RTL d668419 at 13dbc5f,4_cts,-2.006 before repair; +0.202 after,,,0.050 (flow),,,,,release11.rst
r11-runD,RTL d668419 at 13dbc5f,5_1_grt,+0.013 (flow),,,0.05 (flow),0 after 9 iterations,,,,release11.rst
r11-runD,RTL d668419 at 13dbc5f,6_final before the ECO (sign-off),+0.233 (func slow),0,2.018 (func fast),0.005 (fast),0,0 (router); DRC 0,1325069,62.8,release11.rst
r11-cts-trial,flow of a5283ea with sg13g2_buf_4 trim chains and the clock fanout split at the tree stage,4_cts,+0.202 after repair (flow),,,0.050 (flow),,,,,release11.rst
r11-cts-trial,flow of a5283ea with sg13g2_buf_4 trim chains and the clock fanout split at the tree stage,5_1_grt,-0.159 (flow),-0.28,,0.04 (flow),0,,,,release11.rst
r11-runF,clean clone of a5283ea,5_1_grt,+0.013 (flow),0,,0.05 (flow),0 after 9 iterations,,,,release11.rst
r11-runF,clean clone of a5283ea,6_final before the ECO (sign-off),+0.233 (func slow),0,2.018 (func fast),0.005 (fast),0,0 (router),,,release11.rst
r11-runF,clean clone of a5283ea,ECO (sign-off),+0.233 (func slow),0,2.019 (func fast),0.042 (fast),0,4 slew pins over by up to 3 ps,1325800,,release11.rst
r11-runF2,run F's base with the ECO of 33028c1,ECO (sign-off),+0.233 (func slow),0,2.019 (func fast),0.043 (fast),0,0 (router); DRC 0; no electrical pin over,1325855,62.8,release11.rst
r11-runG,clean clone of 18a4dbd (release 1.1),6_final after the ECO (sign-off; --release too),+0.233 (func slow),0,2.019 (func fast),0.043 (fast),0,0 (router); DRC 0; SIGNOFF PASS,1325855,62.8,release11.rst
r12-runH,clean clone of d80283b (two receive entries),4_cts (flow; stopped),+0.028 (flow),,,,,,,,release12.rst
r12-runH4,clean clone of c2666e8 (release 1.2 RTL),base 6_final (sign-off),+0.132 (func slow),0,,0.010 (fast),0,5 slew pins over before the ECO,,,release12.rst
r12-runH4,clean clone of c2666e8 (release 1.2 RTL),ECO (sign-off; views of f6c0cc4 in signoff --record),+0.158 (func slow),0,2.023 (func fast),0.017 (fast),0,0 (router); DRC 0; SIGNOFF PASS with the committed views,1387963,64.7,release12.rst
r12-runI,clean clone of 48fa2ea (release 1.2),6_final after the ECO (sign-off; --release log lost),+0.158 (func slow),0,2.023 (func fast),0.017 (fast),0,0 (router); DRC 0; SIGNOFF PASS,1387963,64.7,release12.rst
r12-runJ,clean clone of c985f09 (release 1.2),6_final after the ECO (sign-off; --release too),+0.158 (func slow),0,2.023 (func fast),0.017 (fast),0,0 (router); DRC 0; SIGNOFF PASS,1387963,64.7,release12.rst
r12-ctsE2,run J's 3_place with macro clusters of 8 and 200 um (4 threads),5_1_grt (trial; failed),,,,,27 (GRT-0116; 21 on Metal5 at the coefficient channel's mouth),,,,release12.rst
r12-ctsE4,run J's 3_place with macro clusters of 8 and 300 um (4 threads),5_1_grt (trial),-0.05 (flow estimate),-0.05,,0.04 (flow),0,,,,release12.rst
r13-runR1-994d5a5,clean clone of 994d5a5 (queue of 64),4_cts (stopped),-0.551 (func slow; placement estimate at the tree),,,,,,,,release13.rst
r13-runR1-7f98bb5,clean clone of 7f98bb5 (registered head),5_1_grt (failed),-0.11 (func slow; estimate at the tree),,,,69 (GRT-0116; 62 on Metal5 at the coefficient channel's mouth),,,57.2 (floorplan),release13.rst
r13-runR1-37751cf,run R1 from global route (Metal3 0.45; Metal4-5 0),5_1_grt (failed),-0.131 (flow; after setup repair),,,,0 then GRT-0232 in the incremental route,,,,release13.rst
r13-runR1-1afdfec,run R1 from global route (Metal3 0.2),6_final after the ECO (set aside; sign-off),+0.049 (func slow),0,,0.042,0,0 (router); DRC 0; SIGNOFF FAIL on clocks (2 clock pins 267 ps at typ),1428200,57.2 (floorplan),release13.rst
r13-runR1-68d9d3f,run R1's base layout with the clock reach step,6_final after the ECO (set aside; sign-off),+0.037 (func slow),0,,0.037,0,0 (router); electrical: hist_bank1 A_DOUT[3] 66.07 fF; clock skew class worse,,57.2 (floorplan),release13.rst
r13-runR1-deb20af,run R1's base layout with the leaf-split ECO,6_final after the ECO (sign-off --record),+0.054 (func slow),0,2.023 (func fast),0.042 (fast),0,0 (router); DRC 0; SIGNOFF PASS (29 checks),1428283,57.2 (floorplan),release13.rst
r13-runR1-5ebdeab,run R1's base layout with a core_clk port buffer in the ECO,6_final after the ECO (set aside; sign-off),+0.029 (func slow),0,,-0.015 (slow; one SRAM input),0,0 (router); hold worse in the comparison,,57.2 (floorplan),release13.rst
r13-runR3,clean clone of dd95ac6 (release 1.3),6_final after the ECO (sign-off),+0.054 (func slow),0,2.023 (func fast),0.042 (fast),0,0 (router); DRC 0; SIGNOFF PASS (30 checks),1428283,57.2 (floorplan),release13.rst
r13-runR4-60eb8cf,flight list of 16 (60eb8cf),5_1_grt,,,,,5 (Metal5; GRT-0116),,1188225 (floorplan),58.5 (floorplan),release13.rst
r13-runR4-bdc8718,flight list of 16 with Metal3 at 0.15,5_1_grt repair,,,,,0 (first route); GRT-0183 then GRT-0172 in the incremental route,,,58.5 (floorplan),release13.rst
r13-runR4-7c20176,flight list of 16 without the tree's spacing rule,6_final base (sign-off),-0.187 (func slow),-1.8,,0.021,0,0 (router); 17 cap 20 slew 1 fanout pins over,,58.5 (floorplan),release13.rst
r13-runR4-7c20176-eco,flight list of 16 after the ECO,6_final after the ECO (set aside; sign-off),-0.097 (func slow),-0.097,,0.050,0,0 (router); coef_bank1 A_DOUT[10] 126.4 fF; clock skew class worse,,58.5 (floorplan),release13.rst
r13-runR5-06fbee4-grt,flight list of 16 with the 45% mouth limit,5_1_grt,-0.11 (global-route estimate),,,0.05,0,,,58.5 (floorplan),release13.rst
r13-runR5-06fbee4,flight list of 16 with the 45% mouth limit,6_final base (sign-off),-0.120 (func slow),-0.913,,0.019,0,0 (router); 1 cap 3 slew 1 fanout pins over,,58.5 (floorplan),release13.rst
r13-runR5-06fbee4-eco,flight list of 16 after the ECO,6_final after the ECO (sign-off PASS with views and record),+0.011 (func slow),0.0,2.047,0.033,0,0,1496163,58.5 (floorplan),release13.rst
r13-runR6-c440359,flight list of 16 (clean make signoff),6_final after the ECO (SIGNOFF PASS; byte for byte run R5),+0.011 (func slow),0.0,2.047,0.033,0,0,1496163,58.5 (floorplan),release13.rst
r14-runR7-c1f3f2d-grt,flight list of 32 with a binary head (c1f3f2d),5_1_grt,-0.21 (global-route estimate),-0.43,,,0,,,61.0 (floorplan),release14.rst
r14-runR7-c1f3f2d,flight list of 32 with a binary head (c1f3f2d),6_final base (sign-off); stopped in the ECO,-0.422 (func slow),-3.97,2.065,0.006,0,0 (router); 3 slew 1 fanout pins over,,61.0 (floorplan),release14.rst
r14-runR8-a974855-grt,one-hot head (a974855),5_1_grt,0.00 (global-route estimate),0.0,,,0,,,60.7 (floorplan),release14.rst
r14-runR8-a974855,one-hot head (a974855),6_final base (sign-off),-0.082 (func slow),-0.573,,-0.005,0,0 (router); 5 slew 1 fanout pins over; 5 clock pins over 150 ps,,60.7 (floorplan),release14.rst
r14-runR8-a974855-eco,one-hot head; ECO of 06fbee4,6_final after the ECO (set aside: clock skew 0.490 to 0.639 ns),+0.014 (func slow),0.0,,0.015,0,0 (router); 1 fanout pin over,,60.7 (floorplan),release14.rst
r14-runR9-201fd17-eco,one-hot head; leaf copy beside the driver,6_final after the ECO (set aside: clock pin slew 251.9 ps),+0.043 (func slow),0.0,,0.050,0,0 (router),,60.7 (floorplan),release14.rst
r14-runR11-7725305-eco,one-hot head; copy beside the driver and a buffer per far group,6_final after the ECO (set aside: clock skew 0.490 to 0.716 ns),+0.004 (func slow),0.0,,0.023,0,0 (router),,60.7 (floorplan),release14.rst
r14-runR12-214f3bd-grt,one-hot head (a974855); far clock sinks buffered at the tree (214f3bd),5_1_grt,0.00 (global-route estimate),0.0,,0.04,0,,,60.7 (floorplan),release14.rst
r14-runR12-214f3bd,one-hot head; far clock sinks buffered at the tree,6_final base (sign-off),-0.033 (func slow),-0.097,,-0.044,0,0 (router); 4 slew 1 cap pins over,,60.7 (floorplan),release14.rst
r14-runR12-214f3bd-eco,one-hot head; far clock sinks buffered at the tree,6_final after the ECO (SIGNOFF PASS with views and record),+0.039 (func slow),0.0,2.046,0.029,0,0,1564900,60.7 (floorplan),release14.rst
r14-runR13-214f3bd,one-hot head (clean make signoff; checkout moved to acb66d9 for its sign-off step),6_final after the ECO (SIGNOFF PASS; byte for byte run R12),+0.039 (func slow),0.0,2.046,0.029,0,0,1564900,60.7 (floorplan),release14.rst
r14-runR14-acb66d9,one-hot head (clean make signoff of acb66d9),6_final after the ECO (SIGNOFF PASS; byte for byte run R12; exit 0 after 9194 s),+0.039 (func slow),0.0,2.046,0.029,0,0,1564900,60.7 (floorplan),release14.rst
r15-runR15a-4e7b725-grt,receive change alone (4e7b725; probe),5_1_grt,-0.629 (flow estimate),,,,0,,,,release15.rst
r15-runR15-6aa5338,release 1.5 RTL (clean make signoff of 6aa5338),6_final base (sign-off),-0.921 (func slow),-48.41,2.016,0.026,0,0 (router); 4 slew checks over,,62.0 (floorplan),release15.rst
r15-runR15-6aa5338-eco,release 1.5 RTL; ECO round 1,6_final after the ECO (SIGNOFF FAIL on slack; rebuilt and record before the views and record were committed),-0.827 (func slow),-35.98,2.017,0.045,0,0,1658654,62.0 (floorplan),release15.rst
r15-runR15-6aa5338-eco2,release 1.5 RTL; ECO round 2,6_final after the ECO (set aside by the stage),-0.770 (func slow),,,0.046,0,,,62.0 (floorplan),release15.rst
r15-runR16-712d152-cts,two-candidate query; sequencer step for both answers; receive output AND-OR (probe; stopped in global routing),4_cts,-0.845 (flow repair),,,,,,,,release15.rst
r15-runR17-14adf1e-base,R16 with 6aa5338's output select; rebuffer strings removed at global routing; rxc_* clock 0.5 ns late (stopped in ECO),6_final base (sign-off),-0.481 (func slow),,,0.042,0,,,,release15.rst
r15-runR18-ab1b301-base,R17 with the estimate side's two subtractors (NUM_CORES=4),6_final base (sign-off),-0.452 (func slow),-8.06,,-0.016,0,,,,release15.rst
r15-runR18-ab1b301-eco2,R18 after ECO round 2 (kept); clocks fails: rxc_* port skew 0.621 ns,6_final after the ECO (sign-off: 26 passed; clocks rebuilt record failed; slack open),-0.135 (func slow),-1.32,,0.048,0,0,1664700,62.1 (floorplan),release15.rst
r15-runR19-ac2f21d-eco2,R18 with the rxc_* clock 0.3 ns late (NUM_CORES=8; stopped while writing views),6_final after the ECO (ECO stage sign-off; round 2 kept),-0.239 (func slow),-1.77,,0.056,0,,,,release15.rst
r15-runR20-aa49785-base,receive output word from five words (aa49785; ECO with weak-driver buffers of 419ae4d),6_final base (sign-off),-0.594 (func slow),-32.42,,-0.009,0,,,,release15.rst
r15-runR20-aa49785-eco1,R20 after ECO round 1 (second round set aside on TNS),6_final after the ECO (sign-off: 26 passed; electrical rebuilt record failed; slack open),-0.281 (func slow),-8.68,,0.000,0,0,,,release15.rst
r15-runR20-aa49785-eco3,R20 after ECO round 3 (gated clock branches delayed; 09325e4; round 4 set aside),6_final after the ECO (sign-off: 26 passed; electrical rebuilt record failed; slack open),-0.139 (func slow),-0.34,1.921,0.005,0,0,1636382,72.5 (final),release15.rst
r15-runR21-aa49785-eco6,R20 after ECO rounds 5 and 6 (capture delays and launch advances; 638f443),6_final after the ECO (record run: SIGNOFF PASS; 30 passed),0.002 (func slow),0,1.924,0.050,0,0,1637062,72.6 (final),release15.rst
r16-runR22-c9c6441-base,release 1.6 RTL (clean make signoff of c9c6441: pass queue, held partner power, close in flight, final register),6_final base (sign-off),-0.435 (func slow),-15.02,,0.034,0,0,,61.7 (floorplan),release16.rst
r16-runR22-c9c6441-eco6,R22 after ECO rounds 1 and 3 to 6 (round 2 set aside),6_final after the ECO (record run: SIGNOFF PASS; 29 passed),0.051 (func slow),0,2.006,0.051,0,0,1685471,74.1 (final),release16.rst
