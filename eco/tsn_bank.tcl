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

source eco/eco.tcl
