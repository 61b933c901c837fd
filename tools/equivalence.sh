#!/usr/bin/env bash
# Equivalence of the placed netlist with the RTL
set -euo pipefail

# eqcheck refuses paths through symbolic links and inputs in its own folder
work=$(realpath -m "$RESULTS_DIR")/equivalence
inputs=$work/in
rm -rf "$work"
mkdir -p "$inputs"
cd "$work"

# Write the reference without the scan outputs
echo "equivalence: writing the reference from $RESULTS_DIR/rtl"
parameters=()
for parameter in $SYNTH_PARAMETERS; do
  parameters+=(-G "$parameter")
done
libraries=()
for library in $LIB_SS $MACRO_LIB; do
  libraries+=(--lib "$library")
done
boxes=()
for box in ${SYNTH_BLACKBOXES:-}; do
  boxes+=(--blackbox "$box")
done
# Synthesis kept a copy of the RTL that it read, so an edit since then is not compared
gatesyn ref --top "$DESIGN" "${libraries[@]}" "${boxes[@]}" "${parameters[@]}" \
  --remove-port "$SCAN_OUT_PORT" --findings "$inputs/ref.findings" \
  --threads "$THREADS" -o "$inputs/ref.v" $(cat "$RESULTS_DIR/rtl/files.txt")

# Take the scan outputs off a copy of the netlist
echo "equivalence: copying the placed netlist without $SCAN_OUT_PORT"
python3 - "$RESULTS_DIR/place.v" "$inputs/net.v" "$DESIGN" "$SCAN_OUT_PORT" <<'EOF'
import re
import sys

source, target, design, port = sys.argv[1:]
text = open(source).read()
header = re.search(r"module\s+" + re.escape(design) + r"\s*\((.*?)\);", text, re.S)
ports = [name.strip() for name in header.group(1).split(",") if name.strip() != port]
text = text[:header.start(1)] + ",\n    ".join(ports) + text[header.end(1):]
text, count = re.subn(r"^(\s*)output(\s+\[[^\]]*\])?\s+" + re.escape(port) + r"\s*;",
                      r"\1wire\2 " + port + ";", text, flags=re.M)
if count != 1:
    sys.exit(f"the output {port} was not found in {source}")
open(target, "w").write(text)
EOF
cp -r "$RESULTS_DIR/synth_stages" "$inputs/stages"

# Let an x of the reference take any value where the RTL leaves values open
# (a read past the end of an array of 48 entries, for one), as gatesyn ref
# advises for such findings.
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$inputs/ref.findings"; then
  golden_x=dont_care
  echo "equivalence: the reference holds x, so golden_x is dont_care:"
  grep -E '^(x|undriven|full_case|parallel_case) ' "$inputs/ref.findings" | sed 's/^/  /'
fi

# Write the job
clocks=$(printf "'%s', " $EQUIV_CLOCKS)
library_list=$(printf "'%s', " $LIB_SS $MACRO_LIB)
cat > job.yaml <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$DESIGN'
verilog_design2_top: '$DESIGN'
liberty_files: [${library_list%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: [${clocks%, }]
control_rule: off
constants: {$SCAN_ENABLE_PORT: 0}
hints: ['in/stages']
threads: $THREADS
budget_wall_s: $EQUIV_BUDGET_S
report_json: report.json
log_file: eqcheck.log
EOF

# Prove; only exit 0 is a pass
echo "equivalence: proving $DESIGN"
status=0
eqcheck --config job.yaml || status=$?
if [ "$status" -ne 0 ]; then
  echo "equivalence: FAILED, eqcheck exit $status (see $work/eqcheck.log)" >&2
  exit 1
fi
echo "equivalent" > result.txt
echo "equivalence: $DESIGN placed netlist equals the RTL"
