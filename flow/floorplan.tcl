source $::env(FLOW_DIR)/common.tcl

# NETLIST
read_physical
read_timing
read_verilog $out/1_synth.v
link_design $level
read_constraints

# OUTLINE
# The level's settings give the core size and the margin to the die edge.
source $flow_dir/$level/floorplan.tcl

set site_width 0.054
set row_height 0.270
set core_width [expr {round($core_width / $site_width) * $site_width}]
set core_height [expr {round($core_height / $row_height) * $row_height}]
set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_width [expr {$core_x1 + $core_margin}]
set die_height [expr {$core_y1 + $core_margin}]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform/openRoad/make_tracks.tcl

# MACROS
source $flow_dir/$level/macros.tcl

foreach inst [macro_instances] {
  if {![$inst isFixed]} {
    utl::error FLW 2 "macro [$inst getName] was not placed"
  }
}

# ROWS AND TAPS
# Rows are cut around each macro by its keep-out, and every row segment gets
# a tap at both ends and every 25 um, so no cell is farther than 30 um from one.
tapcell \
  -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo_x \
  -halo_width_y $macro_halo_y

# Rows that a level keeps inside a keep-out on purpose
if {[file exists $flow_dir/$level/rows.tcl]} {
  source $flow_dir/$level/rows.tcl
}

# PINS
source $flow_dir/$level/pins.tcl

# SCAN SWAP
if {[file exists scripts/scan_swap.tcl]} {
  source scripts/scan_swap.tcl
} else {
  utl::warn FLW 3 "scripts/scan_swap.tcl not found, flops stay unscanned"
}

# CHECKS
source $flow_dir/check_macros.tcl
report_design_area

save_checkpoint 2_1_floorplan
