# ---------------------------------------------------------------------------
# ci.mk : continuous-integration targets
# ---------------------------------------------------------------------------

CI_DIR ?= build/ci

# Threads of each sign-off run. CI runs four jobs at a time over both level
# pairs and their ECO levels (make -j 4, one jobserver) on 15 cores: two
# segment mutant runs, the longest, and two other jobs at 2 or fewer. The
# level pairs' mutant runs go first, at 6 and 5 threads (the derivative's
# is the shorter). Each ECO level's follows its pair's, at 7 and 6 threads,
# since by then the other jobs are nearly all done. The tiles' placement
# runs at its pinned thread count (8 and 4) but averages about two busy
# cores.
CI_JOBS       ?= 2
CI_EARLY_JOBS ?= 2
ifeq ($(VARIANT),)
CI_SEGMENT_JOBS ?= $(if $(ECO),7,6)
else
CI_SEGMENT_JOBS ?= $(if $(ECO),6,5)
endif

PICTURE_TILE_DB    ?= $(TILE_DIR)/6_final.odb
PICTURE_SEGMENT_DB ?= $(SEGMENT_DIR)/6_final.odb

.PHONY: ci ci-model ci-model-eco ci-function-tile ci-function-segment ci-coverage-tile ci-coverage-segment \
        ci-tile ci-tile-early ci-segment-early

# ----- Reference model ------------------------------------------------------

ci-model:
	python3 -m pytest -q -p no:cacheprovider model/tests

# The patched model, in the patched copy of the sources
ci-model-eco: eco-source
	python3 -m pytest -q -p no:cacheprovider $(ECO_SOURCE_DIR)/model/tests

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

# ----- Functional ECO levels ------------------------------------------------

# Under ECO=1 the segment level is the ECO's: its sources are the patched
# copy, and its netlist is the patched RTL's synthesis
.PHONY: ci-eco-levels ci-eco ci-s24-eco
ci-eco-levels: ci-function-segment ci-coverage-segment ci-segment-early

# ----- Everything -----------------------------------------------------------

# Longest first: make starts the targets in this order. The derivative's
# levels run in a make of their own, once the released tile's scan database
# that its tile starts from is there. That make is given no -j, so it takes
# its jobs from this make's jobserver, as do the ECO levels' makes.
CI_LEVEL_TARGETS := ci-function-segment ci-tile ci-coverage-segment ci-segment-early \
                    ci-function-tile ci-coverage-tile

.PHONY: ci-levels ci-s24
ci-levels: $(CI_LEVEL_TARGETS)

ci-s24: tile-scan
	$(CLEAN_MAKE) VARIANT=s24 TILE_BASE_BUILT=1 ci-levels

# The patches are applied here, once, before either ECO level's make. Each
# ECO level starts once its level pair's segment mutant run is over, so
# that no more than two mutant runs share the cores.
ci-eco: eco-source ci-function-segment
	$(CLEAN_MAKE) ECO=1 ci-eco-levels

ci-s24-eco: eco-source ci-s24
	$(CLEAN_MAKE) VARIANT=s24 ECO=1 ci-eco-levels

ci: ci-function-segment ci-s24 ci-eco ci-s24-eco $(filter-out ci-function-segment,$(CI_LEVEL_TARGETS)) \
    rtl-equiv rtl-equiv-cases ci-model ci-model-eco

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
