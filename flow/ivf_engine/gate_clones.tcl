# CLOCK GATE CLONES
# Flat synthesis gives one gate to each enable, however many registers it
# has, and the builder then clocks the gate ahead of its registers by the
# whole gated branch (about 300 ps on the port stages' gates, run T13), which
# the enable's logic has to meet. Each gate's registers are therefore cut
# into clusters of at most gate_cluster_size within gate_cluster_span um
# (width plus height), and each cluster gets its own copy of the gate at its
# middle, on the same enable, so that only a short net follows the gate.
# Gates that drive gates are handled after them, from the leaves up.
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

proc points_span {points} {
  set xs {}
  set ys {}
  foreach point $points {
    lappend xs [lindex $point 1]
    lappend ys [lindex $point 2]
  }
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  return [list $dx $dy]
}

# Halve along the longer side until every cluster is small enough.
proc split_points {points} {
  global gate_cluster_size gate_cluster_span
  lassign [points_span $points] dx dy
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

proc drives_gates {inst} {
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# A gate waits while a gate below it has not been cut yet.
proc drives_open_gate {inst done} {
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    set child [$iterm getInst]
    if {[$iterm isInputSignal] && [string match ICG* [[$child getMaster] getName]] && [$child getName] ni $done} {
      return 1
    }
  }
  return 0
}

set gate_block [ord::get_db_block]
# The copies are LVT, as the tree's buffers are, so that they scale alike from
# SS to FF and clock their registers soon after their own clock pin: a gate
# is clocked ahead of its registers by its own delay, which its enable pays.
# They are ICGx4s: with ICGx2s the registers' clock pins read up to 90.8 ps at
# TT against signoff's 60 ps (run T18), and on the same placement ICGx4 copies
# cut the worst clock slew from 114.5 to 62.6 ps at SS and setup from -107.5 to
# -89.6 ps (tree stage, placement estimates). Smaller clusters with ICGx2s
# (12 within 24 um) reached 81.2 ps but doubled the gates and their enable
# misses (TNS -36.6 to -73.7 ns).
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
# A cluster of more than 16 registers gets an ICGx5: an ICGx4 with 24
# registers over 19 by 21 um read 67.1 ps at TT at its registers' clock pins,
# against signoff's 60 ps (the request queue's entries, run T21).
set large_master [[ord::get_db] findMaster ICGx5_ASAP7_75t_L]
set large_cluster 16
set large_count 0
proc cluster_master {master cluster} {
  global gate_master large_master large_cluster large_count
  if {$master eq $gate_master && [llength $cluster] > $large_cluster} {
    incr large_count
    return $large_master
  }
  return $master
}
set parent_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
set gate_count 0
set clone_count 0
set done {}
for {set round 1} {$round <= 4} {incr round} {
  set gates {}
  foreach inst [$gate_block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [$inst getName] ni $done && ![drives_open_gate $inst $done]} {
      lappend gates $inst
    }
  }
  if {[llength $gates] == 0} {
    break
  }
  foreach inst $gates {
    lappend done [$inst getName]
    incr gate_count
    set output [[$inst findITerm GCLK] getNet]
    # A gate in front of gates is an ICGx4 with clusters of six within 20 um.
    # An ICGx2 with the usual clusters drove its eleven gates with a 233 ps
    # slew and took 136 ps at SS (the stream stations, before balance in run
    # T16a), and those branches set the balance target.
    set master $gate_master
    if {[drives_gates $inst]} {
      set master $parent_master
      set gate_cluster_size 6
      set gate_cluster_span 20.0
    } else {
      set gate_cluster_size 24
      set gate_cluster_span 40.0
    }
    set clusters [split_points [gate_points $output]]
    $inst swapMaster [cluster_master $master [lindex $clusters 0]]
    lassign [points_middle [lindex $clusters 0]] x y
    $inst setLocation $x $y
    set number 0
    foreach cluster [lrange $clusters 1 end] {
      incr number
      incr clone_count
      set name "[$inst getName]_clone$number"
      set clone [odb::dbInst_create $gate_block [cluster_master $master $cluster] $name]
      lappend done $name
      lassign [points_middle $cluster] x y
      $clone setLocation $x $y
      $clone setPlacementStatus PLACED
      foreach pin {CLK ENA SE} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} {
          [$clone findITerm $pin] connect $net
        }
      }
      set net [odb::dbNet_create $gate_block ${name}_gclk]
      $net setSigType CLOCK
      [$clone findITerm GCLK] connect $net
      foreach point $cluster {
        set iterm [lindex $point 0]
        $iterm disconnect
        $iterm connect $net
      }
    }
  }
}
global_connect
utl::info FLW 60 "$gate_count clock gates, $clone_count copies added next to their registers, $large_count of them ICGx5s"

# FREE REGISTERS
# The registers on the clock net itself get the same clusters, each behind
# a buffer at its middle, so that the builder sees one kind of sink.
set gate_cluster_size 24
set gate_cluster_span 40.0
set free_count 0
set port_net [[$gate_block findBTerm clk] getNet]
set free_points {}
foreach point [gate_points $port_net] {
  set inst [[lindex $point 0] getInst]
  if {![[$inst getMaster] isBlock] && ![string match ICG* [[$inst getMaster] getName]]} {
    lappend free_points $point
  }
}
set free_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
foreach cluster [split_points $free_points] {
  incr free_count
  set buffer [odb::dbInst_create $gate_block $free_master clkfree_$free_count]
  lassign [points_middle $cluster] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $port_net
  set net [odb::dbNet_create $gate_block clkfree_${free_count}_net]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach point $cluster {
    set iterm [lindex $point 0]
    $iterm disconnect
    $iterm connect $net
  }
}
global_connect
utl::info FLW 61 "[llength $free_points] registers on the clock net in $free_count clusters"
