# ---------------------------------------------------------------------------
# Makefile : build flow of the DSP column segment
# ---------------------------------------------------------------------------

SHELL        := /bin/bash
.SHELLFLAGS  := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

export TMPDIR := /tmp

YOSYS    ?= yosys
OPENROAD ?= openroad
KLAYOUT  ?= klayout
SIGNOFF  ?= signoff

include flow/variant.mk
include flow/tile.mk
include flow/segment.mk
include ci.mk
include $(wildcard verify.mk)
include signoff.mk
include flow/checks.mk
include flow/power.mk
include flow/flat.mk
include flow/handoff.mk
include flow/eco.mk

T        := $(TILE_DIR)
TILE_RTL := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(TILE_JSON))


# ----- Stage helpers --------------------------------------------------------

# A stage runs again only when the content of its inputs or settings changes:
# its stamp holds their hashes and is rewritten only when they differ
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); $(foreach v,$(2),echo '$(v)=$($(v))';) } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define run
	@mkdir -p $(T)/logs $(T)/reports
	@echo "tile: $(1)"
	@start=$$(date +%s); \
	$(2) > $(T)/logs/$(1).log 2>&1 || { tail -n 40 $(T)/logs/$(1).log; echo "tile: $(1) failed"; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" | tee -a $(T)/logs/times.txt
endef

OPENROAD_RUN := $(OPENROAD) -no_init -no_splash -exit

.PHONY: FORCE
FORCE:

# ----- Tile stages ----------------------------------------------------------

KIT_SETTINGS       := TILE_TOP SS_LIBS SC_LEFS TECH_LEF RC_TCL RESIZE_DONT_USE
SYNTH_SETTINGS     := TILE_TOP SS_COMB_LIBS SYNTH_COMB_LIBS SS_SEQ_LIB DONT_USE_CELLS TIE_LOW_CELL \
                      TIE_HIGH_CELL ABC_DRIVER_CELL ABC_LOAD_FF SYNTH_DISSOLVE ADDER_LEVELS
SCAN_SETTINGS      := $(KIT_SETTINGS) SCAN_ENABLE_PORT SCAN_FLOP_FROM SCAN_FLOP_TO
FLOORPLAN_SETTINGS := $(KIT_SETTINGS) TILE_UTILIZATION COLUMN_ASPECT TILES TILE_CORE_SITES TILE_CORE_ROWS STRIP_AREA_RATIO \
                      CHANNEL_UM BUFFER_COLUMNS_UM CORE_MARGIN_UM PLACE_SITE TAP_CELL \
                      TAP_DISTANCE_UM EDGE_PIN_LAYERS END_PIN_LAYER PIN_LENGTH_UM BIT_ROWS \
                      TRACKS_TCL SCAN_ENABLE_PORT
SLOTS_SETTINGS     := $(KIT_SETTINGS) BIT_ROWS SCAN_FLOP_TO SLOT_EDGE_ROOM_UM
PDN_SETTINGS       := $(KIT_SETTINGS) RAIL_WIDTH_UM M5_STRAP M6_STRAP
PLACE_SETTINGS     := $(KIT_SETTINGS) PLACE_DENSITY_MARGIN CELL_PAD_SITES MIN_ROUTING_LAYER \
                      MAX_ROUTING_LAYER PORT_BUFFER_CELL SCAN_ENABLE_PORT
STITCH_SETTINGS    := $(KIT_SETTINGS) SCAN_FLOP_TO SCAN_BAND_ROWS PORT_BUFFER_CELL \
                      MIN_ROUTING_LAYER MAX_ROUTING_LAYER
CORNER_SETTINGS    := $(KIT_SETTINGS) FF_LIBS REPAIR_CORNERS REPAIR_DONT_USE
CTS_SETTINGS       := $(CORNER_SETTINGS) MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_LAYER \
                      CLOCK_WIRE_LAYER CLOCK_BUFFERS CLOCK_ROOT_BUFFER HOLD_MARGIN_PS BYPASS_SETUP_MARGIN_PS
GRT_SETTINGS       := $(CORNER_SETTINGS) MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_LAYER \
                      ROUTING_ADJUSTMENT ROUTE_LAYER_ADJUSTMENTS HOLD_MARGIN_PS BYPASS_SETUP_MARGIN_PS
ROUTE_SETTINGS     := $(CORNER_SETTINGS) MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_LAYER \
                      FILL_CELLS RCX_RULES
ECO_SETTINGS       := $(CORNER_SETTINGS) MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_LAYER ECO_SETUP_MARGIN_PS \
                      ECO_ROUNDS RCX_RULES
GDS_SETTINGS       := TILE_TOP TECH_LEF SC_LEFS CELL_GDS KLAYOUT_TECH
VIEW_SETTINGS      := $(KIT_SETTINGS) TT_LIBS FF_LIBS VIEW_CORNERS PHYSICAL_CELLS

TILE_SETUP  := flow/tile/setup.tcl
TILE_REPORT := flow/tile/report.tcl
TILE_REPAIR := flow/tile/repair.tcl

ifeq ($(TILE_BASE_DIR),)

$(T)/1_synth.stamp: FORCE
	$(call stamp,flow/tile/1_synth.tcl $(TILE_JSON) $(TILE_RTL),$(SYNTH_SETTINGS))
$(T)/1_synth.v: $(T)/1_synth.stamp
	$(call run,1_synth,$(YOSYS) -c flow/tile/1_synth.tcl)

$(T)/2_scan.stamp: $(T)/1_synth.v FORCE
	$(call stamp,$< $(TILE_SETUP) flow/tile/2_scan.tcl,$(SCAN_SETTINGS))
$(T)/2_scan.odb: $(T)/2_scan.stamp
	$(call run,2_scan,$(OPENROAD_RUN) flow/tile/2_scan.tcl)

else

# A variant's tile takes the released tile's netlist and scan database,
# which a make of the released levels brings up to date first. Under make
# signoff that make has run before both level pairs start, and is not run
# again beside the released levels' own.
ifeq ($(TILE_BASE_BUILT),)
$(TILE_BASE_DIR)/1_synth.v $(TILE_BASE_DIR)/2_scan.odb &: FORCE
	@$(RELEASED_MAKE) $(TILE_BASE_DIR)/2_scan.odb
endif
$(T)/1_synth.v $(T)/2_scan.odb: $(T)/%: $(TILE_BASE_DIR)/%
	@mkdir -p $(@D)
	@if ! cmp -s $< $@; then cp $< $@.tmp && mv $@.tmp $@ && echo "tile: $* from $(TILE_BASE_DIR)"; fi

endif

$(T)/3_floorplan.stamp: $(T)/2_scan.odb FORCE
	$(call stamp,$< $(TILE_SETUP) flow/tile/3_floorplan.tcl,$(FLOORPLAN_SETTINGS))
$(T)/3_floorplan.odb: $(T)/3_floorplan.stamp
	$(call run,3_floorplan,$(OPENROAD_RUN) flow/tile/3_floorplan.tcl)

$(T)/3_slots.stamp: $(T)/3_floorplan.odb FORCE
	$(call stamp,$< $(TILE_SETUP) flow/tile/3_slots.tcl,$(SLOTS_SETTINGS))
$(T)/3_slots.odb: $(T)/3_slots.stamp
	$(call run,3_slots,$(OPENROAD_RUN) flow/tile/3_slots.tcl)

$(T)/4_pdn.stamp: $(T)/3_slots.odb FORCE
	$(call stamp,$< $(TILE_SETUP) flow/tile/4_pdn.tcl,$(PDN_SETTINGS))
$(T)/4_pdn.odb: $(T)/4_pdn.stamp
	$(call run,4_pdn,$(OPENROAD_RUN) flow/tile/4_pdn.tcl)

$(T)/5_place.stamp: $(T)/4_pdn.odb FORCE
	$(call stamp,$< $(TILE_SETUP) $(TILE_REPORT) flow/tile/5_place.tcl constraints/tile_func.sdc,$(PLACE_SETTINGS))
$(T)/5_place.odb: $(T)/5_place.stamp
	$(call run,5_place,$(OPENROAD_RUN) flow/tile/5_place.tcl)

$(T)/5_stitch.stamp: $(T)/5_place.odb FORCE
	$(call stamp,$< $(TILE_SETUP) $(TILE_REPORT) flow/tile/5_stitch.tcl constraints/tile_func.sdc,$(STITCH_SETTINGS))
$(T)/5_stitch.odb: $(T)/5_stitch.stamp
	$(call run,5_stitch,$(OPENROAD_RUN) flow/tile/5_stitch.tcl)

$(T)/6_cts.stamp: $(T)/5_stitch.odb FORCE
	$(call stamp,$< $(TILE_SETUP) $(TILE_REPORT) $(TILE_REPAIR) flow/tile/6_cts.tcl constraints/tile_func.sdc constraints/tile_bypass.sdc,$(CTS_SETTINGS))
$(T)/6_cts.odb: $(T)/6_cts.stamp
	$(call run,6_cts,$(OPENROAD_RUN) flow/tile/6_cts.tcl)

$(T)/6_grt.stamp: $(T)/6_cts.odb FORCE
	$(call stamp,$< $(TILE_SETUP) $(TILE_REPORT) $(TILE_REPAIR) flow/tile/6_grt.tcl constraints/tile_func.sdc constraints/tile_bypass.sdc,$(GRT_SETTINGS))
$(T)/6_grt.odb: $(T)/6_grt.stamp
	$(call run,6_grt,$(OPENROAD_RUN) flow/tile/6_grt.tcl)

$(T)/6_route.stamp: $(T)/6_grt.odb FORCE
	$(call stamp,$< $(TILE_SETUP) $(TILE_REPORT) flow/tile/6_route.tcl constraints/tile_func.sdc,$(ROUTE_SETTINGS))
$(T)/6_routed.odb: $(T)/6_route.stamp
	$(call run,6_route,$(OPENROAD_RUN) flow/tile/6_route.tcl)
	@for kind in odb def spef; do mv $(T)/6_final.$$kind $(T)/6_routed.$$kind; done
$(T)/6_routed.def $(T)/6_routed.spef: $(T)/6_routed.odb

# Threshold swaps on the routed database
$(T)/6_eco.stamp: $(T)/6_routed.odb $(T)/6_routed.spef FORCE
	$(call stamp,$< $(T)/6_routed.spef $(TILE_SETUP) $(TILE_REPORT) flow/tile/6_eco.tcl constraints/tile_func.sdc constraints/tile_bypass.sdc,$(ECO_SETTINGS))
$(T)/6_final.odb: $(T)/6_eco.stamp
	$(call run,6_eco,$(OPENROAD_RUN) flow/tile/6_eco.tcl)
$(T)/6_final.def $(T)/6_final.spef: $(T)/6_final.odb

$(T)/6_gds.stamp: $(T)/6_final.def FORCE
	$(call stamp,$< flow/tile/6_gds.py,$(GDS_SETTINGS))
$(T)/6_final.gds: $(T)/6_gds.stamp
	$(call run,6_gds,$(KLAYOUT) -zz -r flow/tile/6_gds.py)

# Timing views one corner a session
TILE_VIEWS := $(foreach corner,$(VIEW_CORNERS),$(T)/views/$(TILE_TOP)_$(corner).lib)
$(T)/7_views.stamp: $(T)/6_final.odb $(T)/6_final.spef FORCE
	$(call stamp,$< $(T)/6_final.spef $(TILE_SETUP) flow/tile/7_views.tcl constraints/tile_func.sdc,$(VIEW_SETTINGS))
$(T)/views/$(TILE_TOP)_%.lib: $(T)/7_views.stamp
	$(call run,7_views_$*,VIEW_CORNER=$* $(OPENROAD_RUN) flow/tile/7_views.tcl)

TILE_ABSTRACT := $(T)/views/$(TILE_TOP).lef $(T)/views/$(TILE_TOP).v $(T)/views/$(TILE_TOP)_pins.txt
$(T)/7_abstract.stamp: $(T)/6_final.odb FORCE
	$(call stamp,$< $(TILE_SETUP) flow/tile/7_abstract.tcl,$(VIEW_SETTINGS))
$(TILE_ABSTRACT) &: $(T)/7_abstract.stamp
	$(call run,7_abstract,$(OPENROAD_RUN) flow/tile/7_abstract.tcl)

.PHONY: tile-synth tile-scan tile-floorplan tile-slots tile-pdn tile-place tile-stitch tile-cts tile-grt tile-route tile-eco \
        tile-gds tile-views tile
tile-synth:     $(T)/1_synth.v
tile-scan:      $(T)/2_scan.odb
tile-floorplan: $(T)/3_floorplan.odb
tile-slots:     $(T)/3_slots.odb
tile-pdn:       $(T)/4_pdn.odb
tile-place:     $(T)/5_place.odb
tile-stitch:    $(T)/5_stitch.odb
tile-cts:       $(T)/6_cts.odb
tile-grt:       $(T)/6_grt.odb
tile-route:     $(T)/6_routed.odb
tile-eco:       $(T)/6_final.odb
tile-gds:       $(T)/6_final.gds
tile-views:     $(TILE_VIEWS) $(TILE_ABSTRACT)
tile:           tile-synth tile-gds tile-views

# ----- Tile checks ----------------------------------------------------------

TILE_MODES := constraints/tile_func.sdc constraints/tile_shift.sdc constraints/tile_bypass.sdc

.PHONY: tile-check-setup tile-check-floorplan tile-early tile-ci tile-check-cases tile-bypass-period \
        tile-check-clocks tile-check-clock-cases tile-signoff

# Unconstrained endpoints, constraints that match nothing, illegal macros and
# unconnected supplies, in every timing mode
tile-check-setup: $(T)/5_stitch.odb
	@status=0; for sdc in $(TILE_MODES); do \
	  CHECK_DB=$< CHECK_SDC=$$sdc $(OPENROAD_RUN) scripts/check_setup.tcl | grep -E '^(FAIL|check_setup|macros|supply)' || status=1; \
	done; exit $$status

# Utilization, keep-outs, pins, layers, scan flops and chains, register slots
tile-check-floorplan: $(T)/5_stitch.odb
	CHECK_DB=$< $(OPENROAD_RUN) scripts/check_floorplan.tcl

# Constraints and taps of the placed and stitched tile; PARTIAL is the best
# verdict
tile-early: $(T)/5_stitch.odb
	$(SIGNOFF) run signoff/$(TILE_LEVEL).toml --early $< --out build/early_$(TILE_LEVEL)

tile-ci: tile-check-setup tile-check-floorplan tile-early

# Each bad input under tests/cases must make its check fail; the clock
# cases edit the routed tile
TILE_CHECK_CASES  ?= $(sort $(wildcard tests/cases/check_*.tcl tests/cases/check_*.sdc tests/cases/check_*.sv))
TILE_CLOCK_CASES  := $(filter tests/cases/check_clocks_%,$(TILE_CHECK_CASES))
tile-check-cases: $(T)/5_stitch.odb
	scripts/check_cases.sh $< $(filter-out $(TILE_CLOCK_CASES),$(TILE_CHECK_CASES))
tile-check-clock-cases: $(T)/6_final.odb
	scripts/check_cases.sh $< $(TILE_CLOCK_CASES)

# Insertion delay, skew and port register arrivals of the routed tile, one
# corner a session
tile-check-clocks: $(T)/6_final.odb $(T)/6_final.spef
	@status=0; for corner in $(VIEW_CORNERS); do \
	  CHECK_DB=$< CHECK_SPEF=$(T)/6_final.spef CHECK_CORNER=$$corner $(OPENROAD_RUN) scripts/check_clocks.tcl \
	    | grep -v -E '^\[(INFO|WARNING)' || status=1; \
	done; exit $$status

# The whole sign-off of the routed tile
tile-signoff: $(T)/6_final.odb $(T)/6_final.gds
	$(SIGNOFF) run signoff/$(TILE_LEVEL).toml --out build/signoff_$(TILE_LEVEL) -j $(NUM_THREADS)

# Least clock period at which every bypass setting meets setup at SS, on the
# routed tile with its extracted parasitics
tile-bypass-period: $(T)/6_final.odb $(T)/6_final.spef
	CHECK_DB=$< CHECK_SPEF=$(T)/6_final.spef $(OPENROAD_RUN) scripts/bypass_period.tcl
