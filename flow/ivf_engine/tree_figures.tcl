# PARTITION INSERTION
# Each partition's mean register clock arrival behind its clock pin, at each
# corner, as its abstract stage measured it.
set partition_insertion [dict create]
foreach partition $blocks {
  foreach name $corners {
    set handle [open build/$partition/${partition}_insertion_$name.txt]
    dict set partition_insertion $partition $name [string trim [read $handle]]
    close $handle
  }
}

# Instance names from synthesis keep the escapes of their brackets, net names
# from the builder have none, so escapes are made afresh.
proc sta_name {name} {
  return [string map {[ \\[ ] \\]} [string map {\\ ""} $name]]
}

proc sta_pin {iterm} {
  set name [sta_name [[$iterm getInst] getName]]
  return [get_pins "$name/[[$iterm getMTerm] getName]"]
}

# TREE FIGURES
# Clock arrivals are signoff's own measure, midway between early and late, at
# each corner, in ps.
proc corner_arrivals {pin} {
  sta::worst_slack_cmd max
  set vertex [lindex [$pin vertices] 0]
  set found {}
  dict for {clock times} [::clock_arrival::at_vertex $vertex rise] {
    if {$clock eq "clk"} {
      dict for {name seconds} $times {
        dict set found $name [expr {$seconds * 1e12}]
      }
    }
  }
  return $found
}

# Top registers' clock arrivals by corner.
proc register_arrivals {} {
  set by_corner {}
  dict for {pin times} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    dict for {name seconds} $times {
      dict lappend by_corner $name [expr {$seconds * 1e12}]
    }
  }
  return $by_corner
}

proc register_means {} {
  set means {}
  dict for {name values} [register_arrivals] {
    set total 0.0
    foreach value $values {
      set total [expr {$total + $value}]
    }
    dict set means $name [expr {$total / [llength $values]}]
  }
  return $means
}

proc spread_line {values} {
  set values [lsort -real $values]
  set count [llength $values]
  set total 0.0
  foreach value $values {
    set total [expr {$total + $value}]
  }
  return [format "%d from %.1f to %.1f, mean %.1f, 1%% %.1f, 99%% %.1f" $count [lindex $values 0] \
    [lindex $values end] [expr {$total / $count}] [lindex $values [expr {int(0.01 * ($count - 1))}]] \
    [lindex $values [expr {int(0.99 * ($count - 1))}]]]
}

# Pins of the clock network below a net, tree cells and clock gates included.
proc clock_network_pins {net} {
  set pins {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      lappend pins $iterm
      set inst [$iterm getInst]
      if {[regexp {^(BUF|ICG)} [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] in {A CLK}} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $pins
}

# Tree cells that the legalizer moved far from where they were put.
proc legalize_clock_cells {} {
  set before {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(BUF|ICG)} [[$inst getMaster] getName]]} {
      dict set before $inst [$inst getLocation]
    }
  }
  detailed_placement -max_displacement {3500 350}
  set moved {}
  dict for {inst location} $before {
    lassign $location x0 y0
    lassign [$inst getLocation] x1 y1
    set distance [ord::dbu_to_microns [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
    if {$distance > 20} {
      lappend moved [format "%s %.0f um" [$inst getName] $distance]
    }
  }
  utl::info FLW 92 "[llength $moved] buffers and gates moved over 20 um: [lrange $moved 0 9]"
}

proc report_tree_figures {path} {
  global partition_insertion
  set lines {}
  set means {}
  dict for {name values} [register_arrivals] {
    set total 0.0
    foreach value $values {
      set total [expr {$total + $value}]
    }
    dict set means $name [expr {$total / [llength $values]}]
    lappend lines "registers at $name: [spread_line $values]"
  }
  foreach inst [macro_instances] {
    set master [[$inst getMaster] getName]
    set line "[$inst getName] clock:"
    dict for {name arrival} [corner_arrivals [sta_pin [$inst findITerm clk]]] {
      set insertion [dict get $partition_insertion $master $name]
      append line [format " %s %.1f + %.1f, %+.1f from the mean;" $name $arrival $insertion \
        [expr {$arrival + $insertion - [dict get $means $name]}]]
    }
    lappend lines $line
  }

  # Clock gate enables
  set slacks {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend slacks [get_property [sta_pin [$inst findITerm ENA]] slack_max]
    }
  }
  set slacks [lsort -real $slacks]
  set failing 0
  foreach slack $slacks {
    if {$slack < 0} {
      incr failing
    }
  }
  lappend lines [format "clock gates: %d, enable slack worst %.1f ps, %d negative" [llength $slacks] [lindex $slacks 0] $failing]

  # Clock pin slew
  set worst 0.0
  set worst_pin ""
  set over 0
  set margin 0
  set block [ord::get_db_block]
  foreach port {clk hclk} {
    foreach iterm [clock_network_pins [[$block findBTerm $port] getNet]] {
      set slew [get_property [sta_pin $iterm] slew_max]
      if {$slew > $worst} {
        set worst $slew
        set worst_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
      if {$slew > 320} {
        incr over
      }
      if {$slew > 250} {
        incr margin
      }
    }
  }
  lappend lines [format "clock slew: worst %.1f ps at %s, %d pins over 320 ps, %d over 250 ps" $worst $worst_pin $over $margin]

  # Long clock nets
  set long {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set box [$net getTermBBox]
    set length [expr {([$box dx] + [$box dy]) / 1000.0}]
    if {$length > 100} {
      lappend long [format "%s %.0f um" [$net getName] $length]
    }
  }
  lappend lines "clock nets over 100 um: [llength $long] [lrange $long 0 5]"
  set handle [open $path w]
  foreach line $lines {
    utl::info FLW 90 $line
    puts $handle $line
  }
  close $handle
}
