run,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,notes
synthesis-first,55fe81d,pcl_search,synthesis,-48.3,-310,,,,7408.6,3529 cells; layout estimate +3 ps; equivalent to RTL
synthesis-first,55fe81d,pcl_encoder,synthesis,-141.3,-200230,,,,8216.5,10872 cells; RTL uncommitted; 45 nets left unbuffered; layout estimate +2 ps; equivalent to RTL
synthesis-first,55fe81d,pcl,synthesis,38.8,0,,,,4377.9,8523 cells of its own; RTL uncommitted; partitions as black boxes; equivalent to RTL
placement-first,b9d7e8a,pcl_search,detail_place,76.2,0,-3.3,,,7667.4,core 114.91 x 124.47 um; utilization 54.1%; 4026 cells; SLVT 1.6%; ideal clocks; flow uncommitted
placement-first,b9d7e8a,pcl_encoder,detail_place,149.9,0,-6.7,,,8777.7,core 130.46 x 124.47 um; utilization 54.5%; 11957 cells; SLVT 0.2%; ideal clocks; flow uncommitted
placement-first,b9d7e8a,pcl,detail_place,70.8,0,-7.4,,,4914.8,strip 703.35 x 140.67 um; own cells and SRAMs; 10597 cells; SLVT 2.6%; partitions by their views; ideal clocks; flow uncommitted
partitions-first-route,e597148,pcl_search,clock,13.3,0,-61.6,,,,SRAM clocks on a register leaf; hold repair stopped at its buffer limit; 5769 cells; flow uncommitted
partitions-first-route,e597148,pcl_encoder,clock,-39.0,-39.0,15.0,,,,chain 3 ends far from scan_out[3]; 14277 cells; flow uncommitted
partitions-first-route,e597148,pcl_search,final,42.1,0,2.9,0,0,7818.8,sign-off figures; 5978 cells; SLVT 1.2%; utilization 55.2%; routing drc lvs slack clocks electrical pass; bench power ir not run; flow uncommitted
partitions-first-route,e597148,pcl_encoder,final,34.8,0,13.0,0,0,9027.0,sign-off figures; 15142 cells; SLVT 0.4%; utilization 56.0%; routing drc lvs slack clocks electrical pass; bench power ir not run; flow uncommitted
top-first-route,4c6c4f6,pcl,final,35.7,0,11.9,0,0,5385.0,flow extraction; 15874 cells; SLVT 11.1%; utilization 84.0%; global route 292 gcell edges over the adjusted capacity and none over the real one; 1613 hold buffers; partitions by their views; flow uncommitted
top-first-route,4c6c4f6,pcl,signoff,57.2,0,12.6,0,0,5385.0,sign-off figures; port skew 19.8 ps; clock skew 79.7 ps; IR 0.83% without the partitions' current; routing drc lvs slack clocks ir pass; structure crossings electrical levels record fail; flow uncommitted
top-port-buffers,a5cdc7d,pcl,final,60.6,0,12.5,14,0,5446.1,flow extraction; 16179 cells; SLVT 9.1%; utilization 83.5%; area is cells taps and the two SRAMs; 104 key port buffers in two rows over the encoder; flat timing met; own-checks keep-out fault on the key rows; flow uncommitted
signoff-whole,07800c7,pcl_search,signoff,42.1,0,2.9,0,0,7818.8,SIGNOFF PASS; power 21.9 mW; IR 0.20%; mutants 28 of 30 and 16 of 20; recorded
signoff-whole,07800c7,pcl_encoder,signoff,34.8,0,13.0,0,0,9027.0,SIGNOFF PASS; power 35.3 mW; IR 0.36%; mutants 27 of 30 and 20 of 20; recorded
signoff-whole,07800c7,pcl,signoff,69.1,0,12.3,0,0,,SIGNOFF FAIL on ir (3.26%) and clocks (one pin at 74.1 ps slew); 27 passed; power 135.1 mW; key port buffers in; recorded
clock-plan,ab74ed8,pcl_search,final,33.7,0,8.0,,0,,SRAM buffers hung on tree nets toward the registers' mean less 40 ps; 5460 cells; taken back for the builder's balance; flow uncommitted
clock-plan,ab74ed8,pcl_encoder,final,24.6,0,7.0,,0,,same scheme; 14810 cells; utilization 55.9%; 2236 hold buffers mostly on scan links; flow uncommitted
clock-plan,5357bec,pcl_search,final,52.1,0,6.3,,0,,SRAMs on the builder's tree and their own leaf buffers moved up; 4749 cells; utilization 54.5%; read setup +82.2 ps
clock-plan,5357bec,pcl_encoder,final,54.1,0,2.0,,0,,SRAMs left on the builder's balanced tree; 14175 cells; utilization 55.6%
clock-plan,bef8925,pcl_search,final,49.2,0,6.2,,0,,chains ordered by clock leaf; 469 hold buffers; 4669 cells; utilization 54.5%
clock-plan,bef8925,pcl_encoder,final,17.5,0,3.1,,0,,chains ordered by clock leaf; 985 hold buffers; 13598 cells; utilization 55.4%
top-clock-slew,5357bec,pcl,signoff,36.8,0,10.2,,,,quick sign-off (slack electrical clocks): clocks pass but for the pending row; worst clock pin slew 27.8 ps at TT; top grid of the IR work
top-ir,c092bf7,pcl,finish,80.5,0,5.4,12,0,,M8 2.0 um pairs every 6.0 um and M9 3.2 um; sign-off IR 1.59% VDD and 1.73% VSS; clock slew 123.3 ps on 8 pins with the old clock stage
budgets-second,bef8925,pcl,flat,41.5,0,5.5,,,,flat timing: every port of every placement within its revised budget; worst flat hold key_valid to u_tag_delay.valid[0] at FF inside the top
signoff-partitions,5df206a,pcl_search,signoff,50.1,0,2.9,0,0,,whole run without --record: 27 passed; record failed on cell area 698 um2 and wire length 69530 um against the first pass's recorded figures
release-first,5df206a,pcl_search,signoff,50.1,0,2.9,0,0,,clean-checkout make signoff with --record: SIGNOFF PASS; IR 0.22%; 21.9 mW
release-first,5df206a,pcl_encoder,signoff,20.0,0,3.8,0,0,,SIGNOFF PASS; IR 0.32%; 35.1 mW; worst setup at the key inputs against the 600 ps budget
release-first,5df206a,pcl,signoff,62.3,0,8.8,0,0,,SIGNOFF PASS 29 checks; IR 1.58% VDD 1.71% VSS; slew 27.8 ps; 134.9 mW; own checks passed but checks-self-test stopped at 10 of 11 (CI flow netlist not built)
release-bars,5df206a,pcl_search,signoff,50.1,0,2.9,0,0,,signoff run --release on the clean checkout's layouts: SIGNOFF PASS 28 checks
release-bars,5df206a,pcl_encoder,signoff,20.0,0,3.8,0,0,,signoff run --release: SIGNOFF PASS 28 checks
release-bars,5df206a,pcl,signoff,62.3,0,8.8,0,0,,signoff run --release: SIGNOFF PASS 30 checks
release,f9e653e,pcl_search,signoff,50.1,0,2.9,0,0,,release run (clean-checkout make signoff with --record): SIGNOFF PASS 27 checks; DEF equal to the first clean run's
release,f9e653e,pcl_encoder,signoff,20.0,0,3.8,0,0,,release run: SIGNOFF PASS 27 checks
release,f9e653e,pcl,signoff,62.3,0,8.8,0,0,,release run: SIGNOFF PASS 29 checks; every own check passed; checks-self-test 11 of 11
spares,e18d740,pcl_search,signoff,28.6,0,4.1,0,,,quick sign-off (8 checks) on the spare layouts; 36 spares and 8 tie cells; routed utilization 54.6%; 4924 cells; flow uncommitted (landed as 0003df5)
spares,e18d740,pcl_encoder,signoff,38.8,0,8.5,0,,,quick sign-off (8 checks); 110 spares and 10 tie cells; routed utilization 55.4%; 13494 cells; flow uncommitted (landed as 0003df5)
spares,e18d740,pcl,signoff,107.3,0,10.3,14,,,quick sign-off (8 checks) of run D; 84 spares; port hold buffers took flat hold from -3.9 to +7.9 ps; BUFx6f key buffers took the views from 10.4 to 8.1 ps of flat timing; 16311 cells; flow uncommitted (landed as e18d740)
release-1.1,286b5d3,pcl_search,signoff,28.6,0,4.1,0,0,,release run (clean checkout A: make signoff with --record): SIGNOFF PASS 27 checks; IR 0.21%; 21.9 mW
release-1.1,286b5d3,pcl_encoder,signoff,38.8,0,8.5,0,0,,release run: SIGNOFF PASS 27 checks; IR 0.27% VSS; 35.2 mW
release-1.1,286b5d3,pcl,signoff,107.3,0,10.3,0,0,,release run: SIGNOFF PASS 29 checks; IR 1.59% VDD 1.72% VSS; slew 34.0 ps; 134.9 mW; every own check passed; checks-self-test 14 of 14; hand-off checksums equal to checkout B's
release-1.1-bars,286b5d3,pcl_search,signoff,28.6,0,4.1,0,0,,signoff run --release in clean checkout B with the recorded figures: SIGNOFF PASS 28 checks (a first run before the record failed record only)
release-1.1-bars,286b5d3,pcl_encoder,signoff,38.8,0,8.5,0,0,,signoff run --release in checkout B: SIGNOFF PASS 28 checks
release-1.1-bars,286b5d3,pcl,signoff,107.3,0,10.3,0,0,,signoff run --release in checkout B: SIGNOFF PASS 30 checks (64 min; its signoff.csv was replaced by checkout A's recorded one while it ran)
encoder-bench,b9ad29a,pcl_encoder,mutants,,,,,,,mutants of the default draw and seeds 1 to 3 with the bench of the encoder alone (run on the working tree before the commit; same files): 29/30 20/20; 29/30 19/20; 28/30 20/20; 29/30 20/20; pcl_encoder.sv:157 caught in seed 2 by pcl_encoder_tb test=tables; coverage 100% lines and branches
release-1.1,b9ad29a,pcl_search,signoff,28.6,0,4.1,0,0,,release run (clean checkout C: make signoff with --record): SIGNOFF PASS 27 checks; signoff.csv and layouts equal to checkout A's run of 286b5d3
release-1.1,b9ad29a,pcl_encoder,signoff,38.8,0,8.5,0,0,,release run: SIGNOFF PASS 27 checks; the encoder bench runs as an extra bench (not counted at a release)
release-1.1,b9ad29a,pcl,signoff,107.3,0,10.3,0,0,,release run: SIGNOFF PASS 29 checks; every own check passed (encoder-bench among them); checks-self-test 15 of 15; 125 min; hand-off checksums equal to checkout D's and to those of 286b5d3
release-1.1-bars,b9ad29a,pcl_search,signoff,28.6,0,4.1,0,0,,signoff run --release in clean checkout D with checkout C's recorded figures: SIGNOFF PASS 28 checks (21 min)
release-1.1-bars,b9ad29a,pcl_encoder,signoff,38.8,0,8.5,0,0,,signoff run --release in checkout D: SIGNOFF PASS 28 checks (30 min)
release-1.1-bars,b9ad29a,pcl,signoff,107.3,0,10.3,0,0,,signoff run --release in checkout D: SIGNOFF PASS 30 checks (69 min)
drc-seeds,b9ad29a,pcl_search,drc,,,,,0,,signoff --only drc seeds 6 to 9 in checkout C: 0 violations each; with the default draw and seeds 1 to 5: 92 of 156 windows read; 4 unchecked windows hold cells
drc-seeds,b9ad29a,pcl_encoder,drc,,,,,0,,signoff --only drc seeds 6 to 9 in checkout C: 0 violations each; with the default draw and seeds 1 to 5: 89 of 182 windows read; 18 unchecked windows hold cells
speed-grade-layout,e000c57,pcl_search,final,22.1,0,5.5,0,0,,first 800 ps layout (clean checkout; make route-pcl); flow extraction; 4578 cells; SLVT 2.2%; utilization 54.5%; 295 hold buffers (176 ahead of wr_data_e11); SRAMs 27.6 to 30.7 ps ahead of the registers at FF
speed-grade-layout,e000c57,pcl_encoder,final,3.7,0,4.3,0,0,,first 800 ps layout; flow extraction; 13630 cells; SLVT 0.7%; utilization 55.8%; 679 hold buffers; west channel unused
speed-grade-layout,e000c57,pcl,eco,26.5,0,8.1,261,0,,first 800 ps layout; global route -5.8 ps; ECO took out 34 hold buffers; 16938 cells; SLVT 11.6%; utilization 83.8%; 261 gcell edges over the adjusted capacity and none short of tracks
speed-grade-layout,e000c57,pcl,flat,22.1,0,7.9,,,,flat timing at 800 ps of the routed levels (make flat-timing): met in both modes at both grades; keys into the encoder +68.0 ps setup and +38.7 ps hold at FF; every flat figure within its budget
release-2.0,c2adb39,pcl_search,signoff,39.9,0,8.1,0,0,,release run (clean checkout B: make signoff with --record): SIGNOFF PASS 27 checks at 1.06 GHz; pcl_search_1250 SIGNOFF PASS 27 checks (setup +39.9 ps at 800 ps); IR 0.38% and 0.45%; 4837 cells; 561 hold buffers
release-2.0,c2adb39,pcl_encoder,signoff,20.0,0,3.9,0,0,,release run: SIGNOFF PASS 27 checks at 1.06 GHz; pcl_encoder_1250 SIGNOFF PASS 27 checks (setup +7.8 ps at 800 ps); IR 0.42% and 0.49%; 13630 cells
release-2.0,c2adb39,pcl,signoff,108.5,0,4.3,0,0,,release run: SIGNOFF PASS 29 checks at 1.06 GHz; pcl_1250 SIGNOFF PASS 29 checks (setup +23.5 ps at 800 ps); IR 1.74% and 2.04% VSS; 160.6 mW at 1.25 GHz; every own check passed at both grades; checks-self-test 16 of 16; 176 min
release-2.0-bars,c2adb39,pcl_search,signoff,39.9,0,8.1,0,0,,signoff run --release in clean checkout D at both grades: SIGNOFF PASS 28 checks each
release-2.0-bars,c2adb39,pcl_encoder,signoff,20.0,0,3.9,0,0,,signoff run --release in checkout D at both grades: SIGNOFF PASS 28 checks each
release-2.0-bars,c2adb39,pcl,signoff,108.5,0,4.3,0,0,,signoff run --release in checkout D at both grades: SIGNOFF PASS 30 checks each (78 and 79 min)
drc-seeds-2.0,c2adb39,pcl_search,drc,,,,,0,,signoff --only drc seeds 1 to 9 on the release GDS in checkout B: 0 violations each; with the release run's draw: 96 of 156 windows read; 8 unchecked windows hold cells
drc-seeds-2.0,c2adb39,pcl_encoder,drc,,,,,0,,signoff --only drc seeds 1 to 9 on the release GDS in checkout B: 0 violations each; with the release run's draw: 92 of 182 windows read; 16 unchecked windows hold cells
drc-seeds-2.0,c2adb39,pcl,drc,,,,,0,,signoff --only drc seeds 1 to 5 on the release GDS in checkout B: 0 violations each; with the release run's draw: 554 of 1065 windows read; 9 unchecked windows hold cells of the top
recovery-trace,0fd752b,pcl_search,hold-report,,,,,,,release 2.0 layout: 561 hold buffers classified (233 SRAM data; 226 wr_data input registers); runs/recovery-first.rst
recovery-trace,0fd752b,pcl_encoder,hold-report,,,,,,,release 2.0 layout: 679 hold buffers classified; runs/recovery-first.rst
recovery-trace,0fd752b,pcl,hold-report,,,,,,,release 2.0 layout: 4389 hold buffers classified (1657 scan links across leaves; 960 SRAM data); clock offsets -66.1 to +15.0 ps at SS
recovery-working,87373ec,pcl_search,signoff-quick,53.4,0,13.9,,,,working layout: 11 checks PASS at both grades (setup +68.0 ps at 1.06 GHz); 202 hold buffers; 54.4% routed; 25.874 mW at 1.25 GHz
recovery-working,87373ec,pcl_encoder,signoff-quick,23.4,0,6.0,,,,working layout: 11 checks PASS at both grades (setup +67.5 ps at 1.06 GHz); 516 hold buffers; 55.8% routed; IR 0.33% at 1.25 GHz; M5 straps 2.16 um
recovery-working,87373ec,pcl,signoff-quick,68.2,0,7.4,,,,working layout: 11 checks PASS at both grades (setup +189.9 ps at 1.06 GHz); 294 hold buffers; clock offsets -6.9 to +2.9 ps at SS; flat +43.7 ps setup and +7.0 ps hold at 1.25 GHz
release-2.1,771ddb1,pcl_search,signoff,68.0,0,13.9,0,0,,release run (clean checkout B: make signoff with --record): SIGNOFF PASS 27 checks at 1.06 GHz; pcl_search_1250 SIGNOFF PASS 27 checks (setup +53.4 ps at 800 ps); IR 0.29% and 0.34%; 4524 cells; 202 hold buffers
release-2.1,771ddb1,pcl_encoder,signoff,67.5,0,6.0,0,0,,release run: SIGNOFF PASS 27 checks at 1.06 GHz; pcl_encoder_1250 SIGNOFF PASS 27 checks (setup +23.4 ps at 800 ps); IR 0.28% and 0.33%; 13434 cells; 516 hold buffers
release-2.1,771ddb1,pcl,signoff,189.9,0,7.4,19,0,,release run: SIGNOFF PASS 29 checks at 1.06 GHz; pcl_1250 SIGNOFF PASS 29 checks (setup +68.2 ps at 800 ps); IR 1.74% and 2.04% VSS; 160.5 mW at 1.25 GHz; 294 hold buffers; every own check passed at both grades; checks-self-test 22 of 22; 125 min
release-2.1-bars,771ddb1,pcl_search,signoff,68.0,0,13.9,0,0,,signoff run --release in clean checkout D at both grades: SIGNOFF PASS 28 checks each
release-2.1-bars,771ddb1,pcl_encoder,signoff,67.5,0,6.0,0,0,,signoff run --release in checkout D at both grades: SIGNOFF PASS 28 checks each
release-2.1-bars,771ddb1,pcl,signoff,189.9,0,7.4,19,0,,signoff run --release in checkout D at both grades: SIGNOFF PASS 30 checks each (56 and 57 min); hand-off SHA256SUMS equal to checkout B's
release-2.1-mutants,771ddb1,pcl_search,mutants,,,,,,,seeds 1 to 3 at pcl_search_1250: locked bench 28/30 20/20; 27/30 19/20; 28/30 19/20 (with own benches 29/30 on seed 1)
release-2.1-mutants,771ddb1,pcl,mutants,,,,,,,seeds 1 to 3 at pcl_1250: locked bench 27/30 20/20; 30/30 19/20; 29/30 19/20 (with own benches 30/30 on seed 3)
release-2.0-rebuild,c2adb39,pcl,handoff,,,,,,,clean checkout E for release 2.1: make -j 2 route-pcl and make handoff; SHA256SUMS 67591553...4108b1 as released
budgets-2.2-layout1,uncommitted,pcl,flat_timing,66.6,0,9.4,304,0,,working layout 1 of release 2.2 (RTL mend; top label hold 45 ps; shift scan 5300 ps; search labels 555 ps at 1.25 GHz): search made again (4710 cells; hold 1.6 ps at FF in the flow); flat +66.6 / +9.4 ps at 1.25 GHz; misses: u_search3 func scan in 524.0 against 522 ps
budgets-2.2-layout2,uncommitted,pcl,flat_timing,39.6,0,9.0,372,0,,working layout 2: search scan ports with the labels' 555 ps; misses: u_search1 match_* -14.7 against -13 ps at both grades; u_encoder func scan in 526.3 against 522 ps
budgets-2.2-layout3,uncommitted,pcl_encoder,eco,-5.4,-5.4,3.7,0,0,,working layout 3: match registers held; search labels 570 ps; scan func 580 ps at both partitions; encoder made again missed setup by 5.4 ps at key_dst_addr[28] (HB4 and HB3 hold chain at SS); flat miss u_search3 label_* 573.5 against 570 ps; top overflow 40
budgets-2.2-layout4,e7a8759,pcl,flat_timing,41.6,0,6.9,282,0,,working layout 4 = release layout: encoder budgets as released (DEF byte-identical to release 2.1); search labels 605 ps and scan 600 ps at 1.25 GHz; label registers held at 60 ps; every flat figure within its budget; search 276 hold buffers, encoder 516, top 514
release-2.2,e7a8759,pcl_search,signoff,75.1,0,13.2,0,0,,release run (clean checkout B: make signoff with --record): SIGNOFF PASS 27 checks at 1.06 GHz; pcl_search_1250 SIGNOFF PASS 27 checks (setup +15.0 ps at 800 ps); IR 0.29% and 0.34%; 4616 cells; 276 hold buffers
release-2.2,e7a8759,pcl_encoder,signoff,67.5,0,6.0,0,0,,release run: SIGNOFF PASS 27 checks at 1.06 GHz; pcl_encoder_1250 SIGNOFF PASS 27 checks (setup +23.4 ps at 800 ps); IR 0.28% and 0.33%; 13434 cells; 516 hold buffers; layout byte-identical to release 2.1
release-2.2,e7a8759,pcl,signoff,166.3,0,8.8,282,0,,release run: SIGNOFF PASS 29 checks at 1.06 GHz; pcl_1250 SIGNOFF PASS 29 checks (setup +47.1 ps at 800 ps); IR 1.74% and 2.04% VSS; 160.7 mW at 1.25 GHz; 514 hold buffers; every own check passed at both grades; checks-self-test 23 of 23; 126 min
release-2.2-bars,e7a8759,pcl_search,signoff,75.1,0,13.2,0,0,,signoff run --release in clean checkout D at both grades: SIGNOFF PASS 28 checks each
release-2.2-bars,e7a8759,pcl_encoder,signoff,67.5,0,6.0,0,0,,signoff run --release in checkout D at both grades: SIGNOFF PASS 28 checks each
release-2.2-bars,e7a8759,pcl,signoff,166.3,0,8.8,282,0,,signoff run --release in checkout D at both grades: SIGNOFF PASS 30 checks each (52 min); hand-off SHA256SUMS equal to checkout B's (2ab63cb5...76c511b)
release-2.1-rebuild,8b3db21,pcl,handoff,,,,19,,,clean checkout for release 2.2: make -j 2 route-pcl, make flat-timing (page as committed) and make handoff; SHA256SUMS 1f128158...60bf5d as released
