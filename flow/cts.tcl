source $::env(FLOW_DIR)/common.tcl

load_checkpoint 3_place
set_flow_dont_use

# CLOCK WIRES
# The tree is routed on M4 to M6, whose resistance is well under the
# platform's default clock estimate.
set_wire_rc -clock -layer M5
set_routing_layers -clock M4-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement

# SRAM CLOCK PINS
# The builder would put the SRAMs on a macro tree of its own and balance it
# by delay buffers, whose delay shrinks less from SS to FF than the
# register branches' does. A level that brings its own SRAM branch has its
# SRAM pins taken off here and joined to that branch after the tree.
set block [ord::get_db_block]
set sram_branch $flow_dir/$level/sram_branch.tcl
set sram_pins {}
if {[file exists $sram_branch]} {
  foreach inst [macro_instances] {
    set pin [$inst findITerm clk]
    lappend sram_pins $pin
    $pin disconnect
  }
}

# TREE
clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L} \
  -sink_clustering_enable \
  -sink_clustering_size 12 \
  -sink_clustering_max_diameter 30 \
  -repair_clock_nets

set_propagated_clock [all_clocks]
source $flow_dir/latency_trim.tcl

if {[file exists $sram_branch]} {
  source $sram_branch
}

# CONSTRAINTS AFTER THE TREE
# Port budgets count from the registers' mean clock arrival, so the SDC is
# read again once the tree stands.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# TIMING REPAIR
# Hold is repaired with margin at the fast corner, since the SRAM inputs need
# about 50 ps there and the flat timing reads a few picoseconds worse.
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_timing -hold -hold_margin 15 -max_buffer_percent 40
detailed_placement -max_displacement {3500 350}
check_placement -verbose

# CHECKS
check_constrained 4_cts
source $flow_dir/check_supply.tcl

# REPORTS
estimate_parasitics -placement
set reports $out/reports
report_clock_skew > $reports/4_cts_skew.txt
report_clock_latency > $reports/4_cts_latency.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew capacitance input_pin fanout} -digits 1 > $reports/4_cts_setup.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $reports/4_cts_hold.txt
tee -file $reports/4_cts_summary.txt {report_worst_slack -max -digits 1}
tee -append -file $reports/4_cts_summary.txt {report_tns -digits 1}
tee -append -file $reports/4_cts_summary.txt {report_worst_slack -min -digits 1}
tee -append -file $reports/4_cts_summary.txt {report_design_area}

save_checkpoint 4_cts
