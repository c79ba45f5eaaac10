# CHAIN PORTS
# Each level owns four chains. The top's chains 20 to 22 take the clk flops and chain 23 the hclk flops, so no
# chain crosses between the asynchronous clocks.
set chain_ports [dict get {
  ivf_bank   {clk {0 1 2 3}}
  ivf_probe  {clk {0 1 2 3}}
  ivf_engine {clk {20 21 22} hclk {23}}
} $::env(LEVEL)]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_buffer {inst} {
  return [regexp {^BUF} [[$inst getMaster] getName]]
}

# The port that a clock pin traces back to, through buffers, inverters and clock gates.
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      break
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[regexp {^ICG} $master]} {
      set net [[$cell findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$cell findITerm A] getNet]
    } else {
      utl::error FLW 60 "clock of [[$iterm getInst] getName] comes from logic ([$cell getName], $master)"
    }
  }
  utl::error FLW 61 "clock of [[$iterm getInst] getName] has no source"
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_center {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set stitch_block [ord::get_db_block]
set dbu [$stitch_block getDbUnitsPerMicron]

# FLOPS BY CLOCK DOMAIN
# Only scan flops are stitched, so the synchronizers, which the swap left as plain flops, never join a chain.
set domains {}
foreach inst [$stitch_block getInsts] {
  if {![regexp {^SDFH} [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  if {![dict exists $chain_ports $root]} {
    utl::error FLW 62 "[$inst getName] is clocked from $root, which has no chain"
  }
  dict lappend domains $root [list {*}[center $inst] $inst]
}

# ORDER BY LOCATION
# A domain is cut into stripes of equal flop count, one per chain, side by side along the edge that holds the
# scan pins. Each stripe is walked in an even number of lanes about 10 um wide, away from that edge and back, so
# a chain starts and ends near its pins.
set lane_pitch [expr {10 * $dbu}]
set die [$stitch_block getDieArea]
set chains {}
dict for {root ports} $chain_ports {
  if {![dict exists $domains $root]} {
    utl::error FLW 63 "no scan flops on $root"
  }
  lassign [pin_center [$stitch_block findBTerm "scan_in\[[lindex $ports 0]\]"]] pin_x pin_y
  set gaps [dict create \
    south [expr {$pin_y - [$die yMin]}] north [expr {[$die yMax] - $pin_y}] \
    west [expr {$pin_x - [$die xMin]}] east [expr {[$die xMax] - $pin_x}]]
  set edge [lindex [lsort -stride 2 -index 1 -integer $gaps] 0]
  set across [expr {$edge in {south north} ? 0 : 1}]
  set along [expr {1 - $across}]
  set outward [expr {$edge in {south west} ? "-increasing" : "-decreasing"}]
  set inward [expr {$outward eq "-increasing" ? "-decreasing" : "-increasing"}]

  set ports_across {}
  foreach port $ports {
    set bterm [$stitch_block findBTerm "scan_in\[$port\]"]
    lappend ports_across [list [lindex [pin_center $bterm] $across] $port]
  }
  set ports_across [lsort -integer -index 0 $ports_across]

  set flops [lsort -integer -index $across [dict get $domains $root]]
  set count [llength $flops]
  set stripes [llength $ports]
  for {set stripe 0} {$stripe < $stripes} {incr stripe} {
    set members [lrange $flops [expr {$stripe * $count / $stripes}] [expr {($stripe + 1) * $count / $stripes - 1}]]
    set low [lindex $members 0 $across]
    set high [lindex $members end $across]
    set lanes [expr {2 * max(1, ($high - $low) / (2 * $lane_pitch))}]
    set members_by_lane {}
    foreach flop $members {
      set lane [expr {min($lanes - 1, ([lindex $flop $across] - $low) * $lanes / ($high - $low + 1))}]
      dict lappend members_by_lane $lane $flop
    }

    lassign [lindex $ports_across $stripe] entry port
    set lane_order {}
    for {set lane 0} {$lane < $lanes} {incr lane} {
      lappend lane_order $lane
    }
    if {abs($entry - $high) < abs($entry - $low)} {
      set lane_order [lreverse $lane_order]
    }
    set insts {}
    set turn 0
    foreach lane $lane_order {
      set direction [expr {$turn % 2 ? $inward : $outward}]
      incr turn
      if {![dict exists $members_by_lane $lane]} {
        continue
      }
      foreach flop [lsort -integer $direction -index $along [dict get $members_by_lane $lane]] {
        lappend insts [lindex $flop 2]
      }
    }
    dict set chains $port [list $root $insts]
  }
}

# STITCH
# The scan_in net is taken after any port buffer. The scan_out port is held low in the RTL: its tie is cut
# and the last flop drives the port, through the port buffer where there is one.
proc chain_source {block port} {
  set bterm [$block findBTerm "scan_in\[$port\]"]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$port\]"]
    $bterm connect $net
  }
  while {1} {
    set loads [$net getITerms]
    if {[llength $loads] != 1 || ![is_buffer [[lindex $loads 0] getInst]]} {
      return $net
    }
    set net [[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
}

proc connect_chain_end {block port net} {
  set bterm [$block findBTerm "scan_out\[$port\]"]
  set sink $bterm
  set driven [$bterm getNet]
  while {$driven ne "NULL"} {
    set driver [net_driver $driven]
    if {$driver eq "NULL"} {
      break
    }
    set cell [$driver getInst]
    if {[regexp {^TIE} [[$cell getMaster] getName]]} {
      break
    }
    if {![is_buffer $cell]} {
      utl::error FLW 64 "scan_out\[$port\] is driven by [$cell getName], not by a tie"
    }
    set sink [$cell findITerm A]
    set driven [$sink getNet]
  }
  if {$driven ne "NULL"} {
    $sink disconnect
    set left [$driven getITerms]
    if {[llength $left] == 1 && [llength [$driven getBTerms]] == 0} {
      odb::dbInst_destroy [[lindex $left 0] getInst]
      odb::dbNet_destroy $driven
    }
  }
  $sink connect $net
}

proc output_net {block inst} {
  set output [$inst findITerm QN]
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$inst getName]_scan]
    $output connect $net
  }
  return $net
}

# SDFH has only QN, so every hop inverts: a bit shifted in from scan_in sits inverted in the first flop, true
# in the second, and so on. scan_chains.txt gives each chain's clock and length, then each flop's parity for the
# shift simulation.
set listing [open $::env(OUT)/scan_chains.txt w]
puts $listing "# chain CHAIN clock CLOCK length FLOPS parity INVERSIONS_TO_SCAN_OUT"
puts $listing "# CHAIN POSITION FLOP INVERSIONS_FROM_SCAN_IN_TO_QN"
dict for {port chain} [lsort -stride 2 -integer -index 0 $chains] {
  lassign $chain root insts
  puts $listing "chain $port clock $root length [llength $insts] parity [expr {[llength $insts] % 2}]"
  set previous [chain_source $stitch_block $port]
  set position 0
  foreach inst $insts {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [output_net $stitch_block $inst]
    incr position
    puts $listing "$port $position [string map {\\ {}} [$inst getName]] [expr {$position % 2}]"
  }
  connect_chain_end $stitch_block $port $previous
  utl::info FLW 65 "chain $port on $root: $position flops"
}
close $listing
