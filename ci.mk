# ---------------------------------------------------------------------------
# ci.mk : continuous-integration targets
# ---------------------------------------------------------------------------

CI_DIR ?= build/ci

# Threads of each sign-off run. CI runs four jobs at a time over both level
# pairs (make -j 4, one jobserver) on 15 cores: the two segment mutant runs,
# the longest, at 6 and 5 threads (the derivative's is the shorter) and two
# other jobs at 2 or fewer. The tiles' placement runs at its pinned thread
# count (8 and 4) but averages about two busy cores.
CI_JOBS       ?= 2
CI_EARLY_JOBS ?= 2
ifeq ($(VARIANT),)
CI_SEGMENT_JOBS ?= 6
else
CI_SEGMENT_JOBS ?= 5
endif

PICTURE_TILE_DB    ?= $(TILE_DIR)/6_final.odb
PICTURE_SEGMENT_DB ?= $(SEGMENT_DIR)/6_final.odb

.PHONY: ci ci-model ci-function-tile ci-function-segment ci-coverage-tile ci-coverage-segment \
        ci-tile ci-tile-early ci-segment-early

# ----- Reference model ------------------------------------------------------

ci-model:
	python3 -m pytest -q -p no:cacheprovider model/tests

# ----- Benches and mutants --------------------------------------------------

ci-function-tile:
	$(SIGNOFF) run signoff/$(TILE_LEVEL).toml --only lock,design,bench,mutants -j $(CI_JOBS) --out $(CI_DIR)/tile_function

ci-function-segment:
	$(SIGNOFF) run signoff/$(SEGMENT_LEVEL).toml --only lock,design,bench,mutants -j $(CI_SEGMENT_JOBS) --out $(CI_DIR)/segment_function

# ----- Coverage -------------------------------------------------------------

ci-coverage-tile:
	$(SIGNOFF) run signoff/$(TILE_LEVEL).toml --only coverage -j $(CI_JOBS) --out $(CI_DIR)/tile_coverage

ci-coverage-segment:
	$(SIGNOFF) run signoff/$(SEGMENT_LEVEL).toml --only coverage -j $(CI_JOBS) --out $(CI_DIR)/segment_coverage

# ----- Tile through placement -----------------------------------------------

# The early run is given its thread count here, since signoff takes every
# core by default
ci-tile-early: $(TILE_DIR)/5_stitch.odb
	$(SIGNOFF) run signoff/$(TILE_LEVEL).toml --early $< -j $(CI_EARLY_JOBS) --out $(CI_DIR)/tile_early

ci-tile: tile-check-setup tile-check-floorplan ci-tile-early

# ----- Segment constraints on its synthesised netlist -----------------------

ci-segment-early: $(SEGMENT_DIR)/1_synth.v
	$(SIGNOFF) run signoff/$(SEGMENT_LEVEL).toml --early $< -j $(CI_EARLY_JOBS) --out $(CI_DIR)/segment_early

# ----- Everything -----------------------------------------------------------

# Longest first: make starts the targets in this order. The derivative's
# levels run in a make of their own, once the released tile's scan database
# that its tile starts from is there. That make is given no -j, so it takes
# its jobs from this make's jobserver.
CI_LEVEL_TARGETS := ci-function-segment ci-tile ci-coverage-segment ci-segment-early \
                    ci-function-tile ci-coverage-tile

.PHONY: ci-levels ci-s24
ci-levels: $(CI_LEVEL_TARGETS)

ci-s24: tile-scan
	$(CLEAN_MAKE) VARIANT=s24 TILE_BASE_BUILT=1 ci-levels

ci: ci-function-segment ci-s24 $(filter-out ci-function-segment,$(CI_LEVEL_TARGETS)) \
    rtl-equiv rtl-equiv-cases ci-model

# ----- Layout pictures ------------------------------------------------------

PICTURE_DIR := build/pictures

$(PICTURE_DIR)/%.tsv: FORCE
	@mkdir -p $(@D)
	CHECK_DB=$(PICTURE_DB) BOXES=$@ $(OPENROAD) -no_init -no_splash -exit scripts/layout_boxes.tcl > $@.log 2>&1

$(PICTURE_DIR)/%.png: $(PICTURE_DIR)/%.tsv
	$(KLAYOUT) -zz -r scripts/layout_picture.py -rd input=$< -rd output=$@ -rd width=$(PICTURE_WIDTH) -rd height=$(PICTURE_HEIGHT)

.PHONY: pictures
pictures:
	$(MAKE) $(PICTURE_DIR)/$(TILE_LEVEL).png PICTURE_DB=$(PICTURE_TILE_DB) PICTURE_WIDTH=700 PICTURE_HEIGHT=420
	$(MAKE) $(PICTURE_DIR)/$(SEGMENT_LEVEL).png PICTURE_DB=$(PICTURE_SEGMENT_DB) PICTURE_WIDTH=160 PICTURE_HEIGHT=1300
	cp $(PICTURE_DIR)/$(TILE_LEVEL).png $(PICTURE_DIR)/$(SEGMENT_LEVEL).png doc/images/
