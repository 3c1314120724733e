# Link partition

MCE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export MCE_SCRIPTS := $(MCE_ROOT)/flow/scripts

export DESIGN_NAME = mce_part
export DESIGN_NICKNAME = mce_part
export PLATFORM = asap7
export MCE_LEVEL = part

# Tells the SDC that the flow reads it, with the scan inputs left free
export MCE_FLOW = 1

# Sources and constraints
export VERILOG_FILES = $(MCE_ROOT)/rtl/mce_pkg.sv \
                       $(sort $(wildcard $(MCE_ROOT)/rtl/lib/*.sv)) \
                       $(sort $(wildcard $(MCE_ROOT)/rtl/part/*.sv)) \
                       $(MCE_ROOT)/rtl/mce_part.sv
export SDC_FILE = $(MCE_ROOT)/constraints/mce_part_func.sdc
export MCE_SDC = $(SDC_FILE)

# Corners: synthesis maps at the slow corner, repair sees both
export CORNER = WC
export CORNERS = SS FF
export SS_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FF_LIB_FILES = $(BC_NLDM_LIB_FILES)
export ASAP7_USE_VT = LVT RVT SLVT

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export ABC_CLOCK_PERIOD_IN_PS = 941
export ADDER_MAP_FILE =

# Port registers and crossing buffers are flops by design.
export SYNTH_MEMORY_MAX_BITS = 16384

# Floorplan: the first synthesis gave 6,531 um2, and the scan swap adds 0.073 um2 to each of
# 10,464 flops, so 7,294 um2 at 58% needs a core of 12,576 um2: 97.2 x 129.6 um, 3:4 like the
# plan, inside a 1.08 um margin. The die width is a multiple of 0.432 um, which keeps the pins on
# the top's M5 tracks and the partition on its sites.
export DIE_AREA = 0 0 99.36 131.76
export CORE_AREA = 1.08 1.08 98.28 130.68
export FOOTPRINT_TCL = $(MCE_SCRIPTS)/pins_part.tcl
export POST_FLOORPLAN_TCL = $(MCE_SCRIPTS)/scan_swap.tcl
export TAPCELL_TCL = $(MCE_SCRIPTS)/tapcell.tcl
export PDN_TCL = $(MCE_SCRIPTS)/pdn_part.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export MIN_CLK_ROUTING_LAYER = M4

# Placement
export PLACE_DENSITY = 0.66
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(MCE_SCRIPTS)/scan_stitch.tcl

# Placement and repair buffers get their supplies after detailed placement
export POST_DETAIL_PLACE_TCL = $(MCE_SCRIPTS)/connect_supplies.tcl
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0

# Repair slews 10% below the limit. Part-route-1 left nine pins up to 4% over at sign-off.
export SLEW_MARGIN = 10

# Scan chains by clock and port index, as the SDC times them
export MCE_SCAN_PLAN = clk_core:0-1 lclk:2-11
export MCE_SCAN_MAX_FLOPS = 1000
export MCE_PORT_BUFFER = BUFx2_ASAP7_75t_L
export MCE_SYNC_FIRST_STAGES = *.stage1$$_* *.stage1[*

# Floorplan targets held by scripts/check_floorplan.tcl
export MCE_TARGET_UTIL = 58
export MCE_TARGET_UTIL_TOLERANCE = 3
export MCE_TARGET_ASPECT =

# Clock tree
# Each regional gate drives only the two hand-over flops of its channel, which
# placement puts beside the clock controller, so the gates stand in one column
# on the spine in channel order (x:y in um, the trunk plan's table).
export MCE_GATE_PLAN = 0:40.5:33.5 1:40.5:36.2 2:40.5:38.9 3:40.5:41.6 \
                       4:40.5:44.3 5:40.5:47.0 6:40.5:49.7 7:40.5:52.4
export PRE_CTS_TCL = $(MCE_SCRIPTS)/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(MCE_SCRIPTS)/post_cts.tcl
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L

# Hand-off
export SKIP_REPORT_METRICS = 1
