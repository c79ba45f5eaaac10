# CROSS-TERM PAIRS
# Slice m of both groups faces across one channel, which then holds the group
# select, read registers and lanes of entries 8m to 8m+7. Group 0 stands on the
# west with its pins turned east (MY), group 1 on the east with its pins west.
# The pairs fill the core's width and stand flush with its north edge.
set pair_pitch [snap [expr {$core_width / 4}] 0.054]

# QUERY-TERM MACROS
# Half 0 feeds slices 0 and 1, half 1 slices 2 and 3, so each sits in the
# south corner under its slices with its pins facing the middle.
foreach inst [macro_instances] {
  set name [string map {\\ {}} [$inst getName]]
  set width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
  set height [ord::dbu_to_microns [[$inst getMaster] getHeight]]
  if {[regexp {g_group\[(\d)\]\.g_macro\[(\d)\]} $name -> group slice]} {
    set x [expr {$core_x0 + $slice * $pair_pitch + ($group ? $pair_pitch - $width : 0)}]
    place_macro_at $inst $x [expr {$core_y1 - $height}] [expr {$group ? "R0" : "MY"}]
  } elseif {[regexp {g_query\[(\d)\]} $name -> half]} {
    set x [expr {$half ? $core_x1 - $width : $core_x0}]
    place_macro_at $inst $x [snap_up $core_y0 0.048] [expr {$half ? "R0" : "MY"}]
  } else {
    utl::error FLW 20 "no place for macro $name"
  }
}
