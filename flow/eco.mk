# ---------------------------------------------------------------------------
# eco.mk : functional ECO of the routed segment
# ---------------------------------------------------------------------------

# ----- Patched sources ------------------------------------------------------

# The released RTL, bench and model stay as they are. The ECO's changes are
# patches in eco/, applied to a copy in the build folder that the ECO
# levels' design descriptions name.
ECO_SOURCE_DIR := build/eco_source
ECO_PATCHES    := $(sort $(wildcard eco/*.patch))
ECO_ORIGINALS  := $(sort $(wildcard rtl/*.sv tb/*.sv model/*.py model/*.ini model/*.txt model/tests/*.py \
                    tests/cases/vectors/*))

.PHONY: eco-source

$(ECO_SOURCE_DIR)/source.stamp: FORCE
	@mkdir -p $(@D)
	@new=$@.$$$$.new; sha256sum $(ECO_PATCHES) $(ECO_ORIGINALS) > $$new; \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

$(ECO_SOURCE_DIR)/applied: $(ECO_SOURCE_DIR)/source.stamp
	@rm -rf $(ECO_SOURCE_DIR)/rtl $(ECO_SOURCE_DIR)/tb $(ECO_SOURCE_DIR)/model $(ECO_SOURCE_DIR)/tests
	@mkdir -p $(ECO_SOURCE_DIR)/model $(ECO_SOURCE_DIR)/tests/cases
	@cp -r rtl tb $(ECO_SOURCE_DIR)/
	@cp -r model/*.py model/*.ini model/*.txt model/tests $(ECO_SOURCE_DIR)/model/
	@cp -r tests/cases/vectors $(ECO_SOURCE_DIR)/tests/cases/
	@for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_SOURCE_DIR) -p1 --quiet --no-backup-if-mismatch < $$patch || \
	    { echo "eco: $$patch does not apply"; exit 1; }; \
	  echo "eco: applied $$patch"; \
	done
	@touch $@

eco-source: $(ECO_SOURCE_DIR)/applied

# ----- ECO stages -----------------------------------------------------------

ifneq ($(ECO),)

# The ECO routes below the layers that it must leave as they are (the
# spine's M7 among them)
export ECO_TOP_LAYER := M6
export ECO_ROUTE_ROUNDS := 5
# Sites kept free between a new cell and a clock buffer or gate of its row
export ECO_CLOCK_CLEAR_SITES := 4
# The delay cell of the released hold repair on the strip's input paths
export ECO_HOLD_BUFFER := BUFx2_ASAP7_75t_R

ECO_SETUP := flow/segment/setup.tcl flow/segment/trunk.tcl $(SEGMENT_TILE_LEF) $(SEGMENT_TILE_LIB)
ECO_PATCH_VARS := $(SEGMENT_CORNER_VARS) ECO_BASE_DIR ECO_TOP_LAYER ECO_HOLD_BUFFER ECO_CLOCK_CLEAR_SITES SEGMENT_HOLD_MARGIN_PS SEGMENT_SDC SEGMENT_SCAN_FLOP_FROM SEGMENT_SCAN_FLOP_TO \
                  SEGMENT_STRIP_INSTANCE
ECO_ROUTE_VARS := $(SEGMENT_KIT_VARS) ECO_TOP_LAYER SEGMENT_MIN_ROUTING_LAYER SEGMENT_ROUTING_ADJUSTMENT \
                  SEGMENT_ROUTE_ITERATIONS ECO_ROUTE_ROUNDS
ECO_FINAL_VARS := $(SEGMENT_CORNER_VARS) SEGMENT_FILL_CELLS SEGMENT_RCX_RULES

.PHONY: eco-patch eco-route eco-final eco

$(SEGMENT_DIR)/1_synth.stamp: $(ECO_SOURCE_DIR)/applied

# The released level's database, brought up to date by a make of its own;
# under make signoff it is built before the ECO starts
ifeq ($(ECO_BASE_BUILT),)
$(ECO_BASE_DIR)/1_synth.v $(ECO_BASE_DIR)/6_final.odb $(ECO_BASE_DIR)/6_trunk.def &: FORCE
	@$(CLEAN_MAKE) VARIANT=$(VARIANT) ECO= $(ECO_BASE_DIR)/6_final.gds
endif

# The spine's own route, against which the spine check reads the ECO's DEF
$(SEGMENT_DIR)/6_trunk.def $(SEGMENT_DIR)/6_trunk_nets.txt $(SEGMENT_DIR)/6_trunk.odb: $(SEGMENT_DIR)/%: $(ECO_BASE_DIR)/%
	@mkdir -p $(@D)
	@if ! cmp -s $< $@; then cp $< $@.tmp && mv $@.tmp $@; fi

$(SEGMENT_DIR)/eco_1_patch.stamp: $(SEGMENT_DIR)/1_synth.v $(ECO_BASE_DIR)/6_final.odb segment-stamps
	$(call segment_stamp,$(SEGMENT_DIR)/1_synth.v $(ECO_BASE_DIR)/1_synth.v $(ECO_BASE_DIR)/6_final.odb $(ECO_BASE_DIR)/6_final.spef \
	  flow/eco/1_patch.tcl flow/eco/netlist.tcl $(ECO_SETUP) $(SEGMENT_TILE_FF_LIB) $(SEGMENT_SDC),$(ECO_PATCH_VARS))

$(SEGMENT_DIR)/eco_1_patch.odb: $(SEGMENT_DIR)/eco_1_patch.stamp
	$(call segment_run,eco_1_patch,openroad -exit -no_init -threads $(SEGMENT_THREADS) flow/eco/1_patch.tcl)

$(SEGMENT_DIR)/eco_2_route.stamp: $(SEGMENT_DIR)/eco_1_patch.odb segment-stamps
	$(call segment_stamp,$< $(SEGMENT_DIR)/eco_1_patch_nets.txt flow/eco/1_patch.tcl flow/eco/netlist.tcl \
	  flow/eco/2_route.tcl flow/eco/3_release.tcl flow/eco/3_check.tcl $(ECO_SETUP),$(ECO_ROUTE_VARS) $(ECO_PATCH_VARS))

# Rounds of patch, route, release and check: each round after the first
# routes the changed nets again with keep-outs at every marker found so
# far, and places the new cells off the boxes of markers found twice at one
# place. Markers left after the last round are reported and left to
# sign-off.
$(SEGMENT_DIR)/eco_3_route.odb: $(SEGMENT_DIR)/eco_2_route.stamp
	@mkdir -p $(SEGMENT_DIR)/logs
	@rm -f $(SEGMENT_DIR)/eco_keep_outs.txt $(SEGMENT_DIR)/eco_markers.txt $(SEGMENT_DIR)/eco_avoid.txt
	@touch $(SEGMENT_DIR)/eco_avoid.txt
	@for round in $$(seq 1 $(ECO_ROUTE_ROUNDS)); do \
	  for step in 1_patch 2_route 3_release 3_check; do \
	    echo "segment: eco_$$step, round $$round"; \
	    log=$(SEGMENT_DIR)/logs/eco_$${step}_$$round.log; \
	    ECO_ROUND=$$round openroad -exit -no_init -threads $(SEGMENT_THREADS) flow/eco/$$step.tcl > $$log 2>&1 || \
	      { tail -30 $$log; echo "segment: eco_$$step failed, log in $$log"; exit 1; }; \
	  done; \
	  markers=$$(grep -c . $(SEGMENT_DIR)/eco_markers.txt || true); \
	  echo "segment: eco route round $$round, $$markers markers between a changed net and another"; \
	  if [[ $$markers -eq 0 ]]; then exit 0; fi; \
	  cat $(SEGMENT_DIR)/eco_markers.txt >> $(SEGMENT_DIR)/eco_keep_outs.txt; \
	done; \
	echo "WARNING: $$markers router markers left after $(ECO_ROUTE_ROUNDS) rounds, see $(SEGMENT_DIR)/reports/eco_3_check.rpt"

$(SEGMENT_DIR)/eco_4_final.stamp: $(SEGMENT_DIR)/eco_3_route.odb segment-stamps
	$(call segment_stamp,$< flow/eco/4_final.tcl $(SEGMENT_REPORT) $(ECO_SETUP) $(SEGMENT_TILE_FF_LIB) $(SEGMENT_SDC),$(ECO_FINAL_VARS))

$(SEGMENT_DIR)/6_final.odb: $(SEGMENT_DIR)/eco_4_final.stamp
	$(call segment_run,eco_4_final,openroad -exit -no_init -threads $(SEGMENT_THREADS) flow/eco/4_final.tcl)

$(SEGMENT_DIR)/6_final.def $(SEGMENT_DIR)/6_final.spef: $(SEGMENT_DIR)/6_final.odb

eco-patch: $(SEGMENT_DIR)/eco_1_patch.odb
eco-route: $(SEGMENT_DIR)/eco_3_route.odb
eco-final: $(SEGMENT_DIR)/6_final.odb
eco: $(SEGMENT_DIR)/6_final.gds $(SEGMENT_DIR)/6_trunk.def $(SEGMENT_DIR)/6_trunk_nets.txt

endif

# ----- Picture --------------------------------------------------------------

# The strip after the ECO, with the cells that the ECO added highlighted
ECO_PICTURE := build/pictures/$(SEGMENT_LEVEL)_strip.png
.PHONY: eco-picture
eco-picture: $(SEGMENT_DIR)/6_final.odb
	@mkdir -p $(dir $(ECO_PICTURE))
	sed -n 's/^  added \([^ ]*\) .*/\1/p' $(SEGMENT_DIR)/reports/eco_1_patch.txt > $(ECO_PICTURE:.png=.names)
	CHECK_DB=$< BOXES=$(ECO_PICTURE:.png=.tsv) $(OPENROAD) -no_init -no_splash -exit scripts/layout_boxes.tcl > $(ECO_PICTURE:.png=.log) 2>&1
	$(KLAYOUT) -zz -r scripts/layout_picture.py -rd input=$(ECO_PICTURE:.png=.tsv) -rd output=$(ECO_PICTURE) \
	  -rd highlight=$(ECO_PICTURE:.png=.names) -rd window=0,0,84,14 -rd width=1200 -rd height=200
	cp $(ECO_PICTURE) doc/images/
