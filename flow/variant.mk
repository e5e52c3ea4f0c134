# ---------------------------------------------------------------------------
# variant.mk : the level pair that a make builds and checks
# ---------------------------------------------------------------------------
# With VARIANT unset, make builds the released 28-slice levels tile and
# segment, into build/tile and build/segment. With VARIANT=s24 it builds
# the 24-slice derivative, tile_s24 (the tile outlined for twelve tiles)
# and segment_s24, into build/tile_s24 and build/segment_s24, with its own
# design descriptions, sign-off configurations, check folders and pinned
# thread count. Every other setting keeps the value that the released
# levels use unless this file names it.

VARIANT ?=

ifeq ($(VARIANT),)

export LEVEL_SUFFIX           :=
export TILE_LEVEL             := tile
export SEGMENT_LEVEL          := segment

else ifeq ($(VARIANT),s24)

export LEVEL_SUFFIX           := _s24
export TILE_LEVEL             := tile_s24
export SEGMENT_LEVEL          := segment_s24

export TILE_JSON              := designs/tile_s24.json
export TILE_DIR               := build/tile_s24
export SEGMENT_JSON           := designs/segment_s24.json
export SEGMENT_DIR            := build/segment_s24
export SEGMENT_SLICES         := 24
export SEGMENT_TILE_VIEWS     := build/tile_s24/views
export SEGMENT_TILE_GDS       := build/tile_s24/6_final.gds

# The derivative's pinned thread count, so that it repeats at its own count
# while the released levels build at 8 beside it
export NUM_THREADS            := 4
export SEGMENT_THREADS        := 4

# The tile's netlist is the released tile's: synthesis and scan read the
# same RTL, scripts and settings, so the derivative takes those two stages
# from the released tile's build
TILE_BASE_DIR                 := build/tile

# The tile's outline, from the segment's outline arithmetic at 58% over all
# levels with twelve tiles (specification, section 10.1): 1,258 sites of
# 0.054 um and 174 rows of 0.27 um, a core of 67.932 x 46.98 um
export TILES                  := 12
export TILE_CORE_SITES        := 1258
export TILE_CORE_ROWS         := 174

# The released segment's reroute answers markers of its own route; the
# derivative lists its own
export SEGMENT_REROUTE_NETS   :=

# The level-2 spine route followed an M7 guide off its track with an M6
# jog across a VDD via stack of the strap pair and left two M6 spacing
# markers (run S30), so the spine's M7 guides are widened over their tracks
export SEGMENT_TRUNK_GUIDES_TO_TRACK := 1

CHECKS_DIR                    := build/checks_s24
VERIFY_DIR                    := build/verify_s24
FLAT_DIR                      := build/flat_s24
HANDOFF_DIR                   := build/handoff_s24
HANDOFF_LOG_DIR               := build/handoff_logs_s24
SIGNOFF_LOG_DIR               := build/signoff_logs_s24
POWER_CHECK_DIR               := build/checks_s24/power
CI_DIR                        := build/ci_s24

else
$(error VARIANT is "$(VARIANT)": it is empty for the 28-slice levels or s24 for the derivative)
endif

# With ECO=1 the segment level of the pair is its functional ECO
# (segment_eco or segment_s24_eco): the patched RTL's synthesis and the ECO
# stages write build/segment_eco or build/segment_s24_eco, starting from
# the released level's final database, and the checks of the segment read
# the ECO's. The tile stays as released.
ECO ?=

ifneq ($(ECO),)
export ECO_BASE_DIR           := build/segment$(LEVEL_SUFFIX)
export SEGMENT_LEVEL          := $(SEGMENT_LEVEL)_eco
export SEGMENT_JSON           := designs/$(SEGMENT_LEVEL).json
export SEGMENT_DIR            := $(ECO_BASE_DIR)_eco
CHECKS_DIR                    := build/checks$(LEVEL_SUFFIX)_eco
VERIFY_DIR                    := build/verify$(LEVEL_SUFFIX)_eco
FLAT_DIR                      := build/flat$(LEVEL_SUFFIX)_eco
HANDOFF_DIR                   := build/handoff$(LEVEL_SUFFIX)_eco
HANDOFF_LOG_DIR               := build/handoff_logs$(LEVEL_SUFFIX)_eco
SIGNOFF_LOG_DIR               := build/signoff_logs$(LEVEL_SUFFIX)_eco
POWER_CHECK_DIR               := build/checks$(LEVEL_SUFFIX)_eco/power
CI_DIR                        := build/ci$(LEVEL_SUFFIX)_eco
endif

# What a variant exports, left out of the environment of a make of the
# released levels that it starts
VARIANT_EXPORTS := LEVEL_SUFFIX TILE_LEVEL SEGMENT_LEVEL TILE_JSON TILE_DIR SEGMENT_JSON SEGMENT_DIR \
                   SEGMENT_SLICES SEGMENT_TILE_VIEWS SEGMENT_TILE_GDS NUM_THREADS SEGMENT_THREADS TILES \
                   TILE_CORE_SITES TILE_CORE_ROWS SEGMENT_REROUTE_NETS SEGMENT_TRUNK_GUIDES_TO_TRACK \
                   ECO_BASE_DIR
CLEAN_MAKE      := env $(foreach name,$(VARIANT_EXPORTS),-u $(name)) $(MAKE) --no-print-directory
RELEASED_MAKE   := $(CLEAN_MAKE) VARIANT= ECO=

POWER_TILE_SIGNOFF            ?= build/signoff_$(TILE_LEVEL)
POWER_SEGMENT_SIGNOFF         ?= build/signoff_$(SEGMENT_LEVEL)
