# TOP ECO
# The top runs the common ECO (flow/eco.tcl) with an electrical repair in
# place of its setup repair. On run T19's routed database the setup repair
# stopped with RSZ-0074 ("found route to 1 pins, expected 2", at the table
# ready's gates _33069_, _33070_ and _33400_) inside the incremental global
# route; from a fresh global route it stopped the same way, without that
# router it crashed in Resizer::makeBufferedNetGroute, and with -skip_buffering
# it crashed as well (trials outside make, three threads). The top's setup
# misses are the gate enables and select trees that the tree stage leaves,
# which no repair on the routed database mends; its slew misses (78 signal
# pins over 320 ps in run T18) are the electrical repair's. The hold repair
# is unchanged. On T19's database this stage's repairs ran to their end (21
# slew misses, 19 buffers); the hold repair then found 424 endpoints and
# inserted one buffer (RSZ-0064), and the trial was stopped before its
# detailed route, so the stage has not yet run whole.
rename repair_timing ::top_eco_repair_timing
proc repair_timing {args} {
  if {[lsearch -exact $args -setup] >= 0} {
    utl::info FLW 99 "ECO: electrical repair in place of the setup repair"
    repair_design
    return
  }
  uplevel 1 [list ::top_eco_repair_timing {*}$args]
}
source $::env(FLOW_DIR)/eco.tcl
