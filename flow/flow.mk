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

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	WORK_HOME=$(WORK_HOME) FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS="$(DONT_USE_CELLS)"
ORFS_PART = $(ORFS) DESIGN_CONFIG=$(MCE_ROOT)/flow/mce_part/config.mk
ORFS_TOP = $(ORFS) DESIGN_CONFIG=$(MCE_ROOT)/flow/mce_top/config.mk MCE_VIEWS_DIR=$(VIEWS_DIR)

PART_RESULTS = $(WORK_HOME)/results/asap7/mce_part/$(FLOW_VARIANT)
TOP_RESULTS = $(WORK_HOME)/results/asap7/mce_top/$(FLOW_VARIANT)

.PHONY: part-synth part-floorplan part-place part-check part-timing part-views part-early
.PHONY: top-synth top-floorplan top-place top-check top-timing top-early top-early-netlist
.PHONY: flow-place flow-check clean-part clean-top

# Partition
part-synth:
	$(ORFS_PART) synth

part-floorplan: part-synth
	$(ORFS_PART) floorplan

part-place: part-floorplan
	$(ORFS_PART) place

part-check: part-place
	$(ORFS_PART) run RUN_SCRIPT=$(MCE_ROOT)/scripts/check_floorplan.tcl \
		MCE_CHECK_ODB=$(PART_RESULTS)/3_place.odb RUN_LOG_NAME_STEM=check_floorplan

part-timing: part-place
	$(ORFS_PART) run RUN_SCRIPT=$(MCE_ROOT)/flow/scripts/report_placed.tcl \
		MCE_REPORT_ODB=$(PART_RESULTS)/3_place.odb RUN_LOG_NAME_STEM=report_placed

# Write the abstract, one corner a session, so that each view keeps its own clock to output.
# The views are rewritten only when the placement is newer, so that the top is not synthesized
# again for nothing.
PART_VIEW_LIB = $(VIEWS_DIR)/mce_part_ss.lib

part-views: part-place
	$(MAKE) --no-print-directory -f $(MCE_ROOT)/flow/flow.mk $(PART_VIEW_LIB)

$(PART_VIEW_LIB): $(PART_RESULTS)/3_place.odb
	mkdir -p $(VIEWS_DIR)
	for corner in SS TT FF; do \
		$(ORFS_PART) run RUN_SCRIPT=$(MCE_ROOT)/flow/scripts/write_views.tcl \
			MCE_VIEW_CORNER=$$corner MCE_VIEWS_DIR=$(VIEWS_DIR) \
			MCE_VIEW_ODB=$(PART_RESULTS)/3_place.odb RUN_LOG_NAME_STEM=write_views_$$corner \
			|| exit 1; \
	done

part-early: part-place
	cd $(MCE_ROOT) && signoff run signoff/mce_part.toml --early $(PART_RESULTS)/3_place.odb

# Top, on the partition's abstract
top-synth: part-views
	$(ORFS_TOP) synth

top-floorplan: top-synth
	$(ORFS_TOP) floorplan

top-place: top-floorplan
	$(ORFS_TOP) place

top-check: top-place
	$(ORFS_TOP) run RUN_SCRIPT=$(MCE_ROOT)/scripts/check_floorplan.tcl \
		MCE_CHECK_ODB=$(TOP_RESULTS)/3_place.odb RUN_LOG_NAME_STEM=check_floorplan

top-timing: top-place
	$(ORFS_TOP) run RUN_SCRIPT=$(MCE_ROOT)/flow/scripts/report_placed.tcl \
		MCE_REPORT_ODB=$(TOP_RESULTS)/3_place.odb RUN_LOG_NAME_STEM=report_placed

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
