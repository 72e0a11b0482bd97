# Static IR drop of the bank and the top

source flow/platform.tcl
set step $::env(STEP)
set out_dir $::env(OUT_DIR)
file mkdir $out_dir
# Judge each rail against the typical supply of 0.7 V
set supply 0.7
set rails [list VDD $supply VSS 0.0]

# Read the kit at the typical corner, where the drop is judged
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_lef $::env(BANK_VIEWS)/tsn_bank.lef
if {$step ne "landings"} {
  foreach lib [concat $cell_libs(typical) $macro_libs] {
    read_liberty $lib
  }
}

# Analyze one rail from a source file and return its drop in percent. The
# voltage at every cell goes to a file beside the sources.
proc rail_drop {net volts sources} {
  set_pdnsim_net_voltage -net $net -voltage $volts
  sta::redirect_string_begin
  analyze_power_grid -net $net -vsrc $sources -voltage_file [file rootname $sources]_voltage.csv
  set report [sta::redirect_string_end]
  puts $report
  if {![regexp {Worstcase IR drop: *(\S+)} $report -> volts_drop]} {
    error "ir_drop: no drop reported for $net"
  }
  return [expr {100.0 * $volts_drop / $::supply}]
}

# Read the design's power with every data net toggling once in ten core
# cycles, and put the specification's figure in place of each macro's model
proc read_power {level spef bank_mw} {
  set ::env(MODE) func
  set ::MODE func
  set ::clock_tree_built [expr {$spef ne ""}]
  read_sdc constraints/$level.sdc
  if {$spef ne ""} {
    set_propagated_clock [all_clocks]
    read_spef $spef
  } else {
    puts "ir_drop: no SPEF, so $level is taken as placed, with ideal clocks and estimated wires"
    source $::platform_dir/setRC.tcl
    estimate_parasitics -placement
  }
  set_power_activity -global -activity 0.1 -clock core_clk
  report_power
  set power [sta::design_power [sta::cmd_scene]]
  set cells_mw [expr {1000.0 * ([lindex $power 3] - [lindex $power 19])}]
  set macros_mw 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "fakeram_256x128"} {
      set mw 6.0
    } elseif {$master eq "tsn_bank"} {
      set mw $bank_mw
    } elseif {[[$inst getMaster] isBlock]} {
      set mw 4.0
    } else {
      continue
    }
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$mw / 1000.0}]
    set macros_mw [expr {$macros_mw + $mw}]
  }
  puts [format "ir_drop: %s power estimate %.1f mW, cells %.1f mW and macros %.1f mW" \
    $level [expr {$cells_mw + $macros_mw}] $cells_mw $macros_mw]
  return [expr {$cells_mw + $macros_mw}]
}

if {$step eq "landings"} {
  # Find where the top's M7 straps land on each bank's M6 supply pins, that
  # is every M6-M7 via inside a pin, and write it in the bank's coordinates.
  # Every bank stands in R0.
  read_db $::env(TOP_ODB)
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set lef [open $out_dir/landings.lef w]
  puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;"
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] ne "tsn_bank"} {
      continue
    }
    if {[$inst getOrient] ne "R0"} {
      error "ir_drop: [$inst getName] stands in [$inst getOrient], not R0"
    }
    lassign [$inst getLocation] origin_x origin_y

    # Describe a stand-in for the top, with one pin shape at each landing
    puts $lef "MACRO [$inst getName]_landings\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;"
    puts $lef [format "  SIZE %.3f BY %.3f ;" [expr {double([$master getWidth]) / $dbu}] \
      [expr {double([$master getHeight]) / $dbu}]]
    foreach {net volts} $rails {
      set pins {}
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] eq $net} {
          foreach shape [$iterm getGeometries] {
            lassign $shape layer rect
            if {[$layer getName] eq "M6"} {
              lappend pins $rect
            }
          }
        }
      }
      set points {}
      set rects {}
      foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
          if {![$box isVia] || [$box getBlockVia] eq "NULL"} {
            continue
          }
          set via [$box getBlockVia]
          if {[[$via getBottomLayer] getName] ne "M6" || [[$via getTopLayer] getName] ne "M7"} {
            continue
          }
          set x [expr {([$box xMin] + [$box xMax]) / 2}]
          set y [expr {([$box yMin] + [$box yMax]) / 2}]
          foreach rect $pins {
            if {$x >= [$rect xMin] && $x <= [$rect xMax] && $y >= [$rect yMin] && $y <= [$rect yMax]} {
              lappend points [format "%.3f,%.3f,0.5,%s" [expr {double($x - $origin_x) / $dbu}] \
                [expr {double($y - $origin_y) / $dbu}] $volts]
              lappend rects [format "        RECT %.3f %.3f %.3f %.3f ;" \
                [expr {double([$box xMin] - $origin_x) / $dbu}] [expr {double([$box yMin] - $origin_y) / $dbu}] \
                [expr {double([$box xMax] - $origin_x) / $dbu}] [expr {double([$box yMax] - $origin_y) / $dbu}]]
              break
            }
          }
        }
      }
      if {[llength $points] == 0} {
        error "ir_drop: no M7 strap lands on the $net pins of [$inst getName]"
      }
      set file [open $out_dir/landings_[$inst getName]_$net.csv w]
      puts $file [join [lsort -unique $points] \n]
      close $file
      puts "ir_drop: [$inst getName] $net fed at [llength [lsort -unique $points]] landings"
      set use [expr {$volts > 0 ? "POWER" : "GROUND"}]
      puts $lef "  PIN $net\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER M6 ;"
      puts $lef "[join [lsort -unique $rects] \n]\n    END\n  END $net"
    }
    puts $lef "END [$inst getName]_landings"
  }
  puts $lef "END LIBRARY"
  close $lef
} elseif {$step eq "bank"} {
  # Analyze the bank once for each instance's landings, and keep the worst
  read_db $::env(ODB)
  set bank_mw [read_power tsn_bank $::env(SPEF) 0]
  set results [open $out_dir/bank.txt w]
  puts $results "power $bank_mw"
  foreach {net volts} $rails {
    set worst 0.0
    set worst_bank ""
    foreach sources [lsort [glob $out_dir/landings_*_$net.csv]] {
      regexp {landings_(.*)_[A-Z]+\.csv$} $sources -> bank
      puts "ir_drop: tsn_bank $net fed at the landings of $bank"
      set drop [rail_drop $net $volts $sources]
      puts [format "ir_drop: tsn_bank %s %.2f%% under %s" $net $drop $bank]
      if {$drop > $worst} {
        set worst $drop
        set worst_bank $bank
      }
    }
    puts $results "$net $worst $worst_bank"
  }
  close $results
} else {
  # Read the top with the bank's power and drop
  read_liberty $::env(BANK_VIEWS)/tsn_bank_typical.lib
  read_db $::env(TOP_ODB)
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  # The kit gives M8 and M9 no resistance, which PSM needs. The extraction
  # rules give them per micron in the Liberty unit (kohm), as setRC.tcl
  # does for M1 to M7, which makes 0.34 and 0.36 ohm a square.
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0
  set bank [open $out_dir/bank.txt]
  set bank_results [read $bank]
  close $bank
  regexp {power (\S+)} $bank_results -> bank_mw
  read_power tsn_top $::env(TOP_SPEF) $bank_mw

  # Put a stand-in on each bank that draws the bank's current at its
  # landings alone, so that the top's share ends where the bank's begins.
  # PSM would otherwise draw it from the middle of every M6 pin, which is
  # the bank's own metal and is counted in the bank's share.
  read_lef $out_dir/landings.lef
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "tsn_bank"} {
      continue
    }
    set name [$inst getName]
    set stand_in [odb::dbInst_create $block [[ord::get_db] findMaster ${name}_landings] ${name}_landings]
    $stand_in setLocation {*}[$inst getLocation]
    $stand_in setPlacementStatus FIRM
    foreach {net volts} $rails {
      [$stand_in findITerm $net] connect [$block findNet $net]
    }
    set_pdnsim_inst_power -inst $name -power 0.0
    set_pdnsim_inst_power -inst ${name}_landings -power [expr {$bank_mw / 1000.0}]
  }
  # Feed the top's mesh at bumps on crossings of each rail's own M8 and M9
  # straps. Bumps stand on every fourth crossing (86.4 um), and the VSS
  # array starts two crossings further on in both directions.
  set stride 4
  set failures 0
  set summary {}
  foreach {net volts} $rails {
    set columns {}
    set rows {}
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          continue
        }
        set layer [[$box getTechLayer] getName]
        if {$layer eq "M9"} {
          lappend columns [expr {([$box xMin] + [$box xMax]) / 2}]
        } elseif {$layer eq "M8"} {
          lappend rows [expr {([$box yMin] + [$box yMax]) / 2}]
        }
      }
    }
    set columns [lsort -integer -unique $columns]
    set rows [lsort -integer -unique $rows]
    set first [expr {$net eq "VDD" ? 0 : $stride / 2}]
    set bumps {}
    for {set i $first} {$i < [llength $columns]} {incr i $stride} {
      for {set j $first} {$j < [llength $rows]} {incr j $stride} {
        lappend bumps [format "%.3f,%.3f,1.6,%s" [expr {double([lindex $columns $i]) / $dbu}] \
          [expr {double([lindex $rows $j]) / $dbu}] $volts]
      }
    }
    set file [open $out_dir/bumps_$net.csv w]
    puts $file [join $bumps \n]
    close $file
    puts "ir_drop: tsn_top $net fed at [llength $bumps] bumps, listed in bumps_$net.csv"
    set top_drop [rail_drop $net $volts $out_dir/bumps_$net.csv]

    # Add the bank's worst share to the top's and judge both and the sum
    regexp "$net (\\S+) (\\S+)" $bank_results -> bank_drop bank_name
    set total [expr {$bank_drop + $top_drop}]
    foreach {name figure limit} [list "tsn_bank (at $bank_name)" $bank_drop 1.0 tsn_top $top_drop 2.0 sum $total 3.0] {
      set verdict [expr {$figure <= $limit ? "PASS" : "FAIL"}]
      if {$verdict eq "FAIL"} {
        incr failures
      }
      lappend summary [format "ir_drop: %s %s %.2f%%, limit %.1f%%, %s" $net $name $figure $limit $verdict]
    }
  }
  puts "ir_drop: power is an estimate from a default activity and the specification's macro figures"
  puts [join $summary \n]
  if {$failures} {
    puts "ir_drop: FAIL"
    exit 1
  }
  puts "ir_drop: PASS"
}
