source $::env(FLOW_DIR)/common.tcl

load_checkpoint 5_3_eco

# FILL
# Every row is filled, since the deck checks the wells and implants row by
# row. Each gap takes fill of its neighbours' threshold voltage.
set fillers {}
foreach vt {R L SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement -verbose

# OUTPUTS
# The database and DEF are written before extraction, which drops the router's patches.
save_checkpoint 6_final
write_def $out/6_final.def
write_verilog -remove_cells [concat $fillers TAPCELL_ASAP7_75t_R] $out/6_final.v

# EXTRACTION
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/6_final.spef
read_parasitics $out/6_final.spef
refresh_constraints

# REPORTS
set reports $out/reports
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew capacitance input_pin fanout} -digits 1 > $reports/6_final_setup.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $reports/6_final_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final_electrical.txt
report_clock_skew > $reports/6_final_skew.txt
tee -file $reports/6_final_summary.txt {report_worst_slack -max -digits 1}
tee -append -file $reports/6_final_summary.txt {report_tns -digits 1}
tee -append -file $reports/6_final_summary.txt {report_worst_slack -min -digits 1}
tee -append -file $reports/6_final_summary.txt {report_design_area}
