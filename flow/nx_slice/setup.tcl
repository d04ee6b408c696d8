# FLOORPLAN
set core_margin 1.08                           ;# four rows, twenty sites

# Macro row along the north edge, west to east, with routing channels in front of each pin edge.
set macro_west 5.0                             ;# room for the token input register
set macro_channel 5.0
set macro_halo 1.0

# PLACEMENT
set place_density 0.65

# The 1 GHz grade keeps 25 ps of setup at sign-off, where the reset paths from rst_n read a few picoseconds
# under the global-route estimate, so setup is repaired to 35 ps and no hold repair may take it below that.
set setup_margin 35

# CLOCK TREE AND ROUTING
# Flat timing of the chip reads hold inside a block a few picoseconds worse than the block alone, so hold is
# repaired with a margin.
set hold_margin 10
set routing_adjustment 0.25

# Slew and capacitance are repaired at global route with a margin, because the routed extraction reads long
# nets a few percent heavier than the global-route estimate.
set slew_margin 20
set cap_margin 20
