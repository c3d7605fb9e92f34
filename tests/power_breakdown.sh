#!/usr/bin/env bash
# ----------------------------------------------------------------------
# power_breakdown.sh  Cell power of a layout by unit and kind
# ----------------------------------------------------------------------
set -euo pipefail

if [[ $# -ne 4 ]]; then
  echo "usage: $0 NETLIST DEF SPEF OUT_DIR (activity tables in POWER_DIR)" >&2
  exit 2
fi
netlist=$1
def=$2
spef=$3
out=$4
power_dir=${POWER_DIR:-build/power}
openroad=${OPENROAD:-openroad -no_init -no_splash -exit}

fail() {
  echo "BREAKDOWN FAIL: $*"
  exit 1
}

for file in "$netlist" "$def" "$spef" "$power_dir"/{workload,quarter,idle}.act; do
  [[ -f $file ]] || fail "missing $file"
done
rm -rf "$out"
mkdir -p "$out/still"

# Registers and inputs held still, clock gates as in the run: what is left
# is the clock network and the registers' clock pins.
for workload in workload quarter idle; do
  awk -F'\t' 'BEGIN { OFS = "\t" } $1 == "pin" || $1 == "port" { $3 = 0 } { print }' \
    "$power_dir/$workload.act" > "$out/still/$workload.act"
done

# One session a workload and activity, side by side
run() {
  local kind=$1 workload=$2 tables=$power_dir
  [[ $kind == still ]] && tables=$out/still
  mkdir -p "$out/$kind/$workload"
  POWER_WORKLOADS=$workload POWER_INSTANCES=1 POWER_NETLIST=$netlist POWER_DEF=$def \
  POWER_SPEF=$spef POWER_SDC=constraints/func.sdc POWER_FULL=$tables/workload.act \
  POWER_QUARTER=$tables/quarter.act POWER_IDLE=$tables/idle.act POWER_OUT=$out/$kind/$workload \
    timeout 3600 $openroad tests/power.tcl > "$out/$kind/$workload/power.log" 2>&1 || true
  [[ -f $out/$kind/$workload/instances_$workload.rpt ]]
}

pids=()
for workload in full quarter idle; do
  for kind in all still; do
    run $kind $workload &
    pids+=($!)
  done
done
status=0
for pid in "${pids[@]}"; do
  wait "$pid" || status=1
done
[[ $status == 0 ]] || fail "a power session wrote no instance report (see $out/*/*/power.log)"

all=()
still=()
for workload in full quarter idle; do
  all+=("$workload=$out/all/$workload/instances_$workload.rpt")
  still+=("$workload=$out/still/$workload/instances_$workload.rpt")
done
python3 tests/power_breakdown.py --netlist "$netlist" --all "${all[@]}" --clock "${still[@]}" \
  --out "$out/breakdown.txt"
