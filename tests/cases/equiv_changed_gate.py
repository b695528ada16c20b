#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

# Gates with the same pins and sizes but another function
SWAPS = {
    "NAND2": "NOR2", "NOR2": "NAND2", "AND2": "OR2", "OR2": "AND2", "XOR2": "XNOR2", "XNOR2": "XOR2",
    "NAND3": "NOR3", "NOR3": "NAND3", "AOI21": "OAI21", "OAI21": "AOI21", "AOI22": "OAI22", "OAI22": "AOI22",
}
# Buffers and inverters pass a change on to the port unaltered
PASSING = ("BUF", "HB", "INV")


def fail(message):
    print(f"equiv_changed_gate: {message}", file=sys.stderr)
    sys.exit(1)


def function(master):
    return re.match(r"[A-Z]+\d*", master).group(0)


parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("copy")
parser.add_argument("--port", default="ahb_hrdata[0]")
parser.add_argument("--lef", action="append", default=[])
args = parser.parse_args()

masters = set()
for lef in args.lef:
    masters.update(re.findall(r"^MACRO\s+(\S+)", pathlib.Path(lef).read_text(), re.M))

# DRIVERS
text = pathlib.Path(args.netlist).read_text()
drivers = {}
for instance in re.finditer(r"^\s*([A-Za-z]\w*)\s+(\S+)\s*\(((?:\s*\.\w+\([^()]*\),?)+)\s*\);", text, re.M):
    pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", instance.group(3)))
    if "Y" in pins:
        drivers[pins["Y"].strip()] = (instance, pins)

# GATE TO CHANGE
# The first gate behind the port, through buffers and inverters, whose function can be swapped.
net = args.port
while True:
    if net not in drivers:
        fail(f"no gate drives {net} from its Y pin")
    instance, pins = drivers[net]
    master = instance.group(1)
    if function(master) in SWAPS:
        break
    if not master.startswith(PASSING) or "A" not in pins:
        fail(f"{master} drives {net} on the way to {args.port}, and it has no gate to swap with")
    net = pins["A"].strip()

changed = SWAPS[function(master)] + master[len(function(master)):]
if masters and changed not in masters:
    fail(f"{changed} is not in the library")

pathlib.Path(args.copy).write_text(text[: instance.start(1)] + changed + text[instance.end(1):])
print(f"equiv_changed_gate: {master} {instance.group(2)} behind {args.port} is now {changed}")
