source flow/platform.tcl
source flow/settings/final.tcl
read_libraries ss
read_db $level_dir/9_eco.odb

# A SPEF names a net's inner nodes NET:INDEX, and a reader takes NAME:INDEX
# for a pin of an instance where an instance has the net's name, which drops
# that net's parasitics: the top's clock tree named each buffer's output
# net after the buffer, and 1,000 and more of their nodes were lost. Such
# nets get a suffix.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_net
    incr renamed
  }
}
puts "renamed $renamed nets that had an instance's name"

# fill, then supplies of every cell
filler_placement $fill_cells
global_connect
tee -file $reports/final_check.txt {check_placement -verbose}

write_db $level_dir/10_final.odb
write_def $level_dir/10_final.def
write_verilog $level_dir/10_final.v

# extracted timing at SS, for the record; sign-off extracts again
# extract_parasitics does not annotate the timer in this OpenROAD, so the
# written SPEF is read back
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $level_dir/10_final.spef
read_spef $level_dir/10_final.spef
set ::clock_tree_built 1
read_flow_constraints
tee -file $reports/final_timing.txt {report_worst_slack -max -digits 1}
tee -file $reports/final_timing.txt -append {report_tns -max -digits 1}
tee -file $reports/final_timing.txt -append {report_worst_slack -min -digits 1}
tee -file $reports/final_timing.txt -append {report_clock_skew -digits 1}
tee -file $reports/final_timing.txt -append {report_check_types -max_slew -max_capacitance -max_fanout -violators}
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $reports/final_paths.txt
tee -file $reports/final_area.txt {report_design_area}
