source $::env(FLOW_DIR)/common.tcl

load_checkpoint 5_2_route
set_flow_dont_use
set_routing_layers -clock M4-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]
set reports $out/reports

proc extracted_timing {name} {
  global platform reports out
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $out/5_3_eco_$name.spef
  read_parasitics $out/5_3_eco_$name.spef
  refresh_constraints
  tee -file $reports/5_3_eco_$name.txt {report_worst_slack -max -digits 1}
  tee -append -file $reports/5_3_eco_$name.txt {report_tns -digits 1}
  tee -append -file $reports/5_3_eco_$name.txt {report_worst_slack -min -digits 1}
  tee -append -file $reports/5_3_eco_$name.txt {report_tns -min -digits 1}
}

proc net_pins {net} {
  set names {}
  foreach iterm [$net getITerms] {
    lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $names]
}

# An edit runs in incremental global routing. Cells that existed before it
# are locked while the new and resized ones are legalized, and the nets
# whose pins changed or whose cells moved get new guides.
proc eco_round {name edits} {
  global block reports
  set pins_before [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set pins_before [$net getName] [net_pins $net]
    }
  }
  set cells_before [dict create]
  foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }

  global_route -start_incremental
  uplevel #0 $edits

  set locked {}
  foreach inst [$block getInsts] {
    set inst_name [$inst getName]
    if {[dict exists $cells_before $inst_name] && [lindex [dict get $cells_before $inst_name] 1] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  set changed [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set net_name [$net getName]
    if {![dict exists $pins_before $net_name] || [dict get $pins_before $net_name] ne [net_pins $net]} {
      dict set changed $net_name $net
    }
  }
  set moved 0
  foreach inst [$block getInsts] {
    set inst_name [$inst getName]
    if {![dict exists $cells_before $inst_name] ||
        [lindex [dict get $cells_before $inst_name] 0] ne [$inst getLocation]} {
      incr moved
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set changed [$net getName] $net
        }
      }
    }
  }
  # The detailed router routes every net from the new guides, and wires
  # left in place only collide with that, so all signal wires go, and the
  # guides keep the unchanged nets where they were.
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  utl::info FLW 70 "$name: $moved cells moved or added, [dict size $changed] nets changed"
  # The old routes count against the capacity here, so a few overflows are
  # left to the detailed router, whose markers are what counts.
  global_route -end_incremental -allow_congestion -congestion_report_file $reports/5_3_eco_${name}_congestion.rpt
  detailed_route \
    -output_drc $reports/5_3_eco_${name}_drc.rpt \
    -droute_end_iter 64 \
    -or_seed 7 \
    -verbose 1
}

# LATENCY TRIM ON ROUTED WIRES
# The estimate that the trim after the tree saw puts the gated branches up to
# 180 ps later than the routed wires do, so branches with delay buffers still
# come out late. From the extracted arrivals, delay buffers are taken out in
# one pass, latest branch first, while every sink below stays no more than
# 10 ps under the registers' mean clock arrival.
extracted_timing before
proc clock_sinks {net} {
  set sinks {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|ICG)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } else {
        lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $sinks
}

proc pin_arrival {name} {
  return [get_property [get_pins $name] arrival_max_rise]
}

set total 0.0
set count 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  set total [expr {$total + [get_property $pin arrival_max_rise]}]
  incr count
}
set mean [expr {$total / $count}]

set candidates {}
foreach inst [$block getInsts] {
  if {[string match delaybuf_* [$inst getName]]} {
    set name [$inst getName]
    set sinks [clock_sinks [[$inst findITerm Y] getNet]]
    set low 1e30
    foreach sink $sinks {
      set low [expr {min($low, [pin_arrival $sink])}]
    }
    lappend candidates [list $low $inst [expr {[pin_arrival $name/Y] - [pin_arrival $name/A]}] $sinks]
  }
}
set reduction [dict create]
set trimmed {}
foreach candidate [lsort -real -decreasing -index 0 $candidates] {
  lassign $candidate low inst delay sinks
  set fits 1
  foreach sink $sinks {
    set earlier [expr {[dict exists $reduction $sink] ? [dict get $reduction $sink] : 0.0}]
    if {[pin_arrival $sink] - $earlier - $delay < $mean - 10} {
      set fits 0
      break
    }
  }
  if {$fits} {
    foreach sink $sinks {
      set earlier [expr {[dict exists $reduction $sink] ? [dict get $reduction $sink] : 0.0}]
      dict set reduction $sink [expr {$earlier + $delay}]
    }
    lappend trimmed $inst
  }
}
utl::info FLW 71 "mean register clock arrival [format %.1f $mean] ps, [llength $trimmed] delay buffers to remove"

proc remove_delay_buffer {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      lappend loads $iterm
    }
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# EDITS
# The trim and the repair go in one round, so the block is routed once more.
# The repair times the trimmed branches without the wire of their new
# connections, a few picoseconds early.
eco_round eco {
  foreach inst $trimmed {
    remove_delay_buffer $inst
  }
  repair_timing -setup -setup_margin 5 -repair_tns 100
  repair_timing -hold -hold_margin 10 -max_buffer_percent 30
}
# The database is written before extraction, which drops the router's
# patches (run B3 lost its minimum-area patches that way).
save_checkpoint 5_3_eco
extracted_timing after
