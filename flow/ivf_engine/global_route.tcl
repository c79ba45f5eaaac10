source $::env(FLOW_DIR)/common.tcl

load_checkpoint 4_cts
set_flow_dont_use
set_wire_rc -clock -layer M5
set_routing_layers -clock M4-$::env(MAX_ROUTING_LAYER)

# PROBE PIN ACCESS
# The top's M6 straps cross the west strip and end 0.104 um short of the
# probe, at the height of the probe's M6 pins, so the stubs from the query
# and index pins could reach those pins only through the straps' ends: all 48
# markers left by the detailed router of run T18 were M6 shorts and
# end-of-line keep-outs against VDD and VSS at x = 2.5 to 2.6 um. The strap
# pieces in the strip beside the probe go, with the vias that land on them.
# Only the pieces within 2 um (in height) of one of the probe's west pins
# go: those pins stand in one band of 69 um, and the strip's rails kept their
# supply only through the M5 straps that run the strip's whole height, so
# with every piece removed the ECO's hold buffers beside the probe dropped
# 3.35% on VDD and VSS (run T21's signoff).
set strip_block [ord::get_db_block]
set strip_probe_inst [$strip_block findInst u_probe]
set strip_probe [$strip_probe_inst getBBox]
set strip_m6 [[[ord::get_db] getTech] findLayer M6]
set strip_margin [ord::microns_to_dbu 2.0]
set strip_pins {}
foreach iterm [$strip_probe_inst getITerms] {
  if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
    continue
  }
  set pin_box [$iterm getBBox]
  if {[$pin_box xMin] - [$strip_probe xMin] <= [ord::microns_to_dbu 0.5]} {
    lappend strip_pins [list [expr {[$pin_box yMin] - $strip_margin}] [expr {[$pin_box yMax] + $strip_margin}]]
  }
}
if {[llength $strip_pins] == 0} {
  utl::error FLW 98 "no west pin of the probe found"
}
proc strip_near_pin {box} {
  global strip_pins
  foreach span $strip_pins {
    if {[$box yMax] >= [lindex $span 0] && [$box yMin] <= [lindex $span 1]} {
      return 1
    }
  }
  return 0
}
proc strip_box_layers {box} {
  if {![$box isVia]} {
    return [list [$box getTechLayer]]
  }
  set via [$box getBlockVia]
  if {$via eq "NULL"} {
    set via [$box getTechVia]
  }
  return [list [$via getBottomLayer] [$via getTopLayer]]
}
set strip_removed 0
foreach net_name {VDD VSS} {
  foreach swire [[$strip_block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box xMax] > [$strip_probe xMin] || [$box yMin] < [$strip_probe yMin] || [$box yMax] > [$strip_probe yMax]} {
        continue
      }
      if {![strip_near_pin $box]} {
        continue
      }
      if {[lsearch -exact [strip_box_layers $box] $strip_m6] >= 0} {
        odb::dbSBox_destroy $box
        incr strip_removed
      }
    }
  }
}
if {$strip_removed == 0} {
  utl::error FLW 98 "no M6 strap piece found in the west strip"
}
utl::info FLW 98 "$strip_removed M6 strap pieces and their vias removed from the west strip, beside [llength $strip_pins] probe pins"

# PORT CHAINS INTO THE PARTITIONS
# The query and index ports lead straight into the probe's west pins. When
# their buffers found rows only east of the probe, each such net crossed the
# probe twice and the first global route overflowed 200,000 times over it
# (run T10). The west strip now holds them, and a chain of buffers from a port
# that ends only on partition pins beside it is cut back to the one buffer
# nearest the port, which then stands at its pin.
proc input_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_plain_buffer {inst} {
  return [regexp {^BUF} [[$inst getMaster] getName]]
}

set route_block [ord::get_db_block]
set collapsed 0
set kept 0
foreach bterm [$route_block getBTerms] {
  set port_net [$bterm getNet]
  if {$port_net eq "NULL" || [$port_net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set input [expr {[$bterm getIoType] eq "INPUT"}]
  set chain {}
  set ends {}
  set net $port_net
  if {$input} {
    while {1} {
      set loads [input_loads $net]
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
    while {1} {
      set driver [net_driver $net]
      if {$driver ne "" && [is_plain_buffer [$driver getInst]]} {
        set buffer [$driver getInst]
        set upstream [[$buffer findITerm A] getNet]
        if {[llength [input_loads $upstream]] == 1} {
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

  set keep [lindex $chain 0]
  if {$input} {
    set keep_net [[$keep findITerm Y] getNet]
    foreach iterm $ends {
      $iterm disconnect
      $iterm connect $keep_net
    }
  } else {
    set end_net [[lindex $ends 0] getNet]
    [$keep findITerm A] disconnect
    [$keep findITerm A] connect $end_net
  }
  foreach buffer [lrange $chain 1 end] {
    set nets {}
    foreach iterm [$buffer getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        lappend nets $net
      }
    }
    odb::dbInst_destroy $buffer
    foreach net $nets {
      if {[llength [$net getITerms]] <= 1 && [llength [$net getBTerms]] == 0} {
        foreach iterm [$net getITerms] {
          $iterm disconnect
        }
        odb::dbNet_destroy $net
      }
    }
    incr collapsed
  }
  $keep setLocation [expr {max([$port_box xMin], [[$route_block getCoreArea] xMin])}] [$port_box yMin]
  $keep setPlacementStatus PLACED
  incr kept
}
utl::info FLW 76 "removed $collapsed buffers from port chains into partition pins, kept $kept at their ports"
if {$kept > 0} {
  detailed_placement -max_displacement {3500 350}
}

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
