# Global routing try on the top's routed-globally database, without repair
#
# Gives M2 back to signals outside the SRAM row (the partition's 55%), keeps 85% of M2 over the
# row, and leaves the other layers at the flow's shares. Run with the flow's environment:
#   make -C $FLOW_HOME ... FLOW_VARIANT=VARIANT DESIGN_CONFIG=flow/mce_top/config.mk \
#     run RUN_SCRIPT=flow/scripts/grt_region_try.tcl RUN_LOG_NAME_STEM=grt_region_try
# and read the overflow from the congestion reports that it writes every five iterations.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
foreach {layer fraction} {M2 0.45 M3 0.25 M4 0.05 M5 0.15 M6 0.0 M7 0.15} {
  set_global_routing_layer_adjustment $layer $fraction
}
# the SRAM row: from the core's south edge to y = 35 um
set_global_routing_region_adjustment {1.08 1.08 439.56 35.0} -layer M2 -adjustment 0.15
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -congestion_iterations 30 -congestion_report_iter_step 5 -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_region_try.rpt
