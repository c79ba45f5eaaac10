# INTAKE GATE COPIES
# The intake's gates each clock 256 query or index registers, so the builder
# clocks them ahead of those registers by a whole gated branch (186 ps at SS,
# run P9), while their enables come from qry_valid and idx_valid, whose
# budgets count from the registers' mean. Each such gate's registers are cut
# into clusters of at most gate_cluster_size within gate_cluster_span um
# (width plus height), and each cluster gets its own copy of the gate at its
# middle, on the same enable, driving its registers with no tree below it.
set gate_cluster_size 24
set gate_cluster_span 40.0

proc gate_points {net} {
  set points {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set box [[$iterm getInst] getBBox]
    lappend points [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return $points
}

# Halve along the longer side until every cluster is small enough.
proc split_points {points} {
  global gate_cluster_size gate_cluster_span
  set xs {}
  set ys {}
  foreach point $points {
    lappend xs [lindex $point 1]
    lappend ys [lindex $point 2]
  }
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set span [ord::dbu_to_microns [expr {$dx + $dy}]]
  if {[llength $points] <= $gate_cluster_size && $span <= $gate_cluster_span} {
    return [list $points]
  }
  set index [expr {$dx >= $dy ? 1 : 2}]
  set points [lsort -integer -index $index $points]
  set half [expr {[llength $points] / 2}]
  return [concat [split_points [lrange $points 0 [expr {$half - 1}]]] \
    [split_points [lrange $points $half end]]]
}

proc points_middle {points} {
  set x 0
  set y 0
  foreach point $points {
    incr x [lindex $point 1]
    incr y [lindex $point 2]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# GATES ON THE VALID PINS
set gate_block [ord::get_db_block]
set intake_gates {}
foreach pin [get_fanout -from [get_ports {qry_valid idx_valid}] -endpoints_only -flat] {
  regexp {^(.*)/([^/]+)$} [get_full_name $pin] -> name port
  set inst [$gate_block findInst $name]
  if {$inst ne "NULL" && $port eq "ENA" && [string match ICG* [[$inst getMaster] getName]]} {
    lappend intake_gates $inst
  }
}

# COPIES
# The copies are LVT, as the tree's buffers are, so that they scale alike
# from SS to FF. A cluster of more than 16 registers gets an ICGx5, the
# others an ICGx4, as at the engine's level, for the registers' clock slew.
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
set large_master [[ord::get_db] findMaster ICGx5_ASAP7_75t_L]
set clone_count 0
set gated_nets {}
set gate_copies {}
foreach inst $intake_gates {
  set clusters [split_points [gate_points [[$inst findITerm GCLK] getNet]]]
  set number 0
  foreach cluster $clusters {
    set master [expr {[llength $cluster] > 16 ? $large_master : $gate_master}]
    if {$number == 0} {
      set gate $inst
      $gate swapMaster $master
    } else {
      set gate [odb::dbInst_create $gate_block $master "[$inst getName]_clone$number"]
      foreach pin {CLK ENA SE} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} {
          [$gate findITerm $pin] connect $net
        }
      }
      set net [odb::dbNet_create $gate_block "[$inst getName]_clone${number}_gclk"]
      $net setSigType CLOCK
      [$gate findITerm GCLK] connect $net
      foreach point $cluster {
        set iterm [lindex $point 0]
        $iterm disconnect
        $iterm connect $net
      }
      incr clone_count
    }
    lassign [points_middle $cluster] x y
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    lappend gated_nets [get_nets [[[$gate findITerm GCLK] getNet] getName]]
    lappend gate_copies [$gate getName]
    incr number
  }
}
global_connect
utl::info FLW 62 "[llength $intake_gates] intake clock gates, $clone_count copies added next to their registers"
