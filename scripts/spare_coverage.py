#!/usr/bin/env python3
"""Checks that every spare-cell kind of a final DEF lies near every point of the standard-cell rows."""
import argparse
import glob
import gzip
import os
import re
import sys

from spare_sites import KINDS, ROW_HEIGHT_UM, read_rows, row_spans, sample_points, worst_distance

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LEFS = [f"{FLOW_HOME}/platforms/asap7/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
LIBERTY = f"{FLOW_HOME}/platforms/asap7/lib/NLDM/asap7sc7p5t_{{}}_RVT_TT_nldm_*.lib*"
LIBERTY_GROUPS = ("SIMPLE", "INVBUF", "AO", "OA", "SEQ")
TO_NW = {"": 1e9, "m": 1e6, "u": 1e3, "n": 1.0, "p": 1e-3, "f": 1e-6}

# Release 1.4 adds groups of stronger cells beside the first ones.
STRONG_KINDS = {
    "tielo": "TIELOx1_ASAP7_75t_R",
    "inv3": "INVx3_ASAP7_75t_R",
    "buf4": "BUFx4f_ASAP7_75t_R",
    "nand2x": "NAND2x1p5_ASAP7_75t_R",
    "nor2x": "NOR2x1p5_ASAP7_75t_R",
    "aoi22": "AOI22x1_ASAP7_75t_R",
    "oai22": "OAI22x1_ASAP7_75t_R",
    "dff2": "DFFHQNx2_ASAP7_75t_R",
}
ALL_KINDS = {**KINDS, **STRONG_KINDS}

SPARE = re.compile(r"^spare_(\d{2,})_([a-z0-9]+)$")
COMPONENT = re.compile(r"^- (\S+) (\S+)((?: \+ [^+;]+)*) ;$")
PLACEMENT = re.compile(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)")
LEAKAGE_UNIT = re.compile(r'leakage_power_unit\s*:\s*"?([\d.]+)\s*([munpf]?)W"?')
CELL_LEAKAGE = re.compile(r"cell_leakage_power\s*:\s*([-\d.eE+]+)")
BRACE = re.compile(r"[{}]")
CELL = re.compile(r'\bcell\s*\(\s*"?(\w+)"?\s*\)\s*\{')
STATE_LEAKAGE = re.compile(r"leakage_power\s*\(\s*\)\s*\{([^{}]*)\}")


class CheckError(Exception):
    pass


def read_spares(path):
    """Spare instances as (name, group, kind, master, status, x, y, orient), DEF units."""
    spares = []
    declared = None
    parsed = 0
    statement = ""
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            if declared is None:
                if line.startswith("COMPONENTS"):
                    declared = int(line.split()[1])
                continue
            if line.startswith("END COMPONENTS"):
                break
            statement += " " + line.strip()
            if not statement.endswith(";"):
                continue
            text = " ".join(statement.split())
            match = COMPONENT.match(text)
            statement = ""
            if not match or " - " in text:
                raise CheckError(f"unparsed COMPONENTS statement ending at line {number} of {path}")
            parsed += 1
            name = re.sub(r"\\(.)", r"\1", match.group(1))
            if not name.startswith("spare_"):
                continue
            spare = SPARE.match(name)
            if not spare or spare.group(2) not in ALL_KINDS:
                raise CheckError(f"{name} does not name a spare group and kind")
            place = PLACEMENT.search(match.group(3))
            status, x, y, orient = place.groups() if place else ("UNPLACED", 0, 0, "N")
            spares.append((name, int(spare.group(1)), spare.group(2), match.group(2), status,
                           int(x), int(y), orient))
        else:
            if declared is not None:
                raise CheckError(f"the COMPONENTS section of {path} has no END")
    if declared is None:
        raise CheckError(f"no COMPONENTS section in {path}")
    if parsed != declared:
        raise CheckError(f"{path} declares {declared} components but {parsed} were read")
    return spares


def read_sizes(paths, masters):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lines:
            for line in lines:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif len(words) >= 4 and words[0] == "SIZE" and macro in masters:
                    sizes.setdefault(macro, (float(words[1]), float(words[3])))
    return sizes


def read_leakage(paths, masters):
    """Leakage in nW per master, and the units and groups that it was taken from."""
    leakage = {}
    sources = set()
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        unit = LEAKAGE_UNIT.search(text)
        if not unit:
            raise CheckError(f"no leakage_power_unit in {path}")
        scale = float(unit.group(1)) * TO_NW[unit.group(2)]
        for start in CELL.finditer(text):
            master = start.group(1)
            if master not in masters or master in leakage:
                continue
            depth = 0
            for brace in BRACE.finditer(text, start.end() - 1):
                depth += 1 if brace.group() == "{" else -1
                if depth == 0:
                    break
            body = text[start.end():brace.start()]

            # These libraries give no cell_leakage_power. Each cell has a leakage_power group
            # without a when condition (the mean of its states), and that is used instead.
            states = {}
            for group in STATE_LEAKAGE.finditer(body):
                when = re.search(r'when\s*:\s*"([^"]*)"', group.group(1))
                value = re.search(r"value\s*:\s*([-\d.eE+]+)", group.group(1))
                if not value:
                    raise CheckError(f"leakage_power of {master} in {path} has no value")
                key = when.group(1) if when else ""
                states[key] = states.get(key, 0.0) + float(value.group(1))
            total = CELL_LEAKAGE.search(body)
            if total:
                leakage[master] = float(total.group(1)) * scale
                source = "cell_leakage_power"
            elif "" in states:
                leakage[master] = states[""] * scale
                source = "leakage_power without when"
            elif states:
                leakage[master] = sum(states.values()) / len(states) * scale
                source = "mean of leakage_power states"
            else:
                raise CheckError(f"no leakage for {master} in {path}")
            sources.add(f"{source}, unit {unit.group(1)}{unit.group(2)}W")
    return leakage, sources


def main():
    parser = argparse.ArgumentParser(description="Spare-cell coverage, area and leakage of a final DEF")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--radius", type=float, default=25.0, help="um")
    parser.add_argument("--strong", action="store_true", help="the layout must hold release 1.4's stronger kinds too")
    parser.add_argument("--used", help="TSV of spares wired by an ECO, cell name first; their coverage is "
                        "checked with the rest, and the coverage of the free ones is reported beside it")
    parser.add_argument("--lef", nargs="+", default=LEFS)
    parser.add_argument("--liberty", nargs="+",
                        default=sorted(path for group in LIBERTY_GROUPS for path in glob.glob(LIBERTY.format(group))))
    args = parser.parse_args()

    # LAYOUT
    try:
        units, rows = read_rows(args.def_file)
        spares = read_spares(args.def_file)
        if not rows:
            raise CheckError(f"no ROW statements in {args.def_file}")
        masters = {spare[3] for spare in spares}
        sizes = read_sizes(args.lef, masters)
        if masters - sizes.keys():
            raise CheckError(f"no LEF size for {', '.join(sorted(masters - sizes.keys()))}")
        leakage, leakage_sources = read_leakage(args.liberty, masters)
        if masters - leakage.keys():
            raise CheckError(f"no Liberty leakage for {', '.join(sorted(masters - leakage.keys()))}")
    except (OSError, ValueError, CheckError) as error:
        print(f"SPARE COVERAGE FAIL: {error}")
        sys.exit(1)
    points = sample_points(row_spans(rows, units))
    used = set()
    if args.used:
        try:
            with open(args.used) as table:
                header = table.readline().split("\t")
                if header[0].strip() != "cell":
                    raise CheckError(f"{args.used} does not start with a cell column")
                used = {line.split("\t")[0] for line in table if line.strip()}
        except (OSError, CheckError) as error:
            print(f"SPARE COVERAGE FAIL: {error}")
            sys.exit(1)
        unknown = used - {spare[0] for spare in spares}
        if unknown:
            print(f"SPARE COVERAGE FAIL: used spares not in the layout: {', '.join(sorted(unknown)[:5])}")
            sys.exit(1)

    # CELL CENTERS
    misses = [] if spares else [f"no spare group in {args.def_file}"]
    kinds = ALL_KINDS if args.strong else KINDS
    centers = {kind: [] for kind in ALL_KINDS}
    loose = [spare[0] for spare in spares if spare[4] != "FIXED"]
    if loose:
        misses.append(f"{len(loose)} spares not FIXED (first {loose[0]})")
    for name, _, kind, master, status, x, y, orient in spares:
        if master != ALL_KINDS[kind]:
            misses.append(f"{name} is {master}, not {ALL_KINDS[kind]}")
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        if status != "UNPLACED":
            centers[kind].append((x / units + width / 2, y / units + height / 2))

    # COVERAGE
    print(f"distance from {len(points)} points on a 1 um grid over the rows to the nearest cell center, "
          f"limit {args.radius:g} um")
    print(f"{'kind':<8}{'master':<26}{'count':>6}{'worst um':>10}{'at x, y um':>14}  status")
    for kind, master in kinds.items():
        worst, where = worst_distance(points, centers[kind])
        if not centers[kind]:
            status = "missing"
            misses.append(f"no placed {kind} spare")
        elif worst > args.radius:
            status = f"over {args.radius:g} um"
            misses.append(f"nearest {kind} {worst:.2f} um from ({where[0]}, {where[1]})")
        else:
            status = "ok"
        distance = f"{worst:.2f}" if where else "-"
        place = f"{where[0]}, {where[1]}" if where else "-"
        print(f"{kind:<8}{master:<26}{len(centers[kind]):>6}{distance:>10}{place:>14}  {status}")

    # FREE SPARES
    # The spares that an ECO has wired stay in place, so the check above holds them with the rest.
    # The reach of those still free is a figure for the next change, not a limit.
    if used:
        free = {kind: [] for kind in ALL_KINDS}
        for name, _, kind, master, status, x, y, orient in spares:
            if name in used or status == "UNPLACED":
                continue
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            free[kind].append((x / units + width / 2, y / units + height / 2))
        print(f"free spares after the ECO ({len(used)} wired)")
        print(f"{'kind':<8}{'free':>6}{'worst um':>10}{'at x, y um':>14}")
        for kind in kinds:
            worst, where = worst_distance(points, free[kind])
            distance = f"{worst:.2f}" if where else "-"
            place = f"{where[0]}, {where[1]}" if where else "-"
            print(f"{kind:<8}{len(free[kind]):>6}{distance:>10}{place:>14}")

    # AREA AND LEAKAGE
    groups = {}
    for spare in spares:
        groups.setdefault(spare[1], set()).add(spare[2])
    incomplete = sorted(group for group, found in groups.items()
                        if not (found >= KINDS.keys() or found >= STRONG_KINDS.keys()))
    area = sum(sizes[spare[3]][0] * sizes[spare[3]][1] for spare in spares)
    power = sum(leakage[spare[3]] for spare in spares)
    row_area = sum(row.count * row.step for row in rows) * ROW_HEIGHT_UM / units
    left = min(row.x for row in rows) / units
    right = max(row.x + row.count * row.step for row in rows) / units
    bottom = min(row.y for row in rows) / units
    top = max(row.y for row in rows) / units + ROW_HEIGHT_UM
    core_area = (right - left) * (top - bottom)
    print(f"groups: {len(groups)}"
          + (f", incomplete {' '.join(f'{group:02d}' for group in incomplete)}" if incomplete else ""))
    print(f"spare area: {area:.3f} um2 in {len(spares)} cells (LEF sizes)")
    sources = "; ".join(sorted(leakage_sources))
    print(f"spare leakage: {power:.2f} nW at TT" + (f" (Liberty {sources})" if sources else ""))
    print(f"core share: {100 * area / core_area:.3f} % of the core area ({core_area:.1f} um2 row bounding box), "
          f"{100 * area / row_area:.3f} % of the row area ({row_area:.1f} um2)")

    # VERDICT
    if misses:
        print(f"SPARE COVERAGE FAIL: {', '.join(misses)}")
        sys.exit(1)
    print("SPARE COVERAGE PASS")


if __name__ == "__main__":
    main()
