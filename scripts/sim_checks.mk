SIM_BUILD ?= build/sim_checks
SIM_TIMEOUT ?= 60m
SIM_PIN := $(if $(SIM_CPUS),taskset -c $(SIM_CPUS)) timeout $(SIM_TIMEOUT)
FLOW_HOME ?= /opt/orfs/flow

ASAP7_VERILOG := $(FLOW_HOME)/platforms/asap7/verilog
ASAP7_CELL_MODELS := $(addprefix $(ASAP7_VERILOG)/stdcell/,asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
  asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v)
SIM_SRAM_MODEL := tests/cases/fakeram_256x128.sv

.PHONY: reset-x-check reset-x-check-bad scan-shift scan-shift-bad scan-shift-lane_east scan-shift-lane_north scan-shift-calmar_ll

# reset and unknown outputs
RESET_X_RTL ?= rtl/calmar_pkg.sv $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/lane/*.sv)) $(sort $(wildcard rtl/top/*.sv))
# the package comes first and the bench second, so that the RTL takes its time scale
RESET_X_FILES = rtl/calmar_pkg.sv tests/reset_x_tb.sv $(filter-out rtl/calmar_pkg.sv,$(RESET_X_RTL)) $(SIM_SRAM_MODEL) $(ASAP7_VERILOG)/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# Icarus cannot run the concurrent assertions, so -gsupported-assertions leaves them out.
define reset_x_build
	@mkdir -p $(SIM_BUILD)/$(1)
	$(SIM_PIN) iverilog -g2012 -gsupported-assertions -s reset_x_tb -o $(SIM_BUILD)/$(1)/sim.vvp $(2) \
	  $(RESET_X_FILES) $(3) > $(SIM_BUILD)/$(1)/build.log 2>&1 \
	  || { grep -v "sorry: constant selects\|cannot be synthesized\|ifnone" $(SIM_BUILD)/$(1)/build.log | tail -20; exit 1; }
endef

reset-x-check:
	$(call reset_x_build,reset_x)
	$(SIM_PIN) vvp -n $(SIM_BUILD)/reset_x/sim.vvp > $(SIM_BUILD)/reset_x/run.log 2>&1 \
	  || { grep -E "FAIL|FATAL|error" $(SIM_BUILD)/reset_x/run.log; exit 1; }
	@grep "^RESET-X PASS" $(SIM_BUILD)/reset_x/run.log

# bad case: one bit of fab_in_space comes from a register without reset
reset-x-check-bad:
	$(call reset_x_build,reset_x_bad,-DRESET_X_DUT=calmar_ll_missing_reset -DRESET_X_CORE=dut.u_calmar_ll,tests/cases/reset_x_missing_reset.sv)
	! $(SIM_PIN) vvp -n $(SIM_BUILD)/reset_x_bad/sim.vvp > $(SIM_BUILD)/reset_x_bad/run.log 2>&1
	grep "^FAIL reset-x: fab_in_space is unknown" $(SIM_BUILD)/reset_x_bad/run.log
	@grep -q "RESET-X FAIL: 1 outputs" $(SIM_BUILD)/reset_x_bad/run.log
	@echo "reset-x-check-bad: the missing reset was found, as expected"

# scan shift through every chain of a netlist
SCAN_STAGE ?= final
SCAN_NETLIST_lane_east ?= build/lane_east/$(SCAN_STAGE).v
SCAN_NETLIST_lane_north ?= build/lane_north/$(SCAN_STAGE).v
SCAN_NETLIST_calmar_ll ?= build/calmar_ll/$(SCAN_STAGE).v
SCAN_LINK_calmar_ll ?= $(SCAN_NETLIST_lane_east) $(SCAN_NETLIST_lane_north)
# In a simulation without delays, a flop behind a deeper clock tree (the top's
# tree has strings of delay buffers) takes its clock edge after its neighbour
# up the chain has already changed, and takes that new bit: the chain loses
# bits that a real shift keeps. The scan shift therefore reads the kit's
# sequential models with 10 ps from clock to Q. The copy is written under
# build/ at run time from the kit's own file; clock gates keep their
# undelayed outputs.
ASAP7_SEQ_MODEL := $(ASAP7_VERILOG)/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
SCAN_SEQ_MODEL := $(SIM_BUILD)/models/asap7sc7p5t_SEQ_RVT_TT_q_delay.v
$(SCAN_SEQ_MODEL): $(ASAP7_SEQ_MODEL)
	@mkdir -p $(@D)
	sed -E 's/^([[:space:]]*)buf \((QN?), /\1buf #0.01 (\2, /' $< > $@
	@test $$(grep -c 'buf #0.01 (' $@) -eq $$(grep -cE '^[[:space:]]*buf \(QN?, ' $<) || { echo "$@: not every flop output delayed"; exit 1; }
	@test $$(grep -c 'buf #0.01 (' $@) -gt 0 || { echo "$@: no flop output found"; exit 1; }
SCAN_MODELS = $(filter-out $(ASAP7_SEQ_MODEL),$(ASAP7_CELL_MODELS)) $(SCAN_SEQ_MODEL) $(SIM_SRAM_MODEL)

# The trace writes the bench's chain table; a chain that fails the trace is
# left out of the simulation, and the run fails on either.
define scan_shift_run
rm -rf $(SIM_BUILD)/$(2) && mkdir -p $(SIM_BUILD)/$(2); \
status=0; \
$(SIM_PIN) /usr/bin/python3 scripts/scan_chains.py --netlist $(SCAN_NETLIST_$(1)) --link $(SCAN_LINK_$(1)) --top $(1) \
  --out $(SIM_BUILD)/$(2) --models $(SCAN_MODELS) $(3) > $(SIM_BUILD)/$(2)/trace.log 2>&1 || status=1; \
cat $(SIM_BUILD)/$(2)/trace.log; \
test -f $(SIM_BUILD)/$(2)/files.f || exit 1; \
$(SIM_PIN) iverilog -g2012 -s scan_shift_tb -I $(SIM_BUILD)/$(2) -o $(SIM_BUILD)/$(2)/sim.vvp \
  -f $(SIM_BUILD)/$(2)/files.f tests/scan_shift_tb.sv > $(SIM_BUILD)/$(2)/build.log 2>&1 \
  || { grep -v ifnone $(SIM_BUILD)/$(2)/build.log | tail -20; exit 1; }; \
$(SIM_PIN) vvp -n $(SIM_BUILD)/$(2)/sim.vvp > $(SIM_BUILD)/$(2)/run.log 2>&1 || status=1; \
grep -E "^(FAIL|chain|SCAN SHIFT)" $(SIM_BUILD)/$(2)/run.log; \
grep -q "^SCAN SHIFT PASS" $(SIM_BUILD)/$(2)/run.log || status=1; \
exit $$status
endef

scan-shift-lane_east: $(SCAN_SEQ_MODEL)
	@$(call scan_shift_run,lane_east,scan_lane_east)

scan-shift-lane_north: $(SCAN_SEQ_MODEL)
	@$(call scan_shift_run,lane_north,scan_lane_north)

scan-shift-calmar_ll: $(SCAN_SEQ_MODEL)
	@$(call scan_shift_run,calmar_ll,scan_calmar_ll)

scan-shift: scan-shift-lane_east scan-shift-lane_north scan-shift-calmar_ll

# bad cases on lane_east: a scan enable held low, which only the simulation
# sees, and a cut chain, which the trace sees. They take the netlist of the
# lane's global placement, where the chains are already stitched, so that CI
# can run them.
SCAN_BAD_NETLIST ?= build/lane_east/global_place.v

build/lane_east/global_place.v: build/lane_east/global_place.odb
	@mkdir -p $(SIM_BUILD)
	echo 'read_db build/lane_east/global_place.odb; write_verilog $@' > $(SIM_BUILD)/write_global_place.tcl
	$(SIM_PIN) openroad -no_init -exit $(SIM_BUILD)/write_global_place.tcl > $(SIM_BUILD)/write_global_place.log 2>&1

scan-shift-bad: SCAN_NETLIST_lane_east = $(SCAN_BAD_NETLIST)
scan-shift-bad: $(SCAN_BAD_NETLIST) $(SCAN_SEQ_MODEL)
	@mkdir -p $(SIM_BUILD)
	! ( $(call scan_shift_run,lane_east,scan_bad_enable,--edit tests/cases/scan_enable_stuck.edit) ) \
	  > $(SIM_BUILD)/scan_bad_enable.log 2>&1
	grep -E "^FAIL scan chain 4: " $(SIM_BUILD)/scan_bad_enable.log
	! ( $(call scan_shift_run,lane_east,scan_bad_cut,--edit tests/cases/scan_link_cut.edit) ) \
	  > $(SIM_BUILD)/scan_bad_cut.log 2>&1
	grep -F "FAIL scan trace: chain 2 (scan_in[2]) broken after 499 flops" $(SIM_BUILD)/scan_bad_cut.log
	@echo "scan-shift-bad: both bad netlists failed, as expected"

# every bench run at ten seeds
# The runs are those of designs/calmar_ll.json, and seed 1 is the bench's
# default, the one that the sign-off command runs. A run that fails at any
# seed fails the target, and bench_seeds.txt lists every verdict. The build
# also binds in the replay-latency probe, which only reads the lane ports. The
# sign-off command's build of the bench leaves it out, because that bench may
# not reach inside the design.
BENCH_SEEDS ?= 1 2 3 4 5 6 7 8 9 10
BENCH_JOBS ?= 4
BENCH_RUN_TIMEOUT ?= 600
BENCH_SEED_DIR := $(SIM_BUILD)/bench_seeds
BENCH_BINARY := $(BENCH_SEED_DIR)/obj/bench
BENCH_PIN := $(if $(SIM_CPUS),taskset -c $(SIM_CPUS)) timeout $(BENCH_RUN_TIMEOUT)
BENCH_RUNS = $(shell /usr/bin/python3 -c 'import json; print(" ".join(p.split("=", 1)[1] for p in json.load(open("designs/calmar_ll.json"))["bench"]["plusargs"]))')
BENCH_FILES := rtl/calmar_pkg.sv $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/lane/*.sv)) $(sort $(wildcard rtl/top/*.sv)) \
  $(SIM_SRAM_MODEL) tests/cases/ICGx1_ASAP7_75t_R.sv tb/calmar_model.sv tb/partner_model.sv tb/calmar_ll_tb.sv tests/replay_latency_probe.sv
BENCH_HEADERS := $(wildcard tb/*.svh)

.PHONY: bench-seeds replay-latency lane-elastic-check

$(BENCH_BINARY): $(BENCH_FILES) $(BENCH_HEADERS)
	@mkdir -p $(BENCH_SEED_DIR)
	$(SIM_PIN) verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-ZERODLY \
	  -j $(BENCH_JOBS) --Mdir $(BENCH_SEED_DIR)/obj -Itb --top-module calmar_ll_tb -o bench -CFLAGS -O1 \
	  $(BENCH_FILES) > $(BENCH_SEED_DIR)/build.log 2>&1 || { tail -20 $(BENCH_SEED_DIR)/build.log; exit 1; }

bench-seeds: $(BENCH_BINARY)
	@test -n "$(strip $(BENCH_RUNS))" || { echo "bench-seeds: no runs read from designs/calmar_ll.json"; exit 1; }
	@rm -rf $(BENCH_SEED_DIR)/runs && mkdir -p $(BENCH_SEED_DIR)/runs
	@for run in $(BENCH_RUNS); do for seed in $(BENCH_SEEDS); do echo "$$run $$seed"; done; done \
	  | xargs -P $(BENCH_JOBS) -L 1 sh -c 'log=$(BENCH_SEED_DIR)/runs/$$0.seed$$1.log; \
	    $(BENCH_PIN) $(BENCH_BINARY) +test=$$0 +seed=$$1 +period_ns=0.8888 > $$log 2>&1; \
	    status=$$?; verdict=$$(grep -E "^BENCH (PASS|FAIL)" $$log | tail -1); \
	    if [ $$status -eq 0 ] && [ "$$verdict" = "BENCH PASS" ] && ! grep -q "^BENCH FAIL" $$log; then echo "PASS $$0 seed $$1"; \
	    else echo "FAIL $$0 seed $$1 (exit $$status): $${verdict:-no verdict}"; fi' \
	  | sort -k2,2 -k4,4n > $(BENCH_SEED_DIR)/bench_seeds.txt
	@grep "^FAIL" $(BENCH_SEED_DIR)/bench_seeds.txt || true
	@passed=$$(grep -c "^PASS" $(BENCH_SEED_DIR)/bench_seeds.txt); \
	expected=$$(( $(words $(BENCH_RUNS)) * $(words $(BENCH_SEEDS)) )); \
	echo "bench-seeds: $$passed of $$expected runs passed"; \
	[ $$passed -eq $$expected ]

# replay latency in core cycles at the top's lane ports, against the
# specification's 14, at every seed: without lane skew, and with the
# refusal's lane leading the last lane or trailing the first by 1 to 8
# codewords. Every skew must be measured, and no skew and the Interface's
# eight codewords in every phase of the transmit slot.
replay-latency: $(BENCH_BINARY)
	@rm -rf $(SIM_BUILD)/replay_latency && mkdir -p $(SIM_BUILD)/replay_latency
	@status=0; worst=0; \
	for seed in $(BENCH_SEEDS); do \
	  log=$(SIM_BUILD)/replay_latency/seed$$seed.log; \
	  $(BENCH_PIN) $(BENCH_BINARY) +test=replay_latency +seed=$$seed +period_ns=0.8888 > $$log 2>&1; \
	  cycles=$$(sed -n 's/^FIGURE replay_latency_cycles //p' $$log); \
	  grep "replay latency probe: .* rounds, worst" $$log | sed "s/^/seed $$seed: /"; \
	  grep -q "^REPLAY LATENCY PASS" $$log && ! grep -q "^BENCH FAIL" $$log || status=1; \
	  grep -q "^BENCH PASS" $$log || { echo "seed $$seed: bench failed"; status=1; }; \
	  [ -n "$$cycles" ] || { echo "seed $$seed: no figure"; status=1; continue; }; \
	  [ $$cycles -gt $$worst ] && worst=$$cycles; \
	done; \
	cat $(SIM_BUILD)/replay_latency/seed*.log | awk -v limit=14 ' \
	  /^FIGURE replay_latency_round / { \
	    key = $$3 " " $$4; rounds[key]++; total++; seen[key, $$6] = 1; \
	    if (!(key in worst) || $$8 > worst[key]) worst[key] = $$8; \
	    if (!(key in best) || $$8 < best[key]) best[key] = $$8; \
	    if ($$10 > release[key]) release[key] = $$10; \
	    if ($$12 > rewind[key]) rewind[key] = $$12; \
	    if ($$8 > limit) { over[key]++; overall++ } \
	    if ($$14 && $$8 > skipped[key]) skipped[key] = $$8; \
	  } \
	  END { \
	    printf "%-22s %6s %6s %6s %8s %10s %8s %7s %7s\n", "refusal lane", "rounds", "best", "worst", "over " limit, \
	      "after skip", "release", "rewind", "phases"; \
	    for (side = 0; side < 2; side++) for (d = side; d <= 8; d++) { \
	      key = (side ? "trail " : "lead ") d; phases = 0; \
	      for (p = 0; p < 8; p++) phases += ((key, p) in seen); \
	      name = d == 0 ? "no lane skew" : sprintf("%s by %d codewords", side ? "trails" : "leads", d); \
	      if (!(key in rounds)) { printf "%-22s not measured\n", name; gaps++; continue } \
	      printf "%-22s %6d %6d %6d %8d %10s %8d %7d %5d/8\n", name, rounds[key], best[key], worst[key], over[key], \
	        (key in skipped) ? skipped[key] : "-", release[key], rewind[key], phases; \
	      if (phases < 8 && (d == 0 || d == 8)) gaps++; \
	    } \
	    printf "replay-latency: %d rounds, %d over %d core cycles, %d skews not measured or not in every slot phase\n", \
	      total, overall, limit, gaps; \
	    exit (total == 0 || gaps > 0 || overall > 0) \
	  }' || status=1; \
	echo "replay-latency: worst $$worst core cycles over seeds $(BENCH_SEEDS), limit 14"; \
	exit $$status

# the elastic buffer's full point at the lane's own pins
lane-elastic-check:
	@mkdir -p $(SIM_BUILD)/lane_elastic
	$(SIM_PIN) iverilog -g2012 -gsupported-assertions -s lane_elastic_tb -o $(SIM_BUILD)/lane_elastic/sim.vvp \
	  rtl/calmar_pkg.sv tests/lane_elastic_tb.sv $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/lane/*.sv)) \
	  $(ASAP7_VERILOG)/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v > $(SIM_BUILD)/lane_elastic/build.log 2>&1 \
	  || { grep -v "sorry: constant selects\|cannot be synthesized\|ifnone" $(SIM_BUILD)/lane_elastic/build.log | tail -20; exit 1; }
	$(SIM_PIN) vvp -n $(SIM_BUILD)/lane_elastic/sim.vvp > $(SIM_BUILD)/lane_elastic/run.log 2>&1 || true
	@grep -E "^(FAIL|round)" $(SIM_BUILD)/lane_elastic/run.log || true
	@grep -q "^LANE ELASTIC PASS" $(SIM_BUILD)/lane_elastic/run.log

.PHONY: pulse-sync-check

# The receive pulse synchronizer under receive resets. The bench brings its own
# synchronizer model, which gives each bit of the crossing its own delay.
# PULSE_SYNC_RTL names the source under test.
PULSE_SYNC_RTL ?= rtl/lane/pulse_sync.sv

pulse-sync-check:
	@rm -rf $(SIM_BUILD)/pulse_sync && mkdir -p $(SIM_BUILD)/pulse_sync
	$(SIM_PIN) iverilog -g2012 -s pulse_sync_tb -o $(SIM_BUILD)/pulse_sync/sim.vvp \
	  tests/pulse_sync_tb.sv rtl/common/reset_sync.sv $(PULSE_SYNC_RTL) > $(SIM_BUILD)/pulse_sync/build.log 2>&1 \
	  || { tail -20 $(SIM_BUILD)/pulse_sync/build.log; exit 1; }
	$(SIM_PIN) vvp -n $(SIM_BUILD)/pulse_sync/sim.vvp > $(SIM_BUILD)/pulse_sync/run.log 2>&1 || true
	@grep -E "^(FAIL|trials|PULSE SYNC)" $(SIM_BUILD)/pulse_sync/run.log || true
	@grep -q "^PULSE SYNC PASS" $(SIM_BUILD)/pulse_sync/run.log

.PHONY: apb-capture-check

# APB reads across a core reset. Yosys turns the APB side into single-bit
# flops, and the bench gives each flop's input its own delay; the register file
# stays RTL. APB_SLAVE_RTL and REG_FILE_RTL name the sources under test.
APB_SLAVE_RTL ?= rtl/top/apb_slave.sv
REG_FILE_RTL ?= rtl/top/reg_file.sv

apb-capture-check:
	@rm -rf $(SIM_BUILD)/apb_capture && mkdir -p $(SIM_BUILD)/apb_capture
	$(SIM_PIN) yosys -q -l $(SIM_BUILD)/apb_capture/yosys.log -p "read_verilog -sv rtl/common/synchronizer.sv $(APB_SLAVE_RTL); \
	  hierarchy -check -top apb_slave; proc; flatten; opt -nodffe -nosdff; dffunmap; techmap; opt_clean -purge; \
	  chtype -map \$$_DFF_P_ crossing_flop; write_verilog -noattr $(SIM_BUILD)/apb_capture/apb_slave.v"
	@! grep -qE "always|\\\$$_" $(SIM_BUILD)/apb_capture/apb_slave.v || { echo "apb-capture-check: a flop of the netlist is not modelled"; exit 1; }
	@grep -q "crossing_flop " $(SIM_BUILD)/apb_capture/apb_slave.v || { echo "apb-capture-check: no flop in the netlist"; exit 1; }
	$(SIM_PIN) iverilog -g2012 -s apb_capture_tb -o $(SIM_BUILD)/apb_capture/sim.vvp rtl/calmar_pkg.sv tests/apb_capture_tb.sv \
	  rtl/common/synchronizer.sv rtl/common/reset_sync.sv $(REG_FILE_RTL) $(SIM_BUILD)/apb_capture/apb_slave.v \
	  > $(SIM_BUILD)/apb_capture/build.log 2>&1 || { tail -20 $(SIM_BUILD)/apb_capture/build.log; exit 1; }
	$(SIM_PIN) vvp -n $(SIM_BUILD)/apb_capture/sim.vvp > $(SIM_BUILD)/apb_capture/run.log 2>&1 || true
	@grep -E "^(FAIL|trials|APB CAPTURE)" $(SIM_BUILD)/apb_capture/run.log || true
	@grep -q "^APB CAPTURE PASS" $(SIM_BUILD)/apb_capture/run.log

# Both checks must fail on the designs that they were written against: the
# pulse synchronizer that crossed the unregistered receive reset, and the APB
# side that took the response error straight from core_clk with a response
# word cleared by the core reset.
.PHONY: crossing-checks-bad

crossing-checks-bad:
	@mkdir -p $(SIM_BUILD)
	! $(MAKE) --no-print-directory pulse-sync-check SIM_BUILD=$(SIM_BUILD)/bad PULSE_SYNC_RTL=tests/cases/pulse_sync_unordered.sv \
	  > $(SIM_BUILD)/pulse_sync_bad.log 2>&1
	grep -q "^PULSE SYNC FAIL" $(SIM_BUILD)/bad/pulse_sync/run.log
	! $(MAKE) --no-print-directory apb-capture-check SIM_BUILD=$(SIM_BUILD)/bad APB_SLAVE_RTL=tests/cases/apb_slave_unsynchronized.sv \
	  REG_FILE_RTL=tests/cases/reg_file_reset_response.sv > $(SIM_BUILD)/apb_capture_bad.log 2>&1
	grep -q "^APB CAPTURE FAIL" $(SIM_BUILD)/bad/apb_capture/run.log
	@echo "crossing-checks-bad: both checks failed on the old designs, as expected"
