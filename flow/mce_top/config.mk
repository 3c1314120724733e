# Message channel engine

MCE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export MCE_SCRIPTS := $(MCE_ROOT)/flow/scripts
MCE_VIEWS_DIR ?= $(MCE_ROOT)/build/views

export DESIGN_NAME = mce_top
export DESIGN_NICKNAME = mce_top
export PLATFORM = asap7
export MCE_LEVEL = top

# Tells the SDC that the flow reads it, with the scan inputs left free
export MCE_FLOW = 1

# Sources and constraints
# The partition enters as the Liberty cell of its abstract. Its RTL stays out, because the Verilog
# front end takes the partition's generate variable for a parameter of the black box.
export VERILOG_FILES = $(MCE_ROOT)/rtl/mce_pkg.sv \
                       $(sort $(wildcard $(MCE_ROOT)/rtl/lib/*.sv)) \
                       $(sort $(wildcard $(MCE_ROOT)/rtl/top/*.sv)) \
                       $(MCE_ROOT)/rtl/mce_top.sv
export SDC_FILE = $(MCE_ROOT)/constraints/mce_top_func.sdc
export MCE_SDC = $(SDC_FILE)

# Macros: the SRAMs and the partition abstract, whose Liberty also makes it a black box
SRAM_LEF = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
SRAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export ADDITIONAL_LEFS = $(SRAM_LEF) $(MCE_VIEWS_DIR)/mce_part.lef
export ADDITIONAL_LIBS = $(SRAM_LIB) $(MCE_VIEWS_DIR)/mce_part_ss.lib
export GDS_ALLOW_EMPTY = fakeregfile.*

# Corners: synthesis maps at the slow corner, repair sees both
export CORNER = WC
export CORNERS = SS FF
export SS_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIB) $(MCE_VIEWS_DIR)/mce_part_ss.lib
export FF_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIB) $(MCE_VIEWS_DIR)/mce_part_ff.lib
export ASAP7_USE_VT = LVT RVT SLVT

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export ABC_CLOCK_PERIOD_IN_PS = 941
export ADDER_MAP_FILE =
export SYNTH_MEMORY_MAX_BITS = 16384
# Flip-flops are never merged, so that each keeps its RTL name for the comparison with the RTL
export SYNTH_SCRIPT = $(MCE_SCRIPTS)/synth_registers.tcl

# Floorplan, derived from the placed areas of top-place-4: the top's own cells took 17,200 um2
# and the SRAMs 4,494 um2, 55.5% of the 39,088 um2 beside the four partitions of 99.36 x 131.76 um.
# At 50% after placement, which leaves about two points for the tree and hold repair, the core
# needs 43,400 um2 beside the partitions: 438.48 x 218.16 um, 2:1, inside a 1.08 um margin. A core
# as narrow as the partition row (top-route-3) routed worse, because it took the end columns from
# the inbound side's logic. The core is 8.64 um taller than that, all of it in the route band,
# because 1,969 nets cross the band's east-to-west cut and 218.16 um left 1,750 tracks for them
# (top-place-10). A further 10.8 um went into the band after detailed routing of the 228.96 um
# die did not converge (35,221 violations after two iterations, top-route-12): its first pass
# left its markers all over the band and the SRAM row, about eight per 4 x 4 um tile whatever
# the cell density there, most of them on M2, and 2,309 nets crossed the cut (top-route-13).
# Another 4.05 um went into the band, and 1.728 um came off the width so that the die stays near
# 2:1 (1.80) and the utilization near the plan's, after the global route of the frozen RTL needed
# all of M4 in the column at the second inbound pair, where the unpacker's channel state crosses
# the band, and its detailed route did not converge there (top-route-20, top-route-21).
export DIE_AREA = 0 0 438.912 243.81
export CORE_AREA = 1.08 1.08 437.832 242.73
# The partitions sit 3.24 um below the north core edge. The strip above them keeps eight rows for
# the buffers of the link ports, between each die pin and the partition pin straight below it. In
# top-route-1 the partitions were flush with the core edge, so those buffers went to the side
# columns, and their nets crossed the partitions, where only M7 is free: global routing could not
# remove the overflow.
export MCE_PARTITION_INSET = 3.24
export MCE_PARTITION_GAP = 3.024
# The inbound banks stand in back-to-back pairs, whose four gaps are twice as wide as eight. With
# eight gaps global routing overflowed over the inbound banks by 2,258 after 15 rounds
# (top-route-8), and with four by 125 after 10 (top-route-11).
export MCE_SRAM_PAIRS = inbound
export FOOTPRINT_TCL = $(MCE_SCRIPTS)/pins_top.tcl
export POST_FLOORPLAN_TCL = $(MCE_SCRIPTS)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(MCE_SCRIPTS)/macros_top.tcl
# Rows stop 2 um from a macro, which leaves none in the 3 um gaps between partitions.
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 1
export TAPCELL_TCL = $(MCE_SCRIPTS)/tapcell.tcl
export PDN_TCL = $(MCE_SCRIPTS)/pdn_top.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4

# Placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(MCE_SCRIPTS)/scan_stitch.tcl
# Two of every five rows stay closed to cells at the pin edges that face the gap between the
# second and third inbound pairs (bank 3's east edge at x = 309.67 um, bank 4's west edge at
# x = 347.54 um), from the SRAM row up into the route band. Without it, global routing stalled at
# an overflow of 100 there, one or two tracks over in each cell beside a dense part of the
# unpacker (top-route-11); with it, the same netlist routed globally without overflow after 17
# rounds (top-route-12).
export PRE_GLOBAL_PLACE_TCL = $(MCE_SCRIPTS)/pre_global_place.tcl
export MCE_PLACE_RELIEF = {303.8 25 314.8 60 40} {342.6 25 354.6 88 40}
# Combinational cells with five signal pins or more (OA22, OA222, AND4 and the like) keep one free
# site on each side (place_padding.tcl), in every step that places cells. r29's and r30's detailed
# routes held their last violations where the unpacker's wide gates packed beside the relief: 18.9
# signal pins a square micron over 286 to 295 um by 64 to 75 um in r30 (177 OA22x2 and 55 AND4x1
# among 423 cells, at 53% cell area), which held 2,628 of the 3,343 violations after the fifth
# iteration, and 20.6 in r29's worst window. Wider relief regions only moved the cluster to their
# new edge (r30, top-route-19).
export MCE_PLACE_PADDING = 5 1
export PRE_DETAIL_PLACE_TCL = $(MCE_SCRIPTS)/place_padding.tcl

# Placement and repair buffers get their supplies after detailed placement
export POST_DETAIL_PLACE_TCL = $(MCE_SCRIPTS)/connect_supplies.tcl
# Hold repair after the tree put 13,544 buffers into the top at 15 ps of margin. At 8 ps, sign-off
# of the first routed top still found 17 endpoints up to 6.5 ps short at FF (top-route-6), and
# flat timing reads hold inside a block some ps worse than the block alone: 12 ps.
export HOLD_SLACK_MARGIN = 12
export SETUP_SLACK_MARGIN = 0

# Clock tree
# The trunk tracks that the floorplan reserved are freed, and the SRAM clock
# pins go on the register tree's leaves after the tree is built. The partitions'
# clk_core pins enter as macro sinks with their views' internal latency.
export PRE_CTS_TCL = $(MCE_SCRIPTS)/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(MCE_SCRIPTS)/post_cts.tcl
# MCE_CLOCK_MACRO_SIDE = 1 moves clock buffers that the tree builder left across an SRAM from their
# loads to the loads' side, or copies them there (clock_macro_side.tcl): in r26 one such net into
# the gap between the second and third inbound SRAM pairs made its leaves the latest clk_core sinks
# once routed (top-route-15). It is off until a routed run shows its effect: on r26's placement it
# moved 2 buffers and copied 99, and the placement estimate of the clock sinks' 5th to 95th
# percentile went from 398.5-415.4 ps (a first try that only moved 3 buffers) to 398.9-441.7 ps
# (r27, tree step).
export MCE_CLOCK_MACRO_SIDE ?= 0
# The SDC is read again once parasitics are estimated, after the tree and on the global route,
# so that the port budgets count from the same register as at sign-off (sdc_parasitics.tcl)
export MCE_SDC_WITH_PARASITICS = 1
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
# The ECO on the routed top (eco_top.tcl) first swaps to SLVT the clk_core buffers whose every sink
# arrives after the median and whose latest comes more than 20 ps after it (clock_balance.tcl). The
# routed top of r25 had its late sinks in the gap between the second and third inbound SRAM pairs,
# up to 140 ps after the median, where the placed tree had been balanced to 72.7 ps (top-route-14).
# pclk gets the same at 15 ps: its sinks spread 80.8 ps in r25, against 50.
export MCE_ECO_CLOCK_BALANCE = clk_core 20 pclk 15
# Ahead of that, the ECO moves pclk's late subtrees to a higher tap of the tree (clock_retap.tcl) and
# routes the nets that change again. The tree builder reaches the APB interface flops beside the west
# port through the root at the channel's centre and back: in r28's routed tree they were pclk's
# latest sinks (313 to 339 ps, against 228.8 for the earliest; top-route-16), on SLVT buffers already.
# In the same step, each output pin that its routed wires take over the capacitance limit drives
# its loads through a new buffer halfway to them (cap_buffer.tcl): r28's routed top had two
# AOI21x1 over their 23.04 fF, each driving one flop 48 um away (top-route-16).
# Both are off (MCE_ECO_CLOCK_RETAP = pclk 15 and MCE_ECO_CAP_BUFFER = BUFx4_ASAP7_75t_SL turn them
# on): on r29, with 15 nets stripped, the router's first pass on the routed database went over the
# whole die in 13 minutes and 39.8 GB and left 493 violations, and the balance alone took pclk's
# latest sink from 330.6 to 323.8 ps (top-route-18).
export MCE_ECO_CLOCK_RETAP ?=
export MCE_ECO_CAP_BUFFER ?=
# The same swaps right after the tree, on placement parasitics, so that the routed tree starts
# balanced: r28's routed top, which had no ECO, missed r26's clk_core skew (144.9 against 118.3 ps)
# and pclk spread (123.2 against 103.4 ps) (top-route-16).
export MCE_CTS_CLOCK_BALANCE = clk_core 20 pclk 15
# The ECO's router starts from the global route with every net's wires stripped: keeping the
# wires of unchanged nets, r26e's router stopped twice on pins without an access point (DRT-1231),
# once with only the changed nets stripped and once with their neighbours' too (top-route-15).
# r26's own detailed route from its global route took 1 h 40 min at 14 threads.
export MCE_ECO_STRIP_ALL = 1
# Each SRAM's two clock pins (25 fF each) hang on a buffer of their own beside the macro
export MCE_SRAM_CLOCK_BUFFER = BUFx12_ASAP7_75t_L

# Timing repair works on the worst fifth of the failing endpoints, and after the tree for 400
# iterations at most. The first tree's repair spent 35 minutes on the total slack of 2,200
# endpoints, and the second's swung between -61 and -152 ps after 400 iterations. The third
# gained nothing after its first 200.
export TNS_END_PERCENT = 20
export MCE_SETUP_REPAIR_ITERATIONS = 200

# Routing
# Global routing keeps 75% of M2 and M3, 95% of M4, all of M6 and 85% of M5 and M7. With the
# partition's 55%, 65% and 80%, the top's horizontal demand over the SRAM row, where only M6 runs
# east to west, and in the band left about 10,000 tracks of overflow (top-route-2), and with 75%
# of M2, 70% of M3 and 95% of M4 and M6 still 44 after 30 iterations (top-route-4). On the
# taller die 75% of M2 routed without overflow after 10 rounds, where 70% on the lower die
# stalled at 384 after 15 (top-route-13, top-route-12). A GCell is 0.57 um high, and at 95% M4
# keeps 11 of its 12 tracks there. On the 239.76 um die the frozen RTL routed globally only with
# all of M4, and its detailed route then held 2,044 violations after eight iterations, where r29
# with 95% of M4 held 394 (top-route-20, top-route-21).
export PRE_GLOBAL_ROUTE_TCL = $(MCE_SCRIPTS)/route_layers.tcl
# Repair on the global route in a hook of its own, with the setup repair capped
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(MCE_SCRIPTS)/post_grt.tcl
export MCE_LAYER_ADJUST = M2:0.25 M3:0.25 M4:0.05 M5:0.15 M6:0.0 M7:0.15
# Stop detailed routing after 30 iterations at most. The first pass leaves about 0.5 violations
# a cell at both levels (17,699 in the partition, 73,618 in top-route-5), and the partition was
# clean after seven; the top's first optimization iteration took 73,618 down to 24,169.
export DETAILED_ROUTE_END_ITERATION = 30

# Scan chains of the top's own flops by clock and port index; ports 0 to 47 belong to the partitions
export MCE_SCAN_PLAN = clk_core:48-68 pclk:69-69
export MCE_SCAN_MAX_FLOPS = 1000
export MCE_PORT_BUFFER = BUFx2_ASAP7_75t_L
# Each scan_in port gets a buffer as its chain is stitched. In r25 of top-route-14 hold repair
# left scan_in[54] without one, which sign-off's port buffer check failed. The partition, signed
# off without these buffers, keeps its chains as they are.
export MCE_SCAN_IN_BUFFERS = 1
export MCE_SYNC_FIRST_STAGES = *.stage1$$_* *.stage1[*

# Floorplan targets held by scripts/check_floorplan.tcl
export MCE_TARGET_UTIL = 52
export MCE_TARGET_UTIL_TOLERANCE = 3

# Finishing: the partition's layout goes into the top's GDS, and the final report's IR drop
# analysis gets resistance for the M8 and M9 straps
export ADDITIONAL_GDS = $(MCE_VIEWS_DIR)/mce_part.gds
export PRE_FINAL_REPORT_TCL = $(MCE_SCRIPTS)/pre_final_report.tcl

export SKIP_REPORT_METRICS = 1
