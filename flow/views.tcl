# Abstract and timing views of a level

source flow/platform.tcl
set level $::env(LEVEL)
set out_dir $::env(OUT_DIR)
set views_dir $::env(VIEWS_DIR)
set corner $::env(CORNER)
file mkdir $views_dir

# Load one corner only: with several, every view would get the slow
# clock-to-output
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [concat $cell_libs($corner) $macro_libs] {
  read_liberty $lib
}
if {[info exists ::env(BANK_VIEWS)] && $::env(BANK_VIEWS) ne ""} {
  read_lef $::env(BANK_VIEWS)/tsn_bank.lef
  read_liberty $::env(BANK_VIEWS)/tsn_bank_$corner.lib
}
read_db $out_dir/$::env(STAGE).odb

# Leave out the clock driver, which write_timing_model would count into
# every arc
# Take extracted parasitics where the level is routed. They come before the
# constraints, whose port budgets look for the register nearest the mean
# clock arrival.
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
}
set ::env(CLOCK_DRIVER) 0
set ::env(MODE) func
set MODE func
set ::clock_tree_built [expr {$::env(STAGE) ne "3_place"}]
read_sdc constraints/$level.sdc
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Write the timing model, and the abstract once from the slow session
write_timing_model -library_name ${level}_$corner $views_dir/${level}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/$level.lef
}

# Collect the registers next to the ports whose names match a pattern, through
# buffers and inverters, as a dict of cell name to clock pin
proc port_registers {pattern} {
  set clock_pins {}
  foreach pin [sta::all_registers -clock_pins] {
    dict set clock_pins [[sta::sta_to_db_inst [$pin instance]] getName] $pin
  }
  set registers {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {![regexp $pattern [$bterm getName]] || [$bterm getNet] eq "NULL"} {
      continue
    }
    set queue [list [$bterm getNet]]
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    while {[llength $queue]} {
      set net [lindex $queue 0]
      set queue [lrange $queue 1 end]
      foreach iterm [$net getITerms] {
        if {$input != [$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set name [$inst getName]
        if {[dict exists $clock_pins $name]} {
          dict set registers $name [dict get $clock_pins $name]
        } elseif {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
          foreach other [$inst getITerms] {
            if {[$other getSigType] ni {POWER GROUND} && [$other isInputSignal] != $input && [$other getNet] ne "NULL"} {
              lappend queue [$other getNet]
            }
          }
        }
      }
    }
  }
  return $registers
}

# Return the sorted clock arrivals of those registers in ps
proc register_arrivals {registers clock} {
  sta::worst_slack -max
  set arrivals {}
  dict for {cell pin} $registers {
    set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    lappend arrivals [sta::time_sta_ui [lindex [dict get $arrival $clock] 1]]
  }
  return [lsort -real $arrivals]
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

# Publish the routed bank's insertion delay, the mean clock arrival at the
# registers next to its data ports, which the top's tree allows for
if {$level eq "tsn_bank" && $::clock_tree_built} {
  set registers [port_registers {^(core_rst_n|in_|out_|rb_)}]
  set arrivals [register_arrivals $registers core_clk]
  set insertion [mean $arrivals]
  set file [open $views_dir/tsn_bank_insertion_$corner.txt w]
  puts $file [format %.1f $insertion]
  close $file
  puts "views: insertion delay $corner [format %.1f $insertion] ps over [dict size $registers] port registers,\
    from [format %.1f [lindex $arrivals 0]] to [format %.1f [lindex $arrivals end]] ps"
}

# Publish the top's insertion delay of each clock at its pin registers, from
# which the chip launches and captures the buses and the register port
if {$level eq "tsn_top" && $::clock_tree_built} {
  set file [open $views_dir/tsn_top_insertion_$corner.txt w]
  puts $file "# clock pins registers mean_ps earliest_ps latest_ps"
  foreach {clock pins pattern} {core_clk seg_rel {^(seg_|rel_)} reg_clk reg {^reg_(req|ack|write|addr|wdata|rdata)}} {
    set registers [port_registers $pattern]
    set arrivals [register_arrivals $registers $clock]
    set line [format "%s %s %d %.1f %.1f %.1f" $clock $pins [dict size $registers] [mean $arrivals] \
      [lindex $arrivals 0] [lindex $arrivals end]]
    puts $file $line
    puts "views: insertion delay $corner $line"
  }
  close $file
}
