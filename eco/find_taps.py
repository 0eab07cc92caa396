#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# find_taps.py: release 1.1 nets that the saturation patch reuses
# ----------------------------------------------------------------------------
"""Finds nets of the release 1.1 netlist by their function.

Every register output and input port is set from biased random values, the
gates are evaluated bit-parallel, and each net's response is compared with
the response of the wanted function, computed from the same register values.
A net is taken only if it matches on every sample of four independent
draws. Among several, the one with the most loads is taken: that is the
select or decode that the release 1.1 logic itself uses. The smaller nets
that match are partial terms, and some of them differed from the function
in one sample of 10,000 of a further draw. The equivalence check of the
patched netlist proves the choice.
"""

import argparse
import random
import re
import sys

from netlist_sim import Netlist

SAMPLES = 16384
SEEDS = [7, 11, 13, 17]
DEVICES = 20
MAPPED_WORDS = list(range(7)) + [0x10 + device for device in range(DEVICES)]

# Counter name, register prefix, word address
COUNTERS = [(f"device{device}", f"u_regs.g_device[{device}].u_counter.count", 0x10 + device)
            for device in range(DEVICES)]
COUNTERS += [("uncorrectable", "u_regs.u_uncorrectable_counter.count", 0x003),
             ("protocol", "u_regs.u_protocol_counter.count", 0x004)]


def is_word(address, word):
    return (address & 3) == 0 and (address >> 2) == word


def draw(generator):
    """One sample: register values and the wanted functions."""
    chance = generator.random
    values = {}
    wanted = {}

    # Handshake and reset state
    reg_reset = chance() < 0.15
    port_reg_reset = chance() < 0.1
    aw_held = chance() < 0.7
    w_held = chance() < 0.7
    bvalid = chance() < 0.3
    wvalid = chance() < 0.6
    values.update({"reg_reset": reg_reset, "port_reg_reset": port_reg_reset, "u_regs.aw_held_q": aw_held,
                   "u_regs.w_held_q": w_held, "u_regs.bvalid_q": bvalid, "axi_wvalid": wvalid,
                   "u_regs.ar_held_q": chance() < 0.5, "u_regs.rvalid_q": chance() < 0.3})

    # Events of the sample window
    corrected = chance() < 0.6
    poisoned = chance() < 0.5
    device = generator.randrange(DEVICES) if chance() < 0.9 else generator.getrandbits(5)
    events = generator.getrandbits(5) if chance() < 0.5 else generator.choice([0, 1, 2, 16, 17, 31])

    # Addresses, often a counter's word so that clears meet steps
    write_word = generator.choice(MAPPED_WORDS) if chance() < 0.7 else generator.getrandbits(10)
    write_address = (write_word << 2) | (0 if chance() < 0.9 else generator.getrandbits(2))
    if chance() < 0.3:
        write_address = (0x10 + device if chance() < 0.7 else generator.choice([3, 4])) << 2
    read_word = generator.choice(MAPPED_WORDS) if chance() < 0.7 else generator.getrandbits(10)
    read_address = (read_word << 2) | (0 if chance() < 0.9 else generator.getrandbits(2))
    status = generator.getrandbits(7)
    enables = generator.getrandbits(7)

    fields = [("u_regs.write_address_q", 12, write_address), ("u_regs.read_address_q", 12, read_address),
              ("u_regs.write_data_q", 7, generator.getrandbits(7)), ("u_regs.status_q", 7, status),
              ("u_regs.irq_enable_q", 7, enables), ("u_regs.sample_device_q", 5, device),
              ("u_regs.sample_count_q", 5, events)]
    values["u_regs.sample_corrected_q"] = corrected
    values["u_regs.sample_poisoned_q"] = poisoned

    # Counters, many at or just below the maximum
    write_now = aw_held and w_held and not reg_reset
    for name, prefix, word in COUNTERS:
        roll = chance()
        count = 0xFFFF if roll < 0.4 else (0xFFF0 | generator.getrandbits(4)) if roll < 0.6 else generator.getrandbits(16)
        fields.append((prefix, 16, count))
        if name.startswith("device"):
            step = int(corrected and device == int(name[6:]))
        elif name == "uncorrectable":
            step = int(poisoned)
        else:
            step = events
        base = 0 if write_now and is_word(write_address, word) else count
        wanted[f"carry_{name}"] = (base + step) >> 16
    for prefix, width, value in fields:
        for bit in range(width):
            values[f"{prefix}[{bit}]"] = (value >> bit) & 1

    # Controls and read decode
    wanted["reg_reset"] = reg_reset
    wanted["not_reg_reset"] = not reg_reset
    wanted["not_status_write"] = not (write_now and is_word(write_address, 1))
    wanted["irq_enable_write"] = write_now and is_word(write_address, 2)
    wanted["not_irq_enable_write"] = not wanted["irq_enable_write"]
    wanted["write_accept"] = wvalid and not port_reg_reset and not w_held and not bvalid
    wanted["read_id"] = is_word(read_address, 0)
    wanted["read_high_zero"] = (read_address >> 6) == 0
    wanted["read_low_zero"] = (read_address & 3) == 0
    wanted["not_read_status_bits"] = ((read_address >> 2) & 15) != 1
    wanted["not_read_enable_bits"] = ((read_address >> 2) & 15) != 2
    wanted["not_irq_any"] = (status & enables) == 0
    return values, wanted


def match_draw(netlist, inverted, generator):
    """Nets that match each wanted function on every sample of one draw"""
    lanes = {}
    responses = {}
    for lane in range(SAMPLES):
        values, wanted = draw(generator)
        for name, value in values.items():
            if value:
                lanes[name] = lanes.get(name, 0) | (1 << lane)
            else:
                lanes.setdefault(name, 0)
        for name, value in wanted.items():
            if value:
                responses[name] = responses.get(name, 0) | (1 << lane)
            else:
                responses.setdefault(name, 0)

    mask = (1 << SAMPLES) - 1
    inputs = {}
    for name, word in lanes.items():
        if name in inverted:
            inputs[inverted[name]] = mask ^ word
        elif name == "axi_wvalid":
            inputs[name] = word
        else:
            sys.exit(f"register {name} not found in the netlist")
    for net in netlist.free_nets:
        inputs.setdefault(net, generator.getrandbits(SAMPLES))
    for _, _, pins in netlist.instances:
        for net in pins.values():
            if net not in netlist.driver and net not in inputs and not net.startswith("1'b"):
                inputs[net] = generator.getrandbits(SAMPLES)

    nets = netlist.simulate(inputs, SAMPLES)
    by_response = {}
    for net, response in nets.items():
        if net in netlist.driver and netlist.loads.get(net):
            by_response.setdefault(response, set()).add(net)
    found = {}
    for name, response in responses.items():
        constant = response in (0, mask)
        found[name] = set() if constant else by_response.get(response, set())
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    netlist = Netlist(arguments.netlist, arguments.lib)

    # Register output nets by register name (flops have QN only)
    inverted = {}
    for master, name, pins in netlist.instances:
        if master.startswith("SDF") and "QN" in pins:
            inverted[re.sub(r"\$_.*$", "", name)] = pins["QN"]

    matches = None
    for seed in SEEDS:
        found = match_draw(netlist, inverted, random.Random(seed))
        matches = found if matches is None else {name: matches[name] & nets for name, nets in found.items()}

    rows = []
    failed = []
    for name in sorted(matches):
        candidates = matches[name]
        if not candidates:
            failed.append(f"{name}: no net matches every draw")
            continue
        best = sorted(candidates, key=lambda net: (-len(netlist.loads[net]), net))[0]
        instance, pin = netlist.driver[best]
        rows.append((name, best, f"{instance}/{pin}", len(netlist.loads[best]), len(candidates)))

    with open(arguments.output, "w") as handle:
        handle.write("# Generated by eco/find_taps.py from the release 1.1 final netlist; do not edit.\n")
        handle.write("# function\tnet\tdriver\tfanout\tmatching_nets\n")
        for row in rows:
            handle.write("\t".join(str(field) for field in row) + "\n")
    for line in failed:
        print(f"FAIL {line}")
    print(f"{len(rows)} taps found, {len(failed)} missing")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
