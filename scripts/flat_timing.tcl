source [file join [file dirname [info script]] timing_session.tcl]

set top [setting TOP ivf_engine]
set partitions [setting PARTITIONS "ivf_bank ivf_probe"]
set corner $::env(CORNER)
set mode $::env(MODE)
set out [setting CHECK_DIR build/checks/flat_timing/${mode}_$corner]
file mkdir $out
file delete $out/result.txt $out/port_skew.txt
set result [open $out/result.txt w]
puts $result "session\t$mode\t$corner"

# FLAT DESIGN
foreach file [read_corner_libraries $corner] {
  puts $result "library\t$file"
}
foreach file [read_level_netlists $top $partitions] {
  puts $result "netlist\t$file"
}
lassign [read_level_parasitics $top $partitions $out/annotation.txt] spefs unannotated dangling partial
foreach entry $spefs {
  lassign $entry instance file
  puts $result "parasitics\t[expr {$instance eq {} ? $top : $instance}]\t$file"
}
puts $result "annotation\t[llength $unannotated]\t$partial\t$dangling"
foreach name [lrange $unannotated 0 19] {
  puts $result "unannotated\t$name"
}

set sdc [setting MODE_SDC [setting CONSTRAINTS_DIR constraints]/${top}_$mode.sdc]
read_mode_constraints $sdc
puts $result "constraints\t$sdc"

# CLOCKS
set unclocked [unclocked_register_pins]
puts $result "registers\t[llength [all_registers -clock_pins]]\t[llength $unclocked]"
foreach pin [lrange $unclocked 0 19] {
  puts $result "unclocked\t$pin"
}
puts $result "period\t[get_property [get_clocks clk] period]"

# SLACK
foreach {check side} {setup max hold min} {
  set wns [slack_value [worst_slack -$side]]
  set tns [slack_value [total_negative_slack -$side]]
  puts $result "$check\t$wns\t$tns\t[sta::endpoint_violation_count $side]"
  set ranked {}
  foreach path_end [find_timing_paths -path_delay $side -group_path_count 5 -endpoint_path_count 1 -sort_by_slack] {
    set start [get_full_name [get_property $path_end startpoint]]
    set end [get_full_name [get_property $path_end endpoint]]
    lappend ranked [list [get_property $path_end slack] $start $end]
  }
  foreach path [lrange [lsort -real -index 0 $ranked] 0 4] {
    lassign $path slack start end
    puts $result "path\t$check\t[slack_value $slack]\t$start\t$end"
  }
  report_checks -path_delay $side -group_path_count 5 -format full_clock_expanded -digits 2 > $out/${check}_paths.txt
}

# INTERFACES
# The worst setup and hold path through each group of a partition's pins, so
# that the margin flat timing leaves is read by interface. A group that
# matches no pin stops the session, since the table would then be silent.
set interfaces [setting INTERFACES {
  ivf_bank {
    command {cmd_valid cmd_list* cmd_slot* cmd_port* cmd_tag* cmd_dist* cmd_taken}
    write {wr_en wr_kind wr_addr* wr_data*}
    stall stall
    table_out {out_valid out_last out_port* out_tag* out_dist* out_data*}
    read_done {read_done read_done_slot*}
    reset rst
    scan {scan_in* scan_out*}
  }
  ivf_probe {
    query {qry_data* qry_tag* qry_valid qry_ready}
    index {idx_data* idx_addr* idx_valid idx_ready}
    enable enable
    results {queue_room res_valid res_list* res_dist* res_tag* res_slot* busy query_beat index_beat}
    write {slot_free* wr_en* wr_kind wr_addr* wr_data*}
    reset rst
    scan {scan_in* scan_out*}
  }
}]
foreach entry [partition_instances $partitions] {
  lassign $entry instance level
  if {![dict exists $interfaces $level]} {
    continue
  }
  dict for {name patterns} [dict get $interfaces $level] {
    set pins {}
    foreach pattern $patterns {
      lappend pins {*}[get_pins -quiet $instance/$pattern]
    }
    if {[llength $pins] == 0} {
      error "interface $name matches no pin of $instance"
    }
    foreach {check side} {setup max hold min} {
      set worst [lindex [find_timing_paths -through $pins -path_delay $side -group_path_count 1 -sort_by_slack] 0]
      if {$worst eq ""} {
        puts $result "interface\t$instance\t$level\t$name\t$check\tnone\tnone\tnone"
        continue
      }
      set start [get_full_name [get_property $worst startpoint]]
      set end [get_full_name [get_property $worst endpoint]]
      puts $result "interface\t$instance\t$level\t$name\t$check\t[slack_value [get_property $worst slack]]\t$start\t$end"
    }
  }
}

# PORT SKEW
if {$mode eq "func"} {
  source [file join [file dirname [info script]] port_skew.tcl]
}

puts $result "end"
close $result
