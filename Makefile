DESIGN ?= beluga_stm
# The thread count of every stage that routes or repairs: a stage's result
# depends on it, so it is among each stage's inputs below, and the release
# runs at this count.
NUM_THREADS ?= 14
WINDOW_DEPTH ?=
PYTHON ?= python3
YOSYS ?= yosys
OPENROAD ?= openroad
SIGNOFF ?= signoff

BUILD := build/$(DESIGN)
FLOW := flow/$(DESIGN)
LOGS := $(BUILD)/logs
RTL_FILES ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

export NUM_THREADS WINDOW_DEPTH RTL_FILES
export BUILD_DIR := $(BUILD)
export TMPDIR := /tmp

OPENROAD_RUN := $(OPENROAD) -no_init -exit

# A stage that fails leaves no target behind, so that the next make runs
# it again rather than going on from a partial database.
.DELETE_ON_ERROR:

.PHONY: synth scan floorplan place cts route finish flow-ci flow-check flow-check-bad early place-image clean-flow FORCE
.PHONY: signoff signoff-base checks-bad route-image route-units-image

synth: $(BUILD)/synth.v
scan: $(BUILD)/1_scan.odb
floorplan: $(BUILD)/2_floorplan.odb
place: $(BUILD)/3_place.odb
cts: $(BUILD)/4_cts.odb
route: $(BUILD)/5_route.odb
finish: $(BUILD)/6_final.gds

# STAGE INPUTS
# Each stage hashes its scripts, settings and the previous stage's hash. A
# stage is redone when that hash changes, whatever the files' dates.
COMMON_INPUTS := flow/lib/platform.tcl $(FLOW)/setup.tcl
THREADS := threads=$(NUM_THREADS)
FUNC_SDC := constraints/func.sdc constraints/clock_offset.sdc

$(BUILD)/synth.sum: FORCE
	@flow/lib/stage_hash.sh $@ "depth=$(WINDOW_DEPTH) $(THREADS)" $(COMMON_INPUTS) $(FLOW)/synth.tcl $(RTL_FILES)

$(BUILD)/scan.sum: $(BUILD)/synth.sum FORCE
	@flow/lib/stage_hash.sh $@ "$(THREADS)" $(COMMON_INPUTS) $(FLOW)/scan.tcl $<

$(BUILD)/floorplan.sum: $(BUILD)/scan.sum FORCE
	@flow/lib/stage_hash.sh $@ "$(THREADS)" $(COMMON_INPUTS) $(FLOW)/floorplan.tcl $(FLOW)/pdn.tcl $(FUNC_SDC) $<

$(BUILD)/place.sum: $(BUILD)/floorplan.sum FORCE
	@flow/lib/stage_hash.sh $@ "$(THREADS)" $(COMMON_INPUTS) $(FLOW)/place.tcl $(FLOW)/scan_chains.tcl $(FUNC_SDC) $<

$(BUILD)/cts.sum: $(BUILD)/place.sum FORCE
	@flow/lib/stage_hash.sh $@ "$(THREADS)" $(COMMON_INPUTS) $(FLOW)/cts.tcl $(FLOW)/cts_mirror.tcl $(FLOW)/clock.tcl $(FLOW)/scan_reorder.tcl $(FLOW)/port_hold.tcl $(FUNC_SDC) $<

$(BUILD)/route.sum: $(BUILD)/cts.sum FORCE
	@flow/lib/stage_hash.sh $@ "$(THREADS)" $(COMMON_INPUTS) $(FLOW)/global_route.tcl $(FLOW)/route.tcl $(FLOW)/route_repair.tcl $(FLOW)/port_hold.tcl flow/lib/layout_edit.tcl $(FUNC_SDC) $<

$(BUILD)/finish.sum: $(BUILD)/route.sum FORCE
	@flow/lib/stage_hash.sh $@ "$(THREADS)" $(COMMON_INPUTS) flow/lib/layout_edit.tcl $(FLOW)/route_clean.tcl $(FLOW)/route_vt.tcl $(FLOW)/finish.tcl $(FLOW)/stream.sh $(FUNC_SDC) $<

# STAGES
$(BUILD)/synth.v: $(BUILD)/synth.sum
	@mkdir -p $(LOGS) $(BUILD)/reports
	$(YOSYS) -c $(FLOW)/synth.tcl > $(LOGS)/synth.log 2>&1 || (tail -20 $(LOGS)/synth.log; exit 1)

$(BUILD)/1_scan.odb: $(BUILD)/scan.sum $(BUILD)/synth.v
	$(OPENROAD_RUN) $(FLOW)/scan.tcl > $(LOGS)/scan.log 2>&1 || (tail -20 $(LOGS)/scan.log; exit 1)

$(BUILD)/2_floorplan.odb: $(BUILD)/floorplan.sum $(BUILD)/1_scan.odb
	$(OPENROAD_RUN) $(FLOW)/floorplan.tcl > $(LOGS)/floorplan.log 2>&1 || (tail -20 $(LOGS)/floorplan.log; exit 1)

$(BUILD)/3_place.odb: $(BUILD)/place.sum $(BUILD)/2_floorplan.odb
	$(OPENROAD_RUN) $(FLOW)/place.tcl > $(LOGS)/place.log 2>&1 || (tail -20 $(LOGS)/place.log; exit 1)

$(BUILD)/4_cts.odb: $(BUILD)/cts.sum $(BUILD)/3_place.odb
	$(OPENROAD_RUN) $(FLOW)/cts.tcl > $(LOGS)/cts.log 2>&1 || (tail -20 $(LOGS)/cts.log; exit 1)

# Global routing writes 5_1_grt.odb and stops there on overflow or on setup
# slack far from met, before the hours of detailed routing. The repair on
# the extracted routes keeps its result as 5_3_repair.odb and as 5_route.odb.
# Its rerouted nets can come out longer than their estimate, so the repair
# runs again on its own result while the new extraction shows a pin over
# the slew or capacitance limit, at most REPAIR_PASSES times in all.
REPAIR_PASSES := 3
$(BUILD)/5_route.odb: $(BUILD)/route.sum $(BUILD)/4_cts.odb
	$(OPENROAD_RUN) $(FLOW)/global_route.tcl > $(LOGS)/global_route.log 2>&1 || (tail -20 $(LOGS)/global_route.log; exit 1)
	$(OPENROAD_RUN) $(FLOW)/route.tcl > $(LOGS)/route.log 2>&1 || (tail -20 $(LOGS)/route.log; exit 1)
	$(OPENROAD_RUN) $(FLOW)/route_repair.tcl > $(LOGS)/route_repair.log 2>&1 || (tail -20 $(LOGS)/route_repair.log; exit 1)
	@set -e; for pass in $$(seq 2 $(REPAIR_PASSES)); do \
	  last=$(LOGS)/route_repair.log; \
	  if [ $$pass -gt 2 ]; then last=$(LOGS)/route_repair_$$((pass - 1)).log; fi; \
	  if grep -q "^route repair: nothing to repair" $$last || grep -q "^route repair: 0 pins over" $$last; then break; fi; \
	  echo "route repair pass $$pass"; \
	  REPAIR_SOURCE=5_3_repair $(OPENROAD_RUN) $(FLOW)/route_repair.tcl > $(LOGS)/route_repair_$$pass.log 2>&1 || (tail -20 $(LOGS)/route_repair_$$pass.log; exit 1); \
	done

# The nets of the repair's router markers routed again (5_4_clean.odb), the
# threshold swap for setup on the routed layout (5_4_setup.odb), then
# 6_final.odb, 6_final.def, final.v and 6_final.spef
$(BUILD)/6_final.odb: $(BUILD)/finish.sum $(BUILD)/5_route.odb
	$(OPENROAD_RUN) $(FLOW)/route_clean.tcl > $(LOGS)/route_clean.log 2>&1 || (tail -20 $(LOGS)/route_clean.log; exit 1)
	$(OPENROAD_RUN) $(FLOW)/route_vt.tcl > $(LOGS)/route_vt.log 2>&1 || (tail -20 $(LOGS)/route_vt.log; exit 1)
	FINISH_SOURCE=5_4_setup $(OPENROAD_RUN) $(FLOW)/finish.tcl > $(LOGS)/finish.log 2>&1 || (tail -20 $(LOGS)/finish.log; exit 1)

$(BUILD)/6_final.gds: $(BUILD)/6_final.odb
	$(FLOW)/stream.sh $(BUILD) > $(LOGS)/stream.log 2>&1 || (tail -20 $(LOGS)/stream.log; exit 1)

# CHECKS
# flow-ci is the flow's part of CI: placement, the floorplan and scan
# targets, and the early sign-off run on the placed database.
flow-check: $(BUILD)/3_place.odb
	PLACED_DB=$< $(OPENROAD_RUN) scripts/check_floorplan.tcl > $(LOGS)/check_floorplan.log 2>&1 || (cat $(LOGS)/check_floorplan.log; exit 1)
	@tail -3 $(LOGS)/check_floorplan.log

early: $(BUILD)/3_place.odb
	$(SIGNOFF) run signoff/$(DESIGN).toml --early $< --out build/signoff/$(DESIGN).flow-early

flow-ci: flow-check flow-check-bad early

clean-flow:
	rm -rf $(BUILD)

# The floorplan check must fail on a database with known faults.
flow-check-bad: $(BUILD)/3_place.odb
	$(OPENROAD_RUN) tests/cases/floorplan_bad.tcl > $(LOGS)/floorplan_bad.log 2>&1
	@if PLACED_DB=$(BUILD)/floorplan_bad.odb FLOORPLAN_DB=$(BUILD)/floorplan_bad_2.odb $(OPENROAD_RUN) scripts/check_floorplan.tcl > $(LOGS)/check_floorplan_bad.log 2>&1; then \
	  echo "check_floorplan passed a database with known faults"; exit 1; fi
	@grep "^FAIL" $(LOGS)/check_floorplan_bad.log

# SIGN-OFF
# The whole sign-off on the final layout and the project's own checks of
# the targets that it does not measure. Every part runs, and the target
# fails if any part failed. SIGNOFF_FLAGS=--record renews runs/signoff.csv.
CHECKS := $(BUILD)/checks

# make signoff judges both revisions and writes the hand-off views of each.
# Once the base layout is built, the base's sign-off and views run beside
# the ECO, which needs only that layout. Every part runs, and the target
# fails if any part failed.
signoff: $(BUILD)/6_final.gds
	@( status=0; \
	  $(MAKE) --no-print-directory signoff-base || status=1; \
	  $(MAKE) --no-print-directory views || status=1; \
	  exit $$status ) & base=$$!; \
	( status=0; \
	  $(MAKE) --no-print-directory eco-signoff || status=1; \
	  $(MAKE) --no-print-directory views $(ECO_VIEWS) || status=1; \
	  exit $$status ) & eco=$$!; \
	status=0; wait $$base || status=1; wait $$eco || status=1; exit $$status

signoff-base: $(BUILD)/6_final.gds
	@mkdir -p $(CHECKS); status=0; \
	$(SIGNOFF) run signoff/$(DESIGN).toml --out build/signoff/$(DESIGN).full -j $(NUM_THREADS) $(SIGNOFF_FLAGS) || status=1; \
	CHECK_WORK=$(CHECKS) scripts/check_clocks.sh $(BUILD)/6_final.odb $(BUILD)/6_final.spef || status=1; \
	CHECK_DB=$(BUILD)/6_final.odb $(OPENROAD_RUN) scripts/check_cells.tcl > $(CHECKS)/cells.log 2>&1 || status=1; \
	grep -E "^(FAIL|PASS|cells|SLVT|hold)" $(CHECKS)/cells.log; \
	PLACED_DB=$(BUILD)/3_place.odb $(OPENROAD_RUN) scripts/check_floorplan.tcl > $(CHECKS)/floorplan.log 2>&1 || status=1; \
	grep -E "^(FAIL|FLOORPLAN|floorplan utilization)" $(CHECKS)/floorplan.log; \
	scripts/scan_shift.sh $(BUILD)/final.v $(CHECKS)/scan_shift || status=1; \
	exit $$status

# Each of the checks above must fail on a layout or netlist with known faults.
checks-bad: $(BUILD)/6_final.gds
	@mkdir -p $(CHECKS)
	GOOD_DB=$(BUILD)/6_final.odb BAD_DB=$(CHECKS)/clock_bad.odb $(OPENROAD_RUN) tests/cases/clock_bad.tcl > $(CHECKS)/clock_bad.log 2>&1
	@if CHECK_WORK=$(CHECKS)/clock_bad scripts/check_clocks.sh $(CHECKS)/clock_bad.odb $(BUILD)/6_final.spef; then \
	  echo "check_clocks passed a layout with known faults"; exit 1; fi
	GOOD_DB=$(BUILD)/6_final.odb BAD_DB=$(CHECKS)/cells_bad.odb $(OPENROAD_RUN) tests/cases/cells_bad.tcl > $(CHECKS)/cells_bad.log 2>&1
	@if CHECK_DB=$(CHECKS)/cells_bad.odb $(OPENROAD_RUN) scripts/check_cells.tcl > $(CHECKS)/cells_bad_check.log 2>&1; then \
	  echo "check_cells passed a layout with known faults"; exit 1; fi
	@grep "^FAIL" $(CHECKS)/cells_bad_check.log
	GOOD_DB=$(BUILD)/4_cts.odb $(OPENROAD_RUN) tests/cases/scan_reorder_bad.tcl > $(CHECKS)/scan_reorder_bad.log 2>&1 \
	  || (tail -5 $(CHECKS)/scan_reorder_bad.log; exit 1)
	@grep "reorder stopped" $(CHECKS)/scan_reorder_bad.log
	for case in good bad; do \
	  TAIL_CASE=$$case GOOD_DB=$(BUILD)/4_cts.odb $(OPENROAD_RUN) tests/cases/scan_reorder_shared_tail.tcl > $(CHECKS)/shared_tail_$$case.log 2>&1 \
	    || { tail -5 $(CHECKS)/shared_tail_$$case.log; exit 1; }; \
	done
	@grep -h -E "shared tail kept|reorder stopped" $(CHECKS)/shared_tail_good.log $(CHECKS)/shared_tail_bad.log
	sed -f tests/cases/scan_break.sed $(BUILD)/final.v > $(CHECKS)/scan_bad.v
	@if scripts/scan_shift.sh $(CHECKS)/scan_bad.v $(CHECKS)/scan_bad; then \
	  echo "scan_shift passed a netlist with a broken chain"; exit 1; fi

# The ECO revision and the hand-off views
include $(FLOW)/eco.mk
include $(FLOW)/views.mk
ECO_VIEWS := VIEW_SOURCE=$(ECO_DIR) VIEW_OUT=build/views/eco VIEW_CONSTRAINTS=constraints/eco_%.sdc

# Pictures and report excerpts of the routed design for the run records
route-image: $(BUILD)/6_final.gds
	$(PYTHON_EXE) flow/lib/gds_image.py $< $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp runs/$(DESIGN)_route.png

# The routed design with each unit in its colour, for the README
route-units-image: $(BUILD)/6_final.odb
	LAYOUT_DB=$< LAYOUT_TSV=$(BUILD)/reports/route_boxes.tsv LAYOUT_PNG=runs/$(DESIGN)_route_units.png \
	  $(OPENROAD_RUN) flow/lib/layout_image.tcl > $(LOGS)/route_units_image.log 2>&1

# Picture of the placed design for the run records
place-image: $(BUILD)/3_place.odb
	LAYOUT_DB=$< LAYOUT_TSV=$(BUILD)/reports/place_boxes.tsv LAYOUT_PNG=runs/$(DESIGN)_place.png \
	  $(OPENROAD_RUN) flow/lib/layout_image.tcl > $(LOGS)/place_image.log 2>&1

# FUNCTION
# The testbench, mutants and the four-state reset check. Sign-off's own
# function checks run from signoff/$(DESIGN).toml.
.PHONY: bench function xcheck xcheck-bad model ci ci-function ci-flow

bench:
	scripts/bench.sh

function:
	$(SIGNOFF) run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants -j 6 --out build/signoff/$(DESIGN).function

xcheck:
	scripts/xcheck.sh

# The reset check must fail on a copy whose bvalid register has no reset.
xcheck-bad:
	rm -rf build/xcheck_bad && mkdir -p build/xcheck_bad
	cp -r rtl build/xcheck_bad/
	cd build/xcheck_bad && patch -s -p1 < $(CURDIR)/tests/cases/xcheck_bvalid_no_reset.patch
	@if scripts/xcheck.sh build/xcheck_bad build/xcheck_bad/run > build/xcheck_bad/run.log 2>&1; then \
	  echo "xcheck passed a design with an unreset valid"; exit 1; fi
	@grep -m1 "is x" build/xcheck_bad/run.log

# MODEL CHECKING
# Outside CI: rumur from Debian. Deadlock is checked by the models' own
# liveness properties, since a drained model has no rule left to fire.
RUMUR ?= rumur
MURPHI_BUILD := build/murphi

model:
	mkdir -p $(MURPHI_BUILD)
	set -e; for name in messages pipeline; do \
	  $(RUMUR) --threads 2 --deadlock-detection off --output $(MURPHI_BUILD)/$$name.c murphi/$$name.m; \
	  cc -O2 -mcx16 -o $(MURPHI_BUILD)/$$name $(MURPHI_BUILD)/$$name.c -lpthread; \
	  if timeout 900 $(MURPHI_BUILD)/$$name > $(MURPHI_BUILD)/$$name.log \
	     && grep -q "No error found" $(MURPHI_BUILD)/$$name.log; then \
	    echo "$$name: $$(grep -o '[0-9]* states, [0-9]* rules fired in [0-9]*s' $(MURPHI_BUILD)/$$name.log)"; \
	  else \
	    tail -40 $(MURPHI_BUILD)/$$name.log; echo "$$name: FAILED"; exit 1; \
	  fi; \
	done

# CI
# The sign-off function checks and the flow through placement run side by
# side; scripts/ci_summary.sh prints the closing count.
ci:
	mkdir -p build
	$(MAKE) -j2 --no-print-directory ci-function ci-flow; scripts/ci_summary.sh

ci-function:
	@mkdir -p build
	$(MAKE) --no-print-directory function > build/ci_function.log 2>&1; echo $$? > build/ci_function.status
	$(MAKE) --no-print-directory xcheck xcheck-bad > build/ci_xcheck.log 2>&1; echo $$? > build/ci_xcheck.status

ci-flow:
	@mkdir -p build
	$(MAKE) --no-print-directory flow-ci > build/ci_flow.log 2>&1; echo $$? > build/ci_flow.status
