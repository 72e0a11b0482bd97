# Production ECO of the top

set level tsn_top
set top_layer M7

# Hold is repaired 8 ps over the revision's uncertainty, the margin of the
# base's post-route repair at the top, and slew 15% under the limit
set hold_margin 8
set slew_margin 15

# Setup keeps the margin of the base's post-route repair over the reroute
set setup_margin 15

# The rounds on the routed wires take the bank's targets
set routed_slew_margin 10
set routed_wire_length 35
set routed_setup_target 5
set routed_setup_margin 12
set routed_hold_target 5
set routed_hold_margin 8
set routed_rounds 3

source eco/eco.tcl
