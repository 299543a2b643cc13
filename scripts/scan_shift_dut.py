# Scan shift bench wrapper for a netlist

import argparse
import glob
import os
import re
import sys

from netlist_cells import module_bodies, port_list, read_netlists, strip_comments, used_cells, write_stubs


def port_bits(name, width):
    if not width:
        return [name]
    high, low = (int(value) for value in width.strip("[]").split(":"))
    step = 1 if high >= low else -1
    return ["%s[%d]" % (name, bit) for bit in range(low, high + step, step)]


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return re.sub(r"\s+", "", text)


def cell_outputs(model_dir):
    outputs = {}
    for path in glob.glob(os.path.join(model_dir, "*.v")):
        for name, body in module_bodies(strip_comments(open(path).read())).items():
            pins = set()
            for group in re.findall(r"\boutput\s+([^;]+);", body):
                pins.update(pin.strip() for pin in group.split(","))
            base = re.sub(r"_ASAP7_75t_\w+$", "", name)
            outputs[base] = pins
    return outputs


class Module:
    def __init__(self, name, body, outputs, modules):
        self.name = name
        self.ports = port_list(body)
        self.inputs = set()
        for direction, width, port in self.ports:
            if direction == "input":
                self.inputs.update(port_bits(port, width))
        self.drivers = {}

        # Map every net to the instance pin or assignment that drives it
        for left, right in re.findall(r"\bassign\s+(.+?)\s*=\s*(.+?)\s*;", body):
            self.drivers[net_name(left)] = ("assign", None, None, net_name(right))
        for master, instance, pins in re.findall(
                r"^\s*(\\?[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", body, re.M | re.S):
            if master in ("module", "input", "output", "wire", "assign"):
                continue
            connections = dict((pin, net_name(net)) for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", pins))
            if master in modules:
                driven = set(port for direction, _, port in modules[master] if direction == "output")
            else:
                driven = outputs.get(re.sub(r"_ASAP7_75t_\w+$", "", master), set())
            for pin, net in connections.items():
                if pin in driven and net:
                    self.drivers[net] = (master, instance.lstrip("\\").strip(), pin, connections)


def trace(module_name, net, modules, cache):
    """Walk back from a net to an input port; give the port, the flop count and the inversions."""
    module = modules[module_name]
    flops = 0
    inversions = 0
    seen = set()
    while net not in module.inputs:
        if net in seen:
            return None, flops, inversions, "loop at net %s" % net
        seen.add(net)
        driver = module.drivers.get(net)
        if driver is None:
            return None, flops, inversions, "net %s has no driver" % net
        master, instance, pin, connections = driver
        base = re.sub(r"_ASAP7_75t_\w+$", "", master)
        if master == "assign":
            net = connections
        elif master in modules:
            key = (master, pin)
            if key not in cache:
                inner = modules[master]
                bits = [bit for direction, width, port in inner.ports if port == pin
                        for bit in port_bits(port, width)]
                cache[key] = trace(master, bits[0], modules, cache)
            port, inner_flops, inner_inversions, problem = cache[key]
            if port is None:
                return None, flops, inversions, "inside %s (%s): %s" % (instance, master, problem)
            flops += inner_flops
            inversions += inner_inversions
            net = connections.get(re.sub(r"\[\d+\]$", "", port))
        elif re.match(r"SDF[HL]x", base):
            flops += 1
            inversions += pin == "QN"
            net = connections.get("SI")
        elif re.match(r"(DLL|DHL)x", base):
            net = connections.get("D")
        elif re.match(r"(BUF|HB\d)x?", base):
            net = connections.get("A")
        elif re.match(r"(INV|CKINV)", base):
            inversions += 1
            net = connections.get("A")
        else:
            return None, flops, inversions, "stops at %s (%s) pin %s" % (instance, master, pin)
        if net is None or re.match(r"\d+'", net):
            return None, flops, inversions, "stops at %s (%s), input tied to %s" % (instance, master, net)
    return net, flops, inversions, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("top")
    parser.add_argument("clocks")
    parser.add_argument("wrapper")
    parser.add_argument("stubs")
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--models", required=True)
    arguments = parser.parse_args()
    top = arguments.top
    clocks = arguments.clocks.split(",")
    netlists = arguments.netlists
    bodies = read_netlists(netlists)

    # Collect the top's ports
    if top not in bodies:
        sys.exit("scan_shift: FAIL  module %s not found in %s" % (top, " ".join(netlists)))
    ports = port_list(bodies[top])
    names = [name for _, _, name in ports]
    for required in ("scan_en", "scan_in", "scan_out"):
        if required not in names:
            sys.exit("scan_shift: FAIL  %s has no port %s" % (top, required))
    for clock in clocks:
        if clock not in names:
            sys.exit("scan_shift: FAIL  %s has no clock port %s" % (top, clock))

    # Find the chain count from the width of scan_in
    widths = dict((name, width) for _, width, name in ports)
    chains = len(port_bits("scan_in", widths["scan_in"]))

    # Drive the clocks, hold scan_en high and every other input low
    lines = ["// Generated by scripts/scan_shift_dut.py from %s" % " ".join(netlists), ""]
    for direction, port_width, name in ports:
        declaration = "wire %s %s" % (port_width, name) if port_width else "wire %s" % name
        if name == "scan_in":
            lines.append("%s = chain_in;" % declaration if port_width else "%s = chain_in[0];" % declaration)
        elif name == "scan_out":
            lines.append("%s;" % declaration)
            lines.append("assign chain_out = scan_out;")
        elif name in clocks:
            lines.append("%s = shift_clock;" % declaration)
        elif name == "scan_en":
            lines.append("%s = 1'b1;" % declaration)
        elif direction == "input":
            lines.append("%s = '0;" % declaration)
        else:
            lines.append("%s;" % declaration)
    connections = ",\n  ".join(".%s(%s)" % (name, name) for name in names)
    lines.append("%s dut (\n  %s\n);" % (top, connections))
    open(arguments.wrapper, "w").write("\n".join(lines) + "\n")

    # Stub the physical cells, which have no logic
    models = write_stubs(arguments.stubs, used_cells(bodies), "scripts/scan_shift_dut.py")
    print("chains %d" % chains)
    print("cells %s" % " ".join(sorted(models)))

    # Trace each chain back from scan_out through buffers, inverters, latches and scan flops
    # The simulation measures every chain itself. The traced length bounds the
    # shift cycles and is passed to the bench as the expected length.
    outputs = cell_outputs(arguments.models)
    ports_by_module = dict((name, port_list(body)) for name, body in bodies.items())
    modules = dict((name, Module(name, body, outputs, ports_by_module)) for name, body in bodies.items())
    cache = {}
    scan_in = port_bits("scan_in", widths["scan_in"])
    for chain, bit in enumerate(port_bits("scan_out", widths["scan_out"])):
        port, flops, inversions, problem = trace(top, bit, modules, cache)
        if problem is None and port != scan_in[chain]:
            problem = "reaches input %s, not %s" % (port, scan_in[chain])
        if problem is None:
            print("chain %d length %d inverting %d" % (chain, flops, inversions % 2))
        else:
            print("chain %d broken after %d flops: %s" % (chain, flops, problem))


if __name__ == "__main__":
    main()
