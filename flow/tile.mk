# ---------------------------------------------------------------------------
# tile.mk : implementation settings of dsp_tile
# ---------------------------------------------------------------------------

# ----- Design ---------------------------------------------------------------

export TILE_TOP               := dsp_tile
export TILE_JSON              ?= designs/tile.json
export TILE_DIR               ?= build/tile
export NUM_THREADS            ?= 8

# ----- Kit ------------------------------------------------------------------

export PLATFORM_DIR           := $(FLOW_HOME)/platforms/asap7
LIB_DIR                       := $(PLATFORM_DIR)/lib/NLDM
export TECH_LEF               := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export TRACKS_TCL             := $(PLATFORM_DIR)/openRoad/make_tracks.tcl
export RC_TCL                 := $(PLATFORM_DIR)/setRC.tcl
export RCX_RULES              := $(PLATFORM_DIR)/rcx_patterns.rules

# The kit's congestion list, for sizing and buffering
export RESIZE_DONT_USE        := *x1p*_ASAP7* *xp*_ASAP7*

# LVT comes first: it gives the flops, clock buffers and clock gates
VT_FLAVOURS                   := LVT RVT SLVT
VT_TAG_LVT                    := L
VT_TAG_RVT                    := R
VT_TAG_SLVT                   := SL

export SC_LEFS                := $(foreach vt,$(VT_FLAVOURS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(VT_TAG_$(vt))_1x_220121a.lef)
export CELL_GDS               := $(foreach vt,$(VT_FLAVOURS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(VT_TAG_$(vt))_220121a.gds)
export KLAYOUT_TECH           := $(PLATFORM_DIR)/KLayout/asap7.lyt

# Combinational Liberty of a corner for some flavours, flops in LVT only
comb_libs = $(foreach vt,$(2), \
              $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
              $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
              $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
              $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz)
seq_lib   = $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_$(1)_nldm_220123.lib

export SS_COMB_LIBS           := $(strip $(call comb_libs,SS,$(VT_FLAVOURS)))
export SS_SEQ_LIB             := $(call seq_lib,SS)
export SS_LIBS                := $(SS_COMB_LIBS) $(SS_SEQ_LIB)
export TT_LIBS                := $(strip $(call comb_libs,TT,$(VT_FLAVOURS))) $(call seq_lib,TT)
export FF_LIBS                := $(strip $(call comb_libs,FF,$(VT_FLAVOURS))) $(call seq_lib,FF)

# Setup is repaired at SS, hold at SS and FF, from the clock tree on
export REPAIR_CORNERS         := SS FF

# Cells whose FF arcs differ from their SS arcs, left out of repair in
# sessions that load both corners
export REPAIR_DONT_USE        := XOR2*_ASAP7_75t_R XNOR2*_ASAP7_75t_R HAxp5_ASAP7_75t_R

# ----- Synthesis ------------------------------------------------------------

# Mapping uses LVT alone; RVT and SLVT are left to repair, where slack
# allows or needs them
SYNTH_VT_FLAVOURS             ?= LVT
export SYNTH_COMB_LIBS        := $(strip $(call comb_libs,SS,$(SYNTH_VT_FLAVOURS)))

# The kit's congestion list, scan cells (swapped in later), every clock gate
# but the one the wrapper instantiates, and flops without a scan twin
export DONT_USE_CELLS         := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* \
                                 DFFHQx4* DFFHQNx2* DFFHQNx3* DFFLQ* DFFASR* DHLx* DLLx*
export TIE_LOW_CELL           := TIELOx1_ASAP7_75t_L L
export TIE_HIGH_CELL          := TIEHIx1_ASAP7_75t_L H
export ABC_DRIVER_CELL        := BUFx2_ASAP7_75t_L
export ABC_LOAD_FF            := 4

# Compressor slices, whose unused inputs their parents tie, are dissolved
# into those parents before optimisation
export SYNTH_DISSOLVE         := dsp_compressor_4to2

# Deepest logic allowed in the prefix adders: a ripple carry is at least as
# deep as the adder is wide (27 and 48 bits)
export ADDER_LEVELS           := dsp_prefix_adder 20

# ----- Scan -----------------------------------------------------------------

export SCAN_ENABLE_PORT       := scan_en
export SCAN_FLOP_FROM         := DFFHQNx
export SCAN_FLOP_TO           := SDFHx

# ----- Floorplan ------------------------------------------------------------

# Outline from the cell area of release 1.1's scan netlist, where the outline,
# slots and pins were frozen; the width gives the segment column (TILES
# tiles, the strip, channels and port-buffer columns) its aspect
export TILE_UTILIZATION       := 0.63
export TILE_OUTLINE_CELL_AREA_UM2 := 2026.5
export COLUMN_ASPECT          := 8.0
export TILES                  ?= 14
# A core of this many sites and rows in place of the one that the column
# model gives, where both are set (the derivative's tile)
export TILE_CORE_SITES        ?=
export TILE_CORE_ROWS         ?=
export STRIP_AREA_RATIO       := 0.5
export CHANNEL_UM             := 1.0
export BUFFER_COLUMNS_UM      := 5.0
export CORE_MARGIN_UM         := 0.54
export PLACE_SITE             := asap7sc7p5t

export TAP_CELL               := TAPCELL_ASAP7_75t_L
export TAP_DISTANCE_UM        := 25

export EDGE_PIN_LAYERS        := M4 M6
export END_PIN_LAYER          := M5
export PIN_LENGTH_UM          := 0.24

# Datapath rows of a slice: 48 weights and the two detect flags
export BIT_ROWS               := 50

# Room for port buffers west of the input banks and east of P
export SLOT_EDGE_ROOM_UM      := 2.0

# ----- Power grid -----------------------------------------------------------

export RAIL_WIDTH_UM          := 0.018
export M5_STRAP               := 0.12 0.072 5.4
export M6_STRAP               := 0.288 0.096 5.4

# ----- Placement ------------------------------------------------------------

# Target density over the least that the free area allows
export PLACE_DENSITY_MARGIN   := 0.08
export CELL_PAD_SITES         := 1
export MIN_ROUTING_LAYER      := M2
export MAX_ROUTING_LAYER      := M6
export PORT_BUFFER_CELL       := BUFx2_ASAP7_75t_L

# ----- Scan chains ----------------------------------------------------------

# Chains snake through bands of this many rows, south to north
export SCAN_BAND_ROWS         := 4

# ----- Clock tree -----------------------------------------------------------

export CLOCK_WIRE_LAYER       := M5
# At the leaf loads of about 6 fF a BUFx4f is as fast as a BUFx12f at a
# third of its energy a transition. The builder's dummy loads are left out.
export CLOCK_BUFFERS          := BUFx4f_ASAP7_75t_L
export CLOCK_ROOT_BUFFER      := BUFx4f_ASAP7_75t_L
export CLOCK_LEAF_BUFFER      := BUFx4f_ASAP7_75t_L
export CLOCK_DUMMY_LOADS      := 0
export MIN_CLOCK_LAYER        := M4
export HOLD_MARGIN_PS         := 10

# Hold delay cells with their delays in ps at FF and SS (kit Liberty, RVT,
# 0.72 fF load, 10 ps slew), and the setup slack that each must leave
export HOLD_DELAY_CELLS       := HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R \
                                 HB4xp67_ASAP7_75t_R
export HOLD_DELAY_TABLE       := HB1xp67_ASAP7_75t_R 14.8 28.3 HB2xp67_ASAP7_75t_R 21.7 42.2 \
                                 HB3xp67_ASAP7_75t_R 29.4 57.8 HB4xp67_ASAP7_75t_R 37.8 74.8
export HOLD_DELAY_SETUP_RESERVE_PS := 60
export BYPASS_SETUP_MARGIN_PS := 30

# Setup margin that the threshold swaps on the routed tile aim for
export ECO_SETUP_MARGIN_PS    := 5
export ECO_ROUNDS             := 20

# ----- Routing --------------------------------------------------------------

export ROUTING_ADJUSTMENT     := 0.25

# M2 carries the pin access of every row and takes most of the router's
# conflicts, while M5 and M6 are nearly idle, so it keeps more room free.
# Its rails already take one track in 7.5, so 0.35 leaves it as free as 0.45
# did without them.
export ROUTE_LAYER_ADJUSTMENTS:= M2 0.35

# Filler cells of every flavour, since a filler takes its neighbours' implant
export FILL_CELLS             := $(foreach vt,$(VT_FLAVOURS),FILLER_ASAP7_75t_$(VT_TAG_$(vt)) FILLERxp5_ASAP7_75t_$(VT_TAG_$(vt)))

# ----- Views ----------------------------------------------------------------

export VIEW_CORNERS           := SS TT FF
export PHYSICAL_CELLS         := $(TAP_CELL) $(FILL_CELLS)

# ----- Floorplan check ------------------------------------------------------

export MAX_PLACED_UTILIZATION := 0.72

# Registers on port paths lie within this share of the period from the
# mean clock arrival, at every corner
export PORT_ARRIVAL_PCT       := 5
