#!/usr/bin/env bash
# ============================================================================
# run.sh: merge VANC cancel miter jobs with their expected results
# ============================================================================
#
# Usage: tb/formal/run.sh     from any folder
# Environment: BUILD (default build/formal)

set -u
cd "$(dirname "$0")/../.."

build=${BUILD:-build/formal}
here=tb/formal
rm -rf "$build"
mkdir -p "$build"
log="$build/results.log"
: > "$log"

# ---- inputs ----
cp rtl/anc_pkg.sv rtl/anc_sync.sv rtl/anc_clock_gate.sv "$build/"
cp "$here"/*.sby "$here"/*.sv "$here"/*.svh "$here"/*.v "$build/"
if ! python3 "$here/make_mutants.py" rtl/anc_merge.sv "$build" | tee -a "$log"; then
  echo "formal: mutant copies not made"
  exit 1
fi

# ---- jobs ----
# Each job must end with the status given. The two bad inputs must fail,
# which shows that the miter sees a visible change.
run_job() {
  local sby_file=$1 task=$2 expected=$3
  local name=${sby_file%.sby}${task:+_$task}
  local start end status
  start=$(date +%s)
  (cd "$build" && timeout 600 sby -f "$sby_file" $task > "$name.out" 2>&1)
  end=$(date +%s)
  status=$(grep -oE 'DONE \([A-Z]+' "$build/$name.out" | tail -n 1 | cut -d'(' -f2)
  status=${status:-ERROR}
  printf "%-20s %-6s expected %-5s %5d s\n" "$name" "$status" "$expected" "$((end - start))" | tee -a "$log"
  grep -E 'summary: (engine|successful|reached|Assert failed)' "$build/$name.out" >> "$log"
  [ "$status" = "$expected" ]
}

failed=0
run_job miter_prove.sby  yices PASS || failed=$((failed + 1))
run_job miter_prove.sby  z3    PASS || failed=$((failed + 1))
run_job miter_cover.sby  ""    PASS || failed=$((failed + 1))
run_job miter_bad.sby    ""    FAIL || failed=$((failed + 1))
run_job miter_nohold.sby ""    FAIL || failed=$((failed + 1))

if [ "$failed" -eq 0 ]; then
  echo "FORMAL PASS" | tee -a "$log"
else
  echo "FORMAL FAIL, $failed of 5 jobs off their expected result" | tee -a "$log"
  exit 1
fi
