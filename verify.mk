# ---------------------------------------------------------------------------
# verify.mk : scan shift, four-state reset and mutant proof checks
# ---------------------------------------------------------------------------

VERIFY_DIR          ?= build/verify
SCAN_TILE_NETLIST   ?= $(TILE_DIR)/views/dsp_tile.v
SCAN_SEGMENT_DB     ?= $(SEGMENT_DIR)/6_final.odb
RESET_TILE_NETLIST  ?= $(TILE_DIR)/1_synth.v

# Cases proper to one segment level's slice count, which the other level
# passes. Each ECO level takes those of its slice count.
RESET_COUNT_CASES_segment_s24        := tests/cases/reset_x_define_ignored.patch
RESET_COUNT_CASES_segment_s24_eco    := tests/cases/reset_x_define_ignored.patch
AXI_IDLE_COUNT_CASES_segment         := tests/cases/axi_idle_proof_limit_24.sed
AXI_IDLE_COUNT_CASES_segment_eco     := tests/cases/axi_idle_proof_limit_24.sed
AXI_IDLE_COUNT_CASES_segment_s24     := tests/cases/axi_idle_proof_limit_28.sed
AXI_IDLE_COUNT_CASES_segment_s24_eco := tests/cases/axi_idle_proof_limit_28.sed

SCAN_CASES      := tests/cases/scan_shift_broken.py tests/cases/scan_shift_inverted.py
RESET_CASES     := tests/cases/reset_x_error_q.patch $(RESET_COUNT_CASES_$(SEGMENT_LEVEL))
AXI_IDLE_CASES  := tests/cases/axi_idle_proof_bvalid.sed $(AXI_IDLE_COUNT_CASES_$(SEGMENT_LEVEL))
RTL_EQUIV_CASES := tests/cases/power_equiv_d_bank_hold.sed

.PHONY: scan-shift scan-shift-tile scan-shift-segment scan-shift-cases \
        reset-x reset-x-segment reset-x-tile reset-x-cases axi-idle-proof axi-idle-proof-cases \
        rtl-equiv rtl-equiv-cases

# A bad input passes when its check fails on a line that matches the case's
# expect line
CASE_VERDICT = \
  if [[ -z $$expect ]]; then echo "$$name: no expect line"; status=1; \
  elif eval "$$check" > $$out.log 2>&1; then echo "$$name: NOT caught, see $$out.log"; status=1; \
  elif line=$$(grep -E -m1 -- "$$expect" $$out.log); then echo "$$name: fails as it should: $$line"; \
  else echo "$$name: fails otherwise, see $$out.log"; status=1; fi

# ----- Scan shift -----------------------------------------------------------

# An ECO level's tile is the released one, whose own shift the level pair
# checks, and the segment's shift runs through it
scan-shift: $(if $(ECO),,scan-shift-tile) scan-shift-segment

scan-shift-tile: $(SCAN_TILE_NETLIST)
	python3 scripts/scan_shift_sim.py --top dsp_tile --netlist $< --clock clk \
	  --work $(VERIFY_DIR)/scan_tile

$(VERIFY_DIR)/scan_segment/dsp_segment.v: $(SCAN_SEGMENT_DB)
	@mkdir -p $(@D)
	SCAN_DB=$< SCAN_NETLIST=$@ $(OPENROAD_RUN) scripts/scan_shift_sim.tcl > $(@D)/netlist.log 2>&1

scan-shift-segment: $(VERIFY_DIR)/scan_segment/dsp_segment.v $(SCAN_TILE_NETLIST)
	python3 scripts/scan_shift_sim.py --top dsp_segment --netlist $< --netlist $(SCAN_TILE_NETLIST) \
	  --clock clk --clock cfg_clk --work $(VERIFY_DIR)/scan_segment

scan-shift-cases: $(SCAN_TILE_NETLIST)
	@mkdir -p $(VERIFY_DIR)/scan_cases
	@status=0; \
	for case in $(SCAN_CASES); do \
	  name=$$(basename $$case .py); \
	  out=$(VERIFY_DIR)/scan_cases/$$name; \
	  expect=$$(sed -n -E 's@^# expect: @@p' $$case); \
	  python3 $$case $< $$out.v || { status=1; continue; }; \
	  check="python3 scripts/scan_shift_sim.py --top dsp_tile --netlist $$out.v --clock clk --work $$out"; \
	  $(CASE_VERDICT); \
	done; \
	exit $$status

# ----- Four-state reset -----------------------------------------------------

RESET_SEGMENT_OPTIONS := --top dsp_segment --design $(SEGMENT_JSON) --clock clk --clock cfg_clk:2 \
  --reset rst_n --reset s_axi_aresetn --check 's_axi_*,scan_out,scan_cfg_out,east_pattern_*' \
  --per-slice 'east_pattern_*' --high 's_axi_bready,s_axi_rready' \
  --low 'scan_en,s_axi_awvalid,s_axi_wvalid,s_axi_arvalid,west_rst*' --high-after-reset 'west_ce*'

# The tile's netlist is the released one under an ECO level, checked by the
# level pair
reset-x: reset-x-segment $(if $(ECO),,reset-x-tile)

reset-x-segment:
	python3 scripts/reset_x_check.py $(RESET_SEGMENT_OPTIONS) --work $(VERIFY_DIR)/reset_segment

reset-x-tile: $(RESET_TILE_NETLIST)
	python3 scripts/reset_x_check.py --top dsp_tile --netlist --files $< --clock clk --reset south_rst_n \
	  --reset-cycles 8 --check-from 4 \
	  --check 'north_cfg_valid,south_rdata_valid,north_rst_n,scan_out,east_pattern_*' \
	  --per-slice 'east_pattern_*' --low 'scan_en,west_rst*' --high-after-reset 'west_ce*' \
	  --work $(VERIFY_DIR)/reset_tile

# The cases patch rtl/. They are applied where the design description
# takes its RTL from, which for an ECO level is the patched copy.
RESET_RTL_DIR := $(patsubst %/,%,$(dir $(firstword $(SEGMENT_RTL))))

reset-x-cases:
	@mkdir -p $(VERIFY_DIR)/reset_cases
	@status=0; \
	for case in $(RESET_CASES); do \
	  name=$$(basename $$case .patch); \
	  out=$(VERIFY_DIR)/reset_cases/$$name; \
	  expect=$$(sed -n -E 's@^# expect: @@p' $$case); \
	  sed -E 's@^(---|\+\+\+) ([ab])/rtl/@\1 \2/$(RESET_RTL_DIR)/@' $$case > $$out.patch; \
	  check="python3 scripts/reset_x_check.py $(RESET_SEGMENT_OPTIONS) --patch $$out.patch --work $$out"; \
	  $(CASE_VERDICT); \
	  sed -n -E "0,/^SLICES /s@^(SLICES .*)@$$name: \1@p" $$out.log 2>/dev/null || true; \
	done; \
	exit $$status

# An ECO level's description names the patched copy of the RTL
reset-x-segment reset-x-cases axi-idle-proof axi-idle-proof-cases: $(if $(ECO),eco-source)

# ----- AXI4-Lite idle term --------------------------------------------------

# The slave's !req_q idle term survives the segment's mutants. The proof
# shows that the strip with that term stuck at 0 drives every output as the
# original does, from the reset on. The strip is the one in the segment
# that $(SEGMENT_JSON) describes, elaborated with its defines.
axi-idle-proof:
	scripts/axi_idle_proof.sh $(SEGMENT_JSON) $(VERIFY_DIR)/axi_idle

axi-idle-proof-cases:
	@mkdir -p $(VERIFY_DIR)/axi_idle_cases
	@status=0; \
	for case in $(AXI_IDLE_CASES); do \
	  name=$$(basename $$case .sed); \
	  out=$(VERIFY_DIR)/axi_idle_cases/$$name; \
	  expect=$$(sed -n -E 's@^# expect: @@p' $$case); \
	  check="scripts/axi_idle_proof.sh $(SEGMENT_JSON) $$out $$case"; \
	  $(CASE_VERDICT); \
	  sed -n -E "0,/^SLICES /s@^(SLICES .*)@$$name: \1@p" $$out.log 2>/dev/null || true; \
	done; \
	exit $$status

# ----- Power changes against release 1.1.1 ----------------------------------

# The narrowed CTRL gate enable and the logic unit's operand gates keep
# every register's next state and every output of the tile and the slice as
# in release 1.1.1, whose RTL is copied under tests/cases/rtl_release_1_1_1
# by scripts/release_rtl.sh.
rtl-equiv:
	scripts/power_equiv.sh $(VERIFY_DIR)/rtl_equiv

rtl-equiv-cases:
	@mkdir -p $(VERIFY_DIR)/rtl_equiv_cases
	@status=0; \
	for case in $(RTL_EQUIV_CASES); do \
	  name=$$(basename $$case .sed); \
	  out=$(VERIFY_DIR)/rtl_equiv_cases/$$name; \
	  expect=$$(sed -n -E 's@^# expect: @@p' $$case); \
	  check="scripts/power_equiv.sh $$out $$case"; \
	  $(CASE_VERDICT); \
	done; \
	exit $$status

# ----- ECO bench tests on the released, faulty and patched RTL --------------

# The F-1 and F-2 tests of the patched bench must fail on the released RTL
# and on their bad inputs under tests/cases/eco_*.patch, and pass on the
# patched RTL; the regression test passes on all of them
.PHONY: eco-bench-cases
eco-bench-cases:
	ECO_CASES_DIR=$(VERIFY_DIR)/eco_bench_cases scripts/eco_bench_cases.sh $(SEGMENT_JSON)
