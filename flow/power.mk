# ---------------------------------------------------------------------------
# power.mk : sign-off power by unit, cell role and register bank
# ---------------------------------------------------------------------------

POWER_CHECK_DIR       ?= build/checks/power
POWER_BREAKDOWN       := python3 scripts/power_breakdown.py

# Run names for the tables' first sentence, for example "run T13"
POWER_TILE_RUN        ?=
POWER_SEGMENT_RUN     ?=

.PHONY: power-breakdown power-breakdown-cases

# ----- Tables ---------------------------------------------------------------

# Each level runs even when another fails, and the make fails at the end. An
# ECO level's tile is the released one, whose tables the level pair writes.
POWER_LEVELS          := $(if $(ECO),,$(TILE_LEVEL)) $(SEGMENT_LEVEL)

power-breakdown:
	@status=0; \
	for level in $(POWER_LEVELS); do \
	  case $$level in \
	    $(TILE_LEVEL)) folder=$(POWER_TILE_SIGNOFF); run="$(POWER_TILE_RUN)";; \
	    $(SEGMENT_LEVEL)) folder=$(POWER_SEGMENT_SIGNOFF); run="$(POWER_SEGMENT_RUN)";; \
	  esac; \
	  $(POWER_BREAKDOWN) $$folder --run "$$run" --out doc/generated/power_breakdown_$$level.rst || status=1; \
	done; exit $$status

# ----- Bad inputs -----------------------------------------------------------
# Each case under tests/cases edits one file in a copy of a sign-off folder
# whose other files link to the real ones. Its "level:" comment names the
# folder to copy, and the script must then fail with a line that its
# "expect:" comment matches. An edit must replace a linked file, never
# write through the link.

POWER_FILES          := report.json power/instances.tsv activity/activity.tcl layout/final.v
POWER_CASES          ?= $(sort $(wildcard tests/cases/power_breakdown_*.sh))
power-breakdown-cases:
	@mkdir -p $(POWER_CHECK_DIR)/cases; missed=0; \
	for case in $(POWER_CASES); do \
	  name=$$(basename $$case .sh); copy=$(POWER_CHECK_DIR)/cases/$$name; \
	  expect=$$(sed -n 's/^# expect: //p' $$case); level=$$(sed -n 's/^# level: //p' $$case); \
	  case $$level in tile) folder=$(POWER_TILE_SIGNOFF);; segment) folder=$(POWER_SEGMENT_SIGNOFF);; *) folder=;; esac; \
	  if [ -z "$$expect" ] || [ -z "$$folder" ]; then echo "$$name: no expect or level line"; missed=1; continue; fi; \
	  rm -rf $$copy && mkdir -p $$copy/folder; \
	  for file in $(POWER_FILES); do \
	    [ -f $$folder/$$file ] || { echo "$$name: $$folder/$$file is missing"; missed=1; continue 2; }; \
	    mkdir -p $$copy/folder/$$(dirname $$file) && ln -s $$(realpath $$folder/$$file) $$copy/folder/$$file; \
	  done; \
	  CASE_DIR=$$copy/folder bash $$case > $$copy/edit.log 2>&1 || \
	    { echo "$$name: the edit did not apply, see $$copy/edit.log"; missed=1; continue; }; \
	  $(POWER_BREAKDOWN) $$copy/folder --out $$copy/breakdown.rst > $$copy/check.log 2>&1 && status=0 || status=$$?; \
	  line=$$(grep -E '^FAIL: ' $$copy/check.log | grep -E -m1 -- "$$expect" || true); \
	  if [ $$status -ne 0 ] && [ -n "$$line" ]; then echo "$$name: fails as it should: $${line#FAIL: }"; \
	  else echo "$$name: NOT caught (exit $$status), see $$copy/check.log"; missed=1; fi; \
	done; \
	if [ -z "$(strip $(POWER_CASES))" ]; then echo "no bad inputs found"; missed=1; fi; \
	exit $$missed

# ----- Estimate of a stage --------------------------------------------------
# Workload power of a tile stage's database with a sign-off run's activity,
# to judge a flow change at placement or global route

ESTIMATE_STAGE    ?= 6_grt
ESTIMATE_ACTIVITY ?= $(POWER_TILE_SIGNOFF)/activity/activity.tcl
ESTIMATE_SPEF     ?=

.PHONY: tile-power-estimate
tile-power-estimate:
	@test -f $(ESTIMATE_ACTIVITY) || { echo "no activity file $(ESTIMATE_ACTIVITY)"; exit 1; }
	@mkdir -p $(T)/reports
	ESTIMATE_DB=$(T)/$(ESTIMATE_STAGE).odb ESTIMATE_SPEF=$(ESTIMATE_SPEF) ESTIMATE_ACTIVITY=$(ESTIMATE_ACTIVITY) \
	  ESTIMATE_OUT=$(T)/reports/$(ESTIMATE_STAGE)_power.txt \
	  $(OPENROAD_RUN) flow/tile/power_estimate.tcl > $(T)/logs/$(ESTIMATE_STAGE)_power.log 2>&1
	@cat $(T)/reports/$(ESTIMATE_STAGE)_power.txt

# ----- Slack of a stage in every mode ---------------------------------------

TIMING_MODES := func bypass shift

.PHONY: tile-mode-timing
tile-mode-timing:
	@mkdir -p $(T)/reports $(T)/logs
	@for mode in $(TIMING_MODES); do \
	  MODE=$$mode MODE_DB=$(T)/$(ESTIMATE_STAGE).odb MODE_SPEF=$(ESTIMATE_SPEF) \
	    MODE_OUT=$(T)/reports/$(ESTIMATE_STAGE)_$$mode.txt \
	    $(OPENROAD_RUN) flow/tile/mode_timing.tcl > $(T)/logs/$(ESTIMATE_STAGE)_$$mode.log 2>&1 & \
	done; wait
	@cat $(foreach mode,$(TIMING_MODES),$(T)/reports/$(ESTIMATE_STAGE)_$(mode).txt)
