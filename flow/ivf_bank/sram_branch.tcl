# SRAM BRANCH
# Each pair of facing SRAM clock pins, and each lone pin, gets a leaf buffer
# beside it, and each macro row has a root buffer that drives its leaves'
# feed buffers. A root is fed from the ungated trunk, through as many
# trunk-sized buffers as it takes, at the point that brings its pins nearest
# their target at both corners. Being built from the register tree's own
# buffer sizes, the branch scales like it from SS to FF.
proc box_um {box} {
  return [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

proc clock_buffer {master name x y} {
  global block
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block clknet_$name]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return $inst
}

set clusters {}
foreach pin [lsort -command {apply {{a b} {
  expr {[lindex [box_um [$a getBBox]] 0] < [lindex [box_um [$b getBBox]] 0] ? -1 : 1}
}}} $sram_pins] {
  lassign [box_um [$pin getBBox]] x y
  set joined 0
  for {set i 0} {$i < [llength $clusters]} {incr i} {
    lassign [lindex $clusters $i] cluster_x cluster_y pins
    if {abs($cluster_y - $y) < 1.0 && abs([lindex [box_um [[lindex $pins end] getBBox]] 0] - $x) < 15.0} {
      lset clusters $i [list $cluster_x $cluster_y [concat $pins [list $pin]]]
      set joined 1
      break
    }
  }
  if {!$joined} {
    lappend clusters [list $x $y [list $pin]]
  }
}

set top_row_y [lindex [lsort -real -decreasing [lmap pin $sram_pins {lindex [box_um [[$pin getInst] getBBox]] 1}]] 0]
set leaves {}
set row_leaves {upper {} lower {}}
set row_pins {upper {} lower {}}
foreach cluster $clusters {
  lassign $cluster x y pins
  set xs {}
  foreach pin $pins {
    lappend xs [lindex [box_um [$pin getBBox]] 0]
  }
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  if {[llength $pins] == 1} {
    lassign [box_um [[[lindex $pins 0] getInst] getBBox]] macro_x0 macro_y0 macro_x1
    set x [expr {abs($x - $macro_x1) < abs($x - $macro_x0) ? $x + 1.0 : $x - 3.0}]
  }
  set leaf [clock_buffer BUFx8_ASAP7_75t_L clkbuf_sram_[llength $leaves] $x [expr {$y - 3.0}]]
  foreach pin $pins {
    $pin connect [[$leaf findITerm Y] getNet]
  }
  lappend leaves $leaf
  set row [expr {$y > $top_row_y ? "upper" : "lower"}]
  dict lappend row_leaves $row $leaf
  dict set row_pins $row [concat [dict get $row_pins $row] $pins]
}

# The upper row's root sits below the row, and each feed at the foot of the
# channel between a pair's macros. The lower row's root sits between its
# lone pins, and each feed halfway to a pin. No stage drives more than about
# 80 um of wire.
set roots {}
set feeds {}
dict for {row members} $row_leaves {
  if {[llength $members] == 0} {
    continue
  }
  set xs [lmap leaf $members {lindex [box_um [$leaf getBBox]] 0}]
  set root_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set root_y [expr {$row eq "upper" ? $top_row_y - 3.0 : [lindex [box_um [[lindex $members 0] getBBox]] 1]}]
  set root [clock_buffer BUFx12_ASAP7_75t_L clkbuf_sram_${row}_root $root_x $root_y]
  dict set roots $row $root
  foreach leaf $members {
    lassign [box_um [$leaf getBBox]] x y
    set feed_x [expr {$row eq "upper" ? $x : ($x + $root_x) / 2}]
    set feed_y [expr {$row eq "upper" ? $top_row_y + 2.0 : $y}]
    set feed [clock_buffer BUFx12_ASAP7_75t_L [$leaf getName]_feed $feed_x $feed_y]
    [$feed findITerm A] connect [[$root findITerm Y] getNet]
    [$leaf findITerm A] connect [[$feed findITerm Y] getNet]
    lappend feeds $feed
  }
}

# Taps: every net of the trunk ahead of the clock gates.
set clock_port_net [[$block findBTerm clk] getNet]
set taps [list $clock_port_net]
for {set i 0} {$i < [llength $taps]} {incr i} {
  foreach iterm [[lindex $taps $i] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]] && $inst ni [concat $leaves $feeds [dict values $roots]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend taps $output
      }
    }
  }
}

proc net_driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [lrange [box_um [[$iterm getInst] getBBox]] 0 1]
    }
  }
  return [lrange [box_um [[[ord::get_db_block] findBTerm clk] getBBox]] 0 1]
}

# Stages between the tap and a root, spaced along the way.
proc feed_root {root tap stages} {
  global block
  set prefix [$root getName]_stage_
  foreach inst [$block getInsts] {
    if {[string match $prefix* [$inst getName]]} {
      set net [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
    }
  }
  [$root findITerm A] disconnect
  lassign [net_driver_location $tap] x0 y0
  lassign [lrange [box_um [$root getBBox]] 0 1] x1 y1
  set net $tap
  for {set i 1} {$i <= $stages} {incr i} {
    set x [expr {$x0 + ($x1 - $x0) * $i / ($stages + 1)}]
    set y [expr {$y0 + ($y1 - $y0) * $i / ($stages + 1)}]
    set stage [clock_buffer BUFx12_ASAP7_75t_L $prefix$i $x $y]
    [$stage findITerm A] connect $net
    set net [[$stage findITerm Y] getNet]
  }
  [$root findITerm A] connect $net
}

# Worst miss of the pins' arrivals from their target, over the pins and
# corners, in ps, with the range of offsets from the registers' mean at each
# corner. The target is the given lead ahead of the mean at FF, and the same
# share of the mean at the other corners.
proc sram_offset {sram_pins lead} {
  estimate_parasitics -placement
  lassign [::clock_arrival::measure clk] name pins means
  set share [expr {$lead * 1e-12 / [dict get $means ff]}]
  set worst 0.0
  set offsets {}
  dict for {corner mean} $means {
    set target [expr {-$share * $mean * 1e12}]
    set values {}
    foreach pin $sram_pins {
      set vertex [lindex [[get_pins [[$pin getInst] getName]/clk] vertices] 0]
      set found [::clock_arrival::at_vertex $vertex rise]
      if {![dict exists $found clk $corner]} {
        return [list 1e30 {}]
      }
      lappend values [expr {([dict get $found clk $corner] - $mean) * 1e12}]
    }
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    lappend offsets $corner [format "%+.1f to %+.1f" $low $high]
    set worst [expr {max($worst, abs($low - $target), abs($high - $target))}]
  }
  return [list $worst $offsets]
}

# SRAM CLOCK LEAD
# Every SRAM input needs 50 ps of hold, and the lower row's write data come
# from the write register through a single inverter. At FF the hold and its
# uncertainty come to 60 ps, against 39 ps of clock-to-output, with 16 ps of
# derate over the two unshared clock paths and the earliest register 7 ps
# ahead of the mean, so the lower row is clocked 45 ps ahead of the mean.
# The upper row stays on the mean: its inputs hold by over 30 ps as built,
# and its address from the stall port has little setup to give.
set sram_lead {upper 0.0 lower 45.0}

dict for {row root} $roots {
  set best {}
  foreach tap $taps {
    for {set stages 0} {$stages <= 2} {incr stages} {
      feed_root $root $tap $stages
      lassign [sram_offset [dict get $row_pins $row] [dict get $sram_lead $row]] worst offsets
      if {$best eq "" || $worst < [lindex $best 0]} {
        set best [list $worst $tap $stages $offsets]
      }
    }
  }
  lassign $best worst tap stages offsets
  feed_root $root $tap $stages
  utl::info FLW 52 "SRAM $row row fed from [$tap getName] through $stages stages, [dict get $sram_lead $row] ps ahead at FF, its pins against the registers' mean: $offsets ps"
}
