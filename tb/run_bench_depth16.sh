#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

build=${BUILD_DIR:-build/tb_depth16}
rtl_dir=${RTL_DIR:-rtl}
rm -rf "$build/rtl"
mkdir -p "$build"
cp -r "$rtl_dir" "$build/rtl"

# DEPTH 16
# The top instantiates its groups at their default depth, so the copy of the group gets 16 as
# its default, and the bench gets the same depth.
sed -i 's/^\(\s*parameter int WINDOW_DEPTH\) = 8$/\1 = 16/' "$build/rtl/lbf_group.sv"
if ! grep -q "^\s*parameter int WINDOW_DEPTH = 16$" "$build/rtl/lbf_group.sv"; then
  echo "depth 16: FAIL, no default depth of 8 found in lbf_group.sv"
  exit 1
fi

# RUNS
# Both must pass: the jumps at the window's halves, and the request standing at a change of
# acquisition, whose indices follow the depth.
RTL_DIR=$build/rtl BUILD_DIR=$build BENCH_FLAGS="-GWINDOW_DEPTH=16" BENCH_RUN="+test=window_jumps,+test=stale" tb/run_bench.sh
