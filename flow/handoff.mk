HANDOFF := build/handoff
HANDOFF_LEVELS := lane_east lane_north calmar_ll
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift

# cpu use
HANDOFF_CPUS ?= 0-3
HANDOFF_THREADS ?= 4
HANDOFF_TIMEOUT ?= 1h
HANDOFF_RUN := taskset -c $(HANDOFF_CPUS) timeout $(HANDOFF_TIMEOUT)

# The hand-off reads the final databases and GDS as they stand. They are no
# prerequisites of these rules, so a hand-off never rebuilds a flow stage;
# the hash of each database decides whether its views are written again.
handoff_top_layer = $(if $(filter calmar_ll,$(1)),M7,M5)
handoff_power_layers = $(if $(filter calmar_ll,$(1)),M8 M9,M5)
handoff_sdc_source = constraints/$(if $(filter calmar_ll,$(1)),calmar_ll,lane)_$(2).sdc
handoff_tag = $(if $(filter slow,$(1)),SS,$(if $(filter fast,$(1)),FF,TT))
HANDOFF_LIBERTY := $(HANDOFF)/liberty
HANDOFF_CONSTRAINTS := $(sort $(wildcard constraints/*.sdc constraints/*.tcl))
handoff_kit_libs = $(foreach vt,LVT RVT SLVT,$(foreach group,AO_$(vt)_%_nldm_211120.lib.gz INVBUF_$(vt)_%_nldm_220122.lib.gz \
  OA_$(vt)_%_nldm_211120.lib.gz SIMPLE_$(vt)_%_nldm_211120.lib.gz,\
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(subst %,$(call handoff_tag,$(1)),$(group))) \
  $(HANDOFF_LIBERTY)/asap7sc7p5t_SEQ_$(vt)_$(call handoff_tag,$(1))_nldm_220123.lib)
handoff_lib_name = $(HANDOFF)/$(1)/$(1)_$(if $(filter shift,$(2)),shift_)$(3).lib
handoff_macro_libs = $(if $(filter calmar_ll,$(1)),$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib \
  $(foreach lane,$(LANES),$(call handoff_lib_name,$(lane),$(2),$(3))))

# sequential cells
# OpenSTA takes a clock gate's conditional CLK to GCLK arc, which has only a
# falling table, once SE is held at 1 and then drops the unconditional arc, so
# in shift mode no rising edge passes a clock gate and every gated register
# loses its clock. The copy takes that condition off, as sign-off's own copy
# of the cell views does.
$(HANDOFF_LIBERTY)/%.lib: $(FLOW_HOME)/platforms/asap7/lib/NLDM/%.lib
	@mkdir -p $(@D)
	awk '/timing_type : combinational_fall;/ { fall = 1; print; next } \
	  fall && /when : "\(ENA\) \+ \(!ENA \* SE\)";/ { fall = 0; taken++; next } { fall = 0; print } \
	  END { if (!taken) { print "no clock gate arc in " FILENAME > "/dev/stderr"; exit 1 } }' $< > $@.new
	mv $@.new $@

.PHONY: handoff gray-report gray-report-bad handoff-pins-bad handoff-sdc-bad $(foreach level,$(HANDOFF_LEVELS),handoff-$(level))

define handoff_rules
handoff-$(1): $(HANDOFF)/$(1)/$(1).lef $(HANDOFF)/$(1)/$(1).gds $(HANDOFF)/$(1)/$(1).v \
  $(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(HANDOFF_MODES),$(call handoff_lib_name,$(1),$(mode),$(corner)) \
  $(HANDOFF)/$(1)/sdc/$(1)_$(mode)_$(corner).sdc))

# abstract and pin table, then the table against the LEF
$(HANDOFF)/$(1)/views.hash: FORCE
	$$(call hash_inputs,build/$(1)/final.odb scripts/handoff/physical_views.tcl scripts/handoff/pin_sides.tcl scripts/handoff/check_pins.tcl)

$(HANDOFF)/$(1)/$(1).lef: $(HANDOFF)/$(1)/views.hash
	@test -f build/$(1)/final.odb || { echo "FAIL build/$(1)/final.odb is missing"; exit 1; }
	LEVEL=$(1) DATABASE=build/$(1)/final.odb OUT=$(HANDOFF)/$(1) OBSTRUCTION_TOP=$(call handoff_top_layer,$(1)) \
	  POWER_LAYERS="$(call handoff_power_layers,$(1))" $(HANDOFF_RUN) openroad -no_init -exit scripts/handoff/physical_views.tcl \
	  > $(HANDOFF)/$(1)/logs/views.log 2>&1 || { tail -20 $(HANDOFF)/$(1)/logs/views.log; exit 1; }
	LEVEL=$(1) LEF=$$@ TABLE=$(HANDOFF)/$(1)/$(1)_pins.txt $(HANDOFF_RUN) openroad -no_init -exit scripts/handoff/check_pins.tcl \
	  > $(HANDOFF)/$(1)/logs/check_pins.log 2>&1 || { grep "^FAIL\|rror" $(HANDOFF)/$(1)/logs/check_pins.log | head -20; rm -f $$@; exit 1; }
	@tail -1 $(HANDOFF)/$(1)/logs/check_pins.log

$(HANDOFF)/$(1)/$(1)_pins.txt: $(HANDOFF)/$(1)/$(1).lef ;

# netlists and parasitics
$(HANDOFF)/$(1)/netlists.hash: FORCE
	$$(call hash_inputs,build/$(1)/final.odb scripts/handoff/netlists.tcl)

$(HANDOFF)/$(1)/$(1).v: $(HANDOFF)/$(1)/netlists.hash
	@test -f build/$(1)/final.odb || { echo "FAIL build/$(1)/final.odb is missing"; exit 1; }
	LEVEL=$(1) DATABASE=build/$(1)/final.odb OUT=$(HANDOFF)/$(1) $(HANDOFF_RUN) openroad -no_init -threads $(HANDOFF_THREADS) \
	  -exit scripts/handoff/netlists.tcl > $(HANDOFF)/$(1)/logs/netlists.log 2>&1 || { tail -20 $(HANDOFF)/$(1)/logs/netlists.log; exit 1; }

$(HANDOFF)/$(1)/$(1).pg.v $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/spef/$(1)_$(corner).spef): $(HANDOFF)/$(1)/$(1).v ;

# layout
$(HANDOFF)/$(1)/gds.hash: FORCE
	$$(call hash_inputs,build/$(1)/final.gds scripts/handoff/gds_cells.py)

$(HANDOFF)/$(1)/$(1).gds: $(HANDOFF)/$(1)/gds.hash
	@test -f build/$(1)/final.gds || { echo "FAIL build/$(1)/final.gds is missing"; exit 1; }
	cp build/$(1)/final.gds $$@
	$(HANDOFF_RUN) klayout -zz -rd gds=$$@ -rd design=$(1) \
	  -rd allow_empty="$(if $(filter calmar_ll,$(1)),fakeram_256x128)" -rd required="$(if $(filter calmar_ll,$(1)),$(LANES))" \
	  -r scripts/handoff/gds_cells.py > $(HANDOFF)/$(1)/logs/gds.log 2>&1 || { cat $(HANDOFF)/$(1)/logs/gds.log; rm -f $$@; exit 1; }
	@grep "^gds\|^note" $(HANDOFF)/$(1)/logs/gds.log

# constraints of each mode, resolved at each corner and read back in OpenSTA
$(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(HANDOFF_MODES),
$(HANDOFF)/$(1)/sdc/$(1)_$(mode)_$(corner).sdc: $(HANDOFF)/$(1)/$(1).v $(HANDOFF_CONSTRAINTS) \
  scripts/handoff/write_sdc.tcl scripts/handoff/check_sdc.tcl $(call handoff_kit_libs,$(corner)) $(call handoff_macro_libs,$(1),$(mode),$(corner))
	@mkdir -p $$(@D)
	LEVEL=$(1) CORNER=$(corner) MODE=$(mode) DATABASE=build/$(1)/final.odb SPEF=$(HANDOFF)/$(1)/spef/$(1)_$(corner).spef \
	  SDC=$(call handoff_sdc_source,$(1),$(mode)) LIBERTY="$(call handoff_kit_libs,$(corner)) $(call handoff_macro_libs,$(1),$(mode),$(corner))" \
	  OUT=$$@ $(HANDOFF_RUN) openroad -no_init -exit scripts/handoff/write_sdc.tcl > $(HANDOFF)/$(1)/logs/sdc_$(mode)_$(corner).log 2>&1 \
	  || { grep -A5 "^FAIL\|rror" $(HANDOFF)/$(1)/logs/sdc_$(mode)_$(corner).log | head -20; rm -f $$@; exit 1; }
	LEVEL=$(1) SDC=$$@ NETLIST=$(HANDOFF)/$(1)/$(1).v \
	  LIBERTY="$(call handoff_kit_libs,$(corner)) $(call handoff_macro_libs,$(1),$(mode),$(corner))" \
	  $(HANDOFF_RUN) sta -no_init -exit scripts/handoff/check_sdc.tcl > $(HANDOFF)/$(1)/logs/check_sdc_$(mode)_$(corner).log 2>&1 \
	  || { grep "^FAIL" $(HANDOFF)/$(1)/logs/check_sdc_$(mode)_$(corner).log | head -20; rm -f $$@; exit 1; }
	@tail -1 $(HANDOFF)/$(1)/logs/check_sdc_$(mode)_$(corner).log
))

# timing views, one corner a session
# The functional view is the level's view. A shift view is written too,
# because the top's shift constraints reach the partitions' scan pins, which
# have no arc in a functional view.
$(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(HANDOFF_MODES),
$(call handoff_lib_name,$(1),$(mode),$(corner)): $(HANDOFF)/$(1)/sdc/$(1)_$(mode)_$(corner).sdc scripts/handoff/write_liberty.tcl \
  $(call handoff_kit_libs,$(corner)) $(call handoff_macro_libs,$(1),$(mode),$(corner))
	LEVEL=$(1) CORNER=$(corner) MODE=$(mode) DATABASE=build/$(1)/final.odb SPEF=$(HANDOFF)/$(1)/spef/$(1)_$(corner).spef \
	  SDC=$(HANDOFF)/$(1)/sdc/$(1)_$(mode)_$(corner).sdc \
	  LIBERTY="$(call handoff_kit_libs,$(corner)) $(call handoff_macro_libs,$(1),$(mode),$(corner))" OUT=$$@ \
	  $(HANDOFF_RUN) openroad -no_init -exit scripts/handoff/write_liberty.tcl > $(HANDOFF)/$(1)/logs/liberty_$(mode)_$(corner).log 2>&1 \
	  || { grep "^FAIL\|rror" $(HANDOFF)/$(1)/logs/liberty_$(mode)_$(corner).log | head -20; rm -f $$@; exit 1; }
	@grep "^view\|^note" $(HANDOFF)/$(1)/logs/liberty_$(mode)_$(corner).log
))
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_rules,$(level))))

# The lead's signoff target can end with this one.
handoff: $(foreach level,$(HANDOFF_LEVELS),handoff-$(level)) gray-report

# Gray pointer buses of the whole macro, flat, in both modes at SS and FF
GRAY_OUT := $(HANDOFF)/gray
GRAY_CORNERS := slow fast
GRAY_RTL = $(call rtl_files,calmar_ll)
GRAY_NETLISTS = $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF)/$(level)/$(level).v)
gray_parasitics = $(HANDOFF)/calmar_ll/spef/calmar_ll_$(1).spef u_lane0=$(HANDOFF)/lane_east/spef/lane_east_$(1).spef \
  u_lane1=$(HANDOFF)/lane_east/spef/lane_east_$(1).spef u_lane2=$(HANDOFF)/lane_north/spef/lane_north_$(1).spef \
  u_lane3=$(HANDOFF)/lane_north/spef/lane_north_$(1).spef
# Yosys elaborates the RTL and lists every gray_pointer instance with the
# width of its Gray register, so a bus that the netlist lost is still expected.
gray_pointers = mkdir -p $(dir $(2)) && $(HANDOFF_RUN) yosys -q -p "read_liberty -lib \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib; \
  read_slang $(1) --top $(3) --keep-hierarchy; hierarchy -top $(3); setattr -set gray_bus 1 gray_pointer*/w:gray_q; flatten; \
  tee -q -o $(2) dump a:gray_bus" > $(2).log 2>&1 || { cat $(2).log; exit 1; }

$(GRAY_OUT)/rtl_pointers.txt: $(GRAY_RTL)
	$(call gray_pointers,$(GRAY_RTL),$@,calmar_ll)

define gray_rules
$(GRAY_OUT)/rows_$(1)_$(2).txt: $(GRAY_NETLISTS) \
  scripts/handoff/gray_report.tcl scripts/gray_bus_measure.tcl scripts/flat_timing.tcl \
  $(HANDOFF_CONSTRAINTS) $(filter %_nldm_220123.lib,$(call handoff_kit_libs,$(2)))
	@mkdir -p $$(@D)
	NETLISTS="$(GRAY_NETLISTS)" DESIGN=calmar_ll PARASITICS="$(call gray_parasitics,$(2))" CORNER=$(2) MODE=$(1) \
	  SEQUENTIAL_LIBERTY="$(filter %_nldm_220123.lib,$(call handoff_kit_libs,$(2)))" \
	  SDC=constraints/calmar_ll_$(1).sdc PARTITION_SDC="$(foreach lane,$(LANES),$(lane)=constraints/lane_$(1).sdc)" \
	  ROWS=$$@.new $(HANDOFF_RUN) sta -no_init -exit scripts/handoff/gray_report.tcl > $(GRAY_OUT)/gray_$(1)_$(2).log 2>&1 \
	  || { grep "^FAIL" $(GRAY_OUT)/gray_$(1)_$(2).log | head -20; exit 1; }
	mv $$@.new $$@
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(GRAY_CORNERS),$(eval $(call gray_rules,$(mode),$(corner)))))

gray-report: $(GRAY_OUT)/rtl_pointers.txt $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(GRAY_CORNERS),$(GRAY_OUT)/rows_$(mode)_$(corner).txt))
	DESIGN=calmar_ll EXPECTED=$(GRAY_OUT)/rtl_pointers.txt MODES="$(HANDOFF_MODES)" CORNERS="$(GRAY_CORNERS)" \
	  ROWS="$(filter $(GRAY_OUT)/rows_%,$^)" REPORT=$(GRAY_OUT)/gray_bus_report.txt tclsh scripts/handoff/gray_table.tcl

# bad inputs
# The small flat design in tests/cases declares three pointers in its RTL;
# its netlist synchronizes two, one spread too wide and one launched too late.
GRAY_BAD := $(GRAY_OUT)/bad
gray-report-bad:
	@$(call gray_pointers,tests/cases/gray_report_bad.sv rtl/lane/gray_pointer.sv,$(GRAY_BAD)/rtl_pointers.txt,gray_report_bad)
	@NETLISTS="tests/cases/gray_bus_bad.v tests/cases/gray_report_bad.v" DESIGN=gray_report_bad \
	  PARASITICS="u_lane0=tests/cases/gray_bus_bad.spef" CORNER=slow MODE=func SDC=tests/cases/gray_report_bad.sdc \
	  ROWS=$(GRAY_BAD)/rows.txt $(HANDOFF_RUN) sta -no_init -exit scripts/handoff/gray_report.tcl > $(GRAY_BAD)/measure.log 2>&1 \
	  || { echo "gray_report: the measurement of the bad case did not run"; cat $(GRAY_BAD)/measure.log; exit 1; }
	@$(call expect_failure,DESIGN=gray_report_bad EXPECTED=$(GRAY_BAD)/rtl_pointers.txt MODES=func CORNERS=slow \
	  ROWS=$(GRAY_BAD)/rows.txt REPORT=$(GRAY_BAD)/report.txt tclsh scripts/handoff/gray_table.tcl,gray_report, \
	  'FAIL u_lane0.u_lane.u_elastic_buffer.u_write_pointer at slow/func: spread' \
	  'FAIL u_lane0.u_lane.u_tx_fifo.u_read_pointer at slow/func: launch to synchronizer' \
	  'FAIL u_lane0.u_lane.u_tx_fifo.u_write_pointer at slow/func: declared in the RTL but missing')

# The pin table in tests/cases disagrees with its LEF in a side and an
# offset, and each lists a pin that the other lacks.
handoff-pins-bad:
	@$(call expect_failure,LEVEL=pin_order_bad LEF=tests/cases/pin_order_bad.lef TABLE=tests/cases/pin_order_bad_pins.txt \
	  $(HANDOFF_RUN) openroad -no_init -exit scripts/handoff/check_pins.tcl,handoff_pins, \
	  'FAIL a_in: side east in the table' 'FAIL c_in: offset 6.000 in the table' \
	  'FAIL d_out is in the LEF but not in the table' 'FAIL e_in is in the table but not in the LEF')

# The constraints in tests/cases source a tool's file, name a port that the
# netlist lacks and leave an output without a budget.
handoff-sdc-bad: $(call handoff_kit_libs,slow)
	@$(call expect_failure,LEVEL=handoff_sdc_bad SDC=tests/cases/handoff_sdc_bad.sdc NETLIST=tests/cases/handoff_sdc_bad.v \
	  LIBERTY="$(call handoff_kit_libs,slow)" $(HANDOFF_RUN) sta -no_init -exit scripts/handoff/check_sdc.tcl,handoff_sdc, \
	  'FAIL tests/cases/handoff_sdc_bad.sdc is not resolved' \
	  "FAIL tests/cases/handoff_sdc_bad.sdc: STA-366 port 'scan_out' not found" \
	  'FAIL 1 unconstrained endpoints' 'for example spare_out')

# the project's flat timing reads the same sequential views
flat-timing: $(STA_SEQUENTIAL_LIBERTY)
