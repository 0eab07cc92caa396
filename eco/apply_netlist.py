#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# apply_netlist.py: apply the netlist patch to a synthesized netlist
# ----------------------------------------------------------------------------
"""Apply eco/netlist.patch to a flat structural Verilog netlist."""

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\($")
PIN = re.compile(r"^(\s*\.)([A-Za-z0-9_]+)\((.*)\)(,?)\s*$")


def escaped(name):
    """A Verilog identifier for NAME."""
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--patch", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    lines = open(args.netlist).read().split("\n")

    # Pin lines of every instance
    pins = {}
    current = None
    first_instance = None
    for number, line in enumerate(lines):
        match = INSTANCE.match(line)
        if match and not line.lstrip().startswith(("module", "input", "output", "wire", "assign")):
            current = match.group(2).lstrip("\\").rstrip()
            pins[current] = {}
            if first_instance is None:
                first_instance = number
            continue
        if current is not None:
            pin = PIN.match(line)
            if pin:
                pins[current][pin.group(2)] = number
            elif line.strip() == ");":
                current = None

    def net_on(instance, pin):
        if instance not in pins or pin not in pins[instance]:
            sys.exit(f"apply_netlist: no pin {instance}/{pin} in {args.netlist}")
        return PIN.match(lines[pins[instance][pin]]).group(3).strip()

    # Every tap is read before any pin moves
    records = [line.split() for line in open(args.patch) if line.strip() and not line.startswith("#")]
    taps = {}
    for record in records:
        reference = record[-1]
        if reference.startswith("tap:"):
            instance, pin = reference[4:].rsplit("/", 1)
            taps[reference] = net_on(instance, pin)

    def resolve(reference):
        if reference.startswith("tap:"):
            return taps[reference]
        if reference.startswith("new:"):
            return reference[4:]
        sys.exit(f"apply_netlist: bad net {reference}")

    cells = {}
    order = []
    new_nets = []
    moved = 0
    for record in records:
        kind = record[0]
        if kind == "cell":
            name, master = record[1], record[2]
            if name in pins or name in cells:
                sys.exit(f"apply_netlist: cell {name} exists")
            cells[name] = (master, [])
            order.append(name)
        elif kind == "pin":
            name, pin, reference = record[1:]
            net = resolve(reference)
            if reference.startswith("new:") and net not in new_nets:
                new_nets.append(net)
            cells[name][1].append((pin, net))
        elif kind == "move":
            instance, pin, reference = record[1:]
            net = resolve(reference)
            number = pins[instance][pin]
            match = PIN.match(lines[number])
            lines[number] = f"{match.group(1)}{pin}({net}){match.group(4)}"
            moved += 1
        else:
            sys.exit(f"apply_netlist: bad record {' '.join(record)}")

    declarations = [f"  wire {net};" for net in new_nets]
    instances = []
    for name in order:
        master, connections = cells[name]
        instances.append(f"  {master} {escaped(name)} (")
        instances.append(",\n".join(f"    .{pin}({net})" for pin, net in connections))
        instances.append("  );")

    end = max(number for number, line in enumerate(lines) if line.strip() == "endmodule")
    output = lines[:first_instance] + declarations + lines[first_instance:end] + instances + lines[end:]
    with open(args.output, "w") as out:
        out.write("\n".join(output))
    print(f"apply_netlist: {len(order)} cells and {len(new_nets)} nets added, {moved} pins moved")


if __name__ == "__main__":
    main()
