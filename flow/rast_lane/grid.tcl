source flow/platform.tcl
read_db $level_dir/3_floorplan.odb

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails on M1 with their M2 twins, an M4/M5 ring and M5 straps; the top lands on the M5 straps from M6
# M4 runs only in the ring, because M4 straps over the rails leave no room for the M2 to M5 vias
define_pdn_grid -name lane -voltage_domains CORE -pins M5
add_pdn_ring -grid lane -layers {M4 M5} -widths {0.12 0.12} -spacings {0.072 0.072} -core_offsets {0.084 0.084}
add_pdn_stripe -grid lane -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.5 -extend_to_core_ring
add_pdn_connect -grid lane -layers {M1 M2}
add_pdn_connect -grid lane -layers {M2 M5}
add_pdn_connect -grid lane -layers {M4 M5}
pdngen

tee -file $reports/grid_check.txt {check_power_grid -net VDD}
tee -file $reports/grid_check.txt -append {check_power_grid -net VSS}
write_db $level_dir/4_grid.odb
