# Global and detailed routing of the top
#
# The top's repairs after its first global route add over a thousand buffers,
# and the incremental router that places their nets can leave a few gcells
# over capacity, where the first route had none. The detailed router takes
# those, so every net that the repairs did not touch keeps its route; only
# where the overflow is large is the whole level routed again (flow/overflow.tcl).
# The top's repairs at global route keep wider margins than the bank's
# (GRT_SLEW_MARGIN, GRT_HOLD_MARGIN, GRT_SETUP_MARGIN): on run T13 the
# detailed wires left 465 pins over the slew limit, hold at FF 7 ps under its
# global-route figure and setup 68 ps under it.

source flow/guides.tcl
source flow/overflow.tcl
route_again_on_overflow grt: ::trunk_guides

source flow/route.tcl
