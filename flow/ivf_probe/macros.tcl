# MACRO COLUMNS
# Two columns stand flush with the south, west and east core edges and face
# the logic channel between them. Centroid macros 0 and 1 and the codebook form
# the west column with their pins turned east (MY), centroid macros 2 and 3
# and the norms the east column with their pins west. The 10 um left above the
# columns is a full-width strip of rows.
foreach inst [macro_instances] {
  set name [string map {\\ {}} [$inst getName]]
  set width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
  if {[regexp {g_centroid\[(\d)\]} $name -> macro]} {
    set east [expr {$macro >= 2}]
    set tier [expr {$macro % 2}]
  } elseif {[regexp {u_codebook} $name]} {
    set east 0
    set tier 2
  } elseif {[regexp {u_norm} $name]} {
    set east 1
    set tier 2
  } else {
    utl::error FLW 21 "no place for macro $name"
  }
  set x [expr {$east ? $core_x1 - $width : $core_x0}]
  set y [expr {[snap_up $core_y0 0.048] + $tier * 84.0}]
  place_macro_at $inst $x $y [expr {$east ? "R0" : "MY"}]
}
