#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys


def fail(message):
    print(f"equiv: {message}", file=sys.stderr)
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("copy")
parser.add_argument("--remove-port", action="append", default=[], dest="ports")
parser.add_argument("--names-like", help="synthesized netlist whose register names the copy takes")
args = parser.parse_args()

text = pathlib.Path(args.netlist).read_text()

# REGISTER NAMES
# Synthesis names a register by its flop kind too ($_SDFF_PP0_ against $_DFF_P_), which changes
# with its reset and enable form between releases while the layout keeps the old name. The proof
# pairs registers by name, so such a register takes the name that the patched RTL's synthesis
# gives it.
SUFFIX = re.compile(r"\$_[A-Z0-9]+_[A-Z0-9]*_?$")
if args.names_like:
    wanted = {}
    for name in re.findall(r"^\s*(?:DFF|SDF)\S*\s+\\(\S+)", pathlib.Path(args.names_like).read_text(), re.M):
        wanted.setdefault(SUFFIX.sub("", name), set()).add(name)
    renamed = 0
    for name in sorted(set(re.findall(r"^\s*(?:DFF|SDF)\S*\s+\\(\S+)", text, re.M))):
        base = SUFFIX.sub("", name)
        if base in wanted and name not in wanted[base]:
            if len(wanted[base]) != 1:
                fail(f"{name}: {len(wanted[base])} registers of that name in {args.names_like}")
            text = text.replace("\\" + name + " ", "\\" + next(iter(wanted[base])) + " ")
            renamed += 1
    print(f"equiv: {renamed} registers take the names of {args.names_like}")

# MODULE HEADER
header = re.match(r"\s*module\s+\S+\s*\((.*?)\);", text, re.S)
if not header:
    fail(f"{args.netlist}: no module header")
names = [name.strip() for name in header.group(1).split(",")]
missing = [port for port in args.ports if port not in names]
if missing:
    fail(f"{args.netlist}: no port {', '.join(missing)}")
kept = [name for name in names if name not in args.ports]
opening = text[: header.start(1)]
body = text[header.end():]

# DECLARATIONS
# A removed output stays as a wire, because the cells that drove it still name its bits.
for port in args.ports:
    pattern = r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;)"
    body, count = re.subn(pattern, r"\1wire\2", body, count=1, flags=re.M)
    if count != 1:
        fail(f"{args.netlist}: {port} is not declared as an output")

pathlib.Path(args.copy).write_text(opening + ",\n    ".join(kept) + ");" + body)
print(f"equiv: {args.copy} without {', '.join(args.ports)}")
