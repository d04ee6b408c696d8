source constraints/fathom_nx_func.sdc

# CLAMPS
# VDD_X is off, so every isolation register holds its clamps closed, which removes every path that starts in a slice.
# The scan flop has only an inverted output, so QN at 1 is the register at 0.
set_case_analysis 1 [get_pins u_power_seq.iso_open_fire_reg/QN]
set_case_analysis 1 [get_pins u_power_seq.iso_open_ready*_reg/QN]
set_case_analysis 1 [get_pins u_power_seq.iso_open_vw_reg/QN]
