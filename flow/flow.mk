# Implementation flow of both levels

MCE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
WORK_HOME ?= $(MCE_ROOT)/build/flow
VIEWS_DIR ?= $(MCE_ROOT)/build/views
NUM_CORES ?= 8
FLOW_VARIANT ?= base

# The platform overwrites DONT_USE_CELLS, so it is passed on the command line.
# DFFHQx4 has no scan twin.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# Each level can run as a variant of its own (PART_VARIANT, TOP_VARIANT)
PART_VARIANT ?= $(FLOW_VARIANT)
TOP_VARIANT ?= $(FLOW_VARIANT)

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	WORK_HOME=$(WORK_HOME) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE_CELLS)"
ORFS_PART = $(ORFS) FLOW_VARIANT=$(PART_VARIANT) DESIGN_CONFIG=$(MCE_ROOT)/flow/mce_part/config.mk
ORFS_TOP = $(ORFS) FLOW_VARIANT=$(TOP_VARIANT) DESIGN_CONFIG=$(MCE_ROOT)/flow/mce_top/config.mk \
	MCE_VIEWS_DIR=$(VIEWS_DIR)

PART_RESULTS = $(WORK_HOME)/results/asap7/mce_part/$(PART_VARIANT)
TOP_RESULTS = $(WORK_HOME)/results/asap7/mce_top/$(TOP_VARIANT)

.PHONY: part-synth part-floorplan part-place part-cts part-route part-final
.PHONY: part-check part-timing part-views part-early
.PHONY: top-synth top-floorplan top-place top-cts top-route top-final
.PHONY: top-check top-timing top-views top-early top-early-netlist handoff
.PHONY: flow-place flow-check clean-part clean-top top-ir-estimate

# Partition
part-synth:
	$(ORFS_PART) synth

part-floorplan: part-synth
	$(ORFS_PART) floorplan

part-place: part-floorplan
	$(ORFS_PART) place

part-cts: part-place
	$(ORFS_PART) cts

part-route: part-cts
	$(ORFS_PART) route

part-final: part-route
	$(ORFS_PART) finish

part-check: part-place
	$(ORFS_PART) run RUN_SCRIPT=$(MCE_ROOT)/scripts/check_floorplan.tcl \
		MCE_CHECK_ODB=$(PART_RESULTS)/3_place.odb RUN_LOG_NAME_STEM=check_floorplan

part-timing: part-place
	$(ORFS_PART) run RUN_SCRIPT=$(MCE_ROOT)/flow/scripts/report_placed.tcl \
		MCE_REPORT_ODB=$(PART_RESULTS)/3_place.odb RUN_LOG_NAME_STEM=report_placed

# Write the abstract, one corner a session, so that each view keeps its own clock to output.
# The top reads the routed partition's views, or those of its placement where a run has no time
# to route it (PART_VIEW_STAGE = 3_place). The views are rewritten only when that database is
# newer, so that the top is not synthesized again for nothing.
PART_VIEW_STAGE ?= 6_final
PART_VIEW_ODB = $(PART_RESULTS)/$(PART_VIEW_STAGE).odb
PART_VIEW_LIB = $(VIEWS_DIR)/mce_part_ss.lib

part-views: $(if $(filter 3_place,$(PART_VIEW_STAGE)),part-place,part-final)
	$(MAKE) --no-print-directory -f $(MCE_ROOT)/flow/flow.mk $(PART_VIEW_LIB)

$(PART_VIEW_LIB): $(PART_VIEW_ODB)
	mkdir -p $(VIEWS_DIR)
	for corner in SS TT FF; do \
		$(ORFS_PART) run RUN_SCRIPT=$(MCE_ROOT)/flow/scripts/write_views.tcl \
			MCE_VIEW_CORNER=$$corner MCE_VIEWS_DIR=$(VIEWS_DIR) \
			MCE_VIEW_ODB=$(PART_VIEW_ODB) RUN_LOG_NAME_STEM=write_views_$$corner \
			|| exit 1; \
	done
	if [ "$(PART_VIEW_STAGE)" = 6_final ]; then \
		for kind in v spef sdc gds; do \
			cp $(PART_RESULTS)/6_final.$$kind $(VIEWS_DIR)/mce_part.$$kind || exit 1; \
		done; \
	fi

part-early: part-place
	cd $(MCE_ROOT) && signoff run signoff/mce_part.toml --early $(PART_RESULTS)/3_place.odb

# Top, on the partition's abstract
top-synth: part-views
	$(ORFS_TOP) synth

top-floorplan: top-synth
	$(ORFS_TOP) floorplan

top-place: top-floorplan
	$(ORFS_TOP) place

top-cts: top-place
	$(ORFS_TOP) cts

top-route: top-cts
	$(ORFS_TOP) route

top-final: top-route
	$(ORFS_TOP) finish

# The report and check targets read a database that is already built and build nothing
# themselves: through top-place they would reach part-final, whose GDS merge can rewrite the
# partition's signed-off layout.
top-check:
	test -f $(TOP_RESULTS)/3_place.odb || { echo "top-check: no $(TOP_RESULTS)/3_place.odb; run make top-place"; exit 1; }
	$(ORFS_TOP) run RUN_SCRIPT=$(MCE_ROOT)/scripts/check_floorplan.tcl \
		MCE_CHECK_ODB=$(TOP_RESULTS)/3_place.odb RUN_LOG_NAME_STEM=check_floorplan

top-timing:
	test -f $(TOP_RESULTS)/3_place.odb || { echo "top-timing: no $(TOP_RESULTS)/3_place.odb; run make top-place"; exit 1; }
	$(ORFS_TOP) run RUN_SCRIPT=$(MCE_ROOT)/flow/scripts/report_placed.tcl \
		MCE_REPORT_ODB=$(TOP_RESULTS)/3_place.odb RUN_LOG_NAME_STEM=report_placed

# ECO of the finished top (TOP_VARIANT) in a variant of its own (TOP_ECO_VARIANT): repair of the
# last slew, setup and hold misses and of the router's last violations on the extracted layout
# (flow/scripts/eco_top.tcl), then the flow's finish and GDS. This is the top's last stage, which
# sign-off, the hand-off views and the own checks read. The ECO's folder gets links to the earlier
# results, which no later step writes, and the routed database under names of its own, so that
# the source stays as it is. Like the check targets, it builds nothing before it.
TOP_ECO_VARIANT ?= $(TOP_VARIANT)_eco
TOP_ECO_RESULTS = $(WORK_HOME)/results/asap7/mce_top/$(TOP_ECO_VARIANT)
ORFS_TOP_ECO = $(ORFS) FLOW_VARIANT=$(TOP_ECO_VARIANT) DESIGN_CONFIG=$(MCE_ROOT)/flow/mce_top/config.mk \
	MCE_VIEWS_DIR=$(VIEWS_DIR)
ECO_SETUP_ITERATIONS ?= 100
.PHONY: top-eco top-eco-route

top-eco:
	for kind in odb sdc spef; do \
		test -f $(TOP_RESULTS)/6_final.$$kind || { echo "top-eco: no $(TOP_RESULTS)/6_final.$$kind; run make top-final"; exit 1; }; \
	done
	rm -rf $(TOP_ECO_RESULTS)
	mkdir -p $(TOP_ECO_RESULTS)
	for file in $(TOP_RESULTS)/[1-4]_* $(TOP_RESULTS)/5_1_* $(TOP_RESULTS)/mem.json \
		$(TOP_RESULTS)/clock_period.txt; do \
		ln $$file $(TOP_ECO_RESULTS)/ || exit 1; \
	done
	for kind in odb sdc spef; do \
		ln $(TOP_RESULTS)/6_final.$$kind $(TOP_ECO_RESULTS)/eco_source.$$kind || exit 1; \
	done
	cp $(WORK_HOME)/reports/asap7/mce_top/$(TOP_VARIANT)/5_route_drc.rpt $(TOP_ECO_RESULTS)/eco_source_drc.rpt
	$(ORFS_TOP_ECO) run RUN_SCRIPT=$(MCE_ROOT)/flow/scripts/eco_top.tcl \
		MCE_ECO_SETUP_ITERATIONS=$(ECO_SETUP_ITERATIONS) RUN_LOG_NAME_STEM=5_4_eco
	$(MAKE) --no-print-directory -f $(MCE_ROOT)/flow/flow.mk top-eco-route

# The ECO's routing, finish and GDS, from the repaired database that top-eco writes
top-eco-route:
	test -f $(TOP_ECO_RESULTS)/5_4_eco_placed.odb || { echo "top-eco-route: no $(TOP_ECO_RESULTS)/5_4_eco_placed.odb; run make top-eco"; exit 1; }
	$(ORFS_TOP_ECO) run RUN_SCRIPT=$(MCE_ROOT)/flow/scripts/eco_route.tcl RUN_LOG_NAME_STEM=5_5_eco_route
	$(ORFS_TOP_ECO) do-finish do-gds

# Threshold voltage ECO of the finished top (flow/scripts/eco_swap.tcl): pclk's late subtrees moved
# to a higher tap, with only those nets routed again, then the clock balance and SLVT swaps on the
# paths that miss setup, with placement and the other wires kept, then the flow's finish and GDS.
# On r28 it took sign-off's setup from -105.1 to -47.4 ps without routing again (top-route-17).
.PHONY: top-eco-swap
top-eco-swap:
	for kind in odb sdc spef; do \
		test -f $(TOP_RESULTS)/6_final.$$kind || { echo "top-eco-swap: no $(TOP_RESULTS)/6_final.$$kind; run make top-final"; exit 1; }; \
	done
	rm -rf $(TOP_ECO_RESULTS)
	mkdir -p $(TOP_ECO_RESULTS)
	for file in $(TOP_RESULTS)/[1-4]_* $(TOP_RESULTS)/5_1_* $(TOP_RESULTS)/5_2_* $(TOP_RESULTS)/5_3_* \
		$(TOP_RESULTS)/mem.json $(TOP_RESULTS)/clock_period.txt; do \
		ln $$file $(TOP_ECO_RESULTS)/ || exit 1; \
	done
	for kind in odb sdc spef; do \
		ln $(TOP_RESULTS)/6_final.$$kind $(TOP_ECO_RESULTS)/eco_source.$$kind || exit 1; \
	done
	cp $(WORK_HOME)/reports/asap7/mce_top/$(TOP_VARIANT)/5_route_drc.rpt $(TOP_ECO_RESULTS)/eco_source_drc.rpt
	$(ORFS_TOP_ECO) run RUN_SCRIPT=$(MCE_ROOT)/flow/scripts/eco_swap.tcl RUN_LOG_NAME_STEM=5_4_eco_swap
	$(ORFS_TOP_ECO) do-finish do-gds

# Hand-off views of the top, from its routed database after the ECO
TOP_VIEWS_DIR ?= $(MCE_ROOT)/build/handoff/mce_top

# The last stage is the threshold voltage ECO, which keeps the routing; TOP_ECO_STAGE = top-eco
# repairs with new cells and routes again.
TOP_ECO_STAGE ?= top-eco-swap

top-views: top-final
	$(MAKE) --no-print-directory -f $(MCE_ROOT)/flow/flow.mk $(TOP_ECO_STAGE)
	$(MAKE) --no-print-directory -f $(MCE_ROOT)/flow/flow.mk top-views-write

# The views alone, from the ECO's finished database
.PHONY: top-views-write
top-views-write:
	test -f $(TOP_ECO_RESULTS)/6_final.odb || { echo "top-views-write: no $(TOP_ECO_RESULTS)/6_final.odb; run make $(TOP_ECO_STAGE)"; exit 1; }
	mkdir -p $(TOP_VIEWS_DIR)
	for corner in SS TT FF; do \
		$(ORFS_TOP_ECO) run RUN_SCRIPT=$(MCE_ROOT)/flow/scripts/write_views.tcl \
			MCE_VIEW_CORNER=$$corner MCE_VIEWS_DIR=$(TOP_VIEWS_DIR) MCE_PART_VIEWS_DIR=$(VIEWS_DIR) \
			MCE_VIEW_ODB=$(TOP_ECO_RESULTS)/6_final.odb RUN_LOG_NAME_STEM=write_views_$$corner \
			|| exit 1; \
	done
	for kind in v spef sdc gds; do \
		cp $(TOP_ECO_RESULTS)/6_final.$$kind $(TOP_VIEWS_DIR)/mce_top.$$kind || exit 1; \
	done

# Hand-off views of both levels: GDS, LEF abstract, Liberty at SS, TT and FF, netlist, SPEF and SDC
handoff: part-views top-views
	mkdir -p $(MCE_ROOT)/build/handoff/mce_part
	cp $(VIEWS_DIR)/mce_part.* $(VIEWS_DIR)/mce_part_*.lib $(MCE_ROOT)/build/handoff/mce_part/
	ls -l $(MCE_ROOT)/build/handoff/*

top-early: top-place
	cd $(MCE_ROOT) && signoff run signoff/mce_top.toml --early $(TOP_RESULTS)/3_place.odb

# Judge the top's constraints on its netlist, where a run has no time to place it
top-early-netlist: top-synth
	cd $(MCE_ROOT) && signoff run signoff/mce_top.toml --early $(TOP_RESULTS)/1_2_yosys.v

# What CI runs on every landing
flow-place: part-place
flow-check: part-check part-early

clean-part:
	$(ORFS_PART) clean_all

clean-top:
	$(ORFS_TOP) clean_all

# Static IR estimate of a candidate grid on a placed top (flow/scripts/ir_estimate.tcl), to compare
# grids before a run: make top-ir-estimate TOP_VARIANT=r5 IR_PDN=flow/scripts/pdn_top.tcl IR_PADS=1
IR_PDN ?= $(MCE_ROOT)/flow/scripts/pdn_top.tcl
IR_PADS ?= 1
IR_ACTIVITY ?= 0.2
IR_DIR = $(MCE_ROOT)/build/ir_estimate/$(TOP_VARIANT)

top-ir-estimate:
	test -f $(TOP_RESULTS)/3_place.odb || { echo "top-ir-estimate: no $(TOP_RESULTS)/3_place.odb"; exit 1; }
	mkdir -p $(IR_DIR)
	python3 $(MCE_ROOT)/scripts/bump_points.py --lines $(if $(filter 1,$(IR_PADS)),,--centres) > $(IR_DIR)/points.txt
	$(ORFS_TOP) run RUN_SCRIPT=$(MCE_ROOT)/flow/scripts/ir_estimate.tcl RUN_LOG_NAME_STEM=ir_estimate \
		MCE_IR_ODB=$(TOP_RESULTS)/3_place.odb MCE_IR_SDC=$(TOP_RESULTS)/3_place.sdc \
		MCE_IR_PDN=$(abspath $(IR_PDN)) MCE_IR_POINTS=$(IR_DIR)/points.txt MCE_IR_ACTIVITY=$(IR_ACTIVITY)
