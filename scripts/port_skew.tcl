proc clock_arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  return [format %.2f [expr {($early + $late) / 2.0}]]
}

# The clock pin of the register, SRAM or clock gate that checks a data pin.
# A port of the top (a name without a hierarchy separator) is no register and
# is skipped: on the top of run T13 the session ended (signal 11) while it
# traced the probe's idx_ready, whose net is the port idx_ready, and it ran
# through once ports were skipped.
proc capture_clock_pin {pin} {
  if {[string first / [get_full_name $pin]] < 0} {
    return ""
  }
  set cell [get_cells -quiet -of_objects $pin]
  if {$cell eq ""} {
    return ""
  }
  foreach other [get_pins -of_objects $cell] {
    if {[get_property $other direction] eq "input" &&
        ([get_property $other is_register_clock] || [get_property $other is_clock])} {
      return $other
    }
  }
  return ""
}

# The partition instance that holds a pin, or top.
proc level_of {name instances} {
  set first [lindex [split $name /] 0]
  return [expr {$first in $instances && [string first / $name] > 0 ? $first : "top"}]
}

# PARTITION INSTANCES
set instances {}
foreach entry [partition_instances $partitions] {
  lappend instances [lindex $entry 0]
}

# REGISTER PAIRS
# Every launching register in the fan-in of a partition pin is paired with
# every capturing register in its fan-out, so a pair is listed once whichever
# pin it crosses. Clock pins and constant pins trace to no register pair.
set pairs [dict create]
foreach instance $instances {
  foreach boundary [get_pins $instance/*] {
    set launches {}
    foreach pin [get_fanin -to $boundary -startpoints_only -flat] {
      if {[get_property $pin is_register_clock]} {
        lappend launches $pin
      }
    }
    set captures {}
    foreach pin [get_fanout -from $boundary -endpoints_only -flat] {
      set clock_pin [capture_clock_pin $pin]
      if {$clock_pin ne ""} {
        lappend captures $clock_pin
      }
    }
    foreach launch $launches {
      set launch_name [get_full_name $launch]
      foreach capture $captures {
        set capture_name [get_full_name $capture]
        if {[level_of $launch_name $instances] eq [level_of $capture_name $instances]} {
          continue
        }
        set key [list $launch_name $capture_name]
        if {![dict exists $pairs $key]} {
          dict set pairs $key [list $launch $capture [get_full_name $boundary]]
        }
      }
    }
  }
}

# TABLE
set table [open $out/port_skew.txt w]
dict for {key entry} $pairs {
  lassign $key launch_name capture_name
  lassign $entry launch capture boundary
  puts $table [join [list pair [level_of $launch_name $instances] [level_of $capture_name $instances] \
    $launch_name $capture_name [clock_arrival $launch] [clock_arrival $capture] $boundary] \t]
}
puts $table "end"
close $table
