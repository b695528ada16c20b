#!/usr/bin/env python3
import argparse
import os
import pathlib
import subprocess
import sys

TARGET_PCT = 66.0
HERE = pathlib.Path(__file__).resolve().parent


def fail(message):
    print(f"utilization: {message}", file=sys.stderr)
    sys.exit(1)


def parse(log_path):
    core = None
    macros = []
    areas = {}
    done = None
    for line in pathlib.Path(log_path).read_text().splitlines():
        if not line.startswith("UTIL "):
            continue
        words = line.split()
        if words[1] == "error":
            fail("layout: " + line[len("UTIL error "):])
        elif words[1] == "core" and len(words) == 6:
            core = tuple(float(word) for word in words[2:6])
        elif words[1] == "macro" and len(words) == 11:
            box = tuple(float(word) for word in words[3:7])
            halo = tuple(float(word) for word in words[7:11])
            macros.append((words[2], box, halo))
        elif words[1] == "area" and len(words) == 5:
            areas[words[2]] = (int(words[3]), float(words[4]))
        elif words[1] == "done" and len(words) == 3:
            done = int(words[2])
        else:
            fail(f"unparsed line in {log_path}: {line}")
    if done is None or core is None:
        fail(f"the layout reader stopped before the end of its report ({log_path})")
    if done != len(macros):
        fail(f"the layout reader counted {done} macros but listed {len(macros)}")
    for name in ("logic", "fill", "decap", "tap"):
        if name not in areas:
            fail(f"no {name} area in {log_path}")
    return core, macros, areas


def union_area(boxes):
    # Halos of neighbouring macros overlap, and the overlap counts once.
    xs = sorted({x for box in boxes for x in (box[0], box[2])})
    ys = sorted({y for box in boxes for y in (box[1], box[3])})
    total = 0.0
    for left, right in zip(xs, xs[1:]):
        for bottom, top in zip(ys, ys[1:]):
            if any(box[0] <= left and right <= box[2] and box[1] <= bottom and top <= box[3] for box in boxes):
                total += (right - left) * (top - bottom)
    return total


def main():
    parser = argparse.ArgumentParser(description="Standard-cell utilization outside the macros and halos")
    parser.add_argument("--def", dest="def_file", type=pathlib.Path, required=True)
    parser.add_argument("--out", type=pathlib.Path, default=pathlib.Path("build/checks/utilization"))
    parser.add_argument("--openroad", default="openroad")
    args = parser.parse_args()

    # LAYOUT
    if not args.def_file.is_file():
        fail(f"missing input {args.def_file}")
    args.out.mkdir(parents=True, exist_ok=True)
    log_path = args.out / "layout.log"
    environment = dict(os.environ, LAYOUT_DEF=str(args.def_file))
    command = [args.openroad, "-no_splash", "-exit", str(HERE / "utilization.tcl")]
    with open(log_path, "w") as log:
        status = subprocess.run(command, env=environment, stdout=log, stderr=subprocess.STDOUT).returncode
    core, macros, areas = parse(log_path)
    if status != 0:
        fail(f"the layout reader exited with {status} ({log_path})")

    # BLOCKED AREA
    # Every macro is widened by its halo and clipped to the core, so a halo over a neighbour's
    # back or beyond the core edge takes nothing.
    blocked = []
    macro_area = 0.0
    halo_sides = []
    for name, box, halo in macros:
        macro_area += (box[2] - box[0]) * (box[3] - box[1])
        halo_sides.extend(halo)
        wide = (max(core[0], box[0] - halo[0]), max(core[1], box[1] - halo[1]),
                min(core[2], box[2] + halo[2]), min(core[3], box[3] + halo[3]))
        if wide[0] < wide[2] and wide[1] < wide[3]:
            blocked.append(wide)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    blocked_area = union_area(blocked)
    free_area = core_area - blocked_area
    if free_area <= 0:
        fail("the macros and halos cover the whole core")

    logic_count, logic_area = areas["logic"]
    tap_area = areas["tap"][1]
    plan_pct = 100.0 * logic_area / free_area
    signoff_pct = 100.0 * (logic_area + tap_area + macro_area) / core_area

    print(f"{'quantity':<40}{'um2':>12}")
    print(f"{'core':<40}{core_area:>12.1f}")
    print(f"{'macros (' + str(len(macros)) + ')':<40}{macro_area:>12.1f}")
    print(f"{'macros with halos, within the core':<40}{blocked_area:>12.1f}")
    print(f"{'core less macros and halos':<40}{free_area:>12.1f}")
    print(f"{'standard cells (' + str(logic_count) + ')':<40}{logic_area:>12.1f}")
    for name in ("tap", "fill", "decap"):
        count, area = areas[name]
        print(f"{name + ' cells (' + str(count) + ')':<40}{area:>12.1f}")
    print(f"note: halos are the DEF's, or else the strips that the rows leave free beside each macro "
          f"(here {min(halo_sides):.2f} to {max(halo_sides):.2f} um a side)")

    print(f"FIGURE utilization_pct {plan_pct:.2f}")
    print(f"FIGURE signoff_utilisation_pct {signoff_pct:.2f}")
    print("utilization: utilization_pct is standard cells over the core less macros and halos; "
          "signoff_utilisation_pct counts cells, taps and macros over the whole core, as sign-off does")
    if plan_pct < TARGET_PCT:
        fail(f"utilization {plan_pct:.2f}% is under the {TARGET_PCT:.0f}% target")
    # An outline fixed at RTL freeze can leave the figure above the target, which the README
    # states; only a core too large for the cells fails here.
    if plan_pct > TARGET_PCT:
        print(f"utilization: {plan_pct:.2f}% is above the {TARGET_PCT:.0f}% target")
    else:
        print("utilization: the target is met")


if __name__ == "__main__":
    main()
