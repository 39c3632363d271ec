run,commit,stage,drift_max,instances,logic_cells,registers,cell_area_um2,macro_area_um2,wns_ps,tns_ps,hold_ps,overflow,drc,result
first_synthesis,3766349,synthesis,7,33569,33539,7098,4759.5,13759.4,2,0,,,,netlist written; estimate of the layout meets 1111 ps
first_synthesis_w5,3766349,synthesis,5,29136,,6738,4254.3,13759.4,0,0,,,,trial on a copy of the RTL; netlist written
first_synthesis_w6,3766349,synthesis,6,31336,,6918,4507.7,13759.4,6,0,,,,trial on a copy of the RTL; netlist written
first_synthesis_w8,3766349,synthesis,8,,,,,,,,,,,trial on a copy of the RTL; failed at elaboration (survivor word)
synthesis_w8,9b17d8c,synthesis,7,33329,33299,7044,4733.5,13759.4,2,0,,,,netlist written after the survivor word change
synthesis_w8_trial,9b17d8c,synthesis,8,35381,35351,7216,4979.5,13759.4,2,0,,,,trial on a copy of the RTL; netlist written
synthesis_drift8,318cb5e,synthesis,8,35283,35253,7216,4960.5,13759.4,1,0,,,,netlist written at the chosen W = 8
clock_tree_regions,e97c3c7,cts,7,40119,,,,,46.5,0,-29.3,,,clock tree skew 117 ps and hold repair out of room: the unit regions kept every new cell out
route_w7,0b05de2,final,7,42571,,,,,63.5,0,13.6,33,0,routed with no router violation; 33 tracks over the held-back capacity
route_w8_trial,fee1ee5,final,8,44563,,,,,112.5,0,6.1,18,0,sign-off slack and clocks pass; 11 ports without a buffer
route_w8,ed252fe,final,8,43568,35253,7301,6255.3,13981.0,52.9,0,12.1,6,0,first whole sign-off: FAIL on drc (M6.W.2 at the SRAM straps); exceptions and record
signoff_w8,f06404e,final,8,43327,34889,7222,6227.9,13981.0,64.7,0,12.3,2,0,whole sign-off FAIL: drc (M6.W.2 at the SRAM straps) and 10 slew misses on scan_en's tree
signoff_w8_slew,983aa09,final,8,42690,34889,7222,6162.4,13981.0,64.3,0,11.8,0,0,whole sign-off FAIL: drc and 27 slew misses on scan_en's tree
signoff_w8_scan_out,200d766,final,8,43094,34889,7222,6202.8,13981.0,,,,,0,whole sign-off FAIL: drc and 16 scan outputs without a port buffer; sign-off setup +57.1 ps and hold +3.6 ps (see signoff_w8_final)
signoff_w8_final,7a76b17,final,8,43204,34889,7222,6209.9,13981.0,42.9,0,6.9,2,0,whole sign-off: 27 checks pass; drc fails on M6.W.2 at the SRAM straps (pending)
signoff_pass,be08b95,final,8,43166,34889,7222,6232.7,13981.0,75.1,0,13.4,2,0,"whole sign-off: SIGNOFF PASS, 28 checks passed"
layout_rebuild,c276ee1,final,8,43166,,7222,6232.7,13981.0,75.1,0,13.4,2,0,layout stages rebuild on content; the final DEF is byte for byte signoff_pass's
outline_t1,b78018a,grt,8,43613,,7257,6283.4,13981.0,38.5,0,14.9,10,,4:3 outline with abutted SRAMs and wider BMU and ACS regions; placed setup +9.8 ps against +52.7; spares 2.92%
outline_t1_s2,b78018a,grt,8,43231,,7257,6254.8,13981.0,28.9,0,15.0,0,,outline_t1 with placement seed 2
outline_t1_s3,b78018a,grt,8,43816,,7257,6285.6,13981.0,30.3,0,15.2,0,,outline_t1 with placement seed 3
outline_ref_s2,b78018a,grt,8,43706,,7244,6280.4,13981.0,40.3,0,15.1,2,,1.218 outline with placement seed 2 (see outline_t2)
outline_ref_s3,b78018a,grt,8,42840,,7244,6186.9,13981.0,65.4,0,15.0,3,,1.218 outline with placement seed 3 (see outline_t2)
outline_ref_s4,b78018a,grt,8,43349,,7244,6232.5,13981.0,25.3,0,15.1,0,,1.218 outline with placement seed 4 (see outline_t2)
outline_ref_s5,b78018a,grt,8,43920,,7244,6301.1,13981.0,37.9,0,14.6,12,,1.218 outline with placement seed 5 (see outline_t2)
outline_t2,b78018a,grt,8,43624,,7235,6258.3,13981.0,30.0,0,14.9,0,,4:3 outline with regions at their former fill and a 27.6 um input channel; equal to the 1.218 outline over five seeds; the DEF's rows leave out the west input column
outline_t2_s2,b78018a,grt,8,43176,,7235,6221.7,13981.0,36.1,0,15.0,1,,outline_t2 with placement seed 2
outline_t2_s3,b78018a,grt,8,43978,,7235,6280.3,13981.0,32.7,0,15.0,0,,outline_t2 with placement seed 3
outline_t2_s4,b78018a,grt,8,43332,,7235,6233.8,13981.0,73.2,0,15.0,0,,outline_t2 with placement seed 4
outline_t2_s5,b78018a,grt,8,44095,,7235,6302.5,13981.0,52.2,0,15.1,1,,outline_t2 with placement seed 5
outline_t3,b78018a,grt,8,43402,,7235,6232.5,13981.0,38.5,0,15.0,0,,stacks 1.392 um from the core edges: the rows over the columns are still cut whole; the checks take the core from the die
outline_t3_s2,b78018a,grt,8,42939,,7235,6188.1,13981.0,41.1,0,15.1,0,,outline_t3 with placement seed 2
outline_t4,b78018a,final,8,43624,,7235,6258.3,13981.0,40.7,0,11.0,0,8,outline_t2 routed: 8 M4 spacing violations where abutted SRAMs meet
outline_t5,b78018a,final,8,43398,,7235,6249.6,13981.0,46.8,0,7.3,0,8,one free M4 track between SRAMs: 8 M4 spacing violations between their obstructions
outline_t6,b2a09c3,final,8,42801,,7235,6202.6,13981.0,41.8,0,10.2,1,0,two free M4 tracks between SRAMs: 0 router violations; sign-off of timing and layout passes (setup +56.9 ps and hold +10.3 ps); adopted
clock_trunk_hold15,9431c95,final,8,43454,,7244,6270.9,13981.0,47.6,0,6.9,2,0,trial: the trunk of 5211f4f with the hold repair at 15 ps; an SRAM data input at 6.9 ps at FF
clock_trunk_hold25,9431c95,final,8,45985,,7244,6446.0,13981.0,48.0,0,18.3,2,0,trial: the trunk of 5211f4f with the hold repair at 25 ps
clock_trunk,5211f4f,final,8,47994,,7244,6595.4,13981.0,51.4,0,23.5,1,0,"trunk with balanced taps and the hold repair at 30 ps; sign-off of timing passes: setup +62.9 ps, hold +23.6 ps, clock skew 28.1 ps"
clock_trunk_setup,b6abace,final,8,48369,,7244,6636.8,13981.0,85.5,0,22.8,1,0,"setup repair after the tree at 40 ps; sign-off of timing passes: setup +101.2 ps, hold +21.9 ps, clock skew 27.4 ps"
clock_trunk_grt_setup,4c5a9d3,final,8,49558,,7235,6742.4,13981.0,75.5,0,24.3,3,0,trial on the 4:3 outline of b2a09c3: global-route setup repair at 40 ps in place of 10 (+40.7 ps before)
clock_trunk_4to3,a3dbe2c,final,8,49364,,7235,6748.4,13981.0,59.4,0,23.8,1,0,"trunk on the 4:3 outline; sign-off of timing passes: setup +74.7 ps, hold +21.4 ps, but clock skew 44.6 ps behind the ICGx1 gates"
clock_trunk_gate_roots,a3dbe2c,final,8,48983,,7235,6688.2,13981.0,53.6,0,24.7,4,0,trial: each gate's first buffer moved next to its gate; register arrivals still 49 ps apart at SS; dropped
clock_trunk_tap24,987751e,final,8,49411,,7235,6722.5,13981.0,67.1,0,22.4,5,0,"taps kept at BUFx24; sign-off of timing passes: setup +81.8 ps, hold +23.9 ps, clock skew 46.7 ps"
clock_trunk_final,4fa3dec,final,8,47946,,7235,6589.3,13981.0,66.1,0,23.1,2,0,"clock gates ICGx3; sign-off of timing passes: setup +77.5 ps, hold +20.9 ps, clock skew 25.2 ps, port skew 8.4 ps"
a1_eco,dc4af76,final,8,49376,,7235,6932.0,13981.0,59.4,0,23.7,,0,"ECO of changes A and B on the A0 layout of a3dbe2c: 27 and 28 spares, no cell added, moved or resized, 142 nets rerouted of which 11 untouched by the change; sign-off design, bench, logic and timing pass but for frozen layer/M1 (vias compared by net; GDS at M1 and below unchanged); the equivalence checker ends undecided"
a1_equivalence,1eb24be,final,8,,,7235,,,65.9,0,23.1,,0,"A1 ECO on A0 rebuilt at 1eb24be, with the final timing of clock_trunk_final; the equivalence checker, guided by the patched RTL's synthesis stages renamed to the ECO's registers, proves A1 equal to the patched RTL (16 s) and A0's placed and final netlists equal to the RTL (16 and 14 s); copies of A1 with one fault each fail (exit 1)"
signoff_final_a0,1ed205f,final,8,47946,34889,7235,6589.3,13981.0,77.5,0,20.9,1,0,"make signoff from a clean checkout: SIGNOFF PASS, 28 checks passed; own checks pass"
signoff_final_a1,1ed205f,final,8,47946,,7235,6589.3,13981.0,77.5,0,20.9,1,0,"make signoff, A1 ECO: SIGNOFF OPEN, 28 passed, frozen layer/M1 open (fault of the command); own checks pass"
release_a0,d578ad7,final,8,47946,34889,7235,6589.3,13981.0,77.5,0,20.9,1,0,"signoff run --release on the layout of signoff_final: SIGNOFF PASS, 29 checks passed"
release_a1,d578ad7,final,8,47946,,7235,6589.3,13981.0,77.5,0,20.9,1,0,"signoff run --release on A1: SIGNOFF FAIL on frozen layer/M1 alone (fault of the command), 29 passed"
a1_layers_m2m3,c1b37bb,final,8,,,,,,-31.3,,23.1,,0,"A1 ECO with every other net held, touched nets on M2-M3 (ECO_LAYERS): routes clean; 416 ps slew on the event's wire"
a1_layers_m2m4,c1b37bb,final,8,,,,,,-1.8,,23.1,,0,"as a1_layers_m2m3 on M2-M4: 366 ps slew on the event's wire"
a1_layers_m2m5,c1b37bb,final,8,,,,,,-38.2,,23.1,,0,"as a1_layers_m2m3 on M2-M5: 354 ps slew on the event's wire"
a1_layers_m2m6,c1b37bb,final,8,,,,,,66.0,,23.1,,0,"as a1_layers_m2m3 on M2-M6, adopted: no pin over the slew limit; frozen nets_rerouted 131"
a1_layers_m2m4_slack,c1b37bb,final,8,,,,,,61.6,,23.1,,0,"M2-M4 with a trial stage not kept (gates beside their tightest A0 input, decode by place, event repeater): sign-off slack +77.2 ps, electrical failed, 510 ps slew on reg_write_data[8] output"
a1_layers_m2m4_centroid,c1b37bb,final,8,,,,,,30.8,,23.1,,0,"as a1_layers_m2m4_slack with the write gate at its inputs' centroid: 5 pins over the slew limit, 431 ps"
a1_layers_m2m4_nand,c1b37bb,final,8,,,,,,-242.7,,23.1,,0,"as a1_layers_m2m4_slack with NAND2 ends of the address decode beside bit 0: 453 ps slew on the AOI22x1 that took the 40 um wire"
a1_layers_m2m5_slack,c1b37bb,final,8,,,,,,11.2,,23.1,,0,"the stage of a1_layers_m2m4_centroid on M2-M5: 9 pins over the slew limit"
signoff_1_1_a0,c9a5cb1,final,8,47946,34889,7235,6589.3,13981.0,77.5,0,20.9,1,0,"make signoff from a clean checkout: SIGNOFF PASS, 29 checks passed (rebuilt among them); own checks pass; same layout as signoff_final_a0"
signoff_1_1_a1,c9a5cb1,final,8,47946,,7235,6589.3,13981.0,77.5,0,20.9,1,0,"make signoff, A1 ECO with every other net held: SIGNOFF PASS, 30 passed; frozen passes with 122 nets excepted, nets_rerouted 131; own checks pass"
release_1_1_a0,a97403e,final,8,47946,34889,7235,6589.3,13981.0,77.5,0,20.9,1,0,"signoff run --release on the layout of signoff_1_1: SIGNOFF PASS, 30 checks passed (record among them)"
release_1_1_a1,a97403e,final,8,47946,,7235,6589.3,13981.0,77.5,0,20.9,1,0,"signoff run --release on A1: SIGNOFF PASS, 31 checks passed; frozen passes with 122 nets excepted, nets_rerouted 131"
release_1_1_baseline,a97403e,final,8,47946,,7235,6589.3,13981.0,,,,,,"release 1.1 with the recording-only patch: the same final DEF; 8,413 hold buffers by class; power_mw 55.459 (--only power)"
recovery_p1,43fe54e,final,8,41491,,,,13981.0,58.0,0,13.0,,0,"uncommitted: margin 15 ps, leaf order with one lockup latch, SRAM buffers on tap nets; about 2,025 hold buffers; sign-off hold +12.3 ps; SRAM clock slew 96 ps at TT; loss below 40 ps at most 9.7 ps, margin set to 13 ps"
recovery_p2,43fe54e,final,8,,,,6088.0,13981.0,52.2,0,6.5,,0,"uncommitted: margin 13 ps, one SRAM branch per column; 2,021 hold buffers; 65.3 ps of clock slew at TT on the branch's far pin"
recovery_p3,43fe54e,final,8,,,,6071.0,13981.0,81.5,0,13.1,,0,"uncommitted: north and south SRAM branches hung on after the tap balance; 1,721 hold buffers; five sign-off checks pass, power_mw 55.262, sign-off setup +94.1 ps and hold +13.0 ps; input tap 16 ps late at SS"
recovery_p4,43fe54e,final,8,,,,,13981.0,,,,,,"uncommitted: tap pads picked again after the branches; taps within 8.8 ps; rejected"
recovery_p5,43fe54e,cts,8,,,,,13981.0,,,,,,"uncommitted: branches before the tap balance, moved behind the pads; an SRAM 19.8 ps ahead, under the 20 ps floor; stopped"
recovery_p6,43fe54e,final,8,,,,6055.7,13981.0,76.1,0,6.4,,0,"uncommitted: branches on the trunk net in front of the pads, beside the tap; 1,242 hold buffers; 60.8 ps of clock slew at TT"
recovery_p7,43fe54e,final,8,41252,,,6071.0,13981.0,72.1,0,9.6,,0,"uncommitted, adopted (8600048): branches at their SRAMs' mean height; 1,413 hold buffers; five sign-off checks pass, power_mw 55.296, sign-off setup +94.9 ps and hold +7.9 ps; A1 hold +7.8 ps"
signoff_1_2_a0,c80e84b,final,8,41113,34889,7237,6071.0,13981.0,94.9,0,7.9,3,0,"make signoff from a clean checkout: SIGNOFF PASS, 29 checks passed (rebuilt among them); own checks pass; 1,413 hold buffers, power_mw 55.296; same layout as recovery_p7"
signoff_1_2_a1,c80e84b,final,8,41113,,7237,6071.0,13981.0,94.4,0,7.8,3,0,"make signoff, A1 cut again on the recovered A0: SIGNOFF PASS, 30 passed; frozen passes with 127 nets excepted, nets_rerouted 131; own checks pass"
release_1_2_a0,7fdfa60,final,8,41113,34889,7237,6071.0,13981.0,94.9,0,7.9,3,0,"signoff run --release on the layout of signoff_1_2: SIGNOFF PASS, 30 checks passed (record among them)"
release_1_2_a1,7fdfa60,final,8,41113,,7237,6071.0,13981.0,94.4,0,7.8,3,0,"signoff run --release on A1: SIGNOFF PASS, 31 checks passed; frozen passes with 127 nets excepted, nets_rerouted 131"
baseline_1ghz,7f7e943,final,8,41125,34889,7237,6071.0,13981.0,-16.1,-319.6,7.9,,,"release 1.2's A0 (final DEF of signoff_1_2) timed with the 1 GHz configuration, --only timing: 33 ACS path metrics below zero, each fed by a BMU metric register"
check_900,7f7e943,final,8,41125,34889,7237,6071.0,13981.0,94.9,0,7.9,,,"the same layout with the restructured 900 MHz constraints, --only timing: release 1.2's figures exactly"
r13a,afd2c8d,final,8,41010,,7237,6133.1,13981.0,61.4,0,12.6,,,"threshold swaps at placement and no SLVT, the layout read at 1 GHz; --only timing at 1 GHz; A1 cut on it gave +61.5 ps"
r13b,afd2c8d,cts,8,,,7237,,13981.0,-47.1,-334.4,30.7,,,"uncommitted trial: acs_clock_skew 20 ps; the tree's estimate lost 110.6 ps against r13a, since the ACS column also holds BMU registers; not adopted"
trial3,6d816c1,final,8,,,7237,,13981.0,64.3,0,12.8,,,"uncommitted trial: BMU normal and insertion metric registers in the ACS region; final-stage estimate +64.3 ps against +51.2, 1,379 hold buffers; its A1 kept +37.9 ps on rc_soft against the 30 ps guard; not adopted"
r13c,6d816c1,final,8,41010,,7237,6133.1,13981.0,51.2,0,11.7,,,"candidate with the flow of 6d816c1 (final-stage estimate); A1 cut and timed by make a1-clock-report at 1 GHz: rc_soft +81.7, rc_dropout +73.9, read data bit 8 +128.9 ps; adopted"
signoff_1_3_a0,6d816c1,final,8,41010,34889,7237,6133.1,13981.0,172.4,0,12.6,,0,"make signoff at 900 MHz: only rebuilt fails (release 1.2's views were committed); power_mw 55.361, IR 1.75%"
signoff_1_3_a1,6d816c1,final,8,41010,35233,7237,6133.1,13981.0,146.8,0,13.2,,0,"make signoff, A1 at 900 MHz: only rebuilt fails; frozen passes with 126 nets excepted, nets_rerouted 131"
signoff_1_3_1ghz,6d816c1,final,8,41010,34889,7237,6133.1,13981.0,61.4,0,12.6,,0,"make signoff at 1 GHz: bench test=stall fails at 1.0 ns (and so coverage, mutants, gatesim), rebuilt fails; power_mw 61.261, IR 1.94%"
signoff_1_3_1ghz_a1,6d816c1,final,8,41010,35233,7237,6133.1,13981.0,61.5,0,13.2,,0,"make signoff, A1 at 1 GHz: the same bench miss and rebuilt"
r12check,7fdfa60,final,8,41125,,7237,6071.0,13981.0,,,,,,"make final a1 on a clean clone of release 1.2's commit: final DEFs of A0 and A1 with release 1.2's MD5 sums"
release_1_3_a0,5b77bfc,final,8,41010,34889,7237,6133.1,13981.0,172.4,0,12.6,,0,"signoff run --release at 900 MHz on the layout of signoff_1_3: SIGNOFF PASS, 30 checks passed (rebuilt, goals and record among them)"
release_1_3_a1,5b77bfc,final,8,41010,35233,7237,6133.1,13981.0,146.8,0,13.2,,0,"signoff run --release, A1 at 900 MHz: SIGNOFF PASS, 31 checks passed; frozen passes with 126 nets excepted, nets_rerouted 131"
release_1_3_1ghz,32929ad,final,8,41010,34889,7237,6133.1,13981.0,61.4,0,12.6,,0,"signoff run --release at 1 GHz: SIGNOFF FAIL, 26 passed; bench, coverage, mutants and gatesim fail on the bench's test=stall (pending), which a release may not leave open"
release_1_3_1ghz_a1,32929ad,final,8,41010,35233,7237,6133.1,13981.0,61.5,0,13.2,,0,"signoff run --release, A1 at 1 GHz: SIGNOFF FAIL, 27 passed; the same four checks on test=stall; frozen passes with 126 nets excepted"
bench_seeds_stall,9aba410,,8,,,,,,,,,,,"make bench-seeds-stall: test=stall, seeds 1 to 30 at 1.0 and 1.111 ns in the simulator and Verilator; release 1.2's bench fails 9 seeds at 1.0 ns, and 4 (simulator) or 2 (Verilator) at 1.111 ns; the mended bench passes all 120 runs"
bench_seeds,9aba410,,8,,,,,,,,,,,"make bench-seeds: every test of the mended bench, seeds 1 to 30 at both periods in both simulators: 1,320 of 1,320 runs pass"
signoff_1_3b_a0,c2ca6f7,final,8,41010,34889,7237,6133.1,13981.0,172.4,0,12.6,,0,"make signoff from a clean checkout, 900 MHz: SIGNOFF PASS, 29 passed; the layout of 6d816c1 (same DEF); power_mw 55.361, IR 1.75%"
signoff_1_3b_a1,c2ca6f7,final,8,41010,35233,7237,6133.1,13981.0,146.8,0,13.2,,0,"make signoff, A1 at 900 MHz: SIGNOFF PASS, 30 passed; frozen passes with 126 nets excepted, nets_rerouted 131"
signoff_1_3b_1ghz,c2ca6f7,final,8,41010,34889,7237,6133.1,13981.0,61.4,0,12.6,,0,"make signoff at 1 GHz: SIGNOFF PASS, 29 passed, the mended stall test among the bench runs; power_mw 61.261, IR 1.94%"
signoff_1_3b_1ghz_a1,c2ca6f7,final,8,41010,35233,7237,6133.1,13981.0,61.5,0,13.2,,0,"make signoff, A1 at 1 GHz: SIGNOFF PASS, 30 passed"
release_1_3b_a0,9aba410,final,8,41010,34889,7237,6133.1,13981.0,172.4,0,12.6,,0,"signoff run --release at 900 MHz on the layout of signoff_1_3b: SIGNOFF PASS, 30 passed (rebuilt, goals and record among them)"
release_1_3b_a1,9aba410,final,8,41010,35233,7237,6133.1,13981.0,146.8,0,13.2,,0,"signoff run --release, A1 at 900 MHz: SIGNOFF PASS, 31 passed; frozen passes with 126 nets excepted, nets_rerouted 131"
release_1_3b_1ghz,9aba410,final,8,41010,34889,7237,6133.1,13981.0,61.4,0,12.6,,0,"signoff run --release at 1 GHz: SIGNOFF PASS, 30 passed, with signoff/pending empty; release 1.3"
release_1_3b_1ghz_a1,9aba410,final,8,41010,35233,7237,6133.1,13981.0,61.5,0,13.2,,0,"signoff run --release, A1 at 1 GHz: SIGNOFF PASS, 31 passed; release 1.3"
trial_1_4a,aeb495a,final,8,,,,,,86.5,0,5.6,,,"signoff --only slack,clocks at 1 GHz on trial T3 of release 1.4 (RVT pads on the early branch): port window read as 50 ps about the mean over all registers; port skew 28.8 ps, clock_skew_ns 45.4 ps"
trial_1_4b,aeb495a,final,8,,,,,,,,,,,"signoff --only slack,clocks at 1 GHz on trial T8: hold correlation asks 14.6 ps (11.6 ps lost below 40 ps)"
trial_1_4c,aeb495a,final,8,,,,,,69.0,0,7.1,,,"signoff --only slack,clocks at 1 GHz on trial T14 (commit aeb495a): port skew 33.1 ps, clock_skew_ns 47.6 ps; correlation asks 20.1 ps (17.1 ps lost), pass-through inputs 6.9 ps"
trial_1_4d,88fff8f,final,8,,,,,,80.2,0,7.2,,,"signoff --only slack at 1 GHz on trial T15 (margin 20.1 ps): correlation asks 20.2 ps (17.2 ps lost), pass-through inputs 5.6 ps"
frozen_probe,85b38ec,final,8,,,,,,,,,,,"signoff --only frozen on A1 of the layout of 3283026 with the exception list regenerated by the mended ECO script (127 nets): frozen 9 of 9 items"
signoff_1_4_a0,3283026,final,8,40188,34889,7238,6024.0,13981.0,170.0,0,12.4,,0,"make signoff on a clean clone, A0 at 900 MHz: SIGNOFF PASS, 29 passed; 691 hold buffers (pass-through 289)"
signoff_1_4_1ghz,3283026,final,8,40188,34889,7238,6024.0,13981.0,61.4,0,12.4,,0,"make signoff, A0 at 1 GHz: SIGNOFF PASS, 29 passed; balanced tree skew 23.9 ps at SS, clock_skew_ns 47.7 ps, port skew 35.5 ps"
signoff_1_4_a1,167123e,final,8,40188,35251,7238,6024.0,13981.0,140.6,0,11.7,,0,"signoff run --record, A1 at 900 MHz on the build of make signoff at 3283026, with the regenerated frozen list: SIGNOFF PASS, 30 passed; frozen with 127 nets excepted, nets_rerouted 131 (the run inside make signoff failed frozen on the old list)"
signoff_1_4_1ghz_a1,167123e,final,8,40188,35251,7238,6024.0,13981.0,61.2,0,11.7,,0,"signoff run --record, A1 at 1 GHz, as signoff_1_4_a1: SIGNOFF PASS, 30 passed"
release_1_4_a0,3c5716b,final,8,40188,34889,7238,6024.0,13981.0,170.0,0,12.4,,0,"signoff run --release at 900 MHz on the build of signoff_1_4: SIGNOFF PASS, 30 passed (rebuilt, goals and record among them)"
release_1_4_1ghz,3c5716b,final,8,40188,34889,7238,6024.0,13981.0,61.4,0,12.4,,0,"signoff run --release at 1 GHz on the build of signoff_1_4: SIGNOFF PASS, 30 passed"
release_1_4_a1,1679342,final,8,40188,35251,7238,6024.0,13981.0,140.6,0,11.7,,0,"signoff run --release, A1 at 900 MHz on the build of signoff_1_4: SIGNOFF PASS, 31 passed; frozen with 127 nets excepted; gatesim 48 runs on each netlist"
release_1_4_1ghz_a1,1679342,final,8,40188,35251,7238,6024.0,13981.0,61.2,0,11.7,,0,"signoff run --release, A1 at 1 GHz on the build of signoff_1_4: SIGNOFF PASS, 31 passed"
power_1_4,1679342,final,8,40188,,7238,6024.0,13981.0,,,,,,"signoff --only power at 900 MHz on release 1.4 built again from a clean clone: power_mw 54.923 mW, equal to signoff_1_4_a0; SRAM clock pins 29.029 mW (make power-groups)"
trial_1_5a,5d84b75,final,8,,,,,,78.7,0,12.7,,,"signoff --only power,slack,clocks(,electrical) at 900 MHz and 1 GHz on trial T1c of release 1.5 (SRAM gates with both clock pins off during the tree build): power_mw 27.677 and 30.399 mW; setup +189.7 and +78.7 ps; port skew 34.8 ps; rc_soft reserve short (170.4 against 209.0 ps in the clock report)"
trial_1_5b,5d84b75,final,8,,,,,,75.9,0,13.1,,,"signoff --only power,slack,clocks(,electrical) on trial T3 (taps' corrections measured on T2): power_mw 27.621 and 30.338 mW; setup +186.9 and +75.9 ps; 741 hold buffers; correlation asks 22.2 ps (19.2 ps lost), links within a leaf 6.7 ps"
trial_1_5c,a36fd5a,final,8,,,,,,74.3,0,12.75,,,"signoff --only power,slack,clocks(,electrical) on trial T4 (margin 22.2 ps, links within a leaf at 10 ps): power_mw 27.632 and 30.350 mW; setup +176.0 and +74.3 ps; 644 hold buffers (pass-through 289, SRAM input 0); correlation asks 17.1 ps"
trial_1_5_a1guard,7d0fda0,final,8,,,,,,24.5,0,,,,"make a1-clock-report on trials T4 to T10 of release 1.5 (runs/release_1_5.rst): A1's rc_soft 24.5 ps on T4 against its guard of 30 ps (ECO cost 203.5 ps); T5 20.8, T6 108.3, T7 80.6, T8 80.7, T9 24.8, T10 32.0 ps, each of T5 to T8 and T10 missing the A0 reserve (209.0 ps) or the pass-through hold count instead; T4 adopted, the guard left open"
signoff_1_5_a0,1502619,final,8,39892,,7238,6038.48,13981.0,176.0,0,12.75,,0,"make signoff SIGNOFF_FLAGS=--record on a clean clone, turmeric_idr: SIGNOFF PASS, 29 passed; power_mw 27.632 mW; 644 hold buffers; every project check but a1-checks (A1's guard on the soft values, 24.5 ps against 30) passed"
signoff_1_5_a1,1502619,final,8,39892,,7238,6038.48,13981.0,95.0,0,12.75,,0,"make signoff, turmeric_idr_a1: SIGNOFF PASS, 30 passed; frozen with 128 nets excepted; power_mw 27.637 mW"
signoff_1_5_1ghz,1502619,final,8,39892,,7238,6038.48,13981.0,74.3,0,12.75,,0,"make signoff, turmeric_idr_1ghz: SIGNOFF PASS, 29 passed; power_mw 30.350 mW"
signoff_1_5_1ghz_a1,1502619,final,8,39892,,7238,6038.48,13981.0,34.0,0,12.75,,0,"make signoff, turmeric_idr_1ghz_a1: SIGNOFF PASS, 30 passed; power_mw 30.356 mW; worst setup rc_soft[29] to u_ibuf.port_soft[28], under the +50 ps target"
release_1_5_a0,141fba3,final,8,39892,,7238,6038.48,13981.0,176.0,0,12.75,,0,"signoff run --release, turmeric_idr, on the build of signoff_1_5: SIGNOFF PASS, 30 passed"
release_1_5_1ghz,141fba3,final,8,39892,,7238,6038.48,13981.0,74.3,0,12.75,,0,"signoff run --release, turmeric_idr_1ghz, on the build of signoff_1_5: SIGNOFF PASS, 30 passed"
release_1_5_a1,141fba3,final,8,39892,,7238,6038.48,13981.0,95.0,0,12.75,,0,"signoff run --release, turmeric_idr_a1, on the build of signoff_1_5: SIGNOFF PASS, 31 passed"
release_1_5_1ghz_a1,141fba3,final,8,39892,,7238,6038.48,13981.0,34.0,0,12.75,,0,"signoff run --release, turmeric_idr_1ghz_a1, on the build of signoff_1_5: SIGNOFF PASS, 31 passed"
repair_bench_before,b3ff59a,,8,,,,,,,,,,,"test=window and test=resets of the new bench (b3ff59a's tb/) on the RTL of 9827d63, seed 1 at 1.111 and 1.0 ns in the simulator: all four runs fail; window sends track 7's segment after the missed mark erased (overrun), resets finds a KNOWN_VAL write that left with status 10 and was performed"
repair_bench,b3ff59a,,8,,,,,,,,,,,"signoff --only lock,design,bench on A0 and A1 at 900 MHz: 16 of 16 each; coverage 3 of 3 (98.7% of lines, 98.5% of branches); mutants 2 of 2 with the same two survivors"
repair_synthesis,b3ff59a,synthesis,8,35090,,7119,,,1,0,,,,"make synth: 35,090 cells (34,913 at 9827d63), area +21.8 um2; estimate of the layout meets 1111 ps by 1 ps (3 ps at 9827d63); latest path close_count to a track writer's write pointer"
bench_seeds_repair,b3ff59a,,8,,,,,,,,,,,"make bench-seeds: every test, seeds 1 to 30 at 1.0 and 1.111 ns in the simulator and Verilator: 1,320 of 1,320 runs pass"
repair_layout,546c049,final,8,40546,,7221,,,59.6,0,12.7,,0,"make all from an empty build on the RTL of b3ff59a (dev build): make checks 11 of 11, make a1-checks 5 of 5; balanced-tree skew 20.3 ps, early branch 38.3 ps off the mean; A0 rc_soft 238.0 against 209.0 ps, A1's guard on the soft values 66.5 ps; slacks from the final stage's own report at 1 GHz"
signoff_repair_a0,546c049,final,8,40546,,7221,6078.66,13981.0,180.7,0,8.71,,0,"make signoff SIGNOFF_FLAGS=--record on a clean clone, turmeric_idr: SIGNOFF PASS, 29 passed; power_mw 27.539 mW; project checks all pass but a1-unit and a1-unit-bad (the STATUS unit test's old reset rule, mended in f52c559)"
signoff_repair_a1,546c049,final,8,40546,,7221,6078.66,13981.0,136.2,0,8.06,,0,"make signoff, turmeric_idr_a1: SIGNOFF PASS, 30 passed; frozen with 126 nets excepted; power_mw 27.545 mW"
signoff_repair_1ghz,546c049,final,8,40546,,7221,6078.66,13981.0,69.7,0,8.71,,0,"make signoff, turmeric_idr_1ghz: SIGNOFF PASS, 29 passed; power_mw 30.248 mW"
signoff_repair_1ghz_a1,546c049,final,8,40546,,7221,6078.66,13981.0,69.7,0,8.06,,0,"make signoff, turmeric_idr_1ghz_a1: SIGNOFF PASS, 30 passed; power_mw 30.254 mW; setup above the +50 ps target"
repair_units,d9e3eb0,,8,,,,,,,,,,,"make a1-unit a1-unit-bad release-unit release-unit-bad on the build of signoff_repair_* at d9e3eb0: STATUS unit test PASS (4,314 checks), 16 of 16 fault patches fail as named; release unit test PASS (260 checks over 94 segments), 4 of 4 fault patches fail as named"
signoff_repair_check,f090431,final,8,40546,,7221,6078.66,13981.0,180.7,0,8.71,,0,"signoff run, turmeric_idr, on the build of signoff_repair_* with the recorded figures committed: SIGNOFF PASS, 30 passed, record 19 of 19"
