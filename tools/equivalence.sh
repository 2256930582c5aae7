#!/bin/bash
set -euo pipefail
build=$1
lanes=$2
shift 2
netlist=$build/4_place.v
if [ "${1:-}" = "--netlist" ]; then
    netlist=$2
    shift 2
fi
spare_prefix=""
if [ "${1:-}" = "--spares" ]; then
    spare_prefix=$2
    shift 2
fi
root=$(pwd)
kit=$(realpath "$PDK_ROOT/ihp-sg13g2/libs.ref")
libraries=(
    "$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
    "$kit/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib"
    "$kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib"
)

# WORK FOLDER
# eqcheck refuses paths through links and inputs beside its job, so it runs in the resolved folder with the
# inputs one level down.
work=$(realpath -m "$build/eqcheck")
rm -rf "$work"
mkdir -p "$work/in"
sources=()
for file in "$@"; do
    sources+=("$root/$file")
done

# REFERENCE
# The RTL ties the scan outputs low and the layout drives them from the chains, so both sides lose them. Spare
# cells that drive nothing, and the tie cells left without a load by that, stay outside the compare.
library_words=()
for library in "${libraries[@]}"; do
    library_words+=(--lib "$library")
done
gatesyn ref --top mdu -G "LANES=$lanes" "${library_words[@]}" --remove-port scan_out \
    --findings "$work/in/ref.findings" -o "$work/in/ref.v" "${sources[@]}" > "$work/ref.log" 2>&1
python3 - "$netlist" "$work/in/net.v" "$spare_prefix" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
text = re.sub(r"\n\s*scan_out,", "", text, count=1)
text = re.sub(r"\boutput \[8:0\] scan_out;", "wire [8:0] scan_out;", text, count=1)
prefix = sys.argv[3]
if prefix:
    outputs = {"Y", "X", "Q", "L_LO", "L_HI"}
    pin = re.compile(r"\.(\w+)\(([^()]*)\)")
    loads = {}
    for name, net in pin.findall(text):
        if name not in outputs:
            loads[net.strip()] = loads.get(net.strip(), 0) + 1
    spares = {}
    cell = re.compile(r"^ \w+ (" + re.escape(prefix) + r"\w+) \((.*?)\);\n", re.M | re.S)
    for match in cell.finditer(text):
        spares[match.group(1)] = pin.findall(match.group(2))
    removed = set()
    while True:
        unloaded = [name for name, pins in spares.items() if name not in removed
                    and not any(loads.get(net.strip(), 0) for pin_name, net in pins if pin_name in outputs)]
        if not unloaded:
            break
        for name in unloaded:
            removed.add(name)
            for pin_name, net in spares[name]:
                if pin_name not in outputs:
                    loads[net.strip()] -= 1
    text = cell.sub(lambda match: "" if match.group(1) in removed else match.group(0), text)
    print(f"equivalence: {len(removed)} of {len(spares)} {prefix} cells drive nothing and stay outside the compare")
open(sys.argv[2], "w").write(text)
PYTHON
cp -r "$build/synth/stages" "$work/in/stages"

# JOB
# Values that the RTL leaves open may take any value in the netlist, as synthesis chose them.
golden_x=free
if grep -qE "^(x|undriven|full_case|parallel_case)\b" "$work/in/ref.findings"; then
    golden_x=dont_care
fi
quoted=$(printf "'%s', " "${libraries[@]}")
cat > "$work/job.yaml" <<YAML
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'mdu'
verilog_design2_top: 'mdu'
liberty_files: [${quoted%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['clk', 'pclk']
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
threads: 4
budget_wall_s: 3600
report_json: 'report.json'
log_file: 'eqcheck.log'
YAML

# PROOF
cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -5 run.log
echo "equivalence: exit $status (golden_x $golden_x)"
exit $status
