#!/bin/bash
# Equivalence of a placed netlist with the RTL
#   tools/eqcheck.sh NETLIST STAGES WORKDIR SOURCES..
set -euo pipefail
netlist=$1
stages=$2
work=$3
shift 3

# eqcheck refuses paths through links and inputs in its own folder
mkdir -p "$work"
work=$(realpath "$work")
inputs=$work/in
rm -rf "$inputs"
mkdir -p "$inputs"
cp -r "$(realpath "$stages")" "$inputs/stages"

libs=()
for vt in RVT LVT SLVT; do
  for group in SEQ INVBUF SIMPLE AO OA; do
    libs+=("$(ls "$PLATFORM_DIR"/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib* | head -1)")
  done
done
for macro in $MACROS; do
  libs+=("$PLATFORM_DIR/lib/NLDM/$macro.lib")
done
lib_args=()
for lib in "${libs[@]}"; do
  lib_args+=(--lib "$lib")
done

# reference from the RTL, without the scan outputs that stitching drives
echo "eqcheck: reference from $# sources"
gatesyn ref --top nrx -y rtl "${lib_args[@]}" --remove-port scan_out -o "$inputs/ref.v" \
  --findings "$work/findings.txt" "$@" > "$work/ref.log" 2>&1 || { tail -20 "$work/ref.log"; exit 1; }

# the netlist without its scan outputs
python3 - "$netlist" "$inputs/net.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
head, sep, body = text.partition(");")
head = re.sub(r",\s*scan_out\b", "", head)
body = re.sub(r"^\s*output\s+\[(\d+):0\]\s+scan_out\s*;", r" wire [\1:0] scan_out;", body, count=1, flags=re.M)
open(sys.argv[2], "w").write(head + sep + body)
PY

# An x of the RTL (a read past an array's end, a full_case) may take any value in the netlist; a free x would
# have to be matched for all its values, which no netlist does and which left the search without an answer.
golden_x=free
if grep -qE "^(x|undriven|full_case|parallel_case) " "$work/findings.txt"; then
  golden_x=dont_care
  echo "eqcheck: the RTL leaves values open ($(grep -cE "^(x|undriven|full_case|parallel_case) " "$work/findings.txt") findings), so its x may take any value"
fi

lib_list=$(printf "'%s', " "${libs[@]}")
cat > "$work/job.yaml" <<YAML
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'nrx'
verilog_design2_top: 'nrx'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['clk_core', 'clk_mac', 'clk_fab']
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
budget_wall_s: 900
threads: 8
report_json: 'report.json'
log_file: 'eqcheck.log'
YAML

echo "eqcheck: proving $(basename "$netlist") against the RTL"
cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -5 run.log
if [ "$status" -ne 0 ]; then
  echo "eqcheck: failed with exit $status (0 is a proof, 2 is no answer)"
  exit 1
fi
echo "eqcheck: equivalent"
