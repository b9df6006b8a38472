# mandevilla-bpu: flow stages, the project's checks and CI

SHELL := /bin/bash
SIGNOFF = signoff run signoff/bpu_1ghz.toml
SIGNOFF_900 = signoff run signoff/bpu.toml

include flow/flow.mk

.PHONY: test-clock-report bump-sources test-bump-sources ci ci-bench ci-rtl ci-flow signoff-early check-floorplan test-check-floorplan check-spares test-check-spares clean-flow signoff views \
  xcheck test-xcheck xcheck-netlist test-xcheck-netlist scan-shift test-scan-shift bist-netlist prove-mutants prove-tap-release \
  views-check test-views-check test-views-lef pin-table check-pin-table test-pin-table picture test-picture \
  check-eco-wires test-eco-wires eco-picture

# Continuous integration: the sources, bench, coverage and mutants, the
# proofs, the flow through global placement, the constraints on the placed
# design, and the floorplan and scan targets. Three parts side by side: the
# bench, coverage and mutants on 5 jobs, the proofs and RTL checks on one,
# the flow on its 8 threads.
ci:
	$(MAKE) -j 3 --output-sync=target ci-bench ci-rtl ci-flow

ci-bench:
	$(SIGNOFF) -j 5 --only lock,design,bench,mutants,coverage --out build/signoff/ci-bench

ci-rtl:
	$(MAKE) prove-mutants prove-tap-release xcheck test-xcheck lockstep test-lockstep

ci-flow:
	$(MAKE) place
	$(MAKE) signoff-early
	$(MAKE) check-floorplan test-check-floorplan
	$(MAKE) check-spares test-check-spares test-check-spares-used
	$(MAKE) xcheck-netlist test-xcheck-netlist scan-shift
	$(MAKE) bump-sources test-bump-sources test-clock-report

# The BIST and return-stack mutants that the sign-off run leaves alive are
# proved equal to the RTL at every port, the stack's under a restore relation
# that is proved on bpu_nfp; mutants that do differ must fail the same proofs
prove-mutants:
	tests/proofs/mbist_mutants.py
	tests/proofs/ras_mutants.py

# The trst_n multicycle path at the falling-edge TAP registers: their values
# after the first falling edge of the release do not depend on it, and the
# same checks fail on TAPs changed so that they would
prove-tap-release:
	tests/proofs/tap_release.py

signoff-early: $(FLOW_BUILD)/3_place.odb
	$(SIGNOFF) -j 12 --early $(FLOW_BUILD)/3_place.odb

check-floorplan: $(FLOW_BUILD)/3_place.odb
	CHECK_DB=$< $(OPENROAD) scripts/check_floorplan.tcl

# The check must fail on a copy of the placed design with five targets broken,
# and name exactly those five
FAULTS = $(FLOW_BUILD)/tests/floorplan_faults
test-check-floorplan: $(FLOW_BUILD)/3_place.odb
	$(OPENROAD) tests/cases/floorplan_faults.tcl
	! CHECK_DB=$(FAULTS).odb CHECK_FLOORPLAN_DB=$(FLOW_BUILD)/2_floorplan.odb \
	  $(OPENROAD) scripts/check_floorplan.tcl > $(FAULTS).log
	test "$$(grep '^FAIL' $(FAULTS).log | cut -d: -f1 | xargs)" = "FAIL macros FAIL keep-outs FAIL pins FAIL slvt FAIL chains"
	@echo "floorplan check fails as it should on $(FAULTS).odb"

# Spare groups: contents, reach, clocks, chains and ties
check-spares: $(FLOW_BUILD)/3_place.odb
	CHECK_DB=$< $(OPENROAD) -threads 1 scripts/check_spares.tcl

# The check must fail on a copy of the placed design with the groups of one
# bank channel removed, one group's buffer removed and a spare flop at the
# end of chain 0, and name those three faults. Cells out of reach of an
# inverter come from the channel alone.
SPARE_FAULTS = $(FLOW_BUILD)/tests/spare_faults
test-check-spares: $(FLOW_BUILD)/3_place.odb
	$(OPENROAD) -threads 1 tests/cases/spare_faults.tcl
	! CHECK_DB=$(SPARE_FAULTS).odb $(OPENROAD) -threads 1 scripts/check_spares.tcl > $(SPARE_FAULTS).log
	test "$$(grep '^FAIL' $(SPARE_FAULTS).log | cut -d: -f1 | xargs)" = "FAIL groups FAIL reach FAIL flops"
	tail -1 $(SPARE_FAULTS).log | grep -q '^SPARES FAIL: .*reach: [0-9]* of [0-9]* cells out of reach of inv,'
	grep -q '^     spare_[0-9]*_flop_[0-9]* ends chain 0$$' $(SPARE_FAULTS).log
	grep -q '^     group [0-9]* has no buf$$' $(SPARE_FAULTS).log
	@echo "spares check fails as it should on $(SPARE_FAULTS).odb"

# Spares that a metal change lists as in use must be driven and drive loads:
# with a list of three on a design that leaves them unused the check must
# fail on every pin of the three
SPARES_USED_FAULT = $(FLOW_BUILD)/tests/spares_used_fault.log
.PHONY: test-check-spares-used
test-check-spares-used: $(FLOW_BUILD)/3_place.odb
	mkdir -p $(FLOW_BUILD)/tests
	! CHECK_DB=$< CHECK_SPARES_CHANGES=tests/cases/spares_in_use.tcl $(OPENROAD) -threads 1 scripts/check_spares.tcl > $(SPARES_USED_FAULT)
	test "$$(grep -c '^     spare_[0-9]*_[a-z]*_[0-9]*/[A-Z]* is in use but \(not driven by logic\|drives no load\)$$' $(SPARES_USED_FAULT))" = 6
	tail -1 $(SPARES_USED_FAULT) | grep -q '^SPARES FAIL: gates: spare_74_inv_0/A is in use but not driven by logic and 5 more$$'
	@echo "spares check fails as it should on spares listed in use that the design leaves unused"

# The power feed points in signoff/bpu_common.toml are those that the floorplan's M9
# straps and the bump model give; a copy with one point moved must fail
bump-sources: $(FLOW_BUILD)/2_floorplan.odb
	BUMP_DB=$< BUMP_MODE=check $(OPENROAD) scripts/bump_sources.tcl

test-bump-sources: $(FLOW_BUILD)/2_floorplan.odb
	mkdir -p $(FLOW_BUILD)/tests
	sed '/^sources.VDD/s/\["M9", \([0-9.]*\), /["M9", 1\1, /' signoff/bpu_common.toml > $(FLOW_BUILD)/tests/bump_moved.toml
	! cmp -s signoff/bpu_common.toml $(FLOW_BUILD)/tests/bump_moved.toml
	! BUMP_DB=$< BUMP_MODE=check BUMP_TOML=$(FLOW_BUILD)/tests/bump_moved.toml \
	  $(OPENROAD) scripts/bump_sources.tcl > $(FLOW_BUILD)/tests/bump_moved.log 2>&1
	grep -q "does not hold the feed points" $(FLOW_BUILD)/tests/bump_moved.log
	@echo "feed-point check fails as it should on a moved point"

# The pin tables of the integration notes come from the final layout; a copy
# of the notes with one position moved must fail the comparison
PIN_TABLE = $(OPENROAD) -threads 1 scripts/pin_table.tcl
PIN_TESTS = build/pin_table
pin-table: $(FLOW_BUILD)/6_final.odb
	PIN_DB=$< $(PIN_TABLE)

# The ECO's wire procedures on the routed database: wires as text and back,
# patches against the DEF writer, special wires against the wires' shapes;
# the faulty run must fail every one
check-eco-wires: $(FLOW_BUILD)/5_route.odb
	WIRES_DB=$< $(OPENROAD) scripts/eco_wires_check.tcl

test-eco-wires: $(FLOW_BUILD)/5_route.odb
	! WIRES_DB=$< WIRES_FAULT=1 $(OPENROAD) scripts/eco_wires_check.tcl > build/eco_wires_fault.log 2>&1
	grep -q "^ECO WIRES FAIL: patches, text, special$$" build/eco_wires_fault.log
	@echo "ECO wire check fails as it should on a moved patch, a lost patch and a lost shape"

check-pin-table: $(FLOW_BUILD)/6_final.odb
	PIN_DB=$< PIN_MODE=check $(PIN_TABLE)

test-pin-table: $(FLOW_BUILD)/6_final.odb
	mkdir -p $(PIN_TESTS)
	sed '0,/^\(   ``[a-z_]*``, in, .*, \)\([0-9.]*\)$$/s//\11\2/' doc/integration.rst > $(PIN_TESTS)/moved.rst
	! cmp -s doc/integration.rst $(PIN_TESTS)/moved.rst
	! PIN_DB=$< PIN_MODE=check PIN_DOC=$(PIN_TESTS)/moved.rst $(PIN_TABLE) > $(PIN_TESTS)/moved.log 2>&1
	grep -q "does not hold the pin table" $(PIN_TESTS)/moved.log
	@echo "pin table check fails as it should on a moved pin"

# Release 1.2's pin list, from its LEF (PIN_LEF)
.PHONY: pin-list views-lef check-lef-pins test-lef-pins
pin-list:
	test -n "$(PIN_LEF)"
	PIN_LEF=$(PIN_LEF) $(OPENROAD) -threads 1 scripts/pin_list.tcl

# The hand-off LEF alone, for the pin check
views-lef: final
	mkdir -p $(VIEWS_DIR)
	VIEW=lef $(OPENROAD) flow/views.tcl > $(VIEWS_DIR)/lef.log 2>&1 || { tail -20 $(VIEWS_DIR)/lef.log; exit 1; }

# The hand-off LEF's signal pins against release 1.2's pin list. CHECK_LEF
# names another LEF.
CHECK_LEF ?= $(VIEWS_DIR)/bpu.lef
check-lef-pins:
	CHECK_LEF=$(CHECK_LEF) $(OPENROAD) -threads 1 scripts/check_lef_pins.tcl

# The check must fail on a copy of the LEF with one pin moved along its edge,
# and name that pin alone
LEF_PIN_TESTS = build/lef_pins
LEF_PIN_MOVED = ic_addr[5]
test-lef-pins:
	mkdir -p $(LEF_PIN_TESTS)
	tclsh tests/cases/lef_pin_moved.tcl $(CHECK_LEF) $(LEF_PIN_TESTS)/moved.lef '$(LEF_PIN_MOVED)'
	! CHECK_LEF=$(LEF_PIN_TESTS)/moved.lef $(OPENROAD) -threads 1 scripts/check_lef_pins.tcl > $(LEF_PIN_TESTS)/moved.log 2>&1
	test "$$(grep -c '^FAIL ' $(LEF_PIN_TESTS)/moved.log)" = 1
	grep -qF 'FAIL $(LEF_PIN_MOVED) at ' $(LEF_PIN_TESTS)/moved.log
	@echo "LEF pin check fails as it should on $(LEF_PIN_MOVED) moved"

# The clock report must fail on the placed design, whose macros are clocked
# with the registers, before any tree
test-clock-report: $(FLOW_BUILD)/3_place.odb
	mkdir -p $(FLOW_BUILD)/tests
	! CLOCK_DB=$< CLOCK_REPORT=$(FLOW_BUILD)/tests/clock_report_placed.txt \
	  $(OPENROAD) scripts/clock_report.tcl > $(FLOW_BUILD)/tests/clock_report_placed.log 2>&1
	grep -q "macro clock arrivals are not ahead of the clk registers" $(FLOW_BUILD)/tests/clock_report_placed.log
	grep -q "mean clk insertion at the slow corner, .* off release 1.2's" $(FLOW_BUILD)/tests/clock_report_placed.log
	@echo "clock report fails as it should on the placed design"

# Layout picture of the final design: macros, cells by unit and signal pins.
# The database is not a prerequisite, so that the picture never starts a
# flow stage; the script fails when it is missing.
picture:
	PICTURE_DB=$(FLOW_BUILD)/6_final.odb PICTURE_PNG=$(FLOW_BUILD)/reports/units.png \
	  $(OPENROAD) -threads 1 -python flow/image_units.py

# Pictures of the ECO's bounded route, from the ECO's database and the list
# of nets that it routed
eco-picture:
	PICTURE_DB=$(FLOW_BUILD)/5_3_eco.odb PICTURE_NETS=$(FLOW_BUILD)/reports/eco_routed_nets.txt \
	  PICTURE_PNG=$(FLOW_BUILD)/reports/eco $(OPENROAD) -threads 1 -python flow/image_eco.py

test-picture:
	@message=$$(PICTURE_DB=$(FLOW_BUILD)/no_such.odb PICTURE_PNG=$(FLOW_BUILD)/reports/no_such.png \
	  $(OPENROAD) -threads 1 -python flow/image_units.py 2>&1) && { echo "picture ran without a database"; exit 1; }; \
	  echo "$$message"; grep -q "no database at" <<< "$$message"
	@echo "picture fails as it should without a database"

clean-flow:
	rm -rf $(FLOW_BUILD)

# Release 2.0's RTL against release 1.2's, every output in every cycle of
# the testbench's runs and a lone thread's call followed at once by its return
.PHONY: lockstep test-lockstep
lockstep:
	scripts/lockstep.sh

# The comparison must fail on a return-stack row written a cycle late
test-lockstep:
	scripts/lockstep.sh fault

# Four-state run of the RTL; the faulty copy must fail on unknown outputs
xcheck:
	scripts/xcheck.sh

test-xcheck:
	scripts/xcheck.sh fault | grep -q "^XCHECK FAIL: [0-9]* cycles"
	@echo "four-state check fails as it should on a register without reset"

# The same on the newest netlist of the flow, from unknown, random and
# all-ones macro contents, and every macro row must be zero after the table
# clear. With macros that ignore writes the runs from unknown and all-ones
# contents must fail, and so must a run whose clear misses row 77 of one
# macro.
xcheck-netlist: $(FLOW_BUILD)/3_place.odb
	scripts/xcheck.sh netlist

test-xcheck-netlist: $(FLOW_BUILD)/3_place.odb
	scripts/xcheck.sh netlist-fault

# Scan shift and memory BIST on the newest netlist of the flow
scan-shift: $(FLOW_BUILD)/3_place.odb
	scripts/scan_shift.sh

test-scan-shift: $(FLOW_BUILD)/3_place.odb
	scripts/scan_shift.sh test

bist-netlist: $(FLOW_BUILD)/3_place.odb
	scripts/bist_netlist.sh

# The 900 MHz configuration's design description: design.json with the
# specification's own core period
DESIGN_900 = build/design_900mhz.json
.PHONY: design-900
design-900:
	mkdir -p build
	jq '.clocks |= map(if .port == "clk" then .period_ns = 1.111 | .target_ns = 1.111 else . end)' design.json > $(DESIGN_900)

# Release 2.0's sign-off: every stage to GDS, then the 1.0 GHz grade's and
# the 900 MHz configuration's sign-off runs on the same layout, with the
# project's own checks on the final netlist and layout beside them. Each
# check runs even when another fails, and the target fails at the end if any
# did. Only the grade's run records its figures.
OWN_CHECKS = scripts/scan_shift.sh scripts/bist_netlist.sh scripts/lockstep.sh
signoff: final design-900
	@failed=""; \
	$(SIGNOFF) -j 7 --out build/signoff/bpu_1ghz --record > build/signoff_1ghz.log 2>&1 & grade_pid=$$!; \
	$(SIGNOFF_900) -j 5 --out build/signoff/bpu > build/signoff_900mhz.log 2>&1 & base_pid=$$!; \
	scripts/xcheck.sh || failed="$$failed xcheck"; \
	scripts/xcheck.sh netlist || failed="$$failed xcheck-netlist"; \
	$(MAKE) bump-sources || failed="$$failed bump-sources"; \
	$(OPENROAD) scripts/clock_report.tcl || failed="$$failed clock_report"; \
	CHECK_DB=$(FLOW_BUILD)/5_3_eco.odb $(OPENROAD) scripts/check_floorplan.tcl || failed="$$failed check_floorplan"; \
	CHECK_DB=$(FLOW_BUILD)/6_final.odb $(OPENROAD) -threads 1 scripts/check_spares.tcl || failed="$$failed check_spares"; \
	$(MAKE) views-lef check-lef-pins test-lef-pins || failed="$$failed check-lef-pins"; \
	for check in $(OWN_CHECKS); do $$check || failed="$$failed $$check"; done; \
	wait $$grade_pid || failed="$$failed signoff-1ghz"; \
	wait $$base_pid || failed="$$failed signoff-900mhz"; \
	tail -3 build/signoff_1ghz.log build/signoff_900mhz.log; \
	if [ -n "$$failed" ]; then echo "release 2.0 failed:$$failed"; exit 1; fi; \
	echo "release 2.0: both sign-off runs and the project's checks passed"

# Hand-off views: GDS, LEF, netlist, scan description, an SDC per mode, and
# per corner the SPEF and a maximum and a minimum Liberty model, each corner
# in a session of its own. The SDC sessions read the slow corner's SPEF.
# VIEWS_STAGE names the layout (6_final by default) and VIEWS_DIR the
# folder. The SDC and models are the 1.0 GHz grade's.
VIEWS = lef netlist scan lib-SS lib-FF sdc-func sdc-shift sdc-capture sdc-mbist
VIEWS_STAGE ?= 6_final
VIEWS_DIR ?= build/views
export VIEWS_STAGE VIEWS_DIR
views: final
	mkdir -p $(VIEWS_DIR)
	cp $(FLOW_BUILD)/$(VIEWS_STAGE).gds $(VIEWS_DIR)/bpu.gds
	for view in $(VIEWS); do VIEW=$$view $(OPENROAD) flow/views.tcl > $(VIEWS_DIR)/$$view.log 2>&1 || { tail -20 $(VIEWS_DIR)/$$view.log; exit 1; }; done

# The Liberty models in build/views against flat timing of the netlist and
# SPEF there in every mode, and the LEF against the final layout and the
# models. A copy of the models with one input's checks 30 ps short must
# fail, and show those 30 ps; so must a LEF with one pin moved or renamed.
views-check:
	scripts/views_check.sh

test-views-check:
	! scripts/views_check.sh fault
	grep -q "^fault seen: " build/views_check/compare_fault_func.log
	tail -1 build/views_check/compare_fault_func.log | grep -q "^VIEWS FAIL: "
	@echo "views check fails as it should on a model 30 ps optimistic at one input"

test-views-lef:
	scripts/views_check.sh lef-fault

# Two GDS files of one base layout, layer by layer, for a change in metal:
# only M1 to M4 and V1 to V3 may differ. GDS_BASE is the final layout and
# GDS_CHANGED names the changed one. The files are not prerequisites, so
# that the check never starts a flow stage; it fails when one is missing.
.PHONY: check-gds-layers test-gds-layers
PYTHON_EXE ?= python3
GDS_LAYERS = $(PYTHON_EXE) scripts/gds_layers.py
GDS_BASE ?= $(FLOW_BUILD)/6_final.gds
GDS_CHANGED ?= $(FLOW_BUILD)/6_1_metal.gds
check-gds-layers:
	$(GDS_LAYERS) $(GDS_BASE) $(GDS_CHANGED)

# Copies of the final GDS with one signal wire moved. With the wire on M5 the
# check must fail and name M5 alone; with it on M3 it must pass with M3
# alone differing. A missing file and a missing layer map must fail too.
GDS_TESTS = build/gds_layers
test-gds-layers:
	mkdir -p $(GDS_TESTS)
	$(PYTHON_EXE) tests/cases/gds_moved_shape.py $(GDS_BASE) 50/0 $(GDS_TESTS)/m5_moved.gds
	! $(GDS_LAYERS) $(GDS_BASE) $(GDS_TESTS)/m5_moved.gds > $(GDS_TESTS)/m5_moved.log
	tail -1 $(GDS_TESTS)/m5_moved.log | grep -q "^GDS LAYERS FAIL: .*, 1 differ, not allowed to differ: M5 drawing 50/0$$"
	$(PYTHON_EXE) tests/cases/gds_moved_shape.py $(GDS_BASE) 30/0 $(GDS_TESTS)/m3_moved.gds
	$(GDS_LAYERS) $(GDS_BASE) $(GDS_TESTS)/m3_moved.gds > $(GDS_TESTS)/m3_moved.log
	tail -1 $(GDS_TESTS)/m3_moved.log | grep -q "^GDS LAYERS PASS: .*, 1 differ, .*: M3 drawing 30/0$$"
	! $(GDS_LAYERS) $(GDS_BASE) $(GDS_TESTS)/no_such.gds > $(GDS_TESTS)/no_file.log
	grep -q "^GDS LAYERS FAIL: no GDS at" $(GDS_TESTS)/no_file.log
	! FLOW_HOME=$(GDS_TESTS) $(GDS_LAYERS) $(GDS_BASE) $(GDS_BASE) > $(GDS_TESTS)/no_map.log
	grep -q "^GDS LAYERS FAIL: no layer map" $(GDS_TESTS)/no_map.log
	@echo "layer comparison fails as it should on a moved M5 wire and passes on a moved M3 wire"
