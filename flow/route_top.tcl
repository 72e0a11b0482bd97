# Global and detailed routing of the top
#
# The top's repairs after its first global route add over a thousand buffers,
# and the incremental router that places their nets can leave a few gcells
# over capacity, where the first route had none. Where it does, the whole
# level is routed again, with the router's passes against overflow, and that
# route must end without overflow: detailed routing still starts only on a
# global route without it.

rename global_route grt_global_route
proc global_route {args} {
  if {[lsearch -exact $args -end_incremental] < 0} {
    return [grt_global_route {*}$args]
  }
  if {[catch {grt_global_route {*}$args} message]} {
    if {![string match *0116* $message] && ![string match *congestion* $message]} {
      error $message
    }
    puts "grt: the incremental route left overflow, so the level is routed again in full"
    grt_global_route {*}[lsearch -inline -all -not -exact $args -end_incremental]
  }
}

source flow/route.tcl
