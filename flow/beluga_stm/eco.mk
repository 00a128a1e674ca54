# ECO REVISION
# The second stepping's hold and slew fixes on the base's routed database.
# The base's scripts and constraints stay as they are, so the base can
# still be rebuilt, and the ECO is redone when the base layout changes.
BASE_DIR ?= $(BUILD)
ECO_DIR ?= build/$(DESIGN)_eco
ECO_LOGS := $(ECO_DIR)/logs
ECO_CHECKS := $(ECO_DIR)/checks
ECO_SIGNOFF_OUT ?= build/signoff/$(DESIGN)_eco.full
ECO_RUN := BASE_DIR=$(BASE_DIR) ECO_DIR=$(ECO_DIR) $(OPENROAD_RUN)

.PHONY: eco eco-signoff eco-checks-bad eco-headroom

eco: $(ECO_DIR)/6_final.gds

# STAGE INPUTS
# As in the base flow, each stage hashes its scripts, settings, the thread
# count and the previous stage's hash, and is redone when that hash
# changes, whatever the files' dates. The rounds hash the base layout.
ECO_COMMON := $(COMMON_INPUTS) flow/lib/layout_edit.tcl flow/lib/eco_edit.tcl

$(ECO_DIR)/eco.sum: FORCE
	@flow/lib/stage_hash.sh $@ "$(THREADS)" $(ECO_COMMON) $(FLOW)/eco.tcl $(FLOW)/eco_check.tcl \
	  constraints/eco_func.sdc $(FUNC_SDC) $(BASE_DIR)/6_final.odb $(BASE_DIR)/6_final.spef

$(ECO_DIR)/eco_clean.sum: $(ECO_DIR)/eco.sum FORCE
	@flow/lib/stage_hash.sh $@ "$(THREADS)" $(ECO_COMMON) $(FLOW)/eco_clean.tcl $(FLOW)/eco_check.tcl constraints/eco_func.sdc $<

$(ECO_DIR)/eco_slew.sum: $(ECO_DIR)/eco_clean.sum FORCE
	@flow/lib/stage_hash.sh $@ "$(THREADS)" $(ECO_COMMON) $(FLOW)/eco_slew.tcl constraints/eco_func.sdc $<

$(ECO_DIR)/eco_finish.sum: $(ECO_DIR)/eco_slew.sum FORCE
	@flow/lib/stage_hash.sh $@ "$(THREADS)" $(COMMON_INPUTS) $(FLOW)/finish.tcl $(FLOW)/stream.sh $<

# STAGES
# Three rounds: each later one mends what the round before left on its
# own extraction.
$(ECO_DIR)/eco_1.odb: $(ECO_DIR)/eco.sum $(BASE_DIR)/6_final.odb
	@mkdir -p $(ECO_LOGS)
	ECO_ROUND=1 $(ECO_RUN) $(FLOW)/eco.tcl > $(ECO_LOGS)/eco_1.log 2>&1 || (tail -20 $(ECO_LOGS)/eco_1.log; exit 1)

$(ECO_DIR)/eco_2.odb: $(ECO_DIR)/eco.sum $(ECO_DIR)/eco_1.odb
	ECO_ROUND=2 $(ECO_RUN) $(FLOW)/eco.tcl > $(ECO_LOGS)/eco_2.log 2>&1 || (tail -20 $(ECO_LOGS)/eco_2.log; exit 1)

$(ECO_DIR)/5_route.odb: $(ECO_DIR)/eco.sum $(ECO_DIR)/eco_2.odb
	ECO_ROUND=3 $(ECO_RUN) $(FLOW)/eco.tcl > $(ECO_LOGS)/eco_3.log 2>&1 || (tail -20 $(ECO_LOGS)/eco_3.log; exit 1)

# The rounds' router markers, then the threshold swap of its last
# slew drivers
$(ECO_DIR)/5_clean.odb: $(ECO_DIR)/eco_clean.sum $(ECO_DIR)/5_route.odb
	$(ECO_RUN) $(FLOW)/eco_clean.tcl > $(ECO_LOGS)/eco_clean.log 2>&1 || (tail -20 $(ECO_LOGS)/eco_clean.log; exit 1)

$(ECO_DIR)/5_slew.odb: $(ECO_DIR)/eco_slew.sum $(ECO_DIR)/5_clean.odb
	$(ECO_RUN) $(FLOW)/eco_slew.tcl > $(ECO_LOGS)/eco_slew.log 2>&1 || (tail -20 $(ECO_LOGS)/eco_slew.log; exit 1)

# The base's finishing stage and stream write the hand-off views.
$(ECO_DIR)/6_final.odb: $(ECO_DIR)/eco_finish.sum $(ECO_DIR)/5_slew.odb
	BUILD_DIR=$(ECO_DIR) FINISH_SOURCE=5_slew $(OPENROAD_RUN) $(FLOW)/finish.tcl > $(ECO_LOGS)/finish.log 2>&1 || (tail -20 $(ECO_LOGS)/finish.log; exit 1)

$(ECO_DIR)/6_final.gds: $(ECO_DIR)/6_final.odb
	$(FLOW)/stream.sh $(ECO_DIR) > $(ECO_LOGS)/stream.log 2>&1 || (tail -20 $(ECO_LOGS)/stream.log; exit 1)

# How much the base layout misses the second stepping's figures by, and
# what fixing it would take against the touch and hold-buffer budgets
eco-headroom: $(BASE_DIR)/6_final.odb
	@mkdir -p $(ECO_DIR)/headroom
	HEADROOM_DB=$< HEADROOM_WORK=$(ECO_DIR)/headroom $(OPENROAD_RUN) scripts/eco_headroom.tcl > $(ECO_DIR)/headroom/headroom.log 2>&1 \
	  || (tail -20 $(ECO_DIR)/headroom/headroom.log; exit 1)
	@grep -E "^(hold|slew|touched|hold buffers):" $(ECO_DIR)/headroom/headroom.log

# ECO SIGN-OFF
# The ECO's own sign-off configuration and the project's checks of the
# targets that sign-off does not measure, on the ECO layout. Every part
# runs, and the target fails if any part failed.
eco-signoff: $(ECO_DIR)/6_final.gds
	@mkdir -p $(ECO_CHECKS); status=0; \
	$(SIGNOFF) run signoff/$(DESIGN)_eco.toml -D base=$(BASE_DIR) -D eco=$(ECO_DIR) \
	  --out $(ECO_SIGNOFF_OUT) -j $(NUM_THREADS) $(SIGNOFF_FLAGS) || status=1; \
	CHECK_WORK=$(ECO_CHECKS) scripts/check_clocks.sh $(ECO_DIR)/6_final.odb $(ECO_DIR)/6_final.spef || status=1; \
	CHECK_DB=$(ECO_DIR)/6_final.odb $(OPENROAD_RUN) scripts/check_cells.tcl > $(ECO_CHECKS)/cells.log 2>&1 || status=1; \
	grep -E "^(FAIL|PASS|cells|SLVT|hold)" $(ECO_CHECKS)/cells.log; \
	MACRO_START_DB=$(BASE_DIR)/6_final.odb MACRO_DB=$(ECO_DIR)/6_final.odb \
	  $(OPENROAD_RUN) scripts/check_macros_frozen.tcl > $(ECO_CHECKS)/macros.log 2>&1 || status=1; \
	grep -E "^(FAIL|PASS|macros)" $(ECO_CHECKS)/macros.log; \
	METAL_BASE_DB=$(BASE_DIR)/6_final.odb METAL_ECO_DB=$(ECO_DIR)/6_final.odb METAL_LIST=$(ECO_CHECKS)/metal_list.txt \
	  METAL_BASE_SPEF=$(BASE_DIR)/6_final.spef METAL_ECO_SPEF=$(ECO_DIR)/6_final.spef \
	  $(OPENROAD_RUN) scripts/check_eco_metal.tcl > $(ECO_CHECKS)/metal.log 2>&1 || status=1; \
	grep -E "^(FAIL|PASS|metal|cells|coupling)" $(ECO_CHECKS)/metal.log | head -20; \
	scripts/scan_shift.sh $(ECO_DIR)/final.v $(ECO_CHECKS)/scan_shift || status=1; \
	exit $$status

# The frozen macro check must fail on an ECO layout with a moved and a
# mirrored macro, and the clock-wire check on one with a clock net's wire
# changed or with an extraction that holds no net.
eco-checks-bad: $(ECO_DIR)/6_final.odb
	@mkdir -p $(ECO_CHECKS)
	GOOD_DB=$< BAD_DB=$(ECO_CHECKS)/macro_moved.odb $(OPENROAD_RUN) tests/cases/eco_macro_moved.tcl > $(ECO_CHECKS)/macro_moved.log 2>&1
	@if MACRO_START_DB=$(BASE_DIR)/6_final.odb MACRO_DB=$(ECO_CHECKS)/macro_moved.odb \
	  $(OPENROAD_RUN) scripts/check_macros_frozen.tcl > $(ECO_CHECKS)/macro_moved_check.log 2>&1; then \
	  echo "check_macros_frozen passed a layout with a moved macro"; exit 1; fi
	@grep "^FAIL" $(ECO_CHECKS)/macro_moved_check.log
	GOOD_DB=$< BAD_DB=$(ECO_CHECKS)/clock_wire_changed.odb $(OPENROAD_RUN) tests/cases/eco_clock_wire_changed.tcl > $(ECO_CHECKS)/clock_wire_changed.log 2>&1
	@if METAL_BASE_DB=$(BASE_DIR)/6_final.odb METAL_ECO_DB=$(ECO_CHECKS)/clock_wire_changed.odb \
	  $(OPENROAD_RUN) scripts/check_eco_metal.tcl > $(ECO_CHECKS)/clock_wire_changed_check.log 2>&1; then \
	  echo "check_eco_metal passed a layout with a changed clock wire"; exit 1; fi
	@grep "^FAIL" $(ECO_CHECKS)/clock_wire_changed_check.log
	@if METAL_BASE_DB=$(BASE_DIR)/6_final.odb METAL_ECO_DB=$< \
	  METAL_BASE_SPEF=$(BASE_DIR)/6_final.spef METAL_ECO_SPEF=tests/cases/spef_without_nets.spef \
	  $(OPENROAD_RUN) scripts/check_eco_metal.tcl > $(ECO_CHECKS)/coupling_bad_check.log 2>&1; then \
	  echo "check_eco_metal passed an extraction without nets"; exit 1; fi
	@grep "no net section" $(ECO_CHECKS)/coupling_bad_check.log
	@if GOOD_DB=$< $(OPENROAD_RUN) tests/cases/eco_clock_wire_lost.tcl > $(ECO_CHECKS)/clock_wire_lost.log 2>&1; then \
	  echo "the clock-wire hold passed a layout with a clock net without its wire"; exit 1; fi
	@grep "has lost its wire" $(ECO_CHECKS)/clock_wire_lost.log
