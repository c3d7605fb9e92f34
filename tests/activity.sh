#!/usr/bin/env bash
# ----------------------------------------------------------------------
# activity.sh  Switching activity of one testbench workload
# ----------------------------------------------------------------------
set -euo pipefail

if [[ $# -lt 1 ]]; then
  echo "usage: $0 WORKLOAD [OUT_DIR [SOURCE..]]" >&2
  exit 2
fi
workload=$1
out_dir=${2:-build/power}
shift $(( $# >= 2 ? 2 : 1 ))

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
mkdir -p "$out_dir"
out_dir=$(cd "$out_dir" && pwd)

fail() {
  echo "ACTIVITY FAIL $workload: $*" >&2
  exit 1
}

command -v verilator > /dev/null || fail "verilator not found"

# Sources: the macro and clock-gate models, the RTL and the bench from
# design.json (or DESIGN_JSON), unless a list is given
if [[ $# -gt 0 ]]; then
  sources=("$@")
else
  read -r -a sources <<< "$(python3 -c '
import json, os
design = json.load(open(os.environ.get("DESIGN_JSON", "design.json")))
print(" ".join(design["files"] + design["bench"]["files"]))')"
  sources=(rtl/macros/*.sv "${sources[@]}")
fi
sources+=(tests/cases/activity_harness.sv)
for source in "${sources[@]}"; do
  [[ -f $source ]] || fail "missing source $source"
done

# Build once per set of sources. The workloads may run side by side, so the
# first takes a lock on the build and the others wait for it.
build_dir=$out_dir/sim
stamp=$(cat "${sources[@]}" | sha256sum | cut -c1-16)
binary=$build_dir/obj/Vactivity_harness
exec 9> "$out_dir/sim.lock"
flock 9 || fail "no lock on $out_dir/sim.lock"
if [[ ! -x $binary || "$(cat "$build_dir/stamp" 2> /dev/null)" != "$stamp" ]]; then
  rm -rf "$build_dir"
  mkdir -p "$build_dir"
  timeout 1800 verilator --binary --timing --trace-vcd -j 4 \
      -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD --timescale 1ns/1ps \
      --top-module activity_harness -Mdir "$build_dir/obj" "${sources[@]}" \
      > "$build_dir/build.log" 2>&1 || { tail -20 "$build_dir/build.log"; fail "build failed"; }
  echo "$stamp" > "$build_dir/stamp"
fi
exec 9>&-

vcd=$out_dir/$workload.vcd
rm -f "$vcd"

# First pass: the bench must pass, and it prints the power window.
log=$out_dir/$workload.log
timeout 600 "$binary" +test="$workload" > "$log" 2>&1 || true
grep -q -e "BENCH FAIL" -e "%Error" "$log" && fail "bench failed, see $log"
[[ "$(grep -v '^- ' "$log" | tail -1)" == "BENCH PASS" ]] || fail "no BENCH PASS in $log"
from_ns=$(awk '$1 == "FIGURE" && $2 ~ /(^|_)window_start_ns$/ { print $3 }' "$log" | tail -1)
to_ns=$(awk '$1 == "FIGURE" && $2 ~ /(^|_)window_end_ns$/ { print $3 }' "$log" | tail -1)
[[ -n $from_ns && -n $to_ns ]] || fail "no power window in $log"
(( to_ns > from_ns )) || fail "empty window $from_ns to $to_ns ns"

# Second pass: the same run, dumped over the window
timeout 900 "$binary" +test="$workload" +dump_file="$vcd" \
    +dump_from_ns="$from_ns" +dump_to_ns="$to_ns" > "$out_dir/$workload.dump.log" 2>&1 \
    || fail "dump run failed, see $out_dir/$workload.dump.log"
grep -q "^DUMP " "$out_dir/$workload.dump.log" || fail "window not reached in the dump run"
[[ -s $vcd ]] || fail "no activity written"

echo "ACTIVITY $workload $vcd window $from_ns to $to_ns ns"
