# post-tree repair on the database of the tool's cts stage
source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables cts
load_design 4_1_cts_tool.odb 3_place.sdc

# load_design leaves the dont-use list to each stock script, and cts.tcl
# sets it only in its own session, so the post-tree repair sets it here
set_dont_use $::env(DONT_USE_CELLS)

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
estimate_parasitics -placement

set ::env(LULUA_CTS_RESUME) 1
source $::env(POST_CTS_TCL)

report_metrics 4 "cts final"
orfs_write_db $::env(RESULTS_DIR)/4_1_cts.odb
orfs_write_sdc $::env(RESULTS_DIR)/4_cts.sdc
