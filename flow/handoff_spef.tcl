source $::env(FLOW_DIR)/common.tcl

# PARASITICS AT EACH CORNER
# The kit's extraction rules hold a single process corner, so the three files
# carry the same wire RC and differ only in the corner that the cells take.
# The database is read as saved ahead of the flow's own extraction, which
# drops the router's patches, so these match the flow's SPEF.
set views $::env(VIEW_DIR)
file mkdir $views
read_db $out/6_final.odb
foreach name {ss tt ff} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $views/${level}_$name.spef
}
