#!/usr/bin/env python3
"""Lists the endpoints whose logic differs between two synthesized netlists of the block: register,
clock gate and macro inputs and output ports, each compared by the values of its one-cycle fan-in
cone, which stops at registers, macros and input ports, on the same random inputs. The registers
that only the new netlist has are listed too. Names of registers, macros and ports must match;
the names of gates and nets inside a cone don't matter."""
import argparse
import gzip
import hashlib
import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_cone import BOUNDARY, read_directions, read_netlist  # noqa: E402


# Every register output and input port gets the same random word in both netlists, and each gate
# is evaluated on those words. An endpoint whose word differs has changed. A change seen only
# under a rare condition can pass unseen, so the equivalence proof of the patched layout stays the
# judge.
WIDTH = 65536
MASK = (1 << WIDTH) - 1
SALT = ""


def base_name(name):
    """A register's name without the suffix that synthesis adds for its kind of flop, which
    changes with its reset and enable and not with its function."""
    return re.sub(r"\$_[A-Z0-9]+_[A-Z0-9]*_?$", "", name)


def random_word(name):
    # A third of the patterns are even, a third mostly low and a third mostly high, so that wide
    # compares and gates of many inputs also see both values.
    seed = int.from_bytes(hashlib.sha256((SALT + name).encode()).digest()[:8], "little")
    generator = random.Random(seed)
    third = WIDTH // 3
    even = generator.getrandbits(third)
    low = generator.getrandbits(third) & generator.getrandbits(third) & generator.getrandbits(third)
    high = generator.getrandbits(WIDTH - 2 * third) | generator.getrandbits(WIDTH - 2 * third) \
        | generator.getrandbits(WIDTH - 2 * third)
    return even | (low << third) | (high << (2 * third))


def read_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as text:
            for line in text:
                match = re.match(r"\s*cell\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"(.*)"\s*;', line)
                if match and cell and pin:
                    expression = match.group(1)
                    expression = re.sub(r"\b1\b", "ONE", re.sub(r"\b0\b", "(ONE & 0)", expression))
                    expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
                    functions[(cell, pin)] = compile(expression, f"{cell}/{pin}", "eval")
    return functions


class Netlist:
    def __init__(self, path, directions, functions, ties):
        self.functions = functions
        self.ties = ties
        self.cells, self.ports = read_netlist(path)
        self.directions = directions
        self.driver = {}
        for name, cell in self.cells.items():
            for pin, net in cell["pins"].items():
                direction = directions.get((cell["master"], pin))
                if direction is None:
                    sys.exit(f"eco_endpoints: no direction for {cell['master']}/{pin}")
                if direction == "OUTPUT":
                    self.driver[net] = (name, pin)
        self.memo = {}

    def signature(self, net):
        # Iterative depth-first walk, since some cones are deeper than Python's recursion limit.
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            if current not in self.driver:
                kind = self.ports.get(current)
                if kind != "input":
                    sys.exit(f"eco_endpoints: net {current} has no driver")
                self.memo[current] = random_word("port:" + current)
                stack.pop()
                continue
            name, pin = self.driver[current]
            cell = self.cells[name]
            if self.ties and name.startswith(self.ties):
                # Both cells of a tie pair give the same word, since the layout moves a bit from
                # one to the other by its wires alone.
                self.memo[current] = random_word("tie:" + name.rsplit(".", 1)[0])
                stack.pop()
                continue
            if BOUNDARY.match(cell["master"]):
                self.memo[current] = random_word(f"cell:{base_name(name)}:{pin}")
                stack.pop()
                continue
            inputs = {input_pin: input_net for input_pin, input_net in cell["pins"].items()
                      if self.directions[(cell["master"], input_pin)] == "INPUT"}
            missing = [input_net for input_net in inputs.values() if input_net not in self.memo]
            if missing:
                stack.extend(missing)
                continue
            function = self.functions.get((cell["master"], pin))
            if function is None:
                sys.exit(f"eco_endpoints: no function for {cell['master']}/{pin}")
            values = {input_pin: self.memo[input_net] for input_pin, input_net in inputs.items()}
            self.memo[current] = eval(function, {"ONE": MASK}, values) & MASK
            stack.pop()
        return self.memo[net]

    def endpoints(self):
        """Input pins of registers, clock gates and macros, by base name and pin, and output ports."""
        result = {}
        for name, cell in self.cells.items():
            if not BOUNDARY.match(cell["master"]):
                continue
            for pin, net in cell["pins"].items():
                if self.directions[(cell["master"], pin)] == "INPUT":
                    result[(base_name(name), pin)] = (name, net)
        for port, kind in self.ports.items():
            if kind == "output":
                result[(port, "")] = (port, port)
        return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="netlist of the layout's RTL")
    parser.add_argument("--new", required=True, help="netlist of the patched RTL")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--lib", action="append", required=True, help="Liberty with the cells' functions")
    parser.add_argument("--ties", help="cell name prefix of tie pairs whose bits change by wires alone")
    parser.add_argument("--salt", default="", help="text mixed into every random word, for another set of patterns")
    arguments = parser.parse_args()
    global SALT
    SALT = arguments.salt

    directions = read_directions(arguments.lef)
    functions = read_functions(arguments.lib)
    old = Netlist(arguments.old, directions, functions, arguments.ties)
    new = Netlist(arguments.new, directions, functions, arguments.ties)
    old_endpoints = old.endpoints()
    new_endpoints = new.endpoints()

    changed = []
    for key, (name, net) in sorted(new_endpoints.items()):
        if key not in old_endpoints:
            continue
        if old.signature(old_endpoints[key][1]) != new.signature(net):
            changed.append((name, key[1]))

    def registers(netlist):
        return {base_name(name): name for name, cell in netlist.cells.items() if BOUNDARY.match(cell["master"])}

    old_registers = registers(old)
    new_registers = registers(new)
    added = sorted(new_registers[base] for base in new_registers.keys() - old_registers.keys())
    removed = sorted(old_registers[base] for base in old_registers.keys() - new_registers.keys())

    print("# Generated by scripts/eco_endpoints.py from " + arguments.old + " and " + arguments.new)
    print("# kind\tcell or port\tpin")
    for name, pin in changed:
        print(f"changed\t{name}\t{pin or '-'}")
    for name in added:
        print(f"added\t{name}\t{new.cells[name]['master']}")
    for name in removed:
        print(f"removed\t{name}\t{old.cells[name]['master']}")
    print(f"eco_endpoints: {len(changed)} endpoints changed, {len(added)} registers or macros added, "
          f"{len(removed)} removed", file=sys.stderr)


if __name__ == "__main__":
    main()
