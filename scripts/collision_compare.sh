#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# collision_compare.sh: collision bench on the derivative and release 1.3
# ----------------------------------------------------------------------------

set -uo pipefail
export LC_ALL=C

usage() {
    echo "usage: SIM='simulator command' $0 [-w WORK_DIR] [-d DERIVATIVE_DESIGN] [-r RELEASE_DESIGN] [-t 'TEST ...']" >&2
    exit 2
}

root=$(cd "$(dirname "$0")/.." && pwd)
work="$root/build/checks/collision"
derivative="$root/design_rf128.json"
release="$root/design.json"
tests="overlap lost_half failed_stored completions chains resets random:1 random:2"

while getopts "w:d:r:t:" option; do
    case $option in
        w) work=$OPTARG ;;
        d) derivative=$OPTARG ;;
        r) release=$OPTARG ;;
        t) tests=$OPTARG ;;
        *) usage ;;
    esac
done
shift $((OPTIND - 1))
[ $# -eq 0 ] || usage

if [ -z "${SIM:-}" ]; then
    echo "collision_compare: SIM is not set" >&2
    exit 2
fi

# ----------------------------------------------------------------------------
# Tests whose responses may differ
# ----------------------------------------------------------------------------

# Every other test must give the same response for every line on both
# designs. The lines that differ must each meet a row of the derivative's
# table (interface document, section 3.6) listed for their test.
declare -A rows reason
rows[overlap]="1"
reason[overlap]="a first-arriving half starts one cycle after one on the other channel, which writes its group 1 then whether it is good or breaks (row 1)"
rows[lost_half]="1"
reason[lost_half]="a first-arriving half starts as the other channel's stored half writes group 1, once with that half's partner lost, once after the fourth framing row and once after the third (row 1)"
rows[completions]="2 3"
reason[completions]="a later half that breaks in its second cycle still reads group 1, so the other channel's later half that starts then is replayed (row 2), and a third line on the first channel is decoded (row 3)"
rows[chains]="1 2 3 4"
reason[chains]="a line that completes in the same cycle as a line of rows 1 to 3, or one cycle after it, sees another decoded neighbour, as down a chain after row 3, one cycle after row 1's U and in one cycle with it (row 4, accepted only next to a line that differs itself)"
rows[resets]="1"
reason[resets]="each reset case ends with one overlapping pair of first-arriving halves after the release edge (row 1)"

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

# RTL of a design description, the model of each of its macros (tb/ or
# tests/macros/) and the bench
file_list() {
    python3 - "$1" "$root" <<'EOF'
import json
import os
import sys

design = json.load(open(sys.argv[1]))
root = sys.argv[2]
files = list(design["files"])
for name in design["macros"]:
    models = [path for path in ("tb/%s.sv" % name, "tests/macros/%s.sv" % name) if os.path.isfile(os.path.join(root, path))]
    if not models:
        sys.exit("collision_compare: no model of macro %s" % name)
    files.append(models[0])
files += ["tb/icg_cell_model.sv", "tb/niort_codec_tb_pkg.sv", "tests/bench/niort_replay_tb_pkg.sv",
          "tests/bench/niort_collision_tb_pkg.sv", "tests/bench/niort_collision_tb.sv"]
for path in files:
    if not os.path.isfile(os.path.join(root, path)):
        sys.exit("collision_compare: %s not found" % path)
    print(os.path.join(root, path))
EOF
}

for design in "$derivative" "$release"; do
    if [ ! -f "$design" ]; then
        echo "collision_compare: $design not found" >&2
        exit 2
    fi
done

mkdir -p "$work/derivative" "$work/release"
work=$(cd "$work" && pwd)
file_list "$derivative" > "$work/derivative/files.f" || exit 2
file_list "$release" > "$work/release/files.f" || exit 2

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# One run: exit status, then PASS (BENCH PASS and exit 0), FAIL, or BROKEN
# when the bench printed no verdict
run_bench() {
    local side=$1 log=$2
    shift 2
    local start status verdict
    start=$(date +%s%N)
    (cd "$root" && $SIM -f "$work/$side/files.f" --top niort_collision_tb "$@") > "$log" 2>&1
    status=$?
    verdict=$(grep -E '^BENCH (PASS|FAIL:)' "$log" | tail -1)
    if [ -z "$verdict" ]; then
        echo BROKEN
    elif [ "$verdict" = "BENCH PASS" ] && [ $status -eq 0 ] && ! grep -q '^BENCH FAIL' "$log"; then
        echo PASS
    else
        echo FAIL
    fi
    echo "$(basename "$(dirname "$log")")/$(basename "$log") $(( ($(date +%s%N) - start) / 1000000 )) ms" >> "$work/times.txt"
}

# line tag kind case, one row per RESPONSE line, sorted by line
responses() {
    sed -n 's/^RESPONSE tag=\([0-9]*\) kind=\([a-z]*\) line=\([0-9]*\) case=\(.*\)$/\3 \1 \2 \4/p' "$1" | sort -k1,1
}

# line row [neighbour], one row per EXPLAINED line
explained() {
    sed -n -e 's/^EXPLAINED tag=[0-9]* line=\([0-9]*\) row=\([0-9]*\) neighbour=\([0-9-]*\) .*$/\1 \2 \3/p' \
        -e 's/^EXPLAINED tag=[0-9]* line=\([0-9]*\) row=\([0-9]*\) .*$/\1 \2/p' "$1" | sort -u
}

: > "$work/times.txt"
errors=0
broken=0
printf '%-16s %-11s %-11s %-11s %s\n' "test" "derivative" "release" "release," "lines that differ"
printf '%-16s %-11s %-11s %-11s %s\n' "" "" "own rules" "derivative's" ""

for entry in $tests; do
    test=${entry%%:*}
    args="+test=$test"
    name=$test
    if [ "$entry" != "$test" ]; then
        args="$args +seed=${entry#*:}"
        name="${test}_seed${entry#*:}"
    fi

    # (a) the derivative, (b) release 1.3 under its own rules and under the
    # derivative's
    result_a=$(run_bench derivative "$work/derivative/$name.log" $args)
    result_b=$(run_bench release "$work/release/$name.ten_sram.log" $args +rules=ten_sram)
    result_c=$(run_bench release "$work/release/$name.log" $args)

    responses "$work/derivative/$name.log" > "$work/derivative/$name.responses"
    responses "$work/release/$name.ten_sram.log" > "$work/release/$name.responses"
    explained "$work/derivative/$name.log" > "$work/derivative/$name.explained"
    explained "$work/release/$name.ten_sram.log" > "$work/release/$name.explained"

    # Lines whose response differs, by line number
    join -a 1 -a 2 -e missing -o 0,1.2,1.3,2.2,2.3,1.4 \
        "$work/derivative/$name.responses" "$work/release/$name.responses" \
        | awk '$3 != $5 || $2 != $4' | sort -n -k1,1 > "$work/$name.differ"
    cut -d' ' -f1 "$work/$name.differ" | sort -u > "$work/$name.differ_lines"
    count=$(wc -l < "$work/$name.differ_lines")

    problems=()
    for result in "$result_a" "$result_b" "$result_c"; do
        [ "$result" = BROKEN ] && broken=1
    done
    [ "$result_a" = PASS ] || problems+=("the derivative fails its expectations")
    [ "$result_b" = PASS ] || problems+=("release 1.3 fails the ten-SRAM expectations")
    if ! cmp -s "$work/derivative/$name.explained" "$work/release/$name.explained"; then
        problems+=("the two runs mark different lines as explained")
    fi

    cut -d' ' -f1 "$work/derivative/$name.explained" > "$work/$name.explained_lines"
    if [ -n "${reason[$test]:-}" ]; then
        if ! cmp -s "$work/$name.differ_lines" "$work/$name.explained_lines"; then
            problems+=("the lines that differ are not those of the table's cases")
        fi
        while read -r number row neighbour; do
            case " ${rows[$test]} " in
                *" $row "*) ;;
                *) problems+=("line $number meets row $row of the table, which this test does not allow") ;;
            esac
        done < "$work/derivative/$name.explained"

        # Under the derivative's rules release 1.3 may fail only on the
        # explained lines, and must fail on each of them
        if [ "$count" -gt 0 ] && [ "$result_c" = PASS ]; then
            problems+=("release 1.3 passes the derivative's expectations")
        fi
        grep '^BENCH FAIL cycle' "$work/release/$name.log" \
            | grep -v '(explained:' > "$work/$name.release_fails"
        unexplained=0
        while read -r fail_line; do
            number=$(echo "$fail_line" | sed -n 's/.*: line=\([0-9]*\) tag=.*/\1/p')
            if [ -z "$number" ] || ! grep -qx "$number" "$work/$name.explained_lines"; then
                unexplained=$((unexplained + 1))
            fi
        done < "$work/$name.release_fails"
        [ $unexplained -eq 0 ] || problems+=("release 1.3 fails the derivative's expectations on $unexplained other points")
        while read -r number; do
            grep -q ": line=$number tag=" "$work/$name.release_fails" \
                || problems+=("release 1.3 meets the derivative's expectation on explained line $number")
        done < "$work/$name.explained_lines"
    else
        [ "$count" -eq 0 ] || problems+=("responses differ, and this test allows no difference")
        [ -s "$work/derivative/$name.explained" ] && problems+=("the bench marks lines of this test as a table case")
        [ "$result_c" = PASS ] || problems+=("release 1.3 fails the derivative's expectations")
    fi

    printf '%-16s %-11s %-11s %-11s %s\n' "$name" "$result_a" "$result_b" "$result_c" "$count"
    while read -r line tag_a kind_a tag_b kind_b case_name; do
        read -r row neighbour < <(awk -v line="$line" '$1 == line { print $2, $3 }' "$work/derivative/$name.explained")
        if [ -z "$row" ]; then
            mark="NOT EXPLAINED"
        elif [ -n "$neighbour" ]; then
            mark="row $row, next to line $neighbour"
        else
            mark="row $row"
        fi
        echo "    line=$line tag=$tag_a derivative=$kind_a release=$kind_b case=$case_name ($mark)"
    done < "$work/$name.differ"
    for problem in "${problems[@]}"; do
        echo "    FAIL: $problem"
        errors=$((errors + 1))
    done
    [ -n "${reason[$test]:-}" ] && echo "    may differ: ${reason[$test]}"
done

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

echo "logs in $work (derivative/, release/); run times in $work/times.txt"
if [ $broken -ne 0 ]; then
    echo "collision_compare: a simulation ended without a verdict; see the logs" >&2
    exit 2
fi
if [ $errors -ne 0 ]; then
    echo "FAIL $errors problems in the collision comparison"
    exit 1
fi
echo "PASS every difference between the derivative and release 1.3 is a row of the derivative's table"
