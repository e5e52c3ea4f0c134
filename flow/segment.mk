# ---------------------------------------------------------------------------
# segment.mk : implementation settings and stages of dsp_segment
# ---------------------------------------------------------------------------

# ----- Design ---------------------------------------------------------------

export SEGMENT_TOP            := dsp_segment
export SEGMENT_JSON           ?= designs/segment.json
export SEGMENT_DIR            ?= build/segment
export SEGMENT_THREADS        ?= 8
export SEGMENT_SLICES         ?= 28
export SEGMENT_TILES          := $(shell expr $(SEGMENT_SLICES) / 2)
export SEGMENT_TILE_TOP       := dsp_tile
export SEGMENT_STRIP_INSTANCE := u_strip

# The tile's abstract and its timing views, from the routed tile
export SEGMENT_TILE_VIEWS     ?= build/tile/views
export SEGMENT_TILE_LEF       := $(SEGMENT_TILE_VIEWS)/dsp_tile.lef
export SEGMENT_TILE_LIB       := $(SEGMENT_TILE_VIEWS)/dsp_tile_SS.lib
export SEGMENT_TILE_FF_LIB    := $(SEGMENT_TILE_VIEWS)/dsp_tile_FF.lib
export SEGMENT_TILE_GDS       ?= build/tile/6_final.gds

# ----- Kit ------------------------------------------------------------------

SEGMENT_PLATFORM_DIR          := $(FLOW_HOME)/platforms/asap7
SEGMENT_LIB_DIR               := $(SEGMENT_PLATFORM_DIR)/lib/NLDM
export SEGMENT_TECH_LEF       := $(SEGMENT_PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SEGMENT_TRACKS_TCL     := $(SEGMENT_PLATFORM_DIR)/openRoad/make_tracks.tcl
export SEGMENT_RC_TCL         := $(SEGMENT_PLATFORM_DIR)/setRC.tcl
export SEGMENT_RCX_RULES      := $(SEGMENT_PLATFORM_DIR)/rcx_patterns.rules
export SEGMENT_KLAYOUT_TECH   := $(SEGMENT_PLATFORM_DIR)/KLayout/asap7.lyt

export SEGMENT_RESIZE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7*

# LVT comes first: it gives the flops, clock buffers and clock gates
SEGMENT_VT_FLAVOURS           := LVT RVT SLVT
SEGMENT_VT_TAG_LVT            := L
SEGMENT_VT_TAG_RVT            := R
SEGMENT_VT_TAG_SLVT           := SL

export SEGMENT_SC_LEFS        := $(foreach vt,$(SEGMENT_VT_FLAVOURS),$(SEGMENT_PLATFORM_DIR)/lef/asap7sc7p5t_28_$(SEGMENT_VT_TAG_$(vt))_1x_220121a.lef)
export SEGMENT_CELL_GDS       := $(foreach vt,$(SEGMENT_VT_FLAVOURS),$(SEGMENT_PLATFORM_DIR)/gds/asap7sc7p5t_28_$(SEGMENT_VT_TAG_$(vt))_220121a.gds)

# Combinational Liberty of a corner for some flavours, flops in LVT only
segment_comb_libs = $(foreach vt,$(2), \
                      $(SEGMENT_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
                      $(SEGMENT_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
                      $(SEGMENT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
                      $(SEGMENT_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz)
segment_seq_lib   = $(SEGMENT_LIB_DIR)/asap7sc7p5t_SEQ_LVT_$(1)_nldm_220123.lib

export SEGMENT_SS_COMB_LIBS   := $(strip $(call segment_comb_libs,SS,$(SEGMENT_VT_FLAVOURS)))
export SEGMENT_SS_SEQ_LIB     := $(call segment_seq_lib,SS)
export SEGMENT_SS_LIBS        := $(SEGMENT_SS_COMB_LIBS) $(SEGMENT_SS_SEQ_LIB)
export SEGMENT_TT_LIBS        := $(strip $(call segment_comb_libs,TT,$(SEGMENT_VT_FLAVOURS))) $(call segment_seq_lib,TT)
export SEGMENT_FF_LIBS        := $(strip $(call segment_comb_libs,FF,$(SEGMENT_VT_FLAVOURS))) $(call segment_seq_lib,FF)

# Setup is repaired at SS, hold at SS and FF, from the clock tree on
export SEGMENT_REPAIR_CORNERS := SS FF

# Cells whose FF arcs differ from their SS arcs, left out of repair in
# sessions that load both corners
export SEGMENT_REPAIR_DONT_USE := XOR2*_ASAP7_75t_R XNOR2*_ASAP7_75t_R HAxp5_ASAP7_75t_R

# ----- Constraints ----------------------------------------------------------

export SEGMENT_SDC            := constraints/segment_func.sdc

# ----- Synthesis ------------------------------------------------------------

# As the tile: mapping uses LVT alone, and repair takes RVT and SLVT where
# slack allows or needs them
SEGMENT_SYNTH_VT_FLAVOURS     ?= LVT
export SEGMENT_SYNTH_COMB_LIBS := $(strip $(call segment_comb_libs,SS,$(SEGMENT_SYNTH_VT_FLAVOURS)))

# As the tile: the kit's congestion list, scan cells (swapped in later), every
# clock gate but the one the wrapper instantiates, flops without a scan twin
export SEGMENT_DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* \
                                 DFFHQx4* DFFHQNx2* DFFHQNx3* DFFLQ* DFFASR* DHLx* DLLx*
export SEGMENT_TIE_LOW_CELL   := TIELOx1_ASAP7_75t_L L
export SEGMENT_TIE_HIGH_CELL  := TIEHIx1_ASAP7_75t_L H
export SEGMENT_ABC_DRIVER_CELL := BUFx2_ASAP7_75t_L
export SEGMENT_ABC_LOAD_FF    := 4

# ----- Scan -----------------------------------------------------------------

export SEGMENT_SCAN_ENABLE_PORT := scan_en
export SEGMENT_SCAN_FLOP_FROM := DFFHQNx
export SEGMENT_SCAN_FLOP_TO   := SDFHx

# ----- Floorplan ------------------------------------------------------------

# Utilization of every level over the core. The cell area of release 1.1.1
# (14 x 2,209.6 + 773.0 = 31,707 um2, runs T12 and S11) gave at 58% a core
# of about 54,670 um2 and a die of about 55,400 um2, inside the locked
# 55,700. Release 1.2's tiles (14 x 2,109.0 + 710.1 um2, runs T25 and S20)
# need a core of about 52,130 um2, which the east column's floor does not
# reach with the strip region at 45 rows (run S20: 57.1%), and which the
# strip region at 22 rows gives (run S25: 57.6% routed).
export SEGMENT_UTILIZATION    := 0.58
export SEGMENT_STRIP_MAX_DENSITY := 0.65
# The strip region's least height, 22 rows. Run S20's strip region (45
# rows) with the channel above it held 289 um2 of cells, the strip's trees,
# repair and hold buffers and the south ports' buffers included, at 26.6%.
# At 20 rows the strip's own clk registers were 32.1 ps apart at SS (run
# S21), against the 30 ps that the segment clock check allows; at 22 rows
# 20.5 ps (run S22) and 22.0 ps (run S25).
export SEGMENT_STRIP_LEAST_UM := 5.94
export SEGMENT_CHANNEL_UM     := 1.0
export SEGMENT_TOP_ROWS       := 6
# The west port-buffer column's width, and the east column's least width:
# the east column takes the area that the target adds first, while the
# core's aspect stays at or above SEGMENT_MIN_ASPECT. The spine needs 3.0 um
# of it: four M7 tracks west of the strap pair for the feed and twelve east
# of it for the trunk, its clear tracks and the branches (2.5 um left one
# track for the feed).
export SEGMENT_BUFFER_COLUMN_UM := 2.5
export SEGMENT_EAST_COLUMN_UM := 3.0
export SEGMENT_MIN_ASPECT     := 7.5
export SEGMENT_CORE_MARGIN_UM := 0.54
export SEGMENT_TILE_HALO_UM   := 0
# Rows of a channel end this far from a tile's south and north edges. The
# tile pitch follows the pin tracks (0.192 um), not the rows (0.27 um), so
# each tile edge meets the rows at its own offset; where a row's edge came
# within a rail's width of a tile edge, its M1 and M2 rails met the tile's
# obstruction (run S8: two shorts at the north edges of tiles 0 and 11).
# 0.054 um leaves at least 0.045 um from a rail to the tile.
export SEGMENT_TILE_ROW_GAP_UM := 0.054
export SEGMENT_PLACE_SITE     := asap7sc7p5t

# Layers that the tiles own over their area, kept clear of segment wires
# but for an edge band that holds the tile pins. M6 holds the tile supply
# pins that the M7 straps land on, and is left to the tile's abstract.
export SEGMENT_TILE_LAYERS    := M2 M3 M4 M5
export SEGMENT_TILE_KEEPOUT_INSET_UM := 0.5

export SEGMENT_TAP_CELL       := TAPCELL_ASAP7_75t_L
export SEGMENT_TAP_DISTANCE_UM := 25

export SEGMENT_EDGE_PIN_LAYERS := M4 M6
export SEGMENT_END_PIN_LAYER  := M5
export SEGMENT_PIN_LENGTH_UM  := 0.24
export SEGMENT_PIN_SLOT_TRACKS := 3
export SEGMENT_PORT_BUFFER_CELL := BUFx2_ASAP7_75t_L

# Held by the floorplan check: the column's aspect and utilization over all
# levels, the widest channel, and how far a west or east port buffer may lie
# from the y of the tile pin it meets
export SEGMENT_ASPECT         := 8.0
export SEGMENT_ASPECT_TOLERANCE := 0.5
export SEGMENT_UTILIZATION_TOLERANCE_PCT := 0.5
export SEGMENT_MAX_CHANNEL_UM := 10
export SEGMENT_BUFFER_OFFSET_UM := 2.0

# ----- Power grid -----------------------------------------------------------

export SEGMENT_RAIL_WIDTH_UM  := 0.018
export SEGMENT_RAIL_VIA_CUTS  := 2
export SEGMENT_M7_STRAP       := 0.544 0.256 10.8
export SEGMENT_M67_CUT_PITCH  := 0.078
# Rows next to a tile edge, four at 0.27 um, kept clear of via stacks; the
# north port buffers take the rows above the top tile's lane
export SEGMENT_PIN_LANE_UM    := 1.1

# ----- Placement ------------------------------------------------------------

export SEGMENT_PLACE_DENSITY_MARGIN := 0.08
export SEGMENT_CELL_PAD_SITES := 1
export SEGMENT_MIN_ROUTING_LAYER := M2
export SEGMENT_MAX_ROUTING_LAYER := M7

# ----- Clock tree -----------------------------------------------------------

# Clock nets route on M6 and M7 alone, and are estimated as M7, on which
# the spine's trunk runs
export SEGMENT_CLOCK_WIRE_LAYER := M7
export SEGMENT_MIN_CLOCK_LAYER := M6
# The strip's tree takes the tile's buffers: at its leaf loads of about
# 6 fF a BUFx6f is as fast as a BUFx12f at half its energy a transition
export SEGMENT_CLOCK_BUFFERS  := BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L
export SEGMENT_CLOCK_ROOT_BUFFER := BUFx6f_ASAP7_75t_L
export SEGMENT_SPINE_BUFFER   := BUFx12f_ASAP7_75t_L
export SEGMENT_SPINE_LONE_BUFFER := BUFx6f_ASAP7_75t_L
export SEGMENT_DELAY_BUFFER   := BUFx4_ASAP7_75t_L

# The strip's clk registers set the mean clock arrival from which every
# port budget counts, so they are clocked with the tiles' registers. The
# clock check holds them within this offset, and the tile clock pins within
# this spread, at SS and FF on extracted parasitics.
export SEGMENT_STRIP_OFFSET_PS   := 5
export SEGMENT_TILE_PIN_SPREAD_PS := 10
# The strip's own clk registers within this skew of each other, at SS and FF
export SEGMENT_STRIP_SKEW_PS     := 30
# The insertion delay to the tile clock pins at FF, from the clk port, that
# the tile's west input padding covers (the specification's timing budgets)
export SEGMENT_PIN_INSERTION_FF_PS := 250
# The two halves of the trunk agree in extracted capacitance per micrometre
# within this share
export SEGMENT_TRUNK_CAP_TOLERANCE_PCT := 5

# Delay cells left at the strip tree's root at placement, for the trim after
# routing to swap either way, their cell, and the shift of the strip's
# offset from the tiles' registers from the placement estimate to the
# routed and extracted arrivals, which the chain aims against. A trial
# route of the spine on its own tracks (run S12) measured the shift: +25.3
# ps placed, +25.0 ps routed and extracted, before the trim.
export SEGMENT_STRIP_ROOT_CELLS := 2
export SEGMENT_STRIP_DELAY_CELL := BUFx6f_ASAP7_75t_L
export SEGMENT_STRIP_ROUTE_BIAS_PS := -0.3

# A feed repeater every this many tile pitches, from the strip to the
# spine's root
export SEGMENT_FEED_PITCHES   := 2
export SEGMENT_HOLD_MARGIN_PS := 10
export SEGMENT_MAX_BUFFER_PCT := 50

# ----- Routing --------------------------------------------------------------

export SEGMENT_ROUTING_ADJUSTMENT := 0.25
# Below the trunk's layer the adjustment applies; the trunk's own vertical
# layer below it is kept out of the east column
export SEGMENT_TRUNK_LAYER_BELOW := M6
export SEGMENT_TRUNK_BLOCKED_LAYER := M5
# Fillers of every flavour, since a filler takes its neighbours' implant
export SEGMENT_FILL_CELLS     := $(foreach vt,$(SEGMENT_VT_FLAVOURS),FILLER_ASAP7_75t_$(SEGMENT_VT_TAG_$(vt)) FILLERxp5_ASAP7_75t_$(SEGMENT_VT_TAG_$(vt)))
export SEGMENT_ROUTE_ITERATIONS := 10

# The spine is routed alone first, with these layers kept out of the east
# column except this far around its cells
export SEGMENT_TRUNK_KEEP_OUT_LAYERS := M3 M5
export SEGMENT_TRUNK_WINDOW_UM := 3
# The spine's M7 tracks, counted from 0 at the east column's strap pair:
# the trunk on the second free track east of the pair, with three tracks
# beyond it kept clear, the feed on the second free track west of the pair,
# with one clear track on each side. A wire beside a strap keeps the
# spacing of a wide M7 wire (0.072 um from 0.033 um of width up).
export SEGMENT_TRUNK_TRACK    := 1
export SEGMENT_TRUNK_CLEAR_TRACKS := 3
export SEGMENT_FEED_TRACK     := 1
export SEGMENT_STRAP_SPACING_UM := 0.072
# Vertical runs shorter than this are pin connections, not spine wires
export SEGMENT_SPINE_MIN_RUN_UM := 5
# Set to widen each spine net's M7 guides over its own track's gcell column
# before its part's route; the released segment routes from the guides as
# they are
export SEGMENT_TRUNK_GUIDES_TO_TRACK ?=

# ----- Clock trim -----------------------------------------------------------

# Threshold swaps of the clock buffers after routing, until the strip's
# and the cfg_clk registers lie this close to their targets at SS
export SEGMENT_TRIM_TOLERANCE_PS := 1.5
# The cfg_clk registers' target lies this far after the bridge's clk
# registers at SS
export SEGMENT_CONFIG_OFFSET_PS := 8
export SEGMENT_TRIM_STEPS     := 30
# Spread of the tile clock pins below which the spine is left as routed
export SEGMENT_TRIM_SPREAD_PS := 3

# ----- ECO ------------------------------------------------------------------

# Hold repair of the routed segment on extracted parasitics, by threshold
# swaps that leave setup at least this much slack
export SEGMENT_ECO_HOLD_MARGIN_PS := 5
export SEGMENT_ECO_SETUP_FLOOR_PS := 10
export SEGMENT_ECO_ROUNDS     := 120
# Setup slack that each output port keeps on the tiles' views at SS, for the
# views' optimism against flat timing through the tiles (run S14: 11.6 ps on
# tile 13's north_a[2] path)
export SEGMENT_ECO_PORT_MARGIN_PS := 12

# Signal nets that the ECO reroute (6_reroute.tcl) routes again on the
# routed database, each with the markers that it answers. In runs S22 and
# S25 (the strip region at 22 rows), u_strip.north_rdata[7] ran beside an
# M5 stub of the spine's held strip feed at (47.34, 6.36) um: sign-off's
# routing check found three Lef58EolKeepOut and one Lef58SpacingEndOfLine
# marker on M5 and its DRC two M5.S.2 markers there, none of which the
# router's own report held.
export SEGMENT_REROUTE_NETS   ?= u_strip.north_rdata[7]

# ----- Stages ---------------------------------------------------------------

SEGMENT_RTL   := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(SEGMENT_JSON))
# Every OpenROAD stage reads the tile's views
SEGMENT_SETUP := flow/segment/setup.tcl $(SEGMENT_TILE_LEF) $(SEGMENT_TILE_LIB)

# Settings that each stage reads
SEGMENT_KIT_VARS       := SEGMENT_TOP SEGMENT_TILE_TOP SEGMENT_SS_LIBS SEGMENT_SC_LEFS \
                          SEGMENT_TECH_LEF SEGMENT_RC_TCL SEGMENT_RESIZE_DONT_USE
SEGMENT_SYNTH_VARS     := $(SEGMENT_KIT_VARS) SEGMENT_SLICES SEGMENT_SYNTH_COMB_LIBS SEGMENT_DONT_USE_CELLS \
                          SEGMENT_TIE_LOW_CELL SEGMENT_TIE_HIGH_CELL SEGMENT_ABC_DRIVER_CELL \
                          SEGMENT_ABC_LOAD_FF SEGMENT_STRIP_INSTANCE
SEGMENT_SCAN_VARS      := $(SEGMENT_KIT_VARS) SEGMENT_SCAN_ENABLE_PORT SEGMENT_SCAN_FLOP_FROM \
                          SEGMENT_SCAN_FLOP_TO
SEGMENT_FLOORPLAN_VARS := $(SEGMENT_KIT_VARS) SEGMENT_TILES SEGMENT_STRIP_INSTANCE \
                          SEGMENT_UTILIZATION SEGMENT_STRIP_MAX_DENSITY SEGMENT_STRIP_LEAST_UM SEGMENT_CHANNEL_UM \
                          SEGMENT_TOP_ROWS SEGMENT_BUFFER_COLUMN_UM SEGMENT_EAST_COLUMN_UM SEGMENT_MIN_ASPECT SEGMENT_CORE_MARGIN_UM \
                          SEGMENT_TILE_HALO_UM SEGMENT_TILE_ROW_GAP_UM SEGMENT_TILE_LAYERS SEGMENT_TILE_KEEPOUT_INSET_UM \
                          SEGMENT_PLACE_SITE SEGMENT_TAP_CELL \
                          SEGMENT_TAP_DISTANCE_UM SEGMENT_EDGE_PIN_LAYERS SEGMENT_END_PIN_LAYER \
                          SEGMENT_PIN_LENGTH_UM SEGMENT_PIN_SLOT_TRACKS SEGMENT_PORT_BUFFER_CELL SEGMENT_PIN_LANE_UM
SEGMENT_PDN_VARS       := $(SEGMENT_KIT_VARS) SEGMENT_RAIL_WIDTH_UM SEGMENT_RAIL_VIA_CUTS SEGMENT_M7_STRAP \
                          SEGMENT_M67_CUT_PITCH SEGMENT_PIN_LANE_UM
SEGMENT_PLACE_VARS     := $(SEGMENT_KIT_VARS) SEGMENT_SCAN_FLOP_TO SEGMENT_PLACE_DENSITY_MARGIN \
                          SEGMENT_CELL_PAD_SITES SEGMENT_SCAN_ENABLE_PORT \
                          SEGMENT_MIN_ROUTING_LAYER SEGMENT_MAX_ROUTING_LAYER
SEGMENT_CORNER_VARS    := $(SEGMENT_KIT_VARS) SEGMENT_FF_LIBS SEGMENT_TILE_FF_LIB SEGMENT_REPAIR_CORNERS \
                          SEGMENT_REPAIR_DONT_USE SEGMENT_MIN_ROUTING_LAYER SEGMENT_MAX_ROUTING_LAYER \
                          SEGMENT_MIN_CLOCK_LAYER SEGMENT_CLOCK_WIRE_LAYER
SEGMENT_CLOCK_VARS     := $(SEGMENT_CORNER_VARS) SEGMENT_SCAN_FLOP_TO SEGMENT_CLOCK_BUFFERS \
                          SEGMENT_CLOCK_ROOT_BUFFER SEGMENT_SPINE_BUFFER SEGMENT_SPINE_LONE_BUFFER SEGMENT_DELAY_BUFFER \
                          SEGMENT_FEED_PITCHES SEGMENT_STRIP_ROOT_CELLS SEGMENT_STRIP_DELAY_CELL SEGMENT_STRIP_ROUTE_BIAS_PS \
                          SEGMENT_TRUNK_TRACK SEGMENT_TRUNK_CLEAR_TRACKS SEGMENT_FEED_TRACK SEGMENT_STRAP_SPACING_UM \
                          SEGMENT_SPINE_MIN_RUN_UM
SEGMENT_CTS_VARS       := $(SEGMENT_CORNER_VARS) SEGMENT_SCAN_ENABLE_PORT SEGMENT_HOLD_MARGIN_PS \
                          SEGMENT_MAX_BUFFER_PCT
SEGMENT_GRT_VARS       := $(SEGMENT_CTS_VARS) SEGMENT_ROUTING_ADJUSTMENT SEGMENT_TRUNK_LAYER_BELOW \
                          SEGMENT_TRUNK_BLOCKED_LAYER
SEGMENT_SPINE_TRACK_VARS := SEGMENT_TRUNK_TRACK SEGMENT_TRUNK_CLEAR_TRACKS SEGMENT_FEED_TRACK \
                          SEGMENT_STRAP_SPACING_UM SEGMENT_SPINE_MIN_RUN_UM
SEGMENT_TRUNK_VARS     := $(SEGMENT_CORNER_VARS) SEGMENT_TILE_TOP SEGMENT_ROUTE_ITERATIONS SEGMENT_TRUNK_WINDOW_UM \
                          SEGMENT_TRUNK_GUIDES_TO_TRACK \
                          SEGMENT_TRUNK_KEEP_OUT_LAYERS $(SEGMENT_SPINE_TRACK_VARS)
SEGMENT_ROUTE_VARS     := $(SEGMENT_CORNER_VARS) SEGMENT_ROUTE_ITERATIONS $(SEGMENT_SPINE_TRACK_VARS)
SEGMENT_TRIM_VARS      := $(SEGMENT_CLOCK_VARS) SEGMENT_RCX_RULES SEGMENT_TRIM_STEPS \
                          SEGMENT_TRIM_TOLERANCE_PS SEGMENT_TRIM_SPREAD_PS SEGMENT_CONFIG_OFFSET_PS
SEGMENT_ECO_VARS       := $(SEGMENT_CORNER_VARS) SEGMENT_RCX_RULES SEGMENT_ECO_HOLD_MARGIN_PS \
                          SEGMENT_ECO_SETUP_FLOOR_PS SEGMENT_ECO_ROUNDS SEGMENT_ECO_PORT_MARGIN_PS
SEGMENT_REROUTE_VARS   := $(SEGMENT_CLOCK_VARS) SEGMENT_ROUTE_ITERATIONS SEGMENT_REROUTE_NETS
SEGMENT_FINAL_VARS     := $(SEGMENT_CORNER_VARS) SEGMENT_FILL_CELLS SEGMENT_RCX_RULES SEGMENT_REROUTE_NETS
SEGMENT_GDS_VARS       := SEGMENT_TOP SEGMENT_TILE_TOP SEGMENT_TECH_LEF SEGMENT_SC_LEFS SEGMENT_TILE_LEF \
                          SEGMENT_CELL_GDS SEGMENT_TILE_GDS SEGMENT_KLAYOUT_TECH

# A stage reruns when the content of its inputs or settings changes: its
# stamp holds their hashes and is rewritten only when they differ
segment_stamp = @mkdir -p $(@D) && \
  { sha256sum $(1) && printf '%s\n' $(foreach name,$(2),'$(name)=$($(name))'); } > $@.new && \
  if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

segment_run = @mkdir -p $(SEGMENT_DIR)/logs && echo "segment: $(1)" && start=$$(date +%s) && \
  if ! $(2) > $(SEGMENT_DIR)/logs/$(1).log 2>&1; then \
    tail -30 $(SEGMENT_DIR)/logs/$(1).log; echo "segment: $(1) failed, log in $(SEGMENT_DIR)/logs/$(1).log"; exit 1; fi && \
  seconds=$$(( $$(date +%s) - start )) && echo "segment: $(1) took $$seconds s" && \
  echo "$(1) $$seconds" >> $(SEGMENT_DIR)/logs/times.txt

.PHONY: segment-stamps segment-synth segment-scan segment-floorplan segment-pdn \
        segment-place segment-clock segment-cts segment-grt \
        segment-trunk segment-route segment-trim segment-eco segment-reroute segment-final segment-gds segment segment-check segment-check-floorplan \
        segment-check-cases segment-check-clocks segment-signoff segment-early segment-ci segment-clean

$(SEGMENT_DIR)/1_synth.stamp: segment-stamps
	$(call segment_stamp,$(SEGMENT_JSON) $(SEGMENT_RTL) flow/segment/1_synth.tcl,$(SEGMENT_SYNTH_VARS))

$(SEGMENT_DIR)/1_synth.v: $(SEGMENT_DIR)/1_synth.stamp
	$(call segment_run,1_synth,env TMPDIR=/tmp yosys -c flow/segment/1_synth.tcl)

# Under ECO=1 the stages after synthesis are the ECO's (eco.mk)
ifeq ($(ECO),)

$(SEGMENT_DIR)/2_scan.stamp: $(SEGMENT_DIR)/1_synth.v segment-stamps
	$(call segment_stamp,$< flow/segment/2_scan.tcl $(SEGMENT_SETUP),$(SEGMENT_SCAN_VARS))

$(SEGMENT_DIR)/2_scan.odb: $(SEGMENT_DIR)/2_scan.stamp
	$(call segment_run,2_scan,openroad -exit -no_init -threads $(SEGMENT_THREADS) flow/segment/2_scan.tcl)

$(SEGMENT_DIR)/3_floorplan.stamp: $(SEGMENT_DIR)/2_scan.odb segment-stamps
	$(call segment_stamp,$< flow/segment/3_floorplan.tcl $(SEGMENT_SETUP) $(SEGMENT_SDC),$(SEGMENT_FLOORPLAN_VARS))

$(SEGMENT_DIR)/3_floorplan.odb: $(SEGMENT_DIR)/3_floorplan.stamp
	$(call segment_run,3_floorplan,openroad -exit -no_init -threads $(SEGMENT_THREADS) flow/segment/3_floorplan.tcl)

$(SEGMENT_DIR)/4_pdn.stamp: $(SEGMENT_DIR)/3_floorplan.odb segment-stamps
	$(call segment_stamp,$< flow/segment/4_pdn.tcl $(SEGMENT_SETUP),$(SEGMENT_PDN_VARS))

$(SEGMENT_DIR)/4_pdn.odb: $(SEGMENT_DIR)/4_pdn.stamp
	$(call segment_run,4_pdn,openroad -exit -no_init -threads $(SEGMENT_THREADS) flow/segment/4_pdn.tcl)

$(SEGMENT_DIR)/5_place.stamp: $(SEGMENT_DIR)/4_pdn.odb segment-stamps
	$(call segment_stamp,$< flow/segment/5_place.tcl $(SEGMENT_SETUP) $(SEGMENT_SDC),$(SEGMENT_PLACE_VARS))

$(SEGMENT_DIR)/5_place.odb: $(SEGMENT_DIR)/5_place.stamp
	$(call segment_run,5_place,openroad -exit -no_init -threads $(SEGMENT_THREADS) flow/segment/5_place.tcl)

$(SEGMENT_DIR)/6_clock.stamp: $(SEGMENT_DIR)/5_place.odb segment-stamps
	$(call segment_stamp,$< flow/segment/6_clock.tcl flow/segment/clocks.tcl flow/segment/tracks.tcl $(SEGMENT_SETUP) $(SEGMENT_SDC),$(SEGMENT_CLOCK_VARS))

$(SEGMENT_DIR)/6_clock.odb: $(SEGMENT_DIR)/6_clock.stamp
	$(call segment_run,6_clock,openroad -exit -no_init -threads $(SEGMENT_THREADS) flow/segment/6_clock.tcl)

SEGMENT_REPORT := flow/segment/report.tcl

$(SEGMENT_DIR)/6_cts.stamp: $(SEGMENT_DIR)/6_clock.odb segment-stamps
	$(call segment_stamp,$< flow/segment/6_cts.tcl $(SEGMENT_REPORT) $(SEGMENT_SETUP) $(SEGMENT_TILE_FF_LIB) $(SEGMENT_SDC),$(SEGMENT_CTS_VARS))

$(SEGMENT_DIR)/6_cts.odb: $(SEGMENT_DIR)/6_cts.stamp
	$(call segment_run,6_cts,openroad -exit -no_init -threads $(SEGMENT_THREADS) flow/segment/6_cts.tcl)

$(SEGMENT_DIR)/6_grt.stamp: $(SEGMENT_DIR)/6_cts.odb segment-stamps
	$(call segment_stamp,$< flow/segment/6_grt.tcl $(SEGMENT_REPORT) $(SEGMENT_SETUP) $(SEGMENT_TILE_FF_LIB) $(SEGMENT_SDC),$(SEGMENT_GRT_VARS))

$(SEGMENT_DIR)/6_grt.odb: $(SEGMENT_DIR)/6_grt.stamp
	$(call segment_run,6_grt,openroad -exit -no_init -threads $(SEGMENT_THREADS) flow/segment/6_grt.tcl)

$(SEGMENT_DIR)/6_trunk.stamp: $(SEGMENT_DIR)/6_grt.odb segment-stamps
	$(call segment_stamp,$< flow/segment/6_trunk.tcl flow/segment/trunk.tcl flow/segment/tracks.tcl $(SEGMENT_SETUP),$(SEGMENT_TRUNK_VARS))

$(SEGMENT_DIR)/6_trunk.odb: $(SEGMENT_DIR)/6_trunk.stamp
	$(call segment_run,6_trunk_trunk,env TRUNK_PART=trunk TRUNK_INPUT=6_grt.odb openroad -exit -no_init -threads $(SEGMENT_THREADS) flow/segment/6_trunk.tcl)
	$(call segment_run,6_trunk_feed,env TRUNK_PART=feed TRUNK_INPUT=6_trunk_trunk.odb openroad -exit -no_init -threads $(SEGMENT_THREADS) flow/segment/6_trunk.tcl)
	$(call segment_run,6_trunk_level3,env TRUNK_PART=level3 TRUNK_INPUT=6_trunk_feed.odb openroad -exit -no_init -threads $(SEGMENT_THREADS) flow/segment/6_trunk.tcl)
	$(call segment_run,6_trunk_level2,env TRUNK_PART=level2 TRUNK_INPUT=6_trunk_level3.odb openroad -exit -no_init -threads $(SEGMENT_THREADS) flow/segment/6_trunk.tcl)
	$(call segment_run,6_trunk_report,env TRUNK_PART=report TRUNK_INPUT=6_trunk_level2.odb openroad -exit -no_init -threads $(SEGMENT_THREADS) flow/segment/6_trunk.tcl)

$(SEGMENT_DIR)/6_route.stamp: $(SEGMENT_DIR)/6_trunk.odb segment-stamps
	$(call segment_stamp,$< flow/segment/6_route.tcl flow/segment/6_release.tcl flow/segment/trunk.tcl flow/segment/tracks.tcl $(SEGMENT_REPORT) $(SEGMENT_SETUP) $(SEGMENT_TILE_FF_LIB) $(SEGMENT_SDC),$(SEGMENT_ROUTE_VARS))

$(SEGMENT_DIR)/6_route.odb: $(SEGMENT_DIR)/6_route.stamp
	$(call segment_run,6_route,openroad -exit -no_init -threads $(SEGMENT_THREADS) flow/segment/6_route.tcl)
	$(call segment_run,6_release,openroad -exit -no_init -threads $(SEGMENT_THREADS) flow/segment/6_release.tcl)

$(SEGMENT_DIR)/6_trim.stamp: $(SEGMENT_DIR)/6_route.odb segment-stamps
	$(call segment_stamp,$< flow/segment/6_extract.tcl flow/segment/6_spine.tcl flow/segment/spine_search.py flow/segment/6_trim.tcl flow/segment/clocks.tcl $(SEGMENT_SETUP) $(SEGMENT_TILE_FF_LIB) $(SEGMENT_SDC),$(SEGMENT_TRIM_VARS))

$(SEGMENT_DIR)/6_trim.odb: $(SEGMENT_DIR)/6_trim.stamp
	$(call segment_run,6_extract,openroad -exit -no_init -threads $(SEGMENT_THREADS) flow/segment/6_extract.tcl)
	$(call segment_run,6_spine,openroad -exit -no_init -threads $(SEGMENT_THREADS) flow/segment/6_spine.tcl)
	$(call segment_run,6_trim,openroad -exit -no_init -threads $(SEGMENT_THREADS) flow/segment/6_trim.tcl)

$(SEGMENT_DIR)/6_eco.stamp: $(SEGMENT_DIR)/6_trim.odb segment-stamps
	$(call segment_stamp,$< flow/segment/6_eco.tcl $(SEGMENT_REPORT) $(SEGMENT_SETUP) $(SEGMENT_TILE_FF_LIB) $(SEGMENT_SDC),$(SEGMENT_ECO_VARS))

$(SEGMENT_DIR)/6_eco.odb: $(SEGMENT_DIR)/6_eco.stamp
	$(call segment_run,6_eco,openroad -exit -no_init -threads $(SEGMENT_THREADS) flow/segment/6_eco.tcl)

$(SEGMENT_DIR)/6_reroute.stamp: $(SEGMENT_DIR)/6_eco.odb segment-stamps
	$(call segment_stamp,$< flow/segment/6_reroute.tcl flow/segment/6_release.tcl flow/segment/trunk.tcl flow/segment/tracks.tcl $(SEGMENT_SETUP),$(SEGMENT_REROUTE_VARS))

$(SEGMENT_DIR)/6_reroute.odb: $(SEGMENT_DIR)/6_reroute.stamp
	$(call segment_run,6_reroute,openroad -exit -no_init -threads $(SEGMENT_THREADS) flow/segment/6_reroute.tcl)
	$(call segment_run,6_reroute_release,env RELEASE_FROM=6_reroute_held RELEASE_TO=6_reroute openroad -exit -no_init -threads $(SEGMENT_THREADS) flow/segment/6_release.tcl)

$(SEGMENT_DIR)/6_final.stamp: $(SEGMENT_DIR)/6_reroute.odb segment-stamps
	$(call segment_stamp,$< flow/segment/6_final.tcl $(SEGMENT_REPORT) $(SEGMENT_SETUP) $(SEGMENT_TILE_FF_LIB) $(SEGMENT_SDC),$(SEGMENT_FINAL_VARS))

$(SEGMENT_DIR)/6_final.odb: $(SEGMENT_DIR)/6_final.stamp
	$(call segment_run,6_final,openroad -exit -no_init -threads $(SEGMENT_THREADS) flow/segment/6_final.tcl)

$(SEGMENT_DIR)/6_final.def $(SEGMENT_DIR)/6_final.spef: $(SEGMENT_DIR)/6_final.odb

endif

# The tile's own layout goes into its cell
$(SEGMENT_DIR)/6_gds.stamp: $(SEGMENT_DIR)/6_final.def segment-stamps
	$(call segment_stamp,$< flow/segment/6_gds.py $(SEGMENT_TILE_LEF) $(SEGMENT_TILE_GDS),$(SEGMENT_GDS_VARS))

$(SEGMENT_DIR)/6_final.gds: $(SEGMENT_DIR)/6_gds.stamp
	$(call segment_run,6_gds,klayout -zz -r flow/segment/6_gds.py)

segment-stamps:

segment-synth: $(SEGMENT_DIR)/1_synth.v
segment-scan: $(SEGMENT_DIR)/2_scan.odb
segment-floorplan: $(SEGMENT_DIR)/3_floorplan.odb
segment-pdn: $(SEGMENT_DIR)/4_pdn.odb
segment-place: $(SEGMENT_DIR)/5_place.odb
segment-clock: $(SEGMENT_DIR)/6_clock.odb
segment-cts: $(SEGMENT_DIR)/6_cts.odb
segment-grt: $(SEGMENT_DIR)/6_grt.odb
segment-trunk: $(SEGMENT_DIR)/6_trunk.odb
segment-route: $(SEGMENT_DIR)/6_route.odb
segment-trim: $(SEGMENT_DIR)/6_trim.odb
segment-eco: $(SEGMENT_DIR)/6_eco.odb
segment-reroute: $(SEGMENT_DIR)/6_reroute.odb
segment-final: $(SEGMENT_DIR)/6_final.odb
segment-gds: $(SEGMENT_DIR)/6_final.gds
segment: segment-gds

# Unconstrained endpoints, constraints that match nothing, illegal tiles and
# unconnected supplies
segment-check: $(SEGMENT_DIR)/5_place.odb
	$(call segment_run,5_place_check,openroad -exit -no_init -threads $(SEGMENT_THREADS) flow/segment/5_place_check.tcl)

# Utilization, aspect, channels and port buffer places of the placed segment
segment-check-floorplan: $(SEGMENT_DIR)/5_place.odb
	CHECK_DB=$< openroad -exit -no_init -threads $(SEGMENT_THREADS) scripts/segment_floorplan.tcl

# Each bad input under tests/cases must make the floorplan check fail with
# the line that its "expect:" comment gives
SEGMENT_CHECK_CASES ?= $(sort $(wildcard tests/cases/segment_floorplan_*.tcl))
segment-check-cases: $(SEGMENT_DIR)/5_place.odb
	@mkdir -p $(SEGMENT_DIR)/cases; missed=0; \
	for case in $(SEGMENT_CHECK_CASES); do \
	  name=$$(basename $$case .tcl); expect=$$(sed -n 's/^# expect: //p' $$case); \
	  CASE_DB=$< CASE_EDIT=$$case CASE_OUT=$(SEGMENT_DIR)/cases/$$name.odb \
	    openroad -exit -no_init scripts/segment_apply_case.tcl > $(SEGMENT_DIR)/cases/$$name.edit.log 2>&1 || \
	    { echo "$$name: the edit did not apply"; missed=1; continue; }; \
	  CHECK_DB=$(SEGMENT_DIR)/cases/$$name.odb openroad -exit -no_init scripts/segment_floorplan.tcl \
	    > $(SEGMENT_DIR)/cases/$$name.log 2>&1 && status=0 || status=$$?; \
	  line=$$(grep -E '^FAIL: ' $(SEGMENT_DIR)/cases/$$name.log | grep -E -m1 -- "$$expect"); \
	  if [ $$status -ne 0 ] && [ -n "$$line" ]; then echo "$$name: fails as it should: $${line#FAIL: }"; \
	  else echo "$$name: NOT caught (exit $$status), see $(SEGMENT_DIR)/cases/$$name.log"; missed=1; fi; \
	done; exit $$missed

# Insertion delay and skew of the routed segment, one corner a session
segment-check-clocks: $(SEGMENT_DIR)/6_final.odb $(SEGMENT_DIR)/6_final.spef
	@status=0; for corner in SS FF; do \
	  CHECK_DB=$< CHECK_SPEF=$(SEGMENT_DIR)/6_final.spef CHECK_CORNER=$$corner \
	    openroad -exit -no_init -threads $(SEGMENT_THREADS) scripts/segment_clocks.tcl \
	    | grep -v -E '^\[(INFO|WARNING)' || status=1; \
	done; exit $$status

# The whole sign-off of the routed segment, on the tile's views
segment-signoff: $(SEGMENT_DIR)/6_final.odb $(SEGMENT_DIR)/6_final.gds
	signoff run signoff/$(SEGMENT_LEVEL).toml --out build/signoff_$(SEGMENT_LEVEL) -j $(SEGMENT_THREADS)

# Constraints and taps of the placed segment; PARTIAL is the best verdict
segment-early: $(SEGMENT_DIR)/5_place.odb
	signoff run signoff/$(SEGMENT_LEVEL).toml --early $< --out build/early_$(SEGMENT_LEVEL)

segment-ci: segment-check segment-early

segment-clean:
	rm -rf $(SEGMENT_DIR)/*.stamp $(SEGMENT_DIR)/*.odb $(SEGMENT_DIR)/*.v $(SEGMENT_DIR)/*.def \
	  $(SEGMENT_DIR)/*.spef $(SEGMENT_DIR)/*.gds $(SEGMENT_DIR)/logs $(SEGMENT_DIR)/reports

# ----- Hand-off views -------------------------------------------------------

export SEGMENT_VIEW_CORNERS   := SS FF
export SEGMENT_VIEW_MODES     := func shift
export SEGMENT_PHYSICAL_CELLS := $(SEGMENT_TAP_CELL) $(SEGMENT_FILL_CELLS)
SEGMENT_VIEW_DIR              := $(SEGMENT_DIR)/views
SEGMENT_VIEW_VARS             := $(SEGMENT_CORNER_VARS) SEGMENT_SDC
SEGMENT_ABSTRACT_VARS         := $(SEGMENT_KIT_VARS) SEGMENT_PHYSICAL_CELLS
SEGMENT_MODE_SDCS             := $(foreach mode,$(SEGMENT_VIEW_MODES),constraints/segment_$(mode).sdc)

.PHONY: segment-views

# Timing views one corner a session, constraints one mode a session
SEGMENT_LIBS := $(foreach corner,$(SEGMENT_VIEW_CORNERS),$(SEGMENT_VIEW_DIR)/$(SEGMENT_TOP)_$(corner).lib)
SEGMENT_SDCS := $(foreach mode,$(SEGMENT_VIEW_MODES),$(SEGMENT_VIEW_DIR)/$(SEGMENT_TOP)_$(mode).sdc)

$(SEGMENT_DIR)/7_views.stamp: $(SEGMENT_DIR)/6_final.odb $(SEGMENT_DIR)/6_final.spef segment-stamps
	$(call segment_stamp,$< $(SEGMENT_DIR)/6_final.spef flow/segment/7_views.tcl $(SEGMENT_SETUP) $(SEGMENT_TILE_FF_LIB) $(SEGMENT_SDC),$(SEGMENT_VIEW_VARS))

$(SEGMENT_VIEW_DIR)/$(SEGMENT_TOP)_%.lib: $(SEGMENT_DIR)/7_views.stamp
	$(call segment_run,7_views_$*,env VIEW_CORNER=$* openroad -exit -no_init -threads $(SEGMENT_THREADS) flow/segment/7_views.tcl)

$(SEGMENT_DIR)/7_sdc.stamp: $(SEGMENT_DIR)/6_final.odb $(SEGMENT_DIR)/6_final.spef segment-stamps
	$(call segment_stamp,$< $(SEGMENT_DIR)/6_final.spef flow/segment/7_views.tcl $(SEGMENT_SETUP) $(SEGMENT_MODE_SDCS),$(SEGMENT_KIT_VARS))

$(SEGMENT_VIEW_DIR)/$(SEGMENT_TOP)_%.sdc: $(SEGMENT_DIR)/7_sdc.stamp
	$(call segment_run,7_sdc_$*,env VIEW_MODE=$* openroad -exit -no_init -threads $(SEGMENT_THREADS) flow/segment/7_views.tcl)

# Abstract, netlist and pin order in a session of their own
SEGMENT_ABSTRACT := $(SEGMENT_VIEW_DIR)/$(SEGMENT_TOP).lef $(SEGMENT_VIEW_DIR)/$(SEGMENT_TOP).v \
                    $(SEGMENT_VIEW_DIR)/$(SEGMENT_TOP)_pins.txt

$(SEGMENT_DIR)/7_abstract.stamp: $(SEGMENT_DIR)/6_final.odb segment-stamps
	$(call segment_stamp,$< flow/segment/7_abstract.tcl $(SEGMENT_SETUP),$(SEGMENT_ABSTRACT_VARS))

$(SEGMENT_ABSTRACT) &: $(SEGMENT_DIR)/7_abstract.stamp
	$(call segment_run,7_abstract,openroad -exit -no_init -threads $(SEGMENT_THREADS) flow/segment/7_abstract.tcl)

# Parasitics as extracted for sign-off
$(SEGMENT_VIEW_DIR)/$(SEGMENT_TOP).spef: $(SEGMENT_DIR)/6_final.spef
	@mkdir -p $(@D) && cp $< $@.tmp && mv $@.tmp $@

segment-views: $(SEGMENT_LIBS) $(SEGMENT_SDCS) $(SEGMENT_ABSTRACT) $(SEGMENT_VIEW_DIR)/$(SEGMENT_TOP).spef
