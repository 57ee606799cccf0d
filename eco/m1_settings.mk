# settings of the revision's ECO script, kept apart so that its stage is redone when they change

# Repeaters on the slot paths stand at most this far apart. With 100 um the repeater inputs read up to 103 ps of
# slew at the slow corner in the placement estimate, and with 60 um at most 84 ps. In the choice of a chain each
# repeater counts as this much wire, so that a chain takes a short detour to save one.
M1_REPEATER_SPACING_UM := 55
M1_REPEATER_COST_UM := 15

# An INVx2 drives less than a BUFx4: a tap inverter drove 49 um with 97 ps of slew at the slow corner once routed,
# so a wire that an inverter drives is held to this length.
M1_INVERTER_SPACING_UM := 35

# A gate cluster farther than this from the read data register drives the data pins through its buffers. An XOR2x1
# driving 35 um read 103 ps of slew in the placement estimate.
M1_GATE_REACH_UM := 25

# The core reset is tapped where its slew leaves room for the branch to the read enable.
M1_CORE_RESET_SLEW_PS := 60
