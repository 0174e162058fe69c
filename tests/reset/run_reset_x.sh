#!/usr/bin/env bash
# Four-state reset check of the whole RTL in Icarus
set -euo pipefail
cd "$(dirname "$0")/../.."

build=${RESET_X_BUILD:-build/reset_x}
mkdir -p "$build"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
sram=$kit/sg13g2_sram/verilog
rtl=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

echo "reset_x: listing the registers with a reset"
python3 tests/reset/reset_registers.py "$build" || { echo "reset_x: FAIL (register list)"; exit 1; }

echo "reset_x: compiling"
iverilog -g2012 -DFUNCTIONAL -I "$build" -o "$build/reset_x.vvp" -s reset_x_tb \
  $rtl tests/reset/reset_x_tb.sv \
  $kit/sg13g2_stdcell/verilog/sg13g2_udp.v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v $sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
  $sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v $sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
  > "$build/compile.log" 2>&1 || { tail -n 30 "$build/compile.log"; echo "reset_x: FAIL (compile)"; exit 1; }

echo "reset_x: running"
vvp -n "$build/reset_x.vvp" "$@" | tee "$build/run.log"

# Allow only the two unique-case warnings of the basis generator's unknown state
# Its core_rst_n is unknown until the second clk_core edge (4167 and 12501 ps).
echo "reset_x: checking the simulator warnings"
warnings=$(awk '/^WARNING:/ { place = $2; getline; print place, $2 }' "$build/run.log")
expected=$(printf '%s\n' "rtl/basis_generator.sv:129: 4167" "rtl/basis_generator.sv:129: 12501")
if [ "$warnings" != "$expected" ]; then
  printf 'expected warnings:\n%s\nseen:\n%s\n' "$expected" "$warnings"
  echo "reset_x: FAIL (warnings)"
  exit 1
fi
if grep -v "^WARNING:" "$build/run.log" | grep -qi "warning"; then
  grep -v "^WARNING:" "$build/run.log" | grep -i "warning"
  echo "reset_x: FAIL (warnings)"
  exit 1
fi
echo "reset_x: only the two expected warnings"
grep -q "^reset_x: PASS" "$build/run.log"
