#!/usr/bin/env bash
# Check runner
#
# Runs each named make target in turn, keeps its log under build/checks/,
# and ends with one line 'N passed, N failed'. A target that fails is listed
# and the runner exits 1, after the others have run, unless signoff/pending
# lists the target by its own name (a key without a colon): it is then
# counted as a listed miss and printed with its reason.
#
# A target written as +NAME starts in the background beside the targets after
# it, once those before it have ended; its verdict is taken at the end. Use it
# only for a target that reads nothing the later targets write.
set -u

cd "$(dirname "$0")/.."
# The wide grade keeps its logs apart, and its own checks are listed as wide-NAME, the ECO's
# as eco-NAME
if [ -n "${ECO:-}" ]; then
  log_dir=build/$GRADE/mud_top_eco/checks
  key_prefix=eco-
elif [ "${GRADE:-1bin}" = 1bin ]; then
  log_dir=build/checks
  key_prefix=
else
  log_dir=build/$GRADE/checks
  key_prefix=$GRADE-
fi
mkdir -p "$log_dir"

passed=0
failed=0
listed=0
failures=()
background=()
declare -A started_at pids

verdict() {
  local target=$1 status=$2 start=$3
  local key=$key_prefix$target
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "   passed in $(( $(date +%s) - start )) s"
  elif grep -q "^$key[[:space:]]" signoff/pending 2>/dev/null; then
    listed=$((listed + 1))
    echo "   listed miss in $(( $(date +%s) - start )) s: $(grep "^$key[[:space:]]" signoff/pending | head -1)"
    tail -5 "$log_dir/$target.log" | sed 's/^/   | /'
  else
    failed=$((failed + 1))
    failures+=("$target")
    echo "   FAILED in $(( $(date +%s) - start )) s; last lines of $log_dir/$target.log:"
    tail -25 "$log_dir/$target.log" | sed 's/^/   | /'
  fi
}

for target in "$@"; do
  if [ "${target#+}" != "$target" ]; then
    target=${target#+}
    echo "== $target (started beside the next checks)"
    started_at[$target]=$(date +%s)
    make --no-print-directory "$target" >"$log_dir/$target.log" 2>&1 &
    pids[$target]=$!
    background+=("$target")
    continue
  fi
  start=$(date +%s)
  echo "== $target"
  make --no-print-directory "$target" >"$log_dir/$target.log" 2>&1
  verdict "$target" $? "$start"
done

for target in "${background[@]}"; do
  wait "${pids[$target]}"
  status=$?
  echo "== $target (started beside the checks above)"
  verdict "$target" "$status" "${started_at[$target]}"
done

if [ "$failed" -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
if [ "$listed" -gt 0 ]; then
  echo "$listed listed misses, each in signoff/pending"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
