source $::env(FLOW_DIR)/common.tcl

# The SDC's driving cell would be counted into every arc of the model, so it
# is dropped while the SDC is read.
proc ::sta::set_driving_cell {args} {}
load_checkpoint 3_place

proc filter_ports {pins port} {
  set found {}
  foreach pin $pins {
    if {[get_property $pin name] eq $port} {
      lappend found $pin
    }
  }
  return $found
}

# IDEAL CLOCK
# Clock nets get no wire load, and every clock gate and clock pin an ideal
# delay and transition, so the model carries no insertion delay, like the
# top's own clock before its tree is built.
set_wire_rc -clock -resistance 0 -capacitance 0
estimate_parasitics -placement
set_assigned_transition 0 [all_registers -clock_pins]
foreach gate [get_cells -quiet -filter "ref_name =~ ICG*" *] {
  set pins [get_pins -of_objects $gate]
  set_assigned_delay -cell -from [filter_ports $pins CLK] -to [filter_ports $pins GCLK] 0
  set_assigned_transition 0 [filter_ports $pins CLK]
}

# VIEWS
write_timing_model -library_name ${level}_$corner $out/${level}_$corner.lib
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $out/$level.lef
}
