#!/bin/sh
# Build and run the top smoke test with the stand-in lane
set -e
ROOT=$(cd "$(dirname "$0")/../.." && pwd)
BUILD=${BUILD:-$ROOT/build/top_rtl/smoke}
SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
LANE=${LANE:-$ROOT/tests/top/mud_lane_stub.sv}
mkdir -p "$BUILD"
echo "building the smoke test in $BUILD"
verilator --binary --timing -j 4 --output-split-cfuncs 0 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
  --top-module top_smoke -Mdir "$BUILD" -o top_smoke \
  "$ROOT/rtl/mud_pkg.sv" \
  "$SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$SRAM/RM_IHPSG13_1P_64x64_c2_bm_bist.v" \
  "$SRAM/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
  "$ROOT/tb/cells/sg13g2_slgcp_1.sv" \
  "$ROOT/rtl/mud_sync.sv" "$ROOT/rtl/mud_reset_sync.sv" "$ROOT/rtl/mud_clock_gate.sv" \
  "$ROOT/rtl/mud_sram_64x64.sv" "$ROOT/rtl/mud_sram_256x32.sv" \
  "$ROOT/rtl/mud_spine_relay.sv" "$ROOT/rtl/mud_dispatch.sv" "$ROOT/rtl/mud_matcher.sv" \
  "$ROOT/rtl/mud_tracker.sv" "$ROOT/rtl/mud_result_fifo.sv" "$ROOT/rtl/mud_regs.sv" \
  "$ROOT/rtl/mud_reg_port.sv" "$ROOT/rtl/mud_top.sv" \
  "$LANE" "$ROOT/tests/top/top_smoke.sv" > "$BUILD/build.log" 2>&1 || { cat "$BUILD/build.log"; exit 1; }
echo "running"
"$BUILD/top_smoke" | tee "$BUILD/run.log"
grep -q "^PASS" "$BUILD/run.log"
