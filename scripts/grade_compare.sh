#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# grade_compare.sh: release 1.6 and the 1.3 GHz grade, cycle by cycle
# ----------------------------------------------------------------------------

set -uo pipefail
export LC_ALL=C

usage() {
    echo "usage: SIM='simulator command' $0 [-w WORK_DIR] [-g GRADE_DESIGN] [-r RELEASE_DESIGN] [-t 'TEST:SEED ...'] [-l SECONDS] [-f]" >&2
    exit 2
}

root=$(cd "$(dirname "$0")/.." && pwd)
work="$root/build/checks/compare"
grade="$root/design_g1300.json"
release="$root/design.json"
release_patch="$root/eco/rtl.patch"
tests="reads:1 reads:2 stalls:1 stalls:2 writes:1 writes:2 registers:1 registers:2 resets:1 resets:2 resets:3 saturate:1 mixed:1 mixed:2 mixed:3"
time_limit=120
fault=0

while getopts "w:g:r:t:l:f" option; do
    case $option in
        w) work=$OPTARG ;;
        g) grade=$OPTARG ;;
        r) release=$OPTARG ;;
        t) tests=$OPTARG ;;
        l) time_limit=$OPTARG ;;
        f) fault=1 ;;
        *) usage ;;
    esac
done
shift $((OPTIND - 1))
[ $# -eq 0 ] || usage

fail() {
    echo "grade_compare: $*" >&2
    echo "COMPARE FAIL: the compare could not run"
    exit 2
}

[ -n "${SIM:-}" ] || fail "SIM is not set"
for file in "$grade" "$release" "$release_patch"; do
    [ -f "$file" ] || fail "$file not found"
done
mkdir -p "$work" || fail "cannot make $work"
work=$(cd "$work" && pwd)

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

# One line per RTL file of a design description: source path, then the path
# inside the copy. Include folders are refused, because the copies would not
# see them.
design_files() {
    python3 - "$1" "$root" <<'EOF'
import json
import os
import sys

design = json.load(open(sys.argv[1]))
root = sys.argv[2]
if design.get("inc"):
    sys.exit("grade_compare: %s lists include folders, which the copies do not handle" % sys.argv[1])
for path in design["files"]:
    source = path if os.path.isabs(path) else os.path.join(root, path)
    if not os.path.isfile(source):
        sys.exit("grade_compare: %s not found" % source)
    print(source, os.path.relpath(source, root) if source.startswith(root + "/") else source.lstrip("/"))
EOF
}

# Model of each macro of a design description (tb/ or tests/macros/)
macro_models() {
    python3 - "$1" "$root" <<'EOF'
import json
import os
import sys

design = json.load(open(sys.argv[1]))
root = sys.argv[2]
for name in design["macros"]:
    models = [path for path in ("tb/%s.sv" % name, "tests/macros/%s.sv" % name) if os.path.isfile(os.path.join(root, path))]
    if not models:
        sys.exit("grade_compare: no model of macro %s" % name)
    print(os.path.join(root, models[0]))
EOF
}

clock_period() {
    python3 -c 'import json, sys; print([c["period_ns"] for c in json.load(open(sys.argv[1]))["clocks"] if c["port"] == "clk"][0])' "$1"
}

copy_design() {
    local design=$1 folder=$2 source target
    rm -rf "$folder"
    mkdir -p "$folder"
    design_files "$design" > "$folder/sources.txt" || return 1
    while read -r source target; do
        mkdir -p "$(dirname "$folder/$target")"
        cp "$source" "$folder/$target" || return 1
        echo "$folder/$target" >> "$folder/files.txt"
    done < "$folder/sources.txt"
}

# Release 1.6: release 1.3's RTL with the ECO's RTL patch
copy_design "$release" "$work/release" || fail "cannot copy release 1.3's RTL"
patch -s -p1 --no-backup-if-mismatch -d "$work/release" < "$release_patch" > "$work/release/patch.log" 2>&1 \
    || fail "the RTL patch does not apply to release 1.3's RTL (see $work/release/patch.log)"

# The grade, or with -f its copy with the admission rule changed: a line
# whose beat 0 meets a stalled port is admitted with a backlog of 3 beats
# instead of 2, so that its beats no longer fit the queue
side=grade
[ $fault -eq 1 ] && side=grade_fault
copy_design "$grade" "$work/$side" || fail "cannot copy the grade's RTL"
if [ $fault -eq 1 ]; then
    return_file=$(grep '/niort_return\.sv$' "$work/$side/files.txt" | head -1)
    [ -n "$return_file" ] || fail "the grade lists no niort_return.sv for the fault"
    cp "$return_file" "$work/$side/niort_return.original"
    sed -E -i "s/(admit_if_not_ready[[:space:]]*=[[:space:]]*beat_first[[:space:]]*&&[[:space:]]*\(queue_count[[:space:]]*<=[[:space:]]*)3'd2/\13'd3/" \
        "$return_file"
    if cmp -s "$return_file" "$work/$side/niort_return.original"; then
        fail "the fault's admission line is not in $return_file"
    fi
    diff "$work/$side/niort_return.original" "$return_file" > "$work/$side/fault.diff"
fi

# Both designs have the same module names, so every module and package that
# the grade's files declare gets the prefix grade_ in its copy. The macro and
# clock gate cell models are shared.
names=$(cat $(cat "$work/$side/files.txt") \
    | sed -n -E 's/^[[:space:]]*(module|package|interface)[[:space:]]+([A-Za-z_][A-Za-z0-9_]*).*/\2/p' | sort -u)
echo "$names" | grep -qx niort_ecc || fail "the grade declares no module niort_ecc"
pattern=$(echo "$names" | paste -s -d '|')
while read -r file; do
    sed -E -i "s/\\b($pattern)\\b/grade_\\1/g" "$file"
done < "$work/$side/files.txt"
grep -q '^[[:space:]]*module[[:space:]]\+grade_niort_ecc\b' $(cat "$work/$side/files.txt") \
    || fail "the prefixed copy of the grade has no module grade_niort_ecc"
echo "$names" > "$work/$side/prefixed.txt"

# Macro models of both designs, once each, and the bench
{
    cat "$work/release/files.txt" "$work/$side/files.txt"
    { macro_models "$release" && macro_models "$grade"; } | sort -u
    echo "$root/tb/icg_cell_model.sv"
    echo "$root/tb/niort_codec_tb_pkg.sv"
    echo "$root/tests/compare/niort_compare_tb_pkg.sv"
    echo "$root/tests/compare/niort_compare_tb.sv"
} > "$work/$side/files.f" || fail "cannot list the sources"
while read -r file; do
    [ -f "$file" ] || fail "$file not found"
done < "$work/$side/files.f"
period=$(clock_period "$grade") || fail "no clk period in $grade"

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# One simulation per test and seed. PASS needs the bench's PASS verdict and
# a clean exit, DIFFER a FAIL verdict with differing cycles; anything else
# (no verdict, time-out, an assertion or error) is ERROR.
differ=0
errors=0
count=0
total_cycles=0
total_transactions=0
start_all=$(date +%s)
printf '%-16s %-6s %9s %13s %9s %7s  %s\n' "test" "result" "cycles" "transactions" "differing" "seconds" "ports that differ"

for entry in $tests; do
    test=${entry%%:*}
    seed=1
    [ "$entry" != "$test" ] && seed=${entry#*:}
    name="${test}_seed${seed}"
    log="$work/$side/$name.log"
    count=$((count + 1))

    start=$(date +%s%N)
    (cd "$root" && timeout "$time_limit" $SIM -f "$work/$side/files.f" --top niort_compare_tb \
        +test="$test" +seed="$seed" +period_ns="$period") > "$log" 2>&1
    status=$?
    seconds=$(awk -v ns=$(( $(date +%s%N) - start )) 'BEGIN { printf "%.1f", ns / 1e9 }')

    summary=$(grep '^COMPARE SUMMARY ' "$log" | tail -1)
    cycles=$(echo "$summary" | sed -n 's/.* cycles=\([0-9]*\) .*/\1/p')
    transactions=$(echo "$summary" | sed -n 's/.* transactions=\([0-9]*\) .*/\1/p')
    differing=$(echo "$summary" | sed -n 's/.* differing_cycles=\([0-9]*\).*/\1/p')
    ports=$(grep '^COMPARE PORTS' "$log" | tail -1 | sed 's/^COMPARE PORTS *//')
    if [ -n "$summary" ] && [ $status -eq 0 ] && grep -qx 'COMPARE PASS' "$log"; then
        result=PASS
    elif [ -n "$summary" ] && [ "${differing:-0}" -gt 0 ] && grep -q '^COMPARE FAIL: ' "$log"; then
        result=DIFFER
        differ=$((differ + 1))
    else
        result=ERROR
        errors=$((errors + 1))
        if [ $status -eq 124 ]; then
            ports="time-out after $time_limit s"
        else
            ports="exit status $status, $(grep -m1 -iE 'error|fatal|assert' "$log" | cut -c1-100)"
        fi
    fi
    total_cycles=$((total_cycles + ${cycles:-0}))
    total_transactions=$((total_transactions + ${transactions:-0}))
    printf '%-16s %-6s %9s %13s %9s %7s  %s\n' "$name" "$result" "${cycles:--}" "${transactions:--}" \
        "${differing:--}" "$seconds" "$ports"
done

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

echo "logs in $work/$side; $total_cycles cycles and $total_transactions transactions in $(( $(date +%s) - start_all )) s"
[ $fault -eq 1 ] && echo "fault: $(grep '^>' "$work/$side/fault.diff" | sed 's/^> *//')"
if [ $errors -gt 0 ]; then
    echo "COMPARE FAIL: $errors of $count tests ended without a verdict"
    exit 2
fi
if [ $differ -gt 0 ]; then
    echo "COMPARE FAIL: outputs differ in $differ of $count tests"
    exit 1
fi
echo "COMPARE PASS: every output equal in every cycle of $count tests"
