source $::env(FLOW_DIR)/common.tcl

read_db $out/2_1_floorplan.odb

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# GRID
source $flow_dir/$level/pdn.tcl
pdngen

# CHECKS
source $flow_dir/check_supply.tcl
check_grid 2_2_pdn

save_checkpoint 2_2_pdn
