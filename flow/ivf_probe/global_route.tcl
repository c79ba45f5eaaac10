source $::env(FLOW_DIR)/common.tcl

load_checkpoint 4_cts
set_flow_dont_use
set_wire_rc -clock -layer M5
set_routing_layers -clock M4-$::env(MAX_ROUTING_LAYER)

# GLOBAL ROUTE
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
global_route \
  -guide_file $out/route.guide \
  -congestion_iterations 50 \
  -congestion_report_file $out/reports/5_1_congestion.rpt \
  -verbose

# TIMING REPAIR ON ROUTED WIRES
estimate_parasitics -global_routing
refresh_constraints
global_route -start_incremental
# Slews on extracted wires came out up to 2.4% over the limit behind a 10%
# margin on global routes (run P8, one select net into 19 gates, 328 ps against
# 320), so the repair keeps 20% under the limit.
repair_design -slew_margin 20
# The probe has no ECO stage, so the repair here carries the margins that the
# detailed route takes: in run P11 the term unit's operand fan-out went from
# over +10 ps here to -4.5 ps routed, and a result hold path at FF to -0.7 ps
# behind a 15 ps margin.
repair_timing -setup -setup_margin 25 -repair_tns 100

# WEAK DRIVERS
# Weak buffers on long or heavy nets lose most to the detailed route: in run
# P11b the term unit's operand fan-out ran through a BUFx2 into 33 loads and
# 24.5 fF and another into 17.6 fF of wire, over +25 ps here and -9.8 ps
# routed. Every BUFx2 that drives over 15 fF on a path under 60 ps of setup
# is sized up to a BUFx4 of its threshold voltage.
set weak_count 0
set ss_scene [sta::find_scene ss]
foreach inst [get_cells *] {
  set ref [get_property $inst ref_name]
  if {![regexp {^BUFx2_ASAP7_75t_(R|L|SL)$} $ref -> vt]} {
    continue
  }
  set output [get_pins [get_full_name $inst]/Y]
  set net [get_nets -quiet -of_objects $output]
  if {$net eq "" || [$net capacitance $ss_scene max] <= 15e-15} {
    continue
  }
  set slack [get_property $output slack_max]
  if {![string is double -strict $slack] || $slack >= 60.0} {
    continue
  }
  replace_cell $inst BUFx4_ASAP7_75t_$vt
  incr weak_count
}
utl::info FLW 69 "$weak_count weak buffers on heavy nets sized up"
source $flow_dir/ivf_probe/hold_keep.tcl
set_dont_touch $kept_nets
repair_timing -hold -hold_margin 20 -max_buffer_percent 40
unset_dont_touch $kept_nets
detailed_placement -max_displacement {3500 350}
global_route -end_incremental -congestion_report_file $out/reports/5_1_congestion_incremental.rpt

# CHECKS
check_placement -verbose
check_constrained 5_1_global_route
source $flow_dir/check_supply.tcl

# REPORTS
estimate_parasitics -global_routing
set reports $out/reports
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew capacitance input_pin fanout} -digits 1 > $reports/5_1_global_route_setup.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/5_1_global_route_hold.txt
tee -file $reports/5_1_global_route_summary.txt {report_worst_slack -max -digits 1}
tee -append -file $reports/5_1_global_route_summary.txt {report_tns -digits 1}
tee -append -file $reports/5_1_global_route_summary.txt {report_worst_slack -min -digits 1}
tee -append -file $reports/5_1_global_route_summary.txt {report_design_area}

write_guides $out/route.guide
save_checkpoint 5_1_global_route
