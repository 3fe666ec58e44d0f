STA_LEVELS := lane_east lane_north calmar_ll
STA_PARTITIONS := lane_east lane_north
STA_CORNERS := slow fast
STA_MODES := func shift
STA_OUT := build/sta_checks
SIGNOFF_OUT ?= build/signoff

# cpu use
STA_CPUS ?= 6
STA_TIMEOUT ?= 1h
STA_RUN := taskset -c $(STA_CPUS) timeout $(STA_TIMEOUT)

# inputs
# The checks read the final layouts, with the netlists and SPEF that sign-off
# extracted from them; % stands for sign-off's corner (SS or FF). With
# STA_STAGE=placed they read the placed databases, whose parasitics are
# estimated from the placement, and whose clocks have no tree yet.
STA_STAGE ?= final
ifeq ($(STA_STAGE),placed)
sta_spef =
sta_netlist = build/$(1)/placed.v
sta_flat_spef = $(STA_OUT)/$(1)/estimated.spef
else
sta_spef = $(SIGNOFF_OUT)/$(1)/parasitics/%.spef
sta_netlist = $(SIGNOFF_OUT)/$(1)/layout/final.v
sta_flat_spef = $(SIGNOFF_OUT)/$(1)/parasitics/%.spef
endif
sta_sdc = constraints/$(if $(filter calmar_ll,$(1)),calmar_ll,lane)_$(2).sdc
STA_NETLISTS = $(foreach level,$(STA_LEVELS),$(call sta_netlist,$(level)))
STA_FLAT_SPEF = $(call sta_flat_spef,calmar_ll) u_lane0=$(call sta_flat_spef,lane_east) u_lane1=$(call sta_flat_spef,lane_east) \
  u_lane2=$(call sta_flat_spef,lane_north) u_lane3=$(call sta_flat_spef,lane_north)
STA_FLAT_INPUTS = $(if $(filter placed,$(STA_STAGE)),$(foreach level,$(STA_LEVELS),$(call sta_flat_spef,$(level))))

# in a shell loop over corners: the corner's SPEF
corner_spef = tag=$$([ $$corner = slow ] && echo SS || echo FF); spef='$(1)'; spef=$${spef//\%/$$tag}

.PHONY: sta-checks sta-checks-bad gray-bus clock-tree flat-timing slvt utilization ir-sum \
  gray-bus-bad clock-tree-bad flat-timing-bad slvt-bad utilization-bad ir-sum-bad \
  $(foreach level,$(STA_LEVELS),clock-tree-$(level) slvt-$(level) utilization-$(level)) \
  $(foreach level,$(STA_PARTITIONS),gray-bus-$(level))

# estimated parasitics of a placed level, for the flat runs
$(STA_OUT)/%/estimated.spef: build/%/placed.odb
	@mkdir -p $(@D)
	printf '%s\n' 'read_liberty $$::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz' \
	  'read_db $<' 'source $$::env(FLOW_HOME)/platforms/asap7/setRC.tcl' 'set_wire_rc -clock -layer M5' \
	  'estimate_parasitics -placement -spef_file $@' > $(@D)/estimate.tcl
	$(STA_RUN) openroad -no_init -exit $(@D)/estimate.tcl > $(@D)/estimate.log 2>&1

# Gray pointer buses, the hand-off report
define gray_rules
gray-bus-$(1):
	@mkdir -p build/$(1)/reports $(STA_OUT)/$(1)
	@rm -f build/$(1)/reports/gray_bus.rpt
	@status=0; for corner in $(STA_CORNERS); do $$(call corner_spef,$(call sta_spef,$(1))); \
	  DATABASE=build/$(1)/$(STA_STAGE).odb SPEF=$$$$spef CORNER=$$$$corner SDC=$(call sta_sdc,$(1),func) \
	  REPORT=build/$(1)/reports/gray_bus.rpt $(STA_RUN) openroad -no_init -exit scripts/gray_bus_report.tcl \
	  > $(STA_OUT)/$(1)/gray_bus_$$$$corner.log 2>&1 || status=1; \
	  grep -h "^FAIL\|^note\|^Gray" $(STA_OUT)/$(1)/gray_bus_$$$$corner.log; done; \
	cat build/$(1)/reports/gray_bus.rpt; exit $$$$status
endef
$(foreach level,$(STA_PARTITIONS),$(eval $(call gray_rules,$(level))))
gray-bus: $(foreach level,$(STA_PARTITIONS),gray-bus-$(level))

# clock trees: partitions alone in openroad, the top flat in sta
define clock_tree_rules
clock-tree-$(1):
	@mkdir -p build/$(1)/reports $(STA_OUT)/$(1)
	@rm -f build/$(1)/reports/clock_tree.rpt
	@status=0; for mode in $(STA_MODES); do for corner in $(STA_CORNERS); do \
	  log=$(STA_OUT)/$(1)/clock_tree_$$$${mode}_$$$$corner.log; $$(call corner_spef,$(call sta_spef,$(1))); \
	  DATABASE=build/$(1)/$(STA_STAGE).odb PARASITICS=$$$$spef CORNER=$$$$corner MODE=$$$$mode \
	  SDC=constraints/lane_$$$$mode.sdc REPORT=build/$(1)/reports/clock_tree.rpt \
	  $(STA_RUN) openroad -no_init -exit scripts/clock_tree_report.tcl > $$$$log 2>&1 || status=1; \
	  grep -h "^FAIL\|^note\|^clock" $$$$log; done; done; \
	cat build/$(1)/reports/clock_tree.rpt; exit $$$$status
endef
$(foreach level,$(STA_PARTITIONS),$(eval $(call clock_tree_rules,$(level))))

clock-tree-calmar_ll: $(STA_FLAT_INPUTS)
	@mkdir -p build/calmar_ll/reports $(STA_OUT)/calmar_ll
	@rm -f build/calmar_ll/reports/clock_tree.rpt
	@status=0; for mode in $(STA_MODES); do for corner in $(STA_CORNERS); do \
	  log=$(STA_OUT)/calmar_ll/clock_tree_$${mode}_$$corner.log; $(call corner_spef,$(STA_FLAT_SPEF)); \
	  NETLISTS="$(STA_NETLISTS)" DESIGN=calmar_ll PARASITICS="$$spef" CORNER=$$corner MODE=$$mode \
	  SDC=constraints/calmar_ll_$$mode.sdc REPORT=build/calmar_ll/reports/clock_tree.rpt \
	  $(STA_RUN) sta -no_init -exit scripts/clock_tree_report.tcl > $$log 2>&1 || status=1; \
	  grep -h "^FAIL\|^note\|^clock" $$log; done; done; \
	cat build/calmar_ll/reports/clock_tree.rpt; exit $$status

clock-tree: $(foreach level,$(STA_LEVELS),clock-tree-$(level))

# flat timing of both levels, a session for each mode and corner
# The kit's sequential views pass no rising edge through a clock gate whose SE
# is held at 1, which would leave every gated register unclocked in shift
# mode, so the runs read the copies that the hand-off rules make.
STA_SEQUENTIAL_LIBERTY = $(foreach corner,$(STA_CORNERS),$(filter %_nldm_220123.lib,$(call handoff_kit_libs,$(corner))))
# Each partition's exceptions of the mode are applied to its instances.
STA_FLAT_PARTITION_SDC = $(foreach level,$(STA_PARTITIONS),$(level)=$(call sta_sdc,$(level),$$mode))
flat-timing: $(STA_FLAT_INPUTS)
	@mkdir -p build/calmar_ll/reports $(STA_OUT)/calmar_ll
	@status=0; for mode in $(STA_MODES); do for corner in $(STA_CORNERS); do \
	  log=$(STA_OUT)/calmar_ll/flat_timing_$${mode}_$$corner.log; $(call corner_spef,$(STA_FLAT_SPEF)); \
	  NETLISTS="$(STA_NETLISTS)" DESIGN=calmar_ll PARASITICS="$$spef" CORNER=$$corner MODE=$$mode \
	  SDC=constraints/calmar_ll_$$mode.sdc PARTITION_SDC="$(STA_FLAT_PARTITION_SDC)" \
	  SEQUENTIAL_LIBERTY="$(STA_SEQUENTIAL_LIBERTY)" \
	  REPORT=build/calmar_ll/reports/flat_timing_$${mode}_$$corner.rpt \
	  $(STA_RUN) sta -no_init -exit scripts/flat_timing.tcl > $$log 2>&1 || status=1; \
	  grep -h "^FAIL\|^note\|^setup\|^hold\|^flat" $$log; done; done; exit $$status

# SLVT share and utilization, from the databases
define level_check_rules
slvt-$(1):
	DATABASE=build/$(1)/$(STA_STAGE).odb $(STA_RUN) openroad -no_init -exit scripts/slvt_share.tcl

utilization-$(1):
	START_DATABASE=build/$(1)/placed.odb END_DATABASE=build/$(1)/$(STA_STAGE).odb \
	  $(STA_RUN) openroad -no_init -exit scripts/utilization.tcl
endef
$(foreach level,$(STA_LEVELS),$(eval $(call level_check_rules,$(level))))
slvt: $(foreach level,$(STA_LEVELS),slvt-$(level))
utilization: $(foreach level,$(STA_LEVELS),utilization-$(level))

# static drop of both levels, from sign-off's reports
ir-sum:
	TOP_REPORT=$(SIGNOFF_OUT)/calmar_ll/report.json \
	  PARTITION_REPORTS="$(foreach level,$(STA_PARTITIONS),$(SIGNOFF_OUT)/$(level)/report.json)" tclsh scripts/ir_sum.tcl

sta-checks: gray-bus clock-tree flat-timing slvt utilization ir-sum

# bad inputs
# Each check must refuse its bad input in tests/cases with the message below.
expect_failure = mkdir -p $(STA_OUT)/bad; \
  if $(1) > $(STA_OUT)/bad/$(2).log 2>&1; then echo "$(2): the check passed a bad input"; exit 1; fi; \
  for line in $(3); do grep -q "$$line" $(STA_OUT)/bad/$(2).log || { echo "$(2): missing $$line"; cat $(STA_OUT)/bad/$(2).log; exit 1; }; done; \
  echo "$(2): refused as expected"

gray-bus-bad:
	@$(call expect_failure,DATABASE=tests/cases/gray_bus_bad.v DESIGN=gray_bus_bad SPEF=tests/cases/gray_bus_bad.spef \
	  CORNER=slow SDC=tests/cases/gray_bus_bad.sdc $(STA_RUN) openroad -no_init -exit scripts/gray_bus_report.tcl,gray_bus, \
	  'FAIL u_lane.u_elastic_buffer.u_write_pointer at slow: spread' 'FAIL u_lane.u_tx_fifo.u_read_pointer at slow: launch to D')

clock-tree-bad:
	@$(call expect_failure,NETLISTS=tests/cases/clock_tree_bad.v DESIGN=lane_clock_bad PARASITICS=tests/cases/clock_tree_bad.spef \
	  CORNER=slow MODE=func SDC=tests/cases/clock_tree_bad.sdc $(STA_RUN) sta -no_init -exit scripts/clock_tree_report.tcl,clock_tree, \
	  'FAIL core_clk at slow/func: insertion' 'FAIL core_clk at slow/func: skew' 'FAIL clock slew of core_clk')

flat-timing-bad:
	@$(call expect_failure,NETLISTS=tests/cases/flat_timing_bad.v DESIGN=flat_bad \
	  PARASITICS="tests/cases/flat_timing_bad_top.spef u_lane0=tests/cases/flat_timing_bad_lane.spef" \
	  CORNER=slow MODE=func SDC=tests/cases/flat_timing_bad.sdc PARTITION_SDC=flat_bad_lane=tests/cases/flat_timing_bad_lane.sdc \
	  $(STA_RUN) sta -no_init -exit scripts/flat_timing.tcl,flat_timing, \
	  'note u_lane0: 1 exception commands of .* applied' '3 clock and port commands dropped' \
	  'FAIL setup slack at slow/func is .* at u_lane0/u_capture/D')

slvt-bad:
	@$(call expect_failure,DATABASE=tests/cases/slvt_heavy.v DESIGN=slvt_heavy \
	  $(STA_RUN) openroad -no_init -exit scripts/slvt_share.tcl,slvt,'FAIL slvt: 75.0% of the 4 cells')

utilization-bad:
	@$(call expect_failure,START_DATABASE=tests/cases/utilization_bad_top.def LEFS=tests/cases/utilization_bad_blocks.lef \
	  $(STA_RUN) openroad -no_init -exit scripts/utilization.tcl,utilization, \
	  'FAIL utilization of calmar_ll at placement is 26.0%' 'FAIL channel between u_lane0 and u_lane1 is 25.00 um')

ir-sum-bad:
	@$(call expect_failure,TOP_REPORT=tests/cases/ir_bad_top.json PARTITION_REPORTS=tests/cases/ir_bad_lane.json \
	  tclsh scripts/ir_sum.tcl,ir_sum,'FAIL ir: VDD drops 3.150% over both levels')

sta-checks-bad: gray-bus-bad clock-tree-bad flat-timing-bad slvt-bad utilization-bad ir-sum-bad
