#!/usr/bin/env bash
# runs the landing checks one after another and counts them
set -u
cd "$(dirname "$0")/.."

out=build/ci
rm -rf "$out"
mkdir -p "$out"
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$out/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "pass  $name  $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL  $name  $((SECONDS - start)) s"
    tail -n 25 "$out/$name.log" | sed 's/^/      /'
  fi
}

signoff_step() {
  local config=$1
  shift
  signoff run "$config" "$@"
}

step tools make check-tools
step slice-function signoff_step signoff/eca_slice.toml --only lock,design,bench --out "$out/slice-function"
step top-function signoff_step signoff/eca_top.toml --only lock,design,bench,mutants --out "$out/top-function"
step slice-place make place-eca_slice
step slice-equivalence make equiv-eca_slice
step slice-floorplan make check-floorplan-eca_slice
step floorplan-check-rejects make check-floorplan-bad
step slice-views make views-eca_slice
step slice-early signoff_step signoff/eca_slice.toml --early build/eca_slice/place/eca_slice.def --out "$out/slice-early"
step top-synthesis make synth-eca_top
step top-early signoff_step signoff/eca_top.toml --early build/eca_top/synth/eca_top.v --out "$out/top-early"

echo "${passed} passed, ${failed} failed"
[ "$failed" -eq 0 ]
