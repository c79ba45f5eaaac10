# BRANCH BALANCE
# The builder balances the gated branches against the free ones only
# coarsely, and adds chains of delay buffers for it. Those chains are taken
# out, and every branch that then arrives early gets a chain of its own in
# front of its driver, so that all branches end near a common target. The
# partitions are left out of that, and each partition pin is then clocked
# early by its partition's insertion against the registers' mean at SS.

# A BUFx4 driving the next one takes 25.6 ps at SS on the placement estimate.
set delay_cell BUFx4_ASAP7_75t_L
set delay_step 26.0

proc is_tree_cell {inst} {
  return [regexp {^(BUF|ICG)} [[$inst getMaster] getName]]
}

proc tree_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
      return $iterm
    }
  }
  return NULL
}

proc tree_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Arrival of a sink as the branch sees it: a register's clock pin at SS.
# Partition pins do not count here.
proc sink_arrival {iterm} {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    return -1e30
  }
  return [get_property [sta_pin $iterm] arrival_max_rise]
}

# Loads of a clock net: tree cells to descend into, and sinks.
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Arrivals are read once a pass, before any edit, since every edit of the tree
# would otherwise retime the whole clock network at the next query.
proc cache_arrivals {net} {
  global arrival_cache
  set arrival_cache [dict create]
  foreach iterm [all_sinks $net] {
    dict set arrival_cache $iterm [sink_arrival $iterm]
  }
}

proc branch_latest {net} {
  global arrival_cache
  set latest -1e30
  foreach iterm [net_loads $net] {
    set inst [$iterm getInst]
    if {[is_tree_cell $inst] && [[$iterm getMTerm] getName] in {A CLK}} {
      set output [[tree_output $inst] getNet]
      if {$output ne "NULL"} {
        set latest [expr {max($latest, [branch_latest $output])}]
      }
    } else {
      set latest [expr {max($latest, [dict get $arrival_cache $iterm])}]
    }
  }
  return $latest
}

proc all_sinks {net} {
  set sinks {}
  foreach iterm [net_loads $net] {
    set inst [$iterm getInst]
    if {[is_tree_cell $inst] && [[$iterm getMTerm] getName] in {A CLK}} {
      set output [[tree_output $inst] getNet]
      if {$output ne "NULL"} {
        lappend sinks {*}[all_sinks $output]
      }
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

set inserted 0
proc insert_delay {iterm count} {
  global delay_cell inserted
  set box [[$iterm getInst] getBBox]
  set x [ord::dbu_to_microns [$box xMin]]
  set y [ord::dbu_to_microns [$box yMin]]
  for {set i 0} {$i < $count} {incr i} {
    incr inserted
    insert_buffer -buffer_cell $delay_cell -load_pins [sta_pin $iterm] -location [list $x $y] \
      -buffer_name clkdelay_$inserted -net_name clkdelay_net_$inserted
  }
}

# Raise a branch as a whole where its latest sink is early, else look at the
# branches below it. Nothing is added below a clock gate: a chain there
# clocks the gate early by its delay, and the gate's enable pays for it.
proc raise_branch {iterm target} {
  global delay_step
  set inst [$iterm getInst]
  set output [[tree_output $inst] getNet]
  if {$output eq "NULL"} {
    return
  }
  set latest [branch_latest $output]
  if {$latest < -1e20} {
    return
  }
  set count [expr {int(floor(($target - $latest) / $delay_step))}]
  if {$count > 0} {
    insert_delay $iterm [expr {min($count, 60)}]
    return
  }
  if {[string match ICG* [[$inst getMaster] getName]]} {
    return
  }
  foreach load [net_loads $output] {
    set child [$load getInst]
    if {[is_tree_cell $child] && [[$load getMTerm] getName] in {A CLK}} {
      raise_branch $load $target
    }
  }
}

proc remove_tree_buffer {inst} {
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

set balance_block [ord::get_db_block]
set removed 0
foreach inst [$balance_block getInsts] {
  if {[string match delaybuf_* [$inst getName]]} {
    remove_tree_buffer $inst
    incr removed
  }
}
utl::info FLW 70 "removed $removed delay buffers of the builder"

# LATE SUBTREES
# The builder's topology is not its geometry. In run T26 the registers beside
# the clock pin (the counters, the AHB crossing, the read data and the reset
# tree, in the south-west corner) were clocked through about 1,000 um of tree
# wire that ran up to the root and back, and port 3's slice 5 output gates
# through a branch of the west half. Those 2% of the sinks came 130 to 160 ps
# after the 97th percentile, and the balance's target, the 99th percentile,
# raised every other branch by as much. Each subtree whose every sink comes
# more than 20 ps after the 97th percentile is hung instead on a node of the
# free clock within 150 um of it, with repeaters every 60 um and delay
# buffers in front, so that its sinks land at the 99th percentile of the
# other sinks; the balance's target below leaves them out. Its old branch
# goes where nothing else hangs on it.
proc manhattan_um {inst_a inst_b} {
  lassign [$inst_a getLocation] xa ya
  lassign [$inst_b getLocation] xb yb
  return [ord::dbu_to_microns [expr {abs($xa - $xb) + abs($ya - $yb)}]]
}

proc subtree_earliest {net} {
  global arrival_cache
  set earliest 1e30
  foreach iterm [net_loads $net] {
    set inst [$iterm getInst]
    if {[is_tree_cell $inst] && [[$iterm getMTerm] getName] in {A CLK}} {
      set output [[tree_output $inst] getNet]
      if {$output ne "NULL"} {
        set earliest [expr {min($earliest, [subtree_earliest $output])}]
      }
    } else {
      set earliest [expr {min($earliest, [dict get $arrival_cache $iterm])}]
    }
  }
  return $earliest
}

proc late_roots {net limit} {
  set roots {}
  foreach load [net_loads $net] {
    set inst [$load getInst]
    if {![is_tree_cell $inst] || [[$load getMTerm] getName] ni {A CLK}} {
      continue
    }
    set output [[tree_output $inst] getNet]
    if {$output eq "NULL"} {
      continue
    }
    if {[subtree_earliest $output] > $limit} {
      lappend roots $inst
    } elseif {![string match ICG* [[$inst getMaster] getName]]} {
      lappend roots {*}[late_roots $output $limit]
    }
  }
  return $roots
}

# Nets of the free clock below a net: a subtree is never hung behind a gate.
proc subtree_nets {net} {
  set nets [list $net]
  foreach iterm [net_loads $net] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "A"} {
      set output [[tree_output $inst] getNet]
      if {$output ne "NULL"} {
        lappend nets {*}[subtree_nets $output]
      }
    }
  }
  return $nets
}

proc pin_arrival {iterm} {
  return [get_property [sta_pin $iterm] arrival_max_rise]
}

set late_root_net [[$balance_block findBTerm clk] getNet]
estimate_parasitics -placement
cache_arrivals $late_root_net
set late_arrivals {}
dict for {iterm arrival} $arrival_cache {
  if {$arrival > -1e20} {
    lappend late_arrivals $arrival
  }
}
set late_arrivals [lsort -real $late_arrivals]
set late_goal [lindex $late_arrivals [expr {int(0.97 * ([llength $late_arrivals] - 1))}]]
set late_limit [expr {$late_goal + 20.0}]
set late_range 150.0
set late_step 25.0
set roots [late_roots $late_root_net $late_limit]
utl::info FLW 83 [format "97th percentile %.1f ps: %d subtrees with every sink after %.1f ps" \
  $late_goal [llength $roots] $late_limit]

set excluded [dict create]
set late_sinks [dict create]
foreach root $roots {
  foreach net [subtree_nets [[tree_output $root] getNet]] {
    dict set excluded [$net getName] 1
  }
  foreach iterm [all_sinks [[tree_output $root] getNet]] {
    dict set late_sinks $iterm 1
  }
}
set other_arrivals {}
dict for {iterm arrival} $arrival_cache {
  if {$arrival > -1e20 && ![dict exists $late_sinks $iterm]} {
    lappend other_arrivals $arrival
  }
}
set other_arrivals [lsort -real $other_arrivals]
set late_goal [lindex $other_arrivals [expr {int(0.99 * ([llength $other_arrivals] - 1))}]]
set late_limit [expr {$late_goal + 20.0}]
utl::info FLW 86 [format "the other sinks' 99th percentile: %.1f ps" $late_goal]
# A candidate drives only tree cells. Run T29 hung six subtrees on leaf nets
# of the free clock (clkfree_35, 36, 41, 45): the balance below raises a
# branch by its latest sink, which was then the hung subtree's, so the
# leaves' own registers stayed 70 to 99 ps before the registers' mean
# (port 3's ring and stall registers on clkfree_45 among them).
proc drives_only_tree_cells {net} {
  foreach iterm [net_loads $net] {
    if {![is_tree_cell [$iterm getInst]] || [[$iterm getMTerm] getName] ni {A CLK}} {
      return 0
    }
  }
  return 1
}

set late_candidates {}
foreach net [subtree_nets $late_root_net] {
  if {[dict exists $excluded [$net getName]] || ![drives_only_tree_cells $net]} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    lappend late_candidates [list $net [$driver getInst] [pin_arrival $driver]]
  }
}

set plans {}
foreach root $roots {
  set input [tree_input $root]
  set output [[tree_output $root] getNet]
  set depth [expr {[branch_latest $output] - [pin_arrival $input]}]
  set best ""
  set best_cost 1e30
  foreach candidate $late_candidates {
    lassign $candidate net driver arrival
    set distance [manhattan_um $driver $root]
    if {$distance > $late_range} {
      continue
    }
    set repeaters [expr {max(0, int(ceil($distance / 60.0)) - 1)}]
    set landing [expr {$arrival + ($repeaters + 1) * $late_step + $depth}]
    if {$landing > $late_limit} {
      continue
    }
    set cost [expr {abs($landing - $late_goal) + 0.1 * $distance}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best [list $net $driver $distance $repeaters $landing]
    }
  }
  if {$best eq ""} {
    utl::warn FLW 84 [format "%s: no tree node within %.0f um lands its sinks by %.1f ps" \
      [$root getName] $late_range $late_limit]
    continue
  }
  lappend plans $root $best [branch_latest $output]
}

# A subtree of the port stages' registers lands at the goal, since their
# clocks are held to the port registers' mean. One with the counters' registers
# lands 40 ps after it: the south-west corner's counters end paths from every
# port stage across the die (table_done into tables_q: -50 ps at global route
# with the corner at the goal in trials T27a and T27b), which the old branch
# had clocked 42 ps after the registers' mean at global route (run T26), while
# the corner's enable register, which starts paths into the band's gate
# enables, kept +28.3 ps there after routing. Any other lands at the goal: in
# run T29 the 40 ps went to all 19 hung subtrees, and some 300 registers of
# the band's gate copies came 40 to 78 ps after the mean.
proc late_offset {root} {
  set counters 0
  foreach iterm [all_sinks [[tree_output $root] getNet]] {
    set name [[$iterm getInst] getName]
    if {[string match *u_port_stage* $name]} {
      return 0.0
    }
    if {[string match u_counters.* $name]} {
      set counters 1
    }
  }
  return [expr {$counters ? 40.0 : 0.0}]
}

set delays {}
foreach {root best latest} $plans {
  lassign $best net driver distance repeaters landing
  set input [tree_input $root]
  set old [$input getNet]
  lassign [$driver getLocation] x0 y0
  lassign [$root getLocation] x1 y1
  for {set step 1} {$step <= $repeaters} {incr step} {
    set fraction [expr {double($step) / ($repeaters + 1)}]
    set x [ord::dbu_to_microns [expr {int($x0 + ($x1 - $x0) * $fraction)}]]
    set y [ord::dbu_to_microns [expr {int($y0 + ($y1 - $y0) * $fraction)}]]
    set net [feed_buffer [$root getName]_retap$step $x $y $net]
  }
  $input disconnect
  $input connect $net
  set count [expr {max(0, int(round(($late_goal + [late_offset $root] - $landing) / $delay_step)))}]
  lappend delays $input $count
  # The old branch goes up to the first cell that still drives something.
  set gone 0
  while {$old ne "NULL" && [llength [net_loads $old]] == 0} {
    set feeder [$old getFirstOutput]
    if {$feeder eq "NULL"} {
      break
    }
    set cell [$feeder getInst]
    if {![string match BUF* [[$cell getMaster] getName]]} {
      break
    }
    set next [[$cell findITerm A] getNet]
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $old
    incr gone
    set old $next
  }
  utl::info FLW 85 [format "%s (sinks by %.1f ps) hung on %s, %.0f um away, %d repeaters and %d delay buffers, to land by %.1f ps; %d cells of its old branch removed" \
    [$root getName] $latest [$driver getName] $distance $repeaters $count [expr {$landing + $count * $delay_step}] $gone]
}
legalize_clock_cells
# The delay buffers go in once the wiring above is estimated, since the
# resizer's buffer insertion stops on nets that odb changed under it
# (EST-0104).
estimate_parasitics -placement
foreach {input count} $delays {
  if {$count > 0} {
    insert_delay $input $count
  }
}

# The target is the 99th percentile of the arrivals once the builder's delay
# chains are out, and it stays fixed over the passes, so that each pass only
# raises what is still early. A lower one (97th, run T16c) left the latest
# branches up to 125 ps after the rest, and their hold went to -159 ps.
# The sinks of the subtrees hung above stay out of it, so that one landed
# after the goal does not raise the rest (trial T27c).
set root_net [[$balance_block findBTerm clk] getNet]
estimate_parasitics -placement
set arrivals {}
foreach iterm [all_sinks $root_net] {
  if {![[[$iterm getInst] getMaster] isBlock] && ![dict exists $late_sinks $iterm]} {
    lappend arrivals [sink_arrival $iterm]
  }
}
set arrivals [lsort -real $arrivals]
set target [lindex $arrivals [expr {int(0.99 * ([llength $arrivals] - 1))}]]
foreach fraction {0.01 0.05 0.25 0.5 0.75 0.95 0.99} {
  utl::info FLW 74 [format "before balance: %.0f%% of sinks by %.1f ps" [expr {100 * $fraction}] \
    [lindex $arrivals [expr {int($fraction * ([llength $arrivals] - 1))}]]]
}
for {set pass 1} {$pass <= 5} {incr pass} {
  set before $inserted
  cache_arrivals $root_net
  foreach load [net_loads $root_net] {
    if {[is_tree_cell [$load getInst]]} {
      raise_branch $load $target
    }
  }
  estimate_parasitics -placement
  set arrivals {}
  foreach iterm [all_sinks $root_net] {
    if {![[[$iterm getInst] getMaster] isBlock]} {
      lappend arrivals [sink_arrival $iterm]
    }
  }
  set arrivals [lsort -real $arrivals]
  utl::info FLW 71 [format "pass %d: target %.1f ps, %d delay buffers added, sinks from %.1f to %.1f ps" \
    $pass $target [expr {$inserted - $before}] [lindex $arrivals 0] [lindex $arrivals end]]
}
estimate_parasitics -placement
set arrivals {}
foreach iterm [all_sinks $root_net] {
  if {![[[$iterm getInst] getMaster] isBlock]} {
    lappend arrivals [sink_arrival $iterm]
  }
}
set arrivals [lsort -real $arrivals]
utl::info FLW 72 [format "balanced: %d sinks from %.1f to %.1f ps, 5%% at %.1f, 95%% at %.1f" [llength $arrivals] \
  [lindex $arrivals 0] [lindex $arrivals end] [lindex $arrivals [expr {int(0.05 * [llength $arrivals])}]] \
  [lindex $arrivals [expr {int(0.95 * [llength $arrivals])}]]]

# PARTITION TAPS
# A feed of its own from the band root shared only the trunk with the top's
# registers, so the 5% derates on about 1,200 ps of unshared clock path cost
# every partition pin some 60 ps of hold (run T15). Each pin's driver is hung
# instead on the register tree node near it whose arrival is nearest the
# registers' mean less the partition's insertion, at SS and at FF, and the
# old feed is taken down to the trunk.
set register_means [register_means]
set tap_range 150.0

proc tree_nets {net} {
  set nets [list $net]
  foreach iterm [net_loads $net] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]] && ![string match clkfeed_u_* [$inst getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend nets {*}[tree_nets $output]
      }
    }
  }
  return $nets
}

# The balance's delay buffers are no taps: a BUFx4 that takes a feed's wire
# and repeater on top of its own branch slows both (run T30's first tree: the
# probe's tap on clkdelay_1626633, 224 um away, landed 49.7 ps after its
# estimate).
set candidates {}
foreach net [tree_nets $root_net] {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && ![string match clkdelay_* [[$driver getInst] getName]]} {
    lappend candidates [list $net [$driver getInst]]
  }
}

# A pin whose best tap within 150 um still leaves its registers over 10 ps
# after the mean at SS looks again within 300 um: in run T29 the probe's pin
# came 34.7 ps late on its best near node, and a late partition clock costs
# hold on every path from the top into it. A late miss costs four times an
# early one, since the delay buffers below make up an early tap and nothing
# makes up a late one. Offset is what the last hang of the pin missed its
# estimate by.
proc best_tap {pin range {offset 0.0} {skip ""}} {
  global candidates corners partition_insertion register_means
  set leaf [[[$pin getNet] getFirstOutput] getInst]
  set master [[$pin getInst] getMaster]
  set pin_arrivals [corner_arrivals [sta_pin $pin]]
  set leaf_arrivals [corner_arrivals [sta_pin [$leaf findITerm A]]]
  set best ""
  set best_cost 1e30
  set best_miss 0.0
  foreach candidate $candidates {
    lassign $candidate net driver
    if {$driver eq $skip} {
      continue
    }
    set distance [manhattan_um $driver $leaf]
    if {$distance > $range} {
      continue
    }
    set node_arrivals [corner_arrivals [sta_pin [$driver findITerm Y]]]
    set repeaters [expr {max(0, int(ceil($distance / 60.0)) - 1)}]
    set cost [expr {0.1 * $distance}]
    set ss_miss 0.0
    foreach name $corners {
      set insertion [dict get $partition_insertion [$master getName] $name]
      set leaf_delay [expr {[dict get $pin_arrivals $name] - [dict get $leaf_arrivals $name]}]
      set miss [expr {[dict get $node_arrivals $name] + (1 + $repeaters) * $leaf_delay + $insertion \
        - [dict get $register_means $name] + $offset}]
      set cost [expr {$cost + ($miss > 0 ? 4.0 * $miss : -$miss)}]
      if {$name eq "ss"} {
        set ss_miss $miss
      }
    }
    if {$cost < $best_cost} {
      set best_cost $cost
      set best $candidate
      set best_miss $ss_miss
    }
  }
  return [list $best $best_miss]
}

proc choose_tap {pin {offset 0.0} {skip ""}} {
  global tap_range
  lassign [best_tap $pin $tap_range $offset $skip] best miss
  if {$best eq "" || $miss > 10.0} {
    lassign [best_tap $pin [expr {2 * $tap_range}] $offset $skip] wider wider_miss
    if {$wider ne "" && ($best eq "" || $wider_miss < $miss)} {
      utl::info FLW 87 [format "%s: tap within %.0f um lands %+.1f ps, within %.0f um %+.1f ps" \
        [[$pin getInst] getName] $tap_range $miss [expr {2 * $tap_range}] $wider_miss]
      set best $wider
      set miss $wider_miss
    }
  }
  return [list $best $miss]
}

# A tap farther than 60 um gets repeaters of the feed's own kind on the way.
proc hang_tap {leaf candidate suffix} {
  lassign $candidate net driver
  set distance [manhattan_um $driver $leaf]
  set repeaters [expr {max(0, int(ceil($distance / 60.0)) - 1)}]
  lassign [$driver getLocation] x0 y0
  lassign [$leaf getLocation] x1 y1
  for {set step 1} {$step <= $repeaters} {incr step} {
    set fraction [expr {double($step) / ($repeaters + 1)}]
    set x [ord::dbu_to_microns [expr {int($x0 + ($x1 - $x0) * $fraction)}]]
    set y [ord::dbu_to_microns [expr {int($y0 + ($y1 - $y0) * $fraction)}]]
    set net [feed_buffer [$leaf getName]_${suffix}$step $x $y $net]
  }
  set input [$leaf findITerm A]
  $input disconnect
  $input connect $net
  utl::info FLW 79 [format "%s hung on %s, %.0f um away, %d repeaters" [$leaf getName] [$driver getName] $distance $repeaters]
}

proc pin_miss {pin} {
  global partition_insertion
  set master [[$pin getInst] getMaster]
  set mean [dict get [register_means] ss]
  set arrival [dict get [corner_arrivals [sta_pin $pin]] ss]
  return [expr {$arrival + [dict get $partition_insertion [$master getName] ss] - $mean}]
}

set taps {}
set estimates {}
foreach pin $partition_pins {
  set leaf [[[$pin getNet] getFirstOutput] getInst]
  lassign [choose_tap $pin] best miss
  if {$best eq ""} {
    utl::warn FLW 78 "[[$pin getInst] getName]: no clock tree node within [expr {2 * $tap_range}] um of its feed driver"
    continue
  }
  hang_tap $leaf $best tap
  dict set taps $pin $best
  dict set estimates $pin $miss
}
legalize_clock_cells
estimate_parasitics -placement

# A pin that lands over 10 ps later than its tap's estimate is hung once more,
# with every candidate's estimate moved by that error.
dict for {pin candidate} $taps {
  set actual [pin_miss $pin]
  set error [expr {$actual - [dict get $estimates $pin]}]
  if {$actual <= 10.0 || $error <= 10.0} {
    continue
  }
  set leaf [[[$pin getNet] getFirstOutput] getInst]
  lassign [choose_tap $pin $error [lindex $candidate 1]] best miss
  if {$best ne "" && $miss < $actual} {
    utl::info FLW 88 [format "%s: landed %+.1f ps against %+.1f ps estimated; hung again to land %+.1f ps" \
      [[$pin getInst] getName] $actual [dict get $estimates $pin] $miss]
    # the leaf's current input net is a feed of the first hang
    hang_tap $leaf $best retap
  }
}
legalize_clock_cells

# Feed drivers left without loads go, from the pins back to the trunk.
set removed 1
while {$removed > 0} {
  set removed 0
  foreach inst [$balance_block getInsts] {
    if {![string match clkfeed_* [$inst getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || [llength [net_loads $output]] == 0} {
      odb::dbInst_destroy $inst
      if {$output ne "NULL"} {
        odb::dbNet_destroy $output
      }
      incr removed
    }
  }
}
estimate_parasitics -placement

# The tap lands within a few delay steps of the target, and a short chain in
# front of the pin's driver makes up the rest. The count splits the miss
# between SS and FF, where a delay buffer takes less by the partition's own
# ratio.
set register_means [register_means]
for {set pass 1} {$pass <= 2} {incr pass} {
foreach pin $partition_pins {
  set master [[$pin getInst] getMaster]
  set arrivals [corner_arrivals [sta_pin $pin]]
  set steps {}
  foreach name $corners {
    set insertion [dict get $partition_insertion [$master getName] $name]
    set ratio [expr {$insertion / [dict get $partition_insertion [$master getName] ss]}]
    set miss [expr {[dict get $register_means $name] - $insertion - [dict get $arrivals $name]}]
    lappend steps [expr {$miss / ($delay_step * $ratio)}]
  }
  set count [expr {int(round([tcl::mathop::+ {*}$steps] / [llength $steps]))}]
  set arrival [dict get $arrivals ss]
  set insertion [dict get $partition_insertion [$master getName] ss]
  set register_mean [dict get $register_means ss]
  if {$count < 0} {
    utl::warn FLW 75 [format "%s clock pin %.1f ps late against the registers' mean %.1f ps" \
      [[$pin getInst] getName] [expr {$arrival + $insertion - $register_mean}] $register_mean]
  }
  if {$count > 0} {
    set driver [[$pin getNet] getFirstOutput]
    insert_delay [tree_input [$driver getInst]] $count
    utl::info FLW 76 "[[$pin getInst] getName]: $count delay buffers in front of [[$driver getInst] getName]"
  }
}
estimate_parasitics -placement
}
set means [register_means]
foreach pin $partition_pins {
  set master [[$pin getInst] getMaster]
  set line "[[$pin getInst] getName] clock pin:"
  dict for {name arrival} [corner_arrivals [sta_pin $pin]] {
    set insertion [dict get $partition_insertion [$master getName] $name]
    append line [format " %s %.1f ps, its registers %+.1f ps from the mean %.1f ps;" $name $arrival \
      [expr {$arrival + $insertion - [dict get $means $name]}] [dict get $means $name]]
  }
  utl::info FLW 73 $line
}
