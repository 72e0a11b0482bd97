# Production ECO of the flow bank

set level tsn_bank
set top_layer M6

# Hold is repaired 12 ps over the revision's uncertainty, as in the base's
# post-route repair: sign-off read the bank's port paths up to 4 ps worse than
# the flow's extraction (trial E2), and flat timing reads them 4 to 6 ps
# worse than the bank alone. Slew is repaired 15% under the limit.
set hold_margin 12
set slew_margin 15

# Setup is repaired 15 ps over its uncertainty, because routing every
# signal net again costs the worst path what the repair gains on the base's
# wires: 6.6 ps in run P2, 9.8 ps in E7 and 14.4 ps in E5.
set setup_margin 15

source eco/eco.tcl
