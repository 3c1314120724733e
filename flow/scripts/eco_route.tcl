# ECO, second part: detailed routing of the repaired database
#
# Reads 5_4_eco_placed.odb, which eco_top.tcl wrote with its global routes, so
# that routing can start again from there where a run ends before the router.
# Writes 5_route.odb and 5_route.sdc for the flow's finish and GDS steps.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_placed.odb eco_source.sdc
if {![grt::have_routes]} {
  error "eco route: 5_4_eco_placed.odb has no global routes"
}
set_propagated_clock [all_clocks]

set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc_eco.rpt -verbose 1 \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)]
detailed_route {*}$route_args
if {![design_is_routed]} {
  error "eco: the design has unrouted nets"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
