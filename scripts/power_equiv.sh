#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# power_equiv.sh : proof that the tile RTL matches release 1.1.1
# ---------------------------------------------------------------------------
# Usage: scripts/power_equiv.sh WORK [MUTATION.sed]
# A sed script, if given, is applied to a copy of the RTL first and must
# change exactly one line. PROOF_SECONDS bounds each proof.
set -uo pipefail

work=$1
mutation=${2:-}
limit=${PROOF_SECONDS:-600}
release=tests/cases/rtl_release_1_1_1
mkdir -p "$work"

fail() {
    echo "FAIL: $*"
    exit 1
}

# ----- RTL copy -------------------------------------------------------------

files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/tile.json) \
    || fail "cannot read designs/tile.json"
rm -rf "$work/rtl"
mkdir -p "$work/rtl"
copies=""
for path in $files; do
    copy=$work/rtl/$(basename "$path")
    cp "$path" "$copy" || fail "cannot copy $path"
    [[ -f $release/$(basename "$path") ]] || fail "$release holds no copy of $path"
    [[ -n $mutation ]] && { sed -i -f "$mutation" "$copy" || fail "sed script $mutation does not apply"; }
    copies="$copies $copy"
done

if [[ -n $mutation ]]; then
    changed=0
    for path in $files; do
        lines=$(diff "$path" "$work/rtl/$(basename "$path")" | grep -c '^>')
        changed=$((changed + lines))
        diff "$path" "$work/rtl/$(basename "$path")" | sed -n 's/^> *//p' | sed "s@^@mutant $(basename "$path"): @"
    done
    [[ $changed -eq 1 ]] || fail "the mutation changes $changed lines, not one"
fi

# ----- Next-state netlists --------------------------------------------------

for top in dsp_tile dsp_slice; do
    for side in release new; do
        if [[ $side == release ]]; then
            sources=$(ls "$release"/*.sv)
        else
            sources=$copies
        fi
        EQUIV_TOP=$top EQUIV_FILES="$sources" EQUIV_OUT=$work/${top}_$side \
            yosys -c scripts/power_equiv.tcl > "$work/${top}_$side.log" 2>&1 \
            || { grep -m1 '^FAIL' "$work/${top}_$side.log"; fail "no $side netlist of $top, see $work/${top}_$side.log"; }
        grep -E "^$top: " "$work/${top}_$side.log" | sed "s/^/$side /"
    done

    # Registers are matched by name, so both versions must have the same
    # registers and ports
    if ! cmp -s "$work/${top}_release.ports" "$work/${top}_new.ports"; then
        diff "$work/${top}_release.ports" "$work/${top}_new.ports" | grep '^[<>]' | head -n 10
        fail "$top has other registers or ports than release 1.1.1"
    fi

    # ----- Proof ------------------------------------------------------------

    (cd "$work" && timeout $((limit + 60)) yosys-abc -c "cec -T $limit ${top}_release.blif ${top}_new.blif") \
        > "$work/${top}_abc.log" 2>&1
    status=$?
    [[ $status -eq 124 ]] && fail "$top: no verdict within $limit s, see $work/${top}_abc.log"

    if grep -q 'NOT EQUIVALENT' "$work/${top}_abc.log"; then
        sed -n 's/^Verification failed for /differs: /p' "$work/${top}_abc.log"
        fail "$top differs from release 1.1.1, see $work/${top}_abc.log"
    fi
    grep -q '^Networks are equivalent' "$work/${top}_abc.log" \
        || fail "$top: the proof is undecided (exit $status), see $work/${top}_abc.log"

    registers=$(grep -c '^input .*  state:' "$work/${top}_new.ports")
    outputs=$(awk '$1 == "output" && $3 !~ /^next:/ { bits += $2 } END { print bits }' "$work/${top}_new.ports")
    echo "$top: $registers register bits and $outputs output bits equal to release 1.1.1"
done

echo "PASS: every register's next state and every output of dsp_tile and dsp_slice equal release 1.1.1"
