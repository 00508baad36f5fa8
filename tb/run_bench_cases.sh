#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

build=${BUILD_DIR:-build/tb_cases}

# CASES
# Each patch puts one defect into a copy of the RTL, and the named run must fail with the message.
cases=(
  "tests/cases/bench_steer_lost_cycle.patch|+test=samples|read burst of 4 groups took"
  "tests/cases/bench_clamped_prefetch.patch|+test=returns|cycles after its take, with at most"
  "tests/cases/bench_standing_claim.patch|+test=stale|stale: wrong samples in first point"
)

failed=0
for entry in "${cases[@]}"; do
  IFS='|' read -r patch run message <<< "$entry"
  name=$(basename "$patch" .patch)
  work=$build/$name
  rm -rf "$work"
  mkdir -p "$work"
  cp -r rtl "$work/rtl"
  if ! patch -s -p1 -d "$work" < "$patch"; then
    echo "$name: FAIL, the patch does not apply"
    failed=1
    continue
  fi
  RTL_DIR=$work/rtl BUILD_DIR=$work BENCH_RUN="$run" tb/run_bench.sh > "$work/bench.log" 2>&1
  log=$work/$(echo "$run" | sed 's/+//g; s/ /,/g').log
  if [ ! -f "$log" ]; then
    echo "$name: FAIL, $run did not run (see $work/bench.log)"
    failed=1
  elif grep -q "BENCH FAIL" "$log" && grep -q -F "$message" "$log"; then
    echo "$name: $run fails as it must"
    grep -m 1 -F "$message" "$log" | sed 's/^/    /'
  else
    echo "$name: FAIL, $run did not fail with \"$message\""
    failed=1
  fi
done
[ "$failed" -eq 0 ]
