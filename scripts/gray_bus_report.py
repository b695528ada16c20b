#!/usr/bin/env python3
import argparse
import os
import pathlib
import subprocess
import sys

SPREAD_LIMIT_PS = 120.0
DELAY_LIMIT_PS = 600.0
LANES = 4
BITS = 7
HERE = pathlib.Path(__file__).resolve().parent


def fail(message):
    print(f"gray_bus_report: {message}", file=sys.stderr)
    sys.exit(1)


def measure(args, log_path):
    environment = dict(os.environ)
    environment["LAYOUT_DEF"] = str(args.def_file)
    environment["FUNC_SDC"] = str(args.sdc)
    environment["PARASITICS"] = "estimate" if args.estimate else str(args.spef)
    command = [args.openroad, "-no_splash", "-threads", str(args.threads), "-exit",
               str(HERE / "gray_bus_report.tcl")]
    with open(log_path, "w") as log:
        result = subprocess.run(command, env=environment, stdout=log, stderr=subprocess.STDOUT)
    return result.returncode


def parse(log_path):
    bits = {}
    parasitics = None
    found = None
    for line in pathlib.Path(log_path).read_text().splitlines():
        if not line.startswith("GRAY "):
            continue
        words = line.split()
        if words[1] == "error":
            fail("timer: " + line[len("GRAY error "):])
        elif words[1] == "parasitics" and len(words) == 3:
            parasitics = words[2]
        elif words[1] == "done" and len(words) == 3:
            found = int(words[2])
        elif words[1] == "bit" and len(words) == 10:
            direction, lane, bit = words[2], int(words[3]), int(words[4])
            key = (direction, lane, bit)
            if key in bits:
                fail(f"bit {bit} of the {direction} pointer of lane {lane} is listed twice")
            bits[key] = {
                "clock": words[5],
                "clock_ps": float(words[6]),
                "arrival_ps": float(words[7]),
                "launch": words[8],
                "capture": words[9],
            }
        else:
            fail(f"unparsed line in {log_path}: {line}")
    if found is None:
        fail(f"the timer stopped before the end of its report ({log_path})")
    if parasitics is None:
        fail("the timer did not say which parasitics it used")
    return bits, parasitics, found


def main():
    parser = argparse.ArgumentParser(description="Gray pointer bus arrival spread and delay")
    parser.add_argument("--def", dest="def_file", type=pathlib.Path, required=True)
    parser.add_argument("--spef", type=pathlib.Path)
    parser.add_argument("--estimate", action="store_true",
                        help="parasitics estimated from placement, for layouts before routing")
    parser.add_argument("--sdc", type=pathlib.Path, default=pathlib.Path("constraints/func.sdc"))
    parser.add_argument("--out", type=pathlib.Path, default=pathlib.Path("build/checks/gray_bus"))
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args()

    # INPUTS
    if args.estimate == (args.spef is not None):
        fail("give either --spef or --estimate")
    inputs = [args.def_file, args.sdc] + ([args.spef] if args.spef else [])
    for path in inputs:
        if not path.is_file():
            fail(f"missing input {path}")
    args.out.mkdir(parents=True, exist_ok=True)

    # TIMER
    log_path = args.out / "timer.log"
    status = measure(args, log_path)
    bits, parasitics, found = parse(log_path)
    if status != 0:
        fail(f"the timer exited with {status} ({log_path})")
    if found != len(bits):
        fail(f"the timer found {found} synchronizers but reported {len(bits)}")

    # BUSES
    rows = []
    worst_spread = float("-inf")
    worst_delay = float("-inf")
    for direction, launch_side in (("write", "rx"), ("read", "core")):
        for lane in range(LANES):
            missing = [bit for bit in range(BITS) if (direction, lane, bit) not in bits]
            if missing:
                fail(f"lane {lane} {direction} pointer: no synchronizer found for bits {missing}")
            bus = [bits[(direction, lane, bit)] for bit in range(BITS)]
            clocks = {entry["clock"] for entry in bus}
            if len(clocks) != 1:
                fail(f"lane {lane} {direction} pointer is launched by several clocks: {sorted(clocks)}")
            expected_clock = f"rx_clk{lane}" if launch_side == "rx" else "core_clk"
            if clocks != {expected_clock}:
                fail(f"lane {lane} {direction} pointer is launched by {clocks.pop()}, not {expected_clock}")

            arrivals = [entry["arrival_ps"] for entry in bus]
            delays = [entry["arrival_ps"] - entry["clock_ps"] for entry in bus]
            spread = max(arrivals) - min(arrivals)
            delay = max(delays)
            worst_spread = max(worst_spread, spread)
            worst_delay = max(worst_delay, delay)
            rows.append((f"lane{lane}_{direction}", expected_clock, bus, delays, spread, delay))

    # REPORT
    lines = [f"Gray pointer buses, SS corner, parasitics from {args.spef or 'placement estimate'}",
             f"layout {args.def_file}", ""]
    lines.append(f"{'bus':<14}{'launch clock':<14}{'spread ps':>10}{'max delay ps':>14}")
    for name, clock, bus, delays, spread, delay in rows:
        lines.append(f"{name:<14}{clock:<14}{spread:>10.1f}{delay:>14.1f}")
    lines.append("")
    lines.append(f"{'bus':<14}{'bit':>4}{'clock pin ps':>14}{'arrival ps':>12}{'delay ps':>10}  launch")
    for name, clock, bus, delays, spread, delay in rows:
        for bit, (entry, bit_delay) in enumerate(zip(bus, delays)):
            lines.append(f"{name:<14}{bit:>4}{entry['clock_ps']:>14.1f}{entry['arrival_ps']:>12.1f}"
                         f"{bit_delay:>10.1f}  {entry['launch']}")
    report = "\n".join(lines) + "\n"
    (args.out / "gray_bus_report.txt").write_text(report)
    print(report)

    # FIGURES
    if parasitics == "estimate":
        print("note: parasitics are estimated from placement, so the figures are estimates")
    for name, clock, bus, delays, spread, delay in rows:
        print(f"FIGURE gray_{name}_spread_ps {spread:.1f}")
        print(f"FIGURE gray_{name}_delay_ps {delay:.1f}")
    print(f"FIGURE gray_spread_ps {worst_spread:.1f}")
    print(f"FIGURE gray_delay_ps {worst_delay:.1f}")

    misses = []
    if worst_spread >= SPREAD_LIMIT_PS:
        misses.append(f"spread {worst_spread:.1f} ps is not under {SPREAD_LIMIT_PS:.0f} ps")
    if worst_delay >= DELAY_LIMIT_PS:
        misses.append(f"delay {worst_delay:.1f} ps is not under {DELAY_LIMIT_PS:.0f} ps")
    if misses:
        fail("; ".join(misses))
    print("gray_bus_report: every bus is within its limits")


if __name__ == "__main__":
    main()
