# Production ECO of the flow bank

set level tsn_bank
set top_layer M6

# Hold is repaired 12 ps over the revision's uncertainty, as in the base's
# post-route repair: sign-off read the bank's port paths up to 4 ps worse than
# the flow's extraction (trial E2), and flat timing reads them 4 to 6 ps
# worse than the bank alone.
set hold_margin 12

# Slew is repaired 25% under the limit, as in the base's post-route repair.
# At 15% run P3 left port_data[96]/D at 93.2 ps, under the 93.5 ps that the
# repair aimed at, and the second route took its wire from 12.8 to 15.8 fF
# and its slew to 114.3 ps.
set slew_margin 25

# Setup is repaired 15 ps over its uncertainty, because routing every
# signal net again costs the worst path what the repair gains on the base's
# wires: 6.6 ps in run P2, 9.8 ps in E7 and 14.4 ps in E5.
set setup_margin 15

# After the route, a pin over 99 ps (10% under the limit), setup under 5 ps
# or hold under 5 ps starts a round on the routed wires. It repairs those
# pins' nets to the slew margin above with wires of 35 um at most, setup to
# 12 ps and hold to 8 ps, and the level is routed again in full in a
# session of its own (flow/rounds.sh), which the next check judges. P4's route
# left seven pins over 99 ps, on wires of 55 to 70 um, and setup at 1.6 ps.
# A trial round on P4's route repaired setup to 10.6 ps, and its new wires
# took 5.3 ps of that.
set routed_slew_margin 10
set routed_wire_length 35
set routed_setup_target 5
set routed_setup_margin 12
set routed_hold_target 5
set routed_hold_margin 8
set routed_rounds 3

source eco/eco.tcl
