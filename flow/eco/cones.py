#!/usr/bin/env python3
"""Fan-in cones of the registers that a functional patch changes."""

import argparse
import hashlib
import json
import re
import sys

OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L"}
MACRO_OUTPUTS = re.compile(r"^(drain_out|scan_out)")
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL)")
CLOCK_GATE = re.compile(r"^ICG")
CONSTANT = re.compile(r"^\d+'[bh][0-9a-fA-Fxz]+$")


def base_name(name):
    """Drop the cell-type suffix that synthesis appends to a register name."""
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


def parse_netlist(path):
    """Read a flat gate-level netlist written by Yosys."""
    text = open(path).read()
    text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
    module = re.search(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, flags=re.S)
    if module is None:
        sys.exit(f"cones: no module in {path}")
    body = module.group(3)
    inputs = set()
    outputs = set()
    for kind, width, names in re.findall(r"\b(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", body):
        for name in names.split(","):
            name = name.strip()
            bits = [name]
            if width:
                high, low = map(int, width[1:-1].split(":"))
                bits = [f"{name}[{index}]" for index in range(min(high, low), max(high, low) + 1)]
            (inputs if kind == "input" else outputs).update(bits)
    if re.search(r"^\s*assign\s", body, flags=re.M):
        sys.exit(f"cones: {path} has assign statements, which this reader does not follow")
    cells = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", flags=re.S | re.M)
    for master, name, connections in pattern.findall(body):
        if master in ("input", "output", "wire", "assign", "module"):
            continue
        name = name[1:] if name.startswith("\\") else name
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", connections, flags=re.S):
            net = net.strip()
            if net.startswith("{"):
                bits = [bit.strip() for bit in net.strip("{} ").split(",")]
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = bit[1:].strip() if bit.startswith("\\") else bit
                continue
            if net.startswith("\\"):
                net = net[1:].strip()
            pins[pin] = net
        cells[name] = {"master": master, "pins": pins}
    return inputs, outputs, cells


class Netlist:
    def __init__(self, path):
        self.path = path
        self.inputs, self.outputs, self.cells = parse_netlist(path)
        self.driver = {}
        for name, cell in self.cells.items():
            macro = not REGISTER.match(cell["master"]) and "_ASAP7_" not in cell["master"]
            for pin, net in cell["pins"].items():
                is_output = MACRO_OUTPUTS.match(pin) if macro else pin in OUTPUT_PINS
                if is_output and net:
                    if net in self.driver:
                        sys.exit(f"cones: net {net} has two drivers in {path}")
                    self.driver[net] = (name, pin)
        self.registers = {}
        for name, cell in self.cells.items():
            if REGISTER.match(cell["master"]):
                base = base_name(name)
                if base in self.registers:
                    sys.exit(f"cones: two registers named {base} in {path}")
                self.registers[base] = name
        self.memo = {}

    def kind(self, net):
        """Classify a cone's leaf, or return None for a net that a gate drives."""
        if CONSTANT.match(net) or net == "":
            return ("constant", net)
        if net in self.inputs:
            return ("port", net)
        if net not in self.driver:
            sys.exit(f"cones: net {net} has no driver in {self.path}")
        cell, pin = self.driver[net]
        master = self.cells[cell]["master"]
        if REGISTER.match(master):
            return ("register", base_name(cell), pin)
        if CLOCK_GATE.match(master):
            return ("clock_gate", base_name(cell), pin)
        if "_ASAP7_" not in master:
            return ("macro", cell, pin)
        return None

    def signature(self, net):
        """Hash the structure of a net's fan-in cone down to its leaves."""
        if net in self.memo:
            return self.memo[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            leaf = self.kind(current)
            if leaf is not None:
                self.memo[current] = hashlib.sha1(repr(leaf).encode()).hexdigest()
                stack.pop()
                continue
            cell, pin = self.driver[current]
            inputs = sorted((p, n) for p, n in self.cells[cell]["pins"].items() if p not in OUTPUT_PINS)
            waiting = [n for _, n in inputs if n not in self.memo]
            if waiting:
                stack.extend(waiting)
                continue
            master = re.sub(r"_ASAP7_75t_(L|R|SL)$", "", self.cells[cell]["master"])
            text = repr((master, pin, [(p, self.memo[n]) for p, n in inputs]))
            self.memo[current] = hashlib.sha1(text.encode()).hexdigest()
            stack.pop()
        return self.memo[net]

    def register_signature(self, base):
        cell = self.cells[self.registers[base]]
        return {pin: self.signature(net) for pin, net in cell["pins"].items() if pin not in OUTPUT_PINS}

    def support(self, nets):
        """Return the leaves of the fan-in cones of some nets."""
        _, leaves = self.cone(nets)
        return {tuple(leaf) for leaf in leaves.values()}

    def register_support(self, base):
        cell = self.cells[self.registers[base]]
        return self.support(net for pin, net in cell["pins"].items() if pin not in OUTPUT_PINS | {"CLK"})

    def cone(self, nets):
        """Collect the gates and leaves of the fan-in cones of some nets."""
        gates = {}
        leaves = {}
        stack = list(nets)
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            leaf = self.kind(net)
            if leaf is not None:
                leaves[net] = list(leaf)
                continue
            cell, _ = self.driver[net]
            if cell not in gates:
                gates[cell] = self.cells[cell]
                stack.extend(n for p, n in self.cells[cell]["pins"].items() if p not in OUTPUT_PINS)
        return gates, leaves


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="netlist of the frozen RTL")
    parser.add_argument("--after", required=True, help="netlist of the patched RTL")
    parser.add_argument("--out", required=True, help="JSON file of the changed registers and their cones")
    arguments = parser.parse_args()

    print(f"cones: reading {arguments.before}")
    before = Netlist(arguments.before)
    print(f"cones: reading {arguments.after}")
    after = Netlist(arguments.after)

    # Compare the ports and every register's inputs
    if before.inputs != after.inputs or before.outputs != after.outputs:
        sys.exit("cones: the patch changes the ports")
    removed = sorted(set(before.registers) - set(after.registers))
    added = sorted(set(after.registers) - set(before.registers))
    added_leaves = {("register", base) for base in added}
    changed = []
    for base in sorted(set(before.registers) & set(after.registers)):
        before_support = before.register_support(base)
        after_support = after.register_support(base)
        if before_support != after_support or any(leaf[:2] in added_leaves for leaf in after_support):
            changed.append(base)
    outputs_changed = [port for port in sorted(after.outputs)
                       if before.support([port]) != after.support([port])]
    gate_enables = []
    for name, cell in after.cells.items():
        if CLOCK_GATE.match(cell["master"]):
            nets = [net for pin, net in cell["pins"].items() if pin not in OUTPUT_PINS]
            if name not in before.cells or before.support(
                    [before.cells[name]["pins"][pin] for pin in cell["pins"] if pin not in OUTPUT_PINS]) != after.support(nets):
                gate_enables.append(name)
    print(f"cones: {len(after.registers)} registers, {len(added)} added, {len(changed)} changed, {len(removed)} removed")
    for base in added:
        print(f"cones: added    {base} ({after.cells[after.registers[base]]['master']})")
    for base in changed:
        print(f"cones: changed  {base}")
    for base in removed:
        print(f"cones: removed  {base}")
    if outputs_changed or gate_enables or removed:
        sys.exit(f"cones: the patch also changes outputs {outputs_changed}, clock gates {gate_enables} "
                 f"or removes registers {removed}, which this ECO does not handle")

    # Collect the cones of the added and changed registers in the patched netlist
    registers = {}
    data_nets = []
    for base in added + changed:
        name = after.registers[base]
        cell = after.cells[name]
        registers[base] = {"cell": name, "master": cell["master"], "pins": cell["pins"],
                           "added": base in added}
        clock = cell["pins"].get("CLK")
        clock_leaf = after.kind(clock)
        if clock_leaf is None or clock_leaf[0] != "port":
            sys.exit(f"cones: {base} is clocked by {clock}, not by a clock port")
        data_nets.extend(net for pin, net in cell["pins"].items() if pin not in OUTPUT_PINS | {"CLK"})
    gates, leaves = after.cone(data_nets)
    for leaf in leaves.values():
        if leaf[0] == "register" and leaf[1] not in before.registers and leaf[1] not in registers:
            sys.exit(f"cones: leaf register {leaf[1]} is neither in the frozen netlist nor added")
    masters = {}
    for gate in gates.values():
        masters[gate["master"]] = masters.get(gate["master"], 0) + 1
    print(f"cones: {len(gates)} gates in the cones, {len(leaves)} leaves")
    for master, count in sorted(masters.items()):
        print(f"cones:   {count:4d} {master}")
    json.dump({"registers": registers, "gates": gates, "leaves": leaves}, open(arguments.out, "w"),
              indent=1, sort_keys=True)
    print(f"cones: wrote {arguments.out}")


if __name__ == "__main__":
    main()
