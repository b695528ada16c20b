#!/usr/bin/env python3
import argparse
import os
import pathlib
import subprocess
import sys

SKEW_LIMIT_PS = 60.0
INSERTION_LIMIT_PS = 380.0
CLOCKS = ["core_clk", "rx_clk0", "rx_clk1", "rx_clk2", "rx_clk3"]
HERE = pathlib.Path(__file__).resolve().parent


def fail(message):
    print(f"clock_trees: {message}", file=sys.stderr)
    sys.exit(1)


def parse(log_path):
    sinks = {clock: [] for clock in CLOCKS}
    counted = {}
    parasitics = None
    done = False
    for line in pathlib.Path(log_path).read_text().splitlines():
        if not line.startswith("TREE "):
            continue
        words = line.split()
        if words[1] == "error":
            fail("timer: " + line[len("TREE error "):])
        elif words[1] == "parasitics" and len(words) == 3:
            parasitics = words[2]
        elif words[1] == "sink" and len(words) == 6 and words[2] in sinks and words[4] in ("flop", "macro"):
            sinks[words[2]].append((float(words[3]), words[5], words[4]))
        elif words[1] == "clock" and len(words) == 4:
            counted[words[2]] = int(words[3])
        elif words[1] == "done" and len(words) == 2:
            done = True
        else:
            fail(f"unparsed line in {log_path}: {line}")
    if not done or parasitics is None:
        fail(f"the timer stopped before the end of its report ({log_path})")
    for clock in CLOCKS:
        if counted.get(clock) != len(sinks[clock]):
            fail(f"{clock}: the timer counted {counted.get(clock)} sinks but listed {len(sinks[clock])}")
        if not sinks[clock]:
            fail(f"{clock} reaches no flip-flop")
    return sinks, parasitics


def main():
    parser = argparse.ArgumentParser(description="Skew and insertion delay of the core and lane clock trees")
    parser.add_argument("--def", dest="def_file", type=pathlib.Path, required=True)
    parser.add_argument("--spef", type=pathlib.Path,
                        help="parasitics; without it they are estimated from placement")
    parser.add_argument("--sdc", type=pathlib.Path, default=pathlib.Path("constraints/func.sdc"))
    parser.add_argument("--out", type=pathlib.Path, default=pathlib.Path("build/checks/clock_trees"))
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args()

    # INPUTS
    for path in [args.def_file, args.sdc] + ([args.spef] if args.spef else []):
        if not path.is_file():
            fail(f"missing input {path}")
    args.out.mkdir(parents=True, exist_ok=True)

    # TIMER
    log_path = args.out / "timer.log"
    environment = dict(os.environ, LAYOUT_DEF=str(args.def_file), FUNC_SDC=str(args.sdc),
                       PARASITICS=str(args.spef) if args.spef else "estimate", TREE_CLOCKS=" ".join(CLOCKS))
    command = [args.openroad, "-no_splash", "-threads", str(args.threads), "-exit", str(HERE / "clock_trees.tcl")]
    with open(log_path, "w") as log:
        status = subprocess.run(command, env=environment, stdout=log, stderr=subprocess.STDOUT).returncode
    sinks, parasitics = parse(log_path)
    if status != 0:
        fail(f"the timer exited with {status} ({log_path})")

    # TREES
    # Latencies are late arrivals at SS with the constraints' derate, at flip-flop clock pins and
    # at the macro clock pins behind their gates. Skew and insertion are over both.
    print(f"{'clock':<10}{'sinks':>8}{'min ps':>10}{'max ps':>10}{'skew ps':>10}  latest sink")
    misses = []
    figures = []
    for clock in CLOCKS:
        latencies = sorted(sinks[clock])
        earliest, latest = latencies[0], latencies[-1]
        skew = latest[0] - earliest[0]
        insertion = latest[0]
        print(f"{clock:<10}{len(latencies):>8}{earliest[0]:>10.1f}{latest[0]:>10.1f}{skew:>10.1f}  {latest[1]}")
        for kind in ("flop", "macro"):
            part = [sink for sink in latencies if sink[2] == kind]
            if part:
                print(f"  {kind + 's':<8}{len(part):>8}{part[0][0]:>10.1f}{part[-1][0]:>10.1f}"
                      f"{part[-1][0] - part[0][0]:>10.1f}")
        figures.append(f"FIGURE {clock}_skew_ps {skew:.1f}")
        figures.append(f"FIGURE {clock}_insertion_ps {insertion:.1f}")
        if skew > SKEW_LIMIT_PS:
            misses.append(f"{clock} skew {skew:.1f} ps is over {SKEW_LIMIT_PS:.0f} ps")
        if insertion > INSERTION_LIMIT_PS:
            misses.append(f"{clock} insertion {insertion:.1f} ps is over {INSERTION_LIMIT_PS:.0f} ps")
    if parasitics == "estimate":
        print("note: parasitics are estimated from placement")
    for line in figures:
        print(line)
    if misses:
        fail("; ".join(misses))
    print("clock_trees: every tree is within its limits")


if __name__ == "__main__":
    main()
