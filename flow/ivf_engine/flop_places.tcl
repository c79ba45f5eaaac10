# COMPLETION FLOPS BETWEEN THEIR TWO ENDS
# Each port's completion flop (table_done) takes its D from the port's ready
# through the ready's cone, which half the period has to carry, and drives
# the counters and the scheduler in the south-west with the whole period.
# The placer put it beside its loads: in run T30 port 0's flop stood at
# (199.7, 214.1) with the cone's AND3 at (453.0, 254.3) and its loads at
# about (128, 200), so its D crossed 250 um through four repeaters
# (-94.9 ps at the tree stage, -68.0 ps at signoff) while its output had
# 166.8 ps to spare at the tree stage (port 3 alike: -81.8 and -53.3 ps).
# The completion flops were the worst setup endpoints of runs T28, T28b and
# T30. Each now stands halfway between the last cell of its D cone and the
# middle of its functional loads, so that both ends share the wire; one
# whose D wire that would shorten by less than 20 um stays. On T30's
# placement the tree stage of run T31 then read -8.6, +13.6, +15.0 and
# +19.3 ps at the four D pins and +94.6 ps or more at their outputs (its
# global route read port 0's D at -52.8 ps again: runs/33_top_run_t31.rst).
# The single-load repeaters and inverters on the D wire are spread evenly
# along the new wire; the tree stage's repair buffers the rest. The step runs before the
# gate copies and the free-register clusters, which then take the flops at
# their new places. Needs the port_* procedures of port_cells.tcl.
# The same move for the bands' stall copies (toward their banks' stall pins
# by up to 100 um) was tried on T30's placement and left out: the copy's
# output inverter stayed with the copy's own logic, so the wire to the bank
# ran back through it, and u_bank0's stall pin went from +21.9 to -107.2 ps
# at the tree stage (u_bank2's from +22.6 to -100.0 ps).

set flop_block [ord::get_db_block]
set flop_dbu [$flop_block getDbUnitsPerMicron]

proc flop_is_repeater {inst} {
  return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
}

proc flop_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc flop_pin_xy {iterm} {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      return [list $x $y]
    }
  }
  return [flop_center [$iterm getInst]]
}

# The single-load repeaters in front of a D pin, nearest first, and the cell
# that drives the first of them.
proc flop_d_chain {flop} {
  set net [[$flop findITerm D] getNet]
  set chain {}
  while {1} {
    set driver [port_driver $net]
    if {$driver eq ""} {
      return [list "" $chain]
    }
    set inst [$driver getInst]
    if {![flop_is_repeater $inst] || [llength [port_signal_loads $net]] != 1} {
      return [list $inst $chain]
    }
    lappend chain $inst
    set net [[port_input_pin $inst] getNet]
  }
}

# The functional load pins behind a net, through repeaters.
proc flop_loads {net {depth 0}} {
  set loads {}
  foreach iterm [port_functional_loads $net] {
    set inst [$iterm getInst]
    if {$depth < 12 && [flop_is_repeater $inst]} {
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL"} {
        lappend loads {*}[flop_loads $out [expr {$depth + 1}]]
      }
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

proc flop_spread {chain x0 y0 x1 y1} {
  set count [llength $chain]
  set index 0
  foreach buffer $chain {
    incr index
    set f [expr {double($index) / ($count + 1)}]
    $buffer setLocation [expr {int($x0 + $f * ($x1 - $x0))}] [expr {int($y0 + $f * ($y1 - $y0))}]
  }
}

proc flop_report {flop x0 y0 what} {
  global flop_dbu
  lassign [$flop getLocation] x1 y1
  utl::info FLW 143 [format "%s: moved %.1f um from (%.1f, %.1f) to (%.1f, %.1f), %s" [$flop getName] \
    [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($flop_dbu)}] \
    [expr {$x0 / double($flop_dbu)}] [expr {$y0 / double($flop_dbu)}] \
    [expr {$x1 / double($flop_dbu)}] [expr {$y1 / double($flop_dbu)}] $what]
}

# The step's work runs in a procedure, so that its names stay out of the
# tree stage's globals (its first trial overwrote the stage's "out").
proc flop_places {} {
  global flop_block flop_dbu
  set flop_moves {}

  # COMPLETION FLOPS
  for {set port 0} {$port < 4} {incr port} {
    set flop [$flop_block findInst "gen_port\\\[$port\\\].u_port_stage.table_done\$_SDFF_PP0_"]
    if {$flop eq "NULL"} {
      utl::error FLW 143 "port $port: the completion flop table_done is missing"
    }
    lassign [flop_d_chain $flop] anchor d_chain
    set loads {}
    foreach out [$flop getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        lappend loads {*}[flop_loads [$out getNet]]
      }
    }
    if {$anchor eq "" || [llength $loads] == 0} {
      utl::error FLW 143 "[$flop getName]: no D cone or no functional load found"
    }
    set lx 0.0
    set ly 0.0
    foreach load $loads {
      lassign [flop_pin_xy $load] x y
      set lx [expr {$lx + $x}]
      set ly [expr {$ly + $y}]
    }
    set lx [expr {$lx / [llength $loads]}]
    set ly [expr {$ly / [llength $loads]}]
    lassign [flop_center $anchor] ax ay
    lassign [$flop getLocation] fx fy
    set x [expr {int(($ax + $lx) / 2)}]
    set y [expr {int(($ay + $ly) / 2)}]
    # A flop whose D wire the move would not shorten by 20 um stays (port 2's
    # loads lie both west and south, and its halfway point was a diagonal step).
    set d_before [expr {abs($ax - $fx) + abs($ay - $fy)}]
    set d_after [expr {abs($ax - $x) + abs($ay - $y)}]
    if {$d_before - $d_after < 20 * $flop_dbu} {
      utl::info FLW 143 [format "%s: D wire %.1f um, %.1f um halfway, left" [$flop getName] \
        [expr {$d_before / double($flop_dbu)}] [expr {$d_after / double($flop_dbu)}]]
      continue
    }
    $flop setLocation $x $y
    flop_spread $d_chain $x $y $ax $ay
    lappend flop_moves $flop
    flop_report $flop $fx $fy [format "halfway between %s and %d loads, %d repeaters on its D spread" \
      [$anchor getName] [llength $loads] [llength $d_chain]]
  }

  detailed_placement -max_displacement {3500 350}
  check_placement -verbose
  foreach flop $flop_moves {
    lassign [$flop getLocation] x y
    utl::info FLW 143 [format "%s legalized at (%.1f, %.1f)" [$flop getName] [expr {$x / double($flop_dbu)}] [expr {$y / double($flop_dbu)}]]
  }
}

flop_places
