# Synthesis of one level

yosys -import
source flow/platform.tcl

set level $::env(LEVEL)
set out_dir $::env(OUT_DIR)
set threads $::env(THREADS)
file mkdir $out_dir

# Read cells and macros at the slow corner
foreach lib [concat $cell_libs(slow) $macro_libs] {
  read_liberty -lib $lib
}

# Read the RTL
# The synchronizer wrappers stay modules of their own, so that scan can find and skip their flops.
# The bank reset stages stay apart too, so that each bank keeps its own.
set kept_modules {tsn_sync_bit tsn_reset_sync}
if {$level eq "tsn_top"} {
  lappend kept_modules tsn_reset_stage
}
set slang_args [list -j $threads --ignore-assertions --top $level]
foreach module $kept_modules {
  lappend slang_args --top $module --blackboxed-module $module
}
if {$level eq "tsn_top"} {
  lappend slang_args --blackboxed-module tsn_bank
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
hierarchy -check -top $level
set modules [tee -q -s result.string ls]
foreach module $kept_modules {
  if {[regexp -line "^\\s+$module\$" $modules]} {
    setattr -mod -set keep_hierarchy 1 $module
  }
}

# Drop the bank's parameters at the top, where they keep their defaults, because OpenSTA reads no parameters on a cell
if {$level eq "tsn_top"} {
  set dump [tee -q -s result.string dump t:tsn_bank]
  foreach {line name} [regexp -all -inline -line {^\s*parameter \\(\S+)} $dump] {
    setparam -unset $name t:tsn_bank
  }
}

# Elaborate and optimize
# Carries take the Kogge-Stone map instead of yosys's own or the kit's adder cells, which are slower on ASAP7
synth -flatten -top $level -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -purge

# Name flops after their registers
splitnets
yosys rename -wire {t:$_*DFF*}

# Map flops
# DFFHQx4 is left out, because it has no scan twin
set seq_lib [lindex [lsearch -all -inline $cell_libs(slow) *SEQ_LVT*] 0]
dfflibmap -liberty $seq_lib -dont_use DFFHQx4_ASAP7_75t_L -dont_use DFFLQ*
opt
setundef -zero

# Map logic to LVT and SLVT
# ABC's classic mapper with sizing met the table loop at SS, where yosys's default &nf script missed it by 170 ps
set constraints [open $out_dir/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constraints "set_load 3.9"
close $constraints
set abc_args [list -constr $out_dir/abc.constr -script "+strash;dch;map,-B,0.9;topo;stime,-c;buffer,-c;upsize,-c;dnsize,-c"]
foreach lib $cell_libs(slow) {
  lappend abc_args -liberty $lib
}
foreach pattern {*x1p*_ASAP7* *xp*_ASAP7*} {
  lappend abc_args -dont_use $pattern
}
abc {*}$abc_args

# Clean up and tie constants
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf BUFx2_ASAP7_75t_L A Y
opt_clean -purge

# Check and report
tee -o $out_dir/1_synth_check.rpt check -assert -mapped
set stat_args {}
foreach lib [concat $cell_libs(slow) $macro_libs] {
  lappend stat_args -liberty $lib
}
tee -q -o $out_dir/1_synth_stat.rpt stat {*}$stat_args

# Write the netlist
write_verilog -noexpr -noattr -nohex -nodec $out_dir/1_synth.v
