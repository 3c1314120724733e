# Function checks of the project's own

SCAN_DIR = build/scan_flush
PART_ODB ?= $(PART_RESULTS)/3_place.odb
TOP_ODB ?= $(TOP_RESULTS)/3_place.odb
NETLIST ?= $(SCAN_DIR)/mce_part.v
PART_NETLIST ?=

.PHONY: reset-xcheck scan-netlists scan-flush coverage

# four-state reset run of mce_top in Icarus
reset-xcheck:
	bash scripts/reset_xcheck.sh

# write the Verilog of the placed databases that exist
scan-netlists:
	mkdir -p $(SCAN_DIR)
	for level in part top; do \
	  odb=$$([ $$level = part ] && echo "$(PART_ODB)" || echo "$(TOP_ODB)"); \
	  if [ -f "$$odb" ]; then \
	    printf 'read_db %s\nwrite_verilog %s\n' "$$odb" "$(SCAN_DIR)/mce_$$level.v" > $(SCAN_DIR)/write_$$level.tcl; \
	    openroad -exit -no_init -threads 4 $(SCAN_DIR)/write_$$level.tcl > $(SCAN_DIR)/write_$$level.log 2>&1 || exit 1; \
	  fi; \
	done

# Shift through every chain of NETLIST, by default the placed partition. For the top, give the
# partition's netlist too: make scan-flush NETLIST=build/scan_flush/mce_top.v PART_NETLIST=build/scan_flush/mce_part.v
scan-flush: $(if $(filter $(SCAN_DIR)/%,$(NETLIST)),scan-netlists)
	bash scripts/scan_flush.sh $(NETLIST) $(PART_NETLIST)

# line and branch coverage of the RTL under the testbench
coverage:
	bash scripts/coverage.sh
