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

# Both level pairs side by side: the released levels at 8 threads, the
# derivative at its own count. The released tile's scan database comes
# first, since the derivative's tile starts from it.
SIGNOFF_VARIANTS := released s24

.PHONY: signoff signoff-levels
signoff:
	@mkdir -p build
	@echo "signoff: tile-scan"; \
	if ! $(RELEASED_MAKE) tile-scan > build/signoff_tile_scan.log 2>&1; then \
	  tail -20 build/signoff_tile_scan.log; echo "signoff: tile-scan failed, the run stops"; exit 1; fi
	@for variant in $(SIGNOFF_VARIANTS); do \
	  if [[ $$variant == released ]]; then \
	    $(RELEASED_MAKE) signoff-levels > build/signoff_released.log 2>&1 & \
	  else \
	    $(CLEAN_MAKE) VARIANT=$$variant TILE_BASE_BUILT=1 signoff-levels > build/signoff_$$variant.log 2>&1 & \
	  fi; \
	done; \
	status=0; for job in $$(jobs -p); do wait $$job || status=1; done; \
	for variant in $(SIGNOFF_VARIANTS); do echo "----- $$variant"; cat build/signoff_$$variant.log; done; \
	if [[ $$status -ne 0 ]]; then echo "signoff: a level pair failed, logs above"; exit 1; fi; \
	echo "signoff: no step failed at any level, verdicts above"

# One level pair: its build steps, then its sign-off and checks
signoff-levels:
	@mkdir -p $(SIGNOFF_LOG_DIR)
	@for step in $(SIGNOFF_BUILD_STEPS); do \
	  echo "signoff: $$step"; \
	  if ! $(MAKE) --no-print-directory $$step > $(SIGNOFF_LOG_DIR)/$$step.log 2>&1; then \
	    tail -20 $(SIGNOFF_LOG_DIR)/$$step.log; echo "signoff: $$step failed, the run stops"; exit 1; fi; \
	done
	@failed=""; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "signoff: $$step"; \
	  if $(MAKE) --no-print-directory $$step > $(SIGNOFF_LOG_DIR)/$$step.log 2>&1; then \
	    grep -E '^SIGNOFF ' $(SIGNOFF_LOG_DIR)/$$step.log || true; \
	  else \
	    tail -5 $(SIGNOFF_LOG_DIR)/$$step.log; failed="$$failed $$step"; fi; \
	done; \
	grep -h -E '^SIGNOFF ' $(SIGNOFF_LOG_DIR)/tile-signoff.log $(SIGNOFF_LOG_DIR)/segment-signoff.log; \
	if [[ -n $$failed ]]; then echo "signoff: failed at $(TILE_LEVEL) and $(SEGMENT_LEVEL):$$failed"; exit 1; fi; \
	echo "signoff: no step failed at $(TILE_LEVEL) and $(SEGMENT_LEVEL)"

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
