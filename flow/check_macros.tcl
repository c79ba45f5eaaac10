# MACRO LEGALITY
# Every macro must lie inside the core, on the manufacturing grid, and clear of the others.
set core [[ord::get_db_block] getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set placed {}
foreach inst [macro_instances] {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    utl::error FLW 10 "macro $name lies outside the core"
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    utl::error FLW 11 "macro $name is off the manufacturing grid"
  }
  foreach other $placed {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      utl::error FLW 12 "macro $name overlaps [$other getName]"
    }
  }
  lappend placed $inst
}
utl::info FLW 13 "[llength $placed] macros inside the core and clear of each other"
