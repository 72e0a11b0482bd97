# Global and detailed routing of the top
#
# The top's repairs after its first global route add over a thousand buffers,
# and the incremental router that places their nets can leave a few gcells
# over capacity, where the first route had none. Where it does, the whole
# level is routed again, with the router's passes against overflow, and that
# route must end without overflow: detailed routing still starts only on a
# global route without it.

source flow/guides.tcl
route_again_on_overflow grt: {}

source flow/route.tcl
