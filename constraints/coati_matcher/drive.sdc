# Matcher port drivers and loads

# data inputs and outputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 5 [all_outputs]
