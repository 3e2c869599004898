#!/bin/bash
# usage: tools/equiv.sh NETLIST SYNTHESIS_NETLIST FILELIST STAGES WORKDIR
# The RTL is proved equal to the synthesized netlist, which the stages guide, and that netlist
# register by register to the layout's netlist, whose flops keep their names.
set -euo pipefail

netlist=$(realpath "$1")
synthesized=$(realpath "$2")
filelist=$(realpath "$3")
stages=$(realpath "$4")
work=$(realpath -m "$5")
spare_list=""
if [[ -n ${SPARE_LIST:-} ]]; then
    [[ -r $SPARE_LIST ]] || { echo "equiv: cannot read the spare list $SPARE_LIST"; exit 1; }
    spare_list=$(realpath "$SPARE_LIST")
fi
top=${EQUIV_TOP:-hekla_erc}
kit=$FLOW_HOME/platforms/ihp-sg13g2
cells=$kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib
sram=$kit/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib

# sources, relative to the checkout or to the list
sources=()
while read -r line; do
    line=${line%%#*}
    line=$(echo "$line" | xargs)
    [[ -z $line || $line == //* ]] && continue
    if [[ -e $line ]]; then
        sources+=("$(realpath "$line")")
    else
        sources+=("$(realpath "$(dirname "$filelist")/$line")")
    fi
done < "$filelist"

# eqcheck refuses paths through links and inputs in its own folder
rm -rf "$work"
mkdir -p "$work/in"
work=$(realpath "$work")
cd "$work"

# reference without the scan outputs, which the RTL ties low
gatesyn ref --top "$top" --lib "$cells" --lib "$sram" --remove-port scan_out \
    --findings in/ref.findings -o in/ref.v "${sources[@]}"

# both netlists with the scan outputs turned into inner wires
without_scan_out() {
python3 - "$1" "$2" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
ports = [p.strip() for p in header.group(1).split(",") if p.strip() != "scan_out"]
text = text[:header.start(1)] + ", ".join(ports) + text[header.end(1):]
text, count = re.subn(r"\boutput(\s*\[[^\]]*\])?\s+scan_out\s*;", r"wire\1 scan_out;", text, count=1)
if count != 1:
    sys.exit("equiv: no scan_out port in " + sys.argv[1])
open(sys.argv[2], "w").write(text)
PY
}
without_scan_out "$synthesized" in/synth.v
without_scan_out "$netlist" in/net.v

# Spare cells have no partner in the synthesized netlist, so the listed ones leave the layout's copy.
# A listed tie cell stays while a cell that is not listed still takes its net.
if [[ -n $spare_list ]]; then
python3 - "$spare_list" in/net.v <<'PY'
import csv, re, sys
with open(sys.argv[1], newline="") as stream:
    listed = {row["instance"] for row in csv.DictReader(stream)}
statements = open(sys.argv[2]).read().split(";")
instance = re.compile(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(\s*\.")
connection = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
cells = {}
for index, statement in enumerate(statements):
    match = instance.match(statement)
    if match:
        pins = {pin: net.strip() for pin, net in connection.findall(statement)}
        cells[match.group(2).lstrip("\\")] = (index, match.group(1), pins)
missing = sorted(listed - set(cells))
if missing:
    sys.exit(f"equiv: {len(missing)} listed spares are not in the layout netlist, first {', '.join(missing[:5])}")
kept_nets = {net for name, (_, _, pins) in cells.items() if name not in listed for net in pins.values()}
kept = {name for name in listed if re.match(r"sg13g2_tie(lo|hi)$", cells[name][1])
        and any(net in kept_nets for net in cells[name][2].values())}
removed = listed - kept
for name in removed:
    statements[cells[name][0]] = None
text = ";".join(statement for statement in statements if statement is not None)
open(sys.argv[2], "w").write(text)
flops = sum(1 for name in removed if "SCD" in cells[name][2])
print(f"equiv: {len(removed)} listed spare cells ({flops} flip-flops) taken out of the layout netlist, since they "
      f"have no partner in the synthesized netlist; {len(kept)} listed tie cells kept for cells that are not listed")
PY
fi

cp -r "$stages" in/stages

# keys that the synthesis's hints ask of every job, such as how inferred clock gates are read
job_keys=""
if [[ -f $(dirname "$stages")/hints/hints.lec ]]; then
    job_keys=$(sed -n 's/^# the job needs //p' "$(dirname "$stages")/hints/hints.lec")
    [[ -n $job_keys ]] && echo "equiv: the synthesis's hints ask for $job_keys"
fi

# An x in the reference (a read past an array's end, say) may take any value in the netlist.
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' in/ref.findings; then
    golden_x=dont_care
    grep -E '^(x|undriven|full_case|parallel_case|warning) ' in/ref.findings
fi

# the RTL against the synthesized netlist
cat > rtl.yaml <<YAML
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/synth.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: ['$cells', '$sram']
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['clk', 'pclk']
control_rule: off
constants: {scan_en: 0}
reset: {rst_n: 0, presetn: 0}
reset_cycles: 4
hints: ['in/stages']
$job_keys
budget_wall_s: ${EQUIV_WALL:-1800}
threads: ${THREADS:-8}
report_json: 'rtl.json'
log_file: 'rtl.log'
YAML
rtl_status=0
eqcheck --config rtl.yaml || rtl_status=$?

# the synthesized netlist against the layout's, flop by flop
cat > layout.yaml <<YAML
input_paths: ['in/synth.v', 'in/net.v']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: ['$cells', '$sram']
registers: paired
$job_keys
clock: ['clk', 'pclk']
control_rule: off
constants: {scan_en: 0}
budget_wall_s: ${EQUIV_WALL:-1800}
threads: ${THREADS:-8}
report_json: 'layout.json'
log_file: 'layout.log'
YAML
layout_status=0
eqcheck --config layout.yaml || layout_status=$?

# eqcheck passes a register that has no partner when nothing reads it, as with a spare flip-flop, so
# the report's count of unpaired registers must be nought as well.
python3 - layout.json in/synth.v in/net.v "$(grep -c 'clock_gates: as_enables' layout.yaml || true)" <<'PY' || { (( layout_status )) || layout_status=1; }
import json, re, sys
golden, candidate = json.load(open(sys.argv[1]))["registers"]["unpaired"]
# A job that reads clock gates as enables leaves every gate's latch unpaired, so each side may hold
# exactly its own gates' count.
def gates(path):
    return len(re.findall(r"^\s*sg13g2_s?lgcp_\d+\s", open(path).read(), re.M))
if sys.argv[4] not in ("", "0"):
    golden_gates, candidate_gates = gates(sys.argv[2]), gates(sys.argv[3])
    print(f"equiv: {golden_gates} and {candidate_gates} clock gates read as enables")
    if golden == golden_gates and candidate == candidate_gates:
        golden = candidate = 0
if golden or candidate:
    def registers(path):
        names = set()
        for statement in open(path).read().split(";"):
            match = re.match(r"\s*[A-Za-z_][\w$]*\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(\s*\.", statement)
            if match and re.search(r"\.CLK\s*\(", statement):
                names.add(match.group(1).lstrip("\\"))
        return names
    synthesized, layout = registers(sys.argv[2]), registers(sys.argv[3])
    print(f"equiv: {golden} registers of the synthesized netlist and {candidate} of the layout's have no partner")
    for name in sorted(layout - synthesized)[:10]:
        print(f"equiv: layout register {name} has no partner")
    for name in sorted(synthesized - layout)[:10]:
        print(f"equiv: synthesized register {name} has no partner")
    sys.exit(1)
PY

echo "equiv: RTL to synthesis exit $rtl_status, synthesis to layout exit $layout_status"
[[ $rtl_status -eq 0 && $layout_status -eq 0 ]]
