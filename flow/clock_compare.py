"""Sums up clock_compare.tcl's rows: how far the extracted core_clk arrivals stand from an
estimate's, pin by pin and by region.

    python3 clock_compare.py EXTRACTED.csv [ESTIMATE.csv]

With one file, its own estimate column is compared with its extracted column. With two, the
extracted column of the first is compared with the estimate column of the second, matched
by pin name. A pin without a figure in either file stops the report.
"""
import csv
import statistics
import sys
from collections import defaultdict


def read(path):
    with open(path, newline="") as handle:
        return {row["pin"]: row for row in csv.DictReader(handle)}


def main(argv):
    extracted_rows = read(argv[1])
    estimate_rows = read(argv[2]) if len(argv) > 2 else extracted_rows
    if set(extracted_rows) != set(estimate_rows):
        raise SystemExit(f"the files name different pins ({len(extracted_rows)} and {len(estimate_rows)})")
    pairs = []
    for pin, row in extracted_rows.items():
        if not row["extracted"]:
            raise SystemExit(f"{pin} has no extracted arrival in {argv[1]}")
        pairs.append((row["region"], float(estimate_rows[pin]["estimate"]), float(row["extracted"])))
    if not pairs:
        raise SystemExit("no pins")
    differences = sorted(extracted - estimate for _, estimate, extracted in pairs)
    count = len(differences)
    print(f"pins {count}")
    print("extracted minus estimate, ps: min {:.1f} 5% {:.1f} mean {:.1f} 95% {:.1f} max {:.1f}".format(
        differences[0], differences[count // 20], statistics.mean(differences),
        differences[count * 19 // 20], differences[-1]))
    for name, column in (("estimate", 1), ("extracted", 2)):
        values = [pair[column] for pair in pairs]
        print(f"{name}: min {min(values):.1f} max {max(values):.1f} skew {max(values) - min(values):.1f}")
    regions = defaultdict(list)
    for region, estimate, extracted in pairs:
        regions[region].append((estimate, extracted))
    for region, values in sorted(regions.items()):
        estimates = [value[0] for value in values]
        extracted = [value[1] for value in values]
        print(f"region {region}: pins {len(values)} mean estimate {statistics.mean(estimates):.1f} "
              f"extracted {statistics.mean(extracted):.1f}, range estimate {max(estimates) - min(estimates):.1f} "
              f"extracted {max(extracted) - min(extracted):.1f}")


if __name__ == "__main__":
    main(sys.argv)
