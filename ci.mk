# ---------------------------------------------------------------------------
# ci.mk : continuous-integration targets
# ---------------------------------------------------------------------------

CI_DIR  ?= build/ci
CI_JOBS ?= 3

PICTURE_TILE_DB    ?= $(TILE_DIR)/6_final.odb
PICTURE_SEGMENT_DB ?= $(SEGMENT_DIR)/6_final.odb

.PHONY: ci ci-model ci-function-tile ci-function-segment ci-coverage-tile ci-coverage-segment \
        ci-segment-early

# ----- Reference model ------------------------------------------------------

ci-model:
	python3 -m pytest -q -p no:cacheprovider model/tests

# ----- Benches and mutants --------------------------------------------------

ci-function-tile:
	$(SIGNOFF) run signoff/$(TILE_LEVEL).toml --only lock,design,bench,mutants -j $(CI_JOBS) --out $(CI_DIR)/tile_function

ci-function-segment:
	$(SIGNOFF) run signoff/$(SEGMENT_LEVEL).toml --only lock,design,bench,mutants -j $(CI_JOBS) --out $(CI_DIR)/segment_function

# ----- Coverage -------------------------------------------------------------

ci-coverage-tile:
	$(SIGNOFF) run signoff/$(TILE_LEVEL).toml --only coverage -j $(CI_JOBS) --out $(CI_DIR)/tile_coverage

ci-coverage-segment:
	$(SIGNOFF) run signoff/$(SEGMENT_LEVEL).toml --only coverage -j $(CI_JOBS) --out $(CI_DIR)/segment_coverage

# ----- Segment constraints on its synthesised netlist -----------------------

ci-segment-early: $(SEGMENT_DIR)/1_synth.v
	$(SIGNOFF) run signoff/$(SEGMENT_LEVEL).toml --early $< -j 2 --out $(CI_DIR)/segment_early

# ----- Everything -----------------------------------------------------------

# The released levels in this make, the derivative's in one of its own
# beside them, once the released tile's scan database that it starts from
# is there
CI_LEVEL_TARGETS := ci-function-tile ci-function-segment ci-coverage-tile ci-coverage-segment tile-ci ci-segment-early

.PHONY: ci-levels ci-s24
ci-levels: $(CI_LEVEL_TARGETS)

ci-s24: tile-scan
	$(CLEAN_MAKE) VARIANT=s24 TILE_BASE_BUILT=1 -j 2 --output-sync=target ci-levels

ci: ci-model $(CI_LEVEL_TARGETS) rtl-equiv rtl-equiv-cases ci-s24

# ----- Layout pictures ------------------------------------------------------

PICTURE_DIR := build/pictures

$(PICTURE_DIR)/%.tsv: FORCE
	@mkdir -p $(@D)
	CHECK_DB=$(PICTURE_DB) BOXES=$@ $(OPENROAD) -no_init -no_splash -exit scripts/layout_boxes.tcl > $@.log 2>&1

$(PICTURE_DIR)/%.png: $(PICTURE_DIR)/%.tsv
	$(KLAYOUT) -zz -r scripts/layout_picture.py -rd input=$< -rd output=$@ -rd width=$(PICTURE_WIDTH) -rd height=$(PICTURE_HEIGHT)

.PHONY: pictures
pictures:
	$(MAKE) $(PICTURE_DIR)/tile.png PICTURE_DB=$(PICTURE_TILE_DB) PICTURE_WIDTH=700 PICTURE_HEIGHT=420
	$(MAKE) $(PICTURE_DIR)/segment.png PICTURE_DB=$(PICTURE_SEGMENT_DB) PICTURE_WIDTH=160 PICTURE_HEIGHT=1300
	cp $(PICTURE_DIR)/tile.png $(PICTURE_DIR)/segment.png doc/images/
