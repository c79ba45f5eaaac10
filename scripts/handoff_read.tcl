set level $::env(LEVEL)
set views $::env(VIEW_DIR)
set handoff [file dirname $views]
set platform $::env(PLATFORM_DIR)
set part $::env(PART)
set blocks [expr {[info exists ::env(BLOCKS)] ? $::env(BLOCKS) : ""}]
set macros [expr {[info exists ::env(MACROS)] ? $::env(MACROS) : ""}]
set corners {ss tt ff}

proc fail {message} {
  utl::error FLW 90 "hand-off view not readable: $message"
}

proc view {name} {
  global views
  set path $views/$name
  if {![file readable $path]} {
    fail "$path is missing"
  }
  return $path
}

# Any warning from a reader counts as a failure, as for the flow's SDC.
proc read_clean {args} {
  if {[catch {tee -variable log $args} message]} {
    fail "[lindex $args end]: $message"
  }
  if {[regexp {\[(WARNING|ERROR) [A-Z]+-[0-9]+\][^\n]*} $log message]} {
    fail "[lindex $args end]: $message"
  }
}

# ABSTRACT
# The level's own LEF and its three Liberty views, each checked for the same
# signal pins.
if {$part eq "abstract"} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  read_clean read_lef [view $level.lef]
  set master [[ord::get_db] findMaster $level]
  if {$master eq "NULL" || ![$master isBlock]} {
    fail "$level.lef holds no block named $level"
  }
  set pins {}
  set supplies {}
  foreach term [$master getMTerms] {
    if {[$term getSigType] in {POWER GROUND}} {
      lappend supplies [$term getName]
    } else {
      lappend pins [$term getName]
    }
  }
  if {[lsort $supplies] ne {VDD VSS}} {
    fail "$level.lef has supply pins {$supplies}, not VDD and VSS"
  }
  puts "LEF $level: [llength $pins] signal pins, [expr {[$master getWidth] / 1000.0}] x [expr {[$master getHeight] / 1000.0}] um"

  foreach corner $corners {
    read_clean read_liberty [view ${level}_$corner.lib]
    set cell [get_lib_cells -quiet ${level}_$corner/$level]
    if {$cell eq ""} {
      fail "${level}_$corner.lib holds no cell $level"
    }
    set liberty_cell [sta::get_lib_cell_error cell $cell]
    set missing {}
    foreach pin $pins {
      if {[$liberty_cell find_liberty_port $pin] eq "NULL"} {
        lappend missing $pin
      }
    }
    if {[llength $missing] > 0} {
      fail "${level}_$corner.lib lacks [llength $missing] LEF pins ([lrange $missing 0 2])"
    }
    puts "Liberty $level $corner: every LEF signal pin found"
  }
  exit
}

# NETLIST
# The netlist is linked against the kit's cells, the macros and the
# partitions' own hand-off views, one set of Liberty for each corner.
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}
foreach block $blocks {
  read_lef $handoff/$block/$block.lef
}

source $platform/liberty_suppressions.tcl
define_corners {*}$corners
foreach corner $corners {
  set process [string toupper $corner]
  foreach vt {RVT LVT SLVT} {
    foreach lib [glob $::env(LIB_DIR)/asap7sc7p5t_*_${vt}_${process}_nldm_2*.lib] {
      read_liberty -corner $corner $lib
    }
  }
  foreach macro $macros {
    read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
  }
  foreach block $blocks {
    read_liberty -corner $corner $handoff/$block/${block}_$corner.lib
  }
}

read_clean read_verilog [view $level.v]
read_clean link_design $level
puts "netlist $level: [llength [get_cells *]] instances, [llength [get_ports *]] ports linked"

# PARASITICS
# Drivers without a load (the tree's dummy loads, unread bits) carry no
# parasitics and are left out of the count.
if {$part eq "func"} {
  foreach corner $corners {
    read_clean read_spef -corner $corner [view ${level}_$corner.spef]
  }
  tee -quiet -variable annotation {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers} \
          $annotation -> count listed partial]} {
    fail "annotation report not understood"
  }
  set unannotated {}
  foreach name [split [string trim $listed] \n] {
    set name [string trim $name]
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    if {$pin eq "" || [llength [get_fanout -from $pin -pin_levels 1 -flat]] > 1} {
      lappend unannotated $name
    }
  }
  if {[llength $unannotated] > 0 || $partial > 0} {
    fail "SPEF leaves [llength $unannotated] drivers unannotated ([lrange $unannotated 0 2]) and $partial partly annotated"
  }
  puts "SPEF $level: every driver with a load annotated at $corners"
}

# CONSTRAINTS
# The clocks are propagated, as in sign-off, so the port budgets take their
# reference register from the routed tree.
set ::clock_tree_built 1
read_clean read_sdc [view ${level}_$part.sdc]
set clocks [get_clocks *]
if {[llength $clocks] == 0} {
  fail "${level}_$part.sdc defines no clock"
}
puts "SDC $level $part: [llength $clocks] clocks"
