#!/usr/bin/env bash
# Usage: tools/eqcheck.sh NETLIST RUN_FOLDER
set -euo pipefail

netlist=$1
run=$(realpath -m "$2")
: "${TOP:?}" "${DESIGN_JSON:?}" "${PLATFORM_DIR:?}" "${SYNTH_HINTS:?}"
budget=${EQCHECK_BUDGET_S:-1800}
threads=${THREADS:-8}
export TMPDIR=/tmp

# RUN FOLDER
# eqcheck refuses paths through symbolic links and inputs in its working
# folder, so it runs in the real folder and reads its inputs from in/.
rm -rf "$run"
mkdir -p "$run/in"
mapfile -t libraries < "$PLATFORM_DIR/lib/SS.list"
mapfile -t sources < <(jq -r '.files[]' "$DESIGN_JSON")

# REFERENCE
# The RTL ties scan_out to zero and the netlist drives it from the chains, so
# scan_out is left out of both designs.
lib_args=()
for library in "${libraries[@]}"; do lib_args+=(--lib "$library"); done
gatesyn ref --top "$TOP" "${lib_args[@]}" --remove-port scan_out \
    --findings "$run/in/ref.findings" -o "$run/in/ref.v" "${sources[@]}" > "$run/ref.log" 2>&1 \
    || { cat "$run/ref.log"; exit 4; }

# An x of the reference is free: the netlist must agree whatever value it
# holds, so an x that reaches a register or an output is a difference. The
# findings that name an x are listed for the log; the proof decides.
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case|z) ' "$run/in/ref.findings"; then
    echo "reference findings on x, taken as free values:"
    grep -E '^(x|undriven|full_case|parallel_case|z) ' "$run/in/ref.findings" | sed 's/^/  /'
fi

# NETLIST
# A copy without the scan_out port: its nets stay as wires, so the chain
# buffers still feed the functional loads of the last flop of each chain.
python3 - "$netlist" "$run/in/net.v" <<'EOF'
import re
import sys

text = open(sys.argv[1]).read()
header_end = text.index(");")
header = re.sub(r",\s*scan_out\b", "", text[:header_end])
body = text[header_end:]
body, count = re.subn(r"^(\s*)output(\s+\[7:0\]\s+scan_out;)", r"\1wire\2", body, count=1, flags=re.M)
if count != 1:
    sys.exit("scan_out declaration not found in " + sys.argv[1])
open(sys.argv[2], "w").write(header + body)
EOF

cp -r "$SYNTH_HINTS" "$run/in/hints"

# JOB
# Only clk enters as a clock; reg_clk comes from the divider's clock gate, so
# two clocks meet and control_rule is off. scan_en and test_mode are held at
# their functional values, which turn the scan muxes and the gate SE pins off.
# Both resets are named and held for eight clk ticks, the longest that the
# reset synchronizers and the register clock's divider take, so that a
# difference that needs a state reached after reset can be traced to a port.
quote_list() {
    local item first=1
    printf '['
    for item in "$@"; do
        ((first)) || printf ', '
        printf "'%s'" "$item"
        first=0
    done
    printf ']'
}
cat > "$run/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$TOP'
verilog_design2_top: '$TOP'
liberty_files: $(quote_list "${libraries[@]}")
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['clk']
control_rule: off
clock_gates: as_enables
constants: {scan_en: 0, test_mode: 0}
reset: {rst_n: 0, axi_aresetn: 0}
reset_cycles: 8
hints: ['in/hints']
threads: $threads
budget_wall_s: $budget
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF

# CHECK
# Only exit 0 is a pass; 1 is a difference and 2 is no answer.
cd "$run"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -n 20 run.log
echo "eqcheck exit $status in $run"
exit $status
