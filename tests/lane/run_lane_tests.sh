#!/bin/bash
# Lane testbench: build with Verilator and run every lane case
#
# Usage: tests/lane/run_lane_tests.sh [BINS_PER_CYCLE]
# With an argument, the shared package is copied into the build folder with
# that value, so that the committed package is never changed. LANE_BUILD
# moves the build folder away from build/lane_rtl.
set -euo pipefail
cd "$(dirname "$0")/../.."

bins=${1:-}
build=${LANE_BUILD:-build/lane_rtl}/sim${bins}
sram=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$build"

package=rtl/mud_pkg.sv
if [ -n "$bins" ]; then
  package=$build/mud_pkg.sv
  sed "s/BINS_PER_CYCLE = [0-9]*/BINS_PER_CYCLE = $bins/" rtl/mud_pkg.sv > "$package"
fi

echo "building the lane testbench in $build"
verilator --binary --timing -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
  --top-module tb_lane -Mdir "$build" -j 4 -o tb_lane \
  "$package" rtl/lane_tables_pkg.sv rtl/mud_clock_gate.sv rtl/mud_reset_sync.sv rtl/mud_sram_512x64.sv \
  rtl/lane_multiply.sv rtl/lane_sine.sv rtl/lane_intake.sv rtl/lane_dechirp.sv rtl/lane_fft.sv rtl/lane_search.sv \
  rtl/lane_cancel.sv rtl/lane_ctrl.sv rtl/mud_lane.sv tb/cells/sg13g2_slgcp_1.sv \
  "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  tests/lane/tb_lane.sv tests/lane/lane_internal_checks.sv > "$build/build.log" 2>&1 || { tail -20 "$build/build.log"; exit 1; }

total_passed=0
total_failed=0
for case in lane_workload lane_users lane_stop lane_reset lane_trailing lane_tags lane_edges; do
  echo "running $case"
  "$build/tb_lane" +case=$case | tee "$build/$case.log" | grep -E "FAIL|FIGURE|passed" || true
  line=$(grep -E "^[0-9]+ passed, [0-9]+ failed" "$build/$case.log" || echo "0 passed, 1 failed")
  total_passed=$((total_passed + $(echo "$line" | cut -d' ' -f1)))
  total_failed=$((total_failed + $(echo "$line" | cut -d' ' -f3)))
done
echo "lane: $total_passed passed, $total_failed failed"
[ "$total_failed" -eq 0 ]
