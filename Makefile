# mandevilla-bpu: flow stages, the project's checks and CI

SHELL := /bin/bash
SIGNOFF = signoff run signoff/bpu.toml

include flow/flow.mk

.PHONY: ci signoff-early check-floorplan test-check-floorplan clean-flow

# Continuous integration: the sources, bench and mutants, the flow through
# global placement, the constraints on the placed design, and the floorplan
# and scan targets
ci:
	$(SIGNOFF) --only lock,design,bench,mutants
	$(MAKE) place
	$(MAKE) signoff-early
	$(MAKE) check-floorplan test-check-floorplan

signoff-early: $(FLOW_BUILD)/3_place.odb
	$(SIGNOFF) --early $(FLOW_BUILD)/3_place.odb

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

clean-flow:
	rm -rf $(FLOW_BUILD)
