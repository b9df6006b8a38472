# Flow stages of bpu. A stage runs again when the content of its inputs
# changes: each has a hash file that is rewritten only when the hash moves.

FLOW_BUILD ?= build/flow
export FLOW_BUILD
export FLOW_HOME ?= /opt/orfs/flow
DESIGN_FILES ?= $(shell jq -r '.files[]' design.json)
export DESIGN_FILES

OPENROAD = openroad -no_init -no_splash -exit
CONSTRAINTS = $(wildcard constraints/*.sdc)

SYNTH_INPUTS = design.json $(DESIGN_FILES) flow/synth.tcl
FLOORPLAN_INPUTS = $(FLOW_BUILD)/1_synth.v flow/lib.tcl flow/floorplan.tcl flow/scan_swap.tcl flow/pdn.tcl $(CONSTRAINTS)
PLACE_INPUTS = $(FLOW_BUILD)/2_floorplan.odb flow/lib.tcl flow/place.tcl flow/place_pins.tcl flow/pins.tcl flow/spares.tcl flow/scan_stitch.tcl flow/image.py $(CONSTRAINTS)
CTS_INPUTS = $(FLOW_BUILD)/3_place.odb flow/lib.tcl flow/cts.tcl flow/clock_gates.tcl flow/clock_leaves.tcl flow/cts_repair.tcl flow/scan_order.tcl $(CONSTRAINTS)
GRT_INPUTS = $(FLOW_BUILD)/4_cts.odb flow/lib.tcl flow/global_route.tcl $(CONSTRAINTS)
ROUTE_INPUTS = $(FLOW_BUILD)/5_1_grt.odb flow/lib.tcl flow/route.tcl
SETUP_INPUTS = $(FLOW_BUILD)/5_route.odb flow/lib.tcl flow/extract.tcl flow/setup.tcl $(CONSTRAINTS)
ECO_INPUTS = $(FLOW_BUILD)/5_2_setup.odb flow/lib.tcl flow/extract.tcl flow/eco.tcl flow/eco_edit.tcl flow/eco_edit.sh flow/eco_access.tcl flow/eco_wires.tcl flow/eco_route.tcl flow/eco_finish.tcl $(CONSTRAINTS)
SLEW_INPUTS = $(FLOW_BUILD)/5_3_eco.odb flow/lib.tcl flow/extract.tcl flow/slew.tcl $(CONSTRAINTS)
FINAL_INPUTS = $(FLOW_BUILD)/5_4_slew.odb flow/lib.tcl flow/final.tcl flow/gds.py

# hash FILE, INPUTS, SETTINGS
define hash
	@mkdir -p $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports
	@{ md5sum $(2); tclsh flow/settings.tcl $(3); } | md5sum > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

# run STAGE, COMMAND: log the stage and record its run time
define run
	@echo "== $(1)"
	@start=$$(date +%s); set -o pipefail; $(2) 2>&1 | tee $(FLOW_BUILD)/logs/$(1).log; status=$$?; \
	  echo "$(1) $$(( $$(date +%s) - start )) s" >> $(FLOW_BUILD)/reports/runtime.txt; exit $$status
endef

.PHONY: synth floorplan place cts grt route eco slew final FORCE

synth: $(FLOW_BUILD)/1_synth.v
floorplan: $(FLOW_BUILD)/2_floorplan.odb
place: $(FLOW_BUILD)/3_place.odb
cts: $(FLOW_BUILD)/4_cts.odb
grt: $(FLOW_BUILD)/5_1_grt.odb
route: $(FLOW_BUILD)/5_route.odb
eco: $(FLOW_BUILD)/5_3_eco.odb
slew: $(FLOW_BUILD)/5_4_slew.odb
final: $(FLOW_BUILD)/6_final.gds

$(FLOW_BUILD)/synth.hash: FORCE
	$(call hash,$@,$(SYNTH_INPUTS),kit synth)

$(FLOW_BUILD)/floorplan.hash: $(FLOW_BUILD)/1_synth.v FORCE
	$(call hash,$@,$(FLOORPLAN_INPUTS),kit scan floorplan pdn)

$(FLOW_BUILD)/place.hash: $(FLOW_BUILD)/2_floorplan.odb FORCE
	$(call hash,$@,$(PLACE_INPUTS),kit synth scan floorplan route place spare)

$(FLOW_BUILD)/cts.hash: $(FLOW_BUILD)/3_place.odb FORCE
	$(call hash,$@,$(CTS_INPUTS),kit synth cts route)

$(FLOW_BUILD)/grt.hash: $(FLOW_BUILD)/4_cts.odb FORCE
	$(call hash,$@,$(GRT_INPUTS),kit synth cts route global_routing)

$(FLOW_BUILD)/route.hash: $(FLOW_BUILD)/5_1_grt.odb FORCE
	$(call hash,$@,$(ROUTE_INPUTS),kit route detailed_routing)

$(FLOW_BUILD)/setup.hash: $(FLOW_BUILD)/5_route.odb FORCE
	$(call hash,$@,$(SETUP_INPUTS),kit synth eco setup)

$(FLOW_BUILD)/eco.hash: $(FLOW_BUILD)/5_2_setup.odb FORCE
	$(call hash,$@,$(ECO_INPUTS),kit synth cts route global_routing detailed_routing eco)

$(FLOW_BUILD)/slew.hash: $(FLOW_BUILD)/5_3_eco.odb FORCE
	$(call hash,$@,$(SLEW_INPUTS),kit synth eco)

$(FLOW_BUILD)/final.hash: $(FLOW_BUILD)/5_4_slew.odb FORCE
	$(call hash,$@,$(FINAL_INPUTS),kit fill)

$(FLOW_BUILD)/1_synth.v: $(FLOW_BUILD)/synth.hash
	$(call run,1_synth,yosys -q -l $(FLOW_BUILD)/logs/1_synth.yosys.log -c flow/synth.tcl)
	@awk '/ cells$$/ {print "synthesized cells:", $$1; exit}' $(FLOW_BUILD)/reports/synth_stat.txt

$(FLOW_BUILD)/2_floorplan.odb: $(FLOW_BUILD)/floorplan.hash
	$(call run,2_floorplan,$(OPENROAD) flow/floorplan.tcl)

$(FLOW_BUILD)/3_place.odb: $(FLOW_BUILD)/place.hash
	$(call run,3_place,$(OPENROAD) flow/place.tcl)
	klayout -b -r flow/image.py -rd def_file=$(FLOW_BUILD)/3_place.def -rd png_file=$(FLOW_BUILD)/reports/3_place.png

$(FLOW_BUILD)/4_cts.odb: $(FLOW_BUILD)/cts.hash
	$(call run,4_1_tree,$(OPENROAD) flow/cts.tcl)
	$(call run,4_cts,$(OPENROAD) flow/cts_repair.tcl)

$(FLOW_BUILD)/5_1_grt.odb: $(FLOW_BUILD)/grt.hash
	$(call run,5_1_grt,$(OPENROAD) flow/global_route.tcl)

$(FLOW_BUILD)/5_route.odb: $(FLOW_BUILD)/route.hash
	$(call run,5_route,$(OPENROAD) flow/route.tcl)

# The ECO: extraction drops the router's patches, so the sessions that list
# the hold endpoints save nothing; the edit session works on the routed
# database as the router left it, the route session routes only the nets
# that the edit touched with every other wire held, and the finish session
# writes their wires into the edited database (flow/eco_edit.sh)
$(FLOW_BUILD)/5_2_setup.odb: $(FLOW_BUILD)/setup.hash
	rm -f $(FLOW_BUILD)/reports/setup_swaps.txt
	$(call run,5_2_setup_SS,SETUP_ANALYSIS=1 $(OPENROAD) flow/setup.tcl)
	$(call run,5_2_setup,$(OPENROAD) flow/setup.tcl)

$(FLOW_BUILD)/5_3_eco.odb: $(FLOW_BUILD)/eco.hash
	rm -f $(FLOW_BUILD)/reports/eco_clear_pins.txt
	$(call run,5_3_eco_FF,ECO_CORNER=FF $(OPENROAD) flow/eco.tcl)
	$(call run,5_3_eco_SS,ECO_CORNER=SS $(OPENROAD) flow/eco.tcl)
	$(call run,5_3_eco_edit,flow/eco_edit.sh)

# Slew at SS and FF as routed, each corner listed in a session of its own,
# then the listed drivers swapped to SLVT with their wires kept
$(FLOW_BUILD)/5_4_slew.odb: $(FLOW_BUILD)/slew.hash
	rm -f $(FLOW_BUILD)/reports/slew_drivers.txt
	$(call run,5_4_slew_SS,SLEW_CORNER=SS $(OPENROAD) flow/slew.tcl)
	$(call run,5_4_slew_FF,SLEW_CORNER=FF $(OPENROAD) flow/slew.tcl)
	$(call run,5_4_slew,$(OPENROAD) flow/slew.tcl)

# The final database and DEF, then the GDS streamed from that DEF
$(FLOW_BUILD)/6_final.gds: $(FLOW_BUILD)/final.hash
	$(call run,6_final,$(OPENROAD) flow/final.tcl)
	$(call run,6_gds,klayout -b -r flow/gds.py -rd def_file=$(FLOW_BUILD)/6_final.def -rd gds_file=$@)

FORCE:
