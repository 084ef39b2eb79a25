run,rtl,lanes,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,cells,utilization_pct,note
001-trial-synthesis,working copy before 09b982b,6,synthesis,-31,,,,,39046.5,171634,,synthesis estimate; 44752 registers; 21 macros
002-placement-six-lanes,working copy before 09b982b,6,detailed placement,-70.6,-297,-7.7,1,,31404,190358,48.9,first placed run; no setup repair
003-placement-six-lanes-repair,working copy before 09b982b,6,detailed placement,35.7,0,-7.7,,,31807,189485,49.2,setup repair keeping the synthesized logic; scan flops and clock gates may be resized
004-placement-three-lanes,8041c5b,3,detailed placement,29.1,0,-7.7,16,,16953,100670,49.13,die 266.8 x 166.9 um; 90843 cells at synthesis
005-mutants,5549696,3,bench,,,,,,,,,bench 15 of 15; mutants 2 of 2 items passed in 462 s with 9 survivors
006-first-route,19492a7,3,GDS,21.8,0,9.2,330,0,18063,108564,50.8,routed clean; overflow is against the 25% track reserve; insertion delay 307 ps
007-mutant-survivors,d6979a2,3,bench,,,,,,,,,mutants 28 of 30 and 18 of 20 in 454 s; 4 survivors; coverage 98.6% lines 98.8% branches
008-first-signoff,3e354ec,3,whole sign-off,20.5,0,9.1,,12461,17978,102743,51.07,SIGNOFF FAIL only on stale pending rows; open drc M5.W.3 and goals; interim outline 270.054 x 168.750
009-throughput-window,d65a0ac,3,bench,,,,,,,,,triangle_cycles 422.1 over 6 whole lane rounds (was 437.8 over 20 intervals); RTL unchanged
010-frozen-outline-r009,d65a0ac,3,GDS,22.1,0,9.3,110,30,18161.5,108880,54.81,old grid at the frozen outline; 30 router violations at lane 2's store pins
010-frozen-outline-r010,db270f1,3,whole sign-off,33.0,0,6.7,130,0,17976,103269,54.74,M8/M9 mesh; 26 checks passed; IR 1.20%; goals open
010-frozen-outline-r018,e42389b,3,GDS,22.2,0,9.0,15,0,18116.7,108497,54.67,track reserve 20%; output channel 10.8 um; strap clearance 1 um
011-signoff-frozen,e42389b,3,whole sign-off,30.5,0,8.8,15,0,17955,102953,54.67,SIGNOFF OPEN: 27 passed; goals open (locked 217 is the six-lane figure)
012-clean-checkout,096a3fc,3,whole sign-off,30.5,0,8.8,15,0,17955,102953,54.67,make signoff from a clean clone: SIGNOFF OPEN (goals); final.def equal to r018; CI 16 of 16 in 1614 s
013-signoff-three-lane-limits,075ef18,3,whole sign-off,30.5,0,8.8,15,0,17955,102953,54.67,SIGNOFF PASS: 29 passed on layout r018 with the goal 1300 / LANES and the die-area goal
014-index-assertions,3041ad6,3,bench,,,,,,,,,fifteen lane index reads asserted and counted in an extra bench; design 14 of 14; bench 15 of 15; coverage 3 of 3
015-mutant-tests,3041ad6,3,bench,,,,,,,,,gate idle check and lane level-5 counts (1264 D; 1269 W); hand-made mutants 17 and 25 fail the extra bench
017-revb-first-layout,working copy on 3041ad6,3,global route (revision B),20.8,0,7.7,26,,18142.0,108386,62.82,ECO on r018 at 262.656 x 147.690 um; placement density 0.66; 15 tracks over the reserve after repair; frozen logic and pin_order pass
019-revb-routed,081ed7f,3,GDS (revision B),39.6,0,8.7,39,0,17842.7,102538,62.30,ECO on revision A of the same build; 9 sign-off checks pass (IR 1.53%); 31 tracks over the reserve after repair; equivalent
018-congestion-r019,4d5df47,3,GDS,32.0,0,9.8,2,0,18095.9,108652,54.61,lane channels 8.64 um; output channel 12.96 um; stacks on every third SRAM pin; sign-off failed ir (2.59%) and drc (M5.W.3)
018-congestion-r024,081ed7f,3,GDS,23.9,0,9.5,2,0,18096.9,108454,54.62,stacks thinned only on banks; output buffer and grid buffers; partial stacks at macro edges removed
020-signoff-r024,081ed7f,3,whole sign-off,26.9,0,9.5,2,0,17935,108454,54.62,SIGNOFF PASS: 29 passed; IR 1.39%; mutants 29 of 30 and 18 of 20
021-drc-windows,081ed7f,3,drc,,,,,0,,,,265 of 459 windows over four draws (default and seeds 24; 11; 9); no violation
022-equivalence-free-x,081ed7f,3,equivalence,,,,,,,,,reference x free: undecided after 3564 s and with unset registers chosen after the reset after 4303 s (no relation between the registers)
023-worst-paths-r024,081ed7f,3,timing report,21.2,,9.5,,,,,,ten worst setup and hold paths of both modes; worst setup is rst_n into the south capture flop
024-mutant-25-port-check,working copy on 1592b61,3,bench,,,,,,,,,port check of a level-5 triangle alone in its lane (first north beat at most 1174 cycles after the last south beat); mutants 30 of 30 and 18 of 20; survivors 94 and 99
025-revb-centre-column,2bdddd2,3,GDS (revision B),29.7,0,9.3,3,0,17935.5,102251,62.10,banks and output buffer 8.64 um lower; 31 tracks over the reserve before; every own check passes; equivalent
026-signoff-revb,5d293ca,3,whole sign-off (revision B),35.1,0,8.8,3,0,17786,102251,62.10,SIGNOFF FAIL only in gatesim of the mixed case (bench changed during the run); 29 passed; IR 1.32%; figures recorded
027-release-first-try,c19c8a3,3,release (both revisions),26.9,0,9.5,2,0,17935,102898,54.62,revision A SIGNOFF FAIL only in rebuilt (SDC derate order); 29 passed; own checks pass; revision B stopped at the same rebuilt failure
028-release,30df662,3,release (both revisions),35.1,0,8.8,3,0,17786,102251,62.10,revision B SIGNOFF PASS 31 passed with proof and own checks; revision A own checks and proof pass; its sign-off run killed for memory and started again
029-release-revision-a,30df662,3,release (revision A),26.9,0,9.5,2,0,17935,102898,54.62,revision A SIGNOFF PASS 30 passed alone on eight cores with proof and own checks; both revisions now signed off at 30df662
030-views-in-top,30df662 views,3,hand-off views in a top,,,,,,,,,timing models against flat timing in a top of two blocks: up to 7.1 ps (A) and 3.5 ps (B) apart; north outputs hold at FF 4.5 / 2.1 ps optimistic; check fails its 2 ps tolerance and is pending
031-placed-top,a11910d views,3,abstract in a placed top (both revisions),,,,0,0,,,,two blocks of each revision's abstract placed; fed from Pad straps on the bump rows and routed on M2 to M7: 592 of 592 block pins reached; 0 router violations; every M9 supply strap fed; self-test fails on 8 bad inputs
032-port-buffers,d61f65b,3,GDS and views (both revisions),22.1,0,9.0,26,0,,,,layout tool's figures for A (B: setup 17.6; hold 6.9; overflow 37); west pins in the south-west corner; a buffer beside every pin; models within 0.9 ps of flat timing in both modes with hold at most 0.16 ps optimistic; insertion 364.4 / 349.8 ps
034-release-1.0.1-revision-a,bf5b382,3,release (revision A),28.0,0,9.7,26,0,17872.9,102308,54.43,revision A SIGNOFF PASS 30 passed with proof and own checks; first start killed for memory; IR 1.41%; arrival 353.0 ps
033-drc-every-window,d61f65b,3,drc draws mapped (both revisions),,,,,0,,,,default and seeds 1-16 mapped per revision: unions 364 of 459 (A) and 323 of 405 (B); greedy sets of 15 seeds each; seeds 2 and 11 of A and 2 of B run in full with no violation; checked 216 of 459 (A) and 147 of 405 (B)
035-release-1.0.1-revision-b,f951696,3,release (revision B),25.8,0,9.0,37,0,17797.1,102560,62.14,revision B SIGNOFF PASS 31 passed with proof and own checks after its wire length was recorded; first run at bf5b382 failed only record; IR 1.34%
036-power-breakdown,1f3f868,3,power breakdown of release 1.0.1 (both revisions),,,,,,,,,SRAM clock pins 50.9 of 103.4 mW (A) whatever their enables; clock network 11.0 mW; registers 11.9 mW; standard-cell leakage 0.16 mW
037-power-clock-entry-route,c41a1d2,3,GDS and views (both revisions),20.1,0,9.1,1,0,17951.7,,54.67,layout tool's figures for A (B: setup 22.8; hold 8.6; overflow 5 first route / 1 after repair); SRAM clock gates: power 70.14 / 69.60 mW against 103.44 / 102.46; clk at 67.5 um; insertion 307.9 / 313.1 ps; sign-off setup +26.8 / +31.4 ps
038-release-1.1-revision-a,43ed3a3,3,release (revision A),26.8,0,8.8,1,0,17951.7,103485,54.67,revision A SIGNOFF PASS 30 passed with proof and own checks; power 70.1 mW; IR 0.84%; arrival 293.9 ps; insertion 307.9 ps (own check)
039-release-1.1-revision-b,43ed3a3,3,release (revision B),31.4,0,8.3,5,0,17882.4,103412,62.44,revision B SIGNOFF PASS 31 passed with proof and own checks; frozen against the new A database; power 69.6 mW; IR 0.88%; insertion 313.1 ps (own check); overflow 5 at the first route / 1 after repair
040-drc-draws-release-1.1,43ed3a3,3,drc draws mapped (both revisions),,,,,0,,,,default and seeds 1-16 mapped on the release 1.1 GDS: unions 372 of 459 (A) and 326 of 405 (B); seeds 2 11 4 1 12 (A) and 3 6 12 4 11 (B) run in full with no violation: checked 307 of 459 and 275 of 405
041-worst-paths-1150,43ed3a3,3,release 1.1 revision A timed at 0.869 ns,-62.9,,9.1,,,,,,"layout tool, final parasitics; 2,321 ends failing, all in the lanes and the dispatch scoreboard; 20 to 30 cells a path, at most 19 ps of wire; ports, packer, edge table and SRAM pins meet"
042-grade-1150-layout,f68a0d4,3,GDS (1.15 GHz grade),9.7,0,9.0,3,0,18336.3,111299,55.34,"layout tool's figures; sign-off slack group +13.9 / +8.6 ps; SLVT 3,386 (3.20%) by swaps on failing paths only; first attempt (c2d464b): +29.8 ps with 9,140 SLVT incl. 745 clock gates; swap margin 10 ps: 8.63% SLVT and 7 tracks over the reserve"
043-grade-1150-checks-views,f68a0d4,3,record run and own checks (1.15 GHz grade),13.9,0,8.6,3,0,18174.3,,55.34,"sign-off record run: every group passed; power 75.24 mW; insertion 334.8 ps (own check); views within 0.70 ps of flat timing; placed top 592 of 592 pins"
044-release-1.2-grade-1150,124135a,3,release (1.15 GHz grade),13.9,0,8.6,3,0,18174.3,105743,55.34,"make release-1150 from a clean checkout: SIGNOFF PASS 30 passed, with proof and own checks; GDS f99b1549 as run 042; power 75.24 mW; IR 0.866%; clock arrival 319.1 ps; insertion 334.8 ps (own check); SLVT 3.20%"
045-drc-draws-grade-1150,124135a,3,drc draws mapped (1.15 GHz grade),,,,,0,,,,"default and seeds 1-16 mapped on the grade's GDS: union 370 of 459; seeds 2 11 12 1 4 9 run in full with no violation; with the release draw 323 of 459 (70.4%) checked"
046-release-1.2-revision-a,124135a,3,release (revision A),26.8,0,8.8,1,0,17951.7,103485,54.67,"make release-a from the clean checkout of run 044: SIGNOFF PASS 30 passed with proof and own checks; GDS 331b9747 as release 1.1; revision B not run again (run 039 stands, GDS 9e2e9293 rebuilt in run 042)"
047-spare-cells-revision-a,3515cb3,3,final layout (revision A with spares),26.2,0,8.9,1,,18196.5,110590,54.92,"53 spare sets (61.05 um2) fixed on legal rows; own spare check PASS, 24.34 um at most; revision B projected at 62.96%; flow timing"
047-spare-cells-revision-b,3515cb3,3,final layout (revision B with spares),23.6,0,8.8,4,,18090.3,109278,62.64,"revision A's 53 sets kept, 4 moved by the cut; own spare check PASS, 24.33 um at most; 615 leaf buffers with the tree's 40 ps aim; flow timing"
047-spare-cells-grade-1150,3515cb3,3,final layout (1.15 GHz grade with spares),7.7,0,8.6,7,,18454.0,112074,55.69,"50 sets (57.59 um2); own spare check PASS, 24.85 um at most; SLVT 5.03%; global route 7 / 6 tracks over the reserve, over the target of 5; flow timing"
048-revision-a1-eco,b871717,3,metal-only ECO (revision A1),26.3,0,8.9,,,18196.5,110590,54.92,"31 spares of 7 sets used (a spare buffer on the 7-load header decode), 52 nets routed on M2 to M5 with the rest held; 11 masks change (M1-M5, V1-V5, M6 at one via); frozen: 0 cells added/removed/resized/moved; equivalent to the patched RTL; ECO paths setup +99.8 ps, hold +21.2 ps"
049-record-revision-a,966f7f4,3,sign-off figures (revision A),30.5,0,8.4,,,18034,,,"signoff --only bench,size,placement,routing,power,slack,constrained,exceptions,clocks,electrical --record: 10 passed; power 69.70 mW"
050-signoff-revision-a1,bb97571,3,sign-off with --record (revision A1),30.5,0,8.4,,0,18034.5,105034,,"SIGNOFF PASS 30 passed; frozen 11/11, 0 cells changed, 52 nets rerouted; DRC 0 on 92 windows, 6 of the 39 changed windows among them; power 69.71 mW; IR 1.11%"
051-record-revision-b,bb97571,3,sign-off figures (revision B),29.4,0,8.6,,,17940,,,"signoff --only ... --record: 9 passed, electrical FAILED: 7 clock-gate SE pins on test_mode's tree at 326.5 ps against 320 ps at SS; power 69.75 mW"
052-record-grade-1150,bb97571,3,sign-off figures (1.15 GHz grade),13.4,0,8.5,,,18292,,,"signoff --only ... --record: 9 passed, electrical FAILED: 17 pins on test_mode's tree up to 406.9 ps against 320 ps at SS (constant in the flow, so never repaired); power 75.39 mW"
053-dispatch-throughput,working tree after 5382d63,3 to 8,bench (RTL; no layout),,,,,,,,,"dispatch prefers an idle lane, then a lane in the passes of its last level; sustained level-5 bench 160.7 cycles at 8 lanes (162.5 target; 191.6 before), 183.4 at 7 (185.7; 210.5 before), 421.9 at 3; lane times 1264/1269 and latency 1174 unchanged"
054-layouts-dispatch,4b3f2d6,3,final layouts (revisions A and B, the grade and A1),16.1,0,8.8,1,0,18170.8,109551,54.84,"each corner on its parasitics before the constraints; mode pins repaired without case analysis; 7 spare sets at the packer (55 in all); B +24.7/+8.6 at 62.79% with global route 38/30 over the reserve (target 5, open); grade +11.9/+7.9 at 869 ps, SLVT 8.26%; A1 on sets 0-6, ECO paths +246.6/+15.0; flow timing"
055-release-revision-a,7bfae8b,3,release run (revision A),22.9,0,8.9,,0,18008.8,,,"make release-a on a clean clone: 28 checks passed, record failed on power 73.48 mW against 69.704 recorded; DRC 0 on 92 of 459 windows; views rebuilt equal; every own check passed; power then recorded"
055-release-revision-b,7bfae8b,3,release run (revision B),29.5,0,8.3,,0,17984,,,"make release-b on a clean clone: 29 checks passed, record failed on power 72.92 mW against 69.754 recorded; electrical pass, worst SE 212.1 ps; frozen pass; DRC 0 on 81 of 405 windows; every own check passed; power then recorded"
056-revision-b-route,working tree after c7337ac,3,final layout (revision B),12.7,0,8.8,3,0,18112.3,109535,62.71,"lane 1's column 12.96 um lower and a soft blockage at the east bank's south-east corner during global placement; global route 3/2 over the reserve against 38/30; 12 tries judged at global route; spare sets no longer overlap when moved; flow timing"
057-release-revision-a,85e86a0,3,release run (revision A),22.9,0,8.9,,0,18009,,,"make release-a on a clean clone: SIGNOFF PASS, 29 checks; views rebuilt equal; every own check and proof passed; DRC 0 on 92 of 459 windows; 1 h 14 min"
057-release-grade-1150,d928006,3,release run (1.15 GHz grade),16.0,0,7.8,,0,18204,,,"make release-1150 on a clean clone: SIGNOFF PASS, 29 checks; power 78.82 mW; worst SE slew 221.3 ps; every own check and proof passed; DRC 0 on 92 of 459 windows"
057-release-revision-a1,d928006,3,release run (revision A1),22.9,0,8.9,,0,18009,,,"make release-a1 on a clean clone: SIGNOFF PASS, 30 checks; frozen 11 of 11; worst slew 296.8 ps on spare_4_oai21/B; every own check and proof passed"
057-release-revision-b,85e86a0,3,release run (revision B),19.1,0,8.4,,0,17962,,,"make release-b on a clean clone, third try (two stopped by the kernel when memory ran out beside another sign-off run): 29 checks passed, record failed on wire length 807196 um against 823769 recorded for run 054's layout (2.01%, limit 2%); every own check and proof passed; DRC 0 on 81 of 405 windows; wire length then recorded"
058-release-revision-b,8afe38e,3,release run (revision B),19.1,0,8.4,,0,17962,,,"make release-b on a clean clone against the wire length recorded from run 056's layout: SIGNOFF PASS, 30 checks; record 16 of 16; every own check and proof passed; 1 h 46 min; bench workload 10922 cycles against 11919 before commit 317badb, which accounts for the power rise"
058-drc-draws,8afe38e,3,DRC draws (revisions A and B and the grade),,,,,0,,,,"signoff --only drc seeds 1 to 3 on the release clone's GDS of revisions A and B and the grade: no violation; with the default draws 242 of 459 (A), 210 of 405 (B) and 247 of 459 (grade) windows checked"
058-views-in-top,8afe38e,3,views of every configuration,,,,,,,,,"views rebuilt equal to commit 85e86a0's; views-in-top pass and self-test 10 of 10 on A, B, A1 and the grade; placed-top pass on A, A1 and the grade, self-test 9 of 9 on all four"
058-parasitics-order,8afe38e,3,flow timing order (revision B),12.7,0,8.79,,,,,,"make parasitics-order: order moves port figures by at most 2.3 ps; inputs within 1.5 ps of sign-off; outputs 36.5 / 23.8 ps below sign-off (one reference register for both corners)"
