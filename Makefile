# Toulouse-MCE build

SHELL := bash
NUM_CORES ?= 8
SIGNOFF_CORES ?= 8

RTL_FILES := rtl/mce_pkg.sv $(wildcard rtl/lib/*.sv) $(wildcard rtl/part/*.sv) rtl/mce_part.sv $(wildcard rtl/top/*.sv) rtl/mce_top.sv

.PHONY: help lint bench model ci signoff ci-part-early ci-top-early

help:
	@echo "targets: lint bench model ci part-synth part-place top-synth top-place"

# lint the whole design, with an empty module standing in for the kit's clock gate cell
lint:
	mkdir -p build/lint
	printf 'module ICGx1_ASAP7_75t_L (input CLK, input ENA, input SE, output GCLK);\n  assign GCLK = CLK & (ENA | SE);\nendmodule\n' > build/lint/icg_stub.v
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM -Wno-UNUSEDSIGNAL -Wno-PINCONNECTEMPTY --top-module mce_top $(RTL_FILES) sim/fakeregfile_128x64.sv build/lint/icg_stub.v

# run the testbench directly
bench:
	bash tb/run_bench.sh

# check the link protocol models
model:
	$(MAKE) -C model

# the checks that CI runs on every landing
ci:
	bash scripts/ci.sh

# both levels to GDS and hand-off views, sign-off of both, and the project's own checks
signoff:
	bash scripts/signoff.sh

include flow/flow.mk
include scripts/checks_function.mk
include scripts/checks_physical.mk

# signoff --early for CI, each into a folder of its own
ci-part-early: part-place
	signoff run signoff/mce_part.toml --early $(PART_RESULTS)/3_place.odb -j $(SIGNOFF_CORES) --out build/ci/early_part

ci-top-early: top-synth
	signoff run signoff/mce_top.toml --early $(TOP_RESULTS)/1_2_yosys.v -j $(SIGNOFF_CORES) --out build/ci/early_top
