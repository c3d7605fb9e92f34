#!/usr/bin/env bash
# ----------------------------------------------------------------------
# seed_sweep.sh  The workload run of the testbench over a range of seeds
# ----------------------------------------------------------------------
# Builds the testbench with Verilator from design.json (or DESIGN_JSON),
# runs +test=workload once for each seed from FIRST to LAST, and writes
# one line a seed to OUT_DIR/seeds.txt: the seed, PASS or FAIL, and the
# bench's mismatch lines. A run that ends without the bench's PASS or
# FAIL line, or with a simulator error, counts as a failure. Exit status
# 0 only when every seed passed.
set -euo pipefail

if [[ $# -lt 3 ]]; then
  echo "usage: $0 FIRST LAST OUT_DIR [JOBS]" >&2
  exit 2
fi
first=$1
last=$2
out_dir=$3
jobs=${4:-4}

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

fail() {
  echo "SEEDS FAIL: $*" >&2
  exit 1
}

[[ $first =~ ^[0-9]+$ && $last =~ ^[0-9]+$ && $first -le $last ]] || fail "bad seed range $first to $last"
command -v verilator > /dev/null || fail "verilator not found"

read -r top sources <<< "$(python3 -c '
import json, os
design = json.load(open(os.environ.get("DESIGN_JSON", "design.json")))
print(design["bench"]["top"], " ".join(design["files"] + design["bench"]["files"]))')"
sources=(rtl/macros/*.sv $sources)
for source in "${sources[@]}"; do
  [[ -f $source ]] || fail "missing source $source"
done

mkdir -p "$out_dir/runs"
out_dir=$(cd "$out_dir" && pwd)

# Build once per set of sources
stamp=$(cat "${sources[@]}" | sha256sum | cut -c1-16)
binary=$out_dir/obj/V$top
if [[ ! -x $binary || "$(cat "$out_dir/stamp" 2> /dev/null)" != "$stamp" ]]; then
  rm -rf "$out_dir/obj"
  timeout 1800 verilator --binary --timing -j "$jobs" \
      -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD --timescale 1ns/1ps \
      --top-module "$top" -Mdir "$out_dir/obj" "${sources[@]}" \
      > "$out_dir/build.log" 2>&1 || { tail -20 "$out_dir/build.log"; fail "build failed"; }
  echo "$stamp" > "$out_dir/stamp"
fi

# One run a seed, JOBS side by side, each with a time-out
rm -f "$out_dir"/runs/*
seq "$first" "$last" | xargs -P "$jobs" -I{} sh -c \
  'timeout 600 "$1" +test=workload +seed="$2" > "$3/runs/s$2.log" 2>&1; echo $? > "$3/runs/s$2.rc"' \
  sh "$binary" {} "$out_dir"

# Judge each seed from its own log
report=$out_dir/seeds.txt
: > "$report"
failed=0
for seed in $(seq "$first" "$last"); do
  log=$out_dir/runs/s$seed.log
  rc=$(cat "$out_dir/runs/s$seed.rc" 2> /dev/null || echo none)
  if [[ $rc == 0 ]] && grep -q "^BENCH PASS" "$log" && ! grep -q "^BENCH FAIL" "$log"; then
    echo "$seed PASS" >> "$report"
  else
    failed=$((failed + 1))
    reason=$(grep -h "^MISMATCH" "$log" 2> /dev/null | head -3 | tr '\n' ';' || true)
    [[ -n $reason ]] || reason="exit $rc, no bench verdict"
    echo "$seed FAIL $reason" >> "$report"
  fi
done

total=$((last - first + 1))
grep " FAIL" "$report" || true
if [[ $failed -gt 0 ]]; then
  echo "SEEDS FAIL: $failed of $total seeds from $first to $last failed ($report)"
  exit 1
fi
echo "SEEDS PASS: $total seeds from $first to $last ($report)"
