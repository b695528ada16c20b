import argparse
import csv
import sys

# One table of the changed paths: setup slack at SS and hold slack at FF after the ECO, and before
# it where the pin exists in the earlier layout.
parser = argparse.ArgumentParser()
parser.add_argument("--after", nargs=2, required=True, metavar=("SS", "FF"))
parser.add_argument("--before", nargs=2, required=True, metavar=("SS", "FF"))
args = parser.parse_args()


def read(path):
    try:
        with open(path) as table:
            return {(row["kind"], row["pin"]): row for row in csv.DictReader(table, delimiter="\t")}
    except (OSError, KeyError) as error:
        sys.exit(f"eco_paths: cannot read {path}: {error}")


after_setup, after_hold = (read(path) for path in args.after)
before_setup, before_hold = (read(path) for path in args.before)
if after_setup.keys() != after_hold.keys():
    sys.exit("eco_paths: the SS and FF tables name other pins")

print(f"{'kind':<6}{'pin':<52}{'setup SS':>10}{'before':>9}{'hold FF':>10}{'before':>9}")
for key in after_setup:
    kind, pin = key
    old_setup = before_setup[key]["setup_ps"] if key in before_setup else "-"
    old_hold = before_hold[key]["hold_ps"] if key in before_hold else "-"
    print(f"{kind:<6}{pin:<52}{after_setup[key]['setup_ps']:>10}{old_setup:>9}{after_hold[key]['hold_ps']:>10}{old_hold:>9}")
worst_setup = min(float(row["setup_ps"]) for row in after_setup.values())
worst_hold = min(float(row["hold_ps"]) for row in after_hold.values())
print(f"worst on the changed paths: setup {worst_setup:.1f} ps at SS, hold {worst_hold:.1f} ps at FF")
if worst_setup < 0 or worst_hold < 0:
    sys.exit(1)
