# The top's own step in the post-route repair: its clock routes
#
# Sourced by the post-route repair with the routed top and its extraction
# loaded, ahead of the setup step and the common repairs. The top's clock
# nets carry the tree stage's routes as their guides. On run T13 the setup
# step's incremental route left gcells over capacity (GRT-0116), which
# stopped the repair. Where an incremental route leaves overflow, the level
# is routed again in full, and the clock nets get the tree's guides back, so
# that the detailed route that follows keeps the tree as the tree stage
# judged it.

source flow/clock_nets.tcl
source flow/guides.tcl
source flow/overflow.tcl
set clock_ports [clock_source_ports]
set repair_clock_guides [kept_clock_guides $block]
puts "repair: [dict size $repair_clock_guides] clock nets keep the guides of the tree stage"

route_again_on_overflow repair: ::repair_clock_guides
