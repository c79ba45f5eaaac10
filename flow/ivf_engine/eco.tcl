# Top ECO: slew and hold repair on extracted parasitics, then the block routed again.
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/ivf_engine/eco_steps.tcl

load_checkpoint 5_2_route
set_flow_dont_use
set_routing_layers -clock M4-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]
set reports $out/reports

# BEFORE
set hold_margin 10
extracted_timing before
set hold_start [hold_endpoints $hold_margin]
utl::info FLW 110 "[llength $hold_start] endpoints under the $hold_margin ps hold margin"

# PARASITICS OF THE EDITED NETS
# The extracted parasitics stand for the nets as routed. A net that the
# repairs below create or change needs an estimate of its own: with the
# extracted parasitics alone the resizer had none ("EST-0027 no estimated
# parasitics. Using wire load models", run T26), so it timed those nets
# without their wire. Its electrical repair then put a BUFx2 in front of
# 160 um of scan-output wire that a BUFx12f had driven (u_bank1's scan_out[3]
# to scan_out[11]: +111 ps as it saw it, -58.4 ps once routed, against +6.4 ps
# before the ECO; with the placement estimate it takes a BUFx16f and reads
# +10.7 ps), and a hold buffer at one of port 1's read select copies read
# 48.0 ps at SS, against 61.2 ps with the wire in front of it. The nets that
# keep their routes keep their extracted parasitics.
est::set_parasitics_src placement

# EDITS
set snapshot [layout_snapshot]
global_route -start_incremental


# No setup repair runs here. On run T19's routed database it stopped with
# RSZ-0074 ("found route to 1 pins, expected 2", at the table ready's gates
# _33069_, _33070_ and _33400_) inside the incremental global route, and the
# same from a fresh global route; without that router it crashed in
# Resizer::makeBufferedNetGroute, and with -skip_buffering as well. The
# setup misses are the gate enables and select trees left by the tree stage,
# which no repair on the routed database mends.
# The repair is timed on the wires from before the edits, and the route that
# follows is done afresh: in run T21, 59 signal pins ended over the slew limit
# (417 ps against 320 ps at SS) after a repair that had met it, so it works to
# 30% under the limits.
set kept [keep_setup_nets 10 0.8]
count_added repair_design {
  repair_design -slew_margin 30 -cap_margin 30
} 1
if {[llength $kept] > 0} { unset_dont_touch $kept }

# Flops that a ready reaches late move toward the logic that drives them, and
# flops far from the load of a late output path toward that load.
set late_moved [move_late_flops 150]
set far_moved [move_far_flops 0.6 100]
if {$late_moved + $far_moved > 0} {
  set kept [keep_setup_nets 10 0.8]
  count_added moved_flop_repair {
    repair_design -slew_margin 30 -cap_margin 30
  } 1
  if {[llength $kept] > 0} { unset_dont_touch $kept }
}

# Port registers far from the mean clock arrival go to a clock net nearer it. The
# step follows the electrical repair, whose first estimate the net-by-net
# estimate needs (without it, est::estimate_parasitic_net crashed).
rehang_port_registers 35 20 30 10 $hold_margin
rehang_early_gates 40 30 30 10 $hold_margin

# Repeater runs on paths under the setup margin are spread along their wire,
# and those on output paths under 70 ps: the placement estimate read
# scan_out[10] at +30.0 ps where run T28b's route gave -36.3 ps, with a gap
# of 164 um between two of its nine repeaters past u_bank2's corner.
respace_repeaters 10 70

# Weak cells on the late paths take a larger size of their own.
size_up_late_cells 10 45 $hold_margin

# The stock hold repair inserts some 470 buffers on run T20's database and
# then stops a few endpoints short of the margin with RSZ-0064. Its closing
# RSZ-0032 count is that of the last pass alone, which read as a repair that
# gave up after a handful of buffers. A loop that buffers each endpoint left
# under the margin at its own load pin, with its setup checked, takes the rest.
# On run T21 the stock repair put two buffers on tbl0_ready's shared net
# ahead of every output gate enable (100 ps), and the worst setup went from
# -85.3 to -119.9 ps, so nets on setup paths under the margin are kept from it.
set setup_margin 10
set protected [protect_setup_paths $setup_margin]
set ready_nets [eco_ready_cone_nets]
set_dont_touch $ready_nets
utl::info FLW 125 "[llength $ready_nets] nets of the ready cones kept from the hold repair"
count_added repair_hold {
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 30
}
if {[llength $protected] > 0} {
  unset_dont_touch $protected
}
unset_dont_touch $ready_nets
count_added mend_hold {
  mend_hold $hold_margin
}

# PLACEMENT
clear_partitions

# Cells that existed before the edits are locked while the new, moved and
# resized ones are legalized around them.
set cells_before [lindex $snapshot 0]
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [$inst getPlacementStatus] eq "PLACED"
      && [lindex [dict get $cells_before $name] 2] eq [[$inst getMaster] getName]
      && [lindex [dict get $cells_before $name] 0] eq [$inst getLocation]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set placed_before [dict create]
foreach name $electrical_added {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    dict set placed_before $name [$inst getLocation]
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
drop_far_repeaters $placed_before 20
check_placement -verbose

# ROUTE
# Every signal wire goes and the detailed router runs over the whole block,
# because the router cannot keep the wires of a routed database that it reads
# back. On run T20's, with only the 969 changed nets unrouted and guided, its
# first iteration passed 1.6 million markers on the kept wires at 40% and
# 22.8 GB, where T20's own route had 25,944 after its first iteration.
set changed [changed_nets $snapshot]
utl::info FLW 111 "[llength $changed] nets changed"
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    destroy_wire $net
  }
}

# The old routes count against the capacity here, so a few overflows are
# left to the detailed router, whose markers are what counts.
global_route -end_incremental -allow_congestion -congestion_report_file $reports/5_3_eco_congestion.rpt
set markers [detailed_route_markers]
if {$markers != 0} {
  utl::error FLW 112 "$markers markers remain after the ECO route, see $reports/5_3_eco_drc.rpt"
}

# AFTER
# The database is written before extraction, which drops the router's
# patches (run B3 lost its minimum-area patches that way).
save_checkpoint 5_3_eco
extracted_timing after
