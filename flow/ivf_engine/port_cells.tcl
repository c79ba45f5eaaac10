# PORT CELLS AT THEIR PINS
# The placer leaves a port's own cells wherever its wirelength is least, and
# on the top's long nets that is far from the pin: in run T17 the buffer of
# tbl3_ready stood 163 um from its pin, so the port's outside driver took
# 107 ps with a 268 ps slew before the ready reached any logic, and the
# repair strung output wires with weak buffers (global route of run T17). A
# port's budget covers the wire between its pin and its first or last cell,
# so those cells go to the pin:
# - an input port's buffer;
# - an output port's driver chain of buffers and inverters, back to the
#   register or gate at its head; the chain's repair buffers go, and the
#   repair that follows buffers the wire from the head anew.
# Registers stay where the placer put them. Moving the output registers of
# the list fetch and the AHB slave into the die's corners beside their pins
# widened the register tree, and every register's clock arrived 140 ps later
# at SS (trial of run T18, from 996.0 to 1136.7 ps). Gathering the gates
# behind each table port's ready between their pins' cells (same trial)
# left the gate enables 150 ps worse, so they stay too.
# The partitions' own pins are left out, since the west strip and the global
# route stage handle the query and index ports.

set port_block [ord::get_db_block]
set port_core [$port_block getCoreArea]
set port_inset [ord::microns_to_dbu 1.0]

proc port_spot {bterm} {
  global port_core port_inset
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set x [expr {min(max($x, [$port_core xMin] + $port_inset), [$port_core xMax] - $port_inset)}]
  set y [expr {min(max($y, [$port_core yMin] + $port_inset), [$port_core yMax] - $port_inset)}]
  return [list $x $y]
}

proc port_is_chain_cell {inst} {
  return [regexp {^(BUF|INV)} [[$inst getMaster] getName]]
}


proc port_signal_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# A register's scan output counts as no load: the chain follows the register
# wherever it stands, and shifts at the test clock.
proc port_functional_loads {net} {
  set loads {}
  foreach iterm [port_signal_loads $net] {
    if {[[$iterm getMTerm] getName] ne "SI"} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc port_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc port_input_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return ""
}

# Moves an instance to a spot unless it already stands within reach of it.
set port_moved 0
proc port_move {inst spot reach_um} {
  global port_moved
  lassign $spot x y
  lassign [$inst getLocation] ix iy
  if {abs($ix - $x) + abs($iy - $y) <= [ord::microns_to_dbu $reach_um]} {
    return
  }
  $inst setLocation $x $y
  incr port_moved
}

set port_removed 0
foreach bterm [$port_block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set into_partition 0
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set into_partition 1
    }
  }
  if {$into_partition} {
    continue
  }
  set spot [port_spot $bterm]
  if {[$bterm getIoType] eq "INPUT"} {
    set loads [port_signal_loads $net]
    if {[llength $loads] == 1 && [port_is_chain_cell [[lindex $loads 0] getInst]]} {
      set buffer [[lindex $loads 0] getInst]
      port_move $buffer $spot 5.0
    }
  } else {
    # The chain from the pin back to its head: the cell that drives the
    # pin first.
    set chain {}
    set driver [port_driver $net]
    while {$driver ne ""} {
      set inst [$driver getInst]
      if {[port_is_chain_cell $inst]} {
        lappend chain $inst
        set input [port_input_pin $inst]
        if {$input eq ""} {
          break
        }
        set upstream [$input getNet]
        if {[llength [port_functional_loads $upstream]] != 1} {
          break
        }
        set driver [port_driver $upstream]
      } else {
        break
      }
    }
    # Repair buffers that strung the long wire are not needed once the chain
    # stands at its pin: all but the pin's own buffer go, inverters stay.
    set kept {}
    foreach inst $chain {
      if {[llength $kept] > 0 && [string match BUF* [[$inst getMaster] getName]]} {
        set in_net [[port_input_pin $inst] getNet]
        set out_net [[$inst findITerm Y] getNet]
        foreach load [port_signal_loads $out_net] {
          $load disconnect
          $load connect $in_net
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $out_net
        incr port_removed
        continue
      }
      lappend kept $inst
      port_move $inst $spot 5.0
    }
  }
}
utl::info FLW 95 "$port_moved port cells moved to their pins, $port_removed chain buffers removed"

detailed_placement -max_displacement {3500 350}
check_placement -verbose

