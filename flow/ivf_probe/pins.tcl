# WEST AND EAST EDGES
# Query and index inputs enter on the west, queries in the south half and index
# beats in the north half. Results, the bank write bus and every control pin
# leave on the east, within the middle 100 um that faces the band between the
# banks at the top. Pins are on M6, which crosses the macro columns.
set query_pins {}
set index_pins {}
set east_pins {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[string match qry_* $name]} {
    lappend query_pins $name
  } elseif {[string match idx_* $name]} {
    lappend index_pins $name
  } else {
    lappend east_pins $name
  }
}

set middle [expr {($core_y0 + $core_y1) / 2}]
set_io_pin_constraint -pin_names $query_pins -region left:$core_y0-$middle
set_io_pin_constraint -pin_names $index_pins -region left:$middle-$core_y1
set_io_pin_constraint -pin_names $east_pins -region right:[expr {$middle - 50}]-[expr {$middle + 50}]

place_pins -hor_layers M6 -ver_layers M5 -min_distance 2 -min_distance_in_tracks
