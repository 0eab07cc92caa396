#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# handoff_sdc_check.sh: standalone constraints against the mode's own
# ----------------------------------------------------------------------------

set -uo pipefail

usage() {
    echo "usage: $0 [-d STANDALONE_DIR] [-w WORK_DIR] [MODE]..." >&2
    exit 2
}

root=$(cd "$(dirname "$0")/.." && pwd)
standalone="$root/build/niort_ecc/handoff"
work="$root/build/checks/handoff_sdc"

while getopts "d:w:" option; do
    case $option in
        d) standalone=$OPTARG ;;
        w) work=$OPTARG ;;
        *) usage ;;
    esac
done
shift $((OPTIND - 1))
modes=("$@")
[ ${#modes[@]} -gt 0 ] || modes=(func shift)

for name in LIB_FILES FAST_LIB_FILES RESULTS_DIR DESIGN_NAME TECH_LEF SC_LEF ADDITIONAL_LEFS; do
    if [ -z "${!name:-}" ]; then
        echo "handoff_sdc_check: $name is not set" >&2
        exit 2
    fi
done
standalone=$(readlink -f "$standalone")

# A mode's own constraints, constraints/MODE.sdc unless MODE_SDC_MODE names
# another file (a grade of its own)
mode_sdc() {
    local name="MODE_SDC_$1"
    echo "${!name:-constraints/$1.sdc}"
}

for mode in "${modes[@]}"; do
    for file in "$root/$(mode_sdc "$mode")" "$standalone/$mode.sdc"; do
        if [ ! -f "$file" ]; then
            echo "handoff_sdc_check: $file not found" >&2
            exit 2
        fi
    done
done

mkdir -p "$work"
work=$(cd "$work" && pwd)
cd "$root"

final="$RESULTS_DIR/final/$DESIGN_NAME"
export REPORT_LEFS="$TECH_LEF $SC_LEF $ADDITIONAL_LEFS"
export REPORT_DEF="$final.def"
export REPORT_SPEF="$final.spef"
for file in "$REPORT_DEF" "$REPORT_SPEF"; do
    if [ ! -f "$file" ]; then
        echo "handoff_sdc_check: $file not found" >&2
        exit 2
    fi
done

# Each session times one set of constraints at one corner.
session() {
    local libs=$1
    shift
    env REPORT_LIBS="$libs" "$@" ${OPENROAD:-openroad} -no_splash -no_init -threads 4 -exit \
        "$root/scripts/handoff_sdc_check.tcl"
}

# ----------------------------------------------------------------------------
# Setup at SS and hold at FF, mode's own constraints first
# ----------------------------------------------------------------------------

passed=0
failed=0
errors=0
for mode in "${modes[@]}"; do
    for corner in ss ff; do
        libs=$LIB_FILES
        [ $corner = ff ] && libs=$FAST_LIB_FILES
        base="$work/${mode}_$corner"
        rm -f "$base".*
        echo "=== $mode $corner"

        session "$libs" REPORT_SDC="$(mode_sdc "$mode")" CHECK_CORNER=$corner \
            CHECK_TABLE="$base.reference.tsv" > "$base.reference.log" 2>&1
        if [ $? -ne 0 ] || [ ! -s "$base.reference.tsv" ]; then
            echo "handoff_sdc_check: $mode $corner with $(mode_sdc "$mode") did not finish; see $base.reference.log" >&2
            tail -5 "$base.reference.log" >&2
            errors=$((errors + 1))
            continue
        fi

        session "$libs" REPORT_SDC="$standalone/$mode.sdc" CHECK_CORNER=$corner \
            CHECK_TABLE="$base.standalone.tsv" CHECK_REFERENCE="$base.reference.tsv" > "$base.log" 2>&1
        status=$?
        sed -n '/^Clock /,$p' "$base.log" | grep -v '^\['
        grep '^FAIL .* ps in ' "$base.log" | head -5
        if [ $status -eq 0 ] && grep -q '^PASS ' "$base.log"; then
            passed=$((passed + 1))
        elif [ $status -eq 1 ] && grep -q '^FAIL .* differs from the reference' "$base.log"; then
            failed=$((failed + 1))
        else
            echo "handoff_sdc_check: $mode $corner with $standalone/$mode.sdc did not finish; see $base.log" >&2
            tail -5 "$base.log" >&2
            errors=$((errors + 1))
        fi
    done
done

echo "handoff_sdc_check: $passed passed, $failed failed, $errors did not finish"
[ $errors -eq 0 ] || exit 2
[ $failed -eq 0 ] || exit 1
exit 0
