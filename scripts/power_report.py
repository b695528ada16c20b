#!/usr/bin/env python3
import argparse
import json
import os
import pathlib
import re
import sys

GROUP_FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
                 "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]
MACROS = {"fakeram_256x64": ["clk"], "fakeregfile_64x64": ["rclk", "wclk"]}
ENABLES = {"clk": "ce_in", "rclk": "ren_in", "wclk": "wen_in"}


def fail(message):
    print(f"power_report: {message}", file=sys.stderr)
    sys.exit(1)


def read_figures(report_path):
    figures = json.loads(report_path.read_text()).get("figures", {})
    missing = [name for name in GROUP_FIGURES if name not in figures]
    if missing:
        fail(f"{report_path} has no figure {', '.join(missing)}")
    return figures


def read_instances(table_path):
    rows = []
    lines = table_path.read_text().splitlines()
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        fail(f"{table_path} does not start with the expected header")
    for number, line in enumerate(lines[1:], start=2):
        words = line.split("\t")
        if len(words) != 6:
            fail(f"unparsed line {number} in {table_path}: {line}")
        rows.append((words[0], words[1], *map(float, words[2:])))
    return rows


# Sign-off's annotation file sets one activity per net or pin (transitions a second, then the
# share of time high) and ends with the loop that applies them.
def read_activity(activity_path):
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    activity = {}
    for number, line in enumerate(activity_path.read_text().splitlines(), start=1):
        match = pattern.match(line)
        if not match and line.startswith("foreach {objects setter}") and activity:
            break
        if not match:
            fail(f"unparsed line {number} in {activity_path}: {line}")
        activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    return activity


# The clock pin's energy per transition, rise and fall, from the kit's view of each macro.
def clock_pin_energy(liberty_path, pin):
    text = liberty_path.read_text()
    start = text.find(f"pin({pin})")
    if start < 0:
        fail(f"{liberty_path} has no pin {pin}")
    block = text[start:text.find("pin(", start + 4)]
    energies = []
    for kind in ("rise_power", "fall_power"):
        match = re.search(kind + r'\([^)]*\)\s*\{[^}]*values\s*\("([^"]+)"\)', block)
        if not match:
            fail(f"{liberty_path}: no {kind} on pin {pin}")
        values = {float(value) for value in match.group(1).split(",")}
        if len(values) != 1:
            fail(f"{liberty_path}: the {kind} of pin {pin} depends on slew, which this report does not model")
        energies.append(values.pop() * 1e-12)
    return energies


# Named cells belong to the unit in their name. Synthesis flattens and renames combinational
# cells, and the layout adds buffers, so those stand in classes of their own.
def unit_of(name):
    parts = name.split(".")
    if name.startswith("u_engine."):
        return "engine " + parts[1]
    if name.startswith("u_rx_path.g_lane["):
        return "lane " + parts[1][len("g_lane["):-1]
    if name.startswith("u_rx_path."):
        return "rx_path " + parts[1]
    if name.startswith("u_"):
        return parts[0][2:]
    for prefix, label in (("clkbuf", "clock tree buffers"), ("hold", "hold cells"), ("rebuffer", "repair buffers"),
                          ("remap", "repair buffers"), ("load_slew", "repair buffers"), ("input", "port buffers"),
                          ("output", "port buffers"), ("g_lane_", "lane clock and reset cells")):
        if name.startswith(prefix):
            return label
    if re.match(r"^_\d+_$", name):
        return "flattened logic"
    return "other top-level cells"


def main():
    parser = argparse.ArgumentParser(description="Power by group, unit and macro pin from a sign-off run's power report")
    parser.add_argument("--signoff", type=pathlib.Path, default=pathlib.Path("build/signoff/sucrose_cxe"))
    parser.add_argument("--platform", type=pathlib.Path,
                        default=pathlib.Path(os.environ.get("PLATFORM_DIR",
                                                            os.environ.get("FLOW_HOME", "/opt/orfs/flow")
                                                            + "/platforms/asap7")))
    args = parser.parse_args()

    report_path = args.signoff / "report.json"
    table_path = args.signoff / "power" / "instances.tsv"
    activity_path = args.signoff / "activity" / "activity.tcl"
    for path in (report_path, table_path, activity_path):
        if not path.is_file():
            fail(f"missing input {path}")
    figures = read_figures(report_path)
    rows = read_instances(table_path)
    activity = read_activity(activity_path)

    # GROUPS
    print("sign-off's groups")
    for name in GROUP_FIGURES:
        print(f"  {name:<26}{figures[name]:>10.2f}")

    # UNITS
    units = {}
    for name, cell, internal, switching, leakage, total in rows:
        unit = "macro " + cell if cell in MACROS else unit_of(name)
        count, power = units.get(unit, (0, 0.0))
        units[unit] = (count + 1, power + total)
    listed = sum(power for _, power in units.values()) * 1e3
    print(f"\nby unit (Liberty power of each instance; {listed:.2f} mW, the macros' added estimates aside)")
    print(f"  {'unit':<36}{'cells':>8}{'mW':>10}")
    for unit, (count, power) in sorted(units.items(), key=lambda item: -item[1][1]):
        if power * 1e3 >= 0.005:
            print(f"  {unit:<36}{count:>8}{power * 1e3:>10.3f}")
    print(f"  {'macro_mw estimates added by sign-off':<36}{'':>8}{figures['macro_power_mw'] - sum(units[u][1] for u in units if u.startswith('macro ')) * 1e3:>10.3f}")

    # MACRO CLOCK PINS AND ACCESS RATES
    # The clock pin's share is its energy times its transitions. The access rate is the share of
    # time that the port's enable is high, which for a registered enable is its share of cycles.
    print("\nmacro clock pins")
    print(f"  {'instance':<58}{'pin':<6}{'enable':>8}{'edges/ns':>10}{'pin mW':>9}{'inst mW':>9}")
    totals = {}
    for name, cell, internal, switching, leakage, total in rows:
        if cell not in MACROS:
            continue
        for pin in MACROS[cell]:
            energy = clock_pin_energy(args.platform / "lib" / "NLDM" / f"{cell}.lib", pin)
            for key in (f"{name}.{pin}", f"{name}.{ENABLES[pin]}"):
                if key not in activity:
                    fail(f"no activity for {key}")
            transitions = activity[f"{name}.{pin}"][0]
            enable = activity[f"{name}.{ENABLES[pin]}"][1]
            pin_power = transitions / 2 * sum(energy)
            print(f"  {name:<58}{pin:<6}{enable:>8.3f}{transitions / 2e9:>10.3f}{pin_power * 1e3:>9.3f}{total * 1e3:>9.3f}")
            group = f"{cell}.{pin}"
            sums = totals.get(group, [0, 0.0, 0.0, 0.0])
            totals[group] = [sums[0] + 1, sums[1] + pin_power, sums[2] + enable, sums[3] + total]
    print("\nclock pins by macro and port")
    print(f"  {'port':<24}{'count':>6}{'mean enable':>13}{'pin mW':>10}{'share of power':>16}")
    for group, (count, pin_power, enable, total) in sorted(totals.items()):
        print(f"  {group:<24}{count:>6}{enable / count:>13.3f}{pin_power * 1e3:>10.2f}"
              f"{pin_power * 1e3 / figures['power_mw'] * 100:>15.1f}%")


if __name__ == "__main__":
    main()
