#!/bin/bash
# Equivalence of a placed netlist with the RTL, by eqcheck.
# Usage: tools/equivalence.sh WORK_DIR NETLIST STAGES_DIR NUM_BANKS "LIBS" RTL..
# The checker refuses paths through links and inputs in its working folder,
# so it runs in the real folder, with its inputs in in/ below it.
set -euo pipefail

work=$(realpath -m "$1")
netlist=$2
stages=$3
banks=$4
libs=$5
shift 5

rm -rf "$work"
mkdir -p "$work/in"
cp -r "$stages" "$work/in/stages"

# Scan outputs are tied low in the RTL and driven by the chains in the
# netlist, so both lose them.
gatesyn ref --top ort -G NUM_BANKS="$banks" $(printf -- '--lib %s ' $libs) \
    --remove-port scan_out --findings "$work/in/ref.found" -o "$work/in/ref.v" "$@" \
    > "$work/ref.log" 2>&1
python3 - "$netlist" "$work/in/netlist.v" <<'PYTHON'
import re
import sys
text = open(sys.argv[1]).read()
head, rest = text.split(');', 1)
ports = [p.strip() for p in head.split('(', 1)[1].split(',')]
head = head.split('(', 1)[0] + '(' + ',\n    '.join(p for p in ports if p != 'scan_out')
rest = re.sub(r'\boutput (\[15:0\] )?scan_out;', r'wire \1scan_out;', rest, count=1)
open(sys.argv[2], 'w').write(head + ');' + rest)
PYTHON

# Where the reference holds x (a read past the end of an array, say), any
# value of the netlist may stand for it, as the reference writer advises.
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$work/in/ref.found"; then
    golden_x=dont_care
    grep -E '^(x|undriven|full_case|parallel_case|warning) ' "$work/in/ref.found"
fi

{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/netlist.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: 'ort'"
    echo "verilog_design2_top: 'ort'"
    echo "liberty_files: [$(printf "'%s', " $libs | sed 's/, $//')]"
    echo "mode: replace"
    echo "golden_x: $golden_x"
    echo "coarse_cells: true"
    echo "clock: ['clk', 'pclk', 'tck']"
    echo "control_rule: off"
    echo "constants: {scan_en: 0}"
    echo "hints: ['in/stages']"
    echo "threads: 4"
    echo "budget_wall_s: 900"
    echo "report_json: 'report.json'"
} > "$work/job.yaml"

cd "$work"
status=0
eqcheck --config job.yaml > eqcheck.log 2>&1 || status=$?
tail -20 eqcheck.log
echo "equivalence: exit $status"
exit $status
