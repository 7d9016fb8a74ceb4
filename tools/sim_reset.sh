#!/bin/sh
set -u

if [ $# -lt 3 ]; then
  echo "FAIL sim_reset: usage sh tools/sim_reset.sh OUT_DIR SEED rtl|NETLIST [SIMULATOR_ARGS...]"
  exit 1
fi
out=$1
seed=$2
design=$3
shift 3

models=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}/verilog/stdcell
rtl_files=${RTL_FILES:-$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')}
mkdir -p "$out"

# FILE LIST
if [ "$design" = rtl ]; then
  sources=$rtl_files
else
  if [ ! -f "$design" ]; then
    echo "FAIL sim_reset: $design is missing"
    exit 1
  fi
  python3 tests/cell_models/vt_aliases.py --models "$models" --out "$out/vt_aliases.v" "$design" || exit 1
  sources="$design $out/vt_aliases.v"
fi
{
  for file in $sources tb/models/fakeram_256x128.sv tb/models/fakeram7_2048x39.sv tests/reset_sim/reset_sim_tb.sv; do
    case $file in
      /*) echo "$file" ;;
      *) echo "$PWD/$file" ;;
    esac
  done
  for file in "$models"/asap7sc7p5t_*.v "$models"/empty.v; do echo "-v $file"; done
} > "$out/files.f"

# RUN
# Timing checks are off because the netlist has no delays, and the run is cut off at 100 us of
# simulated time, well past the 3,000 cycles that the testbench needs.
timeout 1800 poppy sim -f "$out/files.f" --top reset_sim_tb --seed "$seed" -nospecify \
  --threads "${THREADS:-4}" -timeout 100000000 "$@" > "$out/sim.log" 2>&1
status=$?
grep -E "^(PASS|FAIL)|^reset_sim:" "$out/sim.log"
if [ $status -ne 0 ] || ! grep -q "^PASS reset_sim" "$out/sim.log"; then
  echo "FAIL sim_reset: the simulator exited with $status, see $out/sim.log"
  exit 1
fi
