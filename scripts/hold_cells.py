#!/usr/bin/env python3
import argparse
import collections
import csv
import pathlib
import re
import statistics
import sys


def fail(message):
    print(f"hold_cells: {message}", file=sys.stderr)
    sys.exit(1)


def source_kind(driver):
    words = driver.split()
    if not words or words[0] not in ("port", "pin", "none"):
        fail(f"unparsed driver: {driver}")
    if words[0] == "port":
        return "input port"
    if words[0] == "none":
        return "none"
    master = words[-1]
    if master.startswith("fake"):
        return "SRAM"
    if "DF" in master:
        return "flop"
    return "logic"


def sink_kind(row):
    kind = row["sink_kind"]
    if kind == "sram":
        return "SRAM input"
    if kind == "port":
        return "output port"
    if kind == "flop_SI":
        return "flop scan input"
    if kind.startswith("flop_"):
        return "flop data"
    return "logic"


def unit(name):
    # The design unit that owns a pin, by the first level of the engine or the top.
    name = name.replace("\\", "")
    parts = name.split(".")
    if parts[0] == "u_engine" and len(parts) > 1:
        return re.sub(r"\[\d+\]", "", ".".join(parts[:2]))
    return re.sub(r"\[\d+\]", "", parts[0].split("/")[0])


def hold_slacks(timing):
    slacks = {}
    for mode in ("func", "shift"):
        for corner in ("SS", "TT", "FF"):
            table = timing / mode / corner / "sta.tsv"
            if not table.is_file():
                fail(f"no timing table {table}")
            for line in table.read_text().splitlines():
                fields = line.split("\t")
                if fields[0] != "slack" or fields[1] != "min" or not fields[2].endswith("hold"):
                    continue
                key = (fields[5], mode)
                slacks[key] = min(slacks.get(key, 1.0), float(fields[4]))
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains", required=True)
    parser.add_argument("--power", help="sign-off's power by instance")
    parser.add_argument("--timing", required=True, help="sign-off's timing folder")
    args = parser.parse_args()

    with open(args.chains) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        fail(f"no hold chains in {args.chains}")

    power = {}
    total_power = 0.0
    if args.power:
        with open(args.power) as handle:
            for row in csv.DictReader(handle, delimiter="\t"):
                watts = float(row["total_w"])
                power[row["instance"]] = watts
                total_power += watts
        if total_power <= 0:
            fail(f"no power in {args.power}")
    slacks = hold_slacks(pathlib.Path(args.timing))

    # A chain that feeds several sinks is counted once, under its first sink.
    chains = collections.OrderedDict()
    for row in rows:
        chains.setdefault(row["head"], []).append(row)

    classes = collections.defaultdict(lambda: {"chains": 0, "cells": 0, "area": 0.0, "power": 0.0, "slack": []})
    cells_total = 0
    area_total = 0.0
    for head, sinks in chains.items():
        first = sinks[0]
        domain = first["sink_domain"] if first["sink_domain"] not in ("none", "port") else "-"
        kind = sink_kind(first)
        key = (source_kind(first["driver"]), kind, domain, unit(first["sink"]) if kind != "logic" else "-")
        entry = classes[key]
        entry["chains"] += 1
        entry["cells"] += int(first["cells"])
        entry["area"] += float(first["area_um2"])
        cells_total += int(first["cells"])
        area_total += float(first["area_um2"])
        for sink in sinks:
            pin = sink["sink"].replace("\\", "")
            found = [slacks[(pin, mode)] for mode in ("func", "shift") if (pin, mode) in slacks]
            if found:
                entry["slack"].append(min(found))
        entry["power"] += sum(power.get(name, 0.0) for name in first["members"].split(",") if name)

    print(f"{cells_total} hold cells in {len(chains)} chains, {area_total:.1f} um2")
    print(f"{'cells':>6} {'chains':>6} {'area um2':>9} {'power uW':>9} {'worst/median slack ps':>22}  source -> sink, domain, unit")
    for key, entry in sorted(classes.items(), key=lambda item: -item[1]["cells"]):
        if entry["slack"]:
            slack = f"{min(entry['slack']) * 1e3:.1f} / {statistics.median(entry['slack']) * 1e3:.1f}"
        else:
            slack = "-"
        print(f"{entry['cells']:6d} {entry['chains']:6d} {entry['area']:9.1f} {entry['power'] * 1e6:9.1f} {slack:>22}  "
              f"{key[0]} -> {key[1]}, {key[2]}, {key[3]}")

    if not args.power:
        return
    hold_power = sum(watts for name, watts in power.items() if name.startswith("hold"))
    print(f"hold cells' power {hold_power * 1e3:.2f} mW of {total_power * 1e3:.1f} mW "
          f"({100 * hold_power / total_power:.2f}%)")


main()
