# EARLY GATE COPIES
# The builder hangs the gate copies on its branch for macros and gates, where
# a few came out up to 48 ps ahead of the registers' mean (trial P10b on run P9's
# placement), outside the port-skew window of their query registers. A copy
# whose registers lead the mean by more than gate_lead_limit ps gets a delay
# buffer in front of its clock pin, and the step repeats until none does.
set gate_lead_limit 15.0
set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set balance_block [ord::get_db_block]
set delay_count 0
for {set round 1} {$round <= 3} {incr round} {
  estimate_parasitics -placement
  set arrivals {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]

  set early {}
  foreach name $gate_copies {
    set inst [$balance_block findInst $name]
    set first 1e30
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        set first [expr {min($first, [get_property $pin arrival_max_rise])}]
      }
    }
    if {$mean - $first > $gate_lead_limit} {
      lappend early $inst
    }
  }
  if {[llength $early] == 0} {
    break
  }

  foreach inst $early {
    incr delay_count
    set clock_pin [$inst findITerm CLK]
    set feed [$clock_pin getNet]
    set buffer [odb::dbInst_create $balance_block $delay_master gatedelay_$delay_count]
    lassign [$inst getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $balance_block gatedelay_${delay_count}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $clock_pin disconnect
    $clock_pin connect $net
  }
}
global_connect
utl::info FLW 63 "$delay_count delay buffers in front of early gate copies, registers' mean [format %.1f $mean] ps"
