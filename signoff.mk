# ---------------------------------------------------------------------------
# signoff.mk : full rebuild, sign-off runs and project checks
# ---------------------------------------------------------------------------

SIGNOFF_LOG_DIR ?= build/signoff_logs

# Slot, chain, pin and layer checks of the routed tile
.PHONY: tile-check-final
tile-check-final: $(TILE_DIR)/6_final.odb
	CHECK_DB=$< $(OPENROAD_RUN) scripts/check_floorplan.tcl

# ----- Steps ----------------------------------------------------------------

# A build step that fails stops the level's run. Sign-off and check steps
# run whatever the verdict of the ones before, and the run fails at the end
# if any of them failed.
ifeq ($(ECO),)

SIGNOFF_BUILD_STEPS := tile tile-handoff tile-signoff segment segment-views handoff

SIGNOFF_STEPS := segment-signoff \
                 tile-check-final tile-check-clocks tile-check-cases tile-check-clock-cases \
                 tile-check-delay-cells tile-check-delay-cells-cases \
                 segment-check-final segment-check-clocks segment-check-cases segment-check-clock-cases \
                 segment-check-spine segment-check-spine-cases \
                 scan-shift scan-shift-cases reset-x reset-x-cases axi-idle-proof axi-idle-proof-cases \
                 $(if $(VARIANT),,rtl-equiv rtl-equiv-cases) \
                 flat-timing flat-timing-cases vt-share vt-share-cases handoff-check handoff-check-cases \
                 power-breakdown power-breakdown-cases

SIGNOFF_RUN_STEPS   := tile-signoff segment-signoff
SIGNOFF_PAIR_NAME   := $(TILE_LEVEL) and $(SEGMENT_LEVEL)
SIGNOFF_ECO_LEVEL   := $(SEGMENT_LEVEL)_eco

else

# The ECO level: the ECO of the pair's routed segment, its views and the
# hand-off with the released tile, then the segment's sign-off and checks.
# The floorplan cases edit the placed database, which the ECO has not.
SIGNOFF_BUILD_STEPS := eco segment-views handoff

SIGNOFF_STEPS := segment-signoff \
                 segment-check-final segment-check-clocks segment-check-clock-cases \
                 segment-check-spine segment-check-spine-cases eco-bench-cases \
                 scan-shift scan-shift-cases reset-x reset-x-cases axi-idle-proof axi-idle-proof-cases \
                 flat-timing flat-timing-cases vt-share vt-share-cases handoff-check handoff-check-cases \
                 power-breakdown power-breakdown-cases

SIGNOFF_RUN_STEPS   := segment-signoff
SIGNOFF_PAIR_NAME   := $(SEGMENT_LEVEL)
SIGNOFF_ECO_LEVEL   :=

endif

# Both level pairs side by side: the released levels at 8 threads, the
# derivative at its own count. The released tile's scan database comes
# first, since the derivative's tile starts from it, and so does the
# patched copy of the sources, which both ECO levels read.
SIGNOFF_VARIANTS    := released s24
SIGNOFF_LEVELS      := tile segment segment_eco tile_s24 segment_s24 segment_s24_eco

.PHONY: signoff signoff-levels
signoff:
	@mkdir -p build
	@for step in tile-scan eco-source; do \
	  echo "signoff: $$step"; \
	  if ! $(RELEASED_MAKE) $$step > build/signoff_$${step//-/_}.log 2>&1; then \
	    tail -20 build/signoff_$${step//-/_}.log; echo "signoff: $$step failed, the run stops"; exit 1; fi; \
	done
	@for variant in $(SIGNOFF_VARIANTS); do \
	  if [[ $$variant == released ]]; then \
	    $(RELEASED_MAKE) signoff-levels > build/signoff_released.log 2>&1 & \
	  else \
	    $(CLEAN_MAKE) VARIANT=$$variant TILE_BASE_BUILT=1 signoff-levels > build/signoff_$$variant.log 2>&1 & \
	  fi; \
	done; \
	status=0; for job in $$(jobs -p); do wait $$job || status=1; done; \
	for variant in $(SIGNOFF_VARIANTS); do echo "----- $$variant"; cat build/signoff_$$variant.log; done; \
	echo "----- verdicts"; \
	for level in $(SIGNOFF_LEVELS); do \
	  line=$$(cat $(foreach variant,$(SIGNOFF_VARIANTS),build/signoff_$(variant).log) | grep -E "^SIGNOFF [A-Z]+ $$level:" | tail -n 1 || true); \
	  echo "$${line:-$$level: no sign-off verdict}"; \
	done; \
	if [[ $$status -ne 0 ]]; then echo "signoff: a level pair or its ECO failed, logs above"; exit 1; fi; \
	echo "signoff: no step failed at any level, verdicts above"

# One level pair: its build steps, then its sign-off and checks. Once the
# pair has built, its ECO level follows in a make of its own (ECO=1), with
# the released segment taken as built. Steps run in makes that derive the
# level's settings afresh, since an ECO make's exported folders would
# otherwise stand for the released ones in its sub-makes.
signoff-levels:
	@mkdir -p $(SIGNOFF_LOG_DIR)
	@for step in $(SIGNOFF_BUILD_STEPS); do \
	  echo "signoff: $$step"; \
	  if ! $(CLEAN_MAKE) $$step > $(SIGNOFF_LOG_DIR)/$$step.log 2>&1; then \
	    tail -20 $(SIGNOFF_LOG_DIR)/$$step.log; echo "signoff: $$step failed, the run stops"; exit 1; fi; \
	done
	@failed=""; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "signoff: $$step"; \
	  if $(CLEAN_MAKE) $$step > $(SIGNOFF_LOG_DIR)/$$step.log 2>&1; then \
	    grep -E '^SIGNOFF ' $(SIGNOFF_LOG_DIR)/$$step.log || true; \
	  else \
	    tail -5 $(SIGNOFF_LOG_DIR)/$$step.log; failed="$$failed $$step"; fi; \
	done; \
	grep -h -E '^SIGNOFF ' $(foreach step,$(SIGNOFF_RUN_STEPS),$(SIGNOFF_LOG_DIR)/$(step).log) || true; \
	if [[ -n $$failed ]]; then echo "signoff: failed at $(SIGNOFF_PAIR_NAME):$$failed"; \
	else echo "signoff: no step failed at $(SIGNOFF_PAIR_NAME)"; fi; \
	if [[ -n "$(SIGNOFF_ECO_LEVEL)" ]]; then \
	  echo "signoff: $(SIGNOFF_ECO_LEVEL)"; \
	  $(CLEAN_MAKE) ECO=1 ECO_BASE_BUILT=1 signoff-levels || failed="$$failed $(SIGNOFF_ECO_LEVEL)"; \
	fi; \
	[[ -z $$failed ]]

# ----- Tile hand-off --------------------------------------------------------

# Parasitics and constraints beside the tile's views, as the segment's are
TILE_HANDOFF := $(TILE_DIR)/views/$(TILE_TOP).spef \
                $(foreach mode,func shift bypass,$(TILE_DIR)/views/$(TILE_TOP)_$(mode).sdc)

$(TILE_DIR)/views/$(TILE_TOP).spef: $(TILE_DIR)/6_final.spef
	@mkdir -p $(@D) && cp $< $@.tmp && mv $@.tmp $@

$(TILE_DIR)/views/$(TILE_TOP)_%.sdc: constraints/tile_%.sdc
	@mkdir -p $(@D) && cp $< $@.tmp && mv $@.tmp $@

.PHONY: tile-handoff
tile-handoff: $(TILE_HANDOFF)
