source $::env(FLOW_DIR)/common.tcl

load_checkpoint 4_cts
set_flow_dont_use
set_wire_rc -clock -layer M5
set_routing_layers -clock M4-$::env(MAX_ROUTING_LAYER)

# PORT CHAINS INTO THE PARTITIONS
# The query and index ports lead straight into the probe's west pins. Their
# port buffers find rows only east of the probe, so each such net crossed the
# probe twice, where the top has no horizontal track, and the first global
# route overflowed 200,000 times over the probe (run T10). A chain of buffers
# from a port that ends only on partition pins beside it is taken out again.
proc single_load {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc is_plain_buffer {inst} {
  return [regexp {^BUF} [[$inst getMaster] getName]]
}

set route_block [ord::get_db_block]
set collapsed 0
foreach bterm [$route_block getBTerms] {
  set port_net [$bterm getNet]
  if {$port_net eq "NULL" || [$port_net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set chain {}
  set ends {}
  if {[$bterm getIoType] eq "INPUT"} {
    set net $port_net
    while {1} {
      set loads [single_load $net]
      if {[llength $loads] == 1 && [is_plain_buffer [[lindex $loads 0] getInst]]} {
        set buffer [[lindex $loads 0] getInst]
        lappend chain $buffer
        set net [[$buffer findITerm Y] getNet]
        continue
      }
      set ends $loads
      break
    }
  } else {
    set net $port_net
    while {1} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      }
      if {$driver ne "" && [is_plain_buffer [$driver getInst]]} {
        set buffer [$driver getInst]
        set upstream [[$buffer findITerm A] getNet]
        if {[llength [single_load $upstream]] == 1} {
          lappend chain $buffer
          set net $upstream
          continue
        }
      }
      if {$driver ne ""} {
        set ends [list $driver]
      }
      break
    }
  }
  if {[llength $chain] == 0 || [llength $ends] == 0} {
    continue
  }
  set into_partitions 1
  set port_box [$bterm getBBox]
  foreach iterm $ends {
    set pin_box [$iterm getBBox]
    set distance [expr {abs([$pin_box xMin] - [$port_box xMin]) + abs([$pin_box yMin] - [$port_box yMin])}]
    if {![[[$iterm getInst] getMaster] isBlock] || $distance > [ord::microns_to_dbu 20]} {
      set into_partitions 0
    }
  }
  if {!$into_partitions} {
    continue
  }
  foreach iterm $ends {
    $iterm disconnect
    $iterm connect $port_net
  }
  foreach buffer $chain {
    set nets {}
    foreach iterm [$buffer getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && $net ne $port_net && [$iterm isOutputSignal] == ([$bterm getIoType] eq "INPUT")} {
        lappend nets $net
      }
    }
    odb::dbInst_destroy $buffer
    foreach net $nets {
      if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
      }
    }
    incr collapsed
  }
}
foreach net [$route_block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
utl::info FLW 76 "removed $collapsed port buffers in front of partition pins"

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
repair_design

# Timing is repaired in the tree stage only. Here, with the incremental router
# behind every move, the setup repair did not finish its first block of moves
# on 1,485 endpoints in 30 minutes, nor the hold repair on 7,301 in 12 (run
# T10). Most setup misses are the write bus into the east banks, which the
# budgets and not buffering must settle.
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
