# Damaged layout copies for the fault targets

source flow/platform.tcl
set fault $::env(FAULT)

# Read the layout to damage
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
if {$::env(BANK_VIEWS) ne ""} {
  read_lef $::env(BANK_VIEWS)/tsn_bank.lef
}
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

if {$fault eq "clock"} {
  # Give the clock buffer with the widest spread of loads the smallest buffer
  set worst ""
  set widest 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set spread [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
    if {$spread > $widest} {
      set widest $spread
      set worst $inst
    }
  }
  puts "break_layout: [$worst getName] ([[$worst getMaster] getName], loads over\
    [expr {$widest / $dbu}] um) made BUFx2"
  $worst swapMaster [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
} elseif {$fault eq "bank"} {
  # Add a payload macro above the bank's own, and rename logic cells as
  # hold buffers until they hold 12% of the logic area
  set macro [odb::dbInst_create $block [[ord::get_db] findMaster fakeram_256x128] extra_macro]
  $macro setLocation [expr {20 * $dbu}] [expr {90 * $dbu}]
  $macro setPlacementStatus FIRM
  set logic {}
  set total 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getType] eq "CORE"} {
      lappend logic $inst
      set total [expr {$total + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  set renamed 0.0
  set count 0
  foreach inst $logic {
    if {$renamed > 0.12 * $total} {
      break
    }
    set master [$inst getMaster]
    $inst rename hold[expr {900000 + [incr count]}]
    set renamed [expr {$renamed + double([$master getWidth]) * [$master getHeight]}]
  }
  puts "break_layout: extra_macro added, $count cells renamed as hold buffers"
} elseif {$fault eq "top"} {
  # Move the last bank 20 um east, and give 30% of the logic cells their SLVT twin
  set banks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "tsn_bank"} {
      lappend banks [list [[$inst getBBox] xMin] $inst]
    }
  }
  set bank [lindex [lsort -integer -index 0 $banks] end 1]
  lassign [$bank getLocation] x y
  $bank setPlacementStatus PLACED
  $bank setLocation [expr {$x + 20 * $dbu}] $y
  set swapped 0
  set logic 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    incr logic
    set name [$master getName]
    if {$swapped < 0.3 * $logic && [string match *_ASAP7_75t_L $name]} {
      set twin [[ord::get_db] findMaster [string range $name 0 end-1]SL]
      if {$twin ne "NULL"} {
        $inst swapMaster $twin
        incr swapped
      }
    }
  }
  puts "break_layout: [$bank getName] moved 20 um east, $swapped cells made SLVT"
} elseif {$fault eq "supply"} {
  # Cut the top's M7 straps over the second bank at their M6 landings,
  # except over its west quarter
  set bank [$block findInst u_bank1]
  set box [$bank getBBox]
  set west [expr {[$box xMin] + [$box getDX] / 4}]
  foreach net {VDD VSS} {
    set cut 0
    foreach swire [[$block findNet $net] getSWires] {
      foreach shape [$swire getWires] {
        if {![$shape isVia] || [$shape getBlockVia] eq "NULL"} {
          continue
        }
        if {[[[$shape getBlockVia] getBottomLayer] getName] ne "M6"} {
          continue
        }
        set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
        set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
        if {$x > $west && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
          odb::dbSBox_destroy $shape
          incr cut
        }
      }
    }
    puts "break_layout: u_bank1 $net, $cut landings cut east of its west quarter"
  }
} else {
  error "break_layout: unknown fault $fault"
}

write_db $::env(OUT)
