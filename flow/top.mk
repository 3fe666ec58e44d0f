# clock tree, routing and finishing of the top
# The top's own stages carry the SRAMs' clock pins and the M7 routing; the
# partitions enter as their views and, in the GDS, as their own layouts.
TOP_GDS_INPUTS := $(foreach lane,$(LANES),build/$(lane)/final.gds)

.PHONY: cts-calmar_ll global-route-calmar_ll route-calmar_ll eco-calmar_ll final-calmar_ll gds-merge-bad

cts-calmar_ll: build/calmar_ll/cts.odb
global-route-calmar_ll: build/calmar_ll/global_route.odb
route-calmar_ll: build/calmar_ll/detail_route.odb
eco-calmar_ll: build/calmar_ll/eco.odb
final-calmar_ll: build/calmar_ll/final.odb build/calmar_ll/final.gds build/calmar_ll/routed.png

build/calmar_ll/cts.hash: FORCE | build/calmar_ll/placed.odb
	$(call hash_inputs,build/calmar_ll/placed.hash flow/tcl/cts_top.tcl flow/tcl/clock_tree.tcl flow/tcl/port_skew_vt.tcl $(foreach lane,$(LANES),build/$(lane)/abstract.hash))

build/calmar_ll/cts.odb: build/calmar_ll/cts.hash
	$(call openroad_stage,calmar_ll,FLOW_CORNERS='$(REPAIR_CORNERS)',cts_top.tcl,cts)

build/calmar_ll/global_route.hash: FORCE | build/calmar_ll/cts.odb
	$(call hash_inputs,build/calmar_ll/cts.hash flow/tcl/global_route_top.tcl flow/tcl/gate_skew.tcl flow/tcl/wire_repair.tcl flow/tcl/clock_tree.tcl)

build/calmar_ll/global_route.odb: build/calmar_ll/global_route.hash
	$(call openroad_stage,calmar_ll,FLOW_CORNERS='$(REPAIR_CORNERS)',global_route_top.tcl,global_route)

build/calmar_ll/detail_route.hash: FORCE | build/calmar_ll/global_route.odb
	$(call hash_inputs,build/calmar_ll/global_route.hash flow/tcl/detail_route_top.tcl flow/tcl/clock_tree.tcl $(foreach lane,$(LANES),build/$(lane)/$(lane).lef))

build/calmar_ll/detail_route.odb: build/calmar_ll/detail_route.hash
	$(call openroad_stage,calmar_ll,,detail_route_top.tcl,detail_route)

# the last misses, repaired on the routed database
# The eco stage routes only the nets that a repair touches (flow/tcl/
# eco_route.tcl), but on lane_north that took longer than a full pass of the
# router for 3,481 nets (3 minutes an iteration for 30). The top's eco stage
# therefore repairs setup and hold by threshold-voltage swaps alone, which need
# no routing, and leaves slew and router misses unrepaired.
# The stage's settings count among its inputs, this file does not.
TOP_ECO_SETTINGS := FLOW_CORNERS='$(REPAIR_CORNERS)' FLOW_ECO_REPAIR=vt
# The top's wire eco (flow/tcl/eco_wires_top.tcl: repeaters on long wires into
# the partitions' pins, tx_clk clock repeaters, a clock buffer for a register
# clock pin with a slow slew) stays outside the flow: none of its three runs
# on the tenth build ended (runs/calmar_ll_tenth.rst).
build/calmar_ll/eco.hash: FORCE | build/calmar_ll/detail_route.odb
	$(call hash_inputs,build/calmar_ll/detail_route.hash flow/tcl/eco_extract.tcl flow/tcl/eco.tcl flow/tcl/eco_route.tcl flow/tcl/port_skew_vt.tcl flow/tcl/partition_setup_vt.tcl $(foreach lane,$(LANES),build/$(lane)/$(lane).lef),$(TOP_ECO_SETTINGS))

build/calmar_ll/eco.odb: build/calmar_ll/eco.hash
	$(call openroad_stage,calmar_ll,,eco_extract.tcl,eco_extract)
	$(call openroad_stage,calmar_ll,$(TOP_ECO_SETTINGS),eco.tcl,eco)

build/calmar_ll/final.hash: FORCE | build/calmar_ll/eco.odb
	$(call hash_inputs,build/calmar_ll/eco.hash flow/tcl/finish.tcl)

build/calmar_ll/final.odb: build/calmar_ll/final.hash
	$(call openroad_stage,calmar_ll,FLOW_CORNERS='$(REPAIR_CORNERS)',finish.tcl,finish)

build/calmar_ll/final.def build/calmar_ll/final.v build/calmar_ll/final.spef: build/calmar_ll/final.odb ;

# The SRAMs have no layout in the kit, so their cells stay empty in the GDS.
# flow/gds_merge.py keeps the top's own vias apart from the partitions' vias
# of the same names, and stops on a cell that two files draw differently.
build/calmar_ll/gds.hash: FORCE | build/calmar_ll/final.odb $(TOP_GDS_INPUTS)
	$(call hash_inputs,build/calmar_ll/final.hash $(TOP_GDS_INPUTS) flow/gds_merge.py,$(KIT_LEFS) $(KIT_GDS))

build/calmar_ll/final.gds: build/calmar_ll/gds.hash
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KIT)/KLayout/asap7.lyt \
	  --output build/calmar_ll/klayout.lyt --reference-dir build/calmar_ll \
	  --lef-files $(KIT_LEFS) $(KIT)/lef/fakeram_256x128.lef $(foreach lane,$(LANES),build/$(lane)/$(lane).lef)
	$(PIN) klayout -zz -rd design_name=calmar_ll -rd in_def=build/calmar_ll/final.def \
	  -rd in_files="$(KIT_GDS) $(TOP_GDS_INPUTS)" -rd allow_empty='fakeram.*' -rd tech_file=build/calmar_ll/klayout.lyt \
	  -rd out_file=$@ -r flow/gds_merge.py > build/calmar_ll/logs/gds.log 2>&1 \
	  || { tail -20 build/calmar_ll/logs/gds.log; exit 1; }

build/calmar_ll/routed_picture.hash: FORCE | build/calmar_ll/final.odb
	$(call hash_inputs,build/calmar_ll/final.hash flow/placed_png.py)

build/calmar_ll/routed.png: build/calmar_ll/routed_picture.hash
	$(PIN) klayout -zz -r flow/placed_png.py -rd def_file=build/calmar_ll/final.def -rd out=$@ -rd width=1400 -rd wires=1 \
	  -rd lefs="$(foreach lane,$(LANES),build/$(lane)/$(lane).lef)" > build/calmar_ll/logs/routed_image.log 2>&1

# bad input of the merge: a partition's via drawn differently in two files,
# and a cell with no GDS (tests/cases/gds_merge_bad.py).
GDS_BAD := build/flow_bad/gds_merge
gds-merge-bad:
	@mkdir -p $(GDS_BAD)
	@klayout -zz -rd out_dir=$(GDS_BAD) -r tests/cases/gds_merge_bad.py
	@$(call expect_failure,klayout -zz -rd design_name=merge_bad_top -rd in_def=$(GDS_BAD)/top.gds \
	  -rd in_files='$(GDS_BAD)/part_a.gds $(GDS_BAD)/part_b.gds' -rd tech_file=$(KIT)/KLayout/asap7.lyt \
	  -rd out_file=$(GDS_BAD)/out.gds -r flow/gds_merge.py,gds_merge, \
	  'cell VIA_V23 is drawn differently in $(GDS_BAD)/part_a.gds and $(GDS_BAD)/part_b.gds' \
	  'cell missing_cell has no GDS')
