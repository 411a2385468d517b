#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

work=${CHECK_DIR:?CHECK_DIR must name the self-test folder}
flow=${FLOW_DIR:?FLOW_DIR must name the layout folder}
python=${PYTHON:-python3}
make_command=${MAKE:-make}
rm -rf "$work"
mkdir -p "$work"
tests=0
failures=0

# The final results where they exist, else the placed ones
stage=final
[ -f "$flow/pcl/final.def" ] || stage=detail_place

# name, pattern that the failure must print, command
expect_fault() {
  local name=$1 pattern=$2
  shift 2
  local log=$work/$name.log
  tests=$((tests + 1))
  if "$@" > "$log" 2>&1; then
    echo "FAULT $name: the check passed a bad input"
    failures=$((failures + 1))
  elif grep -Eq -- "$pattern" "$log"; then
    echo "ok    $name: fails with '$(grep -Em1 -- "$pattern" "$log")'"
  else
    echo "FAULT $name: the check failed without '$pattern'; last lines of $log:"
    tail -n 5 "$log" | sed 's/^/    /'
    failures=$((failures + 1))
  fi
}

# SCAN SHIFT
# A stitched pcl_search with chain 1 cut at flop 5, and one with flops 3
# and 10 of chain 2 exchanged
scan_map=$flow/pcl_search/scan_chains.txt
scan_netlist=$flow/pcl_search/final.v
for fault in cut:1:5 swap:2:3:10; do
  kind=${fault%%:*}
  mkdir -p "$work/scan_$kind"
  "$python" scripts/scan_fault.py --map "$scan_map" --netlist "$scan_netlist" \
    --out "$work/scan_$kind/pcl_search.v" "--$kind" "${fault#*:}" > "$work/scan_$kind/fault.log" 2>&1
  expect_fault "scan_$kind" "breaks at flop (5|3) " \
    $make_command -s scan-sim CHECK_LEVELS=pcl_search FLOW_DIR="$flow" SCAN_WORK="$work/scan_$kind" \
    SCAN_OPTIONS="--netlist pcl_search=$work/scan_$kind/pcl_search.v"
done

# FOUR-STATE START
# The tag delay's valid pipeline without its reset
mkdir -p "$work/fourstate/rtl"
cp rtl/*.sv "$work/fourstate/rtl/"
"$python" scripts/drop_reset.py rtl/pcl_tag_delay.sv "$work/fourstate/rtl/pcl_tag_delay.sv" valid > "$work/fourstate/fault.log" 2>&1
expect_fault fourstate_reset "result_valid x" \
  $make_command -s fourstate FOURSTATE_RTL="$work/fourstate/rtl" FOURSTATE_WORK="$work/fourstate"

# TESTBENCH LATENCY
# The bench run with the key-to-result latency one cycle short and one cycle
# long, and from a folder without the latency file
bench=$work/bench
latency=$(awk '$1 == "latency_cycles" { print $2 }' tests/cases/latency.txt)
mkdir -p "$bench"
if [ -z "$latency" ]; then
  echo "FAULT bench_latency: no latency in tests/cases/latency.txt"
  failures=$((failures + 1))
elif ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Itb --top-module pcl_tb -j 4 \
    --Mdir "$bench/obj" -o pcl_tb tb/pcl_tb_pkg.sv rtl/*.sv sim/models/*.v tb/icg_model.sv tb/pcl_tb.sv \
    > "$bench/build.log" 2>&1; then
  echo "FAULT bench_latency: the bench does not build; see $bench/build.log"
  failures=$((failures + 1))
else
  bench_run() {
    "$bench/obj/pcl_tb" +test=first_access +hclk_phase_ps=650 +period_ns=0.943 "$@"
  }
  expect_fault bench_latency_early "no result after $((latency - 1)) cycles" \
    bench_run +latency_cycles=$((latency - 1))
  expect_fault bench_latency_late "result after $latency cycles, expected $((latency + 1))" \
    bench_run +latency_cycles=$((latency + 1))
  expect_fault bench_latency_missing "latency file tests/cases/latency.txt could not be read" \
    sh -c "cd '$bench' && exec obj/pcl_tb +test=first_access +period_ns=0.943"
fi

# ENCODER BENCH
# The encoder with clear_mode loaded in every cycle but the one of wr_pending,
# a mutant that no input of the top can tell from the design
mkdir -p "$work/encoder_bench/rtl"
cp rtl/*.sv "$work/encoder_bench/rtl/"
sed -i -E 's/^( *)if \(write_pending\)$/\1if (!write_pending)/' "$work/encoder_bench/rtl/pcl_encoder.sv"
if [ "$(diff rtl/pcl_encoder.sv "$work/encoder_bench/rtl/pcl_encoder.sv" | grep -c '^>')" != 1 ]; then
  echo "FAULT encoder_bench: not exactly one 'if (write_pending)' to change in rtl/pcl_encoder.sv"
  failures=$((failures + 1))
else
  expect_fault encoder_bench "BENCH FAIL after the first CLEAR" \
    $make_command -s encoder-bench ENCODER_BENCH_RTL="$work/encoder_bench/rtl" ENCODER_BENCH_WORK="$work/encoder_bench/run"
fi

# LABEL ORDER BENCH
# The encoder with the clock of every fine DP and SP entry's gate inverted, so
# that a held write changes the entry half a cycle early, before the key just
# ahead of its slot has taken the entry's label
mkdir -p "$work/label_bench/rtl"
cp rtl/*.sv "$work/label_bench/rtl/"
sed -i -E 's/^( *)\.clk       \(clk\),$/\1.clk       (!clk),/' "$work/label_bench/rtl/pcl_port_label.sv"
if [ "$(diff rtl/pcl_port_label.sv "$work/label_bench/rtl/pcl_port_label.sv" | grep -c '^>')" != 1 ]; then
  echo "FAULT label_bench: not exactly one entry gate clock to change in rtl/pcl_port_label.sv"
  failures=$((failures + 1))
else
  expect_fault label_bench "BENCH FAIL DP fine entry 0: key [0-9]+ before the slot" \
    $make_command -s label-bench LABEL_BENCH_RTL="$work/label_bench/rtl" \
    LABEL_BENCH_WORK="$work/label_bench/run"
fi

# SEARCH BENCH
# The search pipeline with leaf part 0 loaded whenever the command register
# holds a part-0 command, not at its claim; no input of the top's own bench
# told it from the design
mkdir -p "$work/search_bench/rtl"
cp rtl/*.sv "$work/search_bench/rtl/"
sed -i -E 's/\|\| \(write_claim_e15 && command_sel == SELECT_PART0\)/|| (command_sel == SELECT_PART0)/' \
  "$work/search_bench/rtl/pcl_leaf_stage.sv"
if [ "$(diff rtl/pcl_leaf_stage.sv "$work/search_bench/rtl/pcl_leaf_stage.sv" | grep -c '^>')" != 1 ]; then
  echo "FAULT search_bench: not exactly one part-0 load to change in rtl/pcl_leaf_stage.sv"
  failures=$((failures + 1))
else
  expect_fault search_bench "BENCH FAIL leaf rewritten by parts 1 and 2 alone" \
    $make_command -s search-bench SEARCH_BENCH_RTL="$work/search_bench/rtl" SEARCH_BENCH_WORK="$work/search_bench/run"
fi

# TABLE BENCH
# Every prefix code with its label bit ignored where the code's last 1 is
# that bit, as a care term that leaves out one code bit would do
mkdir -p "$work/table_bench/rtl"
cp rtl/*.sv "$work/table_bench/rtl/"
sed -i -E 's/^( *)assign care\[i\] = \|code\[i:0\];$/\1assign care[i] = |code[i:0] \&\& code[i:0] != (1 << i);/' \
  "$work/table_bench/rtl/pcl_prefix_match.sv"
if [ "$(diff rtl/pcl_prefix_match.sv "$work/table_bench/rtl/pcl_prefix_match.sv" | grep -c '^>')" != 1 ]; then
  echo "FAULT table_bench: not exactly one care term to change in rtl/pcl_prefix_match.sv"
  failures=$((failures + 1))
else
  expect_fault table_bench "BENCH FAIL level 1, codes from bit" \
    $make_command -s table-bench TABLE_BENCH_RTL="$work/table_bench/rtl" TABLE_BENCH_WORK="$work/table_bench/run"
fi

# FLAT TIMING
# The top's functional SDC with the core clock at 300 ps at both grades
mkdir -p "$work/flat/sdc"
cp constraints/pcl_func.sdc constraints/pcl_shift.sdc "$work/flat/sdc/"
sed -i -E 's/^(set clk_period \[dict get \{1060) 943 (1250) 800\}/\1 300 \2 300}/' "$work/flat/sdc/pcl_func.sdc"
if cmp -s constraints/pcl_func.sdc "$work/flat/sdc/pcl_func.sdc"; then
  echo "FAULT flat_timing: no core clock to change in constraints/pcl_func.sdc"
  failures=$((failures + 1))
else
  expect_fault flat_timing "FAULT flat timing: setup" \
    $make_command -s flat-timing FLAT_SDC_DIR="$work/flat/sdc" FLAT_WORK="$work/flat/run" FLAT_PAGE=
fi

# A partition's port budget that the page cannot read
mkdir -p "$work/flat/partition_sdc"
cp constraints/pcl_search_*.sdc constraints/pcl_encoder_*.sdc "$work/flat/partition_sdc/"
sed -i -E 's/^(set_input_delay .* -min) -15 (\[get_ports key_\*\])/\1 -1.5e1 \2/' "$work/flat/partition_sdc/pcl_encoder_func.sdc"
if cmp -s constraints/pcl_encoder_func.sdc "$work/flat/partition_sdc/pcl_encoder_func.sdc"; then
  echo "FAULT flat_timing_budget: no key budget to change in constraints/pcl_encoder_func.sdc"
  failures=$((failures + 1))
else
  expect_fault flat_timing_budget "cannot read the port delay" \
    $make_command -s flat-timing FLAT_PARTITION_SDC_DIR="$work/flat/partition_sdc" FLAT_WORK="$work/flat/budget" FLAT_PAGE=
fi

# A partition's port budget that its flat figures break: the encoder's keys
# asked for 200 ps of hold from the top
mkdir -p "$work/flat/broken_sdc"
cp constraints/pcl_search_*.sdc constraints/pcl_encoder_*.sdc "$work/flat/broken_sdc/"
sed -i -E 's/^(set_input_delay .* -min) -15 (\[get_ports key_\*\])/\1 200 \2/' "$work/flat/broken_sdc/pcl_encoder_func.sdc"
if cmp -s constraints/pcl_encoder_func.sdc "$work/flat/broken_sdc/pcl_encoder_func.sdc"; then
  echo "FAULT flat_timing_outside: no key budget to change in constraints/pcl_encoder_func.sdc"
  failures=$((failures + 1))
else
  expect_fault flat_timing_outside "FAULT flat timing: budget at .*u_encoder func key_\\*: .* against a -min of 200 ps" \
    $make_command -s flat-timing FLAT_PARTITION_SDC_DIR="$work/flat/broken_sdc" FLAT_WORK="$work/flat/outside" FLAT_PAGE=
fi

# OWN LAYOUT CHECKS
# At the top: u_search1 moved 10 um east, every cell made SLVT, and a
# sign-off report with 2.6% of drop
bad=$work/own/flow
mkdir -p "$bad/pcl" "$bad/pcl_search" "$bad/pcl_encoder" "$work/own/signoff/pcl"
cp "$flow/pcl_search/pcl_search.lef" "$bad/pcl_search/"
cp "$flow/pcl_encoder/pcl_encoder.lef" "$bad/pcl_encoder/"
"$python" scripts/move_instance.py "$flow/pcl/$stage.def" "$bad/pcl/final.def" u_search1 10 > "$work/own/fault.log" 2>&1
sed -E 's/_ASAP7_75t_(R|L) /_ASAP7_75t_SL /' "$flow/pcl/$stage.v" > "$bad/pcl/final.v"
digest=$(sha256sum "$bad/pcl/final.def" | cut -d' ' -f1)
printf '{"inputs": {"%s": "%s"}, "figures": {"ir_drop_pct": 2.6}}\n' "$bad/pcl/final.def" "$digest" \
  > "$work/own/signoff/pcl/report.json"
own_check() {
  $make_command -s own-checks CHECK_LEVELS=pcl CHECK_STAGE=final OWN_FLOW_DIR="$bad" \
    OWN_SIGNOFF_DIR="$work/own/signoff" OWN_WORK="$work/own"
}
expect_fault own_floorplan "FAULT floorplan pcl: macro: u_search1" own_check
for pattern in "FAULT channels" "FAULT slvt pcl" "FAULT ir pcl: 2.60%"; do
  tests=$((tests + 1))
  if grep -q "$pattern" "$work/own_floorplan.log"; then
    echo "ok    own checks: fail with '$(grep -m1 "$pattern" "$work/own_floorplan.log")'"
  else
    echo "FAULT own checks: no '$pattern' on the bad top"
    failures=$((failures + 1))
  fi
done
rm "$work/own/signoff/pcl/report.json"
expect_fault own_ir_missing "FAULT ir pcl: no sign-off report" own_check

# RELEASED TOP PINS
# The routed top with key_valid 1 um east of its released position
if [ -f "$flow/pcl/final.def" ]; then
  mkdir -p "$work/pins"
  "$python" - "$flow/pcl/final.def" "$work/pins/final.def" <<'MOVE'
import re, sys
text = open(sys.argv[1]).read()
start = text.index("\n    - key_valid + NET")
end = text.index(";", start)
pin = re.sub(r"\+ (PLACED|FIXED) \( (-?\d+) ", lambda m: f"+ {m.group(1)} ( {int(m.group(2)) + 1000} ", text[start:end], count=1)
open(sys.argv[2], "w").write(text[:start] + pin + text[end:])
MOVE
  expect_fault released_pins "FAULT released pins: key_valid" \
    $make_command -s check-pins-pcl FLOW_DIR="$flow" PINS_DEF="$work/pins/final.def"
else
  tests=$((tests + 1))
  echo "FAULT released_pins: no routed top in $flow to move a pin of"
  failures=$((failures + 1))
fi

# HOLD TRACE
# pcl_search with the output of its first hold buffer left unconnected, so
# that the buffer's chain ends at no pin
hold_flow=$work/hold/flow
mkdir -p "$hold_flow/pcl_search"
hold_buffer=$(grep -m1 -oE '^ *- hold[0-9]+ ' "$flow/pcl_search/$stage.def" | awk '{print $2}')
sed -E "s/ \( $hold_buffer Y \)//" "$flow/pcl_search/$stage.def" > "$hold_flow/pcl_search/final.def"
if [ -z "$hold_buffer" ] || [ "$(diff "$flow/pcl_search/$stage.def" "$hold_flow/pcl_search/final.def" | grep -c '^>')" != 1 ]; then
  tests=$((tests + 1))
  echo "FAULT hold_trace: not exactly one hold buffer output to cut in $flow/pcl_search/$stage.def"
  failures=$((failures + 1))
else
  expect_fault hold_trace "FAULT $hold_buffer is unclassified" \
    $make_command -s hold-report HOLD_LEVELS=pcl_search HOLD_FLOW_DIR="$hold_flow"
fi

# POWER BY LEVEL
# An activity file of 1,000 cycles at 800 ps that names the clock alone, and
# the same file said to span twice its length
mkdir -p "$work/power"
printf '%s\n' '(SAIFILE' '(SAIFVERSION "2.0")' '(DIRECTION "backward")' '(TIMESCALE 1 ps)' '(DURATION 800000)' \
  '(INSTANCE pcl_tb' '(INSTANCE dut' '(NET' '(clk (T0 400000) (T1 400000) (TX 0) (TC 2000))' ')' ')' ')' ')' \
  > "$work/power/clock_only.saif"
expect_fault power_nets "FAULT power split: under 95% of the nets have activity" \
  $make_command -s power-report-1250 FLOW_DIR="$flow" POWER_WORK="$work/power/nets" \
  POWER_ACTIVITY="$work/power/clock_only.saif" POWER_WINDOW_PS="0 800000"
expect_fault power_window "FAULT power split: .* does not span the window" \
  $make_command -s power-report-1250 FLOW_DIR="$flow" POWER_WORK="$work/power/window" \
  POWER_ACTIVITY="$work/power/clock_only.saif" POWER_WINDOW_PS="0 1600000"

# EQUIVALENCE OF THE CI FLOW
# The CI netlist with one AND gate made an OR gate
mkdir -p "$work/equivalence"
ci_netlist=$flow/pcl_search/ci/global_place.v
sed -E '0,/ AND2x2_ASAP7_75t_(R|L|SL) /s// OR2x2_ASAP7_75t_\1 /' "$ci_netlist" > "$work/equivalence/in.v"
if cmp -s "$ci_netlist" "$work/equivalence/in.v"; then
  echo "FAULT ci_equivalence: no AND gate to change in $ci_netlist"
  failures=$((failures + 1))
else
  expect_fault ci_equivalence "ci-equivalence-flow\] Error" \
    $make_command ci-equivalence-flow CI_EQUIV_NETLIST="$work/equivalence/in.v" CI_EQUIV_WORK="$work/equivalence/run"
  # The failure must come from the checker itself, not from a missing input
  if [ ! -s "$work/equivalence/run/run.log" ]; then
    echo "FAULT ci_equivalence: the equivalence checker never ran"
    failures=$((failures + 1))
  fi
fi

echo "checks self-test: $((tests - failures)) of $tests bad inputs failed as they must"
[ $failures -eq 0 ]
