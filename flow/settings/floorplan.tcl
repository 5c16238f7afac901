set lane_utilization 0.58
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
set macro_halo {1.08 0.54}

# top instances found by name
set lane_pattern {^g_lane\[(\d+)\]\.u_lane$}
set bcast_pattern {^g_lane\[(\d+)\]\.u_bcast/}
set attr_patterns {1 {^u_attr_south/} 2 {^u_attr_north/}}
set copy_pattern {^g_bcast_copy\[(\d+)\]\.u_copy/}

# walker band across the SRAM, reach below and above it in um
set walker_reach {20.0 40.0}

# a strip at each lane's west edge for its broadcast register, leaving the
# rest of the channel to repair buffers
set bcast_region_width 3.024

# Each broadcast copy stands in a strip beside the broadcast registers of
# the third column, at mid-height of row 1 (lanes 0 to 7) or row 2 (lanes 8
# to 15), so that its wires from the issue register and to the farthest
# broadcast register are about equal.
set copy_region_height 80.0
set copy_rows {0 1 1 2}
