# Cell mirroring in a session of its own

# Mirror the cells of a database read alone, and list each cell's place and orientation
if {[info exists ::env(MIRROR_DB)]} {
  read_db $::env(MIRROR_DB)
  optimize_mirroring
  set list [open $::env(MIRROR_LIST) w]
  foreach inst [[ord::get_db_block] getInsts] {
    puts $list [list [$inst getName] [$inst getOrient] {*}[$inst getLocation]]
  }
  close $list
  exit
}

# Mirror the cells of the open block as a fresh session mirrors them.
# optimize_mirroring chooses among equal flips by the order of the objects in
# memory, so after placement or repair in the same session it flipped other
# cells in each run. A session that has only read the database repeats its choice.
proc mirror_cells {block work} {
  write_db $work.odb
  exec env MIRROR_DB=$work.odb MIRROR_LIST=$work.txt \
    openroad -no_init -threads 1 -exit flow/mirror.tcl > $work.log 2>@1
  set source [open $work.log]
  foreach line [split [read $source] \n] {
    if {[string match {\[INFO DPL-00*} $line]} {
      puts $line
    }
  }
  close $source

  # Take over each orientation that changed, at the same place
  set list [open $work.txt]
  set mirrored 0
  foreach line [split [read $list] \n] {
    if {$line eq ""} {
      continue
    }
    lassign $line name orient x y
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "mirror: no instance $name"
    }
    if {[$inst getOrient] ne $orient} {
      $inst setOrient $orient
      $inst setLocation $x $y
      incr mirrored
    }
  }
  close $list
  file delete $work.odb $work.txt
  puts "mirror: $mirrored cells flipped as a fresh session chose"
  return $mirrored
}
