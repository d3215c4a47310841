#!/bin/bash
# Four-state run of the RTL in Icarus: control outputs after each reset and det_data in the first window.
# Extra arguments go to the simulation (+x_samples or +x_ring make the check fail on purpose).
set -euo pipefail
cd "$(dirname "$0")/../.."

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
work=${XPROP_WORK:-build/bench/xprop}
macros="RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist"
rtl=$(python3 -c "import json; print(' '.join(json.load(open('designs/garua_tre.json'))['files']))")
mkdir -p $work

# Kit cells and macros stay black boxes here, so that Icarus takes the kit's own models.
# Flops without reset keep their unknown start value, because the conversion stops after proc.
libs="read_liberty -lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib;"
for macro in $macros; do
  libs="$libs read_liberty -lib $kit/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib;"
done
yosys -q -l $work/convert.log -p "$libs read_slang --top garua_tre $rtl; hierarchy -top garua_tre; proc; bwmuxmap; write_verilog -noattr $work/garua_tre_rtl.v"

models="$kit/sg13g2_stdcell/verilog/sg13g2_udp.v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
models="$models $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
models="$models $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
for macro in $macros; do
  models="$models $kit/sg13g2_sram/verilog/$macro.v"
done
iverilog -g2012 -o $work/sim.vvp -s garua_tre_xprop_tb tests/xprop/garua_tre_xprop_tb.v $work/garua_tre_rtl.v $models \
  2> >(grep -v "ifnone with an edge-sensitive path" >&2)

vvp -n $work/sim.vvp "$@" | tee $work/sim.log
tail -n 2 $work/sim.log | grep -q "^XPROP PASS$"
