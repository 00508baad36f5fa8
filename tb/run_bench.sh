#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

build=${BUILD_DIR:-build/tb}
rtl_dir=${RTL_DIR:-rtl}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$build"

# BUILD
# LBF_RTL_PROBES lets a run look into the RTL's hierarchy (+test=stale watches the windows'
# requests at the clear); a gate-level build leaves it out.
# shellcheck disable=SC2086
verilator --binary --timing -Wno-fatal -j 4 --top-module lbf_tb +define+FUNCTIONAL +define+LBF_RTL_PROBES ${BENCH_FLAGS:-} -Mdir "$build/obj" \
  "$rtl_dir"/*.sv \
  tb/lbf_ref_model.sv tb/lbf_axi_mem.sv tb/lbf_tb.sv \
  "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  tb/models/sg13g2_slgcp_1.v > "$build/build.log" 2>&1
if [ ! -x "$build/obj/Vlbf_tb" ] || grep -q "^%Error" "$build/build.log"; then
  grep "^%Error" "$build/build.log" | head -20
  echo "build failed, see $build/build.log"
  exit 1
fi

# RUNS
runs=(
  "+test=workload"
  "+test=samples"
  "+test=returns"
  "+test=merge"
  "+test=axi"
  "+test=regs"
  "+test=reset_core"
  "+test=reset_reg"
  "+test=reset_both"
  "+test=acq"
  "+test=join"
  "+test=stream +seed=2"
  "+test=lag"
  "+test=acqlen"
  "+test=whole"
  "+test=refetch"
  "+test=ahead"
  "+test=stale"
)
# BENCH_RUN picks one run, or several separated by commas.
if [ -n "${BENCH_RUN:-}" ]; then
  IFS=',' read -r -a runs <<< "$BENCH_RUN"
fi
failed=0
total=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/+//g; s/ /,/g')
  log="$build/$name.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  timeout 300 "$build/obj/Vlbf_tb" $run +period_ns=7.52 > "$log" 2>&1
  code=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  total=$(echo "$total + $seconds" | bc)
  last=$(grep -v -E "^- |^FIGURE |^\s*$" "$log" | tail -1)
  if [ "$code" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -E "BENCH FAIL|%Error|%Fatal" "$log"; then
    verdict=PASS
  else
    verdict=FAIL
    failed=$((failed + 1))
  fi
  printf "%-24s %-4s %6.2f s\n" "$name" "$verdict" "$seconds"
  grep "^FIGURE " "$log" | sed 's/^/    /'
  if [ "$verdict" = FAIL ]; then
    grep -E "ERROR|%Error" "$log" | awk '{k=$0; sub(/.*cycle [0-9]+: /, "", k); gsub(/[0-9]+/, "", k); if (!seen[k]++) print}' | head -6 | sed 's/^/    /'
  fi
done
printf "%-24s %-4s %6.2f s\n" "all runs" "$([ $failed -eq 0 ] && echo PASS || echo FAIL)" "$total"
[ "$failed" -eq 0 ]
