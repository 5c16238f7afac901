yosys -import
source flow/settings/platform.tcl
source flow/settings/synth.tcl
set level $::env(LEVEL)
set level_dir $::env(LEVEL_DIR)
set reports $level_dir/reports
file mkdir $reports

# libraries
set libs {}
foreach name $lib_names {
  lappend libs $lib_dir/[format $name $synth_vt $synth_corner]
}
set lib_args {}
foreach lib $libs {
  read_liberty -lib $lib
  lappend lib_args -liberty $lib
}
read_liberty -lib $sram_lib
set dont_use_args {}
foreach cell $dont_use_cells {
  lappend dont_use_args -dont_use $cell
}

# design; the top sees each lane as a black box
set slang_args [list --top $level --keep-hierarchy --ignore-assertions -D SYNTHESIS]
if {$level eq "rast_top"} {
  lappend slang_args --blackboxed-module rast_lane
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $level

# the stages that the floorplan places by region keep their own hierarchy
foreach module $kept_modules {
  if {[llength [tee -q -s result.string select -list-mod $module]]} {
    setattr -mod -set keep_hierarchy 1 $module
  }
}

# generic synthesis, flat, without abc and with the level's prefix adders
synth -top $level -flatten -noabc -extra-map [dict get $adder_maps $level]
yosys rename -wire
opt -purge

# flops; DFFHQx4 has no scan twin
dfflibmap -liberty $lib_dir/[format [lindex $lib_names end] $synth_vt $synth_corner] {*}$dont_use_args
opt

# gates
setundef -zero
set constraints $level_dir/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell $abc_driver"
puts $channel "set_load $abc_load_ff"
close $channel
abc -script flow/abc.script {*}$lib_args {*}$dont_use_args -constr $constraints
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf $buffer_cell A Y

# reports
tee -o $reports/synth_check.txt check -mapped
tee -o $reports/synth_stat.txt stat {*}$lib_args -liberty $sram_lib
write_verilog -noattr -noexpr -nohex -nodec $level_dir/1_synth.v
