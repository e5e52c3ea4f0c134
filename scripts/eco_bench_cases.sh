#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# eco_bench_cases.sh : ECO bench tests on released, faulty and patched RTL
# ---------------------------------------------------------------------------
# Usage: scripts/eco_bench_cases.sh [DESIGN.json]
# The design description (designs/segment_eco.json by default) gives the
# RTL and bench files, their defines and the clock period. A bad input
# names its test in a "test:" line, and that test must fail on a BENCH FAIL
# line matching its "expect:" pattern while the other tests pass.
set -uo pipefail

design=${1:-designs/segment_eco.json}
work=${ECO_CASES_DIR:-build/eco_bench_cases}/$(basename "$design" .json)
tests=(reset_order boundary_areg reset_regress)
missed=0
mkdir -p "$work"

read_design() {
    python3 -c 'import json, os, sys
design = json.load(open(sys.argv[1]))
bench = design["bench"]
print(" ".join(os.path.basename(f) for f in design["files"]))
print(" ".join(os.path.basename(f) for f in bench["files"]))
print(" ".join("+define+" + d for d in bench.get("defines", [])))
print(design["clocks"][0]["period_ns"])' "$design"
}
{ read -r rtl_files; read -r bench_files; read -r defines; read -r period; } < <(read_design) || {
    echo "cannot read $design"
    exit 1
}

# ----- Sources --------------------------------------------------------------

# A copy of rtl/ and tb/ with the bench patch and the given RTL patches
sources() {
    local name=$1
    shift
    rm -rf "${work:?}/$name"
    mkdir -p "$work/$name"
    cp -r rtl tb "$work/$name/"
    for change in eco/tb.patch "$@"; do
        patch -d "$work/$name" -p1 --quiet --no-backup-if-mismatch < "$change" || {
            echo "$name: $change does not apply"
            return 1
        }
    done
}

# ----- Bench ----------------------------------------------------------------

# The bench's largest generated function takes minutes to compile with
# optimisation, so the C++ is built at -O0. The kit clock gate is the
# latch model that the AXI idle-term proof also uses.
build() {
    local name=$1
    local top=$work/$name
    local files=(scripts/axi_idle_clock_gate.v)
    for file in $rtl_files; do files+=("$top/rtl/$file"); done
    for file in $bench_files; do files+=("$top/tb/$file"); done
    # shellcheck disable=SC2086
    verilator --cc --main --exe --timing --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style \
        -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
        --output-groups 3 --output-split-cfuncs 1000 --Mdir "$top/obj" --prefix Vbench \
        --top-module segment_tb -o bench $defines "${files[@]}" > "$top/build.log" 2>&1 &&
    make -s -C "$top/obj" -f Vbench.mk -j 3 OPT_FAST=-O0 OPT_GLOBAL=-O0 OBJCACHE= >> "$top/build.log" 2>&1 || {
        echo "$name: the bench does not build, see $top/build.log"
        return 1
    }
}

# ----- Verdicts -------------------------------------------------------------

# A run passes on its BENCH PASS line with no BENCH FAIL. One that must
# fail does so only on a BENCH FAIL line matching the pattern.
judge() {
    local name=$1
    local test=$2
    local expect=$3
    local log=$work/$name/$test.log
    local started=$SECONDS
    timeout 300 "$work/$name/obj/bench" +verilator+seed+1 "+test=$test" "+period_ns=$period" > "$log" 2>&1
    local status=$?
    local seconds=$((SECONDS - started))
    local passed=0
    if [[ $status -eq 0 ]] && grep -q '^BENCH PASS' "$log" && ! grep -q '^BENCH FAIL' "$log"; then
        passed=1
    fi

    if [[ $expect == pass ]]; then
        if [[ $passed -eq 1 ]]; then
            echo "$name $test: passes as it should (${seconds} s)"
        else
            echo "$name $test: FAILS, see $log"
            missed=1
        fi
        return
    fi
    local line
    line=$(grep -E '^BENCH FAIL' "$log" | grep -E -m1 -- "$expect")
    if [[ $passed -eq 1 ]]; then
        echo "$name $test: NOT caught, the run passes, see $log"
        missed=1
    elif [[ -n $line ]]; then
        echo "$name $test: fails as it should (${seconds} s): ${line:0:200}"
    else
        echo "$name $test: fails otherwise (exit $status), see $log"
        missed=1
    fi
}

# Every test judged on one RTL, those named in the arguments as test=pattern
run_tests() {
    local name=$1
    shift
    local test
    local expect
    for test in "${tests[@]}"; do
        expect=pass
        for rule in "$@"; do
            [[ ${rule%%=*} == "$test" ]] && expect=${rule#*=}
        done
        judge "$name" "$test" "$expect"
    done
}

# ----- Released RTL ---------------------------------------------------------

if sources released && build released; then
    run_tests released \
        'reset_order=reset_order: ' \
        'boundary_areg=boundary_areg: AREG [01] '
else
    missed=1
fi

# ----- Bad inputs on the patched RTL ----------------------------------------

for case in tests/cases/eco_ready_term.patch tests/cases/eco_areg_strobe.patch; do
    name=$(basename "$case" .patch)
    target=$(sed -n -E 's@^# test: @@p' "$case")
    expect=$(sed -n -E 's@^# expect: @@p' "$case")
    if [[ -z $target || -z $expect ]]; then
        echo "$name: no test or expect line"
        missed=1
        continue
    fi
    if sources "$name" eco/rtl.patch "$case" && build "$name"; then
        run_tests "$name" "$target=$expect"
    else
        missed=1
    fi
done

# ----- Patched RTL ----------------------------------------------------------

if sources patched eco/rtl.patch && build patched; then
    run_tests patched
else
    missed=1
fi

exit $missed
