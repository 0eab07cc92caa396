#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# netlist_patch.py: gate-level patch of release 1.6's error injection
# ----------------------------------------------------------------------------
"""Write the netlist patch that adds error injection to release 1.3's netlist.

The patch is a list of edits in terms of instance pins, so that the same file
applies to the synthesized netlist (eco/apply_netlist.py) and to the routed
database (flow/inject_eco.tcl). Existing logic is patched in place: the read
data, read and write response and ID bit 0 get one gate in front of their
register's D pin, and the rest is new logic fed from existing register outputs.

    cell NAME MASTER            a new cell
    pin NAME PIN NET            a pin of a new cell on NET
    move INSTANCE PIN NET       an existing pin moved onto NET

NET is new:NAME for a net of the patch, or tap:INSTANCE/PIN for the net on an
existing pin as it stands before any move. New flops are plain flops, as
synthesis writes them; the layout stage makes them scan flops.
"""

import argparse
import sys

DEVICES = 20
WORD_BITS = 320
FIELD_BITS = 80
OUTPUT_SLICE_BITS = 40

LIBRARY = "_ASAP7_75t_L"

# Output pin of each kind used
OUTPUT = {"INVx1": "Y", "INVx2": "Y", "BUFx4": "Y", "AO22x2": "Y", "ICGx3": "GCLK", "AND2x2": "Y", "AND3x1": "Y", "AND4x1": "Y", "AND5x1": "Y", "OR2x2": "Y", "OR3x1": "Y",
          "NOR2x1": "Y", "NAND2x1": "Y", "XOR2x2": "Y", "AO22x1": "Y", "AO21x1": "Y", "AO222x2": "Y",
          "DFFHQNx1": "QN", "ICGx2": "GCLK"}
INPUTS = {"INVx1": ["A"], "INVx2": ["A"], "BUFx4": ["A"], "AO22x2": ["A1", "A2", "B1", "B2"],
          "ICGx3": ["CLK", "ENA", "SE"], "AND2x2": ["A", "B"], "AND3x1": ["A", "B", "C"], "AND4x1": ["A", "B", "C", "D"],
          "AND5x1": ["A", "B", "C", "D", "E"], "OR2x2": ["A", "B"], "OR3x1": ["A", "B", "C"], "NOR2x1": ["A", "B"],
          "NAND2x1": ["A", "B"], "XOR2x2": ["A", "B"], "AO22x1": ["A1", "A2", "B1", "B2"], "AO21x1": ["A1", "A2", "B"],
          "AO222x2": ["A1", "A2", "B1", "B2", "C1", "C2"], "DFFHQNx1": ["CLK", "D"], "ICGx2": ["CLK", "ENA", "SE"]}


def net_of(name):
    """The patch net on the output of the new cell NAME."""
    return "new:" + name.replace(".", "_").replace("[", "_").replace("]", "").replace("$", "_")


class Patch:
    def __init__(self):
        self.lines = []
        self.names = set()

    def gate(self, name, kind, *inputs):
        """Add a cell and return the net on its output."""
        assert name not in self.names, name
        assert len(inputs) == len(INPUTS[kind]), (name, kind)
        self.names.add(name)
        self.lines.append(f"cell {name} {kind}{LIBRARY}")
        for pin, net in zip(INPUTS[kind], inputs):
            self.lines.append(f"pin {name} {pin} {net}")
        self.lines.append(f"pin {name} {OUTPUT[kind]} {net_of(name)}")
        return net_of(name)

    def move(self, instance, pin, net):
        self.lines.append(f"move {instance} {pin} {net}")

    def buffer_shared_taps(self, prefixes):
        """Give a tap that feeds several new pins a buffer of its own.

        An existing net then gains one load, and the repair of the layout
        stage, which may buffer only new nets, never moves its old loads.
        Clock and scan enable taps stay direct. prefixes maps the tapped
        instance's unit to the buffer's name prefix.
        """
        uses = {}
        for line in self.lines:
            words = line.split()
            if words[0] == "pin" and words[3].startswith("tap:") and not words[3].endswith(("/CLK", "/SE")):
                uses[words[3]] = uses.get(words[3], 0) + 1
        buffers = {}
        lines = []
        for line in self.lines:
            words = line.split()
            if words[0] == "pin" and uses.get(words[3], 0) > 1:
                reference = words[3]
                if reference not in buffers:
                    unit = reference[4:].split(".")[0] if "." in reference else "top"
                    name = f"{prefixes.get(unit, unit)}.inject_tap{len(buffers)}"
                    self.names.add(name)
                    lines += [f"cell {name} BUFx2{LIBRARY}", f"pin {name} A {reference}", f"pin {name} Y {net_of(name)}"]
                    buffers[reference] = net_of(name)
                line = f"pin {words[1]} {words[2]} {buffers[reference]}"
            lines.append(line)
        self.lines = lines
        return len(buffers)


def tap(instance, pin):
    return f"tap:{instance}/{pin}"


def inverted(register):
    """QN of an existing flop: the register's value inverted."""
    return tap(register, "QN")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    patch = Patch()
    gate = patch.gate

    # ------------------------------------------------------------------------
    # Existing signals
    # ------------------------------------------------------------------------

    # Inverted register values straight from the flops (QN)
    reg_reset_n = inverted("reg_reset$_DFF_P_")
    aw_held_n = inverted("u_regs.aw_held_q$_SDFF_PP0_")
    w_held_n = inverted("u_regs.w_held_q$_SDFF_PP0_")
    ar_held_n = inverted("u_regs.ar_held_q$_SDFF_PP0_")
    write_address_n = [inverted(f"u_regs.write_address_q[{i}]$_DFF_P_") for i in range(12)]
    read_address_n = [inverted(f"u_regs.read_address_q[{i}]$_DFF_P_") for i in range(12)]
    write_data_n = [inverted(f"u_regs.write_data_q[{i}]$_DFF_P_") for i in range(8)]
    follow_n = inverted("u_encode.follow_q$_SDFF_PP0_")

    # launch is the D input of follow_q; the clocks are the leaf nets of the
    # gates that already serve the register file and the PHY output register
    launch = tap("u_encode.follow_q$_SDFF_PP0_", "D")
    reg_clock = tap("u_regs.u_write_data_gate.u_icg", "CLK")
    core_clock = tap("u_encode.g_output[0].u_clock_gate.u_icg", "CLK")
    scan_enable = tap("u_regs.u_write_data_gate.u_icg", "SE")
    core_scan_enable = tap("u_encode.g_output[0].u_clock_gate.u_icg", "SE")

    # ------------------------------------------------------------------------
    # Register file: decode
    # ------------------------------------------------------------------------

    reg_reset = gate("u_regs.inject_reset", "INVx1", reg_reset_n)
    write_now = gate("u_regs.inject_write_now", "AND2x2",
                     gate("u_regs.inject_write_held", "NOR2x1", aw_held_n, w_held_n), reg_reset_n)
    ar_held = gate("u_regs.inject_ar_held", "INVx1", ar_held_n)

    def decode(prefix, address_n):
        """Word selects of 0x020 to 0x02C: address[11:4] = 0x02, [1:0] = 0."""
        bit5 = gate(f"u_regs.inject_{prefix}_bit5", "INVx1", address_n[5])
        bit2 = gate(f"u_regs.inject_{prefix}_bit2", "INVx1", address_n[2])
        bit3 = gate(f"u_regs.inject_{prefix}_bit3", "INVx1", address_n[3])
        low = gate(f"u_regs.inject_{prefix}_low", "AND5x1", address_n[0], address_n[1], address_n[4], address_n[6],
                   address_n[7])
        high = gate(f"u_regs.inject_{prefix}_high", "AND4x1", address_n[8], address_n[9], address_n[10], address_n[11])
        group = gate(f"u_regs.inject_{prefix}_group", "AND3x1", low, high, bit5)
        words = [gate(f"u_regs.inject_{prefix}_word{w}", "AND3x1", group,
                      bit2 if w & 1 else address_n[2], bit3 if w & 2 else address_n[3]) for w in range(4)]
        return group, words, low, high

    write_group, write_word, _, _ = decode("write", write_address_n)
    read_group, read_word, read_low, read_high = decode("read", read_address_n)

    # ------------------------------------------------------------------------
    # Register file: the four registers
    # ------------------------------------------------------------------------

    def flop(name, label, clock, data, inverter="INVx1"):
        """New flop: its QN net and its value."""
        qn = gate(name, "DFFHQNx1", clock, data)
        return qn, gate(f"{name.split('.')[0]}.inject_{label}", inverter, qn)

    def clock_gate(name, clock, enable, scan):
        return gate(name, "ICGx2", clock, enable, scan)

    # The arm toggle moves on a write of 1 while no arm is pending; the
    # pending flag is its difference from the core's taken toggle.
    arm_name = "u_regs.arm_toggle_q$_DFF_P_"
    taken_name = "u_encode.taken_toggle_q$_DFF_P_"
    arm_n = net_of(arm_name)
    taken_n = net_of(taken_name)
    pending = gate("u_regs.inject_pending", "XOR2x2", arm_n, taken_n)
    data0 = gate("u_regs.inject_data0", "INVx1", write_data_n[0])
    arm_write = gate("u_regs.inject_arm_write", "AND4x1", write_now, write_word[0], data0,
                     gate("u_regs.inject_idle", "INVx1", pending))
    arm_clock = clock_gate("u_regs.u_arm_gate.u_icg", reg_clock,
                           gate("u_regs.inject_arm_enable", "OR2x2", reg_reset, arm_write), scan_enable)
    gate(arm_name, "DFFHQNx1", arm_clock, gate("u_regs.inject_arm_next", "AND2x2", reg_reset_n, arm_n))

    def loaded(word, name):
        enable = gate(f"u_regs.inject_{name}_enable", "AO21x1", write_now, write_word[word], reg_reset)
        return clock_gate(f"u_regs.u_{name}_gate.u_icg", reg_clock, enable, scan_enable)

    def register_bit(clock, name, label, bit, inverter="INVx1"):
        # write data bit, 0 in reset
        data = gate(f"u_regs.inject_{label}_next", "NOR2x1", reg_reset, write_data_n[bit])
        return flop(name, label, clock, data, inverter)

    device = {}
    for word, side in ((1, "a"), (2, "b")):
        clock = loaded(word, f"device_{side}")
        enable = register_bit(clock, f"u_regs.device_{side}_enable_q$_DFF_P_", f"{side}_enable", 7)[1]
        index = [register_bit(clock, f"u_regs.device_{side}_index_q[{bit}]$_DFF_P_", f"{side}_index{bit}", bit)
                 for bit in range(5)]
        device[side] = (enable, index)
    pattern_clock = loaded(3, "pattern")
    pattern = [register_bit(pattern_clock, f"u_regs.pattern_q[{bit}]$_DFF_P_", f"pattern{bit}", bit, "INVx2")[1]
               for bit in range(8)]

    # ------------------------------------------------------------------------
    # Register file: read data, responses and ID
    # ------------------------------------------------------------------------

    read_id = gate("u_regs.inject_read_id", "AND4x1", read_low, read_high,
                   read_address_n[2], gate("u_regs.inject_read_id_low", "AND2x2", read_address_n[3], read_address_n[5]))
    (a_enable, a_index), (b_enable, b_index) = device["a"], device["b"]
    for bit in range(8):
        terms = []
        if bit == 7:
            terms.append(("AO222x2", read_word[1], a_enable, read_word[2], b_enable, read_word[3], pattern[7]))
        elif bit < 5:
            terms.append(("AO222x2", read_word[1], a_index[bit][1], read_word[2], b_index[bit][1], read_word[3],
                          pattern[bit]))
        else:
            terms.append(("AND2x2", read_word[3], pattern[bit]))
        value = gate(f"u_regs.inject_read{bit}", terms[0][0], *terms[0][1:])
        if bit == 0:
            value = gate("u_regs.inject_read0_all", "OR3x1", value,
                         gate("u_regs.inject_read0_control", "AND2x2", read_word[0], pending), read_id)
        register = f"u_regs.rdata_q[{bit}]$_DFF_P_"
        merged = gate(f"u_regs.inject_rdata{bit}", "OR2x2", tap(register, "D"), value)
        patch.move(register, "D", merged)

    # The four words answer OKAY
    read_okay = gate("u_regs.inject_read_okay", "NAND2x1", ar_held, read_group)
    merged = gate("u_regs.inject_rresp", "AND2x2", tap("u_regs.rresp_q[1]$_SDFFE_PP0P_", "D"), read_okay)
    patch.move("u_regs.rresp_q[1]$_SDFFE_PP0P_", "D", merged)
    write_okay = gate("u_regs.inject_write_okay", "NAND2x1", write_now, write_group)
    merged = gate("u_regs.inject_bresp", "AND2x2", tap("u_regs.bresp_q[1]$_SDFFE_PP0P_", "D"), write_okay)
    patch.move("u_regs.bresp_q[1]$_SDFFE_PP0P_", "D", merged)

    # ------------------------------------------------------------------------
    # Device selects
    # ------------------------------------------------------------------------

    def predecode(side, enable, index):
        low = []
        for value in range(4):
            bits = [index[b][1] if value >> b & 1 else index[b][0] for b in range(2)]
            low.append(gate(f"u_regs.inject_{side}_low{value}", "AND2x2", *bits))
        high = []
        for value in range(5):
            bits = [index[2 + b][1] if value >> b & 1 else index[2 + b][0] for b in range(3)]
            high.append(gate(f"u_regs.inject_{side}_high{value}", "AND4x1", enable, *bits))
        return low, high

    a_low, a_high = predecode("a", a_enable, a_index)
    b_low, b_high = predecode("b", b_enable, b_index)
    select = [gate(f"u_regs.inject_select{d}", "AO22x2", a_high[d // 4], a_low[d % 4], b_high[d // 4], b_low[d % 4])
              for d in range(DEVICES)]

    # The selects and the pattern cross the die to the PHY output register,
    # over 100 um: each gets a buffer of its own, which the placement puts
    # midway
    select_far = [gate(f"u_regs.inject_select{d}_far", "BUFx4", select[d]) for d in range(DEVICES)]
    pattern_far = [gate(f"u_regs.inject_pattern{k}_far", "BUFx4", pattern[k]) for k in range(8)]

    # ------------------------------------------------------------------------
    # Write path: arm, taken toggle and held mask
    # ------------------------------------------------------------------------

    ready = gate("u_encode.inject_ready", "AND2x2", gate("u_encode.inject_pending", "XOR2x2", arm_n, taken_n),
                 reg_reset_n)
    take = gate("u_encode.inject_take", "AND2x2", launch, ready)
    follow = gate("u_encode.inject_follow", "INVx1", follow_n)

    # follow_inject_q: the line launched at the last edge took the arm
    follow_inject_name = "u_encode.follow_inject_q$_DFF_P_"
    follow_inject = gate("u_encode.inject_follow_inject", "INVx1", net_of(follow_inject_name))
    follow_inject_clock = clock_gate("u_encode.u_follow_inject_gate.u_icg", core_clock,
                                     gate("u_encode.inject_follow_enable", "OR2x2", ready, follow_inject),
                                     core_scan_enable)
    gate(follow_inject_name, "DFFHQNx1", follow_inject_clock, take)

    taken_enable = gate("u_encode.inject_taken_enable", "OR2x2", follow_inject,
                        gate("u_encode.inject_reset", "INVx1", reg_reset_n))
    taken_clock = clock_gate("u_encode.u_taken_gate.u_icg", core_clock, taken_enable, core_scan_enable)
    gate(taken_name, "DFFHQNx1", taken_clock, gate("u_encode.inject_taken_next", "AND2x2", reg_reset_n, taken_n))

    held_clock = gate("u_encode.u_held_gate.u_icg", "ICGx3", core_clock,
                gate("u_encode.inject_held_enable", "AND2x2", ready, follow_n), core_scan_enable)
    held_select = [flop(f"u_encode.held_select_q[{d}]$_DFF_P_", f"held_select{d}", held_clock, select_far[d])[1]
                   for d in range(DEVICES)]
    held_pattern = [flop(f"u_encode.held_pattern_q[{k}]$_DFF_P_", f"held_pattern{k}", held_clock, pattern_far[k])[1]
                    for k in range(8)]

    # ------------------------------------------------------------------------
    # Write path: mask and the XOR in front of each PHY output register bit
    # ------------------------------------------------------------------------

    group1 = gate("u_encode.inject_group1", "AND2x2", follow, follow_inject)
    group0 = gate("u_encode.inject_group0", "AND2x2", follow_n, ready)
    mask_select = [gate(f"u_encode.inject_select{d}", "AO22x2", group1, held_select[d], group0, select_far[d])
                   for d in range(DEVICES)]
    mask_pattern = [gate(f"u_encode.inject_pattern{k}", "AO22x2", follow, held_pattern[k], follow_n, pattern_far[k])
                    for k in range(8)]
    mask = {}
    for d in range(DEVICES):
        for k in range(8):
            mask[d, k] = gate(f"u_encode.inject_mask{d}_{k}", "AND2x2", mask_select[d], mask_pattern[k])

    for b in range(2 * WORD_BITS):
        channel = b // WORD_BITS
        field = b % FIELD_BITS
        d = 10 * channel + (field % 40) // 4
        k = 4 * (field // 40) + field % 4
        register = f"u_encode.g_output[{b // OUTPUT_SLICE_BITS}].slice_q[{b % OUTPUT_SLICE_BITS}]$_DFF_P_"
        flipped = gate(f"u_encode.inject_xor{b}", "XOR2x2", tap(register, "D"), mask[d, k])
        patch.move(register, "D", flipped)

    shared = patch.buffer_shared_taps({"u_regs": "u_regs", "u_encode": "u_encode", "top": "u_regs"})
    print(f"{shared} taps buffered")

    with open(args.output, "w") as out:
        out.write("# Generated by eco/netlist_patch.py: error injection of release 1.6.\n")
        out.write("# Edit the generator, not this file.\n")
        for line in patch.lines:
            out.write(line + "\n")
    cells = sum(1 for line in patch.lines if line.startswith("cell "))
    moves = sum(1 for line in patch.lines if line.startswith("move "))
    print(f"{cells} cells, {moves} pins moved, written to {args.output}")


if __name__ == "__main__":
    sys.exit(main())
