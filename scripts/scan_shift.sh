#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# scan_shift.sh: scan chain shift simulation of the stitched netlist
# ----------------------------------------------------------------------------

set -uo pipefail

usage() {
    echo "usage: SIM='simulator command' $0 -m CELL_MODELS [-w WORK_DIR] NETLIST" >&2
    exit 2
}

root=$(cd "$(dirname "$0")/.." && pwd)
models=""
work="$root/build/checks/scan"

while getopts "m:w:" option; do
    case $option in
        m) models=$OPTARG ;;
        w) work=$OPTARG ;;
        *) usage ;;
    esac
done
shift $((OPTIND - 1))
[ $# -eq 1 ] && [ -n "$models" ] || usage
: "${MACRO_MODEL:?MACRO_MODEL must name the macro simulation model}"
netlist=$1

if [ -z "${SIM:-}" ]; then
    echo "scan_shift: SIM is not set" >&2
    exit 2
fi
for file in "$netlist" "$models"; do
    if [ ! -f "$file" ]; then
        echo "scan_shift: $file not found" >&2
        exit 2
    fi
done

mkdir -p "$work"
work=$(cd "$work" && pwd)
rm -f "$work/sim.log" "$work/plusargs.f"

# ----------------------------------------------------------------------------
# Chains in the netlist
# ----------------------------------------------------------------------------

# Each chain is traced back from scan_out[i] through buffers, inverters and
# the scan flops' SI pins to scan_in[i], with the netlist reader of
# clock_gating.py. Every SDF cell inverts (QN output).
python3 - "$root/scripts" "$netlist" "$work/plusargs.f" <<'EOF'
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, sys.argv[1])
from clock_gating import (BUFFER, CLOCK_GATE, FLOP, INVERTER, KIT_CELL, KIT_OUTPUTS,
                          NetlistError, find_top, flatten, port_bits, read_netlist)

CHAINS = 16
REGISTER_CHAIN = 15

netlist, plusargs = sys.argv[2], sys.argv[3]
try:
    modules = read_netlist(netlist)
    top = find_top(modules, None)
    nets, cells = flatten(modules, top)
except (OSError, NetlistError) as error:
    print(f"scan_shift: {netlist}: {error}", file=sys.stderr)
    sys.exit(2)
top_module = modules[top]

drivers = {}
for cell, path, pins in cells:
    if KIT_CELL.match(cell):
        for pin, bits in pins.items():
            if pin in KIT_OUTPUTS:
                for bit in bits:
                    drivers.setdefault(nets.find(bit), []).append((cell, path, pin, pins))

inputs = {}
for name, direction in top_module.directions.items():
    if direction == "input":
        for bit in port_bits(top_module, name):
            inputs[nets.find(bit)] = name if bit[1] is None else f"{name}[{bit[1]}]"


def one_bit(pins, pin):
    bits = pins.get(pin) or []
    if len(bits) != 1:
        raise NetlistError(f"pin {pin} is not connected to one bit")
    return nets.find(bits[0])


def driver(net):
    if isinstance(net, str):
        return None, f"constant {net[1:]}"
    if net in inputs:
        return None, f"port {inputs[net]}"
    found = drivers.get(net, [])
    if len(found) != 1:
        return None, "an undriven net" if not found else "a net with several drivers"
    return found[0], None


def clock_port(pins):
    net = one_bit(pins, "CLK")
    for _ in range(256):
        found, end = driver(net)
        if found is None:
            return end
        cell, path, pin, pins = found
        if BUFFER.match(cell) or INVERTER.match(cell):
            net = one_bit(pins, "A")
        elif CLOCK_GATE.match(cell) and pin == "GCLK":
            net = one_bit(pins, "CLK")
        else:
            return f"logic cell {path}"
    return "a loop"


def trace(chain):
    net = nets.find(("scan_out", chain))
    start = nets.find(("scan_in", chain))
    length = 0
    inverted = 0
    flops = []
    seen = set()
    while net != start:
        found, end = driver(net)
        if found is None:
            return length, inverted, flops, f"reaches {end} after {length} flops"
        cell, path, pin, pins = found
        if path in seen:
            return length, inverted, flops, f"loops at {path}"
        seen.add(path)
        if BUFFER.match(cell):
            net = one_bit(pins, "A")
        elif INVERTER.match(cell):
            inverted ^= 1
            net = one_bit(pins, "A")
        elif FLOP.match(cell) and cell.startswith("SDF") and pin == "QN":
            length += 1
            inverted ^= 1
            flops.append((path, pins))
            net = one_bit(pins, "SI")
        else:
            return length, inverted, flops, f"passes through {path} ({cell}) pin {pin}"
    return length, inverted, flops, None


problems = []
chained = set()
lines = []
print(f"{'chain':>5}  {'clock':<8} {'length':>6}  inverted")
try:
    for chain in range(CHAINS):
        length, inverted, flops, problem = trace(chain)
        wanted = "reg_clk" if chain == REGISTER_CHAIN else "clk"
        clocks = sorted({clock_port(pins) for _, pins in flops})
        for path, _ in flops:
            if path in chained:
                problems.append(f"chain {chain}: {path} is in two chains")
            chained.add(path)
        if problem:
            problems.append(f"chain {chain} {problem}")
            print(f"{chain:5d}  {'-':<8} {'-':>6}  -")
            continue
        if clocks and clocks != ["port " + wanted]:
            problems.append(f"chain {chain}: flops clocked by {', '.join(clocks)}, not {wanted}")
        print(f"{chain:5d}  {wanted:<8} {length:6d}  {inverted}")
        lines += [f"+length_{chain}={length}", f"+inverted_{chain}={inverted}"]
except NetlistError as error:
    print(f"scan_shift: {netlist}: {error}", file=sys.stderr)
    sys.exit(2)

flops = [(cell, path) for cell, path, _ in cells if FLOP.match(cell)]
outside = [(cell, path) for cell, path in flops if path not in chained]
print(f"flip-flops {len(flops)}, in chains {len(chained)}, outside {len(outside)}")
for cell, path in outside[:10]:
    problems.append(f"{path} ({cell}) is in no chain")
if len(outside) > 10:
    problems.append(f"... {len(outside) - 10} more flip-flops in no chain")

with open(plusargs, "w") as handle:
    handle.write("\n".join(lines) + "\n")
for problem in problems:
    print(f"problem: {problem}")
sys.exit(1 if problems else 0)
EOF
traced=$?
if [ $traced -eq 2 ]; then
    exit 2
fi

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
# Shift simulation
# ----------------------------------------------------------------------------

{
    echo "$root/tb/niort_scan_tb.sv"
    echo "$root/tb/icg_cell_model.sv"
    echo "$root/$MACRO_MODEL"
    readlink -f "$models"
    echo "$extra"
    readlink -f "$netlist"
    cat "$work/plusargs.f"
} > "$work/files.f"

cd "$root"
$SIM -f "$work/files.f" --top niort_scan_tb > "$work/sim.log" 2>&1
status=$?

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

grep -E '^chain |^scan shift:|^FIGURE ' "$work/sim.log"
failures=$(sed -n 's/^FIGURE scan_chain_failures \([0-9]*\)$/\1/p' "$work/sim.log")

if [ -z "$failures" ]; then
    echo "scan_shift: the simulation did not finish (exit $status); see $work/sim.log" >&2
    tail -20 "$work/sim.log" >&2
    exit 2
fi
if [ "$failures" -ne 0 ] || [ $traced -ne 0 ]; then
    echo "FAIL $failures chains failed the shift, netlist trace exit $traced"
    exit 1
fi
if [ $status -ne 0 ]; then
    echo "scan_shift: the simulator exited $status; see $work/sim.log" >&2
    exit 2
fi
echo "PASS 16 chains shift through their netlist length"
