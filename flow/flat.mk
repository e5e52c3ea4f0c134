# ---------------------------------------------------------------------------
# flat.mk : flat timing of the segment through its tiles
# ---------------------------------------------------------------------------

STA                  ?= sta
FLAT_DIR             ?= build/flat
FLAT_MODES           := func shift bypass
FLAT_CORNERS         := SS FF
FLAT_THREADS         ?= 4

# Drivers with loads that lack parasitics, or part of them, allowed in a run
FLAT_MAX_UNANNOTATED ?= 0

FLAT_TILE_NETLIST    ?= $(TILE_DIR)/views/$(TILE_TOP).v
FLAT_TILE_SPEF       ?= $(TILE_DIR)/6_final.spef
FLAT_SEGMENT_DB      ?= $(SEGMENT_DIR)/6_final.odb
FLAT_SEGMENT_SPEF    ?= $(SEGMENT_DIR)/6_final.spef
FLAT_SEGMENT_NETLIST := $(FLAT_DIR)/$(SEGMENT_TOP).v

# The kit's Liberty of a corner: the segment's list and any file the tile
# adds to it
flat_libs = $(SEGMENT_$(1)_LIBS) $(filter-out $(SEGMENT_$(1)_LIBS),$($(1)_LIBS))

# The bypass mode keeps the segment's functional ports and takes its clock
# and its free depth attributes from the tile's bypass mode. The script adds
# the chain rule for setup.
FLAT_SEGMENT_SDC_func   := constraints/segment_func.sdc
FLAT_SEGMENT_SDC_shift  := constraints/segment_shift.sdc
FLAT_SEGMENT_SDC_bypass := constraints/segment_func.sdc
FLAT_TILE_SDC_func      := constraints/tile_func.sdc
FLAT_TILE_SDC_shift     := constraints/tile_shift.sdc
FLAT_TILE_SDC_bypass    := constraints/tile_bypass.sdc

FLAT_INPUTS          := $(FLAT_SEGMENT_NETLIST) $(FLAT_SEGMENT_SPEF) \
                        $(FLAT_TILE_NETLIST) $(FLAT_TILE_SPEF) scripts/flat_timing.tcl

# One session of the script: mode, corner, report folder, and assignments
# that replace any before them
flat_session = env FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_OUT=$(3) FLAT_LIBS="$(call flat_libs,$(2))" \
  FLAT_TOP=$(SEGMENT_TOP) FLAT_SEGMENT_NETLIST=$(FLAT_SEGMENT_NETLIST) \
  FLAT_SEGMENT_SPEF=$(FLAT_SEGMENT_SPEF) FLAT_SEGMENT_SDC=$(FLAT_SEGMENT_SDC_$(1)) \
  FLAT_TILE_TOP=$(TILE_TOP) FLAT_TILES=$(SEGMENT_TILES) FLAT_TILE_NETLIST=$(FLAT_TILE_NETLIST) \
  FLAT_TILE_SPEF=$(FLAT_TILE_SPEF) FLAT_TILE_SDC=$(FLAT_TILE_SDC_$(1)) \
  FLAT_MAX_UNANNOTATED=$(FLAT_MAX_UNANNOTATED) $(4) \
  $(STA) -no_init -no_splash -threads $(FLAT_THREADS) -exit scripts/flat_timing.tcl

FLAT_SESSIONS        := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),flat-timing-$(mode)-$(corner)))
FLAT_CASES           ?= $(sort $(wildcard tests/cases/flat_timing_*.sh))
FLAT_CASE_RUNS       := $(patsubst tests/cases/%.sh,flat-case-%,$(FLAT_CASES))

.PHONY: flat-timing flat-timing-cases $(FLAT_SESSIONS) $(FLAT_CASE_RUNS)

# ----- Netlist --------------------------------------------------------------

$(FLAT_SEGMENT_NETLIST): $(FLAT_SEGMENT_DB) scripts/flat_netlist.tcl
	@mkdir -p $(@D)
	FLAT_DB=$< FLAT_NETLIST=$@ FLAT_PHYSICAL_CELLS="$(SEGMENT_PHYSICAL_CELLS)" \
	  $(OPENROAD_RUN) scripts/flat_netlist.tcl > $(FLAT_DIR)/netlist.log 2>&1

# ----- Sessions -------------------------------------------------------------

# Every session runs even when another fails, and the summary line of each
# is printed at the end. The inputs are made here, once, before the sessions.
# The sessions' make derives the level's folders afresh, because a sub-make
# of an ECO make would take the ECO's exported folder for the released one.
flat-timing: $(FLAT_INPUTS)
	@rm -f $(foreach session,$(FLAT_SESSIONS),$(FLAT_DIR)/$(session:flat-timing-%=%)/summary.txt)
	@$(CLEAN_MAKE) -k $(FLAT_SESSIONS) && status=0 || status=$$?; \
	echo "flat timing, reports in $(FLAT_DIR):"; \
	for session in $(FLAT_SESSIONS); do \
	  summary=$(FLAT_DIR)/$${session#flat-timing-}/summary.txt; \
	  if [[ -f $$summary ]]; then cat $$summary; else echo "$$session: no summary"; status=1; fi; \
	done; exit $$status

$(FLAT_SESSIONS): flat-timing-%: $(FLAT_INPUTS)
	@rm -rf $(FLAT_DIR)/$* && mkdir -p $(FLAT_DIR)/$*
	@echo "flat timing: $*"
	@start=$$(date +%s); \
	$(call flat_session,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*)),$(FLAT_DIR)/$*) \
	  > $(FLAT_DIR)/$*/flat_timing.log 2>&1 && status=0 || status=$$?; \
	grep -E '^(FAIL: |flat_timing mode=)' $(FLAT_DIR)/$*/flat_timing.log || echo "$*: no summary line"; \
	echo "flat timing: $* took $$(( $$(date +%s) - start )) s"; \
	exit $$status

# ----- Bad inputs -----------------------------------------------------------

# Each case under tests/cases writes a bad copy of one input of the
# functional mode, or of the mode it assigns, into its own folder and prints
# the assignments that hand it to the script, which must then fail at SS with
# the line that the case's expect comment gives
flat-timing-cases: $(FLAT_INPUTS)
	@[[ -n "$(FLAT_CASE_RUNS)" ]] || { echo "no flat timing case under tests/cases"; exit 1; }
	@$(CLEAN_MAKE) -k $(FLAT_CASE_RUNS)

$(FLAT_CASE_RUNS): flat-case-%: tests/cases/%.sh $(FLAT_INPUTS)
	@rm -rf $(FLAT_DIR)/cases/$* && mkdir -p $(FLAT_DIR)/cases/$*
	@expect=$$(sed -n -E 's@^# expect: @@p' $<); \
	if [[ -z $$expect ]]; then echo "$*: no expect line"; exit 1; fi; \
	assignments=$$(CASE_DIR=$(FLAT_DIR)/cases/$* SEGMENT_NETLIST=$(FLAT_SEGMENT_NETLIST) \
	  SEGMENT_SPEF=$(FLAT_SEGMENT_SPEF) SEGMENT_SDC=$(FLAT_SEGMENT_SDC_func) TILE_SPEF=$(FLAT_TILE_SPEF) \
	  TILE_SDC=$(FLAT_TILE_SDC_func) TILE_NETLIST=$(FLAT_TILE_NETLIST) \
	  TILE_BYPASS_SDC=$(FLAT_TILE_SDC_bypass) bash $<) || \
	  { echo "$*: the case did not apply"; exit 1; }; \
	$(call flat_session,func,SS,$(FLAT_DIR)/cases/$*,$$assignments) \
	  > $(FLAT_DIR)/cases/$*/flat_timing.log 2>&1 && status=0 || status=$$?; \
	if [[ $$status -eq 0 ]]; then echo "$*: NOT caught, see $(FLAT_DIR)/cases/$*/flat_timing.log"; exit 1; \
	elif line=$$(grep -E -m1 -- "$$expect" $(FLAT_DIR)/cases/$*/flat_timing.log); then \
	  echo "$*: fails as it should: $$line"; \
	else echo "$*: fails otherwise, see $(FLAT_DIR)/cases/$*/flat_timing.log"; exit 1; fi
