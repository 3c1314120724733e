# Toulouse-MCE build

SHELL := bash
NUM_CORES ?= 8
SIGNOFF_CORES ?= 8

RTL_FILES := rtl/mce_pkg.sv $(wildcard rtl/lib/*.sv) $(wildcard rtl/part/*.sv) rtl/mce_part.sv $(wildcard rtl/top/*.sv) rtl/mce_top.sv

.PHONY: help lint bench model ci

help:
	@echo "targets: lint bench model ci part-synth part-place top-synth top-place"

# lint the whole design
lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM --top-module mce_top $(RTL_FILES) sim/fakeregfile_128x64.sv

# run the testbench directly
bench:
	bash tb/run_bench.sh

# check the link protocol models
model:
	$(MAKE) -C model

# the checks that CI runs on every landing
ci:
	bash scripts/ci.sh

include flow/flow.mk
