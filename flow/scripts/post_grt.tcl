# Timing repair on the global route

# Repair on the global route's parasitics: slews and loads, setup for a capped
# number of iterations, then hold. The flow's own repair at this step has no
# cap, and on the top a setup repair without one kept trading the worst path
# between units for half an hour.
global_route -start_incremental
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
source $::env(MCE_SCRIPTS)/sdc_parasitics.tcl
mce_read_sdc_with_parasitics -global_routing
repair_design_helper
repair_timing_helper -setup -max_iterations $::env(MCE_SETUP_REPAIR_ITERATIONS)
repair_timing_helper -hold

# Legalize the new buffers and route their nets
detailed_placement -max_displacement {150 80}
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt
global_connect

# Write the guides again, since the flow wrote them before this hook
write_guides $::env(RESULTS_DIR)/route.guide
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
