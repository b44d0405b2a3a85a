run,commit,date,stage,lanes,cells,area_um2,wns_ps,tns_ps,hold_ps,overflow,drc,note
sizing-lanes1,b6f6318,2026-12-22,synthesis,1,31351,9336.5,0,0,,,,slack by the synthesis estimate (met with 0 ps); placed estimate 36200
sizing-lanes2,b6f6318,2026-12-22,synthesis,2,35803,9990.8,0,0,,,,slack by the synthesis estimate (met with 23 ps); placed estimate 41000; chosen
pnr-1,b6f6318,2026-12-22,detail,2,37578,,0.0,0.0,,,,outline 165.186 x 117.990 um; starting utilization 0.5599
pnr-2,b6f6318,2026-12-22,detail,2,37473,6770.3,0.0,0.0,27.9,0.0999,,worst setup +31.1 ps with ideal clocks; hold not repaired
pnr-3,b6f6318,2026-12-22,cts,2,39663,7073.8,0.0,0.0,7.3,,,SRAM clock gates beside their pins; scan_en setup untimed in the flow; func mode only
pnr-4,b6f6318,2026-12-22,route,2,41823,,0.0,0.0,8.7,0,0,SRAM pins off the M4 tracks mended; sign-off hold in shift -48.3 ps on 40 crossings
pnr-5,b6f6318,2026-12-22,route,2,41810,7211.0,0.0,0.0,9.0,0,0,both modes in hold repair; sign-off slack and electrical pass (setup +32.7 ps; hold +8.6 ps)
pnr-6,fef413c,2026-12-23,leakage,2,41601,7211.7,0.0,0.0,8.2,,,Vt swaps on the routed layout; SLVT 1912 to 424 cells; TT cell leakage 45.6 to 23.8 uW; setup SS +10.0 ps (margin 10); flow figures only
S1,b928cdc,2026-12-23,signoff,2,41611,7212.1,0.0,0.0,7.8,0,0,SIGNOFF PASS after leakage recovery; setup SS +13.8 ps; IR 0.485%; SLVT 1.0% RVT 91.9%
S2,270bde5,2026-12-23,signoff,2,41611,7212.1,0.0,0.0,7.8,0,0,make signoff from a clean clone: SIGNOFF PASS with the same figures as S1 and every own check passing
pnr-7a,942c52e,2026-12-23,leakage,2,,,0.0,0.0,8.7,,,tree with BUFx16f and BUFx24; before leakage recovery setup SS +29.8 ps (+40.4 as S1); not kept
pnr-7b,942c52e,2026-12-23,leakage,2,,,0.0,0.0,8.5,,,BUFx16f and BUFx24 with skew limit 64 ps; setup SS +26.3 ps before leakage recovery; not kept
pnr-7c,942c52e,2026-12-23,leakage,2,41601,7211.7,0.0,0.0,8.0,,,skew limit 64 ps: 446 clock buffers instead of 970; insertion 28 ps lower; setup SS +39.6 ps before leakage recovery; not kept
pnr-7d,425778b,2026-12-23,leakage,2,42283,7236.3,0.0,0.0,11.8,,,skew limit 64 ps with margins 15 and 20 ps; final setup SS +20.0 ps; not kept
pnr-7e,425778b,2026-12-23,leakage,2,,,0.0,0.0,12.9,,,clock gates copied beside their registers (468 copies) with margins 15 and 20 ps; setup SS +34.5 ps before leakage recovery (+37.1 with the S1 tree); not kept
pnr-7,425778b,2026-12-23,leakage,2,43815,7387.5,0.0,0.0,13.0,0,0,S1 tree; hold repair margin 15 ps and leakage margin 20 ps; final setup SS +20.0 ps hold FF +13.0 ps; kept
S3,425778b,2026-12-23,signoff,2,43825,7388.0,0.0,0.0,12.4,0,0,SIGNOFF OPEN (mutants on its tool row: 25 of 30); setup SS +24.4 ps; hold FF +12.4 ps; IR 0.490%; die-area goal met
RB,6217331,2026-12-23,signoff,2,43825,7388.0,0.0,0.0,12.4,0,0,signoff --release on the S3 layout: SIGNOFF FAIL on mutants alone (25 of 30); rebuilt 10 of 10 views equal; record within 2%
R1,1ea3b11,2026-12-23,signoff,2,43825,7388.0,0.0,0.0,12.4,0,0,release run: make signoff from a clean checkout in 2751 s; SIGNOFF OPEN on the mutants tool row alone (25 of 30); rebuilt and record pass; every own check passes
S4,cfa1158,2026-12-23,signoff,2,43825,7388.0,0.0,0.0,12.4,0,0,release 1.0 rebuilt from the frozen files as the ECO's start; netlist sha256 971fb38b as before; SIGNOFF OPEN (mutants on its tool row: 25 of 30); every figure equal to R1
E1,3bf1032,2026-12-23,signoff,2,43961,7405.3,0.0,0.0,12.4,0,0,release 1.1 ECO layout: SIGNOFF FAIL on the record check alone (no eqf-eco row yet); mutants open on its row (25 of 30); frozen equiv rtl and extent goals pass; 162 added 26 removed 8 sized 0 moved 408 nets rerouted
S5,e86b872,2026-12-23,signoff,2,43825,7388.0,0.0,0.0,12.4,0,0,signoff 1.6d on release 1.0 rebuilt by make signoff: SIGNOFF PASS with 30 passed; mutant 30 set aside by rule (26 of 30); every own check passes; figures equal to R1
RB2,e86b872,2026-12-23,signoff,2,43825,7388.0,0.0,0.0,12.4,0,0,signoff 1.6d --release on the S5 layout: SIGNOFF FAIL on mutants alone (25 of 30; mutant 30 survived); 29 passed
E2,e86b872,2026-12-23,signoff,2,43961,7405.3,0.0,0.0,12.4,0,0,signoff 1.6d on the ECO layout: SIGNOFF OPEN (mutants on its row: 25 of 30); record not kept since the patched copy was rewritten during the run
E3,2ba2b5d,2026-12-23,signoff,2,43961,7405.3,0.0,0.0,12.4,0,0,signoff 1.6d --record on the ECO layout: SIGNOFF OPEN (mutants on its row: 25 of 30); 29 passed; frozen equiv rtl and extent goals pass; own ECO checks pass
R2,5c646b9,2026-12-23,signoff,2,43961,7405.3,0.0,0.0,12.4,0,0,release run of 1.1: make signoff from a clean checkout in 3917 s; release 1.0 SIGNOFF PASS (mutant 30 set aside; 26 of 30); release 1.1 SIGNOFF OPEN on its mutants row (25 of 30); rebuilt and record pass; every own check passes; DEFs equal to S5 and E3
PW1,b45dd9a,2026-12-23,signoff-partial,2,,,,,,,,release 1.2 first whole layout (tree slew 100 ps; pins placed anew): --only power and frozen; power 34.23 mW clock 2.45 mW; frozen FAIL (276 pins moved by pin placement on the new netlist); flow settings of the trial in power/flow.tcl before commit 435ca67
PW2,b45dd9a,2026-12-23,signoff-partial,2,,,0.0,,11.1,,,release 1.2 layout with the 1.1 pins copied: power 34.04 mW clock 2.41 mW; frozen electrical slack clocks power pass; clock slew 50.3 ps TT; setup +23.3 ps SS
PW3,435ca67,2026-12-23,signoff-partial,2,,,0.0,,7.2,,,release 1.2 settings of commit 435ca67 (slew 150 ps above the leaves; no dual-clock gates; hold margin 10 ps; power recovery above 20 ps): power 33.72 mW clock 2.14 mW; frozen electrical slack clocks power pass; the layout of P1; setup +26.1 ps SS
PW4,0ed88e3,2026-12-23,signoff-partial,2,,,0.0,,6.2,,,PW3 with the SRAM clock gates left where placement put them (temporary change of flow/cts.tcl; not kept): power 33.73 mW clock 2.14 mW; no gain; setup +24.6 ps SS
P1,0ed88e3,2026-12-23,signoff,2,40973,7098.7,0.0,0.0,7.2,0,0,release 1.2 whole sign-off --record: SIGNOFF OPEN (mutants 25 of 30 and goal power_mw 33.72 against 33.70 on their rows); 28 passed; frozen equiv rtl drc lvs pass; clock_power_mw 2.14 (goal 2.20 met); LEF equal to 1.1's
R3,629f9f0,2026-12-23,signoff,2,40973,7098.7,0.0,0.0,7.2,0,0,release run of 1.2: make signoff from a clean checkout with the lock beside it in 7033 s exit 0; 1.0 OPEN (mutants 25 of 30 on its tool row); 1.1 OPEN (mutants); 1.2 OPEN (mutants and goal power_mw); release checksums OK; 1.2 DEF equal to P1's; every own check passes
FR1,cdb427d,2026-12-24,placement,2,37828,,-82.0,-9859.6,25.6,,,release 1.2 timed at 833 ps with nothing else changed (make timing-reading-placed): 316 failing endpoints in u_corr_array and u_solver; synthesis netlist -26.3 ps with no wires
FR2,cdb427d,2026-12-24,signoff-partial,2,,,,,,,,sign-off --only power of release 1.2's layout under eqf-fast: 35.653 mW at 833 ps (33.724 at 941 ps in P1); its activity serves the 1.3 stage power reports
F1,cdb427d,2026-12-24,route,2,40838,,0.0,0.0,6.8,0,0,release 1.2's 941 ps netlist at 833 ps with 1.2's settings (the copy was re-synthesized with the block's constraints): setup +15.1 ps routed; leakage recovery stopped below its 20 ps margin
F2,cdb427d,2026-12-24,route,2,42206,,0.0,0.0,4.9,0,0,F1 with repair margins 30/30/25 ps: setup +43.6 ps routed; 13.3% SLVT before recovery; leakage recovery stopped (hold below 5 ps)
F3,cdb427d,2026-12-24,leakage,2,43782,,0.0,0.0,11.5,0,0,F2 with hold margin 15 ps: +20.0 ps after recovery; 3.4% SLVT; 37.57 mW in the flow's stage report
F4,fdc454f,2026-12-24,leakage,2,42840,,0.0,0.0,7.7,0,0,833 ps synthesis with 1.2's settings: +30.8 ps routed, +20.0 after recovery; 2.0% SLVT 9.0% LVT; sign-off --only power 36.264 mW
F5,72ab1e0,2026-12-24,leakage,2,44686,,0.0,0.0,10.6,0,0,F4 with hold margin 15 ps: +27.1 ps routed, +20.0 after recovery; 1.8% SLVT; sign-off --only power 36.387 mW
FS1,72ab1e0,2026-12-24,signoff,2,44686,7432.1,0.0,0.0,10.1,0,0,whole sign-off of F5: SIGNOFF FAIL on mutants alone (pending row added during the run); worst signal slew at SS 288.9 ps over the flow's 288 ps; setup +25.5 ps
F6,9c29fe5,2026-12-24,leakage,2,44696,7432.1,0.0,0.0,10.6,0,0,F5 with 12% slew margins in the ECO and leakage recovery: four cells stay SLVT; final layout of release 1.3 (DEF ab476d81...)
FS2,9c29fe5,2026-12-24,signoff,2,44696,7432.1,0.0,0.0,10.1,0,0,release 1.3 whole sign-off --record: SIGNOFF OPEN (mutants 25 of 30 on its row); 29 passed; frozen equiv rtl drc lvs goals pass; power 36.39 mW (goal 37.0); setup +25.5 ps SS; worst signal slew 277.9 ps; LEF equal to 1.2's
C1,4ebf301,2026-12-24,ci,2,,,,,,,,.ci/run on a clean clone with an empty home and the machine otherwise idle: 15 passed 0 failed in 642 s; 1.3 setup at SS after placement +37.5 ps
R4,4ebf301,2026-12-24,signoff,2,44696,7432.1,0.0,0.0,10.1,0,0,release run of 1.3: make signoff from a clean checkout with the lock beside it in 9386 s exit 0; 1.0 1.1 1.2 1.3 SIGNOFF OPEN (mutants 25 of 30 each; 1.2 also goal power_mw); four release checksums OK; pin file check OK; 1.3 record passes against FS2; every own check passes
DC1,2fdaf4d,2026-12-24,placement,2,38326,6966.0,0.0,0.0,29.0,0,,"floorplan reading of release 1.4 at placement with the grid in: A west edge +31.3 ps, pixel wires 893.6 um; B north channel +38.9 ps, 141.7 um (chosen); C south channel +34.3 ps, 259.3 um; no overflow in any; cells and figures of B"
D1,2fdaf4d,2026-12-24,leakage,2,42517,7332.7,0.0,0.0,9.1,0,,"release 1.4 layout (make ram128-layout) on floorplan B to leakage recovery: flow's setup +20.0 ps SS, hold +9.1 ps FF; DEF 29313526; LEF equal to 1.2's"
DS1,7bd48b3,2026-12-24,signoff,2,,,,,,,,"release 1.4 whole sign-off, stopped and not counted: frozen could not read release 1.2's DEF without the 256x64 view, and the patched copy was made again while it ran"
DS2,7bd48b3,2026-12-24,signoff,2,42527,7333.2,0.0,0.0,8.9,0,0,"release 1.4 whole sign-off --record of D1: SIGNOFF PASS, 30 passed; power 31.87 mW (goal 32.6); setup +24.5 ps SS; hold +8.9 ps FF; worst signal slew 208.2 ps; IR 0.66%/0.37%; mutants 27 of 30"
C3,4c54e20,2026-12-24,ci,2,,,,,,,,.ci/run on a clean clone of the release commit of 1.4 with an empty home and the machine otherwise idle: 22 passed 0 failed in 894 s; 1.4 setup at SS after placement +38.9 ps; 1.3 +37.5 ps
R5,4c54e20,2026-12-24,signoff,2,42527,7333.2,0.0,0.0,8.9,0,0,release run of 1.4: make signoff from a clean checkout with the lock beside it in 5768 s exit 0; 1.0 1.1 1.2 1.3 SIGNOFF OPEN (mutants 25 of 30 each; 1.2 also goal power_mw); 1.4 SIGNOFF PASS (31 passed; mutants 26 of 30); five release checksums OK; every own check passes; record check passes in all five; 1.4 DEF equal to D1
C4,6da8884,2026-12-24,ci,2,,,,,,,,.ci/run on a clean clone of the release commit of 1.4 with an empty home and the machine otherwise idle: 22 passed 0 failed in 980 s; 1.4 setup at SS after placement +38.9 ps; 1.3 +37.5 ps
R6,6da8884,2026-12-24,signoff,2,42527,7333.2,0.0,0.0,8.9,0,0,release run of 1.4: make signoff from a clean checkout with the lock beside it in 5464 s exit 0; 1.0 1.1 1.2 1.3 SIGNOFF OPEN (mutants 25 of 30 each; 1.2 also goal power_mw); 1.4 SIGNOFF PASS (31 passed; mutants 27 of 30); five release checksums OK; every own check passes; record check passes in all five; 1.4 DEF equal to D1
AC1,fa8c8e0,2026-12-24,placement,2,37773,,0.0,0.0,,0,,"floorplan reading of release 1.5 at placement with the grid in (working tree whose flow scripts fa8c8e0 committed; candidates in 664d2f0): A band west +41.2 ps on global routes, SRAM interface 25,972 um; B row north +25.0 ps, 13,953 um (chosen); C band with west channel +29.3 ps, 26,698 um; no overflow in any"
AT0,fa8c8e0,2026-12-24,eco,2,41595,,0.0,0.0,3.7,0,0,"release 1.5 floorplan B with the placement's stitch and no spares: 3,306 hold buffers; leakage recovery stopped at hold 3.7 ps below its 5 ps margin"
AT1,fa8c8e0,2026-12-24,leakage,2,39584,,0.0,0.0,11.6,0,0,"AT0 with the stitch along the tree: 1,213 hold buffers (scan class 33); setup +20.0 ps; sign-off --only power 33.562 mW, clock network 2.087 mW"
AF1,664d2f0,2026-12-24,signoff-partial,2,,,,,,,,"frozen alone (pin_order against release 1.2's final DEF) on AT1's placement: pass"
A0,05821f1,2026-12-24,leakage,2,39971,7058.9,0.0,0.0,10.9,0,0,"release 1.5 with spares whose flops stayed on their registers' clock nets through the tree: 543 clock buffers; 1,145 hold buffers (scan class 39)"
AS0,05821f1,2026-12-24,signoff,2,39971,7058.9,0.0,0.0,10.7,0,0,"whole sign-off of A0 --record (superseded by AS1): SIGNOFF FAIL on goal power_mw alone (33.710 mW against 33.70; clock network 2.198 mW); mutants open 25 of 30"
AP1,2e7e98a,2026-12-24,signoff-partial,2,,,,,,,,"sign-off --only power on A1: 33.586 mW, clock network 2.098 mW"
A1,2e7e98a,2026-12-24,leakage,2,39853,7052.1,0.0,0.0,6.0,0,0,"release 1.5 layout (make area-layout): spare flops off the tree while it is built; 526 clock buffers; 923 hold buffers (scan class 36); flow's setup +20.0 ps SS; DEF 97770432"
AS1,5c9b153,2026-12-24,signoff,2,39853,7052.1,0.0,0.0,5.6,0,0,"release 1.5 whole sign-off --record of A1: SIGNOFF OPEN, 29 passed, only mutants open on its row (25 of 30); setup +22.5 ps SS; power 33.586 mW (goal 33.70); clock 2.098 mW (2.20); die 17,060.6 um2 (17,090); IR 0.709%/0.725%; clock slew 52.4 ps TT; worst signal slew 278.2 ps SS"
AI1,a5c9c7b,2026-12-25,reading,2,,,,,,,,"static drop by rail on the final DEFs of releases 1.2, 1.4 and 1.5 with sign-off's setup: 1.5 reproduces AS1 (4.96/5.08 mV); 1.4 VDD 4.72 mV at the root clock buffer sharing a VDD rail segment with a 14.2 uA clock gate, VSS 2.63 mV; 1.2 3.14/3.31 mV"
C5,5c9b153,2026-12-25,ci,2,,,,,,,,".ci/run on a clean clone of the release commit of 1.5 with an empty home and the machine otherwise idle: 26 passed 0 failed in 1046 s; 1.5 setup at SS after the stitch +26.8 ps; its 7_restitch.def equal to A1's"
R7,5c9b153,2026-12-25,signoff,2,39853,7052.1,0.0,0.0,5.6,0,0,"release run of 1.5: make signoff from a clean checkout with the lock beside it in 5648 s, exit 2: release 1.2's sign-off killed by the out-of-memory killer while run AI1 ran beside it; 1.0 1.1 1.3 OPEN (mutants); 1.4 PASS (31 passed); 1.5 OPEN (mutants alone, 30 passed, record against AS1 passes); six release checksums OK; every own check passes"
R7b,5c9b153,2026-12-25,signoff,2,,,,,,,,"make power-signoff again alone in R7's folder after its second chain ended: 920 s exit 0; SIGNOFF OPEN eqf-power, 29 passed, open mutants and goal power_mw (33.724 mW) as released; lock and record pass"
AH1,1482487,2026-12-25,reading,2,,,,,,,,"hold on release 1.5's final DEF with AS1's parasitics: 398 of 923 hold buffers on the SRAM write-data paths, worst 18.4 ps and median 36.4 ps at FF; 125 removable at a 10 ps margin by a what-if in the timer (hold 5.6 ps FF and setup 22.5 ps SS kept)"
MT1,1482487,2026-12-25,eco,2,39853,7052.1,0.0,0.0,5.9,0,0,"release 1.6 ECO trial on release 1.5's final database: spare_07_oa21 patched, 5 touched nets routed on M2-M7 with 0 router violations; signoff --only frozen: 9 of 9 passed, 0 cells added/removed/resized/moved, nets_rerouted 5; M7 M8 M9 V6 V7 V8 unchanged"
MT2,1482487,2026-12-25,eco,2,39853,7052.1,,,,,1091,"MT1 with the route held to M2-M5 to keep M6 and V5: 1091 router violations, stage stopped; not used"
MS1,1482487,2026-12-25,signoff,2,39853,7052.1,0.0,0.0,6.3,0,0,"release 1.6 whole sign-off --record of MT1: SIGNOFF OPEN, 29 passed, only mutants open on its row (25 of 30); frozen base_layers, clock_tree, pins, pin_order, outline and 6 layers pass with 5 nets rerouted; setup +22.5 ps SS; power 33.586 mW; peak memory 18.7 GB"
C6,3e7e428,2026-12-25,ci,2,,,,,,,,"make ci on a clean clone of the release commit of 1.6 with an empty home and the machine otherwise idle: 26 passed 0 failed in 1004 s; release 1.6's copy 4 s and its bench, coverage and mutants 128 s in place of release 1.1's"
R8,3e7e428,2026-12-25,signoff,2,39853,7052.1,0.0,0.0,6.3,0,0,"release run of 1.6: make signoff from a clean checkout with the lock beside it, alone on the machine, 7386 s, exit 0; peak memory in use 46.5 of 48.3 GB at 2599 s, no out-of-memory kill; 1.4 PASS; 1.0 1.1 1.3 1.5 1.6 OPEN on mutants, 1.2 on mutants and power; lock and record pass in all seven; seven release checksums OK; every own check passes"
AH2,a88c769,2026-12-25,reading,2,39853,7052.1,,,5.6,,,"hold buffers of release 1.5 outside the write paths by class, stage and endpoint on its final layout with sign-off's parasitics: 525 buffers, 300 from the hold stage and 221 from the route stage; about 196 needed under one repair to 6 ps after the route (selection checked in the timer with removed buffers at zero delay)"
T1,86515db,2026-12-25,leakage,2,39779,,0.0,0.0,8.3,0,0,"release 1.7 plan settings (hold margins 0, 0 and 6 ps): 1057 hold buffers; the route stage padded 484 endpoints that met hold narrowly at a margin of exactly 0 (438 buffers)"
T2,86515db,2026-12-25,eco,2,,,0.0,0.0,8.4,0,0,"T1 with the route stage's hold margin at -0.1 ps: 844 hold buffers, the ECO stage 294; write data paths 444"
T3,86515db,2026-12-25,eco,2,,,0.0,0.0,,0,0,"no hold repair before the ECO stage: 1022 hold buffers, 458 of them one chain per write pin; 1432 nets rerouted by the ECO"
T4,86515db,2026-12-25,leakage,2,39327,,0.0,0.0,9.6,0,0,"T2 with the SRAM clock gates one tree level above their leaf: 675 hold buffers, SRAM interface 74"
T5,86515db,2026-12-25,leakage,2,39249,,0.0,0.0,8.4,0,0,"T2 with the SRAM clock gates on the root net, two levels above their leaf: 557 hold buffers, SRAM interface 0; chosen"
RT5,86515db,2026-12-25,signoff,2,39249,,0.0,0.0,8.1,0,0,"signoff --only timing,clocks,electrical,power on T5: 9 passed; setup +24.8 ps SS, hold +8.1 ps FF; power 33.465 mW, clock 2.086 mW; clock slew 58.06 ps at TT"
RL1,86515db,2026-12-25,leakage,2,39303,6964.8,0.0,0.0,8.4,0,0,"release 1.7 layout, make respin-layout from the committed settings: DEF equal to T5's (sha256 237a1f025e43...); 557 hold buffers; pixel and coefficient registers within 4.1 um of their pins; make respin-checks pass"
RS1,86515db,2026-12-25,signoff,2,39303,6964.8,0.0,0.0,8.1,0,0,"release 1.7 whole sign-off --record of RL1: SIGNOFF FAIL on mutants alone (25 of 30), its pending row added after the start; 29 passed"
RS2,86515db,2026-12-25,signoff,2,39303,6964.8,0.0,0.0,8.1,0,0,"release 1.7 whole sign-off --record of RL1 with the pending row: SIGNOFF OPEN, 29 passed, mutants open on its row; frozen pins, pin_order, outline, M8 M9 V7 V8 pass; power 33.465 mW, IR 0.823/0.663%"
AH3,86515db,2026-12-25,reading,2,39303,6964.8,,,8.1,,,"hold buffers of release 1.7 by class with sign-off's parasitics of RS2: pixel framing 188 (capture 43.5 ps after launch at FF, 23.6 in 1.5), window 52, 84 ECO buffers on endpoints read above the margin"
SW1,0b61436,2026-12-25,reading,2,,,,,,,,"SRAM write pins in scan shift: 0 of 384 timed with the shift constraints as written (scan_en at 1 disables the gates' rising arc), all with the gates' SE free; release 1.5 worst hold 18.4 ps, release 1.7 35.1 ps; design shift hold 2.4 and 5.9 ps"
SR1,c3b391c,2026-12-25,synthesis,2,35695,,,,,,,"release 1.6's patched copy synthesized three times and by make synth-repeat twice: every netlist 1170f522da8e...; the convert_result support difference came from the netlist comparison's faulty negation, fixed"
MK1,e21eb31,2026-12-25,eco,2,39853,7052.1,,,,,0,"release 1.6's patch with the router's incremental mode, wires left in place, M2-M7: 11 masks changed (M1-M6, V1-V5); not used"
MK2,e21eb31,2026-12-25,eco,2,39853,7052.1,,,,,0,"touched nets held to M2-M4: the router removes wire outside a net's layer range; 9 masks"
MK3,e21eb31,2026-12-25,eco,2,39853,7052.1,,,,,0,"M2-M4 with each net keeping its own top layer: 9 masks"
MK4,e21eb31,2026-12-25,eco,2,39853,7052.1,,,,,1778,"whole route stage limited to M4: every net with wire above M4 rerouted (4959 nets), 1778 router violations; 13 masks"
MK5,e21eb31,2026-12-25,eco,2,39853,7052.1,0.0,0.0,5.9,,0,"old wiring kept, only the new branches routed on M2-M4: 7 masks (M1-M4, V1-V3), 0 router violations; setup +20.0 ps, hold +5.9 ps; release 1.6 not laid out again"
C7,82f0066,2026-12-25,ci,2,,,,,,,,"make ci on a clean clone of the release commit of 1.7 with an empty home and the machine otherwise idle: 27 passed 0 failed in 1016 s; release 1.7's synthesis 13 s, flow through the stitch after the tree 102 s (DEF equal to RL1's), floorplan 4 s, equivalence 20 s, in place of release 1.5's flow steps"
R9,82f0066,2026-12-25,signoff,2,39303,6964.8,0.0,0.0,8.1,0,0,"release run of 1.7: make signoff from a clean checkout with the lock beside it, alone on the machine, 8912 s, exit 2 (eco-signoff stopped by release 1.1's patch check after the comparison's fix; ram128-checks before release 1.2's DEF existed); eight release checksums OK; 1.4 PASS, 1.7 OPEN on mutants (30 passed), the others as released; peak memory 47.0 of 48.3 GB at 3402 s, no out-of-memory kill"
R9b,f6c322c,2026-12-25,signoff,2,,,,,,,,"the two steps that R9 failed, again in R9's checkout and build at the fix commit, alone on the machine: eco-signoff SIGNOFF OPEN (30 passed, patch check passes), ram128-checks pass; 1294 s, peak memory 18.0 GB"
XT1,06ba045,2026-12-25,signoff,2,39303,6964.8,0.0,0.0,8.1,,,"sign-off's timing group on release 1.7's layout RL1 with release 1.8's shift constraints (scan flops' SE held, scan_en and gate SE pins free): timing, corners, parasitics, electrical pass; exceptions failed (the case analysis's reason stood above the query line); shift hold +8.1 ps FF, +24.1 ps SS; 10,293 SI endpoints and 147 gate SE pins timed; lockup hop hold +5.03 ns"
XT2,06ba045,2026-12-25,signoff,2,39303,6964.8,,,,,,"sdc, constrained, exceptions and clocks on RL1 with the comment moved: all four pass"
XB1,b969b9d,2026-12-25,signoff,2,,,,,,,,"release 1.8 copy, --only lock,design,bench,coverage,mutants: lock, design, bench, coverage pass; mutants 25 of 30 general (survivors 5 12 19 21 23, release 1.7's), 19 of 20 control (new survivor 94 in the clear hand-off)"
XL1,aebc511,2026-12-25,layout,2,38812,,0.0,0.0,6.8,0,0,"release 1.8 layout, patches as committed in aebc511, with release 1.7's settings, rerun once with the shift constraints' comment moved (same figures): flow setup +20.1 ps SS, hold +6.8 ps FF, 325 hold buffers; LEF byte for byte release 1.7's"
XS1,1500ebb,2026-12-25,signoff,2,38812,6938.7,0.0,0.0,6.1,0,0,"whole sign-off of XL1 with --record: FAIL on clocks (slew at TT 63.3 ps at u_solver.g_store[34], limit 60) and mutants (the draw passed with mutant 23 set aside, so the pending row failed); setup +23.7 ps, power 33.52 mW"
GS1,b207237,2026-12-25,eco,2,38822,,-3.4,,-1.6,,0,"an earlier version of the gate split stage: split after leakage on a copy of XL1, 10 gates above 72 ps at SS, no repair; a spare flop on one gate could not be moved"
GS2,b207237,2026-12-25,eco,2,39029,,0.0,0.0,10.6,,0,"earlier version: 2 gates above 75 ps, hold repair on the global routes inside the split: 215 hold buffers; setup +16.5 ps"
GS3,b207237,2026-12-25,eco,2,38814,,0.0,0.0,-1.5,,0,"earlier version: as GS2 without repair: setup +16.5 ps, hold -1.5 ps"
GS4,b207237,2026-12-25,eco,2,39076,,0.0,0.0,10.6,,0,"earlier version: split after the route, 2 gates (word 34 and the pack gate in front of tree buffers), ECO stage repair: 262 hold buffers"
GS5,b207237,2026-12-25,eco,2,38813,,0.0,0.0,6.7,,0,"gates that drive registers alone: word 34 only, 40.4 ps at SS after the split, ECO nothing to repair; chosen"
XL2,01476da,2026-12-25,layout,2,38867,6939.0,0.0,0.0,7.4,0,0,"release 1.8 layout with the gate split (make fix-views-update): final DEF 63ebaf2bd998, 325 hold buffers, LEF byte for byte release 1.7's; own checks pass"
XS2,e06bc24,2026-12-25,signoff,2,38867,6939.0,0.0,0.0,7.4,0,0,"whole sign-off of XL2 with --record: SIGNOFF PASS, 30 passed; setup +23.7 ps SS, hold +7.4 ps FF and +19.4 ps SS in both modes; clock slew 52.8 ps TT; power 33.524 mW, clock 2.177 mW; IR 0.57%/0.53%; mutants 26 of 30 (23 set aside)"
R10,176e424,2026-12-25,signoff,2,38867,6939.0,0.0,0.0,7.4,0,0,"release run of 1.8: make signoff from a clean checkout beside the lock, 3537 s, exit 0; release 1.7's and 1.8's final DEFs equal to their checksums; SIGNOFF PASS, 31 passed (record check against XS2 among them); own checks, overflow run and the overflow run on the mutant pass; peak memory 16.3 of 48.3 GB at 1512 s with C8 beside it"
C8,176e424,2026-12-25,ci,2,,,,,,,,"make ci on a clean clone of the release commit of 1.8 with an empty home, beside R10: 30 passed 0 failed in 1102 s; release 1.8's copy bench 119 s, own bench 89 s, bench on 1.7's RTL 86 s, flow through the stitch after the tree 80 s (setup +24.1 ps), early sign-off 79 s"
C9,ddc09b7,2026-12-25,ci,2,,,,,,,,"make ci on a clean clone after the records of release 1.8 (documents only since 176e424) with an empty home, alone on the machine: 30 passed 0 failed in 1167 s"
FB1,75b7a84,2026-12-26,simulation,2,,,,,,,,"release 1.3 copy: make fast-bench 12 of 12 runs passed; make fast-bench-unmended passed (without eco/fix_rtl.patch ahb, clear_chain, reset_core, reset_fabric and reset_sweep fail, 7 of 12 pass)"
DB1,75b7a84,2026-12-26,simulation,2,,,,,,,,"release 1.4 copy: make ram128-bench 12 of 12 runs passed; make ram128-bench-unmended passed (the same five runs fail without the RTL mends); make fix-bench-unmended still passes"
F7,9651bde,2026-12-26,layout,2,44418,7376.1,0.0,0.0,7.3,0,0,"release 1.3 with the mends and 1.8's shift constraint lines, settings of fast/flow.tcl: flow setup +20.0 ps SS, hold +7.3 ps FF after leakage recovery; LEF byte for byte release 1.2's"
FS3,9651bde,2026-12-26,signoff,2,44418,7376.1,0.0,0.0,6.3,0,0,"whole sign-off of F7 with --record: SIGNOFF FAIL, 28 passed; clocks failed (clock slew 64.0 ps TT at the 32 registers of solver word 5 behind one gate, 13 pins over 60 ps); mutants failed on the plain pending row (26 of 30, mutant 23 set aside)"
F8,c49b070,2026-12-26,layout,2,44419,7376.4,0.0,0.0,9.5,0,0,"release 1.3 with the gate split at 75 ps SS: word 5's gate split (77.8 to 43.3 ps SS), ECO stage nothing to repair; flow setup +20.0 ps SS, hold +9.5 ps FF; 4,824 hold buffers; final DEF c15010dd5c40; own checks pass"
FS4,c49b070,2026-12-26,signoff,2,44419,7376.4,0.0,0.0,10.0,0,0,"whole sign-off of F8 with --record: SIGNOFF PASS, 30 passed; setup +21.4 ps SS, hold +10.0 ps FF and +33.2 ps SS in both modes; clock slew 50.5 ps TT; power 36.13 mW, clock 2.43 mW; IR 0.56%/0.54%; mutants 26 of 30 (23 set aside), control 19 of 20"
D2,9651bde,2026-12-26,layout,2,,,0.0,0.0,1.6,0,0,"release 1.4 with the mends and 1.8's shift constraint lines, settings of ram128/flow.tcl: hold +11.0 ps FF after global-route repair, +1.5 ps after detailed routing at one scan input; ECO stage repaired nothing; leakage recovery stopped (FLOW-FAIL hold below its 5 ps margin)"
D3,9c12b65,2026-12-26,layout,2,43732,7439.2,0.0,0.0,11.5,0,0,"release 1.4 with the ECO stage's hold margin at 10 ps: 2,079 nets rerouted, 0 router violations; flow setup +20.0 ps SS, hold +11.5 ps FF; 5,068 hold buffers; final DEF e7ca05ba3d49; own checks and lockstep pass"
DS3,9c12b65,2026-12-26,signoff,2,43732,7439.2,0.0,0.0,11.3,0,0,"whole sign-off of D3 with --record: SIGNOFF PASS, 30 passed; setup +23.0 ps SS, hold +11.3 ps FF and +25.9 ps SS in both modes; clock slew 53.6 ps TT; power 32.01 mW, clock 2.11 mW; IR 0.45%/0.44%; mutants 27 of 30 (11 set aside), control 18 of 20 (survivors 94 and 108)"
MR1,c0039f5,2026-12-26,signoff,2,,,,,,,,"release 1.8 copy again, --only lock,design,bench,coverage,mutants: all passed; mutant 23 set aside by rule and redrawn (26 of 30), control 19 of 20; the tool row stays since XB1 saw 23 survive"
OM1,9c12b65,2026-12-26,simulation,2,,,,,,,,"long overflow run on a copy of release 1.4 with DS3's control survivor 108 (u_accumulators.status_changed held at 0): failed, STATUS.OVERFLOW is 0 after swath 2"
R11,c602b0e,2026-12-26,signoff,2,,,,,,,,"release run of 1.8, 1.3 and 1.4: make signoff from a clean checkout beside the lock, 7329 s, exit 0; layouts four at a time (2045 s), all seven final DEFs equal to their checksums; SIGNOFF PASS for eqf-fix, eqf-fast and eqf-ram128, 31 passed each (record checks against XS2, FS4, DS3); own checks, benches with and without the mends, three overflow runs and the overflow run on the mutant pass; 1.4's draw 26 of 30 (mutant 23 survived); peak memory 19.0 of 48.3 GB"
C10,c602b0e,2026-12-26,ci,2,,,,,,,,"make ci on a clean clone of the release commit with an empty home, beside R11: 36 passed 0 failed in 1956 s; new steps: sign-off bench, coverage and mutants of the 1.3 and 1.4 copies 136 s each, own benches with and without the mends 83 to 96 s each"
C11,8e6fa47,2026-12-26,ci,2,,,,,,,,"make ci on a clean clone after the release run's record (the CI group of commit 7a0f555 and documents since c602b0e) with an empty home, alone on the machine: 36 passed 0 failed in 1500 s; the six project benches side by side took 134 s as one group (591 s one after another in C10)"
