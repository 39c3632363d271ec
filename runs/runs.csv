run,commit,stage,drift_max,instances,logic_cells,registers,cell_area_um2,macro_area_um2,wns_ps,tns_ps,hold_ps,overflow,drc,result
first_synthesis,3766349,synthesis,7,33569,33539,7098,4759.5,13759.4,2,0,,,,netlist written; estimate of the layout meets 1111 ps
first_synthesis_w5,3766349,synthesis,5,29136,,6738,4254.3,13759.4,0,0,,,,trial on a copy of the RTL; netlist written
first_synthesis_w6,3766349,synthesis,6,31336,,6918,4507.7,13759.4,6,0,,,,trial on a copy of the RTL; netlist written
first_synthesis_w8,3766349,synthesis,8,,,,,,,,,,,trial on a copy of the RTL; failed at elaboration (survivor word)
synthesis_w8,9b17d8c,synthesis,7,33329,33299,7044,4733.5,13759.4,2,0,,,,netlist written after the survivor word change
synthesis_w8_trial,9b17d8c,synthesis,8,35381,35351,7216,4979.5,13759.4,2,0,,,,trial on a copy of the RTL; netlist written
synthesis_drift8,318cb5e,synthesis,8,35283,35253,7216,4960.5,13759.4,1,0,,,,netlist written at the chosen W = 8
