# ENABLE CONES
# The nets from the valid pins to the intake gates' enables are kept from the
# hold repair, so that its buffers go in behind them at the loads that miss
# hold (the ready and busy flops). Left free, the repair put a buffer on
# idx_valid's shared net, 30 ps in front of the index gates' enables (trial
# P10d).
set valid_ports [get_ports {qry_valid idx_valid}]
set enable_pins {}
foreach pin [get_fanout -from $valid_ports -endpoints_only -flat] {
  if {[get_property $pin lib_pin_name] eq "ENA" && [string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend enable_pins $pin
  }
}

set valid_cone [dict create]
foreach pin [get_fanout -from $valid_ports -flat] {
  dict set valid_cone [get_full_name $pin] 1
}
set kept_names [dict create]
foreach pin [get_fanin -to $enable_pins -flat] {
  if {[dict exists $valid_cone [get_full_name $pin]]} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && $net ne "NULL"} {
      dict set kept_names [get_full_name $net] 1
    }
  }
}
set kept_nets [get_nets [dict keys $kept_names]]
utl::info FLW 64 "[llength $kept_nets] nets from the valid pins to [llength $enable_pins] gate enables kept from the hold repair"

# LOAD PINS ON THE CONES
# A flop or gate outside the cones that sits on one of their nets and misses
# hold (query_beat on the decoded qry_valid, trial P10e) gets a buffer of its
# own at its pin, whose net the repair may then delay.
set cone_pins [dict create]
foreach pin [get_fanin -to $enable_pins -flat] {
  dict set cone_pins [get_full_name $pin] 1
}
set split_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set split_block [ord::get_db_block]
set split_count 0
set split_index 0
foreach net $kept_nets {
  set db_net [sta::sta_to_db_net $net]
  foreach pin [get_pins -of_objects $net] {
    if {[get_property $pin direction] ne "input" || [dict exists $cone_pins [get_full_name $pin]]} {
      continue
    }
    set slack [get_property $pin slack_min]
    if {![string is double -strict $slack] || $slack >= 15.0} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set load [$iterm getInst]
    incr split_count
    while {[$split_block findInst holdsplit_[incr split_index]] ne "NULL"} {}
    set buffer [odb::dbInst_create $split_block $split_master holdsplit_$split_index]
    lassign [$load getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set branch [odb::dbNet_create $split_block holdsplit_${split_index}_net]
    [$buffer findITerm A] connect $db_net
    [$buffer findITerm Y] connect $branch
    $iterm disconnect
    $iterm connect $branch
  }
}
global_connect
utl::info FLW 65 "$split_count load pins on the enable cones given a buffer of their own"
