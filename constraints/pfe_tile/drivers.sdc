# Drivers at the inputs

# At the top every tile input comes from a port buffer: the kout buffer of the
# neighbouring tile, or the buffer behind a top register.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
