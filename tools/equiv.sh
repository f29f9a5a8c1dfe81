#!/usr/bin/env bash
# Equivalence of a netlist against the RTL, with the scan outputs removed and
# scan_en held at 0. Arguments: top, RTL files, netlist, stages folder of the
# synthesis, work folder, parameters (NAME=VALUE words). LIBS holds the Liberty files.
# EQUIV_BLACKBOXES names modules that are read for their ports alone and
# compared at their pins, EQUIV_CLOCKS the clocks (clk_core unless given) and
# EQUIV_THREADS the threads (8 unless given). EQUIV_RESETS (NAME=VALUE words)
# and EQUIV_RESET_CYCLES give a reset that both designs go through first.
set -euo pipefail

top=$1
rtl=$2
netlist=$3
stages=$4
work=$5
params=$6

# The checker refuses paths through links and inputs in its own folder.
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/ref" "$work/net" "$work/stages"
mkdir -p "$work/ref" "$work/net"
cp -r "$(realpath "$stages")" "$work/stages"

parameters=()
for assignment in $params; do parameters+=(-G "$assignment"); done
libraries=()
for lib in $LIBS; do libraries+=(--lib "$lib"); done
blackboxes=()
for module in ${EQUIV_BLACKBOXES:-}; do blackboxes+=(--blackbox "$module"); done
read -r -a clocks <<< "${EQUIV_CLOCKS:-clk_core}"

gatesyn ref --top "$top" "${libraries[@]}" "${blackboxes[@]}" "${parameters[@]}" --remove-port scan_out \
  --findings "$work/ref/findings.txt" -o "$work/ref/ref.v" $rtl

# The netlist without its scan_out port.
python3 - "$netlist" "$work/net/net.v" "$top" <<'PYTHON'
import re
import sys

source, target, top = sys.argv[1:]
text = open(source).read()
start = text.index(f"module {top}")
end = text.index("endmodule", start)
module = text[start:end]
header_end = module.index(");") + 1
header = re.sub(r"\s*\bscan_out\b\s*,|,\s*\bscan_out\b(?=\s*\))", "", module[:header_end])
body = re.sub(r"\boutput(\s*\[[^\]]*\])?\s+scan_out\s*;", r"wire\1 scan_out;", module[header_end:])
open(target, "w").write(text[:start] + header + body + text[end:])
PYTHON

lib_list=$(printf "'%s', " $LIBS)
clock_list=$(printf "'%s', " "${clocks[@]}")
cat > "$work/job.yaml" <<YAML
input_paths:
  - ['ref/ref.v', 'ref/ref.v.boxes']
  - ['net/net.v', 'ref/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: [${clock_list%, }]
hints: ['stages']
constants: {scan_en: 0}
budget_wall_s: 1200
threads: ${EQUIV_THREADS:-8}
report_json: 'report.json'
log_file: 'eqcheck.log'
YAML
# The checker's rule against clock pulses that the RTL lacks holds for one
# clock only.
if [ ${#clocks[@]} -gt 1 ]; then
  echo "control_rule: off" >> "$work/job.yaml"
fi
if [ -n "${EQUIV_RESETS:-}" ]; then
  resets=$(for assignment in $EQUIV_RESETS; do printf '%s: %s, ' "${assignment%%=*}" "${assignment#*=}"; done)
  printf 'reset: {%s}\nreset_cycles: %s\n' "${resets%, }" "${EQUIV_RESET_CYCLES:-1}" >> "$work/job.yaml"
fi

cd "$work"
eqcheck --config job.yaml
