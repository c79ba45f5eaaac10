source $::env(FLOW_DIR)/common.tcl

load_checkpoint 3_1_global_place
set_flow_dont_use
estimate_parasitics -placement

# ELECTRICAL REPAIR
repair_design

# DETAILED PLACEMENT
# Repair buffers on the top's long wires can land over a partition, where the
# top has no rows, and must then move up to half a bank's width to the band.
detailed_placement -max_displacement {3500 350}
optimize_mirroring
check_placement -verbose

# CHECKS
check_constrained 3_place
source $flow_dir/check_macros.tcl
source $flow_dir/check_supply.tcl
check_grid 3_place

# REPORTS
# The clock is ideal until the tree is built.
estimate_parasitics -placement
set reports $out/reports
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew capacitance input_pin fanout} -digits 1 > $reports/3_place_setup.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/3_place_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_place_electrical.txt
tee -file $reports/3_place_summary.txt {report_worst_slack -max -digits 1}
tee -append -file $reports/3_place_summary.txt {report_tns -digits 1}
tee -append -file $reports/3_place_summary.txt {report_design_area}
tee -append -file $reports/3_place_summary.txt {report_cell_usage -verbose}

# THRESHOLD VOLTAGE MIX
# SLVT cells must stay under a quarter of the cells, taps left out.
set flavours [dict create R 0 L 0 SL 0]
set counted 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match TAPCELL* $master] && [regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour]} {
    dict incr flavours $flavour
    incr counted
  }
}
set summary [open $reports/3_place_summary.txt a]
dict for {flavour count} $flavours {
  puts $summary [format "%-4s %7d cells %6.1f%%" ${flavour}VT $count [expr {100.0 * $count / $counted}]]
}
close $summary

save_checkpoint 3_place
write_def $out/3_place.def
