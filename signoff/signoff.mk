SIGNOFF_LEVELS := lane_east lane_north calmar_ll
SIGNOFF_CORES ?= 4
CI_OUT := build/ci
CI_STREAMS ?= 2
CI_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

# databases judged before routing: the lanes as the CI flow places them, the top as synthesized
EARLY_DATABASE_lane_east ?= build/lane_east/global_place.odb
EARLY_DATABASE_lane_north ?= build/lane_north/global_place.odb
EARLY_DATABASE_calmar_ll ?= build/calmar_ll/synth.v
FLOORPLAN_STAGE ?= global_place
FLOORPLAN_LEVELS ?= $(SIGNOFF_LEVELS)

.PHONY: ci ci-function ci-physical early check-floorplan check-floorplan-bad signoff bench-calmar_ll \
  $(foreach level,$(SIGNOFF_LEVELS),design-$(level) early-$(level) check-floorplan-$(level) signoff-$(level))

# function
define function_rules
design-$(1):
	signoff run signoff/$(1).toml --only lock,design,bench --out build/signoff_ci/design_$(1) -j $(SIGNOFF_CORES)
endef
$(foreach level,$(SIGNOFF_LEVELS),$(eval $(call function_rules,$(level))))

# The top's design holds the partitions' RTL, so its coverage and its draw of
# mutants take in every module.
MUTANT_CORES ?= 6
bench-calmar_ll:
	signoff run signoff/calmar_ll.toml --only lock,design,bench,coverage,mutants --out build/signoff_ci/bench_calmar_ll -j $(MUTANT_CORES)

# constraints and taps before routing
define early_rules
early-$(1):
	signoff run signoff/$(1).toml --early $$(EARLY_DATABASE_$(1)) --out build/signoff_ci/early_$(1) -j $(SIGNOFF_CORES)
endef
$(foreach level,$(SIGNOFF_LEVELS),$(eval $(call early_rules,$(level))))
early: $(foreach level,$(SIGNOFF_LEVELS),early-$(level))

# floorplan and scan targets
define floorplan_rules
check-floorplan-$(1):
	DATABASE=build/$(1)/$(FLOORPLAN_STAGE).odb openroad -no_init -exit scripts/check_floorplan.tcl
endef
$(foreach level,$(SIGNOFF_LEVELS),$(eval $(call floorplan_rules,$(level))))
check-floorplan: $(foreach level,$(FLOORPLAN_LEVELS),check-floorplan-$(level))

# The script must refuse a lane with a PHY pin on its core face, a pin above M5
# and a chain across two clocks; pending rows are left out so that none can excuse it.
check-floorplan-bad:
	@mkdir -p build/signoff_ci
	@if DATABASE=tests/cases/floorplan_bad_lane.def PENDING=/dev/null openroad -no_init -exit scripts/check_floorplan.tcl \
	    > build/signoff_ci/floorplan_bad.log 2>&1; then \
	  echo "the floorplan check passed a bad lane"; exit 1; fi
	@for line in "FAIL pins: .*phy_rx_data" "FAIL layers: .*rxl_marker on M6" "FAIL chains: .*clocked by core_clk and rx_rclk"; do \
	  grep -q "$$line" build/signoff_ci/floorplan_bad.log || { echo "missing: $$line"; cat build/signoff_ci/floorplan_bad.log; exit 1; }; done
	@echo "the floorplan check refused the bad lane"

# whole runs, on the layout that the flow has built
# Each level is built to GDS first; the top needs the partitions' views and layouts.
signoff_inputs = $(if $(filter calmar_ll,$(1)),final-calmar_ll,final-$(1) abstract-$(1))

define signoff_rules
signoff-$(1): $(call signoff_inputs,$(1))
	signoff run signoff/$(1).toml -j $(SIGNOFF_CORES)
endef
$(foreach level,$(SIGNOFF_LEVELS),$(eval $(call signoff_rules,$(level))))
# Every own check runs, and the target fails at the end if any of them failed.
OWN_CHECKS := sta-checks reset-x-check scan-shift bench-seeds replay-latency lane-elastic-check pulse-sync-check \
  apb-capture-check handoff
signoff: $(foreach level,$(SIGNOFF_LEVELS),signoff-$(level))
	@status=0; \
	$(CI_MAKE) check-floorplan FLOORPLAN_STAGE=placed || status=1; \
	for check in $(OWN_CHECKS); do $(CI_MAKE) $$check || { echo "signoff: $$check failed"; status=1; }; done; \
	exit $$status

# continuous integration
# Each item runs to its end and leaves one line in results.txt; an item with no line failed.
CI_FUNCTION := bench-calmar_ll design-lane_east design-lane_north gray-check reset-x-check reset-x-check-bad \
  lane-elastic-check pulse-sync-check apb-capture-check crossing-checks-bad
CI_PHYSICAL := ci-flow early-lane_east check-floorplan-lane_east \
  global-place-lane_north early-lane_north check-floorplan-lane_north \
  synth-calmar_ll early-calmar_ll check-floorplan-bad sta-checks-bad scan-shift-bad \
  gds-merge-bad

CI_ITEMS_ci-function := $(CI_FUNCTION)
CI_ITEMS_ci-physical := $(CI_PHYSICAL)

ci-function ci-physical:
	@for item in $(CI_ITEMS_$@); do \
	  start=$$(date +%s); \
	  if $(CI_MAKE) $$item > $(CI_OUT)/$$item.log 2>&1; then result=PASS; else result=FAIL; fi; \
	  echo "$$result $$item $$(( $$(date +%s) - start )) s" | tee -a $(CI_OUT)/results.txt; \
	  if [ $$result = FAIL ]; then tail -25 $(CI_OUT)/$$item.log; fi; \
	done

ci:
	@rm -rf $(CI_OUT) && mkdir -p $(CI_OUT)
	@$(CI_MAKE) -j$(CI_STREAMS) ci-function ci-physical
	@passed=0; failed=0; \
	for item in $(CI_FUNCTION) $(CI_PHYSICAL); do \
	  if grep -qx "PASS $$item .*" $(CI_OUT)/results.txt; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed" > $(CI_OUT)/summary.txt; \
	cat $(CI_OUT)/summary.txt; \
	[ $$failed -eq 0 ]
