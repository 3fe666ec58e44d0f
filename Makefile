SHELL := /bin/bash
.DEFAULT_GOAL := help

include flow/flow.mk
include flow/top.mk
include model/model.mk
include signoff/signoff.mk
include scripts/sta_checks.mk
include scripts/sim_checks.mk
include flow/handoff.mk

.PHONY: help
help:
	@echo "make ci        checks run by continuous integration"
	@echo "make model     protocol models (rumur)"
	@echo "make place     synthesis to placement at every level"
	@echo "make signoff   every level from a clean checkout to GDS, then sign-off"

# every Gray pointer depth from 12 to 24 changes one bit a step, wrap included
.PHONY: gray-check
gray-check:
	@mkdir -p build/gray_check
	verilator --binary --timing -Wno-fatal -Wno-WIDTH --top-module gray_check -Mdir build/gray_check/obj -o gray_check \
	  tests/gray_pointer_tb.sv rtl/lane/gray_pointer.sv rtl/lane/gray_to_binary.sv > build/gray_check/build.log 2>&1
	build/gray_check/obj/gray_check > build/gray_check/run.log 2>&1
	@tail -2 build/gray_check/run.log
	@grep -qx "1 passed, 0 failed" build/gray_check/run.log
