source /opt/signoff/sdc.tcl

# CLOCKS
if {![info exists clk_period]} {
  set clk_period 909
}
if {![info exists hclk_period]} {
  set hclk_period 2500
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

set at_clk [at_mean_arrival clk]
set at_hclk [at_mean_arrival hclk]

# QUERY IN
set query_in [get_ports {qry_data* qry_tag* qry_valid}]
set_input_delay {*}$at_clk -max [expr {0.40 * $clk_period}] $query_in
set_input_delay {*}$at_clk -min 0 $query_in

set_output_delay {*}$at_clk -max [expr {0.40 * $clk_period}] [get_ports qry_ready]
set_output_delay {*}$at_clk -min 0 [get_ports qry_ready]

# INDEX LOAD
set index_in [get_ports {idx_data* idx_addr* idx_valid}]
set_input_delay {*}$at_clk -max [expr {0.45 * $clk_period}] $index_in
set_input_delay {*}$at_clk -min 0 $index_in

set_output_delay {*}$at_clk -max [expr {0.45 * $clk_period}] [get_ports idx_ready]
set_output_delay {*}$at_clk -min 0 [get_ports idx_ready]

# TABLE PORTS
set table_in [get_ports {tbl0_ready tbl1_ready tbl2_ready tbl3_ready}]
set_input_delay {*}$at_clk -max [expr {0.50 * $clk_period}] $table_in
set_input_delay {*}$at_clk -min 0 $table_in

set table_out [get_ports {tbl*_data* tbl*_tag* tbl*_dist* tbl*_last tbl*_valid}]
set_output_delay {*}$at_clk -max [expr {0.50 * $clk_period}] $table_out
set_output_delay {*}$at_clk -min 0 $table_out

# LIST FETCH
set_input_delay {*}$at_clk -max [expr {0.40 * $clk_period}] [get_ports lf_ready]
set_input_delay {*}$at_clk -min 0 [get_ports lf_ready]

set fetch_out [get_ports {lf_data* lf_valid}]
set_output_delay {*}$at_clk -max [expr {0.40 * $clk_period}] $fetch_out
set_output_delay {*}$at_clk -min 0 $fetch_out

# AHB-LITE
set bus_in [get_ports {hsel haddr* htrans* hwrite hsize* hwdata* hready}]
set_input_delay {*}$at_hclk -max [expr {0.50 * $hclk_period}] $bus_in
set_input_delay {*}$at_hclk -min 0 $bus_in

set bus_out [get_ports {hreadyout hresp hrdata*}]
set_output_delay {*}$at_hclk -max [expr {0.50 * $hclk_period}] $bus_out
set_output_delay {*}$at_hclk -min 0 $bus_out

# SCAN AND TEST
# Scan data moves only in shift mode, whose clocks run at 10 ns, and the chains of the partitions reach the south pins
# across the die. The ports keep 5% of the period outside, which binds only this single flow SDC at 909 ps.
# Chain 23 holds the fabric-domain flops, so its ports count from hclk.
set core_scan_in {}
set core_scan_out {}
for {set bit 0} {$bit < 23} {incr bit} {
  lappend core_scan_in [get_ports "scan_in\[$bit\]"]
  lappend core_scan_out [get_ports "scan_out\[$bit\]"]
}
set_input_delay {*}$at_clk -max [expr {0.05 * $clk_period}] $core_scan_in
set_input_delay {*}$at_clk -min 0 $core_scan_in
set_output_delay {*}$at_clk -max [expr {0.05 * $clk_period}] $core_scan_out
set_output_delay {*}$at_clk -min 0 $core_scan_out

set_input_delay {*}$at_hclk -max [expr {0.05 * $hclk_period}] [get_ports {scan_in[23]}]
set_input_delay {*}$at_hclk -min 0 [get_ports {scan_in[23]}]

set_output_delay {*}$at_hclk -max [expr {0.05 * $hclk_period}] [get_ports {scan_out[23]}]
set_output_delay {*}$at_hclk -min 0 [get_ports {scan_out[23]}]

# SCAN AND TEST ENABLES
# scan_en and test_mode change only between shift and capture, against the 10 ns shift clocks, and are held at 0
# in functional operation. They are bounded to half the shift period, so their trees are not built to the 909 ps
# clock, and hold is not checked on a static input.
set enables [get_ports {scan_en test_mode}]
set_max_delay -ignore_clock_latency -from $enables 5000
set_false_path -hold -from $enables

# RESETS
# Both resets are asynchronous and reach the asserting flops of their reset synchronizers. hresetn also reaches the
# synchronous clear of held_valid in the AHB slave, whose next value is low on both sides of the release edge. Each
# is bounded to one period of its own clock with the hold check removed, so assertion reaches every flop within a
# cycle.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $clk_period
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency -from [get_ports hresetn] $hclk_period
set_false_path -hold -from [get_ports hresetn]

# CROSSINGS BETWEEN CLK AND HCLK
# Every path between the two clocks enters a two-flop synchronizer or is held data whose capture waits for a
# synchronized request or acknowledge, two destination edges or more. A bound of one clk period in each direction
# keeps the held data settled well before its qualifier, and hold is not checked across the asynchronous pair.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk] $clk_period
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk] $clk_period
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
