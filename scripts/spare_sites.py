#!/usr/bin/env python3
"""Picks spare-cell group centers that cover the standard-cell rows of a DEF."""
import argparse
import collections
import math
import re
import sys

ROW_HEIGHT_UM = 0.27
GROUP_LENGTH_UM = 6.0  # row length that one group takes
ROOM_FULL_UM = 7 * GROUP_LENGTH_UM  # seven rows span 2 um
ROW_END_UM = 1.0
CANDIDATE_PITCH_UM = 2

KINDS = {
    "inv": "INVx1_ASAP7_75t_R",
    "inv2": "INVx1_ASAP7_75t_R",  # select inverter for mux2
    "buf": "BUFx2_ASAP7_75t_R",
    "nand2": "NAND2xp5_ASAP7_75t_R",
    "nor2": "NOR2xp33_ASAP7_75t_R",
    "aoi21": "AOI21xp5_ASAP7_75t_R",
    "oai21": "OAI21xp5_ASAP7_75t_R",
    "mux2": "AO22x1_ASAP7_75t_R",  # the library has no MUX2
    "dff": "DFFHQNx1_ASAP7_75t_R",
    "dffr": "DFFASRHQNx1_ASAP7_75t_R",
    "tielo": "TIELOx1_ASAP7_75t_R",
    "tiehi": "TIEHIx1_ASAP7_75t_R",
}

Row = collections.namedtuple("Row", "name x y orient count step")
UNITS = re.compile(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;")
ROW = re.compile(r"^ROW\s+(\S+)\s+\S+\s+(-?\d+)\s+(-?\d+)\s+(\w+)\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)\s+0\s*;")


def read_rows(path):
    units = None
    rows = []
    with open(path) as lines:
        for line in lines:
            if line.startswith("COMPONENTS"):
                break
            if line.startswith("UNITS"):
                match = UNITS.match(line)
                if not match:
                    raise ValueError(f"unparsed UNITS line in {path}: {line.strip()}")
                units = int(match.group(1))
            elif line.startswith("ROW"):
                match = ROW.match(line)
                if not match:
                    raise ValueError(f"unparsed ROW line in {path}: {line.strip()}")
                name, x, y, orient, count, step = match.groups()
                rows.append(Row(name, int(x), int(y), orient, int(count), int(step)))
    if units is None:
        raise ValueError(f"no UNITS DISTANCE MICRONS in {path}")
    return units, rows


def row_spans(rows, units):
    """Row spans in um on every integer y that a row covers, as {y: [(left, right), ...]}."""
    height = round(ROW_HEIGHT_UM * units)
    spans = {}
    for row in rows:
        y = math.ceil(row.y / units)
        if y * units < row.y + height:
            spans.setdefault(y, []).append((row.x / units, (row.x + row.count * row.step) / units))
    return {y: sorted(found) for y, found in spans.items()}


def sample_points(spans):
    points = set()
    for y, found in spans.items():
        for left, right in found:
            points.update((x, y) for x in range(math.ceil(left), math.ceil(right)))
    return sorted(points)


def worst_distance(points, sites):
    """Largest distance from a point to its nearest site, and that point."""
    if not sites:
        return math.inf, None
    worst, where = -1, None
    for px, py in points:
        nearest = min((px - x) ** 2 + (py - y) ** 2 for x, y in sites)
        if nearest > worst:
            worst, where = nearest, (px, py)
    return math.sqrt(worst), where


def room(rows_by_um, units, x, y):
    """Row length within half a group length of (x, y) on the rows less than 1 um above or below."""
    height = ROW_HEIGHT_UM * units
    left, right = (x - GROUP_LENGTH_UM / 2) * units, (x + GROUP_LENGTH_UM / 2) * units
    total = 0
    for key in range(y - 2, y + 2):
        for row in rows_by_um.get(key, ()):
            if (y - 1) * units < row.y + height and row.y < (y + 1) * units:
                total += max(0, min(right, row.x + row.count * row.step) - max(left, row.x))
    return total / units


def to_mask(indices, size):
    bits = bytearray((size + 7) // 8)
    for index in indices:
        bits[index >> 3] |= 1 << (index & 7)
    return int.from_bytes(bits, "little")


def main():
    parser = argparse.ArgumentParser(description="Spare-cell group centers by greedy cover of the rows")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--radius", type=float, default=25.0, help="um")
    parser.add_argument("--margin", type=float, default=5.0, help="um kept for group spread and legalization")
    args = parser.parse_args()

    # ROWS AND SAMPLES
    try:
        units, rows = read_rows(args.def_file)
    except (OSError, ValueError) as error:
        sys.exit(f"spare_sites: {error}")
    if not rows:
        sys.exit(f"spare_sites: no ROW statements in {args.def_file}")
    spans = row_spans(rows, units)
    points = sample_points(spans)
    if min(min(point) for point in points) < 0:
        sys.exit("spare_sites: rows below or left of the DEF origin are not handled")
    reach = args.radius - args.margin
    if reach <= 0:
        sys.exit("spare_sites: the margin leaves no radius")

    # CANDIDATES
    rows_by_um = {}
    for row in rows:
        rows_by_um.setdefault(row.y // units, []).append(row)
    candidates = []
    for x, y in points:
        if x % CANDIDATE_PITCH_UM or y % CANDIDATE_PITCH_UM:
            continue
        left, right = next(span for span in spans[y] if span[0] <= x < span[1])
        space = room(rows_by_um, units, x, y)
        if x - left >= ROW_END_UM and right - x >= ROW_END_UM and space >= GROUP_LENGTH_UM:
            candidates.append((x, y, space))

    # COVER MASKS
    # Bits index a padded 1 um grid, so a shifted disc never wraps into the next line.
    pad = math.floor(reach) + 1
    width = max(x for x, _ in points) + 2 * pad + 1
    size = (max(y for _, y in points) + 2 * pad + 1) * width
    inside = to_mask(((y + pad) * width + x + pad for x, y in points), size)
    offsets = range(-pad + 1, pad)
    disc = to_mask(((dy + pad) * width + dx + pad for dy in offsets for dx in offsets
                    if dx * dx + dy * dy <= reach * reach), size)
    covers = {(x, y): (disc << (y * width + x)) & inside for x, y, _ in candidates}

    # GREEDY COVER
    # Gain is weighted by the room around a center, so a roomy center wins over a cramped one
    # that covers a few more points. Ties go to the lowest x and y, to keep the result stable.
    uncovered = inside
    centers = []
    while uncovered:
        best = (0,)
        for x, y, space in candidates:
            gain = (covers[(x, y)] & uncovered).bit_count()
            best = max(best, (gain * min(1.0, space / ROOM_FULL_UM), gain, space, -x, -y))
        if best[0] == 0:
            index = (uncovered & -uncovered).bit_length() - 1
            sys.exit(f"spare_sites: no candidate reaches the point ({index % width - pad}, "
                     f"{index // width - pad}) um")
        center = (-best[3], -best[4])
        centers.append(center)
        uncovered &= ~covers[center]

    # REPORT
    centers.sort()
    print(f"# generated by scripts/spare_sites.py from {args.def_file} "
          f"(radius {args.radius:g} um, margin {args.margin:g} um)")
    for group, (x, y) in enumerate(centers):
        print(f"{group} {x:.3f} {y:.3f}")
    worst, where = worst_distance(points, centers)
    print(f"spare_sites: {len(centers)} groups, worst distance {worst:.3f} um from the {len(points)} "
          f"sampled points to the nearest center, at ({where[0]}, {where[1]})", file=sys.stderr)


if __name__ == "__main__":
    main()
