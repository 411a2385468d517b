#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

flow=${FLOW_DIR:-build/flow}
work=${CHECK_DIR:-build/checks}/own
openroad=${OPENROAD:?OPENROAD must name the timer used by the floorplan check}
python=${PYTHON:-python3}
slvt_limit=${SLVT_LIMIT:?SLVT_LIMIT must give the largest SLVT share in percent}
channel_limit=${CHANNEL_LIMIT:?CHANNEL_LIMIT must give the widest plain channel in um}
ir_limit=${IR_LIMIT:?IR_LIMIT must give the static IR drop of a partition and the top together in percent}
grades=${GRADES:?GRADES must list the speed grades}
signoff_dir=${SIGNOFF_DIR:-build/signoff}
stage=${CHECK_STAGE:-final}
levels=${LEVELS:-pcl_search pcl_encoder pcl}
mkdir -p "$work"
faults=0

# FLOORPLAN
# The placement check of the flow, run on the final DEF: outline, columns and
# channels, macro orientation, keep-outs, utilization, scan, pins and layers.
floorplan() {
  local level=$1 def=$2 lefs="" map=""
  local log=$work/floorplan_$level.log
  if [ ! -f "$def" ]; then
    echo "FAULT floorplan $level: no final layout ($def)"
    return 1
  fi
  if [ "$level" = pcl ]; then
    lefs="$flow/pcl_search/pcl_search.lef $flow/pcl_encoder/pcl_encoder.lef"
    if [ "$stage" = final ]; then
      map=$flow/pcl/scan_chains.txt
    fi
    for lef in $lefs; do
      if [ ! -f "$lef" ]; then
        echo "FAULT floorplan $level: no partition view ($lef)"
        return 1
      fi
    done
  fi
  LEVEL=$level CHECK_DEF=$def CHECK_LEFS="$lefs" CHECK_MAP="$map" "$openroad" -no_splash -exit flow/check_floorplan.tcl > "$log" 2>&1
  local status=$?
  grep -E "^(ok|FAULT)" "$log" | sed "s/^\(ok   \|FAULT\) /\1 floorplan $level: /"
  if [ $status -ne 0 ] || ! grep -q "^check_floorplan $level: 0 faults" "$log"; then
    grep -q "^check_floorplan" "$log" || { echo "FAULT floorplan $level: the check did not finish, see $log"; tail -n 5 "$log"; }
    return 1
  fi
}

for level in $levels; do
  floorplan "$level" "$flow/$level/$stage.def" || faults=$((faults + 1))
  if [ "$level" = pcl ]; then
    "$python" scripts/channels.py --def "$flow/pcl/$stage.def" --limit "$channel_limit" \
      --lef "$flow/pcl_search/pcl_search.lef" --lef "$flow/pcl_encoder/pcl_encoder.lef" || faults=$((faults + 1))
  fi
  "$python" scripts/slvt_share.py --level "$level" --limit "$slvt_limit" "$flow/$level/$stage.v" \
    || faults=$((faults + 1))
done

# IR DROP
# Both grades judge the same layout, each at its own power and against its
# own split of the limit. The released grade's configurations carry the
# level's name alone, the other's end in the grade.
config() {
  if [ "$2" = 1060 ]; then echo "$1"; else echo "$1_$2"; fi
}
for grade in $grades; do
  runs=()
  for level in $levels; do
    name=$(config "$level" "$grade")
    runs+=(--level "$name" "signoff/$name.limits.toml" "$flow/$level/$stage.def" "$signoff_dir/$name/report.json")
  done
  "$python" scripts/ir_split.py --grade "$grade" --top "$(config pcl "$grade")" --total "$ir_limit" "${runs[@]}" \
    || faults=$((faults + 1))
done

echo "own checks: $faults faults"
[ $faults -eq 0 ]
