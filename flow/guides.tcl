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
