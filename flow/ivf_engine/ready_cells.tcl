# READY LOGIC AT ITS PIN
# Each table port's ready arrives at half the period and steers the port
# stage's output gate enables and its control flops. The placer leaves that
# logic where the port stage's terms are formed, at the band's east end: in
# run T25 port 0's ready crossed 110 um south and 68 um west from its pin to
# its select gates and came back to the output gates beside the pin through
# six repair buffers (292 ps from pin to gate enable, -100 ps at global
# route), and the same netlist placed it at -64 ps in run T21 and -135 ps in
# run T22. The cells that the ready reaches through logic alone (its cone)
# therefore lose their repair buffers, and the output gates take their enable
# from a gate of their own at the pin (below).
# Wider moves were tried on the tree stage of run T26 and left out:
# - the terms that the cone selects between, moved to the pin as well,
#   strung the station freeze copies' 15 levels of logic over 250 um of wire
#   (-95.0 ps into the read selects); they come from registers and keep the
#   whole period where they are formed, beside the stations;
# - the control flops (ring count and pointer, write select, valid, last,
#   stall, completion) at the pin and each read select copy at its slice's
#   output register made new clusters on the free clock at the strip's far
#   ends: the tree's last 1% of sinks came 147 ps later, and the balance took
#   every register's clock from 1,057.7 to 1,195.7 ps at SS; the completion
#   flop at port 0's pin also missed the counters by 103.8 ps;
# - moving only the cone cells that lead to the gate enables alone moved one
#   AND gate a port, behind the OR of the ready with load_wait that the valid
#   and last flops share in the band.
# The tree stage's repairs buffer the new wires that follow.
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

set ready_moved 0
set ready_removed 0
set ready_cones {}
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
  for {set depth 0} {$depth < 16 && [llength $front] > 0} {incr depth} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[ready_is_sequential $inst]} {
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

# GATE ENABLES AT THE PIN
# The output gates' enable is (ready & offer) | wait, where offer and wait are
# terms formed from registers that synthesis keeps as nets. Synthesis shares
# (ready | load_wait) with the valid and last flops and ANDs it with offer,
# so the ready had to reach the band and come back. Each port's gates now take
# their enable from an AO21 of their own at the pin, fed by the pin's buffer
# and the two terms; the shared logic keeps its other loads, and cells left
# with no load go.
set ready_master [[ord::get_db] findMaster AO21x2_ASAP7_75t_L]
set ready_dead 0

proc ready_remove_unloaded {net} {
  global ready_dead
  while {$net ne "NULL" && [llength [port_signal_loads $net]] == 0 && [llength [$net getBTerms]] == 0} {
    set driver [ready_driver_inst $net]
    if {$driver eq "" || [ready_is_sequential $driver]} {
      return
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr ready_dead
    foreach input $inputs {
      ready_remove_unloaded $input
    }
    return
  }
}

dict for {port cone} $ready_cones {
  lassign [dict get $ready_spots $port] x y
  set pin_net [[lindex $cone 0] findITerm Y]
  set pin_net [$pin_net getNet]
  set stage "gen_port\\\[$port\\\].u_port_stage"
  set offer [$ready_block findNet "$stage.output_offer"]
  set wait [$ready_block findNet "$stage.output_wait"]
  if {$offer eq "NULL" || $wait eq "NULL"} {
    utl::error FLW 96 "$stage: the output_offer and output_wait nets are missing"
  }
  set gate [odb::dbInst_create $ready_block $ready_master "ready_enable_$port"]
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  [$gate findITerm A1] connect $pin_net
  [$gate findITerm A2] connect $offer
  [$gate findITerm B] connect $wait
  set enable [odb::dbNet_create $ready_block "ready_enable_${port}_net"]
  [$gate findITerm Y] connect $enable
  set old_nets {}
  set gates 0
  foreach inst [$ready_block getInsts] {
    set name [$inst getName]
    if {![string match ICG* [[$inst getMaster] getName]] || ![string equal -length [string length "$stage.gen_slice"] "$stage.gen_slice" $name]
        || ![string match "*.u_output_gate.u_icg" $name]} {
      continue
    }
    set ena [$inst findITerm ENA]
    set old [$ena getNet]
    $ena disconnect
    $ena connect $enable
    incr gates
    if {$old ne "NULL" && [lsearch -exact $old_nets $old] < 0} {
      lappend old_nets $old
    }
  }
  if {$gates == 0} {
    utl::error FLW 96 "$stage: no output gate found"
  }
  foreach old $old_nets {
    ready_remove_unloaded $old
  }
  utl::info FLW 97 "tbl${port}_ready: [expr {[llength $cone] - 1}] cone cells, $gates output gates on an enable at the pin"
}
utl::info FLW 98 "$ready_removed cone buffers removed, $ready_dead cells left without a load removed"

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
