# Detailed routing of the closure ECO, in a session of its own on the placed and globally routed
# database that eco.tcl wrote, in one round. The new and resized cells stand a site clear of the
# routed cells, so every pin keeps the access that the flow's routing found; a pin without one
# (DRT-1231) stops the ECO.
source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_placed.odb 6_final.sdc

detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
