#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# axi_idle_proof.sh : proof that the idle term mutant changes no output
# ---------------------------------------------------------------------------
# Usage: scripts/axi_idle_proof.sh DESIGN.json WORK [MUTATION.sed]
# With no sed script the mutation is the surviving one, the !req_q term of
# the AXI4-Lite slave's idle signal stuck at 0. PROOF_START=zero starts
# every register at 0 in place of any state, and PROOF_SECONDS bounds the
# proof.
set -uo pipefail

design=$1
work=$2
mutation=${3:-}
start=${PROOF_START:-any}
limit=${PROOF_SECONDS:-1200}
mkdir -p "$work"

fail() {
    echo "FAIL: $*"
    exit 1
}

# ----- Mutated copy ---------------------------------------------------------

# The slave that the description lists, so that an ECO level's patched copy
# is mutated rather than the released file
slave=$(python3 -c 'import json, os, sys
files = [path for path in json.load(open(sys.argv[1]))["files"] if os.path.basename(path) == "dsp_axi_slave.sv"]
print(files[0] if len(files) == 1 else "")' "$design")
[[ -n $slave ]] || fail "$design lists no single dsp_axi_slave.sv"

mutant=$work/dsp_axi_slave.sv
cp "$slave" "$mutant" || fail "cannot copy $slave"
if [[ -n $mutation ]]; then
    sed -i -f "$mutation" "$mutant" || fail "sed script $mutation does not apply"
else
    sed -i "/assign idle /s/ !req_q / !1'b0 /" "$mutant"
fi
changed=$(diff "$slave" "$mutant" | grep -c '^>')
[[ $changed -eq 1 ]] || fail "the mutation changes $changed lines of $slave, not one"
diff "$slave" "$mutant" | sed -n 's/^> *//p' | sed 's/^/mutant: /'

# ----- Miter ----------------------------------------------------------------

PROOF_DESIGN=$design PROOF_WORK=$work PROOF_MUTANT=$mutant PROOF_AIGER=$work/miter.aig PROOF_START=$start \
    yosys -c scripts/axi_idle_proof.tcl > "$work/yosys.log" 2>&1
status=$?
grep -E '^SLICES ' "$work/yosys.log"
if [[ $status -ne 0 ]]; then
    grep -m1 -o -E 'FAIL: .*' "$work/yosys.log"
    fail "the miter was not built, see $work/yosys.log"
fi

# ----- Proof ----------------------------------------------------------------

# Signal correspondence first merges the registers that it proves equal,
# which shortens property-directed reachability several times over
timeout $((limit + 60)) yosys-abc -c "read_aiger $work/miter.aig; strash; print_stats; scorr; print_stats; pdr -T $limit" \
    > "$work/abc.log" 2>&1
status=$?
[[ $status -eq 124 ]] && fail "no verdict within $limit s, see $work/abc.log"
grep -E 'i/o =' "$work/abc.log" | tail -n 1 | sed 's/\x1b\[[0-9;]*m//g'

outputs=$(sed 's/\x1b\[[0-9;]*m//g' "$work/abc.log" | sed -n -E 's@.*i/o = *[0-9]+/ *([0-9]+).*@\1@p' | head -n 1)
[[ $outputs == 1 ]] || fail "the miter has ${outputs:-no} checked outputs, not one, see $work/abc.log"

if frame=$(sed -n -E 's/.*was asserted in frame ([0-9]+).*/\1/p' "$work/abc.log") && [[ -n $frame ]]; then
    fail "the mutant and the original strip differ at an output in step $frame, $((frame / 2)) clk cycles after start, see $work/abc.log"
fi
grep -q '^Property proved' "$work/abc.log" || fail "the proof is undecided (exit $status), see $work/abc.log"

[[ $start == zero ]] && origin="a start of zeros" || origin="any start"
echo "PASS: no output of the strip differs from the original, from $origin through the reset"
