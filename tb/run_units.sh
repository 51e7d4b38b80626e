#!/usr/bin/env bash
# ============================================================================
# run_units.sh: build and run the unit testbenches in Verilator
# ============================================================================
#
# Usage: tb/run_units.sh     from any folder
# Environment: BUILD (default build/tb_units), JOBS (default 2), RTL (default rtl)

set -u
cd "$(dirname "$0")/.."

build=${BUILD:-build/tb_units}
jobs=${JOBS:-2}
rtl_dir=${RTL:-rtl}
pdk=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref

# ---- sources ----
rtl=(
  "$rtl_dir/anc_pkg.sv"
  "$rtl_dir/anc_sync.sv"
  "$rtl_dir/anc_clock_gate.sv"
  "$rtl_dir/anc_line_ctrl.sv"
  "$rtl_dir/anc_packer.sv"
  "$rtl_dir/anc_builder.sv"
)
kit=(
  "$pdk/sky130_fd_sc_hd/verilog/primitives.v"
  "$pdk/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v"
)
units=(anc_tx_clear_tb)

failed=0
mkdir -p "$build"
printf "%-20s %-6s %8s\n" unit result seconds
for unit in "${units[@]}"; do
  log="$build/$unit.log"
  start=$(date +%s.%N)

  # ---- build ----
  if ! verilator --binary --timing --assert -j "$jobs" -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
       -DFUNCTIONAL -DUNIT_DELAY= --top-module "$unit" -Mdir "$build/$unit" \
       "${rtl[@]}" "${kit[@]}" "tb/units/$unit.sv" > "$build/$unit.build.log" 2>&1; then
    grep -E "%Error" "$build/$unit.build.log" | head -20
    echo "build of $unit failed, see $build/$unit.build.log"
    failed=$((failed + 1))
    continue
  fi

  # ---- run ----
  "$build/$unit/V$unit" > "$log" 2>&1
  status=$?
  end=$(date +%s.%N)
  # the simulator's own report follows $finish
  last=$(grep -v -E "^\s*$|^- " "$log" | tail -n 1)
  if [ $status -eq 0 ] && [ "$last" = "UNIT PASS" ] && ! grep -qE "UNIT FAIL|%Error|Assertion failed" "$log"; then
    result=pass
  else
    result=FAIL
    failed=$((failed + 1))
  fi
  printf "%-20s %-6s %8.2f\n" "$unit" "$result" "$(echo "$end - $start" | bc)"
  grep -E "^[0-9]+ cases" "$log"
done
[ $failed -eq 0 ]
