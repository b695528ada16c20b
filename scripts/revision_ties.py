#!/usr/bin/env python3
"""Checks the ID revision's tie cells in a final DEF: one pair a bit, the selected cell wired."""
import argparse
import re
import sys

BITS = 16
PREFIX = "u_ahb_regs.u_revision.g_bit"
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(PLACED|FIXED)\b")
NET = re.compile(r"^\s*-\s+(\S+)\s*(.*)$")
PIN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    cells = {}
    pins = {}
    section = None
    current = None
    with open(path) as lines:
        for line in lines:
            if line.startswith("COMPONENTS"):
                section = "components"
                continue
            if line.startswith("NETS"):
                section = "nets"
                continue
            if line.startswith("END "):
                section = None
                current = None
                continue
            if section == "components":
                match = COMPONENT.match(line)
                if match and PREFIX in match.group(1):
                    cells[unescape(match.group(1))] = (match.group(2), match.group(3))
            elif section == "nets":
                match = NET.match(line)
                if match:
                    current = unescape(match.group(1))
                    pins[current] = []
                    text = match.group(2)
                elif current is not None and not line.lstrip().startswith(("+", "NEW")):
                    text = line
                else:
                    current = None if line.rstrip().endswith(";") else current
                    continue
                connections = text.split("+")[0]
                for inst, pin in PIN.findall(connections):
                    pins[current].append((unescape(inst), pin))
                if "+" in text or text.rstrip().endswith(";"):
                    current = None if text.rstrip().endswith(";") else current
    return cells, pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--rtl", required=True, help="cxe_ahb_regs.sv with the revision value")
    arguments = parser.parse_args()

    found = re.search(r"REVISION\s*=\s*16'h([0-9A-Fa-f_]+)\s*;", open(arguments.rtl).read())
    if not found:
        sys.exit(f"revision_ties: no REVISION value in {arguments.rtl}")
    value = int(found.group(1).replace("_", ""), 16)
    cells, pins = read_def(arguments.layout)

    # Each tie cell's output net, with the other pins on it.
    output_net = {}
    for net, connections in pins.items():
        for inst, pin in connections:
            if inst.startswith(PREFIX) and pin in ("H", "L"):
                output_net[inst] = (net, [c for c in connections if c != (inst, pin)])

    faults = []
    print(f"revision 0x{value:04X} from {arguments.rtl}")
    print("bit  value  wired cell  loads  open cell  status")
    for bit in range(BITS):
        selected = "high" if value >> bit & 1 else "low"
        other = "low" if selected == "high" else "high"
        names = {kind: f"{PREFIX}[{bit}].u_{kind}" for kind in ("high", "low")}
        problems = []
        for kind, master in (("high", "TIEHIx1_"), ("low", "TIELOx1_")):
            if names[kind] not in cells:
                problems.append(f"no {names[kind]}")
            elif not cells[names[kind]][0].startswith(master):
                problems.append(f"{names[kind]} is {cells[names[kind]][0]}")
            elif cells[names[kind]][1] != "FIXED":
                problems.append(f"{names[kind]} is not FIXED")
        loads = output_net.get(names[selected], (None, []))[1]
        if not loads:
            problems.append(f"{names[selected]} drives nothing")
        if output_net.get(names[other], (None, []))[1]:
            problems.append(f"{names[other]} drives {len(output_net[names[other]][1])} pins")
        status = "ok" if not problems else "; ".join(problems)
        faults += problems
        print(f"{bit:3d}  {value >> bit & 1:5d}  {selected:>10}  {len(loads):5d}  {other:>9}  {status}")
    if faults:
        print(f"REVISION TIES FAIL: {len(faults)} faults, first: {faults[0]}")
        sys.exit(1)
    print("REVISION TIES PASS")


if __name__ == "__main__":
    main()
