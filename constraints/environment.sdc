# Port drivers and loads

# Every input, the clocks too, comes from a neighbouring block's output
# buffer. BUFx4 is a middle drive strength of the kit, well inside the x8
# that a port driver may have.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# Every output drives about 30 um of wire to the neighbour (0.17 fF/um on the
# signal layers) and one buffer input of about 0.5 fF: 6 fF in all.
set_load 6 [all_outputs]
