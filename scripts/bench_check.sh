#!/usr/bin/env bash
set -uo pipefail
log_dir=$1
period_ns=$2
shift 2
mkdir -p "$log_dir"

mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
if [ "${#runs[@]}" -eq 0 ] || [ -z "${runs[0]}" ]; then
  echo "BENCH CHECK FAIL: design.json lists no runs"
  exit 1
fi

# RUNS
# A run passes when it exits 0 and the last line of its output is BENCH PASS. Lines that
# begin with "- " are the simulator's own notes after the end and are skipped, and warnings
# go to a file of their own. The time limit backs up the
# bench's own watchdog.
failed=0
start_all=$(date +%s%N)
for plusargs in "${runs[@]}"; do
  name=$(echo "$plusargs" | tr -d '+' | tr ' ' ',')
  log="$log_dir/$name.log"
  start=$(date +%s%N)
  timeout "${RUN_TIME_LIMIT:-600}" "$@" $plusargs "+period_ns=$period_ns" > "$log" 2> "$log_dir/$name.err"
  status=$?
  milliseconds=$(( ($(date +%s%N) - start) / 1000000 ))
  last=$(grep -v -e '^[[:space:]]*$' -e '^- ' "$log" | tail -n 1)
  if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log" "$log_dir/$name.err"; then
    verdict=PASS
  else
    verdict=FAIL
    failed=$((failed + 1))
  fi
  printf "%-4s %-26s %4d.%03d s  exit %-3d last line: %s\n" "$verdict" "$name" $((milliseconds / 1000)) \
    $((milliseconds % 1000)) "$status" "$last"
  grep -h "^FIGURE" "$log" | sed 's/^/     /'
done

# TOTAL
milliseconds=$(( ($(date +%s%N) - start_all) / 1000000 ))
printf "bench: %d runs, %d failed, %d.%03d s in total\n" "${#runs[@]}" "$failed" $((milliseconds / 1000)) \
  $((milliseconds % 1000))
[ "$failed" -eq 0 ]
