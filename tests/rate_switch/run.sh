#!/bin/bash
# Rate-switch test: 20 core clock switches under traffic in the specified order, then one in the wrong order.
# NETLIST="a.v b.v" runs it on a netlist in place of the RTL. Extra arguments go to both runs.
# --netlist [PARTITION_NETLIST [TOP_NETLIST]] runs it on the final netlists, after a broken copy has failed.
# --sdf [PARTITION_SIGNOFF [TOP_SIGNOFF]] adds SDF delays from the sign-off runs on the core clock cone.
set -euo pipefail
cd "$(dirname "$0")/../.."

# The whole design runs too slowly on Icarus for 20 switches, so the delays go on the core clock
# cone at the slow and fast corners, and the beats are checked on the same netlists without
# delays. Arguments after the two folders go to the beat check.
if [ "${1:-}" = --sdf ]; then
  shift
  partition_signoff=${1:-build/signoff/tre_partition}
  top_signoff=${2:-build/signoff/garua_tre}
  shift $(( $# < 2 ? $# : 2 ))
  partition=$partition_signoff/layout/final.v
  top=$top_signoff/layout/final.v
  work=${RATE_SWITCH_WORK:-build/release/rate_switch_sdf}
  pairs=${RATE_SWITCH_PAIRS:-10}
  kit=$PDK_ROOT/ihp-sg13g2/libs.ref
  cells=$FLOW_HOME/platforms/ihp-sg13g2/lib
  mkdir -p $work/broken
  status=0
  echo "partition netlist $partition"
  echo "top netlist       $top"

  # SDF, one corner a session
  for corner in slow fast; do
    case $corner in
      slow) cell_corner=slow_1p08V_125C; sram_corner=slow_1p08V_125C ;;
      fast) cell_corner=fast_1p32V_m40C; sram_corner=fast_1p32V_m55C ;;
    esac
    liberty=$cells/sg13g2_stdcell_$cell_corner.lib
    for macro in RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist; do
      liberty="$liberty $kit/sg13g2_sram/lib/${macro}_$sram_corner.lib"
    done
    SDF_LIBERTY=$liberty SDF_PARTITION_NETLIST=$partition SDF_TOP_NETLIST=$top \
      SDF_PARTITION_SPEF=$partition_signoff/parasitics/$cell_corner.spef \
      SDF_TOP_SPEF=$top_signoff/parasitics/$cell_corner.spef SDF_OUT=$work/garua_tre_$corner.sdf \
      SDF_UNANNOTATED=$work/unannotated_$corner.txt \
      sta -no_splash -exit tests/rate_switch/write_sdf.tcl > $work/sdf_$corner.log 2>&1 || true
    grep -E "^ERROR|^Found|^sdf written" $work/sdf_$corner.log || true
    if ! grep -q "^sdf written" $work/sdf_$corner.log; then
      echo "rate switch with delays: no SDF at the $corner corner, see $work/sdf_$corner.log"
      exit 1
    fi
  done

  # Icarus reads the kit's models once their specify paths are plain, and
  # Verilator reads no SDF, so the cone runs on Icarus.
  tests/rate_switch/icarus_cells.py $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v $work/sg13g2_stdcell.v
  python3 tests/rate_switch/break_switch.py $top $work/broken/garua_tre.v

  # One cone run: NAME TOP_NETLIST CORNER PICK [clock_cone.py options]
  cone() {
    local name=$1 netlist=$2 corner=$3 pick=$4
    shift 4
    local folder=$work/$name
    mkdir -p $folder
    python3 tests/rate_switch/clock_cone.py --top $netlist --partition $partition --sdf $work/garua_tre_$corner.sdf \
      --unannotated $work/unannotated_$corner.txt --pick $pick --models $work/sg13g2_stdcell.v --out $folder "$@" \
      || { echo "rate switch with delays: no cone at the $corner corner"; return 1; }
    iverilog -g2005 -gspecify -ginterconnect -s clock_cone_tb -o $folder/sim.vvp \
      $kit/sg13g2_stdcell/verilog/sg13g2_udp.v $work/sg13g2_stdcell.v $folder/cone.v tests/rate_switch/clock_cone_tb.v \
      > $folder/compile.log 2>&1 || { cat $folder/compile.log; echo "rate switch with delays: $name did not compile"; return 1; }
    timeout 1800 vvp -n $folder/sim.vvp +sdf=$folder/cone.sdf +pairs=$pairs $(cat $folder/expect.args) \
      > $folder/sim.log 2>&1 || true
    grep -E "^FIGURE|BENCH|SDF (ERROR|WARNING)" $folder/sim.log | head -40 || true
  }

  # Core clock cone with delays. The Liberty's min and max delays differ by
  # slew only, and the slow corner takes the max, the fast one the min.
  for corner in slow fast; do
    pick=$([ $corner = slow ] && echo max || echo min)
    echo "rate switch with delays, $corner corner"
    if ! cone $corner $top $corner $pick; then
      status=1
    elif grep -qE "SDF (ERROR|WARNING)|BENCH (ERROR|FAIL)" $work/$corner/sim.log || ! grep -q "^BENCH PASS$" $work/$corner/sim.log; then
      echo "rate switch with delays: FAIL at the $corner corner, see $work/$corner/sim.log"
      status=1
    fi
  done

  # Broken copy: the output mux follows RATE without the synchronizers and must cut a pulse
  echo "rate switch with delays, broken copy at the slow corner"
  if ! cone broken $work/broken/garua_tre.v slow max --allow-missing; then
    status=1
  elif ! grep -qE "BENCH ERROR (switch_out|det_clk) (pulse during a switch shorter|high pulse during a switch is no whole)" \
      $work/broken/sim.log; then
    echo "rate switch with delays: the broken copy cut no pulse, see $work/broken/sim.log"
    status=1
  else
    echo "rate switch with delays: the broken copy failed as it must"
  fi

  # Every beat once, on the whole design without delays
  echo "rate switch without delays, whole design"
  RATE_SWITCH_WORK=$work/zero_delay tests/rate_switch/run.sh --netlist $partition $top "$@" || status=1

  cone_size=$(awk '/^cells/ {cells = $2} /^ends/ {ends = $2} END {print cells " cells, " ends " clock pins"}' \
    $work/slow/cone.txt 2>/dev/null || true)
  echo "ran with SDF delays: the core clock cone ($cone_size) at the slow and fast corners"
  echo "ran without delays: the whole design, every detector beat against the model"
  echo "rate switch on the final netlists: $([ $status -eq 0 ] && echo pass || echo FAIL)"
  exit $status
fi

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
  work=${RATE_SWITCH_WORK:-build/rate_switch}
  bench=${RATE_SWITCH_BENCH:-tb/garua_tre_tb.sv}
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
      --timescale 1ns/1ps --top-module garua_tre_tb -Mdir $folder/obj -o sim $models "$@" $bench \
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

# The kit's clock gate and mux models are event-driven, so the switch is simulated as built.
# The testbench's main process is one large function, built without optimization as above.
verilator --binary --timing -j 3 -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O1" -Wno-fatal -Wno-lint -Wno-style \
  --timescale 1ns/1ps --top-module garua_tre_tb \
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
