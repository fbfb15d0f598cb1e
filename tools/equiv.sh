#!/bin/bash
# Equivalence of a gate netlist with the RTL
set -euo pipefail

# The checker refuses paths through a link and inputs in its own folder, so it
# runs in the real folder with every input copied one level below.
mkdir -p "$EQUIV_DIR"
work=$(realpath "$EQUIV_DIR")
root=$(pwd)
rm -rf "$work/in" "$work/out"
mkdir -p "$work/in" "$work/out"

# Netlist and synthesis stages
cp "$EQUIV_NETLIST" "$work/in/netlist.v"
cp -r "$EQUIV_STAGES" "$work/in/stages"

# Stitched chains drive scan_out, which the RTL ties low. Those outputs leave
# both designs, and scan_en is held low so that every flop takes its D input.
remove_ports=()
if [ "${EQUIV_SCAN:-0}" = 1 ]; then
    remove_ports=(--remove-port scan_out)
    python3 - "$work/in/netlist.v" <<'EOF'
import re, sys
path = sys.argv[1]
text = open(path).read()
head, body = text.split(");", 1)
head = re.sub(r",\s*scan_out\b", "", head)
body = re.sub(r"\boutput\s+(\[[^]]*\]\s*)?scan_out\s*;", r"wire \1scan_out;", body, count=1)
open(path, "w").write(head + ");" + body)
EOF
fi

# Reference
libraries=()
for lib in $EQUIV_LIBERTY; do
    libraries+=(--lib "$(realpath "$lib")")
done
sources=()
for file in $EQUIV_RTL; do
    sources+=("$root/$file")
done
gatesyn ref --top "$EQUIV_TOP" "${libraries[@]}" "${remove_ports[@]}" \
    --threads "$EQUIV_THREADS" \
    --findings "$work/out/findings.txt" \
    -o "$work/in/ref.v" "${sources[@]}" > "$work/out/ref.log" 2>&1 \
    || { tail -20 "$work/out/ref.log"; exit 1; }

# Job
liberty_list=$(for lib in $EQUIV_LIBERTY; do printf "'%s', " "$(realpath "$lib")"; done)
{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/netlist.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: '$EQUIV_TOP'"
    echo "verilog_design2_top: '$EQUIV_TOP'"
    echo "liberty_files: [${liberty_list%, }]"
    echo "mode: replace"
    echo "golden_x: free"
    echo "coarse_cells: true"
    echo "clock: ['clk_smp', 'clk_sys', 'scan_clk']"
    # With three clocks the glitch and crossing rule can't hold, so the
    # crossings are judged at sign-off instead.
    echo "control_rule: off"
    if [ "${EQUIV_SCAN:-0}" = 1 ]; then
        echo "constants: {scan_en: 0}"
    fi
    echo "hints: ['in/stages']"
    echo "threads: $EQUIV_THREADS"
    echo "budget_wall_s: $EQUIV_BUDGET_S"
    echo "report_json: 'out/report.json'"
    echo "log_file: 'out/equiv.log'"
} > "$work/job.yaml"

# Only exit 0 is a proof. Exit 2 gives no answer and fails too.
cd "$work"
status=0
eqcheck --config job.yaml > out/summary.txt 2>&1 || status=$?
tail -5 out/summary.txt
if [ "$status" -ne 0 ]; then
    echo "equivalence not proved (exit $status), see $EQUIV_DIR/out" >&2
    exit 1
fi
