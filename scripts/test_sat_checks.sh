#!/bin/sh
set -u
build=${BUILD:-build}
platform=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
fix="$build/saturation_flag"
layout="$fix/pnr/7_final.def"
netlist="$fix/pnr/7_final.v"
spare_list="$build/spares/reports/spare_cells.tsv"
release_chains="$build/spares/reports/scan_chains.tsv"
used=eco/saturation_flag/spares_used.tsv
insertions=eco/saturation_flag/chain_insertions.tsv
cases="$build/reports/check_cases/saturation_flag"
rm -rf "$cases"
mkdir -p "$cases"
lefs=""
for lef in asap7_tech_1x_201209 asap7sc7p5t_28_R_1x_220121a asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a \
  fakeram7_2048x39 fakeram_256x128; do
  lefs="$lefs --lef $platform/lef/$lef.lef"
done
openroad="openroad -exit -no_init -no_splash"
spare_check="python3 scripts/check_spares.py --plan flow/spare_plan.tsv $lefs"
floorplan="env BUILD=$fix GRADE=fast SPARES=1 SPARE_LIST=$spare_list USED_SPARES=$used"
failed=0

case_logs="$cases"
. scripts/expect_failure.sh

# Without the fix's build and release 1.5's reports every case misses
for file in "$layout" "$netlist" "$spare_list" "$release_chains"; do
  if [ ! -f "$file" ]; then
    echo "MISS every case: $file is missing"
    exit 1
  fi
done

# SPARE CHECK
# The layout as it is must pass with the used spares, and fail without them
if $spare_check --def "$layout" --list "$spare_list" --used "$used" > "$cases/spares_unchanged.log" 2>&1; then
  echo "ok   spares_unchanged passes on $layout"
else
  echo "MISS spares_unchanged fails on the layout the cases start from, see $cases/spares_unchanged.log"
  failed=1
fi
expect_failure spares_without_used "spare_c19_flop_0 input D is on net eco_sat_lane_next, .* not on a tie of cluster 19" \
  $spare_check --def "$layout" --list "$spare_list"

# expect_failure sets name and message, so the case keeps its own
spare_case() {
  case_name=$1
  case_message=$2
  shift 2
  if python3 tests/cases/spare_cases.py "$@" --def "$layout" --list "$spare_list" --out "$cases/$case_name" \
    > "$cases/$case_name.case.log" 2>&1; then
    expect_failure "spares_$case_name" "$case_message" \
      $spare_check --def "$cases/$case_name.def" --list "$cases/$case_name.tsv" --used "$used"
  else
    echo "MISS spares_$case_name has no bad layout: $(tail -1 "$cases/$case_name.case.log")"
    failed=1
  fi
  rm -f "$cases/$case_name.def"
}

spare_case used_tied "used spare spare_c19_logic_3 input A is still on tie net spare_c19_tie_net_0" \
  retie spare_c19_logic_3 --pin A
spare_case used_open_output "used spare spare_c19_logic_3 output Y drives no load" open_output spare_c19_logic_3 --pin Y
spare_case used_flop_open_output "used spare spare_c19_flop_1 output QN drives no load" open_output spare_c19_flop_1 --pin QN
spare_case unused_wired "spare_c00_logic_3 output Y drives net .* with [1-9][0-9]* other pins" output_load spare_c00_logic_3 --pin Y
spare_case unused_tie_off "spare_c19_logic_4 input A is on net .*, not on a tie of cluster 19" tie_off spare_c19_logic_4 --pin A

# A wired spare left off the used list
grep -v "^spare_c19_logic_3	" "$used" > "$cases/used_short.tsv"
expect_failure spares_unlisted_used "spare_c19_logic_3 input A is on net eco_sat_ring_enable, .* not on a tie of cluster 19" \
  $spare_check --def "$layout" --list "$spare_list" --used "$cases/used_short.tsv"

# A used spare listed with another cell
sed 's/^\(spare_c19_logic_3\t\)NAND2x1_ASAP7_75t_L/\1NOR2x1_ASAP7_75t_L/' "$used" > "$cases/used_cell.tsv"
expect_failure spares_used_cell "spare_c19_logic_3 is a NOR2x1_ASAP7_75t_L of cluster 19, the spare list gives NAND2x1_ASAP7_75t_L" \
  $spare_check --def "$layout" --list "$spare_list" --used "$cases/used_cell.tsv"

# FLOORPLAN AND SCAN CHECK
# The placed layout's rules on the final layout fail on the fill alone
expect_failure floorplan_final_as_placed "band west is .* full, limit 65%" \
  $floorplan DEF="$layout" REPORT="$cases/floorplan_as_placed.txt" $openroad scripts/check_floorplan.tcl

# A functional flop and a used spare flop, each taken off chain 5 with the chain closed behind it
unchain_case() {
  case_name=$1
  case_message=$2
  flop=$3
  if python3 tests/cases/unchain_flop.py "$flop" --def "$layout" --out "$cases/$case_name.def" > "$cases/$case_name.case.log" 2>&1; then
    expect_failure "floorplan_$case_name" "$case_message" \
      $floorplan STAGE=final DEF="$cases/$case_name.def" REPORT="$cases/$case_name.txt" $openroad scripts/check_floorplan.tcl
  else
    echo "MISS floorplan_$case_name has no bad layout: $(tail -1 "$cases/$case_name.case.log")"
    failed=1
  fi
  rm -f "$cases/$case_name.def"
}

unchain_case unchained_flop "1 scan flops are on no chain" 'u_accumulate.g_lane\[6\].acc_lane_term\[34\]$_DFF_P_'
unchain_case unchained_used_flop "1 scan flops are on no chain" spare_c19_flop_1
grep -q "used spares: 16, their flops spare_c19_flop_0 on chain 5, spare_c19_flop_1 on no chain" "$cases/unchained_used_flop.txt" ||
  { echo "MISS floorplan_unchained_used_flop does not name the used flop off its chain"; failed=1; }

# SCAN TABLE AND SCAN RUN
python3 scripts/eco_scan_chains.py --chains "$release_chains" --insertions "$insertions" > "$cases/scan_chains.tsv" 2> /dev/null ||
  { echo "MISS scan_table has no table to start from"; failed=1; }
awk -F'\t' 'BEGIN { OFS = "\t" } NR == 1 { print; next } $4 == "spare_c19_flop_1" { next } $1 != chain { chain = $1; position = 0 } { $2 = position++; print }' \
  "$cases/scan_chains.tsv" > "$cases/scan_chains_omitted.tsv"
expect_failure scan_sim_omitted "chain 5: 2095 flops in the netlist, 2094 in the report" \
  sh tools/sim_scan.sh "$cases/scan_omitted" "$netlist" "$cases/scan_chains_omitted.tsv"
expect_failure scan_sim_release_table "chain 5: 2095 flops in the netlist, 2093 in the report" \
  sh tools/sim_scan.sh "$cases/scan_release" "$netlist" "$release_chains"

printf 'chain\tafter\tinstance\n5\tno_such_flop\tspare_c19_flop_0\n' > "$cases/insertions_missing.tsv"
expect_failure scan_table_missing_after "chain 5 holds no_such_flop 0 times, not once" \
  python3 scripts/eco_scan_chains.py --chains "$release_chains" --insertions "$cases/insertions_missing.tsv"

# SPARE VIEW
sed 's/^\(spare_c00_flop_0\t.*\)\tFS$/\1\tN/' "$build/spares/views/saluzzo_icp_spares.tsv" > "$cases/view_flipped.tsv"
expect_failure spare_view_flipped "spare_c00_flop_0 is FS, .* gives N" \
  python3 scripts/eco_spare_view.py --def "$layout" --list "$spare_list" --used "$used" --view "$cases/view_flipped.tsv"

exit $failed
