#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

# HAND-OFF CHECKS
# The routed-top pin check, the SDC read-back, the view comparison and the
# spare list, each on a bad copy of its input. They run alone, on the
# hand-off's own files.
if [ "${1:-}" = handoff ]; then
  flow=${FLOW_DIR:-build/flow}
  sdc_dir=${SDC_DIR:-$flow/pcl/sdc}
  port_work=${PORT_WORK:-$flow/pcl/ports}
  python=${PYTHON:-python3}
  work=$flow/pcl/handoff_tests
  rm -rf "$work"
  mkdir -p "$work"
  failures=0

  expect_fault() {
    local name=$1 pattern=$2 log=$3 status=$4
    if [ "$status" -ne 0 ] && grep -Eq -- "$pattern" "$log"; then
      echo "ok    $name: fails with '$(grep -Em1 -- "$pattern" "$log")'"
    else
      echo "FAULT $name: the check did not fail with '$pattern' (exit $status)"
      failures=$((failures + 1))
    fi
  }

  # result_valid moved from the south edge to the north edge
  "$python" - "$flow/pcl/final.def" "$work/moved_pin.def" <<'EOF'
import re, sys
text = open(sys.argv[1]).read()
height = int(re.search(r"^DIEAREA \( \S+ \S+ \) \( \S+ (\S+) \) ;", text, re.M).group(1))
entry = re.compile(r"(- result_valid \+ NET result_valid .*?\+ (?:PLACED|FIXED) \( (\d+) )(\d+)( \) N ;)", re.S)
moved, count = entry.subn(lambda match: f"{match.group(1)}{height - int(match.group(3))}{match.group(4)}", text, count=1)
if count != 1:
    sys.exit("no south pin result_valid in the DEF")
open(sys.argv[2], "w").write(moved)
EOF
  CHECK_ROUTED=1 LEVEL=pcl CHECK_DEF=$work/moved_pin.def \
    CHECK_LEFS="$flow/pcl_search/pcl_search.lef $flow/pcl_encoder/pcl_encoder.lef" \
    ${OPENROAD:-openroad} -no_splash -exit flow/check_floorplan.tcl > "$work/moved_pin.log" 2>&1
  expect_fault "routed pin on the wrong edge" "FAULT pins: result_valid is on the top edge" "$work/moved_pin.log" $?

  # The chain map with chain 0's first two flops swapped
  awk '$1 == "0" && $2 == "0" { first = $0; next }
       $1 == "0" && $2 == "1" { $2 = 0; print; $0 = first; $2 = 1 } { print }' \
    "$flow/pcl/scan_chains.txt" > "$work/swapped_map.txt"
  CHECK_ROUTED=1 LEVEL=pcl CHECK_DEF=$flow/pcl/final.def CHECK_MAP=$work/swapped_map.txt \
    CHECK_LEFS="$flow/pcl_search/pcl_search.lef $flow/pcl_encoder/pcl_encoder.lef" \
    ${OPENROAD:-openroad} -no_splash -exit flow/check_floorplan.tcl > "$work/swapped_map.log" 2>&1
  expect_fault "scan chain against a wrong map" "FAULT chains: .*/SI takes latch u_search3/scan_out\[0\], not " "$work/swapped_map.log" $?

  # A written SDC with a constraint on a port that the netlist lacks
  { cat "$sdc_dir/pcl_search_func.sdc"; echo "set_input_delay 100 -clock clk [get_ports no_such_port]"; } > "$work/bad.sdc"
  LEVEL=pcl_search CHECK_CORNER=slow CHECK_NETLIST=$flow/pcl_search/final.v CHECK_SDC=$work/bad.sdc CHECK_VIEWS= CHECK_SPEF= \
    ${STA:-sta} -no_init -no_splash -exit flow/read_sdc_check.tcl > "$work/bad_sdc.log" 2>&1
  expect_fault "SDC read back with an unknown port" "FAULT read_sdc: .*no_such_port" "$work/bad_sdc.log" $?

  # The flat design's hold slack at one key pin 20 ps worse than the view's
  mkdir -p "$work/ports"
  cp "$port_work"/view_*.txt "$port_work"/flat_*.txt "$work/ports/"
  awk '$1 == "key_dst_addr[0]" { $4 = $4 - 20 } { print }' "$port_work/flat_slow.txt" > "$work/ports/flat_slow.txt"
  "$python" flow/port_compare.py compare --work "$work/ports" --corners slow fast typical --tolerance 10 \
    --report "$work/ports/report.rst" > "$work/ports.log" 2>&1
  expect_fault "view against flat timing" "key_dst_addr\[0\] hold slack" "$work/ports/report.rst" $?

  # A spare NAND2 of pcl_search whose output drives a net
  cat > "$work/used_spare.tcl" <<'EOF'
read_db $::env(SPARE_DB)
set block [ord::get_db_block]
set names [lsort [lmap inst [$block getInsts] {
  expr {[string match spare_*_nand2_* [$inst getName]] ? [$inst getName] : [continue]}}]]
set inst [$block findInst [lindex $names 0]]
$inst setDoNotTouch 0
[$inst findITerm Y] connect [odb::dbNet_create $block spare_in_use]
write_db $::env(BAD_DB)
EOF
  SPARE_DB=$flow/pcl_search/final.odb BAD_DB=$work/used_spare.odb \
    env $PNR_RUN "$work/used_spare.tcl" > "$work/used_spare_copy.log" 2>&1
  LEVEL=pcl_search SPARE_DB=$work/used_spare.odb SPARE_LIST=$work/used_spare.csv \
    env $PNR_RUN flow/spare_list.tcl > "$work/used_spare.log" 2>&1
  expect_fault "spare in use" "FAULT spares pcl_search: spare_.*/Y drives spare_in_use" "$work/used_spare.log" $?

  echo "$failures of 5 bad hand-off inputs passed the checks"
  [ "$failures" -eq 0 ]
  exit
fi

work=build/flow/pcl_search/check_tests
netlist=build/synth/pcl_search/synth.v
sdc=constraints/pcl_search_func.sdc
rm -rf "$work"
mkdir -p "$work"
failures=0

stage() {
  local dir=$1 stage=$2 constraints=$3
  LEVEL=pcl_search STAGE=$stage RUN_DIR=$dir THREADS=4 NETLIST=$netlist SDC=$constraints \
    env $PNR_RUN flow/run_stage.tcl > "$dir/$stage.log" 2>&1
}

expect_failure() {
  local name=$1 log=$2 pattern=$3 status=$4
  if [ "$status" -ne 0 ] && grep -q "$pattern" "$log"; then
    echo "ok    $name: fails with '$(grep -m1 "$pattern" "$log" | sed 's/^FLOW-FAIL //')'"
  else
    echo "FAULT $name: the flow did not fail with '$pattern' (exit $status)"
    failures=$((failures + 1))
  fi
}

# A constraint that matches nothing
mkdir -p "$work/sdc"
{ cat "$sdc"; echo "set_output_delay 0 -clock clk [get_ports no_such_port]"; } > "$work/sdc/bad.sdc"
stage "$work/sdc" floorplan "$work/sdc/bad.sdc"
expect_failure "constraint matching nothing" "$work/sdc/floorplan.log" "FLOW-FAIL constraint" $?

# An unconstrained endpoint: the match port loses its output delays
mkdir -p "$work/endpoint"
grep -v "match_\*" "$sdc" > "$work/endpoint/bad.sdc"
stage "$work/endpoint" floorplan "$work/endpoint/bad.sdc" \
  && stage "$work/endpoint" pdn "$work/endpoint/bad.sdc" \
  && stage "$work/endpoint" global_place "$work/endpoint/bad.sdc"
expect_failure "unconstrained endpoint" "$work/endpoint/global_place.log" "unconstrained endpoint match_" $?

# An illegal macro: the first SRAM is turned by 90 degrees after the grid
mkdir -p "$work/macro"
cp "$work/endpoint/pdn.odb" "$work/macro/floorplan.odb"
cat > "$work/macro/turn.tcl" <<'EOF'
read_db $::env(RUN_DIR)/floorplan.odb
set inst [lindex [lsort [lmap inst [[ord::get_db_block] getInsts] {
  expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]}}]] 0]
set inst [[ord::get_db_block] findInst $inst]
$inst setPlacementStatus PLACED
$inst setOrient R90
$inst setPlacementStatus FIRM
write_db $::env(RUN_DIR)/pdn.odb
EOF
RUN_DIR=$work/macro env $PNR_RUN "$work/macro/turn.tcl" > "$work/macro/turn.log" 2>&1
stage "$work/macro" global_place "$sdc"
expect_failure "macro turned by 90 degrees" "$work/macro/global_place.log" "FLOW-FAIL macro" $?

# An unconnected supply: placement on a floorplan without its grid
mkdir -p "$work/grid"
cp "$work/endpoint/floorplan.odb" "$work/grid/pdn.odb"
stage "$work/grid" global_place "$sdc"
expect_failure "supply without a grid" "$work/grid/global_place.log" "FLOW-FAIL grid" $?

echo "$failures of 4 bad inputs passed the flow's checks"
[ "$failures" -eq 0 ]
