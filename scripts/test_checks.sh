#!/bin/sh
# Each of the project's own layout checks must fail on its bad input, from
# tests/cases or generated into the build folder, with the message that
# names the fault.
set -u
build=${BUILD:-build}
mkdir -p "$build/reports/check_cases"
lefs=""
for lef in asap7_tech_1x_201209 asap7sc7p5t_28_R_1x_220121a asap7sc7p5t_28_L_1x_220121a fakeram7_2048x39 fakeram_256x128; do
  lefs="$lefs --lef ${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}/lef/$lef.lef"
done
openroad="openroad -exit -no_init -no_splash"
failed=0

expect_failure() {
  name=$1
  message=$2
  shift 2
  log="$build/reports/check_cases/$name.log"
  "$@" > "$log" 2>&1
  status=$?
  if [ "$status" -eq 0 ]; then
    echo "MISS $name passed on its bad input"
    failed=1
  elif ! grep -q "$message" "$log"; then
    echo "MISS $name failed without '$message' (exit $status), see $log"
    failed=1
  else
    echo "ok   $name fails: $(grep -m1 "$message" "$log")"
  fi
}

expect_failure check_floorplan "IB0 .* target MY" \
  env DEF=tests/cases/bad_placement.def REPORT="$build/reports/check_cases/floorplan.txt" $openroad scripts/check_floorplan.tcl
expect_failure check_floorplan_pins "port clk is on the west edge" \
  env DEF=tests/cases/bad_placement.def REPORT="$build/reports/check_cases/floorplan.txt" $openroad scripts/check_floorplan.tcl
expect_failure check_floorplan_spacing "SB0 and SB1 stand 0.024 um apart" \
  env DEF=tests/cases/bad_placement.def REPORT="$build/reports/check_cases/floorplan.txt" $openroad scripts/check_floorplan.tcl
expect_failure check_outline "outline aspect 1.000" \
  python3 scripts/check_outline.py --def tests/cases/bad_placement.def $lefs
expect_failure check_vt "SLVT share" \
  python3 scripts/check_vt.py --def tests/cases/bad_threshold_mix.def
expect_failure check_fanout "a0_flop/QN drives 40 loads" \
  env DEF=tests/cases/bad_placement.def $openroad scripts/check_fanout.tcl
bad_logs="$build/reports/check_cases/hold_logs"
rm -rf "$bad_logs"
mkdir -p "$bad_logs"
# Only the tree stage's log, its repair labelled: the route stage's log is missing
printf 'REPAIR BEGIN stage=tree mode=scan-free kind=hold\n[INFO RSZ-0032] Inserted 5 hold buffers.\nREPAIR END stage=tree mode=scan-free kind=hold hold_buffers=5 functional=5 scan_shift=0 removed=0\n' > "$bad_logs/4_cts.log"
expect_failure hold_buffers "missing log" \
  python3 scripts/hold_buffers.py "$bad_logs"
# A chain record that names a flop the layout does not hold
bad_hops="$build/reports/check_cases/scan_hops"
mkdir -p "$bad_hops"
printf 'chain\tposition\tclock\tinstance\n0\t0\tclk\tno_such_flop\n0\t1\tclk\ta0_flop\n' > "$bad_hops/chains.tsv"
echo "create_clock -name clk -period 1000 [get_ports clk]" > "$bad_hops/clock.sdc"
expect_failure scan_hops "no instance no_such_flop in the layout" \
  env LAYOUT=tests/cases/bad_placement.def CHAINS="$bad_hops/chains.tsv" SDC="$bad_hops/clock.sdc" OUT="$bad_hops/hops" $openroad scripts/scan_hops.tcl
# A stage log whose repair count line stands outside a labelled repair step
label_logs="$build/reports/check_cases/hold_logs_label"
rm -rf "$label_logs"
mkdir -p "$label_logs"
printf 'REPAIR BEGIN stage=tree mode=scan-free kind=hold\n[INFO RSZ-0032] Inserted 5 hold buffers.\nREPAIR END stage=tree mode=scan-free kind=hold hold_buffers=5 functional=5 scan_shift=0 removed=0\n[INFO RSZ-0032] Inserted 7 hold buffers.\n' > "$label_logs/4_cts.log"
for log in 5_route.log 5_trim.log 6_eco.log; do cp "$label_logs/4_cts.log" "$label_logs/$log"; done
expect_failure hold_buffers_label "unlabelled repair count line" \
  python3 scripts/hold_buffers.py "$label_logs"
# A functional ECO log whose steps carry another stage's label
eco_logs="$build/reports/check_cases/hold_logs_eco"
rm -rf "$eco_logs"
mkdir -p "$eco_logs"
printf 'REPAIR BEGIN stage=tree mode=scan-free kind=hold\n[INFO RSZ-0032] Inserted 5 hold buffers.\nREPAIR END stage=tree mode=scan-free kind=hold hold_buffers=5 functional=5 scan_shift=0 removed=0\n' > "$eco_logs/4_cts.log"
sed 's/stage=tree/stage=route/' "$eco_logs/4_cts.log" > "$eco_logs/5_route.log"
sed 's/stage=tree/stage=trim/' "$eco_logs/4_cts.log" > "$eco_logs/5_trim.log"
sed 's/stage=tree/stage=eco/' "$eco_logs/4_cts.log" > "$eco_logs/6_eco.log"
cp "$eco_logs/5_route.log" "$eco_logs/eco_gate_counters.log"
expect_failure hold_buffers_eco "step labelled stage=route in the eco_gate_counters log" \
  python3 scripts/hold_buffers.py "$eco_logs" --eco "eco_gate_counters=$eco_logs/eco_gate_counters.log"
# One flop straight into four input pins of an SRAM clocked 40 ps late, without wires: hold at FF
# under the SRAM margin
bad_sram="$build/reports/check_cases/sram_hold"
mkdir -p "$bad_sram"
{
  echo "module saluzzo_icp (clk, d, dft_scan_en);"
  echo "  input clk, d, dft_scan_en;"
  echo "  wire q, zero;"
  echo "  SDFHx1_ASAP7_75t_R flop (.CLK(clk), .D(d), .SI(d), .SE(dft_scan_en), .QN(q));"
  echo "  TIELOx1_ASAP7_75t_R tie (.L(zero));"
  printf "  fakeram7_2048x39 ram (.clk(clk), .we_in(q), .ce_in(q), .addr_in({"
  printf "zero%.0s," $(seq 1 10); printf "q}), .wd_in({"
  printf "zero%.0s," $(seq 1 38); echo "q}));"
  echo "endmodule"
} > "$bad_sram/one_flop.v"
{
  echo "create_clock -name clk -period 1000 [get_ports clk]"
  echo "set_clock_uncertainty -hold 8 [all_clocks]"
  echo "set_timing_derate -early 0.95"
  echo "set_timing_derate -late 1.05"
  echo "set_input_delay -min 0 -clock clk [get_ports {d dft_scan_en}]"
  echo "set_clock_latency 40 [get_pins ram/clk]"
} > "$bad_sram/one_flop.sdc"
expect_failure sram_hold "hold into an SRAM pin under" \
  env NETLIST="$bad_sram/one_flop.v" SPEF=none SDC="$bad_sram/one_flop.sdc" TABLE="$bad_sram/table.txt" $openroad scripts/sram_hold.tcl
expect_failure stage_slack "stage slack spread" \
  env NETLIST=tests/cases/bad_stage_slack.v SPEF=tests/cases/bad_stage_slack.spef SDC=tests/cases/bad_stage_slack.sdc \
  TABLE="$build/reports/check_cases/stage_slack.txt" $openroad scripts/stage_slack.tcl

# The SS view with the clock-to-output of map_ready 50 ps late, beside the build's other views
views=${VIEWS:-$build/views}
bad_views="$build/reports/check_cases/views"
mkdir -p "$bad_views"
for view in saluzzo_icp.v saluzzo_icp_nominal_rc.spef saluzzo_icp.lef; do
  ln -sf "$(cd "$views" && pwd)/$view" "$bad_views/$view"
done
if python3 scripts/shift_liberty_arc.py --pin map_ready --shift 50 "$views/saluzzo_icp_ss.lib" "$bad_views/saluzzo_icp_ss.lib"; then
  expect_failure check_views "ss map_ready clock to output, late: .* differs by" \
    env VIEWS="$bad_views" CORNERS=ss WORK="$build/reports/check_cases/check_views" $openroad scripts/check_views.tcl
else
  echo "MISS check_views has no bad view"
  failed=1
fi

# A rebuild whose release 1.3 netlist differs by one byte from the table's
bad_sums="$build/reports/check_cases/release_checksums"
rm -rf "$bad_sums"
mkdir -p "$bad_sums/stamps" "$bad_sums/synth" "$bad_sums/pnr" "$bad_sums/views" "$bad_sums/gate_counters/pnr" "$bad_sums/gate_counters/views"
for stamp in synth final eco_final; do echo "THREADS=8 case" > "$bad_sums/stamps/$stamp.stamp"; done
for file in synth/saluzzo_icp.v pnr/7_final.def pnr/7_final.v views/saluzzo_icp.func.sdc views/saluzzo_icp.shift.sdc \
  gate_counters/pnr/7_final.def gate_counters/pnr/7_final.v gate_counters/views/saluzzo_icp.func.sdc gate_counters/views/saluzzo_icp.shift.sdc; do
  echo "$file" > "$bad_sums/$file"
done
python3 scripts/release_checksums.py --build "$bad_sums" --table "$bad_sums/table.tsv" --write --source "a check case" > /dev/null
echo "changed" >> "$bad_sums/gate_counters/pnr/7_final.v"
expect_failure release_checksums "release_1_3 gate_counters/pnr/7_final.v differs" \
  python3 scripts/release_checksums.py --build "$bad_sums" --table "$bad_sums/table.tsv"

# The grade's constraints with clk left at 900 ps, against those its generator writes
bad_grade="$build/reports/check_cases/grade_sdc"
mkdir -p "$bad_grade"
sed 's/^create_clock -name clk -period 909 /create_clock -name clk -period 900 /' constraints/saluzzo_icp_fast.func.sdc > "$bad_grade/fast.func.sdc"
expect_failure grade_sdc "^+create_clock -name clk -period 909" \
  sh -c "python3 scripts/grade_sdc.py constraints/saluzzo_icp.func.sdc 909 3636 | diff -u $bad_grade/fast.func.sdc -"

# Release 1.3's commit against an older one, whose sources lack the ECO
expect_failure release_inputs "eco/gate_counters/rtl.patch" \
  make --no-print-directory check-release-inputs RELEASE_1_3=dd4c427

exit $failed
