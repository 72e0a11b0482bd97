# Pin ordering and spreading on the north edge

# List the ports that match each pattern, each bus in ascending bits
proc ordered_ports {block patterns} {
  set names {}
  foreach pattern $patterns {
    set group {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name] && [lsearch -exact $names $name] < 0
          && [$bterm getSigType] ni {POWER GROUND}} {
        set bit 0
        regexp {\\?\[(\d+)\\?\]$} $name -> bit
        regsub {\\?\[\d+\\?\]$} $name {} base
        lappend group [list $base $bit $name]
      }
    }
    foreach entry [lsort -index 1 -integer [lsort -index 0 $group]] {
      lappend names [lindex $entry 2]
    }
  }
  return $names
}

# Spread a list of ports evenly over a span of the north edge, on two layers
# by turns, each on its own track; layers holds name, pitch, offset and width of each
proc spread_ports {names layers x_start x_end y} {
  set count [llength $names]
  set step [expr {($x_end - $x_start) / $count}]
  set index 0
  foreach name $names {
    set x [expr {$x_start + ($index + 0.5) * $step}]
    set spec [lrange $layers [expr {($index % 2) * 4}] [expr {($index % 2) * 4 + 3}]]
    lassign $spec layer pitch offset width
    set x [expr {round(($x - $offset) / $pitch) * $pitch + $offset}]
    place_pin -pin_name $name -layer $layer -location [list $x $y] \
      -pin_size [list $width 0.216] -force_to_die_boundary
    incr index
  }
  return $step
}
