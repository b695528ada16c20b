#!/usr/bin/env python3
"""Cuts the fan-in cones of some output ports out of a flat gate netlist and writes them as Tcl
data for the ECO stage: the cells, their pin connections, the nets at the cones' edge (register,
macro and input port outputs, which the routed database already has) and the port roots."""
import argparse
import fnmatch
import gzip
import os
import re
import sys

BOUNDARY = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC|fakeram|fakeregfile)")
CELL = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\($")
PIN = re.compile(r"^\s*\.(\w+)\((.*)\),?$")


def read_directions(lefs):
    directions = {}
    for path in lefs:
        master = pin = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif len(words) >= 2 and words[0] == "PIN":
                pin = words[1]
            elif len(words) >= 2 and words[0] == "DIRECTION" and master and pin:
                directions[(master, pin)] = words[1]
    return directions


def unescape(name):
    return name[1:] if name.startswith("\\") else name


INSTANCE = re.compile(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", re.DOTALL)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


def read_netlist(path):
    """Cells with their pin connections, and port directions by bit, of a flat gate netlist, read
    statement by statement, whichever way the writer broke its lines."""
    cells = {}
    ports = {}
    text = open(path).read()
    for statement in text.split(";"):
        statement = statement.strip()
        words = statement.split(None, 1)
        if not words:
            continue
        if words[0] == "module":
            words = statement.split(")", 1)[-1].strip().split(None, 1) if ")" in statement else []
            if not words:
                continue
            statement = " ".join(words)
        if words[0] in ("input", "output", "inout") and len(words) > 1:
            names = words[1]
            width = re.match(r"\s*(?:wire\s+)?\[(\d+):(\d+)\]\s*(.*)", names, re.DOTALL)
            if width:
                high, low, names = int(width.group(1)), int(width.group(2)), width.group(3)
                for name in names.split(","):
                    for index in range(min(low, high), max(low, high) + 1):
                        ports[f"{name.strip()}[{index}]"] = words[0]
            else:
                for name in names.split(","):
                    ports[name.strip()] = words[0]
            continue
        if words[0] in ("wire", "endmodule", "assign") or words[0].startswith(("endmodule", "//")):
            if words[0] == "assign":
                sys.exit(f"eco_cone: {path} has an assign statement, which is not read")
            continue
        match = INSTANCE.match(statement)
        if not match:
            continue
        name = unescape(match.group(2))
        pins = {}
        for pin, net in CONNECTION.findall(match.group(3)):
            net = net.strip()
            if net.startswith("{"):
                bits = [bit.strip() for bit in net.strip("{}").split(",")]
                for index, bit in enumerate(reversed(bits)):
                    if bit:
                        pins[f"{pin}[{index}]"] = unescape(bit)
            elif net:
                pins[pin] = unescape(net)
        cells[name] = {"master": match.group(1), "pins": pins}
    return cells, ports


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--port", action="append", default=[], help="output port bit")
    parser.add_argument("--keep", action="append", default=[], help="cell name prefix taken whole")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--endpoints", help="changed endpoints and added registers (scripts/eco_endpoints.py)")
    parser.add_argument("--ties", help="cell name prefix of tie cells that the layout already has")
    parser.add_argument("--match", help="the layout's netlist, whose nets a cone reuses where they give the same values")
    parser.add_argument("--lib", action="append", default=[], help="Liberty with the cells' functions, for --match")
    parser.add_argument("--attempts", type=int, default=600, help="nets of the layout tried for replacement")
    parser.add_argument("--targets", type=int, default=0, help="nets of the layout tried for one more gate")
    parser.add_argument("--signals", type=int, default=40, help="signals tried at each of those nets")
    parser.add_argument("--skip", action="append", default=[], help="endpoint name pattern that the layout drives otherwise")
    parser.add_argument("--partial", action="store_true",
                        help="take a replacement that sets endpoints right and none wrong that were right")
    parser.add_argument("--extra-salt", action="append", default=[],
                        help="another set of patterns on which an endpoint that differs also gets its cone")
    parser.add_argument("--check-salts", action="store_true",
                        help="take a replacement only where it also leaves right every endpoint that was right on "
                             "the further pattern sets, and give a cone to every endpoint that differs on them after")
    parser.add_argument("--recheck-extra", action="store_true",
                        help="with --check-salts, judge the endpoints that only the further pattern sets showed "
                             "after the replacements, and give cones only to those that still differ there")
    parser.add_argument("--whole", action="store_true",
                        help="give every changed endpoint a cone of its own, with no layout net gated or replaced")
    arguments = parser.parse_args()
    if arguments.recheck_extra and not arguments.check_salts:
        parser.error("--recheck-extra needs --check-salts")

    directions = read_directions(arguments.lef)
    cells, ports = read_netlist(arguments.netlist)

    # DRIVERS AND LOADS
    driver = {}
    for name, cell in cells.items():
        for pin, net in cell["pins"].items():
            direction = directions.get((cell["master"], pin))
            if direction is None:
                sys.exit(f"eco_cone: no direction for {cell['master']}/{pin}")
            if direction == "OUTPUT":
                driver[net] = (name, pin)

    # CONES
    taken = []
    seen = set()
    edges = {}
    pending = []
    for port in arguments.port:
        if ports.get(port) != "output":
            sys.exit(f"eco_cone: {port} is not an output port of the netlist")
        pending.append(port)

    # Changed endpoints are cell input pins or output ports. An added register is taken whole,
    # but for its clock, which the layout's clock net of a neighbour gives.
    pin_roots = []
    added = []
    removed = []
    if arguments.endpoints:
        for line in open(arguments.endpoints):
            if line.startswith("#") or not line.strip():
                continue
            kind, name, detail = line.rstrip("\n").split("\t")
            if kind == "added" and name not in cells and arguments.match:
                from eco_endpoints import base_name
                names = [other for other in cells if base_name(other) == base_name(name)]
                name = names[0] if len(names) == 1 else name
            if kind == "changed" and arguments.match:
                continue
            if kind == "changed" and detail == "-":
                if ports.get(name) != "output":
                    sys.exit(f"eco_cone: {name} is not an output port of the netlist")
                arguments.port.append(name)
                pending.append(name)
            elif kind == "changed":
                if name not in cells or detail not in cells[name]["pins"]:
                    sys.exit(f"eco_cone: no pin {name}/{detail} in the netlist")
                pin_roots.append((name, detail))
                pending.append(cells[name]["pins"][detail])
            elif kind == "added":
                if name not in cells or not cells[name]["master"].startswith("DFF"):
                    sys.exit(f"eco_cone: {name} is not a flop of the netlist")
                added.append(name)
            elif kind == "removed" and arguments.match:
                if name in cells:
                    sys.exit(f"eco_cone: {name} is listed as removed but the netlist has it")
                removed.append(name)
            else:
                sys.exit(f"eco_cone: endpoint kind {kind} can't be patched")
    for name in added:
        seen.add(name)
        taken.append(name)
        for pin, net in cells[name]["pins"].items():
            if directions[(cells[name]["master"], pin)] == "INPUT" and pin != "CLK":
                pending.append(net)
    added_set = set(added)
    for name in cells:
        if any(name.startswith(prefix) for prefix in arguments.keep) and name not in seen:
            seen.add(name)
            taken.append(name)
            for pin, net in cells[name]["pins"].items():
                if directions[(cells[name]["master"], pin)] == "INPUT":
                    pending.append(net)
    # A net of the new netlist whose values on the random patterns equal those of a net of the
    # layout, or their complement, is taken from the layout, so that only the logic that really
    # changes is copied. Nearly constant values say too little and are never matched. The
    # equivalence proof of the patched layout judges every match.
    matched = {}
    inverted = {}
    net_roots = []
    gated = []
    layout_names = {}
    if arguments.match:
        from eco_endpoints import MASK, Netlist, base_name, read_functions
        functions = read_functions(arguments.lib)
        layout = Netlist(arguments.match, directions, functions, arguments.ties)
        patched = Netlist(arguments.netlist, directions, functions, arguments.ties)
        layout_names = {base_name(name): name for name, cell in layout.cells.items() if BOUNDARY.match(cell["master"])}
        for net in layout.driver:
            layout.signature(net)
        for net in driver:
            patched.signature(net)

        # Of the nets with one value, the one fewest gates behind a register is taken, so that a
        # cone taps its signals as early as the layout has them. A layout net that lies more than
        # two gates deeper than the patched netlist's own is not taken: the cone is copied there.
        def logic_depth(netlist):
            depth = {}
            for net in netlist.driver:
                stack = [net]
                while stack:
                    current = stack[-1]
                    if current in depth:
                        stack.pop()
                        continue
                    if current not in netlist.driver:
                        depth[current] = 0
                        stack.pop()
                        continue
                    name, _ = netlist.driver[current]
                    cell = netlist.cells[name]
                    if BOUNDARY.match(cell["master"]):
                        depth[current] = 0
                        stack.pop()
                        continue
                    inputs = [input_net for pin, input_net in cell["pins"].items()
                              if directions[(cell["master"], pin)] == "INPUT"]
                    missing = [input_net for input_net in inputs if input_net not in depth]
                    if missing:
                        stack.extend(missing)
                        continue
                    depth[current] = 1 + max((depth[input_net] for input_net in inputs), default=0)
                    stack.pop()
            return depth

        depth = logic_depth(layout)
        patched_depth = logic_depth(patched)

        def index_layout():
            by_value = {}
            for net, (name, pin) in sorted(layout.driver.items()):
                if layout.cells[name]["master"].startswith(("TIE", "ICG")) or BOUNDARY.match(layout.cells[name]["master"]):
                    continue
                value = layout.memo[net]
                if 64 <= value.bit_count() <= MASK.bit_length() - 64:
                    if value not in by_value or depth[net] < depth[by_value[value]]:
                        by_value[value] = net
            return by_value

        # CHANGED ENDPOINTS
        # Register, clock gate and macro inputs that both netlists have, and output ports, whose
        # values differ between the layout and the patched netlist.
        def changed_endpoints():
            result = []
            layout_endpoints = layout.endpoints()
            for key, (name, net) in sorted(patched.endpoints().items()):
                if name in added_set or key not in layout_endpoints:
                    continue
                if any(fnmatch.fnmatchcase(name, pattern) for pattern in arguments.skip):
                    continue
                if layout.signature(layout_endpoints[key][1]) != patched.signature(net):
                    result.append((name, key[1]))
            return result

        # RECTIFICATION
        # A new net whose gate reads only nets that the layout has is tried in place of the
        # layout's nets nearest in value: it is taken where the layout, with that net's value
        # replaced, gives every endpoint in its fan-out the patched netlist's value. The loads
        # of that net then hang on the new gate, and the old gate goes.
        loads = {}
        for name, cell in layout.cells.items():
            for pin, net in cell["pins"].items():
                if directions[(cell["master"], pin)] == "INPUT":
                    loads.setdefault(net, []).append(name)

        def fanout_values(net, value, netlist=None):
            netlist = netlist or layout
            order = []
            state = {}
            stack = [(name, False) for name in loads.get(net, [])]
            while stack:
                name, done = stack.pop()
                if done:
                    state[name] = 2
                    order.append(name)
                    continue
                if state.get(name) or BOUNDARY.match(layout.cells[name]["master"]):
                    continue
                state[name] = 1
                stack.append((name, True))
                for pin, output in layout.cells[name]["pins"].items():
                    if directions[(layout.cells[name]["master"], pin)] == "OUTPUT":
                        stack.extend((load, False) for load in loads.get(output, []))
            values = {net: value}
            for name in reversed(order):
                cell = layout.cells[name]
                inputs = {pin: values.get(input_net, netlist.memo.get(input_net)) for pin, input_net in cell["pins"].items()
                          if directions[(cell["master"], pin)] == "INPUT"}
                for pin, output in cell["pins"].items():
                    if directions[(cell["master"], pin)] == "OUTPUT":
                        values[output] = eval(functions[(cell["master"], pin)], {"ONE": MASK}, inputs) & MASK
            return values

        patched_endpoint_values = {}
        for key, (name, net) in patched.endpoints().items():
            patched_endpoint_values[key] = patched.memo.get(net) if net in patched.memo else patched.signature(net)
        layout_pins = {}
        for name, cell in layout.cells.items():
            if BOUNDARY.match(cell["master"]):
                for pin, net in cell["pins"].items():
                    if directions[(cell["master"], pin)] == "INPUT":
                        layout_pins.setdefault(net, []).append((base_name(name), pin))
        for port, kind in layout.ports.items():
            if kind == "output":
                layout_pins.setdefault(port, []).append((port, ""))

        # With --partial a replacement may leave endpoints wrong that were wrong before, so that
        # two changes whose cones overlap are taken one after the other.
        def rectifies(values):
            fixed = 0
            for net, value in values.items():
                for key in layout_pins.get(net, []):
                    if key not in patched_endpoint_values:
                        continue
                    wanted = patched_endpoint_values[key]
                    if wanted != value:
                        if not arguments.partial or layout.memo.get(net) == wanted:
                            return 0
                    elif layout.memo.get(net) != value:
                        fixed += 1
            return fixed

        by_value = index_layout()
        changed_before = changed_endpoints()

        # A change that only a rare input shows can look the same on one set of patterns, so
        # the endpoints are compared on each further set too, the layout as it stands.
        import eco_endpoints
        changed_extra = []
        for salt in arguments.extra_salt:
            eco_endpoints.SALT = salt
            salted_layout = Netlist(arguments.match, directions, functions, arguments.ties)
            salted_patched = Netlist(arguments.netlist, directions, functions, arguments.ties)
            salted_layout_endpoints = salted_layout.endpoints()
            for key, (name, net) in sorted(salted_patched.endpoints().items()):
                if name in added_set or key not in salted_layout_endpoints:
                    continue
                if any(fnmatch.fnmatchcase(name, pattern) for pattern in arguments.skip):
                    continue
                if (name, key[1]) in changed_before or (name, key[1]) in changed_extra:
                    continue
                if salted_layout.signature(salted_layout_endpoints[key][1]) != salted_patched.signature(net):
                    changed_extra.append((name, key[1]))
            eco_endpoints.SALT = ""
        if arguments.extra_salt:
            print(f"eco_cone: {len(changed_extra)} more endpoints differ on {len(arguments.extra_salt)} further "
                  f"pattern sets", file=sys.stderr)

        # With --check-salts each further set keeps its own copy of both netlists' values, which
        # every replacement updates, so that a replacement that only the first set supports is
        # refused.
        salted = []
        if arguments.check_salts:
            for salt in arguments.extra_salt:
                eco_endpoints.SALT = salt
                salted_layout = Netlist(arguments.match, directions, functions, arguments.ties)
                salted_patched = Netlist(arguments.netlist, directions, functions, arguments.ties)
                for net in salted_layout.driver:
                    salted_layout.signature(net)
                for net in salted_patched.driver:
                    salted_patched.signature(net)
                wanted = {}
                for key, (name, net) in salted_patched.endpoints().items():
                    wanted[key] = salted_patched.memo.get(net) if net in salted_patched.memo else salted_patched.signature(net)
                salted.append((salted_layout, salted_patched, wanted))
            eco_endpoints.SALT = ""

        def keeps_salted(net, other):
            updates = []
            for salted_layout, salted_patched, wanted in salted:
                values = fanout_values(other, salted_patched.memo[net], salted_layout)
                for changed, value in values.items():
                    for key in layout_pins.get(changed, []):
                        if key in wanted and wanted[key] != value and salted_layout.memo.get(changed) == wanted[key]:
                            return None
                updates.append(values)
            return updates
        if arguments.whole:
            arguments.targets = 0
            arguments.attempts = 0

        # Only the unmatched nets in the fan-in of the changed endpoints are tried, each against
        # the nets in the layout's fan-in of the same endpoints.
        def fan_in(netlist, start_nets, stop):
            found = set()
            stack = list(start_nets)
            while stack:
                net = stack.pop()
                if net in found or net not in netlist.driver:
                    continue
                name, _ = netlist.driver[net]
                if BOUNDARY.match(netlist.cells[name]["master"]) or stop(net):
                    continue
                found.add(net)
                stack.extend(input_net for pin, input_net in netlist.cells[name]["pins"].items()
                             if directions[(netlist.cells[name]["master"], pin)] == "INPUT")
            return found

        def is_matched(net):
            return patched.memo[net] in by_value or patched.memo[net] ^ MASK in by_value

        layout_endpoints = layout.endpoints()
        patched_endpoints = patched.endpoints()
        start_new = [patched_endpoints[(base_name(name), pin) if pin else (name, "")][1] for name, pin in changed_before]
        start_old = [layout_endpoints[(base_name(name), pin) if pin else (name, "")][1] for name, pin in changed_before]
        unmatched = fan_in(patched, start_new, is_matched)
        old_cone = [net for net in fan_in(layout, start_old, lambda net: False)
                    if not layout.cells[layout.driver[net][0]]["master"].startswith("TIE")]
        print(f"eco_cone: {len(changed_before)} endpoints differ, {len(unmatched)} unmatched nets before them, "
              f"{len(old_cone)} nets in the layout's cones", file=sys.stderr)
        # The nets that reach the most changed endpoints are tried first, so that one change
        # near the source explains many endpoints. The layout nets tried for each are those that
        # reach the same changed endpoints, nearest in value first.
        reach_new = {}
        reach_old = {}
        for index, (start_net, old_net) in enumerate(zip(start_new, start_old)):
            for net in fan_in(patched, [start_net], is_matched):
                reach_new[net] = reach_new.get(net, 0) | (1 << index)
            for net in fan_in(layout, [old_net], lambda net: False):
                reach_old[net] = reach_old.get(net, 0) | (1 << index)
        # GATING
        # A change that adds a condition to one term shows as a layout net that needs one more
        # gate: the net is tried ANDed or ORed with each signal that the new logic reads and the
        # old did not, in either polarity, widest net first.
        new_signals = {}
        for net in unmatched:
            name, _ = driver[net]
            for pin, input_net in cells[name]["pins"].items():
                if directions[(cells[name]["master"], pin)] != "INPUT" or input_net in unmatched:
                    continue
                value = patched.signature(input_net)
                if value in by_value:
                    new_signals[by_value[value]] = new_signals.get(by_value[value], 0) + 1
                elif value ^ MASK in by_value:
                    new_signals[by_value[value ^ MASK]] = new_signals.get(by_value[value ^ MASK], 0) + 1
        signals = [net for net, _ in sorted(new_signals.items(), key=lambda pair: (-pair[1], pair[0]))][:arguments.signals]
        operations = {
            "and": lambda a, b: a & b, "and_not": lambda a, b: a & ~b,
            "or": lambda a, b: a | b, "or_not": lambda a, b: a | ~b,
        }
        # Where the endpoints that a net reaches differ, the net's own value must mostly change.
        differences = []
        for start_net, old_net in zip(start_new, start_old):
            differences.append(patched.signature(start_net) ^ layout.signature(old_net))
        gated = []
        covered = set()
        for target in sorted(old_cone, key=lambda net: (-reach_old.get(net, 0).bit_count(), net))[:arguments.targets]:
            if target in covered or not reach_old.get(target, 0):
                continue
            wanted = 0
            mask = reach_old[target]
            while mask:
                low = mask & -mask
                wanted |= differences[low.bit_length() - 1]
                mask ^= low
            done = False
            for signal in signals:
                if signal == target:
                    continue
                for operation, function in operations.items():
                    value = function(layout.memo[target], layout.memo[signal]) & MASK
                    change = value ^ layout.memo[target]
                    if not change or 2 * (change & wanted).bit_count() < wanted.bit_count():
                        continue
                    values = fanout_values(target, value)
                    fixed = rectifies(values)
                    if fixed:
                        layout.memo.update(values)
                        gated.append((target, signal, operation))
                        covered.update(values)
                        print(f"eco_cone: the layout's {target} becomes {operation} with {signal}, "
                              f"{fixed} endpoints set right", file=sys.stderr)
                        done = True
                        break
                if done:
                    break
        if gated:
            changed_now = changed_endpoints()
            print(f"eco_cone: {len(changed_now)} endpoints differ after {len(gated)} gated nets", file=sys.stderr)
            start_new = [patched_endpoints[(base_name(name), pin) if pin else (name, "")][1] for name, pin in changed_now]
            start_old = [layout_endpoints[(base_name(name), pin) if pin else (name, "")][1] for name, pin in changed_now]
            unmatched = fan_in(patched, start_new, is_matched)
            reach_new = {}
            for index, start_net in enumerate(start_new):
                for net in fan_in(patched, [start_net], is_matched):
                    reach_new[net] = reach_new.get(net, 0) | (1 << index)
            reach_old = {}
            for index, old_net in enumerate(start_old):
                for net in fan_in(layout, [old_net], lambda net: False):
                    reach_old[net] = reach_old.get(net, 0) | (1 << index)

        attempts = 0
        explained = set()
        for net in sorted(unmatched, key=lambda net: (-reach_new.get(net, 0).bit_count(), net)):
            if attempts >= arguments.attempts:
                break
            value = patched.memo[net]
            mask = reach_new.get(net, 0)

            def score(other):
                shared = (mask & reach_old.get(other, 0)).bit_count()
                union = (mask | reach_old.get(other, 0)).bit_count()
                return (-shared / union if union else 0, (layout.memo[other] ^ value).bit_count())

            candidates = sorted((score(other), other) for other in old_cone if other not in explained)[:3]
            for (overlap, distance), other in candidates:
                attempts += 1
                values = fanout_values(other, value)
                if rectifies(values):
                    updates = keeps_salted(net, other)
                    if updates is None:
                        continue
                    for (salted_layout, _, _), salted_values in zip(salted, updates):
                        salted_layout.memo.update(salted_values)
                    layout.memo.update(values)
                    net_roots.append((net, other))
                    explained.add(other)
                    print(f"eco_cone: {net} replaces the layout's {other} ({distance} of {MASK.bit_length()} values "
                          f"differ, {mask.bit_count()} endpoints behind it)", file=sys.stderr)
                    break
        # With --recheck-extra the endpoints that only the further sets showed are judged there
        # again below, after the replacements, rather than all given cones.
        if arguments.recheck_extra and salted:
            changed_after = changed_endpoints()
        else:
            changed_after = changed_endpoints() + changed_extra
        for salted_layout, salted_patched, wanted in salted:
            salted_layout_endpoints = salted_layout.endpoints()
            for key, (name, net) in sorted(salted_patched.endpoints().items()):
                if name in added_set or key not in salted_layout_endpoints or (name, key[1]) in changed_after:
                    continue
                if any(fnmatch.fnmatchcase(name, pattern) for pattern in arguments.skip):
                    continue
                if salted_layout.signature(salted_layout_endpoints[key][1]) != wanted[key]:
                    changed_after.append((name, key[1]))
        by_value = index_layout()
        print(f"eco_cone: {len(changed_before)} endpoints differ from the layout, {len(changed_after)} after "
              f"{len(net_roots)} replaced nets", file=sys.stderr)

        # ROOTS
        # The endpoints that still differ get cones of their own.
        pending = [net for net, _ in net_roots]
        arguments.port = [name for name, pin in changed_after if not pin]
        pending.extend(arguments.port)
        pin_roots = [(name, pin) for name, pin in changed_after if pin]
        pending.extend(cells[name]["pins"][pin] for name, pin in pin_roots)
        for name in added:
            for pin, input_net in cells[name]["pins"].items():
                if directions[(cells[name]["master"], pin)] == "INPUT" and pin != "CLK":
                    pending.append(input_net)

        roots = set(arguments.port) | {cells[name]["pins"][pin] for name, pin in pin_roots} | {net for net, _ in net_roots}
        for net in list(driver):
            if net in roots:
                continue
            value = patched.memo[net]
            if value in by_value and depth[by_value[value]] <= patched_depth[net] + 2:
                if all(salted_patched.memo[net] == salted_layout.memo[by_value[value]]
                       for salted_layout, salted_patched, _ in salted):
                    matched[net] = by_value[value]
            elif value ^ MASK in by_value and depth[by_value[value ^ MASK]] <= patched_depth[net] + 1:
                if all(salted_patched.memo[net] == salted_layout.memo[by_value[value ^ MASK]] ^ MASK
                       for salted_layout, salted_patched, _ in salted):
                    inverted[net] = by_value[value ^ MASK]
        print(f"eco_cone: {len(matched)} nets of the patched netlist match nets of the layout, "
              f"{len(inverted)} their complements", file=sys.stderr)

    visited_nets = set()
    while pending:
        net = pending.pop()
        if net in visited_nets:
            continue
        visited_nets.add(net)
        if net in matched:
            edges[net] = ("net", matched[net])
            continue
        if net in inverted:
            # The complement of a net of the layout comes through a new inverter.
            source = "complement_of_" + net
            name = "inverter_" + net
            edges[source] = ("net", inverted[net])
            cells[name] = {"master": "INVx2_ASAP7_75t_R", "pins": {"A": source, "Y": net}}
            driver[net] = (name, "Y")
            seen.add(name)
            taken.append(name)
            continue
        if net not in driver:
            if ports.get(net) == "input":
                edges[net] = ("port", net)
                continue
            sys.exit(f"eco_cone: net {net} has no driver")
        name, pin = driver[net]
        cell = cells[name]
        if name in added_set:
            continue
        if BOUNDARY.match(cell["master"]) or (arguments.ties and name.startswith(arguments.ties)):
            if layout_names and BOUNDARY.match(cell["master"]):
                from eco_endpoints import base_name
                if base_name(name) not in layout_names:
                    sys.exit(f"eco_cone: the layout has no register {name}")
                edges[net] = ("pin", layout_names[base_name(name)], pin)
            else:
                edges[net] = ("pin", name, pin)
            continue
        if name in seen:
            continue
        seen.add(name)
        taken.append(name)
        for input_pin, input_net in cell["pins"].items():
            if directions[(cell["master"], input_pin)] == "INPUT":
                pending.append(input_net)

    # OUTPUT
    # Nets inside the cones are new; a net at their edge is named by what drives it. New names
    # keep their brackets escaped, as the database holds a name from an escaped identifier, so
    # that a bracket is not read as a bus index.
    def escaped(name):
        return name.replace("[", "\\[").replace("]", "\\]")

    def new_net(net):
        return "edge_" + net if net in edges else escaped(arguments.prefix + "net_" + net)

    def new_cell(name):
        if any(name.startswith(prefix) for prefix in arguments.keep) or name in added_set:
            return escaped(name)
        return escaped(arguments.prefix + name)

    # A net with a driver alone (the open tie of a revision bit) is left out.
    pin_count = {}
    for cell in cells.values():
        for net in cell["pins"].values():
            pin_count[net] = pin_count.get(net, 0) + 1

    print("# Generated by scripts/eco_cone.py from " + arguments.netlist)
    print("set eco_cells {")
    for name in sorted(taken, key=new_cell):
        print("    " + tcl_word(tcl_word(new_cell(name)) + " " + cells[name]["master"]))
    print("}")
    print("set eco_pins {")
    for name in sorted(taken, key=new_cell):
        for pin, net in sorted(cells[name]["pins"].items()):
            if net not in driver and net not in edges and ports.get(net) != "output":
                continue
            if pin_count[net] == 1 and net not in ports and not net.startswith("complement_of_"):
                continue
            print("    " + tcl_word(" ".join([tcl_word(new_cell(name)), pin, tcl_word(new_net(net))])))
    print("}")
    print("set eco_edges {")
    for net, edge in sorted(edges.items()):
        print("    " + tcl_word(" ".join([tcl_word(new_net(net))] + [tcl_word(word) for word in edge])))
    print("}")
    print("set eco_roots {")
    for port in arguments.port:
        print("    " + tcl_word(tcl_word(port) + " " + tcl_word(new_net(port))))
    print("}")
    if arguments.endpoints:
        def layout_cell(name):
            if not layout_names:
                return name
            from eco_endpoints import base_name
            return layout_names[base_name(name)]

        print("set eco_pin_roots {")
        for name, pin in pin_roots:
            print("    " + tcl_word(" ".join([tcl_word(layout_cell(name)), pin,
                                              tcl_word(new_net(cells[name]["pins"][pin]))])))
        print("}")
        # A register that only the layout has is removed by the stage, with the logic that then
        # drives nothing.
        print("set eco_removed {")
        from eco_endpoints import base_name
        for name in removed:
            if base_name(name) not in layout_names:
                sys.exit(f"eco_cone: the layout has no register {name}")
            print("    " + tcl_word(layout_cell(name)))
        print("}")
        print("set eco_gated {")
        for target, signal, operation in gated:
            print("    " + tcl_word(" ".join([tcl_word(target), tcl_word(signal), operation])))
        print("}")
        print("set eco_net_roots {")
        for net, other in net_roots:
            print("    " + tcl_word(tcl_word(other) + " " + tcl_word(new_net(net))))
        print("}")

        # Each added flop takes the clock net of a register of the same clock that its cone
        # touches, or else of the register of that clock whose name shares the longest prefix.
        clock_loads = {}
        for name, cell in cells.items():
            if cell["master"].startswith(("DFF", "SDF")) and name not in added_set and "CLK" in cell["pins"]:
                clock_loads.setdefault(cell["pins"]["CLK"], []).append(name)
        print("set eco_clocks {")
        for name in added:
            clock = cells[name]["pins"]["CLK"]
            candidates = clock_loads.get(clock)
            if not candidates:
                sys.exit(f"eco_cone: no register shares the clock of {name}")
            touched = [edge[1] for edge in edges.values() if edge[0] == "pin" and edge[1] in candidates]
            if touched:
                partner = min(touched)
            else:
                partner = max(candidates, key=lambda other: (len(os.path.commonprefix([other, name])), other))
            print("    " + tcl_word(tcl_word(new_cell(name)) + " " + tcl_word(layout_cell(partner))))
        print("}")
        if arguments.ties:
            # Which cell of each tie pair the patched netlist reads.
            print("set eco_ties {")
            for name in sorted(cells):
                if not name.startswith(arguments.ties):
                    continue
                for pin, net in cells[name]["pins"].items():
                    print("    " + tcl_word(" ".join([tcl_word(escaped(name)), pin, str(int(pin_count[net] > 1))])))
            print("}")
    print(f"eco_cone: {len(taken)} cells, {len(edges)} edge nets", file=sys.stderr)


if __name__ == "__main__":
    main()
