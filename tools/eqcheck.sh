#!/usr/bin/env bash
# ----------------------------------------------------------------------
# eqcheck.sh  Equivalence of a gate netlist against the RTL
# ----------------------------------------------------------------------
# usage: tools/eqcheck.sh [--scan] NETLIST HINTS RUN_DIR RTL_FILES..
# Settings from tools.mk: EQ_TOP, EQ_PARAMETERS, EQ_INCLUDES, LIBERTY,
# EQ_THREADS, EQ_WALL_S. Exits with the checker's status; only 0 passes.

set -euo pipefail

scan=0
if [[ ${1:-} == --scan ]]; then
    scan=1
    shift
fi
netlist=$(realpath "$1")
hints=${2:+$(realpath "$2")}
# The checker refuses a path through a symbolic link.
mkdir -p "$3"
run=$(realpath "$3")
shift 3

top=${EQ_TOP:-courser_rtx}
read -r -a liberty <<< "${LIBERTY:?LIBERTY is not set}"

rm -rf "$run/in" "$run/report.json" "$run/eqcheck.log"
mkdir -p "$run/in"

# Reference
# Macros stay in the reference though nothing reads them, as synthesis keeps them.
ref_options=(--top "$top" --hierarchical -o "$run/in/ref.v" --findings "$run/in/ref.findings")
for parameter in ${EQ_PARAMETERS:-}; do
    ref_options+=(-G "$parameter")
done
for folder in ${EQ_INCLUDES:-}; do
    ref_options+=(-I "$folder")
done
for lib in "${liberty[@]}"; do
    ref_options+=(--lib "$lib")
done

# Scan outputs are rewired by insertion, so they leave both designs.
if (( scan )); then
    ref_options+=(--remove-port scan_out)
fi
gatesyn ref "${ref_options[@]}" "$@"

# Unknown values of the reference
# Reads past the end of arrays that are not a power of two deep, and
# cases that leave a value open, give x. They are listed on every run,
# since the job takes each as any value.
x_places=$(grep -c '^x ' "$run/in/ref.findings" || true)
echo "reference: $x_places places of x, taken as any value:"
sed -n 's/^x /  /p' "$run/in/ref.findings"

# Netlist
if (( scan )); then
    python3 - "$netlist" "$run/in/net.v" "$top" <<'PY'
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
else
    cp "$netlist" "$run/in/net.v"
fi
if [[ -n $hints ]]; then
    cp -r "$hints" "$run/in/hints"
fi

# Job
quoted=$(printf "'%s', " "${liberty[@]}")
{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: '$top'"
    echo "verilog_design2_top: '$top'"
    echo "liberty_files: [${quoted%, }]"
    echo "mode: replace"
    # An x of the RTL may be any value in the netlist. Under golden_x: free
    # the search must also close each x at pointer values that no run
    # reaches, and it does not converge at full size.
    echo "golden_x: dont_care"
    echo "coarse_cells: true"
    echo "clock: ['clk', 'hclk']"
    # Two asynchronous clocks: pulses and crossings are judged by timing
    # and the crossing check, not here.
    echo "control_rule: off"
    # Both resets start both designs in the state that the RTL defines.
    echo "reset: {rst_n: 0, hresetn: 0}"
    echo "reset_cycles: 4"
    if (( scan )); then
        echo "constants: {scan_en: 0, scan_mode: 0}"
    else
        echo "constants: {scan_mode: 0}"
    fi
    if [[ -n $hints ]]; then
        echo "hints: ['in/hints']"
        # Keys that synthesis asks for, such as clock_gates: as_enables
        sed -n 's/^# the job needs //p' "$run/in/hints/hints.lec"
    fi
    echo "threads: ${EQ_THREADS:-8}"
    echo "budget_wall_s: ${EQ_WALL_S:-3600}"
    echo "report_json: report.json"
    echo "log_file: eqcheck.log"
} > "$run/job.yaml"

cd "$run"
status=0
eqcheck --config job.yaml || status=$?
echo "eqcheck: exit $status (only 0 passes)"
exit $status
