# SYNCHRONIZER INSTANCES
# The netlist is flat, so the synchronizers are found by their instance paths in the RTL.
proc rtl_instances {files} {
  set bodies {}
  foreach file $files {
    set channel [open $file]
    set text [read $channel]
    close $channel
    regsub -all {//[^\n]*} $text {} text
    regsub -all {/\*.*?\*/} $text {} text
    regsub -all {\mendmodule\M} $text \x01 text
    foreach body [split $text \x01] {
      if {[regexp {\mmodule\s+(\w+)} $body -> module]} {
        dict set bodies $module $body
      }
    }
  }
  set children {}
  dict for {module body} $bodies {
    set found {}
    set pattern {\m(\w+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\))?\s*(\w+)\s*\(}
    foreach {all type instance} [regexp -all -inline $pattern $body] {
      if {[dict exists $bodies $type] || $type in {ivf_sync ivf_reset_sync}} {
        lappend found $instance $type
      }
    }
    dict set children $module $found
  }
  return $children
}

proc synchronizer_paths {children module prefix} {
  set paths {}
  if {![dict exists $children $module]} {
    return $paths
  }
  foreach {instance type} [dict get $children $module] {
    if {$type in {ivf_sync ivf_reset_sync}} {
      lappend paths $prefix$instance $type
    } else {
      lappend paths {*}[synchronizer_paths $children $type $prefix$instance.]
    }
  }
  return $paths
}

proc plain_name {inst} {
  return [string map {\\ {} / .} [$inst getName]]
}

proc is_flop {inst} {
  return [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
}

# Flops reached from an output pin through combinational cells only.
proc flops_fed_by {inst} {
  set found {}
  set visited [list $inst]
  set frontier [list $inst]
  while {[llength $frontier] > 0} {
    set next {}
    foreach driver $frontier {
      foreach iterm [$driver getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        foreach load [[$iterm getNet] getITerms] {
          set cell [$load getInst]
          if {[$load isOutputSignal] || $cell in $visited} {
            continue
          }
          lappend visited $cell
          if {[is_flop $cell]} {
            lappend found $cell
          } elseif {![[$cell getMaster] isBlock]} {
            lappend next $cell
          }
        }
      }
    }
    set frontier $next
  }
  return $found
}

set scan_block [ord::get_db_block]
set synchronizers [synchronizer_paths [rtl_instances $::env(RTL_FILES)] $::env(LEVEL) {}]

# Every flop inside a synchronizer instance is kept, and so is the flop that its first stage feeds. Synthesis
# names that last stage after the net it drives in the parent, so it is found by connection, not by name.
set sync_flops {}
foreach {path type} $synchronizers {
  set inside {}
  foreach inst [$scan_block getInsts] {
    if {[is_flop $inst] && [string first $path. [plain_name $inst]] == 0} {
      lappend inside $inst
    }
  }
  set last {}
  if {$type eq "ivf_sync"} {
    foreach inst $inside {
      if {[string first $path.meta [plain_name $inst]] != 0} {
        continue
      }
      foreach fed [flops_fed_by $inst] {
        if {$fed ni $inside} {
          lappend last $fed
        }
      }
    }
  }
  if {[llength $inside] + [llength $last] != 2} {
    utl::error FLW 50 "synchronizer $path: found [llength $inside] flops inside and [llength $last] after it, not 2 in all"
  }
  lappend sync_flops {*}$inside {*}$last
}
utl::info FLW 51 "[expr {[llength $synchronizers] / 2}] synchronizers, [llength $sync_flops] flops kept out of scan"

# SCAN ENABLE AND TEST MODE NETS
proc port_net {block port} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    utl::error FLW 52 "port $port is missing"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port]
    $bterm connect $net
  }
  return $net
}

set scan_enable_net [port_net $scan_block scan_en]
set test_mode_net [port_net $scan_block test_mode]

# FLOP SWAP
# The scan flop has two more pins, so odb cannot swap the master in place. Each flop is rebuilt under its own
# name with its nets. SI follows D until the chains are stitched, so every flop behaves as before in either mode
# and global placement sees no new net.
set swapped 0
set unscanned {}
foreach inst [$scan_block getInsts] {
  if {![is_flop $inst] || $inst in $sync_flops} {
    continue
  }
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive flavour]} {
    if {![regexp {^SDFH} $master_name]} {
      lappend unscanned "[$inst getName] ($master_name)"
    }
    continue
  }
  set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  if {$scan_master eq "NULL"} {
    utl::error FLW 53 "no SDFHx${drive}_ASAP7_75t_$flavour for [$inst getName]"
  }
  set flop_name [$inst getName]
  set flop_nets {}
  foreach pin {CLK D QN} {
    dict set flop_nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $scan_block $scan_master $flop_name]
  dict for {pin net} $flop_nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable_net
  if {[dict get $flop_nets D] ne "NULL"} {
    [$scan_flop findITerm SI] connect [dict get $flop_nets D]
  }
  incr swapped
}

# The reset synchronizers' asynchronous flops have no scan twin and stay out of the chains by design.
set stray {}
foreach entry $unscanned {
  if {![regexp {^DFFASRHQN} [lindex $entry end]]} {
    lappend stray $entry
  }
}
if {[llength $stray] > 0} {
  utl::error FLW 54 "flops without a scan twin: [join [lrange $stray 0 9] {, }]"
}
utl::info FLW 55 "$swapped flops swapped to scan flops"

# CLOCK GATE TEST ENABLES
# Synthesis ties the SE pin of the clock gates that it infers low; every gate takes test_mode instead. A tie
# cell left with no load goes too.
set gates 0
foreach inst [$scan_block getInsts] {
  if {![regexp {^ICGx} [[$inst getMaster] getName]]} {
    continue
  }
  set test_enable [$inst findITerm SE]
  set old_net [$test_enable getNet]
  if {$old_net ne $test_mode_net} {
    if {$old_net ne "NULL"} {
      $test_enable disconnect
      set remaining [$old_net getITerms]
      if {[llength $remaining] == 1 && [llength [$old_net getBTerms]] == 0 &&
          [regexp {^TIE} [[[[lindex $remaining 0] getInst] getMaster] getName]]} {
        odb::dbInst_destroy [[lindex $remaining 0] getInst]
        odb::dbNet_destroy $old_net
      }
    }
    $test_enable connect $test_mode_net
  }
  incr gates
}
utl::info FLW 56 "$gates clock gates take test_mode"
