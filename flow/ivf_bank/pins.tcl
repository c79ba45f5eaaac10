# SOUTH EDGE
# Every pin is on the south edge, on M5, which runs over the query-term macros.
# Each slice's write data and table data sit under its own pair, and the
# command, control and scan pins in the middle, between pairs 1 and 2.
array set slice_pins {0 {} 1 {} 2 {} 3 {}}
set control_pins {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[regexp {^(wr_data|out_data)\[(\d+)\]$} $name -> bus bit]} {
    lappend slice_pins([expr {$bit / 128}]) $name
  } else {
    lappend control_pins $name
  }
}

for {set slice 0} {$slice < 4} {incr slice} {
  set x_lo [expr {$core_x0 + $slice * $pair_pitch}]
  set x_hi [expr {$x_lo + $pair_pitch}]
  set_io_pin_constraint -pin_names $slice_pins($slice) -region bottom:$x_lo-$x_hi
}
set middle [expr {$core_x0 + 2 * $pair_pitch}]
set_io_pin_constraint -pin_names $control_pins -region bottom:[expr {$middle - 12}]-[expr {$middle + 12}]

place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks
