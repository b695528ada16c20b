#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

SLVT_LIMIT_PCT = 32.0
KIT_CELL = re.compile(r"^[A-Za-z0-9_]+_ASAP7_75t_(R|L|SL|SRAM)$")
MACROS = {"fakeram_256x64", "fakeregfile_64x64"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"
INSTANCE = re.compile(rf"^({IDENTIFIER})\s*(?:#\s*\(.*\)\s*)?({IDENTIFIER})\s*(?:\[[^\]]*\]\s*)?\(.*\)$", re.S)
DECLARATION = ("input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri")


def fail(message):
    print(f"vt_share: {message}", file=sys.stderr)
    sys.exit(1)


def statements(text):
    # Escaped names may hold any character but white space, so comments are taken out only
    # where they start a word.
    text = re.sub(r"(^|\s)/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"(^|\s)//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"\bendmodule\b", "; endmodule ;", text)
    for statement in text.split(";"):
        statement = statement.strip()
        if statement:
            yield statement


def netlist_masters(path):
    modules = {}
    current = None
    for statement in statements(path.read_text()):
        first = statement.split(None, 1)[0]
        if first == "module":
            name = re.match(rf"module\s+({IDENTIFIER})", statement)
            if not name:
                fail(f"unparsed module header in {path}: {statement[:80]}")
            current = modules.setdefault(name.group(1), [])
        elif first == "endmodule":
            current = None
        elif first in DECLARATION:
            continue
        else:
            match = INSTANCE.match(statement)
            if current is None or not match:
                fail(f"unparsed statement in {path}: {statement[:80]}")
            current.append(match.group(1))
    if not modules:
        fail(f"no module in {path}")

    # Submodules count once for every instance of them below the top.
    used = {master for masters in modules.values() for master in masters if master in modules}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top modules: {tops}")

    def flatten(module, depth=0):
        if depth > 64:
            fail(f"module {module} instantiates itself")
        for master in modules[module]:
            if master in modules:
                yield from flatten(master, depth + 1)
            else:
                yield master

    return list(flatten(tops[0]))


def def_masters(path):
    text = path.read_text()
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.S | re.M)
    if not section:
        fail(f"no COMPONENTS section in {path}")
    masters = []
    for statement in section.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            fail(f"unparsed component in {path}: {statement.strip()[:80]}")
        masters.append(words[2])
    if len(masters) != int(section.group(1)):
        fail(f"{path} declares {section.group(1)} components and lists {len(masters)}")
    return masters


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the standard cells")
    parser.add_argument("design", type=pathlib.Path, help="Verilog netlist (.v) or DEF (.def)")
    args = parser.parse_args()

    if not args.design.is_file():
        fail(f"missing input {args.design}")
    if args.design.suffix == ".def":
        masters = def_masters(args.design)
    elif args.design.suffix in (".v", ".sv"):
        masters = netlist_masters(args.design)
    else:
        fail(f"{args.design} is neither a netlist nor a DEF")

    # COUNT
    # Fill, decap and tap cells carry no logic, and the SRAMs have no threshold flavour, so
    # neither counts.
    counts = {"R": 0, "L": 0, "SL": 0, "SRAM": 0}
    for master in masters:
        if master in MACROS or PHYSICAL.match(master):
            continue
        match = KIT_CELL.match(master)
        if not match:
            fail(f"cell {master} is neither a kit cell nor a known macro")
        counts[match.group(1)] += 1
    cells = sum(counts.values())
    if cells == 0:
        fail(f"no standard cells in {args.design}")
    share = 100.0 * counts["SL"] / cells

    print(f"{'threshold':<10}{'cells':>10}{'share %':>10}")
    for flavour, name in (("SL", "SLVT"), ("L", "LVT"), ("R", "RVT"), ("SRAM", "SRAM")):
        print(f"{name:<10}{counts[flavour]:>10}{100.0 * counts[flavour] / cells:>10.2f}")
    print(f"FIGURE cells {cells}")
    print(f"FIGURE slvt_cells {counts['SL']}")
    print(f"FIGURE slvt_share_pct {share:.2f}")
    if share > SLVT_LIMIT_PCT:
        fail(f"SLVT share {share:.2f}% is over {SLVT_LIMIT_PCT:.0f}%")
    print("vt_share: the SLVT share is within its limit")


if __name__ == "__main__":
    main()
