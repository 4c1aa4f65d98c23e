#!/bin/sh
# Run the top-level testbench in Poppy, the four-state simulator
set -e
cd "$(dirname "$0")/.."

build=build/bench/poppy
mkdir -p "$build"
tests="${TESTS:-workload sf_sweep busy_channel unmatched halfstep silence backpressure reg_traffic framing reset_clk reset_reg reset_min}"

passed=0
failed=0
for name in $tests; do
  seed=1
  [ "$name" = reset_min ] && seed=3
  log="$build/$name.log"
  echo "running $name in poppy"
  poppy sim -f tb/files.f --timescale 1ns/1ps --top mud_tb --cache "$build/cache" --threads 4 \
    +test="$name" +seed="$seed" +period_ns=7.692 > "$log" 2>&1 || true
  last=$(grep -v '^$' "$log" | tail -1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    passed=$((passed + 1))
    echo "$name pass"
  else
    failed=$((failed + 1))
    echo "$name FAIL: $(grep -m1 'BENCH FAIL' "$log" || echo "$last")"
  fi
  grep '^FIGURE' "$log" || true
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
