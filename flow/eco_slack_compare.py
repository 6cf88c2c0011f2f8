"""Slack of the ECO's changed registers: its own estimate, with the changed
nets from their incremental global route, against sign-off's extraction."""

import argparse
import re
import sys
from pathlib import Path


def estimates(path):
    found = {}
    check = None
    for line in Path(path).read_text().splitlines():
        if match := re.match(r"check (\w+) (max|min)$", line):
            check = (match.group(1).upper(), "setup" if match.group(2) == "max" else "hold")
        elif check and (match := re.match(r"(\S+/D) \(\S+\)\s+\S+\s+\S+\s+(-?[\d.]+) \((MET|VIOLATED)\)", line)):
            found[(match.group(1), *check)] = float(match.group(2))
            check = None
    return found


def signoff_slacks(folder, corner):
    found = {}
    path = Path(folder) / "timing" / "func" / corner / "sta.tsv"
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "slack" and fields[2] in ("setup", "hold"):
            key = (fields[5], corner, fields[2])
            found[key] = min(found.get(key, float("inf")), float(fields[4]) * 1000)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--estimate", required=True)
    parser.add_argument("--signoff", required=True, help="sign-off's output folder")
    arguments = parser.parse_args()

    estimated = estimates(arguments.estimate)
    if not estimated:
        sys.exit("no estimate read")
    extracted = {}
    for corner in sorted({key[1] for key in estimated}):
        extracted.update(signoff_slacks(arguments.signoff, corner))
    missing = [key for key in estimated if key not in extracted]
    if missing:
        sys.exit(f"sign-off has no slack for {len(missing)} endpoints, for example {missing[0]}")

    print("endpoint\tcorner\tcheck\testimate_ps\tsignoff_ps\tsignoff_minus_estimate_ps")
    differences = {}
    for key in sorted(estimated):
        difference = extracted[key] - estimated[key]
        differences.setdefault(key[1:], []).append(difference)
        print(f"{key[0]}\t{key[1]}\t{key[2]}\t{estimated[key]:.1f}\t{extracted[key]:.1f}\t{difference:+.1f}")
    for (corner, check), values in sorted(differences.items()):
        print(f"# {corner} {check}: {len(values)} endpoints, sign-off minus estimate from {min(values):+.1f} to "
              f"{max(values):+.1f} ps, mean {sum(values) / len(values):+.1f}")


if __name__ == "__main__":
    main()
