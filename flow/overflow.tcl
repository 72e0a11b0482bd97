# Incremental global routes of the top that keep the untouched nets' guides
#
# Sourced after flow/guides.tcl. An incremental route may leave gcells over
# capacity, which the detailed router takes, so that the nets it does not
# touch keep their guides: the top's full route again after its post-route
# repair lost 48 ps of setup (run E8). The route is judged by the router's
# own words: GRT-0115 (finished with congestion) in its output means
# overflow. The overflow is kept only where the router still holds routes
# for the level and has written the congestion report, and that report
# counts no more than overflow_limit gcells. Otherwise the level is routed
# again in full, which must end without overflow, and the kept guides are
# given back: guides names the global variable that holds them, read when
# the full route ends, since the route script takes them after this is
# sourced (with no kept guides the clock nets kept their detours through
# run T18's final reports). On run T18 a congested incremental route wrote no report and
# dropped the level's routes (EST-0005 at the next extraction), and the
# report's absence had been read as no overflow. label starts the message.

set ::overflow_limit 1000
proc route_again_on_overflow {label guides} {
  set ::overflow_label $label
  set ::overflow_guides $guides
  rename ::global_route ::grt_global_route
  proc ::global_route {args} {
    if {[lsearch -exact $args -end_incremental] < 0} {
      return [grt_global_route {*}$args]
    }
    set index [lsearch -exact $args -congestion_report_file]
    if {$index < 0} {
      error "$::overflow_label an incremental route needs a congestion report file"
    }
    set report [lindex $args [expr {$index + 1}]]
    file delete $report
    utl::teeStringBegin
    set failed [catch {grt_global_route {*}$args -allow_congestion} message options]
    set output [utl::teeStringEnd]
    if {$failed} {
      return -options $options $message
    }
    if {![regexp {GRT-0115} $output]} {
      puts "$::overflow_label the incremental route left no gcell over capacity"
      return
    }
    set reason ""
    if {![grt::have_routes]} {
      set reason "the router holds no routes after it"
    } elseif {![file exists $report]} {
      set reason "it wrote no congestion report"
    } else {
      set channel [open $report]
      set overflow [llength [regexp -all -inline {violation type} [read $channel]]]
      close $channel
      if {$overflow <= $::overflow_limit} {
        puts "$::overflow_label the incremental route left $overflow gcells over capacity, and every other net keeps its guides"
        return
      }
      set reason "it left $overflow gcells over capacity"
    }
    puts "$::overflow_label the incremental route ended with congestion and $reason, so the level is routed again in full"
    grt_global_route {*}[lsearch -inline -all -not -exact $args -end_incremental]
    if {![info exists $::overflow_guides]} {
      error "$::overflow_label no kept guides in $::overflow_guides"
    }
    restore_guides [ord::get_db_block] [set $::overflow_guides]
    puts "$::overflow_label [dict size [set $::overflow_guides]] clock nets keep their guides after the full route"
  }
}
