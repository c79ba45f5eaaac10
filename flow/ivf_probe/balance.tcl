# GATE COPIES AGAINST THE PLAIN REGISTERS
# The builder clocks each gate copy as one of its own sinks, so the copy's
# registers come up to a whole gate later than the registers beside them
# (47 ps at the tree stage of run P10), which the enables need. Copies whose
# registers lead by more than gate_lead_limit ps get a delay buffer in front
# of their clock pin. The reference is the mean of the registers that no copy
# drives, taken once: held to the mean of all registers, the buffers raised
# that mean themselves, round after round (port registers' mean 301.4 to
# 322.0 ps at SS from P9 to P10).
set gate_lead_limit 15.0
set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set balance_block [ord::get_db_block]

proc copy_registers {inst} {
  set pins {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  return $pins
}

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

proc plain_mean {copies} {
  global balance_block
  set behind [dict create]
  foreach name $copies {
    foreach pin [copy_registers [$balance_block findInst $name]] {
      dict set behind [get_full_name $pin] 1
    }
  }
  set plain {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {![dict exists $behind [get_full_name $pin]]} {
      lappend plain $pin
    }
  }
  return [mean_arrival $plain]
}

# EARLY COPIES
estimate_parasitics -placement
set reference [plain_mean $gate_copies]
set delay_count 0
for {set round 1} {$round <= 3} {incr round} {
  if {$round > 1} {
    estimate_parasitics -placement
  }
  set early {}
  foreach name $gate_copies {
    set inst [$balance_block findInst $name]
    if {$reference - [mean_arrival [copy_registers $inst]] > $gate_lead_limit} {
      lappend early $inst
    }
  }
  if {[llength $early] == 0} {
    break
  }

  foreach inst $early {
    incr delay_count
    set clock_pin [$inst findITerm CLK]
    set feed [$clock_pin getNet]
    set buffer [odb::dbInst_create $balance_block $delay_master gatedelay_$delay_count]
    lassign [$inst getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $balance_block gatedelay_${delay_count}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $clock_pin disconnect
    $clock_pin connect $net
  }
}
global_connect

estimate_parasitics -placement
set spread {}
foreach name $gate_copies {
  lappend spread [expr {[mean_arrival [copy_registers [$balance_block findInst $name]]] - $reference}]
}
utl::info FLW 63 [format "%d delay buffers in front of early gate copies; plain registers' mean %.1f ps, copies' registers %+.1f to %+.1f ps from it" \
  $delay_count $reference [tcl::mathfunc::min {*}$spread] [tcl::mathfunc::max {*}$spread]]

# EARLY PORT REGISTERS
# With the copies' registers late, the port registers' mean moves later, and
# plain port registers at the early end of the tree fall out of the port-skew
# window (u_dot.norm[18] 54.4 ps ahead of the mean at SS in run P10, against
# 45.5 ps). Each port register more than port_lead_limit ps ahead of that mean
# gets a delay buffer of its own in front of its clock pin. The limit is under
# the window, since the estimate here read that lead 18 ps short of signoff's.
# A register whose own paths out have less than port_setup_floor ps of setup
# is left as it is (the write data to the banks, say).
set port_lead_limit 22.0
set port_setup_floor 40.0
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set data_inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_full_name $port] ni {rst scan_en scan_in test_mode}} {
    lappend data_inputs $port
  }
}
set port_pins [dict create]
foreach pin [get_fanout -from $data_inputs -endpoints_only -flat] {
  set cell [get_cells -of_objects $pin]
  if {[regexp {^(SDF|DFF)} [get_property $cell ref_name]]} {
    set clock_pin [get_pins [get_full_name $cell]/CLK]
    dict set port_pins [get_full_name $clock_pin] $clock_pin
  }
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
  set cell [get_cells -of_objects $pin]
  if {[regexp {^(SDF|DFF)} [get_property $cell ref_name]]} {
    set clock_pin [get_pins [get_full_name $cell]/CLK]
    dict set port_pins [get_full_name $clock_pin] $clock_pin
  }
}
set port_mean [mean_arrival [dict values $port_pins]]

# Early registers on one leaf share a delay buffer, a BUFx4 where there are
# three or more of them, so that a leaf of write data takes one buffer, not
# twelve. A second round puts one more in front of any still too early.
set small_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set large_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set port_delays 0
set delayed_registers 0
for {set round 1} {$round <= 2} {incr round} {
  if {$round > 1} {
    estimate_parasitics -placement
  }
  set early_leaves [dict create]
  dict for {name pin} $port_pins {
    set lead [expr {$port_mean - [get_property $pin arrival_max_rise]}]
    if {$lead <= $port_lead_limit} {
      continue
    }
    set clock_pin [sta::sta_to_db_pin $pin]
    set inst [$clock_pin getInst]
    set output [expr {[$inst findITerm QN] ne "NULL" ? "QN" : "Q"}]
    set setup [get_property [get_pins [$inst getName]/$output] slack_max]
    if {$setup < $port_setup_floor} {
      utl::info FLW 68 [format "%s: %.1f ps ahead of the port registers' mean, left with %.1f ps of setup after it" $name $lead $setup]
      continue
    }
    dict lappend early_leaves [[$clock_pin getNet] getName] $clock_pin
  }
  dict for {leaf pins} $early_leaves {
    set groups [expr {[llength $pins] >= 3 ? [list $pins] : [lmap pin $pins {list $pin}]}]
    foreach group $groups {
      incr port_delays
      set master [expr {[llength $group] >= 3 ? $large_master : $small_master}]
      set buffer [odb::dbInst_create $balance_block $master portdelay_$port_delays]
      set x 0
      set y 0
      foreach clock_pin $group {
        lassign [[$clock_pin getInst] getLocation] px py
        incr x $px
        incr y $py
      }
      $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
      $buffer setPlacementStatus PLACED
      set net [odb::dbNet_create $balance_block portdelay_${port_delays}_net]
      $net setSigType CLOCK
      [$buffer findITerm A] connect [[lindex $group 0] getNet]
      [$buffer findITerm Y] connect $net
      foreach clock_pin $group {
        $clock_pin disconnect
        $clock_pin connect $net
        incr delayed_registers
      }
    }
  }
}
global_connect
utl::info FLW 67 [format "%d port registers, mean %.1f ps; %d delays of registers more than %.0f ps ahead, by %d buffers" \
  [dict size $port_pins] $port_mean $delayed_registers $port_lead_limit $port_delays]
