#!/bin/sh
# Usage: tools/lec.sh NETLIST SYNTH_DIR OUT_DIR RTL_FILE...
# Proves a placed netlist equal to the RTL in functional mode. The scan enable is held at 0 and the
# scan outputs, which the RTL ties low, are taken off both designs.
set -eu
netlist=$(realpath "$1")
synth_dir=$(realpath "$2")
out=$(realpath -m "$3")
shift 3
top=saluzzo_icp
platform=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
libs=$(tclsh <<'TCL'
source flow/settings.tcl
puts [join $lib_files(ss) " "]
TCL
)

# The checker refuses inputs in its own folder and any path through a link, so it runs in the real
# folder with its inputs one level below.
rm -rf "$out"
mkdir -p "$out/in"

lib_flags=""
lib_list=""
for lib in $libs; do
  lib_flags="$lib_flags --lib $lib"
  lib_list="$lib_list'$lib', "
done

gatesyn ref --top $top $lib_flags --remove-port dft_scan_out \
  --findings "$out/in/ref.findings" -o "$out/in/ref.v" "$@"

# Candidate without the scan outputs
python3 - "$netlist" "$out/in/net.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
head, sep, body = text.partition(";")
head = re.sub(r",\s*dft_scan_out\b|\bdft_scan_out\s*,", "", head, count=1)
body = re.sub(r"\boutput\s+(\[[^\]]*\]\s*)?dft_scan_out\s*;", r"wire \1dft_scan_out;", body, count=1)
if "dft_scan_out" in head or "wire [7:0] dft_scan_out;" not in body:
    sys.exit("could not take dft_scan_out off the netlist")
open(sys.argv[2], "w").write(head + sep + body)
PY

cp -r "$synth_dir/stages" "$out/in/stages"

cat >"$out/job.yaml" <<YAML
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk', 'cfg_clk']
constants: {dft_scan_en: 0}
control_rule: off
hints: ['in/stages']
threads: ${THREADS:-4}
budget_wall_s: ${LEC_BUDGET_S:-900}
report_json: report.json
log_file: eqcheck.log
YAML

cd "$out"
eqcheck --config job.yaml
