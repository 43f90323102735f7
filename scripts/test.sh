#!/usr/bin/env bash
# Runs each make target given, logs it under build/test, and ends with the pass and fail counts.
set -uo pipefail
cd "$(dirname "$0")/.."
log_dir=${TEST_LOG_DIR:-build/test}
mkdir -p "$log_dir"
passed=0
failed=0
failures=""

for target in "$@"; do
  start=$(date +%s)
  if make --no-print-directory "$target" >"$log_dir/$target.log" 2>&1; then
    status=PASS
    passed=$((passed + 1))
  else
    status=FAIL
    failed=$((failed + 1))
    failures="$failures $target"
  fi
  echo "$status $target ($(( $(date +%s) - start )) s, log $log_dir/$target.log)"
  if [ "$status" = FAIL ]; then
    tail -n 25 "$log_dir/$target.log" | sed 's/^/    /'
  fi
done

[ -n "$failures" ] && echo "failed:$failures"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
