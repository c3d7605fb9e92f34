#!/usr/bin/env bash
# ----------------------------------------------------------------------
# xcheck.sh  Four-state check of the control outputs after reset
# ----------------------------------------------------------------------
set -euo pipefail

test_name=${1:-idle}
out_dir=${2:-build/checks}
shift $(( $# >= 2 ? 2 : $# ))

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
mkdir -p "$out_dir"

fail() {
  echo "XCHECK FAIL: $*"
  exit 1
}

# The simulator's command comes from the tool settings, with the file
# list and the top module left open as {files} and {top}.
[[ -n ${SIM_RUN:-} ]] || fail "SIM_RUN is not set"
[[ $SIM_RUN == *"{files}"* && $SIM_RUN == *"{top}"* ]] || fail "SIM_RUN holds no {files} or {top}"

if [[ $# -gt 0 ]]; then
  sources=("$@")
else
  read -r -a sources <<< "$(python3 -c '
import json, os
design = json.load(open(os.environ.get("DESIGN_JSON", "design.json")))
print(" ".join(design["files"] + design["bench"]["files"]))')"
  sources=(rtl/macros/*.sv "${sources[@]}")
fi
sources+=(tests/cases/xcheck_harness.sv)
for source in "${sources[@]}"; do
  [[ -f $source ]] || fail "missing source $source"
done

list=$out_dir/xcheck_$test_name.f
realpath "${sources[@]}" > "$list"
command=${SIM_RUN//\{files\}/$list}
command=${command//\{top\}/xcheck_harness}
read -r -a command <<< "$command"

log=$out_dir/xcheck_$test_name.log
status=0
timeout 900 "${command[@]}" +test="$test_name" > "$log" 2>&1 || status=$?

grep "XCHECK" "$log" | head -12 || true
grep -q "^XCHECK PASS" "$log" || fail "see $log"
grep -q "^BENCH PASS" "$log" || fail "the run did not pass, see $log"
(( status == 0 )) || fail "simulator exit status $status, see $log"
echo "XCHECK PASS $test_name"
