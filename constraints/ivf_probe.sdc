source /opt/signoff/sdc.tcl

# CLOCK
if {![info exists clk_period]} {
  set clk_period 909
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are typical only, so their own delays carry 10% each way in place of the corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x32]

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

set at_clk [at_mean_arrival clk]

# RESET AND CONTROL
set_input_delay {*}$at_clk -max [expr {0.40 * $clk_period}] [get_ports rst]
set_input_delay {*}$at_clk -min 0 [get_ports rst]

set_input_delay {*}$at_clk -max [expr {0.50 * $clk_period}] [get_ports enable]
set_input_delay {*}$at_clk -min 0 [get_ports enable]

# QUERY AND INDEX INPUTS
# These pins face the engine's west ports across the channel, so each budget is the engine's own plus 6% of the
# period for the engine's port buffer and the channel wire.
set query_in [get_ports {qry_data* qry_tag*}]
set_input_delay {*}$at_clk -max [expr {0.46 * $clk_period}] $query_in
set_input_delay {*}$at_clk -min 0 $query_in

# The valid pins get 5% more and a minimum of -4% of the functional period for the engine's 5% derates on the
# part of its tree that its launching register does not share with this partition's clock pin, which their short
# paths cannot absorb. The minimum is a tree delay, so it stays at 36.4 ps in shift.
set valid_early [expr {-0.04 * 909}]
set_input_delay {*}$at_clk -max [expr {0.51 * $clk_period}] [get_ports qry_valid]
set_input_delay {*}$at_clk -min $valid_early [get_ports qry_valid]

set_output_delay {*}$at_clk -max [expr {0.46 * $clk_period}] [get_ports qry_ready]
set_output_delay {*}$at_clk -min 0 [get_ports qry_ready]

set index_in [get_ports {idx_data* idx_addr*}]
set_input_delay {*}$at_clk -max [expr {0.51 * $clk_period}] $index_in
set_input_delay {*}$at_clk -min 0 $index_in

set_input_delay {*}$at_clk -max [expr {0.56 * $clk_period}] [get_ports idx_valid]
set_input_delay {*}$at_clk -min $valid_early [get_ports idx_valid]

set_output_delay {*}$at_clk -max [expr {0.51 * $clk_period}] [get_ports idx_ready]
set_output_delay {*}$at_clk -min 0 [get_ports idx_ready]

# RESULTS TO THE REQUEST QUEUE
set_input_delay {*}$at_clk -max [expr {0.40 * $clk_period}] [get_ports queue_room]
set_input_delay {*}$at_clk -min 0 [get_ports queue_room]

set result_out [get_ports {res_valid res_list* res_dist* res_tag* res_slot* busy query_beat index_beat}]
set_output_delay {*}$at_clk -max [expr {0.55 * $clk_period}] $result_out
set_output_delay {*}$at_clk -min 0 $result_out

# WRITE BUS TO THE BANKS
set_input_delay {*}$at_clk -max [expr {0.40 * $clk_period}] [get_ports slot_free*]
set_input_delay {*}$at_clk -min 0 [get_ports slot_free*]

set write_out [get_ports {wr_en* wr_kind wr_addr* wr_data*}]
set_output_delay {*}$at_clk -max [expr {0.45 * $clk_period}] $write_out
set_output_delay {*}$at_clk -min 0 $write_out

# SCAN AND TEST
# scan_en and test_mode change only between shift and capture, against the 10 ns shift clocks, and are held at 0
# in functional operation. They are bounded to half the shift period, so their trees are not built to the 909 ps
# clock, and hold is not checked on a static input.
set enables [get_ports {scan_en test_mode}]
set_max_delay -ignore_clock_latency -from $enables 5000
set_false_path -hold -from $enables

set_input_delay {*}$at_clk -max [expr {0.50 * $clk_period}] [get_ports scan_in*]
set_input_delay {*}$at_clk -min 0 [get_ports scan_in*]

set_output_delay {*}$at_clk -max [expr {0.50 * $clk_period}] [get_ports scan_out*]
set_output_delay {*}$at_clk -min 0 [get_ports scan_out*]
