#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

import lef

HERE = os.path.dirname(os.path.abspath(__file__))
DESIGN = "sucrose_cxe"
FLAT_RUNS = [("func", "SS"), ("func", "TT"), ("func", "FF"), ("shift", "SS"), ("shift", "FF")]
CORNERS = ["SS", "TT", "FF"]

# Differences up to this size are put down to interpolation and rounding.
AGREE_PS = 3.0


# RUNNING
def run(command, log, env):
    with open(log, "w") as out:
        code = subprocess.call(command, stdout=out, stderr=subprocess.STDOUT, env=env)
    if code:
        print(f"FAILED ({code}): {' '.join(command)}, see {log}")
    return code


def session_env(views, out, **settings):
    env = dict(os.environ, READBACK_VIEWS=views, READBACK_OUT=out)
    env.update(settings)
    return env


# EMPTY TOP
def write_top(macro, path):
    ports = lef.buses(macro)
    lines = ["module readback_top (" + ", ".join(ports) + ");"]
    for name, (direction, width) in ports.items():
        kind = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout"}[direction]
        bits = f"[{width - 1}:0] " if width else ""
        lines.append(f"  {kind} {bits}{name};")
    connections = ", ".join(f".{name}({name})" for name in ports)
    lines.append(f"  {macro['name']} u_block ({connections});")
    lines.append("endmodule")
    with open(path, "w") as top:
        top.write("\n".join(lines) + "\n")


# TOP CONSTRAINTS
def sdc_commands(path):
    with open(path) as sdc:
        text = sdc.read().replace("\\\n", " ")
    return [line for line in text.splitlines() if line.strip() and not line.startswith("#")]


def write_top_sdc(written_sdc, references, path):
    """The block's port budgets moved onto the top's clock ports.

    The written SDC measures each budget from the clock arrival at a reference register inside the
    block. At the top the clock is taken at the block's pin, so that arrival is added to input
    delays and taken from output delays, late for max and early for min. The global derates go onto
    the block instance as cell delay derates, as the chip's OCV would. They reach the model's
    clock-to-output arcs, which are nominal, and leave its setup and hold arcs, which were written
    with the derates. Constraints on pins inside the block have no object here and are left out.
    """
    kept = []
    for command in sdc_commands(written_sdc):
        verb = command.split()[0]
        if verb in ("create_clock", "set_clock_uncertainty", "set_propagated_clock", "set_driving_cell", "set_load"):
            kept.append(command)
        elif verb == "set_timing_derate" and re.fullmatch(r"set_timing_derate -(early|late) [0-9.]+", command.strip()):
            early_late, factor = command.split()[1:3]
            kept.append(f"set_timing_derate -cell_delay {early_late} {factor} [get_cells u_block]")
        elif verb in ("set_input_delay", "set_output_delay"):
            match = re.search(r" -reference_pin \[get_pins \{[^}]+\}\]", command)
            if match:
                clock = re.search(r"-clock \[get_clocks \{(\w+)\}\]", command).group(1)
                late, early = references[clock]
                arrival = late if " -max" in command else early
                sign = 1.0 if verb == "set_input_delay" else -1.0
                value = float(command.split()[1]) + sign * arrival
                command = command.replace(match.group(0), "")
                command = re.sub(r"^(\w+) [-0-9.]+", lambda found: f"{found.group(1)} {value:.4f}", command)
            kept.append(command)
    with open(path, "w") as sdc:
        sdc.write("\n".join(kept) + "\n")


# RESULTS
def read_rows(path):
    rows = []
    if os.path.exists(path):
        with open(path) as table:
            rows = [line.rstrip("\n").split("\t") for line in table]
    return rows


def signoff_worst(signoff, mode, corner):
    """Sign-off's worst setup and hold, and the worst slack of each sample port group."""
    figures = json.load(open(os.path.join(signoff, "report.json")))["figures"]
    worst = {delay: figures.get(f"{check}_slack_{mode}_{corner}_ns")
             for delay, check in (("max", "setup"), ("min", "hold"))}
    worst = {delay: None if value is None else value * 1000.0 for delay, value in worst.items()}
    ports = {}
    table = os.path.join(signoff, "timing", mode, corner, "sta.tsv")
    if os.path.exists(table):
        with open(table) as rows:
            for line in rows:
                if not line.startswith("slack\t"):
                    continue
                fields = line.rstrip("\n").split("\t")
                delay, slack, end, start = fields[1], float(fields[4]) * 1000.0, fields[5], fields[6]
                for name in (end, start):
                    if "/" in name:
                        continue
                    key = (re.sub(r"\[\d+\]$", "*", name), delay)
                    if key not in ports or slack < ports[key][0]:
                        ports[key] = (slack, name)
    return worst, ports


def number(text):
    return "" if text is None else f"{text:.1f}"


def report(views, out, signoff, macro):
    lines = []
    misses = []

    # LAYOUT ABSTRACT
    placed = read_rows(os.path.join(out, "placed.tsv"))
    gds = read_rows(os.path.join(out, "gds.tsv"))
    lines.append("## Abstract placed in an empty top\n")
    instance = [row for row in placed if row[0] == "instance"]
    if not instance:
        misses.append("placement: no result")
    else:
        status, orient, x0, y0, x1, y1, margin = instance[0][1:]
        width, height = macro["size"]
        size_ok = abs(float(x1) - float(x0) - width) < 0.001 and abs(float(y1) - float(y0) - height) < 0.001
        lines.append(f"instance {status} {orient} at ({x0}, {y0}) to ({x1}, {y1}); LEF SIZE {width} by {height}: "
                     + ("ok" if size_ok else "MISMATCH"))
        if not size_ok:
            misses.append("placement: instance box differs from the LEF SIZE")
        placed_shapes = {}
        for row in placed:
            if row[0] == "pin":
                placed_shapes.setdefault(row[1], []).append((row[2],) + tuple(float(v) for v in row[3:7]))
        origin = float(margin)
        wrong = []
        for name, pin in macro["pins"].items():
            wanted = sorted((layer, x0 + origin, y0 + origin, x1 + origin, y1 + origin)
                            for layer, x0, y0, x1, y1 in pin["shapes"])
            held = sorted(placed_shapes.get(name, []))
            if len(wanted) != len(held) or any(a[0] != b[0] or max(abs(p - q) for p, q in zip(a[1:], b[1:])) > 0.0005
                                               for a, b in zip(wanted, held)):
                wrong.append(name)
        lines.append(f"pins: {len(macro['pins'])} in the LEF, {len(placed_shapes)} placed, "
                     f"{len(wrong)} with shapes away from the LEF" + (f" ({', '.join(wrong[:5])})" if wrong else ""))
        if wrong or len(placed_shapes) != len(macro["pins"]):
            misses.append("placement: pin shapes differ from the LEF")
    lines.append("")

    lines.append("## GDS against the LEF\n")
    if not gds:
        misses.append("gds: no result")
    for row in gds:
        lines.append("  ".join(row))
        if row[-1] not in ("ok", "info"):
            misses.append("gds: " + " ".join(row))
    lines.append("")

    # FLAT TIMING
    lines.append("## Netlist, SPEF and written SDC against sign-off (ps)\n")
    lines.append("| mode | corner | check | read back | sign-off | difference | read-back endpoint |")
    lines.append("|---|---|---|---|---|---|---|")
    port_signoff = {}
    for mode, corner in FLAT_RUNS:
        rows = read_rows(os.path.join(out, f"flat_{mode}_{corner}.tsv"))
        if not rows:
            misses.append(f"flat {mode} {corner}: no result")
            continue
        worst, ports = signoff_worst(signoff, mode, corner)
        port_signoff[(mode, corner)] = ports
        for row in rows:
            if row[0] in ("units", "derate", "derate_target") and row[-1] != "ok":
                misses.append(f"flat {mode} {corner}: {' '.join(row)}")
        for delay, check in (("max", "setup"), ("min", "hold")):
            found = [row for row in rows if row[0] == "worst" and row[1] == delay]
            if not found:
                misses.append(f"flat {mode} {corner} {check}: no worst path")
                continue
            slack = float(found[0][2])
            reference = worst[delay]
            difference = None if reference is None else slack - reference
            lines.append(f"| {mode} | {corner} | {check} | {slack:.1f} | {number(reference)} | "
                         f"{number(difference)} | {found[0][8]} |")
            if difference is not None and abs(difference) > AGREE_PS:
                misses.append(f"flat {mode} {corner} {check}: {slack:.1f} ps against sign-off {reference:.1f} ps")
    lines.append("")

    lines.append("### Register to register, worst per group (ps)\n")
    lines.append("| mode | corner | check | group | read back | endpoint |")
    lines.append("|---|---|---|---|---|---|")
    for mode, corner in FLAT_RUNS:
        for row in read_rows(os.path.join(out, f"flat_{mode}_{corner}.tsv")):
            if row[0] == "internal":
                lines.append(f"| {mode} | {corner} | {'setup' if row[1] == 'max' else 'hold'} | {row[2]} | "
                             f"{float(row[3]):.1f} | {row[9]} |")
    lines.append("")

    lines.append("### Reference pins of the written SDC (clock arrival, late / early, ps)\n")
    for mode, corner in FLAT_RUNS:
        for row in read_rows(os.path.join(out, f"flat_{mode}_{corner}.tsv")):
            if row[0] == "reference":
                lines.append(f"- {mode} {corner} {row[1]}: `{row[2]}` {row[3]} / {row[4]}")
    lines.append("")

    # TIMING MODEL
    lines.append("## Timing model in an empty top against the flat layout (ps)\n")
    lines.append("Slack of the worst bit of each group. Flat and model use the same budgets; sign-off is"
                 " its own figure for the group. The model arc is the setup or hold constraint of an input and"
                 " the clock-to-output of an output, as timed at the top. For an input, the required time is the"
                 " latest (setup) or earliest (hold) arrival at the port that the block accepts, from the clock"
                 " edge at its pin.\n")
    lines.append("| corner | port | check | flat | model | model - flat | sign-off | model arc "
                 "| required flat | required model | flat bit | model bit |")
    lines.append("|---|---|---|---|---|---|---|---|---|---|---|---|")
    for corner in CORNERS:
        flat = {(row[1], row[2]): row for row in read_rows(os.path.join(out, f"flat_func_{corner}.tsv"))
                if row[0] == "port"}
        model = {(row[1], row[2]): row for row in read_rows(os.path.join(out, f"model_{corner}.tsv"))
                 if row[0] == "port"}
        if not model:
            misses.append(f"model {corner}: no result")
        ports = port_signoff.get(("func", corner), {})
        for key in flat:
            group, delay = key
            flat_row = flat[key]
            model_row = model.get(key)
            check = "setup" if delay == "max" else "hold"
            if model_row is None or model_row[3] == "none" or len(model_row) < 10:
                lines.append(f"| {corner} | {group} | {check} | {float(flat_row[4]):.1f} | none | | | | | | | |")
                misses.append(f"model {corner} {group} {check}: no arc in the model")
                continue
            flat_slack = float(flat_row[4])
            model_slack = float(model_row[4])
            output = "/" not in model_row[10]
            # For an input the arc is the setup or hold constraint, for an output the clock-to-output.
            arc = float(model_row[5]) if output else float(model_row[7])
            signoff_slack = ports.get((group, delay), (None, ""))[0]
            flat_bit = flat_row[10] if "/" not in flat_row[10] else flat_row[11]
            model_bit = model_row[10] if "/" not in model_row[10] else model_row[11]
            if output:
                required = ("", "")
            else:
                sign = 1.0 if delay == "max" else -1.0
                required = tuple(f"{float(row[9]) + sign * float(row[4]):.1f}" for row in (flat_row, model_row))
            lines.append(f"| {corner} | {group} | {check} | {flat_slack:.1f} | {model_slack:.1f} | "
                         f"{model_slack - flat_slack:.1f} | {number(signoff_slack)} | {arc:.1f} | {required[0]} | "
                         f"{required[1]} | {flat_bit} | {model_bit} |")
            if abs(model_slack - flat_slack) > AGREE_PS:
                misses.append(f"model {corner} {group} {check}: {model_slack:.1f} ps against flat {flat_slack:.1f} ps")
    lines.append("")

    lines.append("### Minimum period in the model against the flat register-to-register slack (ps)\n")
    for corner in CORNERS:
        periods = model_periods(views, corner)
        if not periods:
            misses.append(f"model {corner}: no minimum period read")
        flat = {row[2]: float(row[3]) for row in read_rows(os.path.join(out, f"flat_func_{corner}.tsv"))
                if row[0] == "internal" and row[1] == "max"}
        for clock, (period, minimum) in periods.items():
            lines.append(f"- {corner} {clock}: period {period:.1f}, model minimum period {minimum:.1f}, "
                         f"so {period - minimum:.1f} of slack; flat {number(flat.get(clock))}")
    lines.append("")

    lines.append("## Differences beyond " + f"{AGREE_PS:.0f} ps and failed checks\n")
    lines.extend(f"- {miss}" for miss in misses)
    if not misses:
        lines.append("none")
    with open(os.path.join(out, "readback.md"), "w") as summary:
        summary.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return misses


def model_periods(views, corner):
    """Each clock's period in the written SDC and its minimum_period in the model."""
    periods = {}
    path = os.path.join(views, f"{DESIGN}_{corner.lower()}.lib")
    if not os.path.exists(path):
        return periods
    clocks = {}
    for command in sdc_commands(os.path.join(views, f"{DESIGN}_func.sdc")):
        found = re.match(r"create_clock -name (\w+) -period ([0-9.]+)", command)
        if found:
            clocks[found.group(1)] = float(found.group(2))
    text = open(path).read()
    for clock, period in clocks.items():
        found = re.search(r'pin\("%s"\) \{.*?timing_type : minimum_period;.*?values\("([0-9.]+)"\)' % clock,
                          text, re.S)
        if found:
            periods[clock] = (period, float(found.group(1)))
    return periods


def main():
    parser = argparse.ArgumentParser(description="Read the hand-off views back with the tools that consume them.")
    parser.add_argument("views", help="folder with the hand-off views")
    parser.add_argument("signoff", help="sign-off report folder of the same layout")
    parser.add_argument("out", help="folder for the results")
    parser.add_argument("--spef", help="parasitics for the flat sessions in place of the hand-off SPEF")
    parser.add_argument("--sessions", type=int, default=4, help="timing sessions at once, one thread each")
    parser.add_argument("--steps", default="place,gds,flat,model",
                        help="sessions to run, of place, gds, flat and model; none only compares the results in OUT")
    arguments = parser.parse_args()
    views = os.path.abspath(arguments.views)
    out = os.path.abspath(arguments.out)
    os.makedirs(out, exist_ok=True)
    macro = lef.read_macro(os.path.join(views, f"{DESIGN}.lef"))

    steps = arguments.steps.split(",")
    if steps != ["none"]:
        # Results of an earlier reading in OUT must not stand in for a session that fails now.
        stale = {"place": ["placed.tsv"], "gds": ["gds.tsv"],
                 "flat": [f"flat_{mode}_{corner}.tsv" for mode, corner in FLAT_RUNS],
                 "model": [f"model_{corner}.tsv" for corner in CORNERS]}
        for step in steps:
            for name in stale.get(step, []):
                if os.path.exists(os.path.join(out, name)):
                    os.remove(os.path.join(out, name))
        write_top(macro, os.path.join(out, "top.v"))
        python = os.environ.get("PYTHON_EXE", sys.executable)

        def flat(mode, corner):
            env = session_env(views, out, MODE=mode, CORNER=corner)
            if arguments.spef:
                env["READBACK_SPEF"] = os.path.abspath(arguments.spef)
            return run(["sta", "-no_splash", "-threads", "1", "-exit", os.path.join(HERE, "flat.tcl")],
                       os.path.join(out, f"flat_{mode}_{corner}.log"), env)

        def model(corner):
            rows = read_rows(os.path.join(out, f"flat_func_{corner}.tsv"))
            references = {row[1]: (float(row[3]), float(row[4])) for row in rows if row[0] == "reference"}
            write_top_sdc(os.path.join(views, f"{DESIGN}_func.sdc"), references, os.path.join(out, f"top_{corner}.sdc"))
            env = session_env(views, out, CORNER=corner)
            return run(["sta", "-no_splash", "-threads", "1", "-exit", os.path.join(HERE, "model.tcl")],
                       os.path.join(out, f"model_{corner}.log"), env)

        with ThreadPoolExecutor(max_workers=arguments.sessions) as pool:
            jobs = []
            if "place" in steps:
                jobs.append(pool.submit(run, ["openroad", "-no_splash", "-threads", "1", "-exit",
                                              os.path.join(HERE, "place.tcl")],
                                        os.path.join(out, "place.log"), session_env(views, out)))
            if "gds" in steps:
                jobs.append(pool.submit(run, [python, os.path.join(HERE, "gds.py"), views, os.path.join(out, "gds.tsv")],
                                        os.path.join(out, "gds.log"), dict(os.environ)))
            if "flat" in steps:
                jobs += [pool.submit(flat, mode, corner) for mode, corner in FLAT_RUNS]
            [job.result() for job in jobs]
            if "model" in steps:
                [job.result() for job in [pool.submit(model, corner) for corner in CORNERS]]

    misses = report(views, out, arguments.signoff, macro)
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
