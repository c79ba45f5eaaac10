source $::env(FLOW_DIR)/common.tcl

set stage_start [clock seconds]
set step_start $stage_start
proc step_done {name} {
  global stage_start step_start
  set now [clock seconds]
  utl::info FLW 91 [format "%s took %d s (%d s into the stage)" $name [expr {$now - $step_start}] [expr {$now - $stage_start}]]
  set step_start $now
}

load_checkpoint 3_place
set_flow_dont_use

# PORT CELLS
source $flow_dir/ivf_engine/port_cells.tcl
step_done "port cells"
source $flow_dir/ivf_engine/ready_cells.tcl
step_done "ready cells"
source $flow_dir/ivf_engine/flop_places.tcl
step_done "flop places"

set block [ord::get_db_block]
set db [ord::get_db]

# CLOCK WIRES
set_wire_rc -clock -layer M5
set_routing_layers -clock M4-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement
source $flow_dir/ivf_engine/tree_figures.tcl

# GATE COPIES
# The copies share their gate's enable, whose net is buffered again for them.
source $flow_dir/ivf_engine/gate_clones.tcl
estimate_parasitics -placement
repair_design
legalize_clock_cells
step_done "gate copies"

# PARTITION CLOCK PINS
# The partitions are held off the register tree. The builder would otherwise
# balance the top's gated branches against their insertion delay, which
# gave the top's registers a spread of 240 ps (run T9, placement estimate).
set clock_port_net [[$block findBTerm clk] getNet]
set partition_pins {}
foreach inst [macro_instances] {
  set pin [$inst findITerm clk]
  lappend partition_pins $pin
  $pin disconnect
}

# GATED NETS
# Each gate copy drives its few registers directly. A tree below a gate
# clocks the gate early by its delay, which the gate's enable has to meet.
set gated_nets {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gated_nets [get_nets -of_objects [sta_pin [$inst findITerm GCLK]]]
  }
}
foreach inst [$block getInsts] {
  if {[string match clkfree_* [$inst getName]]} {
    lappend gated_nets [get_nets -of_objects [sta_pin [$inst findITerm Y]]]
  }
}
set_cts_config -skip_nets $gated_nets

# REGISTER TREE
clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L} \
  -sink_clustering_enable \
  -sink_clustering_size 12 \
  -sink_clustering_max_diameter 30 \
  -macro_clustering_size 8 \
  -macro_clustering_max_diameter 30
set_propagated_clock [all_clocks]

# TREE BUFFERS OVER THE PARTITIONS
# The builder places its upper buffers on a grid over the whole die, and the
# legalizer then moved the ones over a partition up to 143 um, so branches
# doubled back (a 106 ps wire at SS). Each of the builder's buffers is moved
# to the middle of its loads, the deepest first, before it is legalized.
proc tree_depths {net depth} {
  upvar depths depths
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        dict set depths $inst $depth
        tree_depths $output [expr {$depth + 1}]
      }
    }
  }
}
set depths {}
tree_depths $clock_port_net 0
foreach {inst depth} [lsort -integer -decreasing -stride 2 -index 1 $depths] {
  if {![regexp {^(clkbuf|delaybuf)_} [$inst getName]]} {
    continue
  }
  set x 0
  set y 0
  set count 0
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] load_x load_y
      incr x $load_x
      incr y $load_y
      incr count
    }
  }
  if {$count > 0} {
    $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
  }
}
legalize_clock_cells
step_done "register tree"

# PARTITION FEED
# The feed runs from the clock port up the west channel into the band, and
# along the band's middle, with one driver in front of each partition pin.
# Its drivers stand at most 60 um apart, so its delay is in its cells and
# scales from SS to FF as the partitions' own trees do. After the balance
# each pin's driver is moved onto the register tree, and the feed is kept
# only as the trunk of the builder's root.
proc feed_buffer {name x y input} {
  global block db
  set inst [odb::dbInst_create $block [$db findMaster BUFx12_ASAP7_75t_L] $name]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  return $net
}

proc box_um {box} {
  return [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

lassign [box_um [[$block findBTerm clk] getBBox]] port_x port_y
set probe [$block findInst u_probe]
lassign [box_um [$probe getBBox]] probe_x0 probe_y0 probe_x1 probe_y1
set band_y0 [lindex [box_um [[$block findInst u_bank2] getBBox]] 3]
set band_y1 [lindex [box_um [[$block findInst u_bank0] getBBox]] 1]
set band_middle [expr {($band_y0 + $band_y1) / 2}]
set band_x0 [expr {$probe_x1 + 12.0}]

set channel_x [expr {$port_x - 4.0}]
set net [feed_buffer clkfeed_port $channel_x [expr {$port_y + 2.0}] $clock_port_net]
set net [feed_buffer clkfeed_south $channel_x [expr {($port_y + $probe_y0) / 2}] $net]
set net [feed_buffer clkfeed_corner $channel_x [expr {$probe_y0 - 4.0}] $net]
set net [feed_buffer clkfeed_channel $channel_x [expr {($probe_y0 + $band_middle) / 2}] $net]
set spine_x [expr {$band_x0 + 2.0}]
set spine [feed_buffer clkfeed_band $spine_x $band_middle $net]

set feeds {}
foreach pin $partition_pins {
  lassign [box_um [$pin getBBox]] pin_x pin_y
  dict lappend feeds [format %.1f $pin_x] $pin
}
foreach pin_x [lsort -real [dict keys $feeds]] {
  set pins [dict get $feeds $pin_x]
  set column_x [expr {max($pin_x, $band_x0)}]
  set steps [expr {int(ceil(($column_x - $spine_x) / 60.0))}]
  for {set step 1} {$step <= $steps} {incr step} {
    set x [expr {$spine_x + ($column_x - $spine_x) * $step / $steps}]
    set spine [feed_buffer clkfeed_spine_[format %.0f $x] $x $band_middle $spine]
  }
  set spine_x [expr {max($spine_x, $column_x)}]
  foreach pin $pins {
    set inst [$pin getInst]
    lassign [box_um [$pin getBBox]] x y
    set x [expr {max($x, $band_x0)}]
    set y [expr {min(max($y, $band_y0 + 4.0), $band_y1 - 4.0)}]
    set leaf [feed_buffer clkfeed_[$inst getName] $x $y $spine]
    $pin connect $leaf
  }
}

# TREE ROOTS ON THE FEED
# The builder puts its roots in the middle of the band, and their wire from
# the port ran over a bank, where no repeater can stand (a 207 um segment).
# The roots hang on the nearest driver of the feed instead, so the trees and
# the partition pins share one buffered trunk through the west channel.
set feed_nodes {}
foreach inst [$block getInsts] {
  if {[string match clkfeed_* [$inst getName]]} {
    set output [[$inst findITerm Y] getNet]
    set leaf 0
    foreach iterm [$output getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set leaf 1
      }
    }
    if {!$leaf} {
      lappend feed_nodes [list $output {*}[$inst getLocation]]
    }
  }
}
foreach iterm [$clock_port_net getITerms] {
  set inst [$iterm getInst]
  if {![$iterm isInputSignal] || [string match clkfeed_* [$inst getName]]} {
    continue
  }
  # The builder's delay buffers in front of a root stand by the port, and
  # they are taken out with it.
  set root $inst
  set chain {}
  while {[string match delaybuf_* [$root getName]]} {
    lappend chain $root
    foreach load [[[$root findITerm Y] getNet] getITerms] {
      if {[$load isInputSignal]} {
        set iterm $load
        set root [$load getInst]
        break
      }
    }
  }
  foreach buffer $chain {
    set net [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
  }
  lassign [$root getLocation] x y
  set nearest ""
  set best 1e30
  foreach node $feed_nodes {
    lassign $node net node_x node_y
    set distance [expr {abs($node_x - $x) + abs($node_y - $y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $net
    }
  }
  $iterm disconnect
  $iterm connect $nearest
  utl::info FLW 77 "[$root getName] hung on [$nearest getName], [format %.0f [ord::dbu_to_microns $best]] um away"
}
global_connect

# LONG CLOCK WIRES
# A wire-bound segment keeps most of its delay at FF while a buffer chain
# loses half, so the branches that the balance evens out at SS drift apart
# at FF (190 ps on hold in run T10). Every clock wire is buffered every
# 60 um, which leaves the tree's delay in its cells at both corners. The
# tree's cells are legalized first, since a buffer that the builder left
# over a partition moved up to 157 um after the repeaters were placed (run
# T13), and its wire then ran unbuffered. The repeaters are the tree's own
# LVT buffers, so that they scale from SS to FF as the rest of the tree.
legalize_clock_cells
set_dont_use [get_lib_cells {BUF* HB*}]
unset_dont_use [get_lib_cells {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}]
repair_clock_nets -max_wire_length 60
unset_dont_use [get_lib_cells {BUF* HB*}]
set_flow_dont_use
legalize_clock_cells
step_done "partition feed and clock wires"

source $flow_dir/ivf_engine/balance.tcl
global_connect
legalize_clock_cells
step_done "branch balance"

# CONSTRAINTS AFTER THE TREE
# Reading the SDC sources the platform's wire settings again, whose clock
# wire (51 ohm/um) is three times the M5 that the tree runs on. On the top's
# long clock wires that put the fast corner's registers 300 ps late.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_tree_figures $out/reports/4_cts_tree_before_repair.txt
step_done "figures"

# TIMING REPAIR
# Hold is repaired on the routed database by the ECO. Here the repair gets a
# tenth of the design in buffers, so that a bad tree shows as a miss rather
# than as the 8,348 buffers and most of the stage's time of run T13.
# The tree's buffers are held for the repair. In run T15 the setup repair
# swapped upper tree buffers to SLVT, and the registers' mean then fell by
# 94 ps at SS against 45 ps at the partition pins. The gates stay free, since
# the repair buffers their enables, and they are kept off other masters by
# the dont-use list.
set tree_cells {}
foreach port {clk hclk} {
  foreach iterm [clock_network_pins [[$block findBTerm $port] getNet]] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
      lappend tree_cells $inst
    }
  }
}
repair_timing -setup -setup_margin 10 -repair_tns 100
step_done "setup repair"
report_checks -path_delay min -group_path_count 40 -endpoint_path_count 1 -digits 1 \
  -format end > $out/reports/4_cts_hold_before_repair.txt
set failing 0
set worst 0.0
foreach inst [macro_instances] {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] ne "clk"} {
      set slack [get_property [sta_pin $iterm] slack_min]
      if {$slack < 0} {
        incr failing
        set worst [expr {min($worst, $slack)}]
      }
    }
  }
}
utl::info FLW 94 [format "partition pins before the hold repair: %d below zero, worst %.1f ps" $failing $worst]
set ready_nets [ready_cone_nets]
set_dont_touch $ready_nets
utl::info FLW 99 "[llength $ready_nets] nets of the ready cones kept from the hold repair"
if {[catch {repair_timing -hold -hold_margin 15 -max_buffer_percent 10} message]} {
  utl::warn FLW 93 "hold repair stopped at its buffer cap, the rest is left to the ECO: $message"
}
unset_dont_touch $ready_nets
step_done "hold repair"
foreach inst $tree_cells {
  $inst setDoNotTouch 0
}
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
report_tree_figures $reports/4_cts_tree.txt
step_done "reports"

save_checkpoint 4_cts
