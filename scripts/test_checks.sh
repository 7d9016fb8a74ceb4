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

case_logs="$build/reports/check_cases"
. scripts/expect_failure.sh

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

# A rebuild whose final DEF differs by one byte from the table's
bad_sums="$build/reports/check_cases/release_checksums"
rm -rf "$bad_sums"
for stamp in stamps/synth stamps/final; do
  mkdir -p "$bad_sums/$(dirname $stamp)"
  echo "THREADS=8 case" > "$bad_sums/$stamp.stamp"
done
for file in synth/saluzzo_icp.v pnr/7_final.def pnr/7_final.v views/saluzzo_icp.func.sdc views/saluzzo_icp.shift.sdc \
  views/saluzzo_icp_spares.tsv; do
  mkdir -p "$bad_sums/$(dirname $file)"
  echo "$file" > "$bad_sums/$file"
done
python3 scripts/release_checksums.py --build "$bad_sums" --table "$bad_sums/table.tsv" --write --releases release_1_7 \
  --source "a check case" > /dev/null
echo "changed" >> "$bad_sums/pnr/7_final.def"
expect_failure release_checksums_release_1_7 "release_1_7 pnr/7_final.def differs" \
  python3 scripts/release_checksums.py --build "$bad_sums" --table "$bad_sums/table.tsv" --releases release_1_7
# A table that holds no row of the release named
grep "^#" "$bad_sums/table.tsv" > "$bad_sums/no_rows.tsv"
expect_failure release_checksums_no_rows "holds no rows of release_1_7" \
  python3 scripts/release_checksums.py --build "$bad_sums" --table "$bad_sums/no_rows.tsv" --releases release_1_7

# The grade's constraints with clk left at 900 ps, against those its generator writes
bad_grade="$build/reports/check_cases/grade_sdc"
mkdir -p "$bad_grade"
sed 's/^create_clock -name clk -period 909 /create_clock -name clk -period 900 /' constraints/saluzzo_icp_fast.func.sdc > "$bad_grade/fast.func.sdc"
expect_failure grade_sdc "^+create_clock -name clk -period 909" \
  sh -c "python3 scripts/grade_sdc.py constraints/saluzzo_icp.func.sdc 909 3636 | diff -u $bad_grade/fast.func.sdc -"

# Hold buffer split: a hold buffer into the scan input of a flop that no chain holds, and the same
# buffer with its output left open
bad_split="$build/reports/check_cases/hold_split"
rm -rf "$bad_split"
mkdir -p "$bad_split/logs" "$bad_split/pnr" "$bad_split/reports"
cp "$eco_logs/4_cts.log" "$eco_logs/5_route.log" "$eco_logs/5_trim.log" "$eco_logs/6_eco.log" "$bad_split/logs/"
{
  echo "VERSION 5.8 ;"
  echo "DIVIDERCHAR \"/\" ;"
  echo "BUSBITCHARS \"[]\" ;"
  echo "DESIGN saluzzo_icp ;"
  echo "UNITS DISTANCE MICRONS 1000 ;"
  echo "DIEAREA ( 0 0 ) ( 10000 10000 ) ;"
  echo "COMPONENTS 3 ;"
  echo "    - a0 SDFHx1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;"
  echo "    - b0 SDFHx1_ASAP7_75t_R + PLACED ( 3024 1080 ) N ;"
  echo "    - hold1 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 5076 1080 ) N ;"
  echo "END COMPONENTS"
  echo "PINS 4 ;"
  for port in clk d dft_scan_en "dft_scan_in[0]"; do
    echo "    - $port + NET $port + DIRECTION INPUT + USE SIGNAL ;"
  done
  echo "END PINS"
  echo "NETS 6 ;"
  echo "    - clk ( PIN clk ) ( a0 CLK ) ( b0 CLK ) + USE CLOCK ;"
  echo "    - d ( PIN d ) ( a0 D ) ( b0 D ) + USE SIGNAL ;"
  echo "    - dft_scan_en ( PIN dft_scan_en ) ( a0 SE ) ( b0 SE ) + USE SIGNAL ;"
  echo "    - dft_scan_in[0] ( PIN dft_scan_in[0] ) ( a0 SI ) + USE SIGNAL ;"
  echo "    - q0 ( a0 QN ) ( hold1 A ) + USE SIGNAL ;"
  echo "    - h1 ( hold1 Y ) ( b0 SI ) + USE SIGNAL ;"
  echo "END NETS"
  echo "END DESIGN"
} > "$bad_split/pnr/7_final.def"
sed 's/( hold1 Y ) ( b0 SI )/( hold1 Y )/' "$bad_split/pnr/7_final.def" > "$bad_split/pnr/open.def"
echo "set_case_analysis 0 [get_ports dft_scan_en]" > "$bad_split/pnr/7_final_views.sdc"
printf 'chain\tposition\tclock\tinstance\n0\t0\tclk\ta0\n' > "$bad_split/reports/scan_chains.tsv"
printf 'chain\tposition\tclass\tlaunch_gate\tcapture_gate\thold_buffers\tother_buffers\tcapture_minus_launch_ps\n0\t0\tfrom scan-in port\t-\troot:clk\t0\t0\t0.0\n' \
  > "$bad_split/reports/scan_hops_ff.tsv"
expect_failure hold_split_hop "no hop class for b0/SI" \
  python3 scripts/hold_buffers.py "$bad_split/logs" "$bad_split/pnr/7_final.def"
expect_failure hold_split_open "hold buffer hold1 ends open" \
  python3 scripts/hold_buffers.py "$bad_split/logs" "$bad_split/pnr/open.def" --sdc "$bad_split/pnr/7_final_views.sdc"

# Bad copies of the placed layout and spare list, made afresh from them on every run.
# SPARE_DEF and SPARE_LIST can point at another layout. Where either file is missing, every case misses.
spare_def=${SPARE_DEF:-$build/pnr/3_place.def}
spare_list=${SPARE_LIST:-$build/reports/spare_cells.tsv}
bad_spares="$build/reports/check_cases/spares"
mkdir -p "$bad_spares"
spare_check="python3 scripts/check_spares.py --plan flow/spare_plan.tsv $lefs --lef ${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}/lef/asap7sc7p5t_28_SL_1x_220121a.lef"
if $spare_check --def "$spare_def" --list "$spare_list" > "$bad_spares/unchanged.log" 2>&1; then
  echo "ok   spares_unchanged passes on $spare_def"
else
  echo "MISS spares_unchanged fails on the layout the cases start from, see $bad_spares/unchanged.log"
  failed=1
fi

# expect_failure sets name and message, so the case keeps its own
spare_case() {
  case_name=$1
  case_message=$2
  shift 2
  if python3 tests/cases/spare_cases.py "$@" --def "$spare_def" --list "$spare_list" --out "$bad_spares/$case_name" \
    > "$bad_spares/$case_name.case.log" 2>&1; then
    expect_failure "spares_$case_name" "$case_message" \
      $spare_check --def "$bad_spares/$case_name.def" --list "$bad_spares/$case_name.tsv"
  else
    echo "MISS spares_$case_name has no bad layout: $(tail -1 "$bad_spares/$case_name.case.log")"
    failed=1
  fi
  rm -f "$bad_spares/$case_name.def"
}

spare_case tie_off "spare_c00_logic_3 input A is on net .*, not on a tie of cluster 0" tie_off spare_c00_logic_3 --pin A
spare_case output_load "spare_c00_logic_3 output Y drives net .* with [1-9][0-9]* other pins" output_load spare_c00_logic_3 --pin Y
spare_case short "cluster 0 holds 0 XOR2x2_ASAP7_75t_L, the plan gives 1" short spare_c00_logic_11
spare_case far_register "on cfg_clk lies .* beyond the reach of 20 um" far_register cfg_clk
spare_case shift "spare_c00_logic_3 placed at .*, the list gives" shift spare_c00_logic_3
spare_case tie_overload "tie net spare_c00_tie_net_[0-9]* carries 13 pins, the limit is 12" tie_overload spare_c00_logic_3 --pin A
spare_case gated_clock "spare_c00_flop_0 clock pin: net .* is driven by .*/GCLK" gated_clock spare_c00_flop_0
spare_case halo "spare_c00_logic_3 overlaps .* 2 um halo" halo spare_c00_logic_3
spare_case unfixed "spare_c00_logic_3 is PLACED, not FIXED" unfixed spare_c00_logic_3
spare_case garbled "component spare_c00_logic_3 .*: unreadable placement" garbled spare_c00_logic_3
spare_case resized "spare_c00_logic_3 is a NAND2x2_ASAP7_75t_L, the list gives NAND2x1_ASAP7_75t_L" resized spare_c00_logic_3
spare_case unlisted "spare_c00_logic_3 is in the layout but not listed" unlisted spare_c00_logic_3
spare_case wrong_clock "spare_c00_flop_0 clock pin reaches clk, the list gives cfg_clk" wrong_clock spare_c00_flop_0

# The floorplan and scan check on the placed layout, with the grade's settings: a spare
# flop left off the spare list, and a functional flop taken off its chain, must each count as a flop
# on no chain
grep -v "^spare_c00_flop_0	" "$spare_list" > "$bad_spares/unlisted_flop.tsv"
expect_failure floorplan_unlisted_spare "1 scan flops are on no chain" \
  env GRADE=fast SPARES=1 DEF="$spare_def" SPARE_LIST="$bad_spares/unlisted_flop.tsv" REPORT="$bad_spares/floorplan_unlisted.txt" \
  $openroad scripts/check_floorplan.tcl
python3 - "$spare_def" "$bad_spares/unchained.def" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
start = text.index("\nNETS ")
match = re.compile(r"\( (u_assoc_weight\S*\$_DFF_P_) SI \)").search(text, start)
if not match:
    sys.exit("no functional scan input to cut")
open(sys.argv[2], "w").write(text[:match.start()] + text[match.end():])
PY
expect_failure floorplan_unchained_flop "scan flops are on no chain" \
  env GRADE=fast SPARES=1 DEF="$bad_spares/unchained.def" SPARE_LIST="$spare_list" REPORT="$bad_spares/floorplan_unchained.txt" \
  $openroad scripts/check_floorplan.tcl
rm -f "$bad_spares/unchained.def"

# The placement check on the placed layout with one functional register unclocked
expect_failure place_check_unclocked "unclocked register" \
  make --no-print-directory BUILD="$build" place-check-case REGISTER='u_assoc_fetch.a0_valid*'

exit $failed
