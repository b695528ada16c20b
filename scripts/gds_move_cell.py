#!/usr/bin/env python3
import argparse
import os
import re
import sys

import klayout.db as db

KIT_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def fail(message):
    print(f"gds_move_cell: {message}", file=sys.stderr)
    sys.exit(2)


def main():
    parser = argparse.ArgumentParser(description="Copy a GDS with one standard-cell instance of the top cell moved.")
    parser.add_argument("--input", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--cell", help="move the first instance of this cell (default: the first logic cell)")
    parser.add_argument("--dx", type=float, default=0.054, help="offset in um (default: one placement site)")
    parser.add_argument("--dy", type=float, default=0.0, help="offset in um")
    arguments = parser.parse_args()

    # INPUT
    if not os.path.isfile(arguments.input):
        fail(f"{arguments.input}: no such file")
    if os.path.abspath(arguments.output) == os.path.abspath(arguments.input):
        fail("the output must not overwrite the input")
    layout = db.Layout()
    try:
        layout.read(arguments.input)
    except RuntimeError as error:
        fail(f"cannot read {arguments.input}: {error}")
    tops = list(layout.top_cells())
    if len(tops) != 1:
        fail(f"{arguments.input} has {len(tops)} top cells, expected one")
    top = tops[0]

    # OFFSET
    dx = arguments.dx / layout.dbu
    dy = arguments.dy / layout.dbu
    if abs(dx - round(dx)) > 1e-6 or abs(dy - round(dy)) > 1e-6:
        fail(f"offset ({arguments.dx}, {arguments.dy}) um is not on the {layout.dbu} um grid")
    offset = db.Trans(round(dx), round(dy))

    # INSTANCE
    chosen = None
    for instance in top.each_inst():
        name = instance.cell.name
        if arguments.cell:
            if name == arguments.cell:
                chosen = instance
                break
        elif KIT_CELL.search(name) and not PHYSICAL.match(name):
            chosen = instance
            break
    if chosen is None:
        fail(f"no instance of {arguments.cell or 'a logic cell'} in {top.name}")
    before = chosen.dcplx_trans
    chosen.transform(offset)

    # OUTPUT
    try:
        layout.write(arguments.output)
    except RuntimeError as error:
        fail(f"cannot write {arguments.output}: {error}")
    print(f"gds_move_cell: {chosen.cell.name} in {top.name} moved from {before} to {chosen.dcplx_trans} um, written to {arguments.output}")


if __name__ == "__main__":
    main()
