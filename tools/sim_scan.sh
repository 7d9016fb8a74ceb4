#!/bin/sh
set -u

if [ $# -lt 3 ]; then
  echo "FAIL sim_scan: usage sh tools/sim_scan.sh OUT_DIR NETLIST CHAIN_REPORT [SIMULATOR_ARGS...]"
  exit 1
fi
out=$1
netlist=$2
report=$3
shift 3

models=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}/verilog/stdcell
mkdir -p "$out"

absolute() {
  case $1 in
    /*) echo "$1" ;;
    *) echo "$PWD/$1" ;;
  esac
}

# CHAINS AND CELL MODELS
python3 tests/scan_sim/scan_chains.py --netlist "$netlist" --report "$report" --out "$out/scan_chains.svh" || exit 1
python3 tests/cell_models/vt_aliases.py --models "$models" --out "$out/vt_aliases.v" "$netlist" || exit 1

# FILE LIST
{
  for file in "$netlist" "$out/vt_aliases.v" tb/models/fakeram_256x128.sv tb/models/fakeram7_2048x39.sv tests/scan_sim/scan_sim_tb.sv; do
    absolute "$file"
  done
  for file in "$models"/asap7sc7p5t_*.v "$models"/empty.v; do echo "-v $file"; done
  echo "+incdir+$(absolute "$out")"
} > "$out/files.f"

# RUN
# Timing checks are off because the netlist has no delays, and the run is cut off at 1 ms of
# simulated time, well past the shift of the longest chain and its pattern.
timeout 1800 poppy sim -f "$out/files.f" --top scan_sim_tb --seed 1 -nospecify \
  --threads "${THREADS:-4}" -timeout 1000000000 "$@" > "$out/sim.log" 2>&1
status=$?
grep -E "^(PASS|FAIL)|^scan_sim:" "$out/sim.log"
if [ $status -ne 0 ] || ! grep -q "^PASS scan_sim [0-9]* chains" "$out/sim.log"; then
  echo "FAIL sim_scan: the simulator exited with $status, see $out/sim.log"
  exit 1
fi
