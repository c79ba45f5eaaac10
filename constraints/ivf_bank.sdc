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
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

set at_clk [at_mean_arrival clk]

# RESET
set_input_delay {*}$at_clk -max [expr {0.40 * $clk_period}] [get_ports rst]
set_input_delay {*}$at_clk -min 0 [get_ports rst]

# COMMAND FROM THE BAND STATION
set command_in [get_ports {cmd_valid cmd_list* cmd_slot* cmd_port* cmd_tag* cmd_dist*}]
set_input_delay {*}$at_clk -max [expr {0.35 * $clk_period}] $command_in
set_input_delay {*}$at_clk -min 0 $command_in

set command_out [get_ports {cmd_taken read_done read_done_slot*}]
set_output_delay {*}$at_clk -max [expr {0.55 * $clk_period}] $command_out
set_output_delay {*}$at_clk -min 0 $command_out

# WRITE BUS
set write_in [get_ports {wr_en wr_kind wr_addr* wr_data*}]
set_input_delay {*}$at_clk -max [expr {0.40 * $clk_period}] $write_in
set_input_delay {*}$at_clk -min 0 $write_in

# STALL
set_input_delay {*}$at_clk -max [expr {0.25 * $clk_period}] [get_ports stall]
set_input_delay {*}$at_clk -min 0 [get_ports stall]

# TABLE STREAM
set stream_out [get_ports {out_valid out_last out_port* out_tag* out_dist* out_data*}]
set_output_delay {*}$at_clk -max [expr {0.50 * $clk_period}] $stream_out
set_output_delay {*}$at_clk -min 0 $stream_out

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
