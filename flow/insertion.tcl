# CLOCK INSERTION
# The mean clock arrival of the registers behind the clock port, at this
# session's corner, as signoff measures it. The top balances its tree against
# this figure, since the views carry the insertion only inside their arcs.
set registers [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
set total 0.0
dict for {pin corners} $registers {
  set total [expr {$total + [lindex [dict values $corners] 0]}]
}
set insertion [expr {1e12 * $total / [dict size $registers]}]
set handle [open $out/${level}_insertion_$corner.txt w]
puts $handle [format %.1f $insertion]
close $handle
utl::info FLW 82 [format "mean register clock arrival %.1f ps at %s over %d registers" $insertion $corner [dict size $registers]]
