#!/usr/bin/env bash
# ==============================================================================
# guard_test.sh: each guard of the metal stage seen to fail once
# ==============================================================================

set -u

if [[ -z "${METAL_RUN:-}" || -z "${GUARD_START:-}" || -z "${GUARD_PLAN:-}" ]]; then
    echo "guard_test: FAIL METAL_RUN, GUARD_START or GUARD_PLAN is not set (make metal-guards gives them)"
    exit 1
fi

guard_dir=${GUARD_DIR:-build/metal_guards}
views_source=${GUARD_VIEWS:-build/flow/views}
cases=${GUARD_CASES:-clean move resize met5}

# The clean case must pass; every other case must end with an error and
# exactly one FAIL line, that of its own guard.
declare -A expected=(
    [clean]='^metal: PASS, '
    [move]='^metal: FAIL 1 cells added, removed, moved or resized, first spare_\S+_nand2_b '
    [resize]='^metal: FAIL 1 cells added, removed, moved or resized, first spare_\S+_nand2_b '
    [met5]='^metal: FAIL [0-9]+ signal shapes on met5 or via4$'
)

for file in "$GUARD_START" "$GUARD_PLAN"; do
    if [[ ! -f "$file" ]]; then
        echo "guard_test: FAIL $file missing"
        exit 1
    fi
done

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
    cp "$GUARD_PLAN" "$dir/plan.tcl"
    fault=$case_name
    [[ $case_name == clean ]] && fault=""
    METAL_DIR="$dir" METAL_FAULT="$fault" bash -c "$METAL_RUN eco/metal/metal.tcl" > "$dir/metal.log" 2>&1
    status=$?
    fails=$(grep -c '^metal: FAIL' "$dir/metal.log")
    if [[ $case_name == clean ]]; then
        ok=$([[ $status -eq 0 && $fails -eq 0 ]] && grep -Eq "$pattern" "$dir/metal.log" && echo 1 || echo 0)
    else
        ok=$([[ $status -ne 0 && $fails -eq 1 ]] && grep -Eq "$pattern" "$dir/metal.log" && echo 1 || echo 0)
    fi
    if [[ $ok == 1 ]]; then
        echo "guard_test: $case_name caught as expected: $(grep -E '^metal: (PASS|FAIL)' "$dir/metal.log" | head -1)"
    else
        echo "guard_test: FAIL $case_name: exit $status, $fails FAIL lines; $(grep -E '^metal: (PASS|FAIL)|Error' "$dir/metal.log" | head -2 | tr '\n' ' ')"
        misses=$((misses + 1))
    fi
done

if [[ $misses -gt 0 ]]; then
    echo "guard_test: FAIL $misses of $(wc -w <<< "$cases") cases"
    exit 1
fi
echo "guard_test: PASS, $(wc -w <<< "$cases") cases"
