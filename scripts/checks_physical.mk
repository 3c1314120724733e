# Physical and flat timing checks
# Read after flow/flow.mk, for example: make -f flow/flow.mk -f scripts/checks_physical.mk flat-timing

CHECK_THREADS ?= 4
LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
SRAM_LIB = $(LIB_DIR)/fakeregfile_128x64.lib

# Standard cells of every flavour at one corner (SS or FF)
cell_libs = $(foreach group,AO INVBUF OA SEQ SIMPLE,$(foreach vt,LVT RVT SLVT,$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_*)))

# Targets of the flow configuration
flow_setting = $(shell sed -n 's/^export $(2) *= *//p' $(MCE_ROOT)/flow/$(1)/config.mk)

# Inputs, by default the flow's final results: the top's after its ECO
PHYSICAL_CHECKS ?= area clocks
PHYSICAL_PART_ODB ?= $(PART_RESULTS)/6_final.odb
PHYSICAL_PART_SDC ?= $(MCE_ROOT)/constraints/mce_part_func.sdc
PHYSICAL_PART_SPEF ?= $(PART_RESULTS)/6_final.spef
PHYSICAL_TOP_ODB ?= $(TOP_ECO_RESULTS)/6_final.odb
PHYSICAL_TOP_SDC ?= $(MCE_ROOT)/constraints/mce_top_func.sdc
PHYSICAL_TOP_SPEF ?= $(TOP_ECO_RESULTS)/6_final.spef
SLVT_LIMIT ?= 35
PART_TARGET_UTIL ?= $(call flow_setting,mce_part,MCE_TARGET_UTIL)
PART_TARGET_UTIL_TOLERANCE ?= $(call flow_setting,mce_part,MCE_TARGET_UTIL_TOLERANCE)
TOP_TARGET_UTIL ?= $(call flow_setting,mce_top,MCE_TARGET_UTIL)
TOP_TARGET_UTIL_TOLERANCE ?= $(call flow_setting,mce_top,MCE_TARGET_UTIL_TOLERANCE)

FLAT_TOP_NETLIST ?= $(TOP_ECO_RESULTS)/6_final.v
FLAT_PART_NETLIST ?= $(PART_RESULTS)/6_final.v
FLAT_TOP_SPEF ?= $(TOP_ECO_RESULTS)/6_final.spef
FLAT_PART_SPEF ?= $(PART_RESULTS)/6_final.spef

PHYSICAL = MCE_PHYSICAL_CHECKS="$(PHYSICAL_CHECKS)" MCE_SLVT_LIMIT=$(SLVT_LIMIT) \
	MCE_RC_TCL=$(FLOW_HOME)/platforms/asap7/setRC.tcl \
	openroad -exit -no_init -threads $(CHECK_THREADS) $(MCE_ROOT)/scripts/check_physical.tcl

.PHONY: physical-part physical-top flat-timing

physical-part:
	MCE_LEVEL=part MCE_PHYSICAL_ODB=$(PHYSICAL_PART_ODB) MCE_PHYSICAL_SDC=$(PHYSICAL_PART_SDC) \
	MCE_PHYSICAL_SPEF=$(PHYSICAL_PART_SPEF) MCE_LIBERTY="$(call cell_libs,SS)" \
	MCE_TARGET_UTIL=$(PART_TARGET_UTIL) MCE_TARGET_UTIL_TOLERANCE=$(PART_TARGET_UTIL_TOLERANCE) \
	$(PHYSICAL)

# The top sees each partition through its abstract's Liberty.
physical-top:
	MCE_LEVEL=top MCE_PHYSICAL_ODB=$(PHYSICAL_TOP_ODB) MCE_PHYSICAL_SDC=$(PHYSICAL_TOP_SDC) \
	MCE_PHYSICAL_SPEF=$(PHYSICAL_TOP_SPEF) \
	MCE_LIBERTY="$(call cell_libs,SS) $(SRAM_LIB) $(VIEWS_DIR)/mce_part_ss.lib" \
	MCE_TARGET_UTIL=$(TOP_TARGET_UTIL) MCE_TARGET_UTIL_TOLERANCE=$(TOP_TARGET_UTIL_TOLERANCE) \
	$(PHYSICAL)

# One session for each mode and corner, because with several corners loaded the latencies mix.
FLAT_RUNS = func-SS func-FF shift-SS shift-FF

flat-timing: $(addprefix flat-timing-,$(FLAT_RUNS))

flat-timing-%:
	MCE_FLAT_CORNER=$(lastword $(subst -, ,$*)) \
	MCE_FLAT_SDC=$(MCE_ROOT)/constraints/mce_top_$(firstword $(subst -, ,$*)).sdc \
	MCE_LIBERTY="$(call cell_libs,$(lastword $(subst -, ,$*))) $(SRAM_LIB)" \
	MCE_FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) MCE_FLAT_PART_NETLIST=$(FLAT_PART_NETLIST) \
	MCE_FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) MCE_FLAT_PART_SPEF=$(FLAT_PART_SPEF) \
	sta -no_init -exit -threads $(CHECK_THREADS) $(MCE_ROOT)/scripts/flat_timing.tcl

# Nets across the route band's east-to-west cut, against 0.75 x (36.5 x 73.0 + 525) usable
# tracks in the 73.0 um band
CUT_ODB ?= $(TOP_RESULTS)/5_1_grt.odb
CUT_TRACKS ?= 2392

cut-count:
	MCE_CUT_ODB=$(CUT_ODB) MCE_CUT_TRACKS=$(CUT_TRACKS) \
	openroad -no_splash -exit -threads 1 $(MCE_ROOT)/scripts/report_cut.tcl
