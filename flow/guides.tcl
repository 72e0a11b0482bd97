# Routing guides kept across a global route

# Guides of a list of nets, by net name. With covered set, a net is left
# out unless each of its pins lies inside one of its guides, since a cell
# may have moved since the guides were made.
proc net_guides {nets {covered 0}} {
  set guides [dict create]
  foreach net $nets {
    set entries {}
    set boxes {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend entries [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] \
        [$box yMax] [$guide isConnectedToTerm]]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    if {![llength $entries]} {
      continue
    }
    if {$covered} {
      set pins [lmap iterm [$net getITerms] {lrange [$iterm getAvgXY] 1 2}]
      foreach bterm [$net getBTerms] {
        lappend pins [lrange [$bterm getFirstPinLocation] 1 2]
      }
      set inside 1
      foreach pin $pins {
        lassign $pin x y
        set found 0
        foreach box $boxes {
          lassign $box x0 y0 x1 y1
          if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            set found 1
            break
          }
        }
        if {!$found} {
          set inside 0
          break
        }
      }
      if {!$inside} {
        continue
      }
    }
    dict set guides [$net getName] $entries
  }
  return $guides
}

# Give nets their kept guides back
proc restore_guides {block guides} {
  dict for {name entries} $guides {
    set net [$block findNet $name]
    $net clearGuides
    foreach entry $entries {
      lassign $entry layer via_layer x0 y0 x1 y1 term
      set guide [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] 0]
      $guide setIsConnectedToTerm $term
    }
  }
}

# Keep the guides that the tree stage gave the clock trunk on the upper
# layers, where it was routed first, and, where the level's tree routes
# every clock net (KEEP_CLOCK_ROUTES), those of every clock net whose
# pins they still reach
proc kept_clock_guides {block} {
  set guides [net_guides [trunk_nets $block]]
  if {[info exists ::env(KEEP_CLOCK_ROUTES)] && $::env(KEEP_CLOCK_ROUTES)} {
    set guides [dict merge [net_guides [clock_tree_nets $block $::clock_ports] 1] $guides]
  }
  return $guides
}

# Let an incremental route leave gcells over capacity, which the detailed
# router takes, so that the nets it does not touch keep their guides: the
# top's full route again after its post-route repair lost 48 ps of setup
# (run E8). Only where more than overflow_limit gcells are left over is the
# level routed again in full, which must end without overflow, and the kept
# guides given back; label starts the message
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
    grt_global_route {*}$args -allow_congestion
    set overflow 0
    if {[file exists $report]} {
      set channel [open $report]
      set overflow [llength [regexp -all -inline {violation type} [read $channel]]]
      close $channel
    }
    if {$overflow <= $::overflow_limit} {
      puts "$::overflow_label the incremental route left $overflow gcells over capacity, and every other net keeps its guides"
      return
    }
    puts "$::overflow_label the incremental route left $overflow gcells over capacity, so the level is routed again in full"
    grt_global_route {*}[lsearch -inline -all -not -exact $args -end_incremental]
    restore_guides [ord::get_db_block] $::overflow_guides
  }
}
