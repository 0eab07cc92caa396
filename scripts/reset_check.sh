#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# reset_check.sh: four-state power-up reset check of niort_ecc
# ----------------------------------------------------------------------------

set -uo pipefail

usage() {
    echo "usage: SIM='simulator command' $0 [-m CELL_MODELS] [-w WORK_DIR] SOURCE..." >&2
    exit 2
}

root=$(cd "$(dirname "$0")/.." && pwd)
models=""
work="$root/build/checks/reset"

while getopts "m:w:" option; do
    case $option in
        m) models=$OPTARG ;;
        w) work=$OPTARG ;;
        *) usage ;;
    esac
done
shift $((OPTIND - 1))
[ $# -gt 0 ] || usage
: "${MACRO_MODEL:?MACRO_MODEL must name the macro simulation model}"

if [ -z "${SIM:-}" ]; then
    echo "reset_check: SIM is not set" >&2
    exit 2
fi
for file in "$@" $models; do
    if [ ! -f "$file" ]; then
        echo "reset_check: $file not found" >&2
        exit 2
    fi
done

mkdir -p "$work"
work=$(cd "$work" && pwd)
rm -f "$work/sim.log"

# ----------------------------------------------------------------------------
# Cells without a Liberty model
# ----------------------------------------------------------------------------

# Every clock gate size gets the function of the project's own ICGx2 model.
# Fill, tap and decap cells have no pins.
extra="$work/kit_cells.v"
: > "$extra"
for cell in $(grep -ohE '\bICG[A-Za-z0-9]+_ASAP7_75t_[A-Z]+\b' "$@" | sort -u); do
    [ "$cell" = ICGx2_ASAP7_75t_L ] && continue
    cat >> "$extra" <<EOF
module $cell (input CLK, input ENA, input SE, output GCLK);
  ICGx2_ASAP7_75t_L u_icg (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule
EOF
done
for cell in $(grep -ohE '\b(TAPCELL|FILLER|DECAP)[A-Za-z0-9_]*_ASAP7_75t_[A-Z]+\b' "$@" | sort -u); do
    echo "module $cell; endmodule" >> "$extra"
done

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

{
    echo "$root/tb/niort_reset_tb.sv"
    echo "$root/tb/icg_cell_model.sv"
    echo "$root/$MACRO_MODEL"
    [ -n "$models" ] && readlink -f "$models"
    echo "$extra"
    for file in "$@"; do readlink -f "$file"; done
} > "$work/files.f"

cd "$root"
$SIM -f "$work/files.f" --top niort_reset_tb > "$work/sim.log" 2>&1
status=$?

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

grep -E '^unknown |^reset check:|^FIGURE ' "$work/sim.log"
unknown=$(sed -n 's/^FIGURE reset_unknown_outputs \([0-9]*\)$/\1/p' "$work/sim.log")

if [ -z "$unknown" ]; then
    echo "reset_check: the simulation did not finish (exit $status); see $work/sim.log" >&2
    tail -20 "$work/sim.log" >&2
    exit 2
fi
if [ "$unknown" -ne 0 ]; then
    echo "FAIL $unknown control outputs unknown after reset"
    exit 1
fi
if [ $status -ne 0 ]; then
    echo "reset_check: the simulator exited $status; see $work/sim.log" >&2
    exit 2
fi
echo "PASS no control output unknown after reset"
