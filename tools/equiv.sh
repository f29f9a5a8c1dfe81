#!/usr/bin/env bash
# Equivalence of a netlist against the RTL, with the scan outputs removed and
# scan_en held at 0. Arguments: top, RTL files, netlist, stages folder of the
# synthesis, work folder, parameters (NAME=VALUE words). LIBS holds the Liberty files.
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

gatesyn ref --top "$top" "${libraries[@]}" "${parameters[@]}" --remove-port scan_out \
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
header_end = module.index(");")
header = re.sub(r"\s*\bscan_out\b\s*,|,\s*\bscan_out\b(?=\s*\))", "", module[:header_end])
body = re.sub(r"\boutput(\s*\[[^\]]*\])?\s+scan_out\s*;", r"wire\1 scan_out;", module[header_end:])
open(target, "w").write(text[:start] + header + body + text[end:])
PYTHON

lib_list=$(printf "'%s', " $LIBS)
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
clock: ['clk_core']
hints: ['stages']
constants: {scan_en: 0}
budget_wall_s: 1200
threads: 8
report_json: 'report.json'
log_file: 'eqcheck.log'
YAML

cd "$work"
eqcheck --config job.yaml
