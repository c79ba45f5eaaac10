source $flow_dir/partition_pdn.tcl
