# ---------------------------------------------------------------------------
# checks.mk : project checks of the final databases
# ---------------------------------------------------------------------------

CHECKS_DIR          ?= build/checks

# The specification's bound on the SLVT share of each level
export SLVT_MAX_PCT := 35

.PHONY: vt-share vt-share-cases segment-check-final segment-check-clock-cases segment-check-spine \
        segment-check-spine-cases

# A bad input is a Tcl edit that $(1) applies to a copy of the database
# $(2). The check $(4) then reads the copy through the variable $(3), and
# must fail with a line that matches the edit's "expect:" comment.
define check_cases
	@mkdir -p $(CHECKS_DIR)/cases; missed=0; \
	for case in $(5); do \
	  name=$$(basename $$case .tcl); copy=$(CHECKS_DIR)/cases/$$name.odb; \
	  expect=$$(sed -n 's/^# expect: //p' $$case); \
	  if [ -z "$$expect" ]; then echo "$$name: no expect line"; missed=1; continue; fi; \
	  CASE_DB=$(2) CASE_EDIT=$$case CASE_OUT=$$copy $(OPENROAD_RUN) $(1) > $(CHECKS_DIR)/cases/$$name.edit.log 2>&1 || \
	    { echo "$$name: the edit did not apply, see $(CHECKS_DIR)/cases/$$name.edit.log"; missed=1; continue; }; \
	  $(3)=$$copy $(4) > $(CHECKS_DIR)/cases/$$name.log 2>&1 && status=0 || status=$$?; \
	  line=$$(grep -E '^FAIL: ' $(CHECKS_DIR)/cases/$$name.log | grep -E -m1 -- "$$expect" || true); \
	  if [ $$status -ne 0 ] && [ -n "$$line" ]; then echo "$$name: fails as it should: $${line#FAIL: }"; \
	  else echo "$$name: NOT caught (exit $$status), see $(CHECKS_DIR)/cases/$$name.log"; missed=1; fi; \
	done; \
	if [ -z "$(strip $(5))" ]; then echo "no bad inputs found"; missed=1; fi; \
	exit $$missed
endef

# ----- SLVT share -----------------------------------------------------------

# The routed segment's own cells, the routed tile's, and the whole with the
# tile's cells once for every tile instance
VT_SHARE_RUN        = $(OPENROAD_RUN) scripts/vt_share.tcl
vt-share: $(SEGMENT_DIR)/6_final.odb $(TILE_DIR)/6_final.odb
	CHECK_DB=$< CHECK_TILE_DB=$(TILE_DIR)/6_final.odb $(VT_SHARE_RUN)

# The edits apply to a copy of the routed tile
VT_SHARE_CASES ?= $(sort $(wildcard tests/cases/vt_share_*.tcl))
vt-share-cases: $(SEGMENT_DIR)/6_final.odb $(TILE_DIR)/6_final.odb
	$(call check_cases,scripts/apply_case.tcl,$(TILE_DIR)/6_final.odb,CHECK_TILE_DB,CHECK_DB=$< $(VT_SHARE_RUN),$(VT_SHARE_CASES))

# ----- Segment floorplan ----------------------------------------------------

# Utilization over all levels, aspect, channels and port buffer places of
# the routed and filled segment
segment-check-final: $(SEGMENT_DIR)/6_final.odb
	CHECK_DB=$< $(OPENROAD_RUN) scripts/segment_floorplan.tcl

# ----- Segment clocks -------------------------------------------------------

# The edits apply to a copy of the routed segment, timed at SS with its
# extracted parasitics; nets that an edit adds have none
SEGMENT_CLOCKS_RUN  = CHECK_CORNER=SS CHECK_SPEF=$(SEGMENT_DIR)/6_final.spef $(OPENROAD_RUN) scripts/segment_clocks.tcl
SEGMENT_CLOCKS_FF_RUN = CHECK_CORNER=FF CHECK_SPEF=$(SEGMENT_DIR)/6_final.spef $(OPENROAD_RUN) scripts/segment_clocks.tcl
# Cases named segment_clocks_ff_* are timed at FF, the others at SS. Those
# named segment_clocks_pass_* are good inputs, timed at SS: the check must
# pass on them and print a line that matches their "expect:" comment.
SEGMENT_CLOCK_FF_CASES ?= $(sort $(wildcard tests/cases/segment_clocks_ff_*.tcl))
SEGMENT_CLOCK_PASS_CASES ?= $(sort $(wildcard tests/cases/segment_clocks_pass_*.tcl))
SEGMENT_CLOCK_CASES ?= $(filter-out $(SEGMENT_CLOCK_FF_CASES) $(SEGMENT_CLOCK_PASS_CASES),$(sort $(wildcard tests/cases/segment_clocks_*.tcl)))
segment-check-clock-cases: $(SEGMENT_DIR)/6_final.odb $(SEGMENT_DIR)/6_final.spef
	$(call check_cases,scripts/segment_apply_case.tcl,$<,CHECK_DB,$(SEGMENT_CLOCKS_RUN),$(SEGMENT_CLOCK_CASES))
	$(call check_cases,scripts/segment_apply_case.tcl,$<,CHECK_DB,$(SEGMENT_CLOCKS_FF_RUN),$(SEGMENT_CLOCK_FF_CASES))
	@mkdir -p $(CHECKS_DIR)/cases; missed=0; \
	for case in $(SEGMENT_CLOCK_PASS_CASES); do \
	  name=$$(basename $$case .tcl); copy=$(CHECKS_DIR)/cases/$$name.odb; \
	  expect=$$(sed -n 's/^# expect: //p' $$case); \
	  if [ -z "$$expect" ]; then echo "$$name: no expect line"; missed=1; continue; fi; \
	  CASE_DB=$< CASE_EDIT=$$case CASE_OUT=$$copy $(OPENROAD_RUN) scripts/segment_apply_case.tcl > $(CHECKS_DIR)/cases/$$name.edit.log 2>&1 || \
	    { echo "$$name: the edit did not apply, see $(CHECKS_DIR)/cases/$$name.edit.log"; missed=1; continue; }; \
	  CHECK_DB=$$copy $(SEGMENT_CLOCKS_RUN) > $(CHECKS_DIR)/cases/$$name.log 2>&1 && status=0 || status=$$?; \
	  line=$$(grep -E -m1 -- "$$expect" $(CHECKS_DIR)/cases/$$name.log || true); \
	  if [ $$status -eq 0 ] && [ -n "$$line" ]; then echo "$$name: passes as it should: $$line"; \
	  else echo "$$name: does NOT pass (exit $$status), see $(CHECKS_DIR)/cases/$$name.log"; missed=1; fi; \
	done; \
	if [ -z "$(strip $(SEGMENT_CLOCK_PASS_CASES))" ]; then echo "no good inputs found"; missed=1; fi; \
	exit $$missed

# ----- Segment spine wires ---------------------------------------------------

# The spine's wires as the spine route drew them, against the final DEF after
# the full route and the ECOs, and the same with a copy whose trunk moved
SPINE_WIRES_RUN = python3 scripts/spine_wires.py --layer $(SEGMENT_CLOCK_WIRE_LAYER) \
  --min-um $(SEGMENT_SPINE_MIN_RUN_UM) $(SEGMENT_DIR)/6_trunk_nets.txt $(SEGMENT_DIR)/6_trunk.def

# An ECO level takes the spine's route from the released segment's build
SPINE_ROUTE := $(SEGMENT_DIR)/6_trunk.odb $(if $(ECO),$(SEGMENT_DIR)/6_trunk.def $(SEGMENT_DIR)/6_trunk_nets.txt)

segment-check-spine: $(SEGMENT_DIR)/6_final.def $(SPINE_ROUTE)
	$(SPINE_WIRES_RUN) $(SEGMENT_DIR)/6_final.def | tee $(SEGMENT_DIR)/reports/spine_wires.txt

segment-check-spine-cases: $(SEGMENT_DIR)/6_final.def $(SPINE_ROUTE)
	@mkdir -p $(CHECKS_DIR)/cases; missed=0; \
	for case in $(sort $(wildcard tests/cases/spine_wires_*.sh)); do \
	  name=$$(basename $$case .sh); expect=$$(sed -n 's/^# expect: //p' $$case); \
	  CASE_NETS=$(SEGMENT_DIR)/6_trunk_nets.txt CASE_FINAL_DEF=$(SEGMENT_DIR)/6_final.def \
	    CASE_DEF=$(CHECKS_DIR)/cases/$$name.def bash $$case > $(CHECKS_DIR)/cases/$$name.edit.log 2>&1 || \
	    { echo "$$name: the edit did not apply"; missed=1; continue; }; \
	  $(SPINE_WIRES_RUN) $(CHECKS_DIR)/cases/$$name.def > $(CHECKS_DIR)/cases/$$name.log 2>&1 && status=0 || status=$$?; \
	  line=$$(grep -E '^FAIL: ' $(CHECKS_DIR)/cases/$$name.log | grep -E -m1 -- "$$expect" || true); \
	  if [ $$status -ne 0 ] && [ -n "$$line" ]; then echo "$$name: fails as it should: $${line#FAIL: }"; \
	  else echo "$$name: NOT caught (exit $$status), see $(CHECKS_DIR)/cases/$$name.log"; missed=1; fi; \
	done; exit $$missed

# ----- Segment repeatability -------------------------------------------------

# The stage list of the segment, or of its ECO, whose stages start from the
# released segment's final database
SEGMENT_STAGE_KIND := $(if $(ECO),segment_eco,segment)

# The stage databases of this build against those of a second build of the
# same commit at the same thread count (REPEAT_DIR, a segment build folder)
.PHONY: segment-compare-runs
segment-compare-runs:
	@test -n "$(REPEAT_DIR)" || { echo "FAIL: REPEAT_DIR names no second build"; exit 1; }
	scripts/compare_runs.sh $(SEGMENT_STAGE_KIND) $(SEGMENT_DIR) $(REPEAT_DIR)

# ----- Stage checksums -------------------------------------------------------

# The stage databases of both levels against the checksums recorded from the
# last release run (runs/checksums/). A build of that run's commit at the same
# thread count must match them at every stage. An ECO level has a list of
# its own, and its tile is the released one, which the level pair compares.
CHECKSUM_DIR   ?= runs/checksums
CHECKSUM_KINDS := $(if $(ECO),,tile) $(SEGMENT_STAGE_KIND)
CHECKSUM_DBS   := $(if $(ECO),,$(TILE_DIR)/6_final.odb) $(SEGMENT_DIR)/6_final.odb

# Build folder and level name of a stage list
checksum_level = if [[ $$kind == tile ]]; then dir=$(TILE_DIR); level=$(TILE_LEVEL); \
  else dir=$(SEGMENT_DIR); level=$(SEGMENT_LEVEL); fi

.PHONY: stage-checksums compare-checksums compare-checksums-cases
stage-checksums: $(CHECKSUM_DBS)
	@mkdir -p $(CHECKSUM_DIR)
	@for kind in $(CHECKSUM_KINDS); do \
	  $(checksum_level); \
	  { echo "# Generated by scripts/stage_checksums.sh from the $$level build of commit $$(git rev-parse --short HEAD)"; \
	    scripts/stage_checksums.sh $$kind $$dir; } > $(CHECKSUM_DIR)/$$level.txt; \
	  echo "wrote $(CHECKSUM_DIR)/$$level.txt"; \
	done

compare-checksums: $(CHECKSUM_DBS)
	@status=0; \
	for kind in $(CHECKSUM_KINDS); do \
	  $(checksum_level); \
	  echo "scripts/compare_runs.sh $$kind $$dir $(CHECKSUM_DIR)/$$level.txt"; \
	  scripts/compare_runs.sh $$kind $$dir $(CHECKSUM_DIR)/$$level.txt || status=1; \
	done; exit $$status

# Each case is a checksum list with one stage changed or left out
compare-checksums-cases: $(TILE_DIR)/6_final.odb
	@mkdir -p $(CHECKS_DIR)/cases; missed=0; \
	for case in $(sort $(wildcard tests/cases/compare_checksums_*.sh)); do \
	  name=$$(basename $$case .sh); expect=$$(sed -n 's/^# expect: //p' $$case); \
	  list=$(CHECKS_DIR)/cases/$$name.txt; \
	  scripts/stage_checksums.sh tile $(TILE_DIR) > $$list.good; \
	  CASE_IN=$$list.good CASE_OUT=$$list bash $$case > $(CHECKS_DIR)/cases/$$name.edit.log 2>&1 || \
	    { echo "$$name: the edit did not apply"; missed=1; continue; }; \
	  scripts/compare_runs.sh tile $(TILE_DIR) $$list > $(CHECKS_DIR)/cases/$$name.log 2>&1 && status=0 || status=$$?; \
	  line=$$(grep -E '^FAIL: ' $(CHECKS_DIR)/cases/$$name.log | grep -E -m1 -- "$$expect" || true); \
	  if [ $$status -ne 0 ] && [ -n "$$line" ]; then echo "$$name: fails as it should: $${line#FAIL: }"; \
	  else echo "$$name: NOT caught (exit $$status), see $(CHECKS_DIR)/cases/$$name.log"; missed=1; fi; \
	done; exit $$missed

# ----- Hold delay cells ------------------------------------------------------

# No delay cell of the routed tile on a path to an output port or a clock
# gate enable, or on an input port's own net
DELAY_CELLS_DB      ?= $(TILE_DIR)/6_final.odb
DELAY_CELLS_RUN      = $(OPENROAD_RUN) scripts/check_delay_cells.tcl
.PHONY: tile-check-delay-cells tile-check-delay-cells-cases
tile-check-delay-cells: $(DELAY_CELLS_DB)
	CHECK_DB=$< $(DELAY_CELLS_RUN)

# The edits apply to a copy of the routed tile
DELAY_CELLS_CASES   ?= $(sort $(wildcard tests/cases/delay_cells_*.tcl))
tile-check-delay-cells-cases: $(DELAY_CELLS_DB)
	$(call check_cases,scripts/apply_case.tcl,$<,CHECK_DB,$(DELAY_CELLS_RUN),$(DELAY_CELLS_CASES))
