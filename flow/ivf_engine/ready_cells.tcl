# READY LOGIC AT ITS PIN
# Each table port's ready arrives at half the period and steers the port
# stage's output gate enables and its control flops. The placer leaves that
# logic where the port stage's terms are formed, at the band's east end: in
# run T25 port 0's ready crossed 110 um south and 68 um west from its pin to
# its select gates and came back to the output gates beside the pin through
# six repair buffers (292 ps from pin to gate enable, -100 ps at global
# route), and the same netlist placed it at -64 ps in run T21 and -135 ps in
# run T22. The ready's last selects therefore go to the pin:
# - the cells that the ready reaches through logic alone, up to the gate
#   enables and flops (its cone), lose their repair buffers and move to the
#   pin;
# - the port stage's control flops that the cone feeds (ring count and read
#   pointer, write select, valid, last, stall, completion) move with them;
# - each slice's read select copy moves to the middle of its slice's output
#   register;
# - the logic that forms the cone's other inputs from registers, up to three
#   levels back and unless another port's cone needs it too, moves to the pin.
# Those terms come from registers and have the whole period; the ready has
# half of it. The tree stage's repairs buffer the new wires that follow.
# Needs port_spot from port_cells.tcl.

set ready_block [ord::get_db_block]
set ready_inset [ord::microns_to_dbu 5.0]

proc ready_is_sequential {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return 1
  }
  return [regexp {^(DFF|SDF|ICG|DHL|DLL|SDFH|ASYNC)} [$master getName]]
}

proc ready_outputs {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

proc ready_load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc ready_driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc ready_prefix {port} {
  return "gen_port\\\[$port\\\].u_port_stage."
}

proc ready_in_stage {inst port} {
  set prefix [ready_prefix $port]
  return [string equal -length [string length $prefix] $prefix [$inst getName]]
}

set ready_moved 0
set ready_removed 0
set ready_cones {}
set ready_backs {}
set ready_endpoints {}
set ready_spots {}

# THE READY'S CONE
for {set port 0} {$port < 4} {incr port} {
  set bterm [$ready_block findBTerm tbl${port}_ready]
  if {$bterm eq "NULL"} {
    utl::error FLW 96 "tbl${port}_ready not found"
  }
  lassign [port_spot $bterm] x y
  set core [$ready_block getCoreArea]
  set x [expr {min($x, [$core xMax] - $ready_inset)}]
  dict set ready_spots $port [list $x $y]

  set front [list [$bterm getNet]]
  set cone {}
  set ends {}
  for {set depth 0} {$depth < 16 && [llength $front] > 0} {incr depth} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[ready_is_sequential $inst]} {
          if {[lsearch -exact $ends $inst] < 0} {
            lappend ends $inst
          }
          continue
        }
        if {[lsearch -exact $cone $inst] >= 0} {
          continue
        }
        lappend cone $inst
        lappend next {*}[ready_outputs $inst]
      }
    }
    set front $next
  }
  dict set ready_cones $port $cone
  dict set ready_endpoints $port $ends
}

# REPAIR BUFFERS IN THE CONES
# The pin's own buffer (the cone's first cell) stays at the pin.
dict for {port cone} $ready_cones {
  set kept {}
  foreach inst $cone {
    set master [[$inst getMaster] getName]
    if {[llength $kept] > 0 && [string match BUF* $master]} {
      set in_net [[port_input_pin $inst] getNet]
      set out_net [[$inst findITerm Y] getNet]
      if {$in_net ne "NULL" && $out_net ne "NULL" && [llength [$out_net getBTerms]] == 0} {
        foreach load [port_signal_loads $out_net] {
          $load disconnect
          $load connect $in_net
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $out_net
        incr ready_removed
        continue
      }
    }
    lappend kept $inst
  }
  dict set ready_cones $port $kept
}

# THE TERMS BEHIND THE CONES
# Up to three levels of logic back from each cone cell's other inputs, through
# no buffer or inverter of a wide net; a cell that two ports' cones reach stays.
set back_owner {}
dict for {port cone} $ready_cones {
  set cone_nets {}
  foreach inst $cone {
    lappend cone_nets {*}[ready_outputs $inst]
  }
  set front $cone
  set back {}
  for {set depth 0} {$depth < 3 && [llength $front] > 0} {incr depth} {
    set next {}
    foreach inst $front {
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        set net [$iterm getNet]
        if {[lsearch -exact $cone_nets $net] >= 0 || [ready_load_count $net] > 8} {
          continue
        }
        set driver [ready_driver_inst $net]
        if {$driver eq "" || [ready_is_sequential $driver]} {
          continue
        }
        if {[lsearch -exact $cone $driver] >= 0 || [lsearch -exact $back $driver] >= 0} {
          continue
        }
        lappend back $driver
        lappend next $driver
        dict lappend back_owner [$driver getName] $port
      }
    }
    set front $next
  }
  dict set ready_backs $port $back
}

# MOVES
proc ready_place {inst x y} {
  global ready_moved
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr ready_moved
}

dict for {port cone} $ready_cones {
  lassign [dict get $ready_spots $port] x y
  foreach inst [lrange $cone 1 end] {
    ready_place $inst $x $y
  }
  set shared 0
  foreach inst [dict get $ready_backs $port] {
    if {[llength [lsort -unique [dict get $back_owner [$inst getName]]]] > 1} {
      incr shared
      continue
    }
    ready_place $inst $x $y
  }
  set flops 0
  set selects 0
  foreach inst [dict get $ready_endpoints $port] {
    if {![ready_in_stage $inst $port] || [string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set name [$inst getName]
    set prefix [ready_prefix $port]
    if {[regexp {^read_select\\\[([0-9]+)\\\]} [string range $name [string length $prefix] end] -> bit]} {
      # The copy of slice s drives that slice's output register.
      set slice [expr {$bit / 3}]
      set low [expr {$slice * 64}]
      set high [expr {min($low + 63, 559)}]
      set sx 0
      set sy 0
      set count 0
      for {set i $low} {$i <= $high} {incr i} {
        set flop [$ready_block findInst "${prefix}output_n\\\[$i\\\]\$_DFF_P_"]
        if {$flop eq "NULL"} {
          continue
        }
        lassign [$flop getLocation] fx fy
        incr sx $fx
        incr sy $fy
        incr count
      }
      if {$count > 0} {
        ready_place $inst [expr {$sx / $count}] [expr {$sy / $count}]
        incr selects
      }
      continue
    }
    ready_place $inst $x $y
    incr flops
  }
  utl::info FLW 97 [format "tbl%d_ready: %d cone cells, %d term cells (%d shared left), %d control flops, %d select copies" \
    $port [expr {[llength $cone] - 1}] [expr {[llength [dict get $ready_backs $port]] - $shared}] $shared $flops $selects]
}
utl::info FLW 98 "$ready_moved ready cells moved to their pins, $ready_removed cone buffers removed"

detailed_placement -max_displacement {3500 350}
check_placement -verbose

# The nets from each ready pin through its cone, found again after the
# repairs have buffered them. The tree stage's hold repair leaves them alone:
# on run T25 it had put ten hold buffers into tbl1_ready's cone, and a hold
# buffer on a shared ready net delays every gate enable behind it (run T21's
# ECO). Hold at the cone's flops and gates is the ECO's, at each load pin with
# its setup checked.
# Returns the timer's nets.
proc ready_cone_nets {} {
  set block [ord::get_db_block]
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
        }
        if {$driver ne ""} {
          lappend nets {*}[get_nets -of_objects [sta_pin $driver]]
        } else {
          lappend nets {*}[get_nets [$net getName]]
        }
        foreach iterm [$net getITerms] {
          if {[$iterm isInputSignal] && ![ready_is_sequential [$iterm getInst]]} {
            lappend next {*}[ready_outputs [$iterm getInst]]
          }
        }
      }
      set front $next
    }
  }
  return $nets
}
