#!/usr/bin/env bash
# runs the landing checks and counts them; the function checks of both levels
# (bench, coverage and mutants) run in the background beside the slice's flow,
# since they share nothing with it
set -u
cd "$(dirname "$0")/.."

out=build/ci
rm -rf "$out"
mkdir -p "$out"
passed=0
failed=0

verdict() {
  local name=$1
  local status=$2
  local seconds=$3
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "pass  $name  $seconds s"
  else
    failed=$((failed + 1))
    echo "FAIL  $name  $seconds s"
    tail -n 25 "$out/$name.log" | sed 's/^/      /'
  fi
}

step() {
  local name=$1
  shift
  local start=$SECONDS
  "$@" > "$out/$name.log" 2>&1
  verdict "$name" $? $((SECONDS - start))
}

# a check in the background notes its own status and time when it ends
background() {
  local name=$1
  shift
  (
    start=$SECONDS
    "$@" > "$out/$name.log" 2>&1
    status=$?
    echo "$status $((SECONDS - start))" > "$out/$name.status"
    exit "$status"
  ) &
}

# waits for a check in the background and gives its line, with its own time
# (or the time since CI began, if it noted none)
finish() {
  local name=$1
  local job=$2
  local status
  local noted
  local seconds
  wait "$job"
  status=$?
  seconds=$((SECONDS - ci_start))
  if [ -s "$out/$name.status" ]; then
    read -r noted seconds < "$out/$name.status"
  fi
  verdict "$name" "$status" "$seconds"
}

ci_start=$SECONDS

step tools make check-tools

# the base revision's patched copy, which both levels' function checks read
step reset-sources make reset-src

# function checks of both levels in the background
background slice-function signoff run signoff/eca_slice.toml --only lock,design,bench,coverage,mutants --out "$out/slice-function"
slice_job=$!
background top-function signoff run signoff/eca_top.toml --only lock,design,bench,coverage,mutants --out "$out/top-function"
top_job=$!

# the ECO revision's patched copy and its bench
step eco-sources make eco-src
background eco-function signoff run signoff/eca_top_eco.toml --only lock,design,bench --out "$out/eco-function"
eco_job=$!

# the metal revision's patched copy and its bench
step metal-sources make metal-src
background metal-function signoff run signoff/eca_top_metal.toml --only lock,design,bench --out "$out/metal-function"
metal_job=$!

step slice-place make place-eca_slice
step slice-equivalence make equiv-eca_slice
step slice-floorplan make check-floorplan-eca_slice
step floorplan-check-rejects make check-floorplan-bad
step slice-early signoff run signoff/eca_slice.toml --early build/eca_slice/place/eca_slice.def --out "$out/slice-early"
step slice-views make views-eca_slice
step top-synthesis make synth-eca_top
step top-early signoff run signoff/eca_top.toml --early build/eca_top/synth/eca_top.v --out "$out/top-early"
step own-checks make check-slvt-eca_slice check-utilization check-scan-eca_slice check-xstate
step own-checks-reject make check-slvt-bad check-utilization-bad check-scan-bad check-xstate-bad

finish slice-function "$slice_job"
finish top-function "$top_job"
finish eco-function "$eco_job"
finish metal-function "$metal_job"

echo "${passed} passed, ${failed} failed"
[ "$failed" -eq 0 ]
