#!/bin/sh
# Lane-enable testbench on the patched or the frozen RTL
set -e
cd "$(dirname "$0")/../.."

design=designs/mud_top_wide_eco.json
eco=build/wide/mud_top_eco/src
sources="${SOURCES:-eco}"
build="${BUILD:-build/wide/mud_top_eco/bench-$sources}"
case "$sources" in
  eco|frozen) ;;
  *) echo "SOURCES is eco or frozen, not $sources"; exit 2 ;;
esac
if [ ! -f "$eco/applied" ]; then
  echo "$eco is missing: run make eco-sources first"
  exit 2
fi
mkdir -p "$build"

# List the design's files, the frozen RTL in place of the patched one on request
python3 - "$design" "$sources" "$eco" > "$build/files.f" <<'PY'
import json, sys
design, sources, eco = sys.argv[1:]
with open(design) as handle:
    config = json.load(handle)
print("+define+FUNCTIONAL")
for path in config["files"]:
    if sources == "frozen" and path.startswith(eco + "/rtl/"):
        path = "rtl/" + path[len(eco) + 5:]
    print(path)
for name in ("core_behavioral_bm_bist", "512x64_c2_bm_bist", "64x64_c2_bm_bist", "256x32_c2_bm_bist"):
    print(f"$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_{name}.v")
print(eco + "/tb/cells/sg13g2_slgcp_1.sv")
for path in config["bench"]["files"]:
    print(path)
PY

# Take the runs from the design file unless TESTS names some
if [ -z "$TESTS" ]; then
  TESTS=$(python3 -c 'import json, sys; print("\n".join(e.replace(" ", ",") for e in json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "$design")
fi

echo "building the testbench on the $sources RTL in $build"
verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --top-module mud_tb -Mdir "$build/tb" -f "$build/files.f" > "$build/build.log" 2>&1 \
  || { tail -30 "$build/build.log"; exit 1; }

passed=0
failed=0
for entry in $TESTS; do
  arguments=$(echo "$entry" | tr ',' ' ')
  case "$arguments" in
    +*) ;;
    *) arguments="+test=$arguments" ;;
  esac
  name=$(echo "$arguments" | sed 's/+test=//; s/ +/,/g; s/+//g')
  log="$build/$(echo "$name" | tr ',=' '__').log"
  start=$(date +%s.%N)
  "$build/tb/Vmud_tb" $arguments +period_ns=7.692 > "$log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v '^- \|^$' "$log" | tail -1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    passed=$((passed + 1))
    printf '%-26s pass  %6.1f s\n' "$name" "$seconds"
  else
    failed=$((failed + 1))
    printf '%-26s FAIL  %6.1f s  %s\n' "$name" "$seconds" "$(grep -m1 'BENCH FAIL' "$log" || echo "$last")"
  fi
  grep '^FIGURE' "$log" || true
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
