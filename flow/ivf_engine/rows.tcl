# WEST STRIP
# The probe's keep-out cuts the rows between the west edge and the probe, and
# the query and index port buffers need them, so they are put back here with
# a tap at each end. The keep-out stays on the probe's other sides.
set block [ord::get_db_block]
set probe_box [[$block findInst u_probe] getBBox]
set strip_x0 [ord::microns_to_dbu $core_x0]
set strip_x1 [$probe_box xMin]
set site_dbu [ord::microns_to_dbu $site_width]
set sites [expr {($strip_x1 - $strip_x0) / $site_dbu}]
set tap_master [[ord::get_db] findMaster TAPCELL_ASAP7_75t_R]

set covered {}
set orients {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict set orients [$box yMin] [$row getOrient]
  set site [$row getSite]
  if {[$box xMin] <= $strip_x0 && [$box xMax] > $strip_x0} {
    dict set covered [$box yMin] 1
  }
}

set halo_dbu [ord::microns_to_dbu $macro_halo_y]
set added 0
set taps 0
dict for {y orient} $orients {
  if {$y < [$probe_box yMin] - $halo_dbu || $y >= [$probe_box yMax] + $halo_dbu || [dict exists $covered $y]} {
    continue
  }
  odb::dbRow_create $block WEST_ROW_$added $site $strip_x0 $y $orient HORIZONTAL $sites $site_dbu
  foreach x [list $strip_x0 [expr {$strip_x0 + ($sites - 2) * $site_dbu}]] {
    set tap [odb::dbInst_create $block $tap_master WEST_TAP_[incr taps]]
    $tap setOrient $orient
    $tap setLocation $x $y
    $tap setPlacementStatus FIRM
  }
  incr added
}
utl::info FLW 90 "$added rows of $sites sites put back between the west edge and the probe"
