# Setup step of the bank's post-route repair
#
# Sourced by the post-route repair with the routed bank and its extraction loaded, ahead of
# the common repairs of slew and hold. After the tree's and the global
# route's repairs the bank's table loop still missed setup on its routed
# wires, by 12.2 ps on R5 and by 4.5 ps after the hold and slew repair (trial
# E2), which sign-off confirmed. Here it is repaired on the extracted wires,
# with the cells that the repair allows. The resizer runs inside an incremental
# global route, as in the common repairs: without it, its first cell swap on
# the bank stopped the session with signal 11 in grt::GlobalRouter::addDirtyNet.

global_route -start_incremental
# Repair to a margin, since routing every signal net again after the repair
# cost the worst path 8.7 ps on R8 and 14.4 ps on R5. Only sizes, thresholds
# and pin swaps are used: a new buffer needs a tree from the global routes,
# which stopped the stage with RSZ-0074 on a net of R10 whose route reached
# two of its three pins.
repair_timing -setup -setup_margin $::env(REPAIR_SETUP_MARGIN) -repair_tns 100 -max_utilization 90 \
  -skip_buffering -skip_gate_cloning -skip_buffer_removal
global_route -end_incremental -congestion_report_file $report_dir/5_3_repair_congestion_setup.rpt

# That route leaves the resizer estimating from global routes, which the
# common repairs then fail to build for a net whose route is not complete
# (RSZ-0074), so the estimate from placement and the extraction are loaded
# again. The extraction's nets on cells whose pins were swapped keep their
# old pins (STA-1651) until the repair extracts again.
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $out_dir/5_route.spef
}
repair_report "setup repaired,"
