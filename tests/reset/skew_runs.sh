#!/usr/bin/env bash
set -uo pipefail
log_dir=$1
period_ns=$2
lanes=$3
run_set=$4
shift 4
mkdir -p "$log_dir"

# COPIES
# Copies 0 to LANES-1 are the lanes, then the input side, the sweep control and the output side.
copies=$((lanes + 3))
input_copy=$lanes
sweep_copy=$((lanes + 1))
output_copy=$((lanes + 2))
all_copies=$(((1 << copies) - 1))
held_lane=$((lanes / 2))
held_edges=200

# RUN LIST
# Each entry is a late mask, the extra edges and the bench's plusargs. The mixed masks are
# fixed, so that every call repeats the same runs.
runs=()
if [ "$run_set" = skew ]; then
  runs+=("0 1 +test=reset" "0 1 +test=workload")
  for ((i = 0; i < copies; i++)); do
    runs+=("$((1 << i)) 1 +test=reset")
  done
  for ((i = 0; i < copies; i++)); do
    runs+=("$((all_copies ^ (1 << i))) 1 +test=reset")
  done
  for mask in 0x5a3 0x2c6 0x93d 0x418 0xe07 0x16c; do
    runs+=("$((mask & all_copies)) 1 +test=reset")
  done
  for mask in 1 $((1 << input_copy)) $((1 << sweep_copy)) $((1 << output_copy)) \
    $((all_copies ^ (1 << input_copy))) $((0x93d & all_copies)); do
    runs+=("$mask 1 +test=workload" "$mask 1 +test=random +seed=1")
  done
elif [ "$run_set" = held ]; then
  runs+=("$((1 << held_lane)) $held_edges +test=workload")
else
  echo "RESET SKEW FAIL: unknown run set $run_set"
  exit 1
fi

# RUNS
# A run passes by the bench's own rule (exit 0, last line BENCH PASS, no BENCH FAIL), and only
# when the stand-in reports the mask that it was given, so that a build with the RTL
# synchronizers cannot pass unnoticed.
passed=0
failed=0
start_all=$(date +%s%N)
for run in "${runs[@]}"; do
  read -r mask edges plusargs <<< "$run"
  mask_hex=$(printf '%03x' "$mask")

  # An input side that leaves reset late takes its first beat one edge late, so the bench's
  # edge 4 check moves to edge 5 for that run alone.
  if (( (mask >> input_copy) & 1 )); then
    plusargs="$plusargs +reset_skew=1"
  fi
  name="mask=${mask_hex},edges=${edges},$(echo "$plusargs" | tr -d '+' | tr ' ' ',')"
  log="$log_dir/$name.log"
  start=$(date +%s%N)
  timeout "${RUN_TIME_LIMIT:-120}" "$@" +late_mask=$mask_hex +late_edges=$edges $plusargs "+period_ns=$period_ns" \
    > "$log" 2> "$log_dir/$name.err"
  status=$?
  milliseconds=$(( ($(date +%s%N) - start) / 1000000 ))
  last=$(grep -v -e '^[[:space:]]*$' -e '^- ' "$log" | tail -n 1)
  banner="reset skew: $copies copies, late_mask $(printf '%x' "$mask"), $edges edges late"
  banner_seen=1
  if ! grep -qxF "$banner" "$log"; then
    banner_seen=0
    verdict=FAIL
    last="no line '$banner'"
  elif [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log" "$log_dir/$name.err"; then
    verdict=PASS
  else
    verdict=FAIL
  fi
  if [ "$verdict" = PASS ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
  printf "%-4s %-44s %3d.%03d s  exit %-3d last line: %s\n" "$verdict" "$name" $((milliseconds / 1000)) \
    $((milliseconds % 1000)) "$status" "$last"
  grep -h -e "^FIGURE" -e "^BENCH FAIL" "$log" | sed 's/^/     /'
done
milliseconds=$(( ($(date +%s%N) - start_all) / 1000000 ))
seconds="$((milliseconds / 1000)).$(printf '%03d' $((milliseconds % 1000)))"

# VERDICT
# The skew set passes when every run passes. The held set passes only when its run fails with
# a BENCH FAIL line of its own, not on a crash or a time-out.
if [ "$run_set" = skew ]; then
  echo "reset skew: $((passed + failed)) runs, $passed passed, $failed failed, $seconds s in total"
  [ "$failed" -eq 0 ]
else
  if [ "$failed" -eq 1 ] && [ "$banner_seen" -eq 1 ] && [ "$status" -ne 0 ] && grep -q "^BENCH FAIL" "$log"; then
    echo "reset skew: lane $held_lane held $held_edges edges failed the bench as it must, $seconds s"
  else
    echo "RESET SKEW FAIL: lane $held_lane held $held_edges edges did not fail the bench"
    exit 1
  fi
fi
