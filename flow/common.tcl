set level $::env(LEVEL)
set out $::env(OUT)
set flow_dir $::env(FLOW_DIR)
set platform $::env(PLATFORM_DIR)
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "ss"}]
set blocks [expr {[info exists ::env(BLOCKS)] ? $::env(BLOCKS) : ""}]
set macros [expr {[info exists ::env(MACROS)] ? $::env(MACROS) : ""}]

set_thread_count $::env(THREADS)
file mkdir $out/reports $out/logs

proc read_physical {} {
  global platform macros blocks
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $macros {
    read_lef $platform/lef/$macro.lef
  }
  foreach block $blocks {
    read_lef build/$block/$block.lef
  }
}

# TIMING LIBRARIES
# The SRAM views are typical only, and the same file serves every corner.
# From the clock tree on, the slow and fast corners are loaded together, so
# hold is repaired at the fast one.
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : $corner}]

proc read_timing {} {
  global platform macros blocks corners
  source $platform/liberty_suppressions.tcl
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach name $corners {
    set scope [expr {[llength $corners] > 1 ? [list -corner $name] : {}}]
    set process [string toupper $name]
    foreach vt {RVT LVT SLVT} {
      foreach lib [glob $::env(LIB_DIR)/asap7sc7p5t_*_${vt}_${process}_nldm_2*.lib] {
        read_liberty {*}$scope $lib
      }
    }
    foreach macro $macros {
      read_liberty {*}$scope $platform/lib/NLDM/$macro.lib
    }
    foreach block $blocks {
      read_liberty {*}$scope build/$block/${block}_$name.lib
    }
  }
}

# CONSTRAINTS
# Any warning while the SDC is read (a name that matches nothing, say) stops the stage.
proc read_constraints {} {
  global platform
  tee -variable sdc_log [list read_sdc $::env(SDC)]
  if {[regexp {\[(WARNING|ERROR) [A-Z]+-[0-9]+\][^\n]*} $sdc_log message]} {
    utl::error FLW 1 "constraints not clean: $message"
  }

  set_timing_derate -early 0.95
  set_timing_derate -late 1.05
  set typical_only [get_lib_cells -quiet */fakeram*]
  if {[llength $typical_only] > 0} {
    set_timing_derate -cell_delay -early 0.90 $typical_only
    set_timing_derate -cell_delay -late 1.10 $typical_only
  }

  source $platform/setRC.tcl
  # The platform's script gives clock wires 51 ohm/um, while the trees run on
  # M5 (19 ohm/um), so every read of the SDC sets the clock wire again.
  set_wire_rc -clock -layer M5
}

# Once the tree is built, clocks are propagated and the SDC's port budgets
# count from the registers' mean clock arrival.
proc load_checkpoint {name} {
  global out
  read_timing
  read_db $out/$name.odb
  set ::clock_tree_built [regexp {^[456]_} $name]
  read_constraints
  if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}

# The SDC's port budgets follow the register chosen as the mean clock
# arrival, so the SDC is read again whenever the parasitics change.
proc refresh_constraints {} {
  read_constraints
  set_propagated_clock [all_clocks]
}

# extract_parasitics fills only the database, so the timer sees the routed
# wires once the SPEF is read back, into each corner.
proc read_parasitics {spef} {
  global corners
  if {[llength $corners] > 1} {
    foreach name $corners {
      read_spef -corner $name $spef
    }
  } else {
    read_spef $spef
  }
}

proc save_checkpoint {name} {
  global out
  write_db $out/$name.odb
}

# Dont-use list of the placement and repair steps: the kit's own, and flops without a scan twin.
proc set_flow_dont_use {} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}
}

proc macro_instances {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return $found
}

proc snap {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

# SRAMs go on the site grid in x and on the M4 track pitch in y, so their M4
# pins lie on the tracks in every orientation that keeps y.
proc place_macro_at {inst x y orientation} {
  place_macro -macro_name [$inst getName] -orientation $orientation -exact \
    -location [list [snap $x 0.054] [snap $y 0.048]]
}

# Unconstrained endpoints, registers without a clock and combinational loops
# stop the stage. check_setup also lists endpoints whose only bound is a
# set_max_delay from an input without an input delay (scan_en, test_mode), so
# an endpoint counts as unconstrained only when it has no slack.
proc check_constrained {stage} {
  global out
  tee -quiet -variable listed {check_setup -verbose -unconstrained_endpoints}
  set unconstrained {}
  foreach line [lrange [split $listed \n] 1 end] {
    set name [string trim $line]
    if {$name eq ""} {
      continue
    }
    set endpoint [get_pins -quiet $name]
    if {$endpoint eq ""} {
      set endpoint [get_ports -quiet $name]
    }
    set slack [expr {$endpoint eq "" ? "" : [get_property $endpoint slack_max]}]
    if {![string is double -strict $slack] || abs($slack) > 1e29} {
      lappend unconstrained $name
    }
  }
  tee -quiet -variable findings {check_setup -verbose -no_clock -loops -generated_clocks}

  set report [open $out/reports/${stage}_check_setup.txt w]
  puts $report "[llength $unconstrained] unconstrained endpoints"
  foreach name $unconstrained {
    puts $report "  $name"
  }
  puts $report $findings
  close $report
  if {[llength $unconstrained] > 0 || [string trim $findings] ne ""} {
    utl::error FLW 40 "timing checks not clean, see $out/reports/${stage}_check_setup.txt"
  }
}

# The grid of each supply net must reach every supply pin, so this needs legal cells.
proc check_grid {stage} {
  global out
  foreach net {VDD VSS} {
    if {![check_power_grid -net $net -error_file $out/reports/${stage}_$net.rpt]} {
      utl::error FLW 32 "the $net grid does not reach every supply pin"
    }
  }
}
