# Clock-tree slew at one corner

source flow/platform.tcl
set level $::env(LEVEL)
set corner $::env(CORNER)
set limit 110.0

# Read the kit, the level's own views and the layout at this corner alone
puts "clock_slew: $level at the $corner corner, [file tail $::env(ODB)]"
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [concat $cell_libs($corner) $macro_libs] {
  read_liberty $lib
}
if {$::env(BANK_VIEWS) ne ""} {
  read_lef $::env(BANK_VIEWS)/tsn_bank.lef
  read_liberty $::env(BANK_VIEWS)/tsn_bank_$corner.lib
}
read_db $::env(ODB)
set block [ord::get_db_block]

# Collect every clock-tree pin by structure, from each clock port down to
# the sinks. The walk passes buffers, inverters, clock gates and muxes, and
# stops at register, SRAM and bank clock pins. It does not rely on the
# timer's clock network, because a clock gate held open by scan_mode stops
# that network in shift mode.
proc tree_pins {block root} {
  set pins [list $root]
  set queue [list [[$block findBTerm $root] getNet]]
  set seen {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      lappend pins [$inst getName]/[[$iterm getMTerm] getName]
      if {![$iterm isInputSignal] || [$master isBlock]} {
        continue
      }
      if {![regexp {^(BUF|INV|CKINV|ICG|MUX|CKMUX)} [$master getName]]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend pins [$inst getName]/[[$output getMTerm] getName]
          if {[$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return [lsort -unique $pins]
}

# Take extracted parasitics; a placed level without SPEF gets estimates
if {$::env(SPEF) ne ""} {
  puts "clock_slew: reading [file tail $::env(SPEF)]"
  read_spef $::env(SPEF)
} else {
  puts "clock_slew: no SPEF, so wires are estimated from the placement"
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
}

# Read the slew of every tree pin in each mode
set failed 0
foreach mode {func shift} {
  set ::env(MODE) $mode
  set MODE $mode
  set ::clock_tree_built 1
  read_sdc constraints/$level.sdc
  set_propagated_clock [all_clocks]
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set root [get_full_name $source]
      set pins [tree_pins $block $root]
      set worst 0.0
      set worst_pin $root
      set over 0
      foreach name $pins {
        if {$name eq $root} {
          set pin [get_ports $root]
        } else {
          set pin [get_pins $name]
        }
        set slew [get_property $pin slew_max]
        if {$slew > $limit} {
          incr over
        }
        if {$slew > $worst} {
          set worst $slew
          set worst_pin $name
        }
      }
      set verdict [expr {$over ? "FAIL" : "PASS"}]
      puts [format "clock_slew: %s %s %s %d pins, worst %.1f ps at %s, %d over %.0f ps, %s" \
        $corner $mode [get_name $clock] [llength $pins] $worst $worst_pin $over $limit $verdict]
      if {$over} {
        set failed 1
      }
    }
  }
}

# Give the corner's verdict
if {$failed} {
  puts "clock_slew: $level $corner FAIL"
  exit 1
}
puts "clock_slew: $level $corner PASS"
