#!/usr/bin/env python3
import argparse
import gzip
import os
import pathlib
import re
import subprocess
import sys

VTS = ("LVT", "SLVT", "RVT")
LIBERTY_FILES = ("AO_{vt}_SS_nldm_211120.lib.gz", "INVBUF_{vt}_SS_nldm_220122.lib.gz",
                 "OA_{vt}_SS_nldm_211120.lib.gz", "SEQ_{vt}_SS_nldm_220123.lib",
                 "SIMPLE_{vt}_SS_nldm_211120.lib.gz")
MACRO_MODELS = ("tb/macros/fakeram_256x64.sv", "tb/macros/fakeregfile_64x64.sv")
CLOCK_TO_OUTPUT_NS = 0.01
HERE = pathlib.Path(__file__).resolve().parent


def fail(message):
    print(f"scan_shift: {message}", file=sys.stderr)
    sys.exit(1)


# LIBERTY
def read_cells(path):
    opener = gzip.open if path.suffix == ".gz" else open
    cells = {}
    stack = []
    cell = None
    group = None
    with opener(path, "rt") as text:
        for line in text:
            header = re.match(r"\s*(\w+)\s*\(([^)]*)\)\s*\{", line)
            if header:
                kind, arguments = header.group(1), header.group(2).strip().strip('"')
                stack.append(kind)
                if kind == "cell" and len(stack) == 2:
                    cell = {"name": arguments, "pins": {}, "state": None, "gate": None}
                    cells[arguments] = cell
                elif cell and kind in ("pin", "pg_pin") and len(stack) == 3:
                    group = {"kind": kind, "direction": None, "function": None, "state_function": None}
                    cell["pins"][arguments] = group
                elif cell and kind in ("ff", "latch", "statetable") and len(stack) == 3:
                    variables = [word.strip().strip('"') for word in arguments.split(",")]
                    group = {"kind": kind, "variables": variables}
                    cell["state"] = group
                elif len(stack) == 3:
                    group = None
                opened = line.count("{") - 1
            else:
                opened = line.count("{")
                attribute = re.match(r"\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;", line)
                if attribute and cell and len(stack) == 3 and group is not None:
                    group[attribute.group(1)] = attribute.group(2).strip()
                elif attribute and cell and len(stack) == 2 and attribute.group(1) == "clock_gating_integrated_cell":
                    cell["gate"] = attribute.group(2).strip()
            stack.extend(["?"] * opened)
            for _ in range(line.count("}")):
                if not stack:
                    fail(f"unbalanced braces in {path}")
                closed = stack.pop()
                if closed == "cell" and len(stack) == 1:
                    cell = None
                if len(stack) == 2:
                    group = None
    return cells


def expression(text, cell):
    # Liberty writes ! for NOT, * & or a space for AND, + | for OR and ^ for XOR.
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!*&+|^()]|\S", text)
    output = []
    previous = None
    for token in tokens:
        if previous and re.match(r"[A-Za-z0-9_)]", previous) and re.match(r"[A-Za-z_01(!]", token):
            output.append("&")
        if token == "!":
            output.append("~")
        elif token in ("*", "&"):
            output.append("&")
        elif token in ("+", "|"):
            output.append("|")
        elif token in ("^", "(", ")"):
            output.append(token)
        elif token in ("0", "1"):
            output.append(f"1'b{token}")
        elif re.match(r"[A-Za-z_]", token):
            output.append(token)
        else:
            fail(f"unparsed function '{text}' in {cell}")
        previous = token
    return " ".join(output)


def cell_model(cell):
    name = cell["name"]
    ports = [(pin, group["direction"]) for pin, group in cell["pins"].items()
             if group["kind"] == "pin" and group["direction"] in ("input", "output")]
    lines = [f"module {name} ({', '.join(pin for pin, _ in ports)});"]
    for pin, direction in ports:
        lines.append(f"  {direction} {pin};")
    state = cell["state"]
    delay = f"#{CLOCK_TO_OUTPUT_NS}"

    if state and state["kind"] == "ff":
        # Clear or preset at an unknown level makes the state unknown rather than picking a branch.
        state_var, inverse_var = state["variables"]
        clocked = expression(state["clocked_on"], name)
        next_state = expression(state["next_state"], name)
        clear = expression(state.get("clear", "0"), name)
        preset = expression(state.get("preset", "0"), name)
        lines += [f"  reg {state_var};",
                  f"  wire {inverse_var} = ~{state_var};",
                  f"  wire clocked = {clocked};"]
        if "clear" not in state and "preset" not in state:
            lines += ["  always @(posedge clocked)",
                      f"    {state_var} <= {delay} {next_state};"]
        else:
            both = {"L": "1'b0", "H": "1'b1", "X": "1'bx", "N": state_var, "T": f"~{state_var}"}[
                state.get("clear_preset_var1", "X")]
            lines += [f"  wire clear = {clear};",
                      f"  wire preset = {preset};",
                      "  always @(posedge clocked)",
                      f"    if (clear === 1'b0 && preset === 1'b0) {state_var} <= {delay} {next_state};",
                      "  always @(clear or preset)",
                      f"    if (clear === 1'bx || preset === 1'bx) {state_var} <= {delay} 1'bx;",
                      f"    else if (clear && preset) {state_var} <= {delay} {both};",
                      f"    else if (clear) {state_var} <= {delay} 1'b0;",
                      f"    else if (preset) {state_var} <= {delay} 1'b1;"]
    elif state and state["kind"] == "latch":
        state_var, inverse_var = state["variables"]
        lines += [f"  reg {state_var};",
                  f"  wire {inverse_var} = ~{state_var};",
                  f"  always @*",
                  f"    if ({expression(state['enable'], name)}) {state_var} <= {delay} "
                  f"{expression(state['data_in'], name)};"]
    elif state and state["kind"] == "statetable":
        if cell["gate"] != "latch_posedge_precontrol" or set(state["variables"]) != {"CLK ENA SE", "IQ"}:
            fail(f"{name} has a state table that is not a known clock gate")
        # The enable latch is open while the clock is low.
        lines += ["  reg IQ;",
                  "  always @*",
                  "    if (!CLK) IQ <= ENA | SE;"]
    elif state:
        fail(f"{name} has a state group of kind {state['kind']}")

    for pin, direction in ports:
        if direction != "output":
            continue
        group = cell["pins"][pin]
        function = group["function"] or group["state_function"]
        if not function:
            fail(f"output {pin} of {name} has no function")
        lines.append(f"  assign {pin} = {expression(function, name)};")
    lines.append("endmodule")
    return "\n".join(lines)


def write_models(platform, path):
    models = []
    for vt in VTS:
        for pattern in LIBERTY_FILES:
            liberty = platform / "lib" / "NLDM" / ("asap7sc7p5t_" + pattern.format(vt=vt))
            if not liberty.is_file():
                fail(f"missing Liberty file {liberty}")
            for cell in read_cells(liberty).values():
                models.append(cell_model(cell))
    if not models:
        fail("no cells read from the Liberty files")
    path.write_text("`timescale 1ns/1ps\n\n" + "\n\n".join(models) + "\n")
    return len(models)


# SCAN REPORT
def read_report(path):
    chains = {}
    current = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip():
            continue
        header = re.fullmatch(r"chain\s+(\d+)\s+(\S+)\s+(\d+)\s+(odd|even)\s*", line)
        if header:
            index = int(header.group(1))
            if index in chains:
                fail(f"{path}:{number}: chain {index} is listed twice")
            current = {"clock": header.group(2), "length": int(header.group(3)),
                       "inverts": int(header.group(4) == "odd"), "flops": []}
            chains[index] = current
        elif line[:1].isspace() and current is not None and len(line.split()) == 1:
            current["flops"].append(line.strip())
        else:
            fail(f"{path}:{number}: unparsed line: {line}")
    if not chains or sorted(chains) != list(range(len(chains))):
        fail(f"{path} lists chains {sorted(chains)}, not 0 upwards without a gap")
    for index, chain in chains.items():
        if chain["length"] < 1:
            fail(f"chain {index} is empty")
        if len(chain["flops"]) != chain["length"]:
            fail(f"chain {index} gives length {chain['length']} but lists {len(chain['flops'])} flops")
    return chains


def scan_ports(netlist):
    widths = {}
    for port in ("scan_in", "scan_out"):
        match = re.search(rf"^\s*(?:input|output)\s+\[(\d+):0\]\s+{port}\s*;", netlist.read_text(), re.M)
        if not match:
            fail(f"{netlist} has no {port} bus")
        widths[port] = int(match.group(1)) + 1
    if widths["scan_in"] != widths["scan_out"]:
        fail(f"{netlist} has {widths['scan_in']} scan inputs and {widths['scan_out']} scan outputs")
    return widths["scan_in"]


def main():
    parser = argparse.ArgumentParser(description="Prepare the scan shift simulation of the stitched layout")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--def", dest="def_file", type=pathlib.Path, help="stitched layout")
    source.add_argument("--netlist", type=pathlib.Path, help="stitched netlist")
    parser.add_argument("--report", type=pathlib.Path, required=True, help="the flow's scan report")
    parser.add_argument("--out", type=pathlib.Path, default=pathlib.Path("build/checks/scan_shift"))
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--platform", type=pathlib.Path,
                        default=pathlib.Path(os.environ.get("PLATFORM_DIR",
                                                            os.environ.get("FLOW_HOME", "/opt/orfs/flow")
                                                            + "/platforms/asap7")))
    args = parser.parse_args()

    # INPUTS
    design = args.def_file or args.netlist
    for path in [design, args.report] + [pathlib.Path(model) for model in MACRO_MODELS]:
        if not path.is_file():
            fail(f"missing input {path}")
    args.out.mkdir(parents=True, exist_ok=True)

    # NETLIST
    netlist = args.netlist
    if args.def_file:
        netlist = args.out / "netlist.v"
        log_path = args.out / "netlist.log"
        environment = dict(os.environ, LAYOUT_DEF=str(args.def_file), NETLIST=str(netlist))
        command = [args.openroad, "-no_splash", "-exit", str(HERE / "scan_shift.tcl")]
        with open(log_path, "w") as log:
            status = subprocess.run(command, env=environment, stdout=log, stderr=subprocess.STDOUT).returncode
        if status != 0 or "SCAN netlist" not in log_path.read_text():
            fail(f"no netlist written from {args.def_file} ({log_path})")

    # CHAIN TABLE
    # One word a chain: bit 16 is set where scan_out gives the data inverted, bits 15:0 the length.
    chains = read_report(args.report)
    ports = scan_ports(netlist)
    if ports != len(chains):
        fail(f"{netlist} has {ports} scan ports and {args.report} lists {len(chains)} chains")
    words = [f"{(chain['inverts'] << 16) | chain['length']:05x}" for _, chain in sorted(chains.items())]
    (args.out / "chains.hex").write_text("\n".join(words) + "\n")

    # CELL MODELS AND FILE LIST
    count = write_models(args.platform, args.out / "cells.v")
    files = [args.out.resolve() / "cells.v", netlist.resolve()]
    files += [pathlib.Path(model).resolve() for model in MACRO_MODELS]
    files.append(HERE / "scan_shift.sv")
    arguments = ["-G", f"CHAINS={len(chains)}"] + [str(path) for path in files]
    (args.out / "files.f").write_text("\n".join(arguments) + "\n")

    longest = max(chain["length"] for chain in chains.values())
    print(f"scan_shift: {len(chains)} chains, {sum(chain['length'] for chain in chains.values())} flops, "
          f"longest {longest}, {count} cell models")


if __name__ == "__main__":
    main()
