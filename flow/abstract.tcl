source $::env(FLOW_DIR)/common.tcl

# The SDC's driving cell would be counted into every arc of the model, so it
# is dropped while the SDC is read.
proc ::sta::set_driving_cell {args} {}
load_checkpoint 6_final
read_spef $out/6_final.spef
refresh_constraints
source $flow_dir/insertion.tcl

# SUPPLY PINS IN PIECES
# The top's IR analysis feeds a partition through one node on each of its pin
# shapes, and the abstract gives each M6 strap as one shape across the
# partition, so the partition's whole current entered the top's grid near the
# middle column (87.5 mV for one bank against 36.9 mV in pieces, run T13,
# scripts/ir_experiment.py). Inside, the partition's M5 straps draw it all
# along the strap, so each supply shape longer than two pieces is written as
# abutting pieces of about the top's M7 pitch. The metal is the same.
proc split_supply_pins {path piece} {
  set in [open $path]
  set lines [split [read $in] "\n"]
  close $in
  set out_lines {}
  set supply 0
  set pieces 0
  foreach line $lines {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
      set supply [expr {$pin in {VDD VSS}}]
    } elseif {[regexp {^\s*END\s+(VDD|VSS)\s*$} $line]} {
      set supply 0
    }
    if {$supply && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]} {
      set horizontal [expr {$x1 - $x0 >= $y1 - $y0}]
      set length [expr {$horizontal ? $x1 - $x0 : $y1 - $y0}]
      set count [expr {int($length / $piece)}]
      if {$count >= 2} {
        for {set i 0} {$i < $count} {incr i} {
          set a [format %.3f [expr {($horizontal ? $x0 : $y0) + $i * $length / $count}]]
          set b [format %.3f [expr {($horizontal ? $x0 : $y0) + ($i + 1) * $length / $count}]]
          if {$i == $count - 1} {
            set b [expr {$horizontal ? $x1 : $y1}]
          }
          if {$horizontal} {
            lappend out_lines "${indent}RECT  $a $y0 $b $y1 ;"
          } else {
            lappend out_lines "${indent}RECT  $x0 $a $x1 $b ;"
          }
          incr pieces
        }
        continue
      }
    }
    lappend out_lines $line
  }
  if {$pieces == 0} {
    utl::error FLW 80 "no supply pin shape of $path was long enough to cut"
  }
  set handle [open $path w]
  puts -nonewline $handle [join $out_lines "\n"]
  close $handle
  utl::info FLW 81 "supply pins of $path written as $pieces pieces"
}

# VIEWS
# The clock is propagated through the level's own tree, so every arc carries
# its insertion delay, which the tree above balances against. The hand-off
# writes the same views into a folder of its own (VIEW_DIR), at every level.
# Only a partition's supply pins are cut, because the top is fed at its bumps.
set views [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : $out}]
file mkdir $views
write_timing_model -library_name ${level}_$corner $views/${level}_$corner.lib
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
  if {[llength $blocks] == 0} {
    split_supply_pins $views/$level.lef 10.8
  }
}
