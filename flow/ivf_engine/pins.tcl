# WEST EDGE
# The probe stands against the west edge, so each query and index pin is put
# at the height of the probe pin that it feeds, and the wire between them is a
# straight M6 stub across the margin.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match qry_* $name] && ![string match idx_* $name]} {
    continue
  }
  set target ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "ivf_probe"} {
      set target $iterm
    }
  }
  if {$target eq ""} {
    utl::error FLW 23 "port $name does not reach the probe"
  }
  set box [$target getBBox]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  place_pin -pin_name $name -layer M6 -location [list 0 $y] -pin_size {0.2 0.032} -force_to_die_boundary
}

# OTHER EDGES
# Table ports leave on the east. List fetch leaves on the north over the
# north-west corner, and the AHB-Lite slave, clocks, resets and scan sit on the
# south under the south-west corner.
set table_pins {}
set fetch_pins {}
set south_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND} || [string match qry_* $name] || [string match idx_* $name]} {
    continue
  }
  if {[regexp {^tbl([0-3])_} $name -> port]} {
    dict lappend table_pins $port $name
  } elseif {[string match lf_* $name]} {
    lappend fetch_pins $name
  } else {
    lappend south_pins $name
  }
}

# Each table port takes a quarter of the east edge, tbl0 at the top, so its
# output registers spread along the east strip beside their pins instead of
# crowding the band's east end, where the placer put every table pin within
# 140 um of the edge's middle (run T13).
set quarter [expr {($core_y1 - $core_y0) / 4}]
dict for {port names} $table_pins {
  set y1 [expr {$core_y1 - $port * $quarter}]
  set_io_pin_constraint -pin_names $names -region right:[expr {$y1 - $quarter}]-$y1
}
set corner_x1 [expr {$core_x0 + $west_strip + $probe_width}]
set_io_pin_constraint -pin_names $fetch_pins -region top:$core_x0-$corner_x1
set_io_pin_constraint -pin_names $south_pins -region bottom:$core_x0-$corner_x1

place_pins -hor_layers {M4 M6} -ver_layers M5 -min_distance 2 -min_distance_in_tracks
