#!/bin/bash
# every landing: model tests, sign-off of the sources, the flow through placement with its checks,
# the equivalence proof and the early sign-off of the placed design
set -uo pipefail
cd "$(dirname "$0")/.."
threads=${THREADS:-8}
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    echo "=== $name"
    if "$@"; then
        passed=$((passed + 1))
        echo "=== $name: passed"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "=== $name: FAILED"
    fi
}

signoff_only() {
    local out=$1
    shift
    signoff run signoff/hekla_erc.toml -j "$threads" --out "$out" "$@" 2>&1 | tee "$out.log"
    local status=${PIPESTATUS[0]}
    [ "$status" -eq 0 ] && grep -qE '^SIGNOFF (PARTIAL|OPEN|PASS)' "$out.log"
}

# release 1.1's sources: the patched RTL and testbench, made by make from release 1.0's, with the
# updated Liberty that its corners name
min_edges_sources() {
    local out=$1
    make kit_update min_edges_src || return 1
    signoff run signoff/hekla_erc-min-edges.toml -j "$threads" --out "$out" --only lock,design,bench,coverage,mutants \
        2>&1 | tee "$out.log"
    local status=${PIPESTATUS[0]}
    [ "$status" -eq 0 ] && grep -qE '^SIGNOFF (PARTIAL|OPEN|PASS)' "$out.log"
}

# the 140 MHz grade's configuration on the same sources
grade_sources() {
    local out=$1
    make kit_update min_edges_src || return 1
    signoff run signoff/hekla_erc-140.toml -j "$threads" --out "$out" --only lock,design 2>&1 | tee "$out.log"
    local status=${PIPESTATUS[0]}
    [ "$status" -eq 0 ] && grep -qE '^SIGNOFF (PARTIAL|OPEN|PASS)' "$out.log"
}

# release 2.1's sources: the fix and its testbench on top of release 1.1's patches, the new case and unit
# test on release 2.0's RTL, where they must fail, and on release 2.1's
map_fix_sources() {
    local out=$1
    make kit_update min_edges_src map_fix_src || return 1
    make map_fix_unit map_fix_unit_on_2_0 map_fix_case_on_2_0 || return 1
    signoff run signoff/hekla_erc-map-fix.toml -j "$threads" --out "$out" --only lock,design,bench,coverage 2>&1 | tee "$out.log"
    local status=${PIPESTATUS[0]}
    [ "$status" -eq 0 ] && grep -qE '^SIGNOFF (PARTIAL|OPEN|PASS)' "$out.log"
}

# release 2.2's gated synthesis of release 2.1's RTL, the kept sets off every inferred gate, the check
# seen to fail on a synthesis without them, and the configuration's lock and design
low_power_sources() {
    local out=$1
    make THREADS="$threads" kit_update map_fix_src low_power_gating_synth low_power_gating_probe || return 1
    signoff run signoff/hekla_erc-low-power.toml -j "$threads" --out "$out" --only lock,design 2>&1 | tee "$out.log"
    local status=${PIPESTATUS[0]}
    [ "$status" -eq 0 ] && grep -qE '^SIGNOFF (PARTIAL|OPEN|PASS)' "$out.log"
}

# release 2.3's sources: the snapshot error and its bench on top of release 2.1's patches, the changed
# bench on release 2.2's RTL, where it must fail, and on release 2.3's, and the configuration's lock,
# design and bench
snapshot_error_sources() {
    local out=$1
    make kit_update map_fix_src snapshot_error_src || return 1
    make snapshot_error_bench snapshot_error_bench_on_2_2 || return 1
    signoff run signoff/hekla_erc-snapshot-error.toml -j "$threads" --out "$out" --only lock,design,bench 2>&1 | tee "$out.log"
    local status=${PIPESTATUS[0]}
    [ "$status" -eq 0 ] && grep -qE '^SIGNOFF (PARTIAL|OPEN|PASS)' "$out.log"
}

# release 3.0's configuration: its lock, with the die goal, and its design, release 2.3's sources
compact_sources() {
    local out=$1
    make kit_update map_fix_src snapshot_error_src || return 1
    signoff run signoff/hekla_erc-compact.toml -j "$threads" --out "$out" --only lock,design 2>&1 | tee "$out.log"
    local status=${PIPESTATUS[0]}
    [ "$status" -eq 0 ] && grep -qE '^SIGNOFF (PARTIAL|OPEN|PASS)' "$out.log"
}

# release 4.0's sources: the derivative's patches after release 2.3's, its bench on the patched RTL, and the
# configuration's lock, design and bench
tile128_sources() {
    local out=$1
    make kit_update tile128_src || return 1
    make tile128_bench || return 1
    signoff run signoff/hekla_erc-tile128.toml -j "$threads" --out "$out" --only lock,design,bench 2>&1 | tee "$out.log"
    local status=${PIPESTATUS[0]}
    [ "$status" -eq 0 ] && grep -qE '^SIGNOFF (PARTIAL|OPEN|PASS)' "$out.log"
}

mkdir -p build
step model python3 -m unittest tests/test_model.py
step sources signoff_only build/ci_sources --only lock,design,bench,coverage,mutants
step min_edges_sources min_edges_sources build/ci_min_edges
step grade_sources grade_sources build/ci_grade
step map_fix_sources map_fix_sources build/ci_map_fix
step low_power_sources low_power_sources build/ci_low_power
step snapshot_error_sources snapshot_error_sources build/ci_snapshot_error
step compact_sources compact_sources build/ci_compact
step tile128_sources tile128_sources build/ci_tile128
step place make THREADS="$threads" place
step checks make THREADS="$threads" checks
step floorplan make THREADS="$threads" check_floorplan
step equivalence make THREADS="$threads" equiv
step early signoff_only build/ci_early --early build/4_place.def

echo
[ ${#failures[@]} -gt 0 ] && echo "failed steps: ${failures[*]}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
