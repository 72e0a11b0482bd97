# ASAP7 views used by every stage

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM

set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_names {fakeram7_256x32 fakeram7_64x256 fakeram_256x64 fakeram_256x128}
set macro_lefs {}
foreach name $macro_names {
  lappend macro_lefs $platform_dir/lef/$name.lef
}

# Liberty by corner: LVT first, SLVT for paths that need it
set corner_tags {slow SS fast FF typical TT}
set corner_dates {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
foreach {corner tag} $corner_tags {
  set files {}
  foreach vt {LVT SLVT} {
    foreach {group date} $corner_dates {
      set file $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_${date}.lib
      if {[file exists $file.gz]} {
        set file $file.gz
      }
      lappend files $file
    }
  }
  set cell_libs($corner) $files
}
set macro_libs {}
foreach name $macro_names {
  lappend macro_libs $lib_dir/$name.lib
}

set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_L
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}

# Read the kit at the slow and fast corners, and the bank's views at the top
proc read_kit_corners {} {
  global tech_lef cell_lefs macro_lefs cell_libs macro_libs
  define_corners slow fast
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  foreach corner {slow fast} {
    foreach lib [concat $cell_libs($corner) $macro_libs] {
      read_liberty -corner $corner $lib
    }
  }
  uplevel #0 {source flow/bank_views.tcl}
}
