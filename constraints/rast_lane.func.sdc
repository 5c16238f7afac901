create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# scan_en is held low in functional operation
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
# the timing views are written without drivers, which a view would count into every arc
if {![info exists ::timing_view]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y \
    [get_ports {clk rst_n lane_id[*] bcast_wake bcast_valid bcast_data[*] pack_ready scan_en scan_in[*]}]
}
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# broadcast from the lane's own register at its west edge; the wake comes
# from the issue register across the die
set_input_delay {*}$outside -max 250 [get_ports {bcast_valid bcast_data[*]}]
set_input_delay {*}$outside -min 20 [get_ports {bcast_valid bcast_data[*]}]
set_input_delay {*}$outside -max 500 [get_ports bcast_wake]
set_input_delay {*}$outside -min 0 [get_ports bcast_wake]

# credits back to the issue unit
set_output_delay {*}$outside -max 650 [get_ports {bcast_credit[*]}]
set_output_delay {*}$outside -min 0 [get_ports {bcast_credit[*]}]

# packer port
set_input_delay {*}$outside -max 600 [get_ports pack_ready]
set_input_delay {*}$outside -min 0 [get_ports pack_ready]
set_output_delay {*}$outside -max 650 [get_ports {pack_valid pack_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {pack_valid pack_data[*]}]

# reset from the top's register
set_input_delay {*}$outside -max 500 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# lane number, tied in the top
set_input_delay {*}$outside -max 400 [get_ports {lane_id[*]}]
set_input_delay {*}$outside -min 0 [get_ports {lane_id[*]}]

# scan
set_input_delay {*}$outside -max 400 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max 650 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
