#!/usr/bin/env python3
"""Cones of a functional ECO, taken from the synthesis of the patched RTL.

Every register of the patched netlist that the frozen one lacks is copied
with the combinational cells in front of it. The walk stops at registers
that both netlists hold, at macro pins and at ports, which the signed-off
database holds under the same names. Extra roots name the first cell behind
one register's output that lies in front of another's input, so that the
edit can tap that net by hand. The result is a Tcl file for the netlist edit.
"""

import argparse
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
MACRO_OUTPUT_BUSES = {"rd_out"}
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC)")
CONSTANT = re.compile(r"^\d+'b[01]$")


def net_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


def parse(path):
    text = open(path).read()
    body = text[text.index(");") + 2:]
    cells = {}
    pattern = re.compile(r"^\s+(\w+)\s+(\\\S+|[\w$.\[\]]+)\s*\((.*?)\);", re.S | re.M)
    for master, name, connections in pattern.findall(body):
        if master in ("input", "output", "wire", "inout", "assign"):
            continue
        pins = []
        for pin, expression in re.findall(r"\.(\w+)\(([^()]*)\)", connections):
            expression = expression.strip()
            if expression.startswith("{"):
                items = [item for item in expression.strip("{} ").split(",")]
                for position, item in enumerate(items):
                    pins.append((f"{pin}[{len(items) - 1 - position}]", net_name(item)))
            elif expression:
                pins.append((pin, net_name(expression)))
        cells[net_name(name)] = (master, pins)
    return cells


def is_output(master, pin):
    if master.startswith("fake"):
        return pin.split("[")[0] in MACRO_OUTPUT_BUSES
    return pin in OUTPUT_PINS


class Netlist:
    def __init__(self, cells):
        self.cells = cells
        self.driver = {}
        self.macro_inputs = {}
        for name, (master, pins) in cells.items():
            for pin, net in pins:
                if is_output(master, pin):
                    self.driver[net] = (name, pin)
                elif master.startswith("fake"):
                    self.macro_inputs.setdefault(net, (name, pin))

    def registers(self):
        return {name for name, (master, _) in self.cells.items() if SEQUENTIAL.match(master)}

    def pins(self, name):
        return dict(self.cells[name][1])


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--frozen", required=True, help="synthesized netlist of the frozen RTL")
    parser.add_argument("--tap", action="append", default=[], metavar="NAME:FROM:INTO",
                        help="name the output of the cell that reads register FROM and lies in front of register INTO")
    parser.add_argument("--buffer-above", type=int, default=3, metavar="N",
                        help="a signed-off net read by N or more new cells drives them through a buffer")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    patched = Netlist(parse(args.patched))
    frozen_registers = Netlist(parse(args.frozen)).registers()
    new_registers = sorted(patched.registers() - frozen_registers)
    if not new_registers:
        sys.exit("eco_cones: the patched netlist adds no register")
    if frozen_registers - patched.registers():
        sys.exit("eco_cones: the patched netlist lacks registers of the frozen one: "
                 + " ".join(sorted(frozen_registers - patched.registers())[:10]))

    copied = {}
    order = []

    def reference(net):
        if CONSTANT.match(net):
            sys.exit(f"eco_cones: constant {net} in a cone; tie cells are not handled")
        if net in patched.macro_inputs and net in patched.driver and net not in new_outputs():
            macro, pin = patched.macro_inputs[net]
            return ["pin", macro, pin]
        if net not in patched.driver:
            return ["port", net]
        name, pin = patched.driver[net]
        master = patched.cells[name][0]
        if master.startswith("BUF"):
            return reference(patched.pins(name)["A"])
        if master.startswith("fake") or (SEQUENTIAL.match(master) and name in frozen_registers):
            return ["pin", name, pin]
        if not SEQUENTIAL.match(master):
            copy(name)
        return ["new", net]

    def new_outputs():
        return {net for name in copied for pin, net in patched.cells[name][1]
                if is_output(patched.cells[name][0], pin)}

    def copy(name):
        if name in copied:
            return
        copied[name] = None
        master, pins = patched.cells[name]
        connections = []
        for pin, net in pins:
            if is_output(master, pin):
                connections.append([pin, "new", net])
            elif pin == "CLK" and SEQUENTIAL.match(master):
                source, _ = patched.driver.get(net, ("core_clk", None)) if net != "core_clk" else ("core_clk", None)
                connections.append([pin, "clock", source])
            else:
                connections.append([pin] + reference(net))
        copied[name] = (master, connections)
        order.append(name)

    for register in new_registers:
        copy(register)

    # A signed-off net that would take several new loads takes one buffer
    # instead, so that its own timing barely changes.
    readers = {}
    for name in order:
        for connection in copied[name][1]:
            if connection[1] in ("pin", "port"):
                readers.setdefault(tuple(connection[1:]), []).append(connection)
    buffers = []
    for source, connections in sorted(readers.items()):
        if len(connections) < args.buffer_above:
            continue
        net = f"_tap{len(buffers)}_"
        buffers.append((f"_tap{len(buffers)}_", net, list(source)))
        for connection in connections:
            connection[1:] = ["new", net]
    for name, net, source in buffers:
        copied[name] = ("BUFx2_ASAP7_75t_R", [["Y", "new", net], ["A"] + source])
        order.append(name)

    taps = []
    for tap in args.tap:
        label, source, target = tap.split(":")
        source_net = next(net for pin, net in patched.cells[source][1] if is_output(patched.cells[source][0], pin))
        target_net = patched.pins(target)["D"]
        cone = set()
        stack = [target_net]
        while stack:
            net = stack.pop()
            if net not in patched.driver:
                continue
            name, _ = patched.driver[net]
            if name in cone or SEQUENTIAL.match(patched.cells[name][0]) or patched.cells[name][0].startswith("fake"):
                continue
            cone.add(name)
            stack.extend(n for p, n in patched.cells[name][1] if not is_output(patched.cells[name][0], p))
        # cells of the cone that depend on the source, and the first of them
        # that every path from the source to the target passes
        def inputs(name):
            return [n for p, n in patched.cells[name][1] if not is_output(patched.cells[name][0], p)]

        def output(name):
            return next(n for p, n in patched.cells[name][1] if is_output(patched.cells[name][0], p))

        depends = {}

        def depends_on_source(name):
            if name not in depends:
                depends[name] = False
                depends[name] = any(net == source_net or (net in patched.driver and patched.driver[net][0] in cone
                                                           and depends_on_source(patched.driver[net][0]))
                                    for net in inputs(name))
            return depends[name]

        dependent = [name for name in cone if depends_on_source(name)]

        def reaches_target(blocked):
            stack = [source_net]
            seen = set()
            while stack:
                net = stack.pop()
                if net == target_net:
                    return True
                for name in dependent:
                    if name != blocked and name not in seen and net in inputs(name):
                        seen.add(name)
                        stack.append(output(name))
            return False

        dominators = [name for name in dependent if not reaches_target(name)]
        if not dominators:
            sys.exit(f"eco_cones: tap {label}: no cell lies on every path from {source} to {target}")

        def distance(name):
            level = 0
            net = output(name)
            while net != target_net:
                net = next(output(other) for other in dependent if net in inputs(other))
                level += 1
            return level

        reader = max(dominators, key=distance)
        copy(reader)
        output = next(net for pin, net in patched.cells[reader][1] if is_output(patched.cells[reader][0], pin))
        taps.append((label, reader, output))

    def braced(item):
        return "{" + item + "}"

    with open(args.out, "w") as out:
        out.write(f"# written by scripts/eco_cones.py from {args.patched}\n")
        out.write(f"# {len(new_registers)} new registers, {len(order)} cells\n")
        out.write("set eco_cells {\n")
        for name in order:
            master, connections = copied[name]
            pins = " ".join("{" + " ".join(braced(part) for part in connection) + "}" for connection in connections)
            out.write(f"  {{{braced(name)} {master} {{{pins}}}}}\n")
        out.write("}\n")
        out.write("set eco_taps {\n")
        for label, reader, net in taps:
            out.write(f"  {{{label} {braced(reader)} {braced(net)}}}\n")
        out.write("}\n")
    print(f"eco_cones: {len(new_registers)} new registers, {len(order)} cells, {len(taps)} taps -> {args.out}")


if __name__ == "__main__":
    main()
