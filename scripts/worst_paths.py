#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

CHECKS = (("setup", "max", ("SS",)), ("hold", "min", ("SS", "FF")))
NUMBER = r"-?\d+(?:\.\d+)?(?:e-?\d+)?"
STAGE = re.compile(rf"^\s*(?:\d+\s+{NUMBER}\s+)?{NUMBER}\s+({NUMBER})\s+({NUMBER})\s+[\^v]\s+(\S+)\s+\((\S+)\)")


def fail(message):
    print(f"worst_paths: {message}", file=sys.stderr)
    sys.exit(1)


def read_table(path):
    if not path.is_file():
        fail(f"no timing table {path}")
    slacks = []
    clock_of_pin = {}
    clock_of_port = {}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "slack":
            if len(fields) < 7:
                fail(f"unparsed slack line in {path}: {line[:120]}")
            slacks.append((fields[1], fields[2], float(fields[4]), fields[5], fields[6]))
        elif fields[0] == "sink":
            clock_of_pin[fields[2]] = fields[1]
        elif fields[0] == "sdc" and fields[1] in ("set_input_delay", "set_output_delay"):
            clock = next((f.split(":", 1)[1] for f in fields if f.startswith("clocks:")), None)
            port = fields[-1].split(":", 1)[1] if fields[-1].startswith("ports:") else None
            if clock and port:
                clock_of_port[port] = clock
    if not slacks:
        fail(f"no slack lines in {path}")
    return slacks, clock_of_pin, clock_of_port


def clock_of(name, clock_of_pin, clock_of_port):
    if name in clock_of_port:
        return clock_of_port[name]
    instance = name.rsplit("/", 1)[0]
    for pin in ("CLK", "clk"):
        if f"{instance}/{pin}" in clock_of_pin:
            return clock_of_pin[f"{instance}/{pin}"]
    return "-"


def read_paths(path):
    # Each path of the report as its endpoint, slack and data stages, with the clock network's
    # buffers left out.
    if not path.is_file():
        fail(f"no path report {path}")
    paths = {}
    text = path.read_text()
    for block in text.split("Startpoint: ")[1:]:
        endpoint = re.search(r"Endpoint: (\S+)", block)
        slack = re.search(rf"({NUMBER})\s+slack \((?:MET|VIOLATED)\)", block)
        if not endpoint or not slack:
            fail(f"unparsed path in {path}: {block[:120]}")
        # The data stages follow the launching register's clock pin, or the input delay of a port.
        launch = block.split("data arrival time")[0].splitlines()
        start = 0
        for index, line in enumerate(launch):
            match = STAGE.match(line)
            if "input external delay" in line or (match and re.search(r"/(CLK|clk)$", match.group(3))):
                start = index + 1
        stages = []
        for line in launch[start:]:
            match = STAGE.match(line)
            if match:
                delay, _, pin, cell = match.groups()
                stages.append((float(delay), pin, cell))
        paths.setdefault(endpoint.group(1), (float(slack.group(1)), stages))
    return paths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--timing", required=True, help="sign-off's timing folder")
    parser.add_argument("--count", type=int, default=10)
    args = parser.parse_args()
    timing = pathlib.Path(args.timing)

    for mode in ("func", "shift"):
        for check, kind, corners in CHECKS:
            for corner in corners:
                folder = timing / mode / corner
                slacks, clock_of_pin, clock_of_port = read_table(folder / "sta.tsv")
                paths = read_paths(folder / f"{check}.rpt")
                rows = sorted((s for s in slacks if s[0] == kind and s[1].split()[-1] == check), key=lambda s: s[2])
                if not rows:
                    fail(f"no {check} slack in {folder}")
                print(f"{mode} {corner} {check}: {args.count} worst endpoints")
                print(f"  {'slack ps':>9}  {'launch':<9} {'capture':<9} startpoint -> endpoint")
                for _, _, slack, endpoint, startpoint in rows[:args.count]:
                    print(f"  {slack * 1e3:9.1f}  {clock_of(startpoint, clock_of_pin, clock_of_port):<9} "
                          f"{clock_of(endpoint, clock_of_pin, clock_of_port):<9} {startpoint} -> {endpoint}")
                worst = rows[0][3].rsplit("/", 1)[0] if "/" in rows[0][3] else rows[0][3]
                if worst in paths:
                    stages = sorted(paths[worst][1], key=lambda stage: -stage[0])[:5]
                    print("  largest data stages of the worst path: " +
                          ", ".join(f"{cell} {delay * 1e3:.1f} ps" for delay, _, cell in stages))
                else:
                    print("  the worst path is not among the report's paths")
                print()


main()
