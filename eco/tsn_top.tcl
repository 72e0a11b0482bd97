# Production ECO of the top

set level tsn_top
set top_layer M7

# Hold is repaired 12 ps over the revision's uncertainty and slew 25% under
# the limit, the margins of the base's post-route repair at the top. With
# slew at 15%, C1's last full route left a net of the base's placement at
# 121.2 ps, over the revision's 110 ps, with no round left.
set hold_margin 12
set slew_margin 25

# Setup is repaired 15 ps over its uncertainty, the bank ECO's margin, and
# not to the 40 ps of the base's post-route repair at the top, which serves
# a route that lost up to 60 ps on the spine (run T16). C1's top ECO with
# 15 ps kept +15.3 ps after its three full routes.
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
