#!/bin/bash
# Rate-switch test: 20 core clock switches under traffic in the specified order, then one in the wrong order.
# NETLIST="a.v b.v" runs it on a netlist in place of the RTL. Extra arguments go to both runs.
# --netlist [PARTITION_NETLIST [TOP_NETLIST]] runs it on the final netlists, after a broken copy has failed.
set -euo pipefail
cd "$(dirname "$0")/../.."

if [ "${1:-}" = --netlist ]; then
  shift
  partition_results=build/tre_partition/results/ihp-sg13g2/tre_partition
  partition=$(ls -t $partition_results/eco/6_final.v $partition_results/base/6_final.v 2>/dev/null | head -n 1 || true)
  top_results=build/garua_tre/results/ihp-sg13g2/garua_tre
  top=$(ls -t $top_results/eco/6_final.v $top_results/base/6_final.v 2>/dev/null | head -n 1 || true)
  if [ $# -gt 0 ] && [[ $1 == *.v ]]; then partition=$1; shift; fi
  if [ $# -gt 0 ] && [[ $1 == *.v ]]; then top=$1; shift; fi
  if [ ! -s "$partition" ] || [ ! -s "$top" ]; then
    echo "rate switch: netlist missing (partition '$partition', top '$top')"
    exit 1
  fi
  echo "partition netlist $partition"
  echo "top netlist       $top"

  kit=$PDK_ROOT/ihp-sg13g2/libs.ref
  work=build/rate_switch
  mkdir -p $work/broken $work/netlist

  # Cells from the kit's Liberty without delays, and our own clock gate model
  yosys -q -l $work/cells.log -p "read_liberty -ignore_miss_func $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib; write_verilog -noattr $work/cells.v"
  models="$work/cells.v tests/scan_shift/sg13g2_slgcp_1.v"
  models="$models $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  models="$models $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  for macro in RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist; do
    models="$models $kit/sg13g2_sram/verilog/$macro.v"
  done

  # The testbench's main process compiles into one function of about 100,000 lines,
  # which takes gcc -Os about eight minutes, so the C++ is built without optimization.
  build() {
    local folder=$1
    shift
    verilator --binary --timing -j 4 -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O1" -Wno-fatal -Wno-lint -Wno-style \
      --timescale 1ns/1ps --top-module garua_tre_tb -Mdir $folder/obj -o sim $models "$@" tb/garua_tre_tb.sv \
      > $folder/build.log 2>&1 || { tail -20 $folder/build.log; echo "rate switch: $folder did not build"; return 1; }
  }

  status=0

  # Broken copy: the output mux follows RATE without the synchronizers and must cut a det_clk pulse
  python3 tests/rate_switch/break_switch.py "$top" $work/broken/garua_tre.v
  build $work/broken "$partition" $work/broken/garua_tre.v
  $work/broken/obj/sim +test=rate_switch "$@" +period_ns=8.696 > $work/broken/rate_switch.log 2>&1 || true
  grep -E "det_clk (high|low) pulse|BENCH" $work/broken/rate_switch.log | head -4 || true
  if grep -q "^BENCH PASS" $work/broken/rate_switch.log || ! grep -qE "BENCH ERROR det_clk (high|low) pulse" $work/broken/rate_switch.log; then
    echo "rate switch: the broken copy showed no short det_clk pulse, see $work/broken/rate_switch.log"
    status=1
  else
    echo "rate switch: the broken copy failed as it must"
  fi

  # Final netlists
  build $work/netlist "$partition" "$top"
  for test in rate_switch rate_wrong_order; do
    $work/netlist/obj/sim +test=$test "$@" +period_ns=8.696 > $work/netlist/$test.log 2>&1 || true
    grep -E "^switch |^FIGURE|ERROR|BENCH" $work/netlist/$test.log | head -40 || true
    if [ "$(grep -v '^- ' $work/netlist/$test.log | tail -n 1)" != "BENCH PASS" ]; then
      echo "rate switch: $test failed on the netlist, see $work/netlist/$test.log"
      status=1
    fi
  done
  echo "rate switch on the netlist, zero delay: $([ $status -eq 0 ] && echo pass || echo FAIL)"
  exit $status
fi

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
work=build/bench/rate_switch
rtl=$(python3 -c "import json; print(' '.join(json.load(open('designs/garua_tre.json'))['files']))")
design=${NETLIST:-$rtl}
models="$kit/sg13g2_stdcell/verilog/sg13g2_udp.v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
models="$models $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
models="$models $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
for macro in RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist; do
  models="$models $kit/sg13g2_sram/verilog/$macro.v"
done
mkdir -p $work

# The kit's clock gate and mux models are event-driven, so the switch is simulated as built
verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --top-module garua_tre_tb \
  -Mdir $work/obj -o sim $models $design tb/garua_tre_tb.sv > $work/build.log 2>&1 || { tail -20 $work/build.log; exit 1; }

status=0
for test in rate_switch rate_wrong_order; do
  $work/obj/sim +test=$test "$@" +period_ns=8.696 > $work/$test.log 2>&1 || true
  grep -E "^switch |^FIGURE|ERROR|BENCH" $work/$test.log | head -40
  if [ "$(grep -v '^- ' $work/$test.log | tail -n 1)" != "BENCH PASS" ]; then
    echo "rate switch: $test failed, see $work/$test.log"
    status=1
  fi
done
exit $status
