run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,commit,note
first_synthesis,xpic_beam,synthesis TAPS=4,-0.12,,,,,677638,f5a2a98,layout estimate of synthesis; TAPS default 4 in the work tree
first_synthesis,xpic_beam,synthesis TAPS=3,-0.25,,,,,593490,f5a2a98,layout estimate of synthesis; chosen
first_synthesis,xpic_beam,synthesis TAPS=2,-0.25,,,,,512481,f5a2a98,layout estimate of synthesis
placement_0,xpic_beam,placement TAPS=4,0.320,0.000,-0.757,,,758395,700d7f4,slow corner; cells and SRAMs; utilization 59.2%
placement_0,xpic_top,placement,-1.172,-57.08,-0.57,,,556788,700d7f4,co-beam stage spread over 2.7 mm; utilization 62.9%
placement_1,xpic_beam,placement TAPS=3,0.497,0.000,-0.76,,,661792,6c84850,slow corner; utilization 58.9%
placement_1,xpic_top,placement,0.129,0.000,-0.41,,,557225,6c84850,east region for the co-beam stage; utilization 58.4%
partition_route_1,xpic_beam,5_cts,0.405,0.000,0.100,,,689875,8a72d17,worst of func and shift at slow and fast; placement parasitics; 6 scan chains
partition_route_1,xpic_beam,6_grt,0.502,0.000,0.098,0,,690562,8a72d17,global routes; 0.483 and hold -0.012 before repair; no antenna left
partition_route_1,xpic_beam,6_route,0.520,0.000,0.067,0,0,690562,8a72d17,extracted; router violations 0
partition_route_1,xpic_beam,final,0.520,0.000,0.067,0,0,690563,8a72d17,extracted; 39048 fill cells; utilization 61.5%; signoff drc lvs routing antenna crossings PASS
partition_route_1,xpic_beam,sign-off slack,0.562,0.000,0.045,0,,690563,8a72d17,signoff slack electrical clocks PASS on final.def
top_route_1,xpic_top,placement,0.275,0.000,,,,556321,cbea20e,final views of the partition; utilization 58.3%
top_route_1,xpic_top,5_cts,0.211,0.000,0.100,,,570223,cbea20e,worst of func and shift at slow and fast; placement parasitics; chains 24 to 28
top_route_1,xpic_top,6_grt,0.174,0.000,0.034,0,,581151,cbea20e,global routes; -0.246 and hold -0.010 before repair; 1322 partition diodes
top_route_1,xpic_top,6_route,0.089,0.000,0.097,0,0,596703,cbea20e,extracted; repair on routed wires from -0.037; router violations 0
top_route_1,xpic_top,final,0.089,0.000,0.097,0,0,596703,cbea20e,extracted; 32945 fill cells; utilization 62.5%; partitions' GDS merged
top_route_1,xpic_top,sign-off slack,0.177,0.000,0.129,0,,596703,cbea20e,signoff slack electrical clocks PASS on final.def
signoff_beam_1,xpic_beam,sign-off whole run,0.562,0.000,0.045,0,0,690563,8a72d17,26 checks pass; gatesim constrained and record fail; gatesim passes from a90192e
route_check_1,xpic_top,6_route,-0.004,-0.007,0.123,0,0,,b4a7594,route check: slack fault; co-beam product path
route_check_1,xpic_top,6_route,0.046,0.000,0.106,0,0,598729,b713390,setup margin kept at route repair; route check clean
top_pass1,xpic_top,sign-off slack,-0.074,,,,,,b713390,deskew compare after partition pin; rtl check unpaired arrays; lvs needs partition run
flat_timing_1,flat,final,0.089,0.000,-0.050,,,,b713390,shift hold at fast corner on 56 lane-to-core endpoints; builds of partition_route_1 and top_route_1
floorplan_2,xpic_beam,final,0.552,0.000,0.049,0,0,691524,6a9f2d0,trial 1: outline 814.56 x 1338.12; utilization 66.2%
floorplan_2,xpic_top,final,-0.069,-0.212,0.115,0,0,594449,6a9f2d0,trial 1: die 3458.88 x 1729.44; utilization 66.2%; co-beam product path
floorplan_2,xpic_beam,final,0.372,0.000,0.056,0,0,690374,6a9f2d0,trial 2: shift latency in hold repair; utilization 66.1%
floorplan_2,xpic_top,final,0.007,0.000,0.100,0,0,601692,6a9f2d0,trial 2: second setup pass and repair settings; utilization 67.0%
floorplan_2,xpic_top,final,0.163,0.000,0.111,0,0,610331,f9f4ddb,trial 3: deskew input register; utilization 67.9%
flat_timing_1,flat,final,0.163,0.000,0.055,,,,f9f4ddb,all limits met; core_clk 1.901 ns insertion 0.476 ns skew
signoff_beam_2,xpic_beam,sign-off whole run,0.434,0.000,0.043,0,0,690374,7fb0bd3,SIGNOFF PASS; 29 checks pass
signoff_top_1,xpic_top,sign-off whole run,0.098,0.000,0.112,0,0,610331,6189942,SIGNOFF PASS; 30 checks pass
make_signoff_1,both,sign-off from a clean checkout,0.098,0.000,0.043,0,0,,3a72124,SIGNOFF PASS at both levels; 8 project checks pass; 58 min
signoff_rc_1,flat,final,0.002,0.000,0.035,,,,3fd15cb,flat timing on sign-off's corner parasitics; was 0.163 on the router's
closure_1,xpic_top,6_grt,-0.231,-3.017,-0.108,11,,,bfaa51f,channels 39.84 um; overflow in the east margin beside the weight store
closure_1,xpic_top,final,0.227,0.000,0.117,0,0,471125,bfaa51f,DAC pins below the weight store; utilization 67.7%
closure_1,xpic_beam,sign-off whole run,0.434,0.000,0.043,0,0,498216,6e38577,SIGNOFF PASS; 29 checks; ECO stage passed the database unchanged
closure_1,xpic_top,sign-off whole run,0.147,0.000,0.140,0,0,471125,6e38577,SIGNOFF PASS; 31 checks; rebuilt views; extra DRC rules
closure_1,flat,final,0.004,0.000,0.006,,,,6e38577,func setup slow 0.004; shift hold fast 0.006; core_clk derated spread 0.727 ns
release_1,both,release from a clean checkout,0.147,0.000,0.043,0,0,,e24905c,make signoff and signoff run --release PASS at both levels; hand-off read back
recovery_1 A,xpic_beam,global route,0.340,0.000,0.098,0,,,ee137c4,working copy: placement keeps no repair of the timing-driven passes; 29521 cells against 29335; not carried
recovery_1 B,xpic_top,global route,0.003,0.000,0.026,0,,,ee137c4,working copy: the same at the top; 28656 cells against 28818; not carried
recovery_1 C,xpic_top,ECO,-0.207,,0.085,0,0,,ee137c4,working copy: setup margin 0.15 from the tree on with DAC region and routed hold margin 0.05; ECO did not close
recovery_1 D,xpic_top,ECO,0.035,0.000,0.076,0,0,,ee137c4,working copy: DAC region and routed hold margin 0.05; 30348 cells; flat shift hold -0.019
recovery_1 E,xpic_top,ECO,-0.553,,0.073,0,0,,ee137c4,working copy: D with transmit inputs in the hold allowance; 30771 cells; ECO did not close
recovery_1 F,xpic_top,ECO,0.029,0.000,0.123,0,0,,ee137c4,working copy: DAC region and scan_in hold allowance; 30881 cells; flat setup 0.029 shift hold 0.021
recovery_1 G,xpic_top,ECO,-0.184,,0.122,0,0,,ee137c4,working copy: F without forced partition diodes; 29640 cells; ECO did not close
recovery_1 H1,xpic_top,ECO,0.007,0.000,0.118,0,0,,ee137c4,working copy: F with transmit inputs in the shift allowance; 31211 cells; flat setup 0.007 hold 0.035
recovery_1 H2,xpic_top,ECO,-0.043,,0.113,0,0,,ee137c4,working copy: H1 without forced diodes; 30278 cells; ECO did not close
recovery_1 I1,xpic_top,ECO,0.046,0.000,0.110,0,0,,ee137c4,working copy: flat reference in repair; 30789 cells; flat setup 0.046 hold 0.035
recovery_1 I2,xpic_top,ECO,0.087,0.000,0.112,0,0,461699,cbf0257,I1 without forced diodes; 29574 cells; flat setup 0.112 hold 0.035; carried
recovery_1 I2,xpic_top,sign-off slack,0.298,0.000,0.120,0,0,461699,cbf0257,signoff --only slack electrical clocks sdc antenna rebuilt: PASS
recovery_1 I2,flat,final,0.112,0.000,0.035,,,,cbf0257,func setup slow 0.112; hold fast 0.035 in both modes; core_clk derated spread 0.703 ns
release_1_1,both,release from a clean checkout,0.298,0.000,0.043,0,0,,33729bf,make signoff and signoff run --release PASS at both levels with lock; hand-off read back; top power 138.710 mW
eco_mute_1 A,xpic_top_mute,ECO on release 1.1's final top,0.082,0.000,0.099,,0,,c2b5b96,new flip-flops on nets named as leaves; flat core_clk skew 1.444 ns (limit 0.8): two of them clock a partition pin and clock gates
eco_mute_1 B,xpic_top_mute,ECO on release 1.1's final top,0.083,0.000,0.099,,0,,61f9a3c,two new leaf buffers and one cluster of transfer flip-flops (work tree); flat func setup 0.088 ns with the scan link on u_cobeam.sample[4] and 0.092 ns with it moved
eco_mute_1 C,xpic_top_mute,ECO on release 1.1's final top,0.082,0.000,0.099,,0,464731,8a24fb3,kept: five leaf buffers and a copy per beam among its registers; 270 cells added and none moved; flat func setup 0.103 ns; sign-off slack 0.256 / 0.119 ns
release_1_2,both,release from a clean checkout,0.256,0.000,0.043,0,0,,55bc54e,make signoff then signoff run --release PASS at both levels with lock; hand-off read back; top power 138.93 mW; ECO 270 cells added and none moved
ci_time_1 rehearsal 1,both,CI rehearsal alone to final databases and checks,,,,,,,b806969,green in 4190 s; three function sign-off runs one after another at -j 4 set the total
ci_time_1 rehearsal 2,both,CI rehearsal alone to final databases and checks,,,,,,,8c6ebb7,green in 848 s; function runs side by side at -j 12 for each level; final DEFs byte-equal to the release's so flow figures as release_1_2
mutant_draws_1,xpic_top_mute,mutant check with seeds 11 12 13,,,,,,,9d0d3cc,all modules 73.3% / 90% / 70% (bar 85%) and control 75% / 75% / 65% (bar 70%): seeds 11 and 13 fail; default draw 96.7% / 90%
mutant_draws_1,xpic_beam,mutant check with seeds 11 12 13,,,,,,,9d0d3cc,all modules 83.3% / 93.3% / 93.3% (bar 85%) and control 70% / 85% / 85% (bar 70%): seed 11 fails; default draw 100% / 95%
bench_1_3,both,make signoff from a clean checkout,,,,,,,d4f04dc,SIGNOFF OPEN at both levels: bench coverage mutants gatesim open by finding V1 (realign fails on the released RTL); faults 12 of 12; hand-off stopped on the OPEN verdict
bench_1_3 draws,xpic_beam,mutant check of draws default 11 12 13 21 22 23,,,,,,,37b5aef,all 100 / 86.7 / 96.7 / 93.3 / 73.3 / 96.7 / 80 % (bar 85) and control 95 / 80 / 100 / 100 / 90 / 90 / 95 % (bar 70) on the bench without the V1 check; draws 21 and 23 fail
bench_1_3 draws,xpic_top_mute,mutant check of draws default 11 12 13 21 22 23,,,,,,,37b5aef,all 96.7 / 86.7 / 96.7 / 80 / 93.3 / 90 / 80 % (bar 85) and control 90 / 80 / 75 / 85 / 100 / 95 / 90 % (bar 70) on the bench without the V1 check; draws 13 and 23 fail
eco_session_1,xpic_top_session,ECO session_report on release 1.2's routed top,0.082,,0.098,,0,,673bc7f,flow figures on its own extraction: 3 cells added and 7 nets routed again; slacks as release 1.2's
release_1_3,both,make signoff from a clean checkout at the release bars,0.256,,0.119,,0,,a9a8c40,SIGNOFF PASS xpic_beam (31) and xpic_top_session (34; frozen; faults 13 of 13; record 17 of 17); 10 project checks pass; databases of releases 1.1 and 1.2 byte-equal to release 1.2's
bench_1_3 final draws,xpic_beam,mutant check of draws 11 12 13 21 22 23 on the final bench,,,,,,,a9a8c40,all 86.7 / 96.7 / 93.3 / 76.7 / 96.7 / 76.7 % (bar 85) and control 80 / 100 / 100 / 95 / 90 / 95 % (bar 70); default 100 / 95 in the release run; draws 21 and 23 fail
bench_1_3 final draws,xpic_top_session,mutant check of draws 11 12 13 21 22 23 on the final bench,,,,,,,a9a8c40,all 86.7 / 96.7 / 76.7 / 93.3 / 93.3 / 86.7 % (bar 85) and control 80 / 75 / 80 / 100 / 100 / 95 % (bar 70); default 96.7 / 90 in the release run; draw 13 fails
ci_time_3,both,CI rehearsal alone from a fresh clone,,,,,,,ebd6c43,green in 1001 s (limit 1800 s)
release_1_3 second run,both,make signoff from a clean checkout at the release bars,0.256,,0.119,,0,,dc39a5e,SIGNOFF PASS xpic_beam (31) and xpic_top_session (34; frozen; faults 13 of 13; record); 10 project checks pass; databases of all levels byte-equal to the first run's (a9a8c40)
bench_1_3 draws on dc39a5e,xpic_beam,mutant check of draws 11 12 13 21 22 23 on the final bench,,,,,,,dc39a5e,all 86.7 / 96.7 / 93.3 / 76.7 / 96.7 / 80.0 % (bar 85) and control 80 / 100 / 100 / 95 / 90 / 95 % (bar 70); default 100 / 95 in the release run; draws 21 and 23 fail; B23-24 caught
bench_1_3 draws on dc39a5e,xpic_top_session,mutant check of draws 11 12 13 21 22 23 on the final bench,,,,,,,dc39a5e,all 86.7 / 96.7 / 76.7 / 93.3 / 93.3 / 86.7 % (bar 85) and control 80 / 75 / 85 / 100 / 100 / 95 % (bar 70); default 96.7 / 90 in the release run; draw 13 fails; E13-101 caught
bench_1_3 time alone,both,signoff --only bench on an idle machine,,,,,,,dc39a5e,rtl_simulation_s 32.9 (xpic_beam) and 34.0 (xpic_top_session) against 40
ci_time_4 first,both,CI rehearsal alone from a fresh clone on the replacement machine,,,,,,,08c94c9,failed in 428 s at the floorplan check: no module named tkinter (python3-tk not installed by .ci/run)
ci_time_4,both,CI rehearsal alone from a fresh clone on the replacement machine,,,,,,,0988e22,green in 864 s (limit 1800 s)
release_1_3 confirmation,both,make signoff alone from a clean checkout on the replacement machine,0.256,,0.119,,0,,0988e22,SIGNOFF PASS xpic_beam (31) and xpic_top_session (34; frozen; faults 13 of 13; record) in 2859 s; 10 project checks pass; final DEF and netlist digests of every level equal to the release run's; bench 24.1 / 34.8 s
respin_2_0 islands A,xpic_beam,global route,,,,1,,,56edfa0,working tree after this commit; first islands (19 cells); one Metal4 edge one track over the margin at 554.4 756.0 beside the island at 586 780 in the LMS column (local density 0.77)
respin_2_0 islands B,xpic_beam,final,0.363,0,0.049,0,0,507388,afb600f,island at 606 780; routed utilization 66.9%
respin_2_0 islands A,xpic_top,global route,-0.354,-2.052,0.080,0,,,afb600f,co-beam islands at 1480 and 1625 inside the multiplier array; route entry check stopped it; nets beside the islands detoured to 480 and 700 um
respin_2_0 no islands,xpic_top,global route,0.074,0,0.016,0,,,afb600f,experiment: the same top without islands
respin_2_0 islands B,xpic_top,global route,0.054,0,0.074,0,,,afb600f,experiment: co-beam islands in the band's bottom and top rows (with the first partition)
respin_2_0 islands B2,xpic_top,global route,,,,1,,,afb600f,working tree after this commit; 21-cell islands; one Metal4 edge over at 2757.6 1440.0 beside the island at 2730 1487 over partition 3's deskew pins
respin_2_0 islands C1,xpic_top,global route,,,,2,,,afb600f,working tree after this commit; islands under the weight store at 1525 (2800 3060 3310); two Metal3 edges over at the channel above partition 3's deskew pins
respin_2_0 islands C2,xpic_top,global route,-0.092,-0.545,0.062,0,,,afb600f,working tree after this commit; experiment: 2730 at 1525; weight store address paths to the SRAM lost 0.36 ns beside the islands at the SRAM's pin edge
respin_2_0 channel reserve,xpic_top,global route,,,,2236,,,afb600f,working tree after this commit; experiment: no routing reserve in the channels by region adjustment; discarded
respin_2_0 islands D,xpic_top,final,0.035,0,0.103,0,0,469848,40c5ed0,islands under the weight store at 1487 (2660 2990 3310); ECO stage took setup at the sign-off corners from -0.038 to +0.035 ns (dac_data[38]); flat setup +0.109 ns hold +0.037 ns; pins moved from release 1.3's
respin_2_0 islands X5,xpic_top,final,0.073,0,0.117,0,0,461150,c60b933,islands at 2990 and 3310 under the store and 2540 1668; route repair 0.20 ns and ECO aim 0.15 ns; sign-off setup -0.100 to +0.073 ns by the ECO stage; flat +0.117 ns; sign-off antenna failed on three u_beam0 scan-input nets
respin_2_0 diodes,xpic_top,final,0.154,0,0.126,0,0,462237,bcefaf4,diode on each partition scan input; ECO stage -0.011 to +0.154 ns; flat setup +0.154 ns hold +0.037 ns; core_clk skew 0.644 ns
respin_2_0 signoff beam,xpic_beam,signoff,0.466,0,0.052,,0,507959,bcefaf4,SIGNOFF PASS (30 checks); power 28.10 mW; recorded
respin_2_0 signoff top,xpic_top,signoff,0.288,0,0.140,,0,462237,bcefaf4,SIGNOFF FAIL on parasitics power and ir only: 24 diode nets named with bus brackets lost their parasitics; faults 13 of 13; renamed in 656c349 and the three checks run again (power 141.87 mW); recorded
release_2_0 first run,both,make signoff alone from a clean checkout,0.288,,0.140,,0,,41cada9,SIGNOFF PASS xpic_beam (31) and xpic_top (33; faults 13 of 13; record) in 2628 s; check-handoff failed on the spare cells' open outputs (read-back rule); 9 of 10 project checks pass
release_2_0,both,make signoff alone from a clean checkout,0.288,,0.140,,0,,e89329c,SIGNOFF PASS xpic_beam (31) and xpic_top (33; faults 13 of 13; record) in 2442 s; 10 project checks pass; final DEF and netlist digests equal to the first run's and the recorded build's; bench 21.5 / 25.1 s
ci_time_5,both,CI rehearsal alone from a fresh clone,,,,,,,e89329c,green in 708 s (limit 1800 s)
limits_2_0 rebuild,both,make check-mtbf then check-gray from an empty build folder,,,,,,,c5f6300,final DEF and netlist digests equal to the release record; MTBF weakest 1.1e7 years and all 26 crossings 1.6e6 years; Gray worst at slow 2.679 / 0.410 ns; 429 s with the build
limits_2_0 size,both,signoff --only lock size at the planned sizes 24000 / 20000,,,,,,,3cf0619,PASS: xpic_beam 24186 logic cells (bar 36000); xpic_top 20337 (bar 30000)
limits_2_0 signoff,both,make signoff on the built release 2.0 databases,0.288,,0.140,,0,,3cf0619,SIGNOFF PASS xpic_beam (31) and xpic_top (33; faults 13 of 13; record 17 of 17) at the planned sizes 24000 / 20000 in 2132 s; 10 project checks pass; bench 21.3 / 23.1 s
ci_time_6,both,CI rehearsal alone from a fresh clone,,,,,,,5766b0e,green in 650 s (limit 1800 s); the flow's check-mtbf and check-gray left doc/mtbf.rst and doc/gray_buses.rst as committed
