LEVELS := lane_east lane_north calmar_ll
LANES := lane_east lane_north
CORNERS := slow typical fast

REPO_ROOT := $(abspath .)
BUILD_ROOT := $(REPO_ROOT)/build
FLOW_HOME ?= /opt/orfs/flow
# the check scripts read it from the environment
export FLOW_HOME

LANE_RTL ?= rtl/lane
TOP_RTL ?= rtl/top
LANE_FLOW_SDC ?= constraints/lane_flow.sdc
TOP_FLOW_SDC ?= constraints/calmar_ll_flow.sdc
LANE_VIEW_SDC ?= constraints/lane_func.sdc

# cpu use: one job runs on PD_THREADS threads pinned to PD_CPUS
PD_CPUS ?= 9-14
PD_THREADS ?= 6
PD_TIMEOUT ?= 6h
PIN := taskset -c $(PD_CPUS) timeout $(PD_TIMEOUT)

# The platform overwrites DONT_USE_CELLS, so it goes on the command line. Scan
# flops and clock gates stay allowed; DFFHQx4 has no scan twin.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*

rtl_files = rtl/calmar_pkg.sv $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard $(LANE_RTL)/*.sv)) \
  $(if $(filter calmar_ll,$(1)),$(sort $(wildcard $(TOP_RTL)/*.sv)))
flow_sdc = $(if $(filter calmar_ll,$(1)),$(TOP_FLOW_SDC),$(LANE_FLOW_SDC))
# The flow reads its own SDC and the files that it sources, never the mode
# constraints of sign-off.
constraint_files = $(filter-out %_func.sdc %_shift.sdc,$(sort $(wildcard $(dir $(call flow_sdc,$(1)))*.sdc $(dir $(call flow_sdc,$(1)))*.tcl)))
orfs_config = flow/asap7.mk flow/$(1).mk $(if $(filter calmar_ll,$(1)),flow/tcl/synth_registers.tcl,flow/lane.mk)
stage_env = FLOW_HOME=$(FLOW_HOME) FLOW_DIR=$(REPO_ROOT)/flow FLOW_LEVEL=$(1) \
  FLOW_BUILD=$(BUILD_ROOT)/$(1) FLOW_BUILD_ROOT=$(BUILD_ROOT) FLOW_SDC=$(REPO_ROOT)/$(call flow_sdc,$(1))
openroad_stage = cd $(BUILD_ROOT)/$(1) && $(call stage_env,$(1)) $(2) \
  $(PIN) openroad -no_init -threads $(PD_THREADS) -exit $(REPO_ROOT)/flow/tcl/$(3) \
  > $(BUILD_ROOT)/$(1)/logs/$(4).log 2>&1 || { tail -20 $(BUILD_ROOT)/$(1)/logs/$(4).log; exit 1; }

# A stage reruns when the hash of its inputs changes, not their dates, since
# the checkout is laid anew while build/ is kept.
define hash_inputs
	@mkdir -p $(@D)/logs
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

FORCE:
.PHONY: FORCE place synth floorplan abstract route final ci-flow $(foreach level,$(LEVELS),synth-$(level) floorplan-$(level) \
  pdn-$(level) global-place-$(level) place-$(level) report-$(level)) $(foreach lane,$(LANES),abstract-$(lane) \
  cts-$(lane) global-route-$(lane) route-$(lane) final-$(lane))

define level_rules
synth-$(1): build/$(1)/synth.v
floorplan-$(1): build/$(1)/floorplan.odb
pdn-$(1): build/$(1)/pdn.odb
global-place-$(1): build/$(1)/global_place.odb
place-$(1): build/$(1)/placed.odb build/$(1)/reports/place_timing.rpt build/$(1)/placed.png
report-$(1): build/$(1)/reports/place_timing.rpt

# synthesis
build/$(1)/synth.hash: FORCE
	$$(call hash_inputs,$(call rtl_files,$(1)) $(call orfs_config,$(1)),$(SYNTH_DONT_USE))

build/$(1)/synth.v: build/$(1)/synth.hash
	rm -rf build/$(1)/orfs
	$(PIN) $$(MAKE) -j1 -C $(FLOW_HOME) DESIGN_CONFIG=$(REPO_ROOT)/flow/$(1).mk REPO_ROOT=$(REPO_ROOT) \
	  WORK_HOME=$(BUILD_ROOT)/$(1)/orfs LANE_RTL=$(LANE_RTL) TOP_RTL=$(TOP_RTL) \
	  LANE_FLOW_SDC=$(LANE_FLOW_SDC) TOP_FLOW_SDC=$(TOP_FLOW_SDC) NUM_CORES=1 \
	  DONT_USE_CELLS='$(SYNTH_DONT_USE)' do-yosys-canonicalize do-yosys > build/$(1)/logs/synth.log 2>&1 \
	  || { tail -20 build/$(1)/logs/synth.log; exit 1; }
	cp build/$(1)/orfs/results/asap7/$(1)/base/1_2_yosys.v $$@
	flow/cell_count.sh build/$(1)/orfs/reports/asap7/$(1)/base/synth_stat.txt > build/$(1)/synth_cells.txt

# floorplan, power grid, placement
build/$(1)/floorplan.hash: FORCE | build/$(1)/synth.v $(if $(filter calmar_ll,$(1)),$(foreach lane,$(LANES),build/$(lane)/$(lane).lef))
	$$(call hash_inputs,build/$(1)/synth.hash flow/tcl/setup.tcl flow/tcl/scan.tcl flow/tcl/floorplan_$(if $(filter calmar_ll,$(1)),top,lane).tcl \
	  $(call constraint_files,$(1)) $(if $(filter calmar_ll,$(1)),$(foreach lane,$(LANES),build/$(lane)/abstract.hash)))

build/$(1)/floorplan.odb: build/$(1)/floorplan.hash
	$$(call openroad_stage,$(1),,floorplan_$(if $(filter calmar_ll,$(1)),top,lane).tcl,floorplan)

build/$(1)/pdn.hash: FORCE | build/$(1)/floorplan.odb
	$$(call hash_inputs,build/$(1)/floorplan.hash flow/tcl/pdn_$(if $(filter calmar_ll,$(1)),top,lane).tcl)

build/$(1)/pdn.odb: build/$(1)/pdn.hash
	$$(call openroad_stage,$(1),,pdn_$(if $(filter calmar_ll,$(1)),top,lane).tcl,pdn)

build/$(1)/global_place.hash: FORCE | build/$(1)/pdn.odb
	$$(call hash_inputs,build/$(1)/pdn.hash flow/tcl/global_place.tcl)

build/$(1)/global_place.odb: build/$(1)/global_place.hash
	$$(call openroad_stage,$(1),,global_place.tcl,global_place)

build/$(1)/placed.hash: FORCE | build/$(1)/global_place.odb
	$$(call hash_inputs,build/$(1)/global_place.hash flow/tcl/detail_place.tcl)

build/$(1)/placed.odb: build/$(1)/placed.hash
	$$(call openroad_stage,$(1),,detail_place.tcl,detail_place)

# reports and picture
build/$(1)/report.hash: FORCE | build/$(1)/placed.odb
	$$(call hash_inputs,build/$(1)/placed.hash flow/tcl/report_timing.tcl)

build/$(1)/reports/place_timing.rpt: build/$(1)/report.hash
	@mkdir -p build/$(1)/reports
	$$(call openroad_stage,$(1),,report_timing.tcl,report_timing)

build/$(1)/picture.hash: FORCE | build/$(1)/placed.odb
	$$(call hash_inputs,build/$(1)/placed.hash flow/placed_png.py)

build/$(1)/placed.png: build/$(1)/picture.hash
	$(PIN) klayout -zz -r flow/placed_png.py -rd def_file=build/$(1)/placed.def -rd out=$$@ -rd width=1400 \
	  -rd lefs="$(if $(filter calmar_ll,$(1)),$(foreach lane,$(LANES),build/$(lane)/$(lane).lef))" > build/$(1)/logs/image.log 2>&1
	$(PIN) klayout -zz -r flow/placed_png.py -rd def_file=build/$(1)/placed.def -rd out=build/$(1)/placed_small.png -rd width=500 \
	  -rd lefs="$(if $(filter calmar_ll,$(1)),$(foreach lane,$(LANES),build/$(lane)/$(lane).lef))" >> build/$(1)/logs/image.log 2>&1
endef
$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# clock tree, routing and finishing of the lanes
# Repair stages hold the slow and the fast corner in one session.
REPAIR_CORNERS := slow fast
KIT := $(FLOW_HOME)/platforms/asap7
KIT_LEFS := $(KIT)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
KIT_GDS := $(foreach vt,L R SL,$(KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

define route_rules
cts-$(1): build/$(1)/cts.odb
global-route-$(1): build/$(1)/global_route.odb
route-$(1): build/$(1)/detail_route.odb
eco-$(1): build/$(1)/eco.odb
final-$(1): build/$(1)/final.odb build/$(1)/final.gds build/$(1)/routed.png

build/$(1)/cts.hash: FORCE | build/$(1)/placed.odb
	$$(call hash_inputs,build/$(1)/placed.hash flow/tcl/cts.tcl)

build/$(1)/cts.odb: build/$(1)/cts.hash
	$$(call openroad_stage,$(1),FLOW_CORNERS='$(REPAIR_CORNERS)',cts.tcl,cts)

build/$(1)/global_route.hash: FORCE | build/$(1)/cts.odb
	$$(call hash_inputs,build/$(1)/cts.hash flow/tcl/global_route.tcl)

build/$(1)/global_route.odb: build/$(1)/global_route.hash
	$$(call openroad_stage,$(1),FLOW_CORNERS='$(REPAIR_CORNERS)',global_route.tcl,global_route)

build/$(1)/detail_route.hash: FORCE | build/$(1)/global_route.odb
	$$(call hash_inputs,build/$(1)/global_route.hash flow/tcl/detail_route.tcl)

build/$(1)/detail_route.odb: build/$(1)/detail_route.hash
	$$(call openroad_stage,$(1),,detail_route.tcl,detail_route)

# the last misses, repaired on the routed database
build/$(1)/eco.hash: FORCE | build/$(1)/detail_route.odb
	$$(call hash_inputs,build/$(1)/detail_route.hash flow/tcl/eco_extract.tcl flow/tcl/eco.tcl flow/tcl/eco_route.tcl)

build/$(1)/eco.odb: build/$(1)/eco.hash
	$$(call openroad_stage,$(1),,eco_extract.tcl,eco_extract)
	$$(call openroad_stage,$(1),FLOW_CORNERS='$(REPAIR_CORNERS)',eco.tcl,eco)

build/$(1)/final.hash: FORCE | build/$(1)/eco.odb
	$$(call hash_inputs,build/$(1)/eco.hash flow/tcl/finish.tcl)

build/$(1)/final.odb: build/$(1)/final.hash
	$$(call openroad_stage,$(1),FLOW_CORNERS='$(REPAIR_CORNERS)',finish.tcl,finish)

build/$(1)/final.def build/$(1)/final.v build/$(1)/final.spef: build/$(1)/final.odb ;

# The technology file names its LEFs relative to the DEF's folder, or the
# merged GDS loses its vias.
build/$(1)/gds.hash: FORCE | build/$(1)/final.odb
	$$(call hash_inputs,build/$(1)/final.hash,$(KIT_LEFS) $(KIT_GDS))

build/$(1)/final.gds: build/$(1)/gds.hash
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KIT)/KLayout/asap7.lyt \
	  --output build/$(1)/klayout.lyt --reference-dir build/$(1) --lef-files $(KIT_LEFS)
	$(PIN) klayout -zz -rd design_name=$(1) -rd in_def=build/$(1)/final.def -rd in_files="$(KIT_GDS)" \
	  -rd seal_file= -rd layer_map= -rd tech_file=build/$(1)/klayout.lyt -rd out_file=$$@ \
	  -r $(FLOW_HOME)/util/def2stream.py > build/$(1)/logs/gds.log 2>&1 || { tail -20 build/$(1)/logs/gds.log; exit 1; }

build/$(1)/routed_picture.hash: FORCE | build/$(1)/final.odb
	$$(call hash_inputs,build/$(1)/final.hash flow/placed_png.py)

build/$(1)/routed.png: build/$(1)/routed_picture.hash
	$(PIN) klayout -zz -r flow/placed_png.py -rd def_file=build/$(1)/final.def -rd out=$$@ -rd width=1400 -rd wires=1 \
	  -rd lefs= > build/$(1)/logs/routed_image.log 2>&1
endef
$(foreach lane,$(LANES),$(eval $(call route_rules,$(lane))))

# lane views for the top, from the routed lane and its extracted parasitics
define abstract_rules
abstract-$(1): build/$(1)/$(1).lef $(foreach corner,$(CORNERS),build/$(1)/$(1)_$(corner).lib)

build/$(1)/abstract.hash: FORCE | build/$(1)/final.odb
	$$(call hash_inputs,build/$(1)/final.hash flow/tcl/abstract.tcl $(LANE_VIEW_SDC))

build/$(1)/$(1).lef: build/$(1)/abstract.hash
	$$(call openroad_stage,$(1),FLOW_CORNERS=slow FLOW_VIEW_SDC=$(REPO_ROOT)/$(LANE_VIEW_SDC) FLOW_VIEW=lef,abstract.tcl,abstract_lef)

$(foreach corner,$(CORNERS),
build/$(1)/$(1)_$(corner).lib: build/$(1)/abstract.hash
	$$(call openroad_stage,$(1),FLOW_CORNERS=$(corner) FLOW_VIEW_SDC=$(REPO_ROOT)/$(LANE_VIEW_SDC) FLOW_VIEW=lib,abstract.tcl,abstract_$(corner))
)
endef
$(foreach lane,$(LANES),$(eval $(call abstract_rules,$(lane))))

synth: $(foreach level,$(LEVELS),synth-$(level))
floorplan: $(foreach level,$(LEVELS),floorplan-$(level))
abstract: $(foreach lane,$(LANES),abstract-$(lane))
place: $(foreach level,$(LEVELS),place-$(level))
route: $(foreach lane,$(LANES),route-$(lane))
final: $(foreach lane,$(LANES),final-$(lane) abstract-$(lane))
ci-flow: global-place-lane_east
