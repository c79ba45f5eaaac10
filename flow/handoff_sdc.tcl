source $::env(FLOW_DIR)/common.tcl

# RESOLVED CONSTRAINTS
# The project's SDC take each port budget from the routed tree's mean clock
# arrival through signoff's procedures, so the hand-off copy of a mode is
# written out as resolved on this layout and reads without them.
set views $::env(VIEW_DIR)
set mode $::env(MODE)
file mkdir $views
load_checkpoint 6_final
read_spef $out/6_final.spef
refresh_constraints
write_sdc -no_timestamp -digits 4 $views/${level}_$mode.sdc
