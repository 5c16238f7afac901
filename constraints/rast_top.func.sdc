create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the rate table has only a typical view, so its cells take 10% each way
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# scan_en is held low in functional operation
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# setup port, west edge
set_input_delay {*}$outside -max 400 [get_ports {setup_valid setup_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {setup_valid setup_data[*]}]
set_output_delay {*}$outside -max 400 [get_ports setup_ready]
set_output_delay {*}$outside -min 0 [get_ports setup_ready]

# lane ports to the packer, east edge
set_input_delay {*}$outside -max 400 [get_ports {pack_ready[*]}]
set_input_delay {*}$outside -min 0 [get_ports {pack_ready[*]}]
set_output_delay {*}$outside -max 400 [get_ports {pack_valid[*] pack_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {pack_valid[*] pack_data[*]}]

# attribute bus, south to north
set_input_delay {*}$outside -max 450 [get_ports {attr_in_valid attr_in_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {attr_in_valid attr_in_data[*]}]
set_output_delay {*}$outside -max 450 [get_ports {attr_out_valid attr_out_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {attr_out_valid attr_out_data[*]}]

# reset, engine strap and scan
set_input_delay {*}$outside -max 400 [get_ports {rst_n engine_id[*] scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n engine_id[*] scan_en scan_in[*]}]
set_output_delay {*}$outside -max 400 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
