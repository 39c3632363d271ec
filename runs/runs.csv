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
signoff_pass,be08b95,final,8,43166,34889,7222,6232.7,13981.0,75.1,0,13.4,2,0,whole sign-off: SIGNOFF PASS, 28 checks passed
layout_rebuild,c276ee1,final,8,43166,,7222,6232.7,13981.0,75.1,0,13.4,2,0,layout stages rebuild on content; the final DEF is byte for byte signoff_pass's
