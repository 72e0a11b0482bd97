# A full detailed route of a level in a session of its own
#
# Reads ROUTE_IN, whose signal nets have lost their wires and keep their
# guides, routes it in detail and writes ROUTE_OUT; fails where the router
# stops or leaves violations. A second detailed route in one session
# starts from the router's state of the first: in C1's top rounds a full
# route after a partial one in the same session ended its 64 iterations
# with the partial route's 577 violations, and a full route of the same
# database in a session of its own ended with none (34 minutes, 9.3 GB).

source flow/platform.tcl
set top_layer $::env(TOP_LAYER)
set label $::env(ROUTE_LABEL)
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
if {[info exists ::env(BANK_VIEWS)] && $::env(BANK_VIEWS) ne ""} {
  read_lef $::env(BANK_VIEWS)/tsn_bank.lef
}
read_db $::env(ROUTE_IN)
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
source flow/routed.tcl

set drc_report [file rootname $::env(ROUTE_OUT)]_drc.rpt
file delete $drc_report
set route_log ""
tee -variable route_log [list detailed_route -output_drc $drc_report -drc_report_iter_step 10 -verbose 1]
set violations [routed_violations $route_log]
puts "$label: the full route left $violations router violations"
if {$violations} {
  error "$label: the full route left $violations violations ($drc_report)"
}
write_db $::env(ROUTE_OUT)
