#!/usr/bin/env python3
"""Cuts the fan-in cones of some output ports out of a flat gate netlist and writes them as Tcl
data for the ECO stage: the cells, their pin connections, the nets at the cones' edge (register,
macro and input port outputs, which the routed database already has) and the port roots."""
import argparse
import gzip
import re
import sys

BOUNDARY = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC|fakeram|fakeregfile)")
CELL = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\($")
PIN = re.compile(r"^\s*\.(\w+)\((.*)\),?$")


def read_directions(lefs):
    directions = {}
    for path in lefs:
        master = pin = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif len(words) >= 2 and words[0] == "PIN":
                pin = words[1]
            elif len(words) >= 2 and words[0] == "DIRECTION" and master and pin:
                directions[(master, pin)] = words[1]
    return directions


def unescape(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    cells = {}
    ports = {}
    current = None
    for line in open(path):
        words = line.split()
        if words and words[0] in ("input", "output") and current is None:
            names = line.split(None, 1)[1]
            width = re.match(r"\s*\[(\d+):(\d+)\]\s*(.*)", names)
            if width:
                high, low, names = int(width.group(1)), int(width.group(2)), width.group(3)
                for name in names.rstrip(" ;\n").split(","):
                    for index in range(low, high + 1):
                        ports[f"{name.strip()}[{index}]"] = words[0]
            else:
                for name in names.rstrip(" ;\n").split(","):
                    ports[name.strip()] = words[0]
            continue
        match = CELL.match(line)
        if match and match.group(1) not in ("module", "input", "output", "wire"):
            current = unescape(match.group(2))
            cells[current] = {"master": match.group(1), "pins": {}}
            continue
        if current is not None:
            match = PIN.match(line)
            if match:
                net = match.group(2).strip()
                if net.startswith("{"):
                    bits = [bit.strip() for bit in net.strip("{}").split(",")]
                    for index, bit in enumerate(reversed(bits)):
                        if bit:
                            cells[current]["pins"][f"{match.group(1)}[{index}]"] = unescape(bit)
                elif net:
                    cells[current]["pins"][match.group(1)] = unescape(net)
            elif line.strip() == ");":
                current = None
    return cells, ports


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--port", action="append", required=True, help="output port bit")
    parser.add_argument("--keep", action="append", default=[], help="cell name prefix taken whole")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--prefix", default="eco_")
    arguments = parser.parse_args()

    directions = read_directions(arguments.lef)
    cells, ports = read_netlist(arguments.netlist)

    # DRIVERS AND LOADS
    driver = {}
    for name, cell in cells.items():
        for pin, net in cell["pins"].items():
            direction = directions.get((cell["master"], pin))
            if direction is None:
                sys.exit(f"eco_cone: no direction for {cell['master']}/{pin}")
            if direction == "OUTPUT":
                driver[net] = (name, pin)

    # CONES
    taken = []
    seen = set()
    edges = {}
    pending = []
    for port in arguments.port:
        if ports.get(port) != "output":
            sys.exit(f"eco_cone: {port} is not an output port of the netlist")
        pending.append(port)
    for name in cells:
        if any(name.startswith(prefix) for prefix in arguments.keep) and name not in seen:
            seen.add(name)
            taken.append(name)
            for pin, net in cells[name]["pins"].items():
                if directions[(cells[name]["master"], pin)] == "INPUT":
                    pending.append(net)
    visited_nets = set()
    while pending:
        net = pending.pop()
        if net in visited_nets:
            continue
        visited_nets.add(net)
        if net not in driver:
            if ports.get(net) == "input":
                edges[net] = ("port", net)
                continue
            sys.exit(f"eco_cone: net {net} has no driver")
        name, pin = driver[net]
        cell = cells[name]
        if BOUNDARY.match(cell["master"]):
            edges[net] = ("pin", name, pin)
            continue
        if name in seen:
            continue
        seen.add(name)
        taken.append(name)
        for input_pin, input_net in cell["pins"].items():
            if directions[(cell["master"], input_pin)] == "INPUT":
                pending.append(input_net)

    # OUTPUT
    # Nets inside the cones are new; a net at their edge is named by what drives it. New names
    # keep their brackets escaped, as the database holds a name from an escaped identifier, so
    # that a bracket is not read as a bus index.
    def escaped(name):
        return name.replace("[", "\\[").replace("]", "\\]")

    def new_net(net):
        return "edge_" + net if net in edges else escaped(arguments.prefix + "net_" + net)

    def new_cell(name):
        if any(name.startswith(prefix) for prefix in arguments.keep):
            return escaped(name)
        return escaped(arguments.prefix + name)

    # A net with a driver alone (the open tie of a revision bit) is left out.
    pin_count = {}
    for cell in cells.values():
        for net in cell["pins"].values():
            pin_count[net] = pin_count.get(net, 0) + 1

    print("# Generated by scripts/eco_cone.py from " + arguments.netlist)
    print("set eco_cells {")
    for name in sorted(taken, key=new_cell):
        print("    " + tcl_word(tcl_word(new_cell(name)) + " " + cells[name]["master"]))
    print("}")
    print("set eco_pins {")
    for name in sorted(taken, key=new_cell):
        for pin, net in sorted(cells[name]["pins"].items()):
            if net not in driver and net not in edges and ports.get(net) != "output":
                continue
            if pin_count[net] == 1 and net not in ports:
                continue
            print("    " + tcl_word(" ".join([tcl_word(new_cell(name)), pin, tcl_word(new_net(net))])))
    print("}")
    print("set eco_edges {")
    for net, edge in sorted(edges.items()):
        print("    " + tcl_word(" ".join([tcl_word(new_net(net))] + [tcl_word(word) for word in edge])))
    print("}")
    print("set eco_roots {")
    for port in arguments.port:
        print("    " + tcl_word(tcl_word(port) + " " + tcl_word(new_net(port))))
    print("}")
    print(f"eco_cone: {len(taken)} cells, {len(edges)} edge nets", file=sys.stderr)


if __name__ == "__main__":
    main()
