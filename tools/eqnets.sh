#!/usr/bin/env bash
# ----------------------------------------------------------------------
# eqnets.sh  Register-paired equivalence of two gate netlists
# ----------------------------------------------------------------------
# usage: tools/eqnets.sh GOLDEN CANDIDATE RUN_DIR
# Settings from tools.mk: EQ_TOP, LIBERTY, EQ_THREADS, EQ_WALL_S.
# Exit 0: every register, clock gate, macro input and output equal, from
# any state, with scan held off. Exit 1: a difference, whose values are in
# RUN_DIR/difference.vcd; every point that differs is listed in
# RUN_DIR/points.txt.
# Any other exit: no answer.

set -euo pipefail

golden=$(realpath "$1")
candidate=$(realpath "$2")
# The checker refuses a path through a symbolic link.
mkdir -p "$3"
run=$(realpath "$3")

top=${EQ_TOP:-courser_rtx}
read -r -a liberty <<< "${LIBERTY:?LIBERTY is not set}"

rm -rf "$run/in" "$run/report.json" "$run/eqcheck.log" "$run/difference.vcd" "$run/points.txt"
mkdir -p "$run/in"

# Scan outputs are rewired by insertion, so they leave both designs.
for side in golden candidate; do
    python3 - "${!side}" "$run/in/$side.v" "$top" <<'PY'
import re, sys
source, target, top = sys.argv[1:4]
text = open(source).read()
start = text.index(f"module {top}")
end = text.index("endmodule", start)
body = text[start:end]
body = re.sub(r"\(\s*", "(", body, count=1)
body = re.sub(r",\s*scan_out\b|\bscan_out\s*,", "", body, count=1)
body = re.sub(r"\boutput(\s*\[[^\]]*\])?\s+scan_out\s*;", r"wire\1 scan_out;", body)
open(target, "w").write(text[:start] + body + text[end:])
PY
done

quoted=$(printf "'%s', " "${liberty[@]}")
job() {
    echo "input_paths: ['in/golden.v', 'in/candidate.v']"
    echo "verilog_design1_top: '$top'"
    echo "verilog_design2_top: '$top'"
    echo "liberty_files: [${quoted%, }]"
    # Registers pair by name and are compared from the first frame, so a
    # difference in any state counts, reachable or not.
    echo "registers: paired"
    echo "mode: strict"
    echo "clock: ['clk', 'hclk']"
    echo "control_rule: off"
    echo "constants: {scan_en: 0, scan_mode: 0}"
    echo "max_reported_differences: 5000"
    echo "threads: $1"
    echo "budget_wall_s: ${EQ_WALL_S:-900}"
}

# The first run sweeps every compare point once and lists each one that
# differs or stays open; with none left the designs are equal. A run that
# writes the values of a difference stops at its first one, so it comes
# second.
job "${EQ_THREADS:-4}" > "$run/job.yaml"
{ echo "search: points"; echo "report_json: report.json"; echo "log_file: eqcheck.log"; } >> "$run/job.yaml"
# On several threads the search gives other values of the same difference
# from run to run, and the patch tool draws its patterns from them. The
# second run takes one thread, so that the patch repeats.
job 1 > "$run/trace.yaml"
{ echo "report_json: trace.json"; echo "log_file: trace.log"; echo "trace_vcd: difference.vcd"; } >> "$run/trace.yaml"

cd "$run"
sweep=0
eqcheck --config job.yaml > run.log 2>&1 || sweep=$?
python3 - <<'PY' > points.txt
import json, sys
report = json.load(open("report.json"))
verdict = report.get("verdict", "")
found = []
for reason in report.get("reasons") or []:
    if reason.get("code") == "points-left":
        for item in reason.get("objects", []):
            kind, _, name = item.partition(" ")
            if kind not in ("differs", "open", "undecided"):
                sys.exit(f"eqnets: cannot read the point '{item}'")
            found.append(name)
if verdict not in ("EQUIVALENT", "INCONCLUSIVE") or (verdict == "INCONCLUSIVE" and not found):
    sys.exit(f"eqnets: the sweep ended {verdict}: {report.get('why')}")
if found:
    print("\n".join(found))
PY
if [[ ! -s points.txt ]]; then
    (( sweep == 0 )) || { echo "eqnets: the sweep found no point but exited $sweep"; exit 2; }
    echo "eqnets: exit 0, every point equal"
    exit 0
fi
status=0
eqcheck --config trace.yaml > trace_run.log 2>&1 || status=$?
if (( status != 1 )) || [[ ! -s difference.vcd ]]; then
    echo "eqnets: $(wc -l < points.txt) points differ, but the second run wrote no difference (exit $status)"
    exit 2
fi
echo "eqnets: exit 1, $(wc -l < points.txt) points differ"
exit 1
