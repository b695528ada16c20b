import argparse
import sys

# Writes the patched DEF with the changed nets' wiring taken from the routing session's DEF.
# Every other net must read exactly as in the start layout, wires included, so a held net that
# the routing touched, or a changed net that it left open, stops the script.

parser = argparse.ArgumentParser()
parser.add_argument("--start", required=True, help="DEF of the layout before the change")
parser.add_argument("--patched", required=True, help="DEF after the connection changes, changed nets unrouted")
parser.add_argument("--routed", required=True, help="DEF of the routing session")
parser.add_argument("--nets", required=True, help="changed nets, a TSV with the net name first")
parser.add_argument("--out", required=True)
args = parser.parse_args()


def fail(message):
    sys.exit(f"def_splice: {message}")


def sections(path):
    """Lines of the file, and each net of NETS as its text, keyed by name."""
    lines = open(path).read().split("\n")
    try:
        first = next(i for i, line in enumerate(lines) if line.startswith("NETS "))
        last = next(i for i, line in enumerate(lines) if line == "END NETS")
    except StopIteration:
        fail(f"{path} has no NETS section")
    nets = {}
    order = []
    index = first + 1
    while index < last:
        if not lines[index].startswith("    - "):
            fail(f"{path}:{index + 1}: unexpected line in NETS: {lines[index][:60]}")
        start = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
            if index >= last:
                fail(f"{path}: net at line {start + 1} has no end")
        name = lines[start].split()[1]
        if name in nets:
            fail(f"{path}: net {name} appears twice")
        nets[name] = "\n".join(lines[start:index + 1])
        order.append(name)
        index += 1
    return lines, first, last, nets, order


def block(lines, keyword):
    try:
        first = next(i for i, line in enumerate(lines) if line.startswith(keyword + " "))
        last = next(i for i, line in enumerate(lines) if line == "END " + keyword)
    except StopIteration:
        fail(f"no {keyword} section")
    return lines[first:last + 1]


changed = set()
with open(args.nets) as table:
    next(table)
    for line in table:
        if line.strip():
            changed.add(line.split("\t")[0])
if not changed:
    fail("no changed net listed")

start_lines, _, _, start_nets, _ = sections(args.start)
patched_lines, first, last, patched_nets, order = sections(args.patched)
routed_lines, _, _, routed_nets, _ = sections(args.routed)

for keyword in ("VIAS", "COMPONENTS", "PINS"):
    if block(patched_lines, keyword) != block(routed_lines, keyword):
        fail(f"the routing session's {keyword} differ from the patched layout's")

held = 0
for name in order:
    if name in changed:
        continue
    if start_nets.get(name) != patched_nets[name]:
        fail(f"held net {name} differs from the start layout")
    held += 1
missing = [name for name in changed if name not in patched_nets or name not in routed_nets]
if missing:
    fail(f"changed nets missing from a DEF: {', '.join(sorted(missing)[:5])}")

spliced = []
for name in order:
    if name not in changed:
        spliced.append(patched_nets[name])
        continue
    routed = routed_nets[name]
    if routed.split("+ ROUTED")[0].split("+ USE")[0] != patched_nets[name].split("+ USE")[0]:
        fail(f"net {name} has other pins in the routing session")
    if "+ ROUTED" not in routed:
        fail(f"net {name} was not routed")
    spliced.append(routed)

with open(args.out, "w") as out:
    out.write("\n".join(patched_lines[:first + 1] + spliced + patched_lines[last:]))
print(f"def_splice: {len(changed)} nets routed again, {held} nets as in the start layout")
