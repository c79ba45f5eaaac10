# Steps of the top's ECO stage.

# TIMING REPORTS
proc extracted_timing {name} {
  global platform reports out
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $out/5_3_eco_$name.spef
  read_parasitics $out/5_3_eco_$name.spef
  refresh_constraints

  set lines [list [format "%-7s %12s %12s %12s %12s" corner "setup (ps)" "TNS (ps)" "hold (ps)" "hold TNS (ps)"]]
  foreach corner {ss ff} {
    set scene [sta::find_scene $corner]
    set figures {}
    foreach {measure min_max} {worst_slack_scene max total_negative_slack_scene_cmd max
                               worst_slack_scene min total_negative_slack_scene_cmd min} {
      lappend figures [sta::format_time [sta::$measure $scene $min_max] 1]
    }
    lappend lines [format "%-7s %12s %12s %12s %12s" $corner {*}$figures]
  }
  foreach {step count} $::inserted {
    lappend lines "$step: $count cells added"
  }

  set report [open $reports/5_3_eco_$name.txt w]
  puts $report [join $lines \n]
  close $report
  utl::info FLW 113 "$name: [join $lines {; }]"
}

set inserted {}
set electrical_added {}

# With record set, the names of the cells that the step adds are kept in
# electrical_added, for drop_far_repeaters.
proc count_added {step script {record 0}} {
  global block inserted electrical_added
  set before [llength [$block getInsts]]
  if {$record} {
    set names [dict create]
    foreach inst [$block getInsts] {
      dict set names [$inst getName] 1
    }
  }
  uplevel 1 $script
  lappend inserted $step [expr {[llength [$block getInsts]] - $before}]
  if {$record} {
    foreach inst [$block getInsts] {
      if {![dict exists $names [$inst getName]]} {
        lappend electrical_added [$inst getName]
      }
    }
  }
}

# REPEATERS WITH NO ROOM AT THEIR PLACE
# The electrical repair places its repeaters on the wire, also in a channel
# between partitions that has no free site. In run T30 it put two BUFx12f in
# the 5 um channel between the probe and u_bank2, at (104.2, 144.9), and
# the legalizing moved them 103.5 um west across the probe to the strip at
# the die's edge, so lf_data[20] to [22] ran there and back (471.5 ps of
# slew against 320 ps at signoff, where the nets had read 208.8 and
# 181.9 ps before the ECO, on extracted parasitics). A repeater of the
# electrical repair that the legalizing moves over limit_um from where the
# repair put it is taken out again, and its loads go back to its input net.
# before: a dict of cell name to its place before the legalizing.
proc drop_far_repeaters {before limit_um} {
  global block electrical_added
  set limit [expr {$limit_um * [$block getDbUnitsPerMicron]}]
  set dropped 0
  foreach name $electrical_added {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![dict exists $before $name] || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    lassign [dict get $before $name] x0 y0
    lassign [$inst getLocation] x1 y1
    set distance [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$distance > $limit} {
      utl::info FLW 144 [format "%s: legalized %.1f um from where the electrical repair put it (%.1f, %.1f), taken out" \
        $name [ord::dbu_to_microns $distance] [ord::dbu_to_microns $x0] [ord::dbu_to_microns $y0]]
      remove_hold_buffer $inst
      incr dropped
    }
  }
  utl::info FLW 144 "$dropped repeaters of the electrical repair taken out, legalized over $limit_um um away"
  return $dropped
}

# HOLD
# Endpoints under the margin at either corner, worst first.
proc hold_endpoints {margin} {
  set ends {}
  foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 100000 -endpoint_path_count 1] {
    lappend ends [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }
  return [lsort -real -index 1 $ends]
}

# Nets on a path under the setup margin take no hold buffer from the stock
# repair, which otherwise buffers a shared net, such as a table ready ahead
# of all its gate enables, for the sake of one late flop behind it.
proc protect_setup_paths {margin} {
  set nets [dict create]
  foreach path [find_timing_paths -path_delay max -slack_max $margin -group_path_count 100000 -endpoint_path_count 1] {
    if {[catch {get_property $path points} points]} {
      continue
    }
    foreach point $points {
      if {[catch {get_property $point pin} pin] || $pin eq "NULL"} {
        continue
      }
      if {[catch {get_nets -quiet -of_objects $pin} found]} {
        continue
      }
      foreach net $found {
        if {$net ne "NULL" && ![catch {get_full_name $net} name]} {
          dict set nets $name $net
        }
      }
    }
  }
  set protected [dict values $nets]
  if {[llength $protected] > 0} {
    set_dont_touch $protected
  }
  utl::info FLW 117 "[llength $protected] nets on paths under the $margin ps setup margin kept from the hold repair"
  return $protected
}

proc remove_hold_buffer {inst} {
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

# Each endpoint under the margin gets delay buffers one at a time, until its
# hold slack reaches the margin. Each buffer goes at the cell input on the
# endpoint's worst hold path (its own pin included) with the most setup slack,
# and stays only if it gains at least 1 ps of hold and leaves that pin above
# the setup margin; otherwise the next pin by setup slack is tried. Taking the
# first pin back along the path that kept the margin went wrong in run T27e:
# the table ready reaches port 2's read select copies through an OA211, and a
# buffer went at its B input (hold -1.0 to -0.8 ps, 11.5 ps of setup there),
# where the ready's setup path runs too, while its A1 input (the hold path's
# own) had 90 to 114 ps; the copies then missed setup by up to 12.9 ps once
# routed. Inputs fed from a port keep the port buffer as their only driver,
# and pins of flops, gates and partitions are passed over. The hold cells of
# the kit (HB1xp67 to HB4xp67) match the flow's dont-use list, so the
# smallest buffer of the slowest threshold voltage serves as delay cell.
proc hold_path_loads {pin} {
  global block
  set path [find_timing_paths -to $pin -path_delay min]
  set loads [list $pin]
  if {$path eq ""} {
    return $loads
  }
  foreach point [lreverse [get_property $path points]] {
    set load [get_property $point pin]
    set name [get_full_name $load]
    if {$name eq [get_full_name $pin] || [get_ports -quiet $name] ne ""
        || [get_property $load direction] ne "input"} {
      continue
    }
    set iterm [sta::sta_to_db_pin $load]
    if {$iterm eq "NULL" || $iterm eq ""} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [regexp {^(DFF|SDF|ICG|DHL|DLL)} [$master getName]]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
      continue
    }
    lappend loads $load
  }
  return $loads
}

proc mend_hold {margin} {
  global block
  set cell BUFx2_ASAP7_75t_R
  set limit 8
  set dbu [$block getDbUnitsPerMicron]
  set mended 0
  set forks 0
  set missed {}
  foreach end [hold_endpoints $margin] {
    lassign $end name slack
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      lappend missed "$name (port) $slack"
      continue
    }
    set slack [get_property $pin slack_min]
    set start $slack
    set steps 0
    set note ""
    while {$slack < $margin} {
      if {$steps == $limit} {
        set note "after $limit buffers"
        break
      }
      set placed ""
      set note "no load pin on its hold path gains 1 ps and keeps the setup margin"
      set ranked {}
      foreach load [hold_path_loads $pin] {
        set setup [get_property $load slack_max]
        if {$setup > $margin} {
          lappend ranked [list $load $setup]
        }
      }
      foreach entry [lsort -real -decreasing -index 1 $ranked] {
        set load [lindex $entry 0]
        lassign [[sta::sta_to_db_pin $load] getAvgXY] found x y
        set buffer [insert_buffer -buffer_cell $cell -load_pins $load \
          -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
          -buffer_name eco_hold -net_name eco_hold_net]
        set setup [get_property $load slack_max]
        set after [get_property $pin slack_min]
        if {$setup <= $margin || $after < $slack + 1.0} {
          remove_hold_buffer [sta::sta_to_db_inst $buffer]
          continue
        }
        set placed $load
        utl::info FLW 128 [format "%s: buffer at %s, hold %.1f to %.1f ps, setup there %.1f ps" \
          $name [get_full_name $load] $slack $after $setup]
        break
      }
      if {$placed eq ""} {
        break
      }
      if {[get_full_name $placed] ne $name} {
        incr forks
      }
      set slack $after
      incr steps
      incr mended
    }
    if {$slack < $margin} {
      lappend missed "$name ($note) [format %.1f $slack]"
    }
    utl::info FLW 121 "$name: hold [format %.1f $start] to [format %.1f $slack] ps with $steps buffers, setup [format %.1f [get_property $pin slack_max]] ps"
  }

  utl::info FLW 114 "$mended delay buffers ($cell) added, $forks of them back along the hold path, [llength $missed] endpoints left under the margin"
  foreach line $missed {
    utl::info FLW 115 "  left: $line"
  }
}

# CHANGED NETS
proc net_pins {net} {
  set names {}
  foreach iterm [$net getITerms] {
    lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $names]
}

proc layout_snapshot {} {
  global block
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  }
  set pins [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set pins [$net getName] [net_pins $net]
    }
  }
  return [list $cells $pins]
}

# A net changes when its pins change or when one of its cells is added,
# moved, flipped or resized.
proc changed_nets {snapshot} {
  global block
  lassign $snapshot cells pins
  set changed [dict create]
  foreach net [$block getNets] {
    set name [$net getName]
    if {![$net isSpecial] && (![dict exists $pins $name] || [dict get $pins $name] ne [net_pins $net])} {
      dict set changed $name $net
    }
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
    if {![dict exists $cells $name] || [dict get $cells $name] ne $now} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set changed [$net getName] $net
        }
      }
    }
  }
  return [dict values $changed]
}

proc destroy_wire {net} {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# DETAILED ROUTE
# Returns the marker count after the router's last iteration.
proc detailed_route_markers {} {
  global reports
  tee -variable routed [list detailed_route -output_drc $reports/5_3_eco_drc.rpt \
    -droute_end_iter 64 -or_seed 7 -verbose 1]
  set counts [regexp -all -inline {Number of violations = ([0-9]+)} $routed]
  if {[llength $counts] == 0} {
    utl::error FLW 116 "the detailed route reported no marker count"
  }
  return [lindex $counts end]
}

# LATE FLOPS
# A flop that its D input reaches late, from a table ready at half the
# period, while its outputs keep a whole period and slack to spare, stands
# where the placer put it beside its loads: in run T26 port 3's completion
# flop stood 200 um from the ready's last gate (-56.3 ps into its D at global
# route) with +203 ps on its output. Such a flop moves 60% of the way toward
# the logic that drives its D, by reach_um at most, when its clock pin can go
# to a register leaf within 30 um of the new place, and by 25 um on its own
# leaf otherwise. Moved 149 um on its own leaf, the same flop took that leaf's
# wire along: its output went from +203 to -75 ps in a trial on run T26's
# global route, and in run T28 port 3's completion flop, moved 149.7 um so
# (-86.4 ps at its D before the ECO), ended at -102.5 ps on its output and
# -64.9 ps of hold at its D. The step runs after the electrical repair, whose
# estimate the net-by-net estimate needs, and the repair runs again on the
# moved flops' wires.
proc move_late_flops {reach_um} {
  global block
  set moved 0
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {$reach_um * $dbu}]
  set leaves [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      set key [clock_leaf_key $net]
      if {$key ne ""} {
        dict lappend leaves $key $net
      }
    }
  }
  # Names first: the paths hold pins that the edits below destroy.
  set ends {}
  foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
    lappend ends [get_full_name [get_property $path endpoint]]
  }
  foreach end_name $ends {
    set end [get_pins -quiet $end_name]
    if {$end eq "" || [catch {sta::sta_to_db_pin $end} iterm] || $iterm eq "NULL" || $iterm eq ""} {
      continue
    }
    set slack [get_property $end slack_max]
    if {$slack >= 0} {
      continue
    }
    set inst [$iterm getInst]
    if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]] || [[$iterm getMTerm] getName] ne "D"} {
      continue
    }
    set spare 1e9
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        set name [string map {[ \\[ ] \\]} [string map {\\ ""} [$inst getName]]]
        set spare [expr {min($spare, [get_property [get_pins "$name/[[$out getMTerm] getName]"] slack_max])}]
      }
    }
    if {$spare < -$slack + 20} {
      utl::info FLW 122 "[$inst getName]: setup [format %.1f $slack] ps, outputs [format %.1f $spare] ps, left"
      continue
    }
    # The buffers between the D pin and the logic that drives it.
    set net [$iterm getNet]
    set chain {}
    while {1} {
      set driver ""
      foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
          set driver $pin
        }
      }
      if {$driver eq ""} {
        break
      }
      set source [$driver getInst]
      if {![string match BUF* [[$source getMaster] getName]] || [llength [port_loads $net]] != 1} {
        break
      }
      lappend chain $source
      set net [[$source findITerm A] getNet]
    }
    if {$driver eq ""} {
      continue
    }
    # The buffers strung on the D wire stay, spread evenly between the
    # driver and the flop's new place, so that no net is destroyed under the
    # incremental router and the timer.
    set source [$driver getInst]
    set arrival [clock_arrival [$inst findITerm CLK]]
    lassign [$inst getLocation] fx fy
    set box [$source getBBox]
    set sx [expr {([$box xMin] + [$box xMax]) / 2}]
    set sy [expr {([$box yMin] + [$box yMax]) / 2}]
    set span [expr {abs($sx - $fx) + abs($sy - $fy)}]
    set f [expr {min(0.6, double($reach) / $span)}]
    set x [expr {int($fx + $f * ($sx - $fx))}]
    set y [expr {int($fy + $f * ($sy - $fy))}]

    # A move of over 25 um takes the clock pin to a register leaf of its kind
    # within 30 um of the new place whose arrival there comes closest to its
    # own. Where there is none, the flop keeps its leaf and moves 25 um at most.
    set clock [$inst findITerm CLK]
    set old [$clock getNet]
    set key [clock_leaf_key $old]
    set best $old
    set best_shift 1e30
    set far [expr {abs($x - $fx) + abs($y - $fy) > 25.0 * $dbu}]
    if {$far && $key ne "" && [dict exists $leaves $key]} {
      foreach net [dict get $leaves $key] {
        if {$net eq $old} {
          continue
        }
        lassign [nearest_clock_pin $net $x $y $clock] nearest distance
        if {$nearest ne "" && $distance <= 30 * $dbu && [register_leaf $net]} {
          set shift [expr {[clock_arrival $nearest] - $arrival}]
          if {abs($shift) < abs($best_shift)} {
            set best $net
            set best_shift $shift
          }
        }
      }
    }
    if {$best eq $old} {
      set best_shift 0.0
      set f [expr {min(0.6, 25.0 * $dbu / $span)}]
      set x [expr {int($fx + $f * ($sx - $fx))}]
      set y [expr {int($fy + $f * ($sy - $fy))}]
    } else {
      $clock disconnect
      $clock connect $best
    }
    $inst setLocation $x $y
    set count [llength $chain]
    set index 0
    foreach buffer $chain {
      incr index
      set f [expr {double($index) / ($count + 1)}]
      $buffer setLocation [expr {int($x + $f * ($sx - $x))}] [expr {int($y + $f * ($sy - $y))}]
    }
    foreach cell [concat [list $inst] $chain] {
      foreach pin [$cell getITerms] {
        if {[$pin getNet] ne "NULL" && ![[$pin getNet] isSpecial]} {
          est::estimate_parasitic_net [get_nets [sta_name [[$pin getNet] getName]]]
        }
      }
    }
    est::estimate_parasitic_net [get_nets [sta_name [$old getName]]]
    lappend ::moved_cells {*}[lmap cell [concat [list $inst] $chain] {$cell getName}]
    incr moved
    utl::info FLW 123 [format "%s: setup %.1f ps, outputs %.1f ps, moved %.1f um toward %s, %d buffers on the way, clock from %s to %s (%+.1f ps)" \
      [$inst getName] $slack $spare [expr {(abs($x - $fx) + abs($y - $fy)) / double($dbu)}] \
      [$source getName] [llength $chain] [$old getName] [$best getName] $best_shift]
  }
  utl::info FLW 124 "$moved late flops moved toward their D drivers"
  return $moved
}

# REPEATER SPACING
# The repeaters on a long single-load wire keep the places that an earlier
# repair gave them, and the ECO's repair adds to them without moving any. In
# run T27 u_bank1's scan output reached scan_out[11] through nine repeaters
# over about 560 um, two of them 6 um apart and then 142 um of bare wire
# (-38.2 ps at SS). Every run of two or more single-load buffers on a path
# under the setup margin is spread evenly along the line through its own
# places, from the pin that drives it to the pin that it drives. Port buffers
# stay at their pins. The moved nets keep their extracted parasitics in the
# timer until the route, so the step comes after the electrical repair (which
# would otherwise buffer a gap that is gone).
proc wire_buffer {iterm} {
  set inst [$iterm getInst]
  if {![string match BUF* [[$inst getMaster] getName]] || [[$iterm getMTerm] getName] ne "A"} {
    return ""
  }
  set input [$iterm getNet]
  set output [[$inst findITerm Y] getNet]
  if {$input eq "NULL" || $output eq "NULL" || [llength [$input getBTerms]] > 0
      || [llength [$output getBTerms]] > 0 || [llength [port_loads $output]] != 1} {
    return ""
  }
  return $inst
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc respace_repeaters {margin {port_margin 0}} {
  global block
  set dbu [$block getDbUnitsPerMicron]
  set runs {}
  set seen [dict create]
  # Each query's paths are read before the next query, which frees them (a
  # second find_timing_paths ahead of the first's points crashed the timer).
  set queries [list [list -slack_max $margin]]
  if {$port_margin > $margin} {
    lappend queries [list -to [all_outputs] -slack_max $port_margin]
  }
  foreach query $queries {
  foreach path [find_timing_paths -path_delay max {*}$query -group_path_count 1000 -endpoint_path_count 1] {
    set run {}
    foreach point [concat [get_property $path points] {{}}] {
      set buffer ""
      if {$point ne ""} {
        set pin [get_property $point pin]
        if {[get_ports -quiet [get_full_name $pin]] eq ""} {
          set iterm [sta::sta_to_db_pin $pin]
          if {$iterm ne "NULL" && $iterm ne ""} {
            set buffer [wire_buffer $iterm]
          }
        }
        if {$buffer eq "" && [get_property $pin direction] ne "input"} {
          continue
        }
      }
      if {$buffer ne "" && ![dict exists $seen [$buffer getName]]} {
        lappend run $buffer
        dict set seen [$buffer getName] 1
        continue
      }
      if {[llength $run] >= 2} {
        lappend runs $run
      }
      set run {}
    }
  }
  }

  set moved 0
  foreach run $runs {
    # The line from the driver's pin through each repeater to the load's pin.
    set first [[lindex $run 0] findITerm A]
    set last [[lindex $run end] findITerm Y]
    set driver ""
    foreach iterm [[$first getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    set load [lindex [port_loads [$last getNet]] 0]
    if {$driver eq "" || $load eq ""} {
      continue
    }
    set points [list [lrange [$driver getAvgXY] 1 2]]
    foreach buffer $run {
      lappend points [inst_center $buffer]
    }
    lappend points [lrange [$load getAvgXY] 1 2]
    set lengths {}
    set total 0
    for {set i 1} {$i < [llength $points]} {incr i} {
      lassign [lindex $points [expr {$i - 1}]] x0 y0
      lassign [lindex $points $i] x1 y1
      set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
      lappend lengths $length
      set total [expr {$total + $length}]
    }
    set count [llength $run]
    set step [expr {double($total) / ($count + 1)}]
    set longest [tcl::mathfunc::max {*}$lengths]
    if {$longest < 1.5 * $step} {
      continue
    }
    set index 0
    foreach buffer $run {
      incr index
      set distance [expr {$index * $step}]
      set segment 0
      while {$segment < [llength $lengths] - 1 && $distance > [lindex $lengths $segment]} {
        set distance [expr {$distance - [lindex $lengths $segment]}]
        incr segment
      }
      lassign [lindex $points $segment] x0 y0
      lassign [lindex $points [expr {$segment + 1}]] x1 y1
      set f [expr {[lindex $lengths $segment] > 0 ? min(1.0, $distance / [lindex $lengths $segment]) : 0}]
      set box [$buffer getBBox]
      set x [expr {int($x0 + $f * ($x1 - $x0)) - [$box getDX] / 2}]
      set y [expr {int($y0 + $f * ($y1 - $y0)) - [$box getDY] / 2}]
      $buffer setLocation $x $y
    }
    incr moved
    utl::info FLW 126 [format "%d repeaters from %s/%s to %s/%s spread over %.1f um (longest gap %.1f um)" \
      $count [[$driver getInst] getName] [[$driver getMTerm] getName] [[$load getInst] getName] \
      [[$load getMTerm] getName] [expr {double($total) / $dbu}] [expr {double($longest) / $dbu}]]
  }
  utl::info FLW 127 "$moved repeater runs spread evenly"
}

# PARTITION OUTLINES
# The resizer places repair buffers on the Steiner tree of their net, which
# can run across a partition, and the legalizer then takes such a cell to the
# nearest free site it finds, which may lie on the partition's far side. In
# the trial on run T27's database 28 new or moved cells stood inside a bank or
# the probe before legalizing, and two went to the 1.6 um strip of rows at the
# die's west edge beside the probe in T27 (wire32421 and wire32393, 480 ps of
# slew at SS). Each such cell moves to the nearest point of a row at least
# 10 um long, since the rows stop at every partition and channel.
proc clear_partitions {} {
  global block
  set dbu [$block getDbUnitsPerMicron]
  set outlines {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend outlines [$inst getBBox]
    }
  }
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box dx] >= 10 * $dbu} {
      lappend rows [list [$box xMin] [$box xMax] [$box yMin]]
    }
  }
  set moved 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {FIXED LOCKED FIRM}} {
      continue
    }
    lassign [inst_center $inst] cx cy
    set inside 0
    foreach box $outlines {
      if {$cx > [$box xMin] && $cx < [$box xMax] && $cy > [$box yMin] && $cy < [$box yMax]} {
        set inside 1
        break
      }
    }
    if {!$inside} {
      continue
    }
    set width [[$inst getBBox] getDX]
    set best ""
    set best_distance 1e30
    foreach row $rows {
      lassign $row x0 x1 y
      set x [expr {min(max($cx - $width / 2, $x0), $x1 - $width)}]
      set distance [expr {abs($x + $width / 2 - $cx) + abs($y - $cy)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best [list $x $y]
      }
    }
    if {$best ne ""} {
      $inst setLocation {*}$best
      incr moved
    }
  }
  utl::info FLW 129 "$moved cells moved out of the partitions' outlines"
}

proc port_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# READY CONES
# The nets from each table ready's pin through the logic that it reaches, up
# to the flops and gate enables. The stock hold repair leaves them alone: on
# run T26 it put four buffers (270 ps) on tbl1_ready's cone, where the setup
# slack was above the margin that protect_setup_paths keeps, and the worst
# setup went from -46.1 to -144.9 ps. Hold at those flops and gates is
# mend_hold's, at each load pin with its setup checked. (The tree stage keeps
# the same nets from its own hold repair, ready_cells.tcl.)
proc eco_ready_cone_nets {} {
  global block
  set nets {}
  for {set port 0} {$port < 4} {incr port} {
    set front [list [[$block findBTerm tbl${port}_ready] getNet]]
    set seen {}
    for {set depth 0} {$depth < 24 && [llength $front] > 0} {incr depth} {
      set next {}
      foreach net $front {
        if {[dict exists $seen [$net getName]]} {
          continue
        }
        dict set seen [$net getName] 1
        set driver ""
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} {
            set driver $iterm
          }
          if {[$iterm isInputSignal]} {
            set load [$iterm getInst]
            set master [$load getMaster]
            if {![$master isBlock] && ![regexp {^(DFF|SDF|ICG|DHL|DLL)} [$master getName]]} {
              foreach out [$load getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                  lappend next [$out getNet]
                }
              }
            }
          }
        }
        if {$driver ne ""} {
          set name [string map {[ \\[ ] \\]} [string map {\\ ""} [[$driver getInst] getName]]]
          lappend nets {*}[get_nets -of_objects [get_pins "$name/[[$driver getMTerm] getName]"]]
        } else {
          lappend nets {*}[get_nets [$net getName]]
        }
      }
      set front $next
    }
  }
  return $nets
}

# PORT REGISTERS
# Registers of clk that an input port reaches at D, or that reach an output
# port, through logic alone: no register, clock gate, latch or partition on
# the way. Clock nets are not followed.
proc logic_cell {master} {
  return [expr {![$master isBlock] && ![regexp {^(DFF|SDF|ICG|DHL|DLL)} [$master getName]]}]
}

proc port_registers {} {
  global block
  set registers [dict create]
  set inputs {}
  set outputs {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND}} {
      continue
    }
    if {[$bterm getIoType] eq "INPUT"} {
      lappend inputs $net
    } elseif {[$bterm getIoType] eq "OUTPUT"} {
      lappend outputs $net
    }
  }

  # Forward from the inputs
  set seen [dict create]
  while {[llength $inputs] > 0} {
    set next {}
    foreach net $inputs {
      if {[dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[logic_cell [$inst getMaster]]} {
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
              lappend next [$out getNet]
            }
          }
        } elseif {[string match {[DS][FD]F*} [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "D"} {
          dict set registers [$inst getName] $inst
        }
      }
    }
    set inputs $next
  }

  # Back from the outputs
  set seen [dict create]
  while {[llength $outputs] > 0} {
    set next {}
    foreach net $outputs {
      if {[dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[logic_cell [$inst getMaster]]} {
          foreach in [$inst getITerms] {
            if {[$in isInputSignal] && [$in getNet] ne "NULL" && ![[$in getNet] isSpecial]} {
              lappend next [$in getNet]
            }
          }
        } elseif {[string match {[DS][FD]F*} [[$inst getMaster] getName]]} {
          dict set registers [$inst getName] $inst
        }
      }
    }
    set outputs $next
  }

  set found {}
  dict for {name inst} $registers {
    set clock [sta_pin [$inst findITerm CLK]]
    if {[lsearch -exact [lmap c [get_property $clock clocks] {get_name $c}] clk] >= 0} {
      lappend found $inst
    }
  }
  return $found
}

proc sta_name {name} {
  return [string map {[ \\[ ] \\]} [string map {\\ ""} $name]]
}

proc sta_pin {iterm} {
  return [get_pins "[sta_name [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"]
}

# The nets that a register may move to: any net of clk that only buffers
# lead to from the port (the free-clock clusters and the tree's own nets), or
# the nets of gate copies that share its gate's enable.
proc clock_leaf_key {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set up [[$inst findITerm A] getNet]
      for {set depth 0} {$depth < 64 && $up ne "NULL"} {incr depth} {
        if {[$up getSigType] ne "CLOCK"} {
          return ""
        }
        foreach bterm [$up getBTerms] {
          if {[$bterm getName] eq "clk"} {
            return free
          }
        }
        set driver ""
        foreach upper [$up getITerms] {
          if {[$upper isOutputSignal]} {
            set driver [$upper getInst]
          }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
          return ""
        }
        set up [[$driver findITerm A] getNet]
      }
      return ""
    }
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set enable [[$inst findITerm ENA] getNet]
      set scan [[$inst findITerm SE] getNet]
      return [list gate [expr {$enable eq "NULL" ? "" : [$enable getName]}] [expr {$scan eq "NULL" ? "" : [$scan getName]}]]
    }
  }
  return ""
}

proc nearest_clock_pin {net x y {skip ""}} {
  set nearest ""
  set distance 1e30
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || $iterm eq $skip} {
      continue
    }
    lassign [$iterm getAvgXY] found px py
    set d [expr {abs($px - $x) + abs($py - $y)}]
    if {$d < $distance} {
      set distance $d
      set nearest $iterm
    }
  }
  return [list $nearest $distance]
}

# Worst setup and hold at a register's data pin and at its outputs.
proc register_slacks {inst} {
  set found {1e9 1e9 1e9 1e9}
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {[$iterm getNet] eq "NULL" || !($name eq "D" || [$iterm isOutputSignal])} {
      continue
    }
    set pin [sta_pin $iterm]
    set side [expr {$name eq "D" ? 0 : 2}]
    lset found $side [expr {min([lindex $found $side], [get_property $pin slack_max])}]
    incr side
    lset found $side [expr {min([lindex $found $side], [get_property $pin slack_min])}]
  }
  return $found
}

# Signoff's measure of a clock arrival, midway between early and late, at SS.
proc clock_arrival {iterm} {
  sta::worst_slack_cmd max
  set vertex [lindex [[sta_pin $iterm] vertices] 0]
  set times [dict get [::clock_arrival::at_vertex $vertex rise] clk]
  return [expr {[dict get $times ss] * 1e12}]
}

# PORT SKEW
# Signoff holds the registers on port paths to within 5% of the period of
# their mean clock arrival at every corner. The completion flops of ports 0
# to 2 (table_done) sat on a free-clock cluster at the tail of the tree, 62
# ps after the mean at SS in run T27e. Each port register more than far ps
# from the mean is hung on another clock net of its own kind whose nearest
# clock pin lies within reach um and whose arrival there is within near ps of
# the mean, the closest to its own arrival first. For a register of the free
# clock that includes the tree's nets above the cluster buffers, since no
# other cluster lies within 30 um of the completion flops. The move stays
# only if the register's setup and hold keep their margins (or do not drop
# where they were under them). Both nets are estimated from placement for the
# check, and stay so when the move is undone: the pin-by-pin difference to
# the extracted net was 3.5 ps at the completion flops' cluster.
proc rehang_port_registers {far near reach setup_margin hold_margin} {
  global block
  set dbu [$block getDbUnitsPerMicron]
  set registers [port_registers]
  set arrivals {}
  foreach inst $registers {
    lappend arrivals [clock_arrival [$inst findITerm CLK]]
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  utl::info FLW 130 [format "%d port registers, mean clock arrival %.1f ps (%.1f to %.1f ps)" \
    [llength $registers] $mean [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]

  # Leaves by kind, with their clock pins
  set leaves [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set key [clock_leaf_key $net]
    if {$key ne ""} {
      dict lappend leaves $key $net
    }
  }

  set moved 0
  set left 0
  foreach inst $registers arrival $arrivals {
    if {abs($arrival - $mean) <= $far} {
      continue
    }
    set clock [$inst findITerm CLK]
    set old [$clock getNet]
    set key [clock_leaf_key $old]
    lassign [$clock getAvgXY] found x y
    set candidates {}
    set closest ""
    if {$key ne "" && [dict exists $leaves $key]} {
      foreach net [dict get $leaves $key] {
        if {$net eq $old} {
          continue
        }
        lassign [nearest_clock_pin $net $x $y] nearest distance
        if {$nearest eq "" || $distance > $reach * $dbu} {
          continue
        }
        set estimate [clock_arrival $nearest]
        if {$closest eq "" || abs($estimate - $mean) < abs([lindex $closest 1] - $mean)} {
          set closest [list [$net getName] $estimate]
        }
        if {abs($estimate - $mean) <= $near} {
          lappend candidates [list $net $estimate [expr {abs($estimate - $arrival)}] [expr {double($distance) / $dbu}]]
        }
      }
    }
    lassign [register_slacks $inst] data_setup data_hold out_setup out_hold
    set setup_before [expr {min($data_setup, $out_setup)}]
    set hold_before [expr {min($data_hold, $out_hold)}]
    set note "no leaf of its kind within $reach um"
    if {$closest ne ""} {
      set note [format "the leaf within %s um nearest the mean is %s at %.1f ps" $reach {*}$closest]
    }
    set placed ""
    foreach candidate [lsort -real -index 2 $candidates] {
      lassign $candidate net estimate shift distance
      $clock disconnect
      $clock connect $net
      foreach n [list $old $net] {
        est::estimate_parasitic_net [get_nets [sta_name [$n getName]]]
      }
      set now [clock_arrival $clock]
      lassign [register_slacks $inst] data_setup data_hold out_setup out_hold
      set setup [expr {min($data_setup, $out_setup)}]
      set hold [expr {min($data_hold, $out_hold)}]
      if {abs($now - $mean) <= $near
          && $setup >= min($setup_before, $setup_margin) && $hold >= min($hold_before, $hold_margin)} {
        set placed $net
        break
      }
      set note [format "%s: arrival %.1f ps, setup %.1f ps, hold %.1f ps" [$net getName] $now $setup $hold]
      $clock disconnect
      $clock connect $old
      foreach n [list $old $net] {
        est::estimate_parasitic_net [get_nets [sta_name [$n getName]]]
      }
    }
    if {$placed eq ""} {
      incr left
      utl::info FLW 131 [format "%s: arrival %.1f ps on %s, left (%s)" [$inst getName] $arrival [$old getName] $note]
      continue
    }
    incr moved
    utl::info FLW 132 [format "%s: arrival %.1f to %.1f ps, %s to %s (%.1f um), setup %.1f to %.1f ps, hold %.1f to %.1f ps" \
      [$inst getName] $arrival $now [$old getName] [$placed getName] $distance $setup_before $setup $hold_before $hold]
  }
  utl::info FLW 133 "$moved port registers hung on a clock net nearer the mean arrival, $left left"
}

# FAR FLOPS
# A flop whose output path misses setup while its data pin has slack to
# spare can stand far from that path's load because of its other loads. In
# run T27e the band's stall copy of bank 0 stood beside its own in-flight
# registers and toward its stream station, whose freeze it drives, 246 um
# from u_bank0's stall pin, which it reached through an inverter and two
# repeaters (-12.5 ps at SS). Such a flop moves the given fraction of the way
# toward the load, by reach um at most, when the path between them holds
# only buffers and inverters and the data pin and the other loads keep twice
# the miss and 20 ps. The inverters go along with the flop, the buffers are
# taken out, and the clock pin goes to a leaf of its own kind (a net that
# clocks registers only) within 30 um of the new place whose arrival there
# comes closest to its own. The nearest clock net was a trunk net 600 ps
# early, and the tree net above the completion flops' cluster buffer put that
# cluster 15 ps later in a trial. The stall copy stops at 100 um, because
# 148 um along no clock net lies within 38 um. The nets
# are then estimated from placement, which needs the estimate that the
# electrical repair makes first (est::estimate_parasitic_net crashed before
# it), and the repair runs again on them.
proc register_leaf {net} {
  foreach iterm [port_loads $net] {
    if {![regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]]} {
      return 0
    }
  }
  return 1
}

proc path_wire_cells {path inst} {
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "input" || [get_ports -quiet [get_full_name $pin]] ne ""} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set cell [$iterm getInst]
    if {$cell eq $inst} {
      continue
    }
    lappend cells $cell
  }
  # The last input is the endpoint.
  return [lrange $cells 0 end-1]
}

proc move_far_flops {fraction reach} {
  global block
  set dbu [$block getDbUnitsPerMicron]
  set leaves [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      set key [clock_leaf_key $net]
      if {$key ne ""} {
        dict lappend leaves $key $net
      }
    }
  }
  # Names first: the paths hold pins that the edits below destroy.
  set ends {}
  foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
    lappend ends [get_full_name [get_property $path endpoint]]
  }
  set moved 0
  set done [dict create]
  foreach end_name $ends {
    set end [get_pins -quiet $end_name]
    if {$end eq ""} {
      continue
    }
    set path [find_timing_paths -to $end -path_delay max]
    set slack [get_property $path slack]
    set start [get_property $path startpoint]
    if {$slack >= 0 || [get_ports -quiet [get_full_name $start]] ne ""} {
      continue
    }
    set inst [[sta::sta_to_db_pin $start] getInst]
    if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]] || [dict exists $done [$inst getName]]} {
      continue
    }
    dict set done [$inst getName] 1
    set cells [path_wire_cells $path $inst]
    set wire 1
    foreach cell $cells {
      if {![regexp {^(BUF|INV)} [[$cell getMaster] getName]]} {
        set wire 0
      }
    }
    if {!$wire} {
      continue
    }

    # Spare at the data pin and at the other loads
    set spare [get_property [sta_pin [$inst findITerm D]] slack_max]
    set on_path [concat [list $inst] $cells]
    foreach cell $on_path {
      foreach out [$cell getITerms] {
        if {![$out isOutputSignal] || [$out getNet] eq "NULL"} {
          continue
        }
        foreach load [port_loads [$out getNet]] {
          if {[$load getInst] ni $on_path && [$load getInst] ne [[sta::sta_to_db_pin $end] getInst]} {
            set spare [expr {min($spare, [get_property [sta_pin $load] slack_max])}]
          }
        }
      }
    }
    if {$spare < 2 * (-$slack) + 20} {
      utl::info FLW 134 [format "%s: setup %.1f ps to %s, %.1f ps to spare, left" [$inst getName] $slack $end_name $spare]
      continue
    }

    # Toward the load
    set arrival [clock_arrival [$inst findITerm CLK]]
    lassign [$inst getLocation] fx fy
    lassign [[sta::sta_to_db_pin $end] getAvgXY] found lx ly
    set span [expr {abs($lx - $fx) + abs($ly - $fy)}]
    set f $fraction
    if {$f * $span > $reach * $dbu} {
      set f [expr {$reach * $dbu / double($span)}]
    }
    set x [expr {int($fx + $f * ($lx - $fx))}]
    set y [expr {int($fy + $f * ($ly - $fy))}]

    # Clock pin to the net of its kind, with a pin within 30 um of the new
    # place, whose arrival there comes closest to its own. Where there is
    # none, the flop keeps its leaf and moves 25 um at most, as in
    # move_late_flops: in run T30 band 0's stall copy moved 100 um on its
    # old leaf, whose wire then gave 109.2 ps of clock slew at TT (limit
    # 60 ps) and clocked it late into u_bank0's stall pin.
    set clock [$inst findITerm CLK]
    set old [$clock getNet]
    set key [clock_leaf_key $old]
    set best $old
    set best_shift 0.0
    if {$key ne "" && [dict exists $leaves $key]} {
      set best_shift 1e30
      foreach net [dict get $leaves $key] {
        lassign [nearest_clock_pin $net $x $y $clock] nearest distance
        if {$nearest ne "" && $distance <= 30 * $dbu && [register_leaf $net]} {
          set shift [expr {[clock_arrival $nearest] - $arrival}]
          if {abs($shift) < abs($best_shift)} {
            set best $net
            set best_shift $shift
          }
        }
      }
      if {$best eq $old} {
        set best_shift 0.0
      }
    }
    if {$best eq $old && abs($x - $fx) + abs($y - $fy) > 25 * $dbu} {
      set f [expr {25.0 * $dbu / double($span)}]
      set x [expr {int($fx + $f * ($lx - $fx))}]
      set y [expr {int($fy + $f * ($ly - $fy))}]
    }
    $inst setLocation $x $y
    set removed 0
    foreach cell $cells {
      if {[string match INV* [[$cell getMaster] getName]]} {
        $cell setLocation $x $y
      } else {
        remove_hold_buffer $cell
        incr removed
      }
    }

    if {$best ne $old} {
      $clock disconnect
      $clock connect $best
    }
    foreach cell [concat [list $inst] $cells] {
      foreach iterm [$cell getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
          est::estimate_parasitic_net [get_nets [sta_name [[$iterm getNet] getName]]]
        }
      }
    }
    est::estimate_parasitic_net [get_nets [sta_name [$old getName]]]
    lappend ::moved_cells {*}[lmap cell [concat [list $inst] $cells] {$cell getName}]
    incr moved
    utl::info FLW 135 [format "%s: setup %.1f ps to %s, %.1f ps to spare, moved %.1f um, %d repeaters taken out, clock from %s to %s (%+.1f ps)" \
      [$inst getName] $slack $end_name $spare [expr {(abs($x - $fx) + abs($y - $fy)) / double($dbu)}] $removed \
      [$old getName] [$best getName] $best_shift]
  }
  utl::info FLW 136 "$moved flops moved toward the loads of their late paths"
  return $moved
}

# NETS KEPT FROM THE ELECTRICAL REPAIR
# The electrical repair works to 30% under the slew and load limits, so it
# buffers nets that meet the limits. On run T28's routed database it put a
# wire repeater (BUFx16f) beside the driver of the list-fetch enable, whose
# 40 loads (72 fF) it shared with eight gate copies' enables, ahead of the
# five farthest; the far copy's enable then arrived 34 ps later (-19.4 to
# -53.6 ps at SS), although its slew had been 233.8 ps against 320 ps. A net
# on a path under the setup margin whose slew at each load pin stays under
# the given fraction of the limit is kept from the repair, unless it reaches
# a cell that an ECO step moved (move_late_flops left port 3's completion flop
# at -86.4 ps in a trial when its nets were kept, -6.3 ps once repaired).
set moved_cells {}
set gate_delays 0

proc keep_setup_nets {margin fraction} {
  set limit [sta::max_slew_check_limit]
  set nets [dict create]
  set skipped 0
  set moved_nets [dict create]
  foreach name $::moved_cells {
    set cell [[ord::get_db_block] findInst $name]
    if {$cell eq "NULL"} {
      continue
    }
    foreach iterm [$cell getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        dict set moved_nets [[$iterm getNet] getName] 1
      }
    }
  }
  foreach path [find_timing_paths -path_delay max -slack_max $margin -group_path_count 100000 -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "input" || [get_ports -quiet [get_full_name $pin]] ne ""} {
        continue
      }
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {CLOCK POWER GROUND}} {
        continue
      }
      if {[dict exists $moved_nets [[$iterm getNet] getName]]} {
        continue
      }
      set net [get_nets -quiet [sta_name [[$iterm getNet] getName]]]
      if {$net eq "" || [dict exists $nets [get_full_name $net]]} {
        continue
      }
      set worst 0.0
      foreach load [get_pins -quiet -of_objects $net -filter direction==input] {
        set worst [expr {max($worst, [get_property $load slew_max])}]
      }
      if {$worst <= $fraction * $limit} {
        dict set nets [get_full_name $net] $net
      } else {
        incr skipped
      }
    }
  }
  set kept [dict values $nets]
  if {[llength $kept] > 0} {
    set_dont_touch $kept
  }
  utl::info FLW 137 [format "%d nets on paths under the %s ps setup margin kept from the electrical repair (%d left to it, slew over %.0f ps)" \
    [llength $kept] $margin $skipped [expr {$fraction * $limit}]]
  return $kept
}

# GATES OF EARLY PORT REGISTERS
# A port register on a gate copy's leaf can only go to a leaf of the same
# enable (rehang_port_registers), and on run T28's database no such leaf lay
# within 30 um of four list-fetch data registers on _32214__clone8's leaf,
# 50.7 ps before the mean, alone in the north-west corner. The copy's own
# clock pin then moves to a net of the free clock within reach whose arrival
# there brings every port register on the copy's leaf to within near ps of
# the mean, the shift closest to the one that centres them first. The
# copy's enable gains the shift in setup and loses it in hold, the registers
# behind it gain it at their data pins and lose it at their outputs; the move
# stays only if the worst setup and hold among them keep their margins (or
# do not drop where they were under them).
proc gate_slacks {gate} {
  set setup 1e9
  set hold 1e9
  set enable [sta_pin [$gate findITerm ENA]]
  set setup [expr {min($setup, [get_property $enable slack_max])}]
  set hold [expr {min($hold, [get_property $enable slack_min])}]
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
      lassign [register_slacks $inst] data_setup data_hold out_setup out_hold
      set setup [expr {min($setup, $data_setup, $out_setup)}]
      set hold [expr {min($hold, $data_hold, $out_hold)}]
    }
  }
  return [list $setup $hold]
}

# Where no net within reach serves, one or two buffers (BUFx2) in front of
# the copy's clock pin delay it, if that brings its port registers inside.
proc delay_gate_clock {gate ports mean near setup_before hold_before setup_margin hold_margin} {
  global block
  set clock [$gate findITerm CLK]
  set old [$clock getNet]
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  lassign [$gate getLocation] x y
  set buffers {}
  set upstream $old
  for {set count 1} {$count <= 2} {incr count} {
    incr ::gate_delays
    set buffer [odb::dbInst_create $block $master eco_gatedelay_$::gate_delays]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block "[$buffer getName]_net"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $upstream
    [$buffer findITerm Y] connect $net
    $clock disconnect
    $clock connect $net
    lappend buffers $buffer
    set upstream $net
    foreach n [list $old $net] {
      est::estimate_parasitic_net [get_nets [sta_name [$n getName]]]
    }
    if {$count > 1} {
      est::estimate_parasitic_net [get_nets [sta_name [[[lindex $buffers 0] findITerm Y] getNet] getName]]]
    }
    lassign [gate_slacks $gate] setup hold
    set inside 1
    foreach inst $ports {
      if {abs([clock_arrival [$inst findITerm CLK]] - $mean) > $near} {
        set inside 0
      }
    }
    if {$inside && $setup >= min($setup_before, $setup_margin) && $hold >= min($hold_before, $hold_margin)} {
      return $net
    }
  }
  # Undone
  $clock disconnect
  $clock connect $old
  foreach buffer $buffers {
    set net [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
  }
  est::estimate_parasitic_net [get_nets [sta_name [$old getName]]]
  return ""
}

proc rehang_early_gates {far near reach setup_margin hold_margin} {
  global block
  set dbu [$block getDbUnitsPerMicron]
  set registers [port_registers]
  set arrival_of [dict create]
  foreach inst $registers {
    dict set arrival_of [$inst getName] [clock_arrival [$inst findITerm CLK]]
  }
  set all [dict values $arrival_of]
  set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]

  # Gate copies with a port register over far from the mean on their leaf
  set gates [dict create]
  foreach inst $registers {
    if {abs([dict get $arrival_of [$inst getName]] - $mean) <= $far} {
      continue
    }
    foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
      if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        dict set gates [[$iterm getInst] getName] [$iterm getInst]
      }
    }
  }
  set free {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && [clock_leaf_key $net] eq "free"} {
      lappend free $net
    }
  }

  set moved 0
  dict for {name gate} $gates {
    set ports {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [dict exists $arrival_of [$inst getName]]} {
        lappend ports $inst
      }
    }
    set lo -1e9
    set hi 1e9
    set sum 0.0
    foreach inst $ports {
      set a [dict get $arrival_of [$inst getName]]
      set lo [expr {max($lo, $mean - $near - $a)}]
      set hi [expr {min($hi, $mean + $near - $a)}]
      set sum [expr {$sum + $a}]
    }
    set target [expr {$mean - $sum / [llength $ports]}]
    set clock [$gate findITerm CLK]
    set old [$clock getNet]
    set start [clock_arrival $clock]
    lassign [$clock getAvgXY] found x y
    lassign [gate_slacks $gate] setup_before hold_before
    set candidates {}
    if {$lo <= $hi} {
      foreach net $free {
        if {$net eq $old} {
          continue
        }
        lassign [nearest_clock_pin $net $x $y] nearest distance
        if {$nearest eq "" || $distance > $reach * $dbu} {
          continue
        }
        set shift [expr {[clock_arrival $nearest] - $start}]
        if {$shift >= $lo && $shift <= $hi} {
          lappend candidates [list $net [expr {abs($shift - $target)}] [expr {double($distance) / $dbu}]]
        }
      }
    }
    set note [format "%d candidate nets within %s um for a shift of %.1f to %.1f ps" [llength $candidates] $reach $lo $hi]
    set placed ""
    foreach candidate [lsort -real -index 1 $candidates] {
      lassign $candidate net off distance
      $clock disconnect
      $clock connect $net
      foreach n [list $old $net] {
        est::estimate_parasitic_net [get_nets [sta_name [$n getName]]]
      }
      set now [clock_arrival $clock]
      lassign [gate_slacks $gate] setup hold
      set inside 1
      foreach inst $ports {
        if {abs([clock_arrival [$inst findITerm CLK]] - $mean) > $near} {
          set inside 0
        }
      }
      if {$inside && $setup >= min($setup_before, $setup_margin) && $hold >= min($hold_before, $hold_margin)} {
        set placed $net
        break
      }
      set note [format "%s: shift %+.1f ps, setup %.1f ps, hold %.1f ps, port registers %s" \
        [$net getName] [expr {$now - $start}] $setup $hold [expr {$inside ? "inside" : "outside"}]]
      $clock disconnect
      $clock connect $old
      foreach n [list $old $net] {
        est::estimate_parasitic_net [get_nets [sta_name [$n getName]]]
      }
    }
    if {$placed eq "" && $lo <= $hi} {
      set placed [delay_gate_clock $gate $ports $mean $near $setup_before $hold_before $setup_margin $hold_margin]
      if {$placed ne ""} {
        set now [clock_arrival $clock]
        lassign [gate_slacks $gate] setup hold
        set distance 0.0
      }
    }
    if {$placed eq ""} {
      utl::info FLW 138 [format "%s: %d port registers, clock %.1f ps on %s, left (%s)" $name [llength $ports] $start [$old getName] $note]
      continue
    }
    incr moved
    utl::info FLW 139 [format "%s: %d port registers, clock %.1f to %.1f ps, %s to %s (%.1f um), setup %.1f to %.1f ps, hold %.1f to %.1f ps" \
      $name [llength $ports] $start $now [$old getName] [$placed getName] $distance $setup_before $setup $hold_before $hold]
  }
  utl::info FLW 140 [format "%d of %d gate copies with port registers over %s ps from the mean (%.1f ps) hung on another clock net" \
    $moved [dict size $gates] $far $mean]
  return $moved
}

# LATE CELL SIZES
# No setup repair runs on the routed database (see the ECO script). Some late
# paths go through cells too weak for their load: on run T28's, u_bank3's
# read_done reached u_slot_tracker.free_q[0] through a BUFx3 driving 24.9 fF
# (83.4 ps) and an INVx1 (83.8 ps), -22.2 ps at signoff. Each cell on a path
# under the setup margin whose stage (cell and wire to the next pin) takes
# more than min_stage ps is tried at the larger drive strengths of its own
# function and threshold voltage; the size that gives its endpoint the most
# setup stays, if that gain is 1 ps or more, the total negative slack does not
# grow and the hold at its output keeps the margin (or does not drop where it
# was under it).
proc drive_strength {name} {
  if {![regexp {x(p?)(\d+)f?_ASAP7} $name all point digits]} {
    return -1
  }
  return [expr {$point eq "p" ? double("0.$digits") : double($digits)}]
}

proc larger_sizes {master} {
  set name [$master getName]
  if {![regexp {^([A-Za-z0-9]+)x(p?\d+f?)_(ASAP7_75t_[RLS]L?)$} $name all base strength vt]} {
    return {}
  }
  set own [drive_strength $name]
  set found [dict create]
  foreach cell [get_lib_cells -quiet "*/${base}x*_${vt}"] {
    set cand [get_name $cell]
    # The flow's dont-use list (set_flow_dont_use): no fractional strengths
    if {![regexp "^${base}x(\\d+f?)_${vt}\$" $cand] || [string match *x1p* $cand]} {
      continue
    }
    if {[[ord::get_db] findMaster $cand] eq "NULL" || [drive_strength $cand] <= $own} {
      continue
    }
    dict set found $cand [drive_strength $cand]
  }
  set pairs {}
  dict for {cand strength} $found {
    lappend pairs [list $cand $strength]
  }
  return [lmap pair [lsort -real -index 1 $pairs] {lindex $pair 0}]
}

proc size_up_late_cells {margin min_stage hold_margin} {
  global block
  set ends {}
  foreach path [find_timing_paths -path_delay max -slack_max $margin -group_path_count 1000 -endpoint_path_count 1] {
    lappend ends [get_full_name [get_property $path endpoint]]
  }
  set sized 0
  set tried [dict create]
  foreach end_name $ends {
    set end [get_pins -quiet $end_name]
    if {$end eq ""} {
      set end [get_ports -quiet $end_name]
    }
    if {$end eq ""} {
      continue
    }
    set path [find_timing_paths -to $end -path_delay max]
    if {[get_property $path slack] >= $margin} {
      continue
    }
    # Output pins of logic cells with their stage delay
    set points [get_property $path points]
    set stages {}
    for {set i 1} {$i + 1 < [llength $points]} {incr i} {
      set pin [get_property [lindex $points $i] pin]
      if {[get_property $pin direction] ne "output" || [get_ports -quiet [get_full_name $pin]] ne ""} {
        continue
      }
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || $iterm eq ""} {
        continue
      }
      set inst [$iterm getInst]
      if {![logic_cell [$inst getMaster]] || [dict exists $tried [$inst getName]]} {
        continue
      }
      set stage [expr {[get_property [lindex $points [expr {$i + 1}]] arrival] - [get_property [lindex $points [expr {$i - 1}]] arrival]}]
      if {$stage > $min_stage} {
        lappend stages [list $inst [$iterm getMTerm] $stage]
      }
    }
    foreach entry [lsort -real -decreasing -index 2 $stages] {
      lassign $entry inst mterm stage
      dict set tried [$inst getName] 1
      set out [get_pins "[sta_name [$inst getName]]/[$mterm getName]"]
      set own [[$inst getMaster] getName]
      set before [get_property $end slack_max]
      set tns_before [sta::total_negative_slack_cmd max]
      set hold_before [get_property $out slack_min]
      set best $own
      set best_slack $before
      foreach cand [larger_sizes [$inst getMaster]] {
        replace_cell [get_cells [sta_name [$inst getName]]] [lindex [get_lib_cells */$cand] 0]
        set now [get_property $end slack_max]
        if {$now >= $best_slack + 1.0 && [sta::total_negative_slack_cmd max] >= $tns_before - 1e-14
            && [get_property $out slack_min] >= min($hold_before, $hold_margin)} {
          set best $cand
          set best_slack $now
        }
      }
      replace_cell [get_cells [sta_name [$inst getName]]] [lindex [get_lib_cells */$best] 0]
      if {$best ne $own} {
        incr sized
        utl::info FLW 141 [format "%s: %s to %s (stage %.1f ps), %s %.1f to %.1f ps" \
          [$inst getName] $own $best $stage $end_name $before $best_slack]
      }
    }
  }
  utl::info FLW 142 "$sized cells on paths under the $margin ps setup margin sized up"
  return $sized
}
