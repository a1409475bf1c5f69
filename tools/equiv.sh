#!/bin/bash
# equivalence of a placed netlist with its RTL, in functional mode
set -euo pipefail

folder=$1
rm -rf "$folder"
mkdir -p "$folder"/ref "$folder"/net
root=$(pwd)
real=$(realpath "$folder")

liberty=()
for lib in $EQUIV_LIBERTY; do
  liberty+=(--lib "$lib")
done
remove=()
for port in $EQUIV_SCAN_OUT; do
  remove+=(--remove-port "$port")
done
boxes=()
for box in ${EQUIV_BLACKBOXES:-}; do
  boxes+=(--blackbox "$box")
done

# reference from the RTL, without the scan outputs that the layout stitched
gatesyn ref --top "$EQUIV_TOP" "${liberty[@]}" "${remove[@]}" "${boxes[@]}" --threads "$EQUIV_THREADS" \
  --findings "$real/ref/findings.txt" -o "$real/ref/ref.v" $EQUIV_SOURCES > "$real/ref.log" 2>&1

# the placed netlist with the scan outputs turned into inner wires
python3 - "$EQUIV_NETLIST" "$real/net/net.v" $EQUIV_SCAN_OUT <<'EOF'
import re
import sys

source, target, *ports = sys.argv[1:]
text = open(source).read()
for port in ports:
    text = re.sub(r'(module\s+\w+\s*\()([^;]*?)\);',
                  lambda m: m.group(1) + ', '.join(p.strip() for p in m.group(2).split(',') if p.strip() != port) + ');',
                  text, count=1, flags=re.S)
    text = re.sub(r'^(\s*)output(\s+\[[^\]]+\])?\s+' + re.escape(port) + r'\s*;', r'\1wire\2 ' + port + ';', text, flags=re.M)
open(target, 'w').write(text)
EOF
cp -r "$EQUIV_STAGES" "$real/stages"

clocks=$(printf "'%s', " $EQUIV_CLOCKS)
libraries=$(printf "'%s', " $EQUIV_LIBERTY)
control=""
if [ "$(echo $EQUIV_CLOCKS | wc -w)" -gt 1 ]; then
  control="control_rule: off"
fi
cat > "$real/job.yaml" <<EOF
input_paths:
  - ['ref/ref.v', 'ref/ref.v.boxes']
  - ['net/net.v', 'ref/ref.v.boxes']
verilog_design1_top: '$EQUIV_TOP'
verilog_design2_top: '$EQUIV_TOP'
liberty_files: [${libraries%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: [${clocks%, }]
constants: {scan_en: 0}
hints: ['stages']
threads: $EQUIV_THREADS
budget_wall_s: 2400
report_json: 'report.json'
log_file: 'eqcheck.log'
$control
EOF

# only a pass counts: 1 is a difference, and 2 or more is no answer
cd "$real"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
cd "$root"
tail -5 "$real/run.log"
if [ "$status" -ne 0 ]; then
  echo "equivalence of $EQUIV_TOP failed with exit $status"
  exit 1
fi
