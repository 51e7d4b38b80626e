#!/usr/bin/env bash
# ==============================================================================
# guard_test.sh: each ECO round guard seen to fail once
# ==============================================================================

set -u

if [[ -z "${ECO_RUN:-}" ]]; then
    echo "guard_test: FAIL ECO_RUN is not set (make eco-guards gives the round's command)"
    exit 1
fi

guard_dir=${GUARD_DIR:-build/eco_guards}
base_source=${GUARD_BASE:-build/flow/6_final.odb}
# The unchanged case runs the round on a database that already keeps its
# margins, the ECO revision's own, and injects nothing.
settled_source=${GUARD_SETTLED:-build/eco/6_final.odb}
views_source=${GUARD_VIEWS:-build/flow/views}
case_limit=${GUARD_TIMEOUT:-1200}
cases=${GUARD_CASES:-clean budget move remove macro macro_turn pin gate trunk trunk_resize unchanged}

# ------------------------------------------------------------------------------
# Expected result of each case
# ------------------------------------------------------------------------------

# The clean case runs the round as it stands and must pass; every other case
# must end with an error and exactly one FAIL line, that of its own guard.
declare -A expected=(
    [clean]='^eco: PASS, '
    [budget]='^eco: FAIL [0-9]+ cells added or resized, over 1500$'
    [move]='^eco: FAIL [0-9]+ cells moved over 15\.0 um, first '
    [remove]='^eco: FAIL [0-9]+ base cells removed, first '
    [macro]='^eco: FAIL [0-9]+ macros moved, turned or resized, first .*moved '
    [macro_turn]='^eco: FAIL [0-9]+ macros moved, turned or resized, first .*turned '
    [pin]='^eco: FAIL [0-9]+ block pins moved, first '
    [gate]='^eco: FAIL [0-9]+ clock gates moved or resized, first .*moved '
    [trunk]='^eco: FAIL [0-9]+ clock trunk cells moved or resized, first .*moved '
    [trunk_resize]='^eco: FAIL [0-9]+ clock trunk cells moved or resized, first .*resized '
    [unchanged]='^eco: FAIL no cell added or resized, the database would be the base'
)

# ------------------------------------------------------------------------------
# Base database
# ------------------------------------------------------------------------------

mkdir -p "$guard_dir"
base="$guard_dir/base.odb"
if [[ ! -f "$base_source" || ! -d "$views_source" ]]; then
    echo "guard_test: FAIL base database $base_source or views $views_source missing"
    exit 1
fi
if [[ "$(realpath "$base_source")" != "$(realpath -m "$base")" ]]; then
    cp "$base_source" "$base"
fi
echo "guard_test: base $base_source ($(sha256sum "$base" | cut -c1-12)), cases: $cases"
settled="$guard_dir/settled.odb"
if [[ " $cases " == *" unchanged "* ]]; then
    if [[ ! -f "$settled_source" ]]; then
        echo "guard_test: FAIL settled database $settled_source missing"
        exit 1
    fi
    cp "$settled_source" "$settled"
fi

# ------------------------------------------------------------------------------
# Cases
# ------------------------------------------------------------------------------

misses=0
for case_name in $cases; do
    pattern=${expected[$case_name]:-}
    if [[ -z "$pattern" ]]; then
        echo "guard_test: FAIL $case_name: no such case"
        misses=$((misses + 1))
        continue
    fi

    dir="$guard_dir/$case_name"
    rm -rf "$dir"
    mkdir -p "$dir"
    cp -r "$views_source" "$dir/views"
    fault=$case_name
    case_base=$base
    [[ $case_name == clean || $case_name == unchanged ]] && fault=
    [[ $case_name == unchanged ]] && case_base=$settled

    start=$SECONDS
    ECO_DIR="$dir" ECO_BASE="$case_base" ECO_FAULT="$fault" \
        timeout "$case_limit" bash -c "$ECO_RUN eco/eco.tcl" > "$dir/eco.log" 2>&1
    status=$?
    seconds=$((SECONDS - start))

    grep "^eco: FAIL\|^eco: PASS" "$dir/eco.log" > "$dir/verdicts.txt"
    verdicts=$(wc -l < "$dir/verdicts.txt")
    line=$(head -1 "$dir/verdicts.txt")
    injected=1
    if [[ -n "$fault" ]] && ! grep -q "^eco: fault $fault, " "$dir/eco.log"; then injected=0; fi

    if [[ $status -eq 124 ]]; then
        result="FAIL $case_name: timed out after $case_limit s"
    elif [[ $injected -eq 0 ]]; then
        result="FAIL $case_name: the fault was not applied (exit $status)"
    elif [[ $verdicts -ne 1 ]] || ! grep -Eq "$pattern" "$dir/verdicts.txt"; then
        result="FAIL $case_name: exit $status, $verdicts verdict lines, first: ${line:-none}"
    elif [[ $case_name == clean && $status -ne 0 ]] || [[ $case_name != clean && $status -eq 0 ]]; then
        result="FAIL $case_name: exit $status with $line"
    else
        result="PASS $case_name: exit $status, $line"
    fi
    [[ $result == FAIL* ]] && misses=$((misses + 1))
    echo "guard_test: $result ($seconds s)"
done

if [[ $misses -ne 0 ]]; then
    echo "guard_test: FAIL $misses cases not caught as expected"
    exit 1
fi
echo "guard_test: PASS every case caught by its own guard"
