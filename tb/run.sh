#!/usr/bin/env bash
# ============================================================================
# run.sh: build the testbench in Verilator and run every test
# ============================================================================
#
# Usage: tb/run.sh [test ...]     from the project root
# Environment: PERIOD_NS (default 12.5), SEED (default 1), JOBS (default 2),
# BUILD (default build/tb)

set -u
cd "$(dirname "$0")/.."

build=${BUILD:-build/tb}
period=${PERIOD_NS:-12.5}
seed=${SEED:-1}
jobs=${JOBS:-2}
tests=("$@")
if [ ${#tests[@]} -eq 0 ]; then
  tests=(workload idle reset_core reset_rx reset_tx reset_all config errors formats rate queue vanc)
  tests+=(reset_tx_send)
  tests+=(scan_hold fifo_full)
  tests+=(sram_ports end_order)
  for format in 1080i50 1080i59.94 720p50 720p59.94; do
    tests+=("power_full:$format" "power_idle:$format")
  done
fi

# ---- sources ----
pdk=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref
rtl=(rtl/anc_pkg.sv)
for file in rtl/*.sv; do
  [ "$file" = rtl/anc_pkg.sv ] || rtl+=("$file")
done
kit=(
  "$pdk/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v"
  "$pdk/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v"
  "$pdk/sky130_fd_sc_hd/verilog/primitives.v"
  "$pdk/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v"
)
bench=(model/anc_model_pkg.sv tb/anc_bench_pkg.sv tb/alioth_anc_tb.sv)

# The scan_hold and fifo_full runs read signals inside the design, which
# sign-off's bench must not do, so only this script defines RTL_PROBES.
# sram_ports watches the macro pins in the same way.
bench+=(+define+RTL_PROBES)

# ---- build ----
mkdir -p "$build"
echo "building in $build"
if ! verilator --binary --timing -j "$jobs" -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
     -DFUNCTIONAL -DUNIT_DELAY= -Itb --top-module alioth_anc_tb -Mdir "$build/obj" \
     "${rtl[@]}" "${kit[@]}" "${bench[@]}" > "$build/build.log" 2>&1; then
  grep -E "%Error" "$build/build.log" | head -40
  echo "build failed, see $build/build.log"
  exit 1
fi

# ---- runs ----
failed=0
total_start=$(date +%s.%N)
printf "%-22s %-6s %8s\n" run result seconds
for test in "${tests[@]}"; do
  # a power run names its format after a colon (power_full:720p50)
  args=("+test=${test%%:*}")
  [ "${test#*:}" = "$test" ] || args+=("+format=${test#*:}")
  log="$build/${test/:/_}.log"
  start=$(date +%s.%N)
  "$build/obj/Valioth_anc_tb" "${args[@]}" "+seed=$seed" "+period_ns=$period" > "$log" 2>&1
  end=$(date +%s.%N)
  # the simulator's own report follows $finish
  last=$(grep -v -E "^\s*$|^- " "$log" | tail -n 1)
  if [ "$last" = "BENCH PASS" ] && ! grep -qE "BENCH FAIL|%Error|Assertion failed" "$log"; then
    result=pass
  else
    result=FAIL
    failed=$((failed + 1))
  fi
  printf "%-22s %-6s %8.2f\n" "$test" "$result" "$(echo "$end - $start" | bc)"
done
total_end=$(date +%s.%N)
printf "%-22s %-6s %8.2f\n" total "" "$(echo "$total_end - $total_start" | bc)"
[ $failed -eq 0 ]
