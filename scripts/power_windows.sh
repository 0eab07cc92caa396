#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# power_windows.sh: workload power of niort_ecc in three windows
# ----------------------------------------------------------------------------

set -uo pipefail

usage() {
    echo "usage: SIM='simulator command' $0 -m CELL_MODELS [-s SPEF] [-c TT|SS]" \
         "[-b BENCH_FILE].. [-p PERIOD_NS] [-x MAX_FULL_MW] [-r REFERENCE_MW [-t PERCENT]] [-w WORK_DIR] NETLIST" >&2
    exit 2
}

root=$(cd "$(dirname "$0")/.." && pwd)
models=""
spef=""
corner=TT
bench=()
reference=""
tolerance=1
period=""
max_full=""
work="$root/build/checks/power"

while getopts "m:s:c:b:p:x:r:t:w:" option; do
    case $option in
        m) models=$OPTARG ;;
        s) spef=$OPTARG ;;
        c) corner=$OPTARG ;;
        b) bench+=("$(readlink -f "$OPTARG")") ;;
        p) period=$OPTARG ;;
        x) max_full=$OPTARG ;;
        r) reference=$OPTARG ;;
        t) tolerance=$OPTARG ;;
        w) work=$OPTARG ;;
        *) usage ;;
    esac
done
shift $((OPTIND - 1))
[ $# -eq 1 ] && [ -n "$models" ] || usage
: "${MACRO_MODEL:?MACRO_MODEL must name the macro simulation model}"
netlist=$1

if [ -z "${SIM:-}" ]; then
    echo "power_windows: SIM is not set" >&2
    exit 2
fi
case $corner in
    TT|SS) ;;
    *) echo "power_windows: corner must be TT or SS" >&2; exit 2 ;;
esac
# The workload runs at the core clock's period, as in sign-off
if [ -z "$period" ]; then
    period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' \
             "$root/${DESIGN_DESCRIPTION:-design.json}") || exit 2
fi
if [ ${#bench[@]} -eq 0 ]; then
    mapfile -t bench < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["files"]))' \
                         "$root/design.json" | sed "s|^|$root/|")
fi
for file in "$netlist" "$models" ${spef:+"$spef"} "${bench[@]}"; do
    if [ ! -f "$file" ]; then
        echo "power_windows: $file not found" >&2
        exit 2
    fi
done

mkdir -p "$work"
work=$(cd "$work" && pwd)
rm -f "$work"/*.vcd "$work/sim.log" "$work/power.log"

# ----------------------------------------------------------------------------
# Wrapper top
# ----------------------------------------------------------------------------

# The bench writes no files, so a wrapper above it dumps the DUT alone. The
# netlist starts from X, so the SRAM model's enable checks wait for the
# first reset release.
instance=$(python3 - "${bench[@]}" <<'PY'
import re
import sys

text = "".join(open(path).read() for path in sys.argv[1:])
text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
found = re.search(r"\bniort_ecc\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?([A-Za-z_]\w*)\s*\(", text)
print(found.group(1) if found else "")
PY
)
if [ -z "$instance" ]; then
    echo "power_windows: no niort_ecc instance found in ${bench[*]}" >&2
    exit 2
fi

cat > "$work/niort_power_top.sv" <<EOF
module niort_power_top;
  niort_ecc_tb bench ();
  initial begin
    \$dumpfile("$work/workload.vcd");
    \$dumpvars(0, bench.$instance);
  end
  initial begin
    \$assertoff(0, bench.$instance);
    @(posedge bench.$instance.rst_n);
    \$asserton(0, bench.$instance);
  end
endmodule
EOF

# ----------------------------------------------------------------------------
# Cells without a Liberty model
# ----------------------------------------------------------------------------

# Every clock gate size gets the function of the project's own ICGx2 model.
# Fill, tap and decap cells have no pins.
extra="$work/kit_cells.v"
: > "$extra"
for cell in $(grep -ohE '\bICG[A-Za-z0-9]+_ASAP7_75t_[A-Z]+\b' "$netlist" | sort -u); do
    [ "$cell" = ICGx2_ASAP7_75t_L ] && continue
    cat >> "$extra" <<EOF
module $cell (input CLK, input ENA, input SE, output GCLK);
  ICGx2_ASAP7_75t_L u_icg (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule
EOF
done
for cell in $(grep -ohE '\b(TAPCELL|FILLER|DECAP)[A-Za-z0-9_]*_ASAP7_75t_[A-Z]+\b' "$netlist" | sort -u); do
    echo "module $cell; endmodule" >> "$extra"
done

# ----------------------------------------------------------------------------
# Workload simulation
# ----------------------------------------------------------------------------

{
    echo "$work/niort_power_top.sv"
    printf '%s\n' "${bench[@]}"
    echo "$root/tb/icg_cell_model.sv"
    echo "$root/$MACRO_MODEL"
    readlink -f "$models"
    echo "$extra"
    readlink -f "$netlist"
} > "$work/files.f"

cd "$root"
$SIM -f "$work/files.f" --top niort_power_top +test=workload +period_ns="$period" > "$work/sim.log" 2>&1
status=$?
grep '^FIGURE ' "$work/sim.log"
if [ $status -ne 0 ]; then
    echo "power_windows: the workload failed (exit $status); see $work/sim.log" >&2
    tail -20 "$work/sim.log" >&2
    exit 2
fi

windows=()
for window in full quarter idle; do
    from=$(sed -n "s/^FIGURE ${window}_from_ns \([0-9.]*\)$/\1/p" "$work/sim.log")
    to=$(sed -n "s/^FIGURE ${window}_to_ns \([0-9.]*\)$/\1/p" "$work/sim.log")
    if [ -z "$from" ] || [ -z "$to" ]; then
        echo "power_windows: the workload printed no $window window" >&2
        exit 2
    fi
    windows+=("$window" "$from" "$to")
done

# ----------------------------------------------------------------------------
# One VCD per window
# ----------------------------------------------------------------------------

# read_vcd takes the whole file, so each window is cut out with the values
# at its start and its times moved to start at 0.
python3 - "$work/workload.vcd" "$work" "${windows[@]}" <<'EOF' || exit 2
import re
import sys

UNITS_NS = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}

source, work = sys.argv[1], sys.argv[2]
requests = sys.argv[3:]


def fail(message):
    print(f"power_windows: {source}: {message}", file=sys.stderr)
    sys.exit(2)


with open(source) as vcd:
    header = []
    for line in vcd:
        header.append(line)
        if "$enddefinitions" in line:
            break
    else:
        fail("no $enddefinitions")
    header = "".join(header)
    scale = re.search(r"\$timescale\s+(\d+)\s*([a-z]+)\s+\$end", header)
    if not scale or scale.group(2) not in UNITS_NS:
        fail("no readable $timescale")
    tick_ns = int(scale.group(1)) * UNITS_NS[scale.group(2)]
    values = {code: None for code in re.findall(r"\$var\s+\S+\s+\d+\s+(\S+)\s", header)}

    windows = []
    for index in range(0, len(requests), 3):
        name, start, end = requests[index], float(requests[index + 1]), float(requests[index + 2])
        if end <= start:
            fail(f"window {name} ends before it starts")
        windows.append({"name": name, "start": round(start / tick_ns), "end": round(end / tick_ns),
                        "file": None, "done": False})

    open_files = []
    now = 0
    for line in vcd:
        first = line[:1]
        if first == "#":
            now = int(line[1:])
            for window in windows:
                if window["done"]:
                    continue
                if window["file"] is None and now >= window["start"]:
                    window["file"] = open(f"{work}/{window['name']}.vcd", "w")
                    window["file"].write(header + "#0\n$dumpvars\n")
                    window["file"].writelines(v for v in values.values() if v is not None)
                    window["file"].write("$end\n")
                if window["file"] is not None:
                    if now >= window["end"]:
                        window["file"].write(f"#{window['end'] - window['start']}\n")
                        window["file"].close()
                        window["done"] = True
                    elif now > window["start"]:
                        window["file"].write(f"#{now - window['start']}\n")
            open_files = [w["file"] for w in windows if w["file"] is not None and not w["done"]]
        elif first in "01xzXZ":
            values[line[1:].strip()] = line
            for handle in open_files:
                handle.write(line)
        elif first in "bBrR":
            words = line.split()
            if len(words) != 2:
                fail(f"cannot read '{line.strip()}'")
            values[words[1]] = line
            for handle in open_files:
                handle.write(line)
        elif first == "$" or not line.strip():
            continue
        else:
            fail(f"cannot read '{line.strip()}'")

# The dump ends at its last change, so the last window may close up to
# 10 ns after it.
for window in windows:
    if window["done"]:
        continue
    if window["file"] is None or window["end"] - now > round(10 / tick_ns):
        fail(f"window {window['name']} is not in the dump, which ends at {now * tick_ns:.3f} ns")
    window["file"].write(f"#{window['end'] - window['start']}\n")
    window["file"].close()
EOF
rm -f "$work/workload.vcd"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

scope="niort_power_top/bench/$instance"
POWER_NETLIST=$(readlink -f "$netlist") \
POWER_SPEF=${spef:+$(readlink -f "$spef")} \
POWER_SDC="$root/${POWER_SDC:-constraints/func.sdc}" \
POWER_CORNER=$corner \
POWER_WINDOWS="$work" \
POWER_SCOPE=$scope \
POWER_REFERENCE_MW=$reference \
POWER_REFERENCE_PCT=$tolerance \
POWER_MAX_FULL_MW=$max_full \
POWER_PERIOD_NS=$period \
    ${OPENROAD:-openroad} -no_splash -no_init -threads 4 -exit "$root/scripts/power_windows.tcl" \
    > "$work/power.log" 2>&1
status=$?

grep -E '^(window|leakage|FIGURE|PASS|FAIL) ' "$work/power.log"
if ! grep -q '^FIGURE idle_over_full_pct ' "$work/power.log"; then
    echo "power_windows: the power run did not finish (exit $status); see $work/power.log" >&2
    tail -20 "$work/power.log" >&2
    exit 2
fi
exit $status
