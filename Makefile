# mandevilla-bpu: flow stages, the project's checks and CI

SHELL := /bin/bash
SIGNOFF = signoff run signoff/bpu.toml

include flow/flow.mk

.PHONY: test-clock-report bump-sources test-bump-sources ci ci-bench ci-rtl ci-flow signoff-early check-floorplan test-check-floorplan check-spares test-check-spares clean-flow signoff views \
  xcheck test-xcheck xcheck-netlist test-xcheck-netlist scan-shift test-scan-shift bist-netlist prove-mutants prove-tap-release \
  views-check test-views-check test-views-lef pin-table check-pin-table test-pin-table picture test-picture \
  check-eco-wires test-eco-wires eco-picture

# Continuous integration: the sources, bench and mutants, the proofs, the
# flow through global placement, the constraints on the placed design, and
# the floorplan and scan targets. Three parts side by side: the bench and
# mutants on 5 jobs, the proofs and RTL checks on one, the flow on its 8
# threads.
ci:
	$(MAKE) -j 3 --output-sync=target ci-bench ci-rtl ci-flow

ci-bench:
	$(SIGNOFF) -j 5 --only lock,design,bench,mutants --out build/signoff/ci-bench

ci-rtl:
	$(MAKE) prove-mutants prove-tap-release xcheck test-xcheck eco-bench test-eco-src test-eco-bench

ci-flow:
	$(MAKE) place
	$(MAKE) signoff-early
	$(MAKE) check-floorplan test-check-floorplan
	$(MAKE) check-spares test-check-spares test-check-spares-used
	$(MAKE) xcheck-netlist test-xcheck-netlist scan-shift
	$(MAKE) bump-sources test-bump-sources test-clock-report

# The BIST mutant that the sign-off run leaves alive is proved equal to the
# RTL at every port; a mutant that does differ must fail the same proof
prove-mutants:
	tests/proofs/mbist_mutants.py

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

# The spares that release 1.2's metal patch lists as in use must be driven
# and drive loads: on a design without the patch the check must fail on
# every pin of the three
SPARES_USED_FAULT = $(FLOW_BUILD)/tests/spares_used_fault.log
.PHONY: test-check-spares-used
test-check-spares-used: $(FLOW_BUILD)/3_place.odb
	mkdir -p $(FLOW_BUILD)/tests
	! CHECK_DB=$< CHECK_SPARES_CHANGES=eco/metal_changes.tcl $(OPENROAD) -threads 1 scripts/check_spares.tcl > $(SPARES_USED_FAULT)
	test "$$(grep -c '^     spare_[0-9]*_[a-z]*_[0-9]*/[A-Z]* is in use but \(not driven by logic\|drives no load\)$$' $(SPARES_USED_FAULT))" = 6
	tail -1 $(SPARES_USED_FAULT) | grep -q '^SPARES FAIL: gates: spare_74_inv_0/A is in use but not driven by logic and 5 more$$'
	@echo "spares check fails as it should on spares listed in use that the design leaves unused"

# The power feed points in signoff/bpu.toml are those that the floorplan's M9
# straps and the bump model give; a copy with one point moved must fail
bump-sources: $(FLOW_BUILD)/2_floorplan.odb
	BUMP_DB=$< BUMP_MODE=check $(OPENROAD) scripts/bump_sources.tcl

test-bump-sources: $(FLOW_BUILD)/2_floorplan.odb
	mkdir -p $(FLOW_BUILD)/tests
	sed '/^sources.VDD/s/\["M9", \([0-9.]*\), /["M9", 1\1, /' signoff/bpu.toml > $(FLOW_BUILD)/tests/bump_moved.toml
	! cmp -s signoff/bpu.toml $(FLOW_BUILD)/tests/bump_moved.toml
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

# The clock report must fail on the placed design, whose macros are clocked
# with the registers, before any tree
test-clock-report: $(FLOW_BUILD)/3_place.odb
	mkdir -p $(FLOW_BUILD)/tests
	! CLOCK_DB=$< CLOCK_REPORT=$(FLOW_BUILD)/tests/clock_report_placed.txt \
	  $(OPENROAD) scripts/clock_report.tcl > $(FLOW_BUILD)/tests/clock_report_placed.log 2>&1
	grep -q "macro clock arrivals are not ahead of the clk registers" $(FLOW_BUILD)/tests/clock_report_placed.log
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

# Pictures of release 1.2's metal patch: the nets that it routed and the
# spares that it uses, from eco/metal_changes.tcl
METAL_LIST = echo 'source eco/metal_changes.tcl; puts [join $(1) "\n"]' | tclsh
.PHONY: metal-picture
metal-picture:
	$(call METAL_LIST,[lmap net $$metal(routed) {db_name $$net}]) > $(FLOW_BUILD)/reports/metal_nets.txt
	PICTURE_DB=$(FLOW_BUILD)/6_1_metal.odb PICTURE_NETS=$(FLOW_BUILD)/reports/metal_nets.txt \
	  PICTURE_CELLS="$$($(call METAL_LIST,[lmap {name group kind} $$metal(spares) {set name}]))" \
	  PICTURE_PNG=$(FLOW_BUILD)/reports/metal $(OPENROAD) -threads 1 -python flow/image_eco.py

test-picture:
	@message=$$(PICTURE_DB=$(FLOW_BUILD)/no_such.odb PICTURE_PNG=$(FLOW_BUILD)/reports/no_such.png \
	  $(OPENROAD) -threads 1 -python flow/image_units.py 2>&1) && { echo "picture ran without a database"; exit 1; }; \
	  echo "$$message"; grep -q "no database at" <<< "$$message"
	@echo "picture fails as it should without a database"

clean-flow:
	rm -rf $(FLOW_BUILD)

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

# One sign-off of both releases: release 1.1's stages to GDS, its sign-off
# run and checks, then release 1.2's resynthesis, metal patch, sign-off run
# and checks. Release 1.2 runs even when a check of 1.1 fails, and the
# target fails at the end if either did.
signoff: final
	@failed=""; \
	$(MAKE) --no-print-directory signoff-1-1 || failed="$$failed release-1.1"; \
	$(MAKE) --no-print-directory signoff-1-2 || failed="$$failed release-1.2"; \
	if [ -n "$$failed" ]; then echo "signoff failed:$$failed"; exit 1; fi; \
	echo "sign-off and the project's checks passed on releases 1.1 and 1.2"

# Release 1.1: the sign-off run in all groups with the project's own checks
# beside it. Each check runs even when another fails, and the target fails
# at the end if any did.
OWN_CHECKS = scripts/scan_shift.sh scripts/bist_netlist.sh
.PHONY: signoff-1-1 signoff-1-2
signoff-1-1: final
	@failed=""; \
	$(SIGNOFF) -j 11 --out build/signoff/bpu --record > build/signoff.log 2>&1 & signoff_pid=$$!; \
	scripts/xcheck.sh || failed="$$failed xcheck"; \
	scripts/xcheck.sh netlist || failed="$$failed xcheck-netlist"; \
	$(MAKE) bump-sources || failed="$$failed bump-sources"; \
	$(OPENROAD) scripts/clock_report.tcl || failed="$$failed clock_report"; \
	CHECK_DB=$(FLOW_BUILD)/5_3_eco.odb $(OPENROAD) scripts/check_floorplan.tcl || failed="$$failed check_floorplan"; \
	CHECK_DB=$(FLOW_BUILD)/6_final.odb $(OPENROAD) -threads 1 scripts/check_spares.tcl || failed="$$failed check_spares"; \
	$(OPENROAD) scripts/hook_timing.tcl || failed="$$failed hook_timing"; \
	for check in $(OWN_CHECKS); do $$check || failed="$$failed $$check"; done; \
	wait $$signoff_pid || failed="$$failed signoff"; \
	tail -3 build/signoff.log; \
	if [ -n "$$failed" ]; then echo "release 1.1 failed:$$failed"; exit 1; fi; \
	echo "release 1.1: sign-off and the project's checks passed"

# Release 1.2: the sign-off run on its own configuration, with the project's
# checks on the metal patch's netlist and layout beside it: the four-state
# runs, scan shift with the chains equal to release 1.1's, BIST with release
# 1.2's IDCODE (Specification of mandevilla-bpu, Release 1.2) and naming a
# failing macro, and failing on 1.1's IDCODE, the spares with those in use
# driven and the reach of those left, the floorplan, the clock report, the
# allocation gates' timing and the GDS layers. The scan comparison takes
# release 1.1's chains from its own run, or traces them first.
IDCODE_1_1 = 2bd00a1f
IDCODE_1_2 = 3bd00a1f
METAL_NETLIST = $(FLOW_BUILD)/6_1_metal.v
CHAINS_1_1 = build/gls/scan/netlist/chains.txt
CHAINS_1_2 = build/gls/scan/6_1_metal/chains.txt
BIST_1_1_ID = build/gls/bist/6_1_metal_idcode_1_1
signoff-1-2: eco-synth metal
	@failed=""; \
	signoff run signoff/bpu_1_2.toml -j 11 -D flow=$(FLOW_BUILD) --out build/signoff/bpu_1_2 --record \
	  > build/signoff_1_2.log 2>&1 & signoff_pid=$$!; \
	$(GDS_LAYERS) $(GDS_1_1) $(GDS_1_2) || failed="$$failed gds_layers"; \
	scripts/xcheck.sh netlist $(METAL_NETLIST) || failed="$$failed xcheck-netlist"; \
	CLOCK_DB=$(FLOW_BUILD)/6_1_metal.odb CLOCK_REPORT=$(FLOW_BUILD)/reports/clock_report_1_2.txt \
	  $(OPENROAD) scripts/clock_report.tcl || failed="$$failed clock_report"; \
	CHECK_DB=$(FLOW_BUILD)/6_1_metal.odb $(OPENROAD) scripts/check_floorplan.tcl || failed="$$failed check_floorplan"; \
	CHECK_DB=$(FLOW_BUILD)/6_1_metal.odb CHECK_SPARES_CHANGES=eco/metal_changes.tcl \
	  $(OPENROAD) -threads 1 scripts/check_spares.tcl || failed="$$failed check_spares"; \
	HOOK_DB=$(FLOW_BUILD)/6_1_metal.odb HOOK_REPORT=$(FLOW_BUILD)/reports/hook_timing_1_2.txt \
	  $(OPENROAD) scripts/hook_timing.tcl || failed="$$failed hook_timing"; \
	[ -s $(CHAINS_1_1) ] || scripts/scan_shift.sh > /dev/null || failed="$$failed scan_shift-1.1"; \
	scripts/scan_shift.sh $(METAL_NETLIST) || failed="$$failed scan_shift"; \
	if cmp $(CHAINS_1_1) $(CHAINS_1_2); then echo "scan chains of release 1.2 equal to release 1.1's"; \
	  else failed="$$failed scan_chains"; fi; \
	BIST_IDCODE=$(IDCODE_1_2) scripts/bist_netlist.sh $(METAL_NETLIST) || failed="$$failed bist_netlist"; \
	if BIST_IDCODE=$(IDCODE_1_1) BIST_STUCK= BIST_OUT=$(BIST_1_1_ID) scripts/bist_netlist.sh $(METAL_NETLIST) > /dev/null || \
	  ! grep -q "^BIST IDCODE reads $(IDCODE_1_2), expected $(IDCODE_1_1)$$" $(BIST_1_1_ID)/clean.log; then \
	  failed="$$failed bist_idcode_fault"; else echo "BIST fails as it should on release 1.2 with release 1.1's IDCODE"; fi; \
	wait $$signoff_pid || failed="$$failed signoff"; \
	tail -3 build/signoff_1_2.log; \
	if [ -n "$$failed" ]; then echo "release 1.2 failed:$$failed"; exit 1; fi; \
	echo "release 1.2: sign-off and the project's checks passed"

# Hand-off views: GDS, LEF, netlist, scan description, an SDC per mode, and
# per corner the SPEF and a maximum and a minimum Liberty model, each corner
# in a session of its own. The SDC sessions read the slow corner's SPEF.
# VIEWS_STAGE names the layout (6_final, release 1.1's, by default) and
# VIEWS_DIR the folder; views-1-2 writes release 1.2's to build/views_1_2.
VIEWS = lef netlist scan lib-SS lib-FF sdc-func sdc-shift sdc-capture sdc-mbist
VIEWS_STAGE ?= 6_final
VIEWS_DIR ?= build/views
export VIEWS_STAGE VIEWS_DIR
views: final
	mkdir -p $(VIEWS_DIR)
	cp $(FLOW_BUILD)/$(VIEWS_STAGE).gds $(VIEWS_DIR)/bpu.gds
	for view in $(VIEWS); do VIEW=$$view $(OPENROAD) flow/views.tcl > $(VIEWS_DIR)/$$view.log 2>&1 || { tail -20 $(VIEWS_DIR)/$$view.log; exit 1; }; done

.PHONY: views-1-2 views-check-1-2
views-1-2: metal
	$(MAKE) views VIEWS_STAGE=6_1_metal VIEWS_DIR=build/views_1_2

views-check-1-2:
	$(MAKE) views-check VIEWS_STAGE=6_1_metal VIEWS_DIR=build/views_1_2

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

# Release 1.2's sources: a copy of release 1.1's RTL, bench, model and the
# files that the sign-off tool reads, in build/eco/src, with the patches in
# eco/ applied. A patch that does not apply exactly must fail the target and
# leave no copy in its place.
.PHONY: eco-src test-eco-src
eco-src:
	eco/apply.sh

test-eco-src:
	mkdir -p build/eco/tests
	sed "s/^-  localparam \[7:0\]  REVISION  = 8'h11;/-  localparam [7:0]  REVISION  = 8'h10;/" eco/rtl.patch > build/eco/tests/stale.patch
	! cmp -s eco/rtl.patch build/eco/tests/stale.patch
	rm -rf build/eco/tests/src
	! ECO_SRC=build/eco/tests/src ECO_RTL_PATCH=build/eco/tests/stale.patch eco/apply.sh > build/eco/tests/stale.log 2>&1
	grep -q "FAILED" build/eco/tests/stale.log
	test ! -e build/eco/tests/src
	@echo "eco-src fails as it should on a patch that release 1.1's RTL does not match"

# Design and bench checks of release 1.2 on the patched copy, run from its
# root, since design.json names the RTL from there
.PHONY: eco-bench
eco-bench: eco-src
	cd build/eco/src && signoff run eco/bpu_rtl.toml -j 4 --only design,bench --out $(CURDIR)/build/eco/signoff_rtl

# Release 1.2's RTL synthesized by the flow's own script, for the sign-off's
# equivalence check, and release 1.2's sign-off run on the metal patch
.PHONY: eco-synth eco-signoff
eco-synth: eco-src
	$(MAKE) synth FLOW_BUILD=build/eco/flow DESIGN_FILES="$$(jq -r '.files[]' build/eco/design.json | xargs)"

eco-signoff: eco-synth metal
	signoff run signoff/bpu_1_2.toml -j 11 -D flow=$(FLOW_BUILD) --out build/signoff/bpu_1_2 --record > build/signoff_1_2.log 2>&1; \
	  status=$$?; tail -3 build/signoff_1_2.log; exit $$status

# The bench and model of release 1.2 on release 1.1's RTL must fail: the
# allocation-disable case in one_bank, and the ID and IDCODE reads
ECO_BENCH_FAULT = $(CURDIR)/build/eco/bench_fault
.PHONY: test-eco-bench
test-eco-bench:
	rm -rf $(ECO_BENCH_FAULT)
	mkdir -p $(ECO_BENCH_FAULT)/src
	cp -r design.json rtl tb model signoff $(ECO_BENCH_FAULT)/src
	cd $(ECO_BENCH_FAULT)/src && patch -p1 --no-backup-if-mismatch < $(CURDIR)/eco/bench.patch
	! (cd $(ECO_BENCH_FAULT)/src && signoff run signoff/bpu.toml -j 4 --only bench --out $(ECO_BENCH_FAULT)/signoff) > $(ECO_BENCH_FAULT)/bench.log 2>&1
	grep -q "allocation case (CTRL bit 3 set, .*): T[1-6] row [0-9a-f]* reads" $(ECO_BENCH_FAULT)/signoff/bench/run.test=one_bank.log
	grep -q "IDCODE 2bd00a1f .*, expected 3bd00a1f" $(ECO_BENCH_FAULT)/signoff/bench/run.test=tap_bist.log
	grep -q "ring message [0-9a-f]*4d425011, expected [0-9a-f]*4d425012" $(ECO_BENCH_FAULT)/signoff/bench/run.test=ring.log
	@echo "bench of release 1.2 fails as it should on release 1.1's RTL"

# Release 1.1's GDS against release 1.2's, layer by layer: only M1 to M4 and
# V1 to V3 may differ. The files are not prerequisites, so that the check
# never starts a flow stage; it fails when one is missing.
.PHONY: check-gds-layers test-gds-layers
PYTHON_EXE ?= python3
GDS_LAYERS = $(PYTHON_EXE) scripts/gds_layers.py
GDS_1_1 ?= $(FLOW_BUILD)/6_final.gds
GDS_1_2 ?= $(FLOW_BUILD)/6_1_metal.gds
check-gds-layers:
	$(GDS_LAYERS) $(GDS_1_1) $(GDS_1_2)

# Copies of 1.1's GDS with one signal wire moved. With the wire on M5 the
# check must fail and name M5 alone; with it on M3 it must pass with M3
# alone differing. A missing file and a missing layer map must fail too.
GDS_TESTS = build/gds_layers
test-gds-layers:
	mkdir -p $(GDS_TESTS)
	$(PYTHON_EXE) tests/cases/gds_moved_shape.py $(GDS_1_1) 50/0 $(GDS_TESTS)/m5_moved.gds
	! $(GDS_LAYERS) $(GDS_1_1) $(GDS_TESTS)/m5_moved.gds > $(GDS_TESTS)/m5_moved.log
	tail -1 $(GDS_TESTS)/m5_moved.log | grep -q "^GDS LAYERS FAIL: .*, 1 differ, not allowed to differ: M5 drawing 50/0$$"
	$(PYTHON_EXE) tests/cases/gds_moved_shape.py $(GDS_1_1) 30/0 $(GDS_TESTS)/m3_moved.gds
	$(GDS_LAYERS) $(GDS_1_1) $(GDS_TESTS)/m3_moved.gds > $(GDS_TESTS)/m3_moved.log
	tail -1 $(GDS_TESTS)/m3_moved.log | grep -q "^GDS LAYERS PASS: .*, 1 differ, .*: M3 drawing 30/0$$"
	! $(GDS_LAYERS) $(GDS_1_1) $(GDS_TESTS)/no_such.gds > $(GDS_TESTS)/no_file.log
	grep -q "^GDS LAYERS FAIL: no GDS at" $(GDS_TESTS)/no_file.log
	! FLOW_HOME=$(GDS_TESTS) $(GDS_LAYERS) $(GDS_1_1) $(GDS_1_1) > $(GDS_TESTS)/no_map.log
	grep -q "^GDS LAYERS FAIL: no layer map" $(GDS_TESTS)/no_map.log
	@echo "layer comparison fails as it should on a moved M5 wire and passes on a moved M3 wire"

# Release 1.2 metal patch on release 1.1's final database (eco/metal.sh)
METAL_INPUTS = $(FLOW_BUILD)/6_final.odb eco/metal.sh eco/metal_changes.tcl eco/metal_plan.tcl eco/metal.tcl \
  eco/metal_wires.tcl eco/metal_layers.tcl eco/metal_route.tcl eco/metal_finish.tcl eco/metal_timing.tcl \
  scripts/metal_netlist_check.py flow/lib.tcl flow/eco_wires.tcl flow/extract.tcl $(CONSTRAINTS)

.PHONY: metal test-metal
metal: $(FLOW_BUILD)/6_1_metal.odb

$(FLOW_BUILD)/6_1_metal.odb: $(METAL_INPUTS)
	@mkdir -p $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports
	set -o pipefail; eco/metal.sh 2>&1 | tee $(FLOW_BUILD)/logs/6_1_metal.log

# The patch's checks on bad inputs: the function check on 1.1's netlist, the
# edit with a pin taken off but its wire left or with a trunk pruned with its
# branch, and the frozen-layer comparison against 1.1's counts with one M5
# shape changed
test-metal: $(FLOW_BUILD)/6_1_metal.odb
	! $(PYTHON_EXE) scripts/metal_netlist_check.py $(FLOW_BUILD)/6_final.v 0x12 0x3 > build/metal_netlist_fault.log
	grep -q "^FAIL: u_update.g_slot\[0\].u_alloc_gate/B does not come from" build/metal_netlist_fault.log
	grep -q "^FAIL: revision 0x11$$" build/metal_netlist_fault.log
	! METAL_PRUNE_FAULT=wire $(OPENROAD) eco/metal.tcl > build/metal_prune_fault.log 2>&1
	grep -q "open ends after the pin went" build/metal_prune_fault.log
	! METAL_PRUNE_FAULT=trunk $(OPENROAD) eco/metal.tcl > build/metal_trunk_fault.log 2>&1
	grep -q "^Error: .*net spare_32_low is in [0-9]* pieces after the pin went" build/metal_trunk_fault.log
	awk '$$1 == "M5" { $$3 = "1" $$3 } { print }' $(FLOW_BUILD)/reports/metal_layers_base.txt > build/metal_layers_fault.txt
	! METAL_BASE_LAYERS=build/metal_layers_fault.txt $(OPENROAD) eco/metal_finish.tcl > build/metal_frozen_fault.log 2>&1
	grep -q "frozen layers .* changed on M5$$" build/metal_frozen_fault.log
	@echo "metal checks fail as they should on 1.1's netlist, an unpruned wire, a pruned trunk and a changed M5 shape"
