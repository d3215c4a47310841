#!/bin/bash
# Scan shift through every chain of the final netlists, after broken copies have been seen to fail.
# Usage: tests/scan_shift/run.sh [PARTITION_NETLIST [TOP_NETLIST]]
set -uo pipefail
cd "$(dirname "$0")/../.."

partition_results=build/tre_partition/results/ihp-sg13g2/tre_partition
partition=${1:-$(ls -t $partition_results/eco/6_final.v $partition_results/base/6_final.v 2>/dev/null | head -n 1)}
top_results=build/garua_tre/results/ihp-sg13g2/garua_tre
top=${2:-$(ls -t $top_results/eco/6_final.v $top_results/base/6_final.v 2>/dev/null | head -n 1)}
here=tests/scan_shift
work=build/scan_shift
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
cycles=1100
status=0
mkdir -p $work

if [ ! -s "$partition" ] || [ ! -s "$top" ]; then
  echo "scan shift: netlist missing (partition '$partition', top '$top')"
  exit 1
fi
echo "partition netlist $partition"
echo "top netlist       $top"

# Cell models from the kit's Liberty, with our own clock gate model
yosys -q -l $work/cells.log -p "read_liberty -ignore_miss_func $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib; write_verilog -noattr $work/cells.v" \
  || { echo "scan shift: cell models not written, see $work/cells.log"; exit 1; }
models="$work/cells.v $here/sg13g2_slgcp_1.v"
models="$models $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
models="$models $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
for macro in RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist; do
  models="$models $kit/sg13g2_sram/verilog/$macro.v"
done

python3 $here/scan_chains.py stimulus --chains 11 --cycles $cycles --out $work/partition_stimulus.hex
python3 $here/scan_chains.py stimulus --chains 56 --cycles $cycles --out $work/top_stimulus.hex

# Run NAME TESTBENCH TRACE EXPECT NETLISTS...: build, shift and check one case.
# EXPECT is "pass", or the chains that a broken copy must show failing in the shift.
shift_case() {
  local name=$1 bench=$2 trace=$3 expect=$4
  shift 4
  local started=$SECONDS
  local stimulus=$work/partition_stimulus.hex
  [ "$bench" = top_scan_tb ] && stimulus=$work/top_stimulus.hex

  if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --x-initial unique --timescale 1ns/1ps \
      --top-module $bench -Mdir $work/$name/obj -o sim $models "$@" $here/$bench.sv > $work/$name/build.log 2>&1; then
    tail -n 20 $work/$name/build.log
    echo "scan shift: $name did not build, see $work/$name/build.log"
    return 1
  fi
  if ! $work/$name/obj/sim +stimulus=$stimulus +cycles=$cycles +verilator+rand+reset+2 > $work/$name/sim.log 2>&1 \
      || ! grep -q "^SHIFT DONE" $work/$name/sim.log; then
    tail -n 20 $work/$name/sim.log
    echo "scan shift: $name did not finish, see $work/$name/sim.log"
    return 1
  fi

  if [ "$expect" = pass ]; then
    python3 $here/scan_chains.py check --trace $trace --log $work/$name/sim.log --cycles $cycles | tee $work/$name/check.log
    local result=$?
  else
    python3 $here/scan_chains.py check --trace $trace --log $work/$name/sim.log --cycles $cycles \
      --expect-fail $expect > $work/$name/check.log
    local result=$?
    grep -E "FAIL|^shift|^broken" $work/$name/check.log
  fi
  echo "$name: $((SECONDS - started)) s"
  return $result
}

# Traces of the real netlists
mkdir -p $work/partition $work/top $work/partition_broken $work/top_broken
python3 $here/scan_chains.py trace "$partition" --top tre_partition --cells $work/cells.v \
  --json $work/partition/trace.json > $work/partition/trace.log
partition_trace=$?
python3 $here/scan_chains.py trace "$top" --top garua_tre --block "$partition" --cells $work/cells.v \
  --json $work/top/trace.json > $work/top/trace.log
top_trace=$?
grep -E "FAULT|^left out|^trace" $work/partition/trace.log $work/top/trace.log | sed "s|^$work/||"
if [ $partition_trace -ne 0 ] || [ $top_trace -ne 0 ]; then
  status=1
fi

# Broken copies first, each with a cut, a swap and a clock gate that stays off in scan mode
broken_case() {
  local name=$1 bench=$2 top_module=$3 source=$4 trace=$5
  shift 5
  local copy=$work/$name/netlist.v
  local chains
  chains=$(python3 $here/break_chain.py "$source" $trace $copy "$@" | tee $work/$name/break.log | tail -n 1)
  grep "^break:" $work/$name/break.log
  [ -s $copy ] && [ -n "$chains" ] || { echo "scan shift: $name not written"; return 1; }

  local block_option=()
  local netlists=($copy)
  if [ $top_module = garua_tre ]; then
    block_option=(--block "$partition")
    netlists=("$partition" $copy)
  fi
  if python3 $here/scan_chains.py trace $copy --top $top_module "${block_option[@]}" --cells $work/cells.v \
      --json $work/$name/trace.json > $work/$name/trace.log; then
    echo "scan shift: the trace passed the broken copy $name"
    return 1
  fi
  grep "FAULT" $work/$name/trace.log | head -n 6
  shift_case $name $bench $work/$name/trace.json $chains "${netlists[@]}"
}

echo
echo "== broken partition copy"
broken_case partition_broken partition_scan_tb tre_partition "$partition" $work/partition/trace.json --cut 7 --swap 2,5 --gate "g_track_gate[3].u_gate.u_cell" \
  || { echo "scan shift: the broken partition copy was not caught"; status=1; }
echo
echo "== broken top copy"
broken_case top_broken top_scan_tb garua_tre "$top" $work/top/trace.json --cut 54 --swap 11,12 --gate u_velocity.u_tick_gate.u_cell \
  || { echo "scan shift: the broken top copy was not caught"; status=1; }

# Real netlists
echo
echo "== partition"
shift_case partition partition_scan_tb $work/partition/trace.json pass "$partition" || status=1
echo
echo "== top with four partitions"
shift_case top top_scan_tb $work/top/trace.json pass "$partition" "$top" || status=1

echo
if [ $status -eq 0 ]; then
  echo "SCAN SHIFT PASS"
else
  echo "SCAN SHIFT FAIL"
fi
exit $status
