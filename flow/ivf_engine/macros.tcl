# PARTITIONS
# The probe is centred beside the west strip with its outputs facing the band.
# u_bank0 and u_bank1 stand on the north edge as drawn, with their pins on
# the south, and u_bank2 and u_bank3 on the south edge mirrored (MX), so all
# four face the band. Bank x positions are multiples of the M5 pitch and the
# site, so the banks' M5 pins stay on the top's tracks, and the probe's y is a
# multiple of the M6 pitch for its M6 pins.
set probe_x [expr {$core_x0 + $west_strip}]
set column_x0 [expr {$probe_x + $probe_width + $channel}]
set column_x1 [expr {$column_x0 + $bank_width + $channel}]
foreach inst [macro_instances] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {$master eq "ivf_probe"} {
    set y [snap [expr {($core_y0 + $core_y1 - $probe_height) / 2}] 0.064]
    place_macro -macro_name $name -location [list $probe_x $y] -orientation R0 -exact
  } elseif {[regexp {^u_bank(\d)$} $name -> bank]} {
    set x [snap [expr {$bank % 2 ? $column_x1 : $column_x0}] 0.432]
    set north [expr {$bank < 2}]
    set y [expr {$north ? $core_y1 - $bank_height : $core_y0}]
    place_macro -macro_name $name -location [list $x $y] -orientation [expr {$north ? "R0" : "MX"}] -exact
  } else {
    utl::error FLW 22 "no place for block $name"
  }
}
