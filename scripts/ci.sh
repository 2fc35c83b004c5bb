#!/usr/bin/env bash
# runs the landing checks and counts them; the top's function checks run
# beside the slice's flow, since they share nothing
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

step tools make check-tools

# top function checks in the background
top_start=$SECONDS
signoff run signoff/eca_top.toml --only lock,design,bench,coverage,mutants --out "$out/top-function" \
  > "$out/top-function.log" 2>&1 &
top_job=$!

step slice-function signoff run signoff/eca_slice.toml --only lock,design,bench --out "$out/slice-function"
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

wait "$top_job"
verdict top-function $? $((SECONDS - top_start))

echo "${passed} passed, ${failed} failed"
[ "$failed" -eq 0 ]
