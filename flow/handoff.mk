# ---------------------------------------------------------------------------
# handoff.mk : hand-off views of the tile and segment
# ---------------------------------------------------------------------------

HANDOFF_DIR          ?= build/handoff
HANDOFF_LOG_DIR      ?= build/handoff_logs
HANDOFF_THREADS      ?= $(NUM_THREADS)
HANDOFF_CORNERS      := SS FF
HANDOFF_TILE_MODES   := func shift bypass
HANDOFF_TILE_DIR     := $(HANDOFF_DIR)/tile
HANDOFF_SEGMENT_DIR  := $(HANDOFF_DIR)/segment
HANDOFF_SLOTS_DIR    := $(HANDOFF_TILE_DIR)/slots

handoff_copy = @mkdir -p $(@D) && cp $< $@.tmp && mv $@.tmp $@

handoff_run = @mkdir -p $(HANDOFF_LOG_DIR) && echo "handoff: $(1)" && \
  if ! $(2) > $(HANDOFF_LOG_DIR)/$(1).log 2>&1; then \
    tail -30 $(HANDOFF_LOG_DIR)/$(1).log; echo "handoff: $(1) failed, log in $(HANDOFF_LOG_DIR)/$(1).log"; exit 1; fi

.PHONY: handoff handoff-check handoff-check-cases pin-order

# ----- Tile -----------------------------------------------------------------
# Layout, abstract, netlist and pin order as the flow wrote them, parasitics
# as extracted, and Liberty of the rated configuration from the tile's views.
# The bypass Liberty and the mode constraints are written here.

HANDOFF_TILE_COPIES  := $(addprefix $(HANDOFF_TILE_DIR)/$(TILE_TOP),.lef .v _pins.txt)
HANDOFF_TILE_FUNC    := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TILE_DIR)/$(TILE_TOP)_func_$(corner).lib)
HANDOFF_TILE_BYPASS  := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TILE_DIR)/$(TILE_TOP)_bypass_$(corner).lib)
HANDOFF_TILE_SDCS    := $(foreach mode,$(HANDOFF_TILE_MODES),$(HANDOFF_TILE_DIR)/$(TILE_TOP)_$(mode).sdc)

$(HANDOFF_TILE_DIR)/$(TILE_TOP).gds: $(TILE_DIR)/6_final.gds
	$(handoff_copy)

$(HANDOFF_TILE_DIR)/$(TILE_TOP).spef: $(TILE_DIR)/6_final.spef
	$(handoff_copy)

$(HANDOFF_TILE_COPIES): $(HANDOFF_TILE_DIR)/%: $(TILE_DIR)/views/%
	$(handoff_copy)

$(HANDOFF_TILE_FUNC): $(HANDOFF_TILE_DIR)/$(TILE_TOP)_func_%.lib: $(TILE_DIR)/views/$(TILE_TOP)_%.lib
	$(handoff_copy)

HANDOFF_TILE_INPUTS  := $(TILE_DIR)/6_final.odb $(TILE_DIR)/6_final.spef flow/tile/7_handoff.tcl flow/tile/setup.tcl

$(HANDOFF_TILE_BYPASS): $(HANDOFF_TILE_DIR)/$(TILE_TOP)_bypass_%.lib: $(HANDOFF_TILE_INPUTS) constraints/tile_bypass.sdc
	$(call handoff_run,tile_bypass_$*,env NUM_THREADS=$(HANDOFF_THREADS) VIEW_CORNER=$* VIEW_FILE=$@ \
	  $(OPENROAD_RUN) flow/tile/7_handoff.tcl)

$(HANDOFF_TILE_SDCS): $(HANDOFF_TILE_DIR)/$(TILE_TOP)_%.sdc: $(HANDOFF_TILE_INPUTS) constraints/tile_%.sdc
	$(call handoff_run,tile_sdc_$*,env NUM_THREADS=$(HANDOFF_THREADS) VIEW_MODE=$* VIEW_FILE=$@ \
	  $(OPENROAD_RUN) flow/tile/7_handoff.tcl)

# ----- Register slots -------------------------------------------------------
# The slot script with the setup it sources, the floorplan it reads, the
# settings it takes from the environment, and the slots it gave in the flow

HANDOFF_SLOTS        := $(HANDOFF_SLOTS_DIR)/flow/tile/3_slots.tcl $(HANDOFF_SLOTS_DIR)/flow/tile/setup.tcl \
                        $(HANDOFF_SLOTS_DIR)/3_floorplan.odb $(HANDOFF_SLOTS_DIR)/3_slots.txt \
                        $(HANDOFF_SLOTS_DIR)/settings.sh

$(HANDOFF_SLOTS_DIR)/flow/tile/%.tcl: flow/tile/%.tcl
	$(handoff_copy)

$(HANDOFF_SLOTS_DIR)/3_floorplan.odb: $(TILE_DIR)/3_floorplan.odb
	$(handoff_copy)

$(HANDOFF_SLOTS_DIR)/3_slots.txt: $(TILE_DIR)/3_slots.odb
	@mkdir -p $(@D) && cp $(TILE_DIR)/reports/3_slots.txt $@.tmp && mv $@.tmp $@

# Kit paths are written from FLOW_HOME, so the file serves another install
$(HANDOFF_SLOTS_DIR)/settings.sh: $(TILE_DIR)/3_slots.stamp
	@mkdir -p $(@D)
	@{ echo 'export TILE_DIR=.'; echo 'export NUM_THREADS=$(NUM_THREADS)'; \
	  $(foreach name,$(SLOTS_SETTINGS),echo 'export $(name)="$(subst $(FLOW_HOME),$${FLOW_HOME},$($(name)))"';) \
	} > $@.tmp && mv $@.tmp $@

# ----- Segment --------------------------------------------------------------
# Everything from the segment's views; its layout already holds the tile's

HANDOFF_SEGMENT_COPIES := $(addprefix $(HANDOFF_SEGMENT_DIR)/$(SEGMENT_TOP),.lef .v .spef _pins.txt) \
                          $(foreach mode,$(SEGMENT_VIEW_MODES),$(HANDOFF_SEGMENT_DIR)/$(SEGMENT_TOP)_$(mode).sdc)
HANDOFF_SEGMENT_FUNC   := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SEGMENT_DIR)/$(SEGMENT_TOP)_func_$(corner).lib)

$(HANDOFF_SEGMENT_DIR)/$(SEGMENT_TOP).gds: $(SEGMENT_DIR)/6_final.gds
	$(handoff_copy)

$(HANDOFF_SEGMENT_COPIES): $(HANDOFF_SEGMENT_DIR)/%: $(SEGMENT_VIEW_DIR)/%
	$(handoff_copy)

$(HANDOFF_SEGMENT_FUNC): $(HANDOFF_SEGMENT_DIR)/$(SEGMENT_TOP)_func_%.lib: $(SEGMENT_VIEW_DIR)/$(SEGMENT_TOP)_%.lib
	$(handoff_copy)

# ----- Index ----------------------------------------------------------------

HANDOFF_FILES := $(HANDOFF_TILE_DIR)/$(TILE_TOP).gds $(HANDOFF_TILE_DIR)/$(TILE_TOP).spef $(HANDOFF_TILE_COPIES) \
                 $(HANDOFF_TILE_FUNC) $(HANDOFF_TILE_BYPASS) $(HANDOFF_TILE_SDCS) $(HANDOFF_SLOTS) \
                 $(HANDOFF_SEGMENT_DIR)/$(SEGMENT_TOP).gds $(HANDOFF_SEGMENT_COPIES) $(HANDOFF_SEGMENT_FUNC)

$(HANDOFF_DIR)/README.txt: $(HANDOFF_FILES) scripts/handoff_index.py
	@HANDOFF_TILES=$(SEGMENT_TILES) python3 scripts/handoff_index.py $(HANDOFF_DIR) > $@.tmp && mv $@.tmp $@

# The segment is handed off from its functional ECO, with the tile as
# released (make ECO=1 handoff). Without ECO the folder holds both levels
# as released, which the released levels' own hand-off check reads.
ifeq ($(ECO),)
HANDOFF_SOURCE := $(TILE_TOP) from $(TILE_DIR) and of $(SEGMENT_TOP) from $(SEGMENT_DIR), both as released
HANDOFF_NOTE   := the segment with its functional ECO is handed off by make $(if $(VARIANT),VARIANT=$(VARIANT) )ECO=1 handoff
else
HANDOFF_SOURCE := $(TILE_TOP) from $(TILE_DIR), as released, and of $(SEGMENT_TOP) from its functional ECO in $(SEGMENT_DIR)
HANDOFF_NOTE   :=
endif

handoff: $(HANDOFF_DIR)/README.txt
	@echo "handoff: views of $(HANDOFF_SOURCE)"
	@echo "handoff: in $(HANDOFF_DIR), index in $(HANDOFF_DIR)/README.txt"
	$(if $(HANDOFF_NOTE),@echo "handoff: $(HANDOFF_NOTE)")

# ----- Read-back ------------------------------------------------------------
# Every view read back in a fresh session for each level, corner and mode:
# abstract and Liberty with the netlist and its parasitics, then the mode's
# constraints. Modes get sessions of their own, since constraints read into
# one session would mix the modes' clocks. The layouts and the slot script
# are read back after them.

HANDOFF_CHECK_DIR    ?= $(CHECKS_DIR)/handoff

# Each level's top, the levels of the hard blocks inside it, the Liberty
# views it is handed over with, and the kit's views at each corner
export HANDOFF_TOP_tile              := $(TILE_TOP)
export HANDOFF_TOP_segment           := $(SEGMENT_TOP)
export HANDOFF_BLOCKS_tile           :=
export HANDOFF_BLOCKS_segment        := tile
export HANDOFF_LIBERTY_MODES_tile    := func bypass
export HANDOFF_LIBERTY_MODES_segment := func
export HANDOFF_KIT_LEFS_tile         := $(TECH_LEF) $(SC_LEFS)
export HANDOFF_KIT_LEFS_segment      := $(SEGMENT_TECH_LEF) $(SEGMENT_SC_LEFS)
$(foreach corner,$(HANDOFF_CORNERS),$(eval export HANDOFF_KIT_LIBS_tile_$(corner) := $($(corner)_LIBS)))
$(foreach corner,$(HANDOFF_CORNERS),$(eval export HANDOFF_KIT_LIBS_segment_$(corner) := $(SEGMENT_$(corner)_LIBS)))

# One session: level, corner, mode, hand-off folder, report folder
handoff_session = env CHECK_LEVEL=$(1) CHECK_CORNER=$(2) CHECK_MODE=$(3) CHECK_DIR=$(4) CHECK_OUT=$(5) \
  CHECK_THREADS=$(HANDOFF_THREADS) $(OPENROAD_RUN) scripts/handoff_check.tcl

HANDOFF_SESSIONS     := $(foreach corner,$(HANDOFF_CORNERS), \
                          $(foreach mode,$(HANDOFF_TILE_MODES),tile-$(corner)-$(mode)) \
                          $(foreach mode,$(SEGMENT_VIEW_MODES),segment-$(corner)-$(mode)))

# The layouts are read back against the abstracts, and the tile's cell in
# the segment's layout against the tile's own
handoff_layouts       = env CHECK_DIR=$(1) CHECK_LEVELS="tile segment" CHECK_INSTANCES_tile=$(SEGMENT_TILES) \
  $(KLAYOUT) -zz -r scripts/handoff_gds.py

# The slot script then runs from its hand-off folder, with its own settings
# and floorplan, into a folder of the check's, and must give the slots that
# it gave in the flow
HANDOFF_SLOTS_CHECK   = $(abspath $(HANDOFF_CHECK_DIR))/slots
handoff_slots_run     = cd $(HANDOFF_SLOTS_DIR) && . ./settings.sh && \
  TILE_DIR=$(HANDOFF_SLOTS_CHECK) NUM_THREADS=$(HANDOFF_THREADS) $(OPENROAD_RUN) flow/tile/3_slots.tcl

# Every session runs even when another fails; the summary line of each is
# printed at the end, and a session without one fails
handoff-check: $(HANDOFF_DIR)/README.txt scripts/handoff_check.tcl scripts/handoff_gds.py
	@rm -rf $(HANDOFF_CHECK_DIR)/sessions $(HANDOFF_SLOTS_CHECK) && mkdir -p $(HANDOFF_CHECK_DIR)/sessions
	@status=0; \
	for session in $(HANDOFF_SESSIONS); do \
	  read level corner mode <<< "$${session//-/ }"; \
	  report=$(HANDOFF_CHECK_DIR)/sessions/$$session; mkdir -p $$report; \
	  echo "handoff check: $$level $$corner $$mode"; \
	  $(call handoff_session,$$level,$$corner,$$mode,$(HANDOFF_DIR),$$report) > $$report/check.log 2>&1 || status=1; \
	  grep -E '^FAIL: ' $$report/check.log || true; \
	done; \
	echo "handoff check: layouts"; \
	$(call handoff_layouts,$(HANDOFF_DIR)) > $(HANDOFF_CHECK_DIR)/layouts.log 2>&1 || status=1; \
	grep -E '^FAIL: ' $(HANDOFF_CHECK_DIR)/layouts.log || true; \
	echo "handoff check: register slots"; \
	mkdir -p $(HANDOFF_SLOTS_CHECK)/reports && ln -s $(abspath $(HANDOFF_SLOTS_DIR))/3_floorplan.odb $(HANDOFF_SLOTS_CHECK)/; \
	if ! ( $(handoff_slots_run) ) > $(HANDOFF_SLOTS_CHECK)/slots.log 2>&1; then \
	  slots="FAIL: the slot script did not run, see $(HANDOFF_SLOTS_CHECK)/slots.log"; status=1; \
	elif ! diff $(HANDOFF_SLOTS_DIR)/3_slots.txt $(HANDOFF_SLOTS_CHECK)/reports/3_slots.txt > $(HANDOFF_SLOTS_CHECK)/slots.diff; then \
	  slots="FAIL: the slot script gave other slots than in the flow, see $(HANDOFF_SLOTS_CHECK)/slots.diff"; status=1; \
	else \
	  slots="handoff_check slots: $$(( $$(wc -l < $(HANDOFF_SLOTS_DIR)/3_slots.txt) - 1 )) banks in the flow's slots result=PASS"; fi; \
	echo "handoff check of $(HANDOFF_DIR), logs in $(HANDOFF_CHECK_DIR):"; \
	for session in $(HANDOFF_SESSIONS); do \
	  summary=$(HANDOFF_CHECK_DIR)/sessions/$$session/summary.txt; \
	  if [[ -f $$summary ]]; then head -1 $$summary; else echo "$$session: no summary"; status=1; fi; \
	done; \
	grep -E '^handoff_check ' $(HANDOFF_CHECK_DIR)/layouts.log || { echo "layouts: no summary"; status=1; }; \
	echo "$$slots"; exit $$status

# ----- Bad inputs -----------------------------------------------------------
# Each case under tests/cases damages one view in a copy of the hand-off
# folder whose other files link to the real ones. Its "session:" comment
# names the level, corner and mode to read the copy back in, or "layouts",
# and the check must then fail with a line that its "expect:" comment
# matches.

HANDOFF_CHECK_CASES ?= $(sort $(wildcard tests/cases/handoff_check_*.sh))
handoff-check-cases: $(HANDOFF_DIR)/README.txt scripts/handoff_check.tcl scripts/handoff_gds.py
	@mkdir -p $(HANDOFF_CHECK_DIR)/cases; missed=0; \
	for case in $(HANDOFF_CHECK_CASES); do \
	  name=$$(basename $$case .sh); copy=$(HANDOFF_CHECK_DIR)/cases/$$name; \
	  expect=$$(sed -n 's/^# expect: //p' $$case); \
	  read level corner mode <<< "$$(sed -n 's/^# session: //p' $$case)"; \
	  if [ -z "$$expect" ] || [ -z "$$level" ]; then echo "$$name: no expect or session line"; missed=1; continue; fi; \
	  rm -rf $$copy && mkdir -p $$copy && cp -rs $(abspath $(HANDOFF_DIR))/. $$copy/views || \
	    { echo "$$name: no copy of $(HANDOFF_DIR)"; missed=1; continue; }; \
	  CASE_VIEWS=$$copy/views bash $$case > $$copy/edit.log 2>&1 || \
	    { echo "$$name: the edit did not apply, see $$copy/edit.log"; missed=1; continue; }; \
	  if [ $$level = layouts ]; then \
	    $(call handoff_layouts,$$copy/views) > $$copy/check.log 2>&1 && status=0 || status=$$?; \
	  else \
	    $(call handoff_session,$$level,$$corner,$$mode,$$copy/views,$$copy) > $$copy/check.log 2>&1 && status=0 || status=$$?; \
	  fi; \
	  line=$$(grep -E '^FAIL: ' $$copy/check.log | grep -E -m1 -- "$$expect" || true); \
	  if [ $$status -ne 0 ] && [ -n "$$line" ]; then echo "$$name: fails as it should: $${line#FAIL: }"; \
	  else echo "$$name: NOT caught (exit $$status), see $$copy/check.log"; missed=1; fi; \
	done; \
	if [ -z "$(strip $(HANDOFF_CHECK_CASES))" ]; then echo "no bad inputs found"; missed=1; fi; \
	exit $$missed

# ----- Pin order table ------------------------------------------------------

# From the abstracts as the flow wrote them, for the integration notes
PIN_ORDER_LEFS := $(TILE_DIR)/views/$(TILE_TOP).lef $(SEGMENT_VIEW_DIR)/$(SEGMENT_TOP).lef

doc/generated/pin_order$(LEVEL_SUFFIX).rst: scripts/pin_order.py $(PIN_ORDER_LEFS)
	python3 scripts/pin_order.py -o $@ $(PIN_ORDER_LEFS)

pin-order: doc/generated/pin_order$(LEVEL_SUFFIX).rst
