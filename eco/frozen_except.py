import csv
import sys

# Prints the cells of release 1.1 that the ECO removed, from its record, as the frozen table's
# except list of the ECO's sign-off configuration.
removed = [row["instance"] for row in csv.DictReader(open(sys.argv[1]), delimiter="\t") if row["change"] == "removed"]
print("except = [")
print('    "spare_*_dff", "spare_*_dffr",')
for start in range(0, len(removed), 6):
    print("    " + ", ".join(f'"{name}"' for name in removed[start:start + 6]) + ",")
print("]")
