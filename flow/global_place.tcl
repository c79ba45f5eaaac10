source $::env(FLOW_DIR)/common.tcl

load_checkpoint 2_2_pdn
set_flow_dont_use

# PORT BUFFERS
# Each port gets its own buffer, so the top sees one small load at every pin.
buffer_ports

# GLOBAL PLACEMENT
# The placer's timing-driven buffering gives a different netlist from run to
# run with several threads, so this one step runs on a single thread.
set_thread_count 1
global_placement -timing_driven -density 0.60
set_thread_count $::env(THREADS)
estimate_parasitics -placement

# SCAN STITCH
if {[file exists scripts/scan_stitch.tcl]} {
  source scripts/scan_stitch.tcl
  global_connect
} else {
  utl::warn FLW 4 "scripts/scan_stitch.tcl not found, no scan chains"
}

# TIE CELLS
# Synthesis leaves one tie cell of each kind for the whole level, so each
# constant input gets its own copy beside it, once the chains have taken the
# scan outputs.
repair_tie_fanout [get_lib_pins */TIELOx1_ASAP7_75t_R/L]
repair_tie_fanout [get_lib_pins */TIEHIx1_ASAP7_75t_R/H]

# CHECKS
check_constrained 3_1_global_place
source $flow_dir/check_macros.tcl
source $flow_dir/check_supply.tcl
report_worst_slack -max -digits 1
report_tns -digits 1

save_checkpoint 3_1_global_place
