import csv
import sys

# Prints the cells that an ECO removed, from its record, as the frozen table's except list of the
# ECO's sign-off configuration, after the name patterns given as further arguments (release 1.2:
# "spare_*_dff" "spare_*_dffr").
removed = [row["instance"] for row in csv.DictReader(open(sys.argv[1]), delimiter="\t") if row["change"] == "removed"]
patterns = sys.argv[2:] if len(sys.argv) > 2 else ["spare_*_dff", "spare_*_dffr"]
print("except = [")
for start in range(0, len(patterns), 3):
    print("    " + ", ".join(f'"{pattern}"' for pattern in patterns[start:start + 3]) + ",")
for start in range(0, len(removed), 6):
    print("    " + ", ".join(f'"{name}"' for name in removed[start:start + 6]) + ",")
print("]")
