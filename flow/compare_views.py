"""Compares the hand-off views of two layouts of the block: the LEF outline
and pins must be the same, and every Liberty timing table of the one is
given against the other's."""

import argparse
import re
import sys
from pathlib import Path


def lef_parts(path):
    text = Path(path).read_text()
    macro = re.search(r"^MACRO (\S+)\n(.*?)^END (\S+)", text, re.MULTILINE | re.DOTALL)
    if not macro:
        sys.exit(f"{path}: no MACRO")
    body = macro.group(2)
    size = re.search(r"^\s*SIZE .*$", body, re.MULTILINE).group(0).strip()
    pins = {}
    obstruction = []
    section = None
    name = None
    for line in body.splitlines():
        words = line.split()
        if section is None and words[:1] == ["PIN"]:
            section, name, pins[words[1]] = "pin", words[1], []
        elif section is None and words == ["OBS"]:
            section = "obs"
        elif section == "pin" and words == ["END", name]:
            section = None
        elif section == "obs" and words == ["END"]:
            section = None
        elif section == "pin":
            pins[name].append(line.strip())
        elif section == "obs":
            obstruction.append(line.strip())
    if not pins:
        sys.exit(f"{path}: no PIN")
    return size, pins, obstruction


# Liberty tables by pin, arc and table, counted in file order where an arc
# has a table twice (the minimum and maximum delays)
def liberty_tables(path):
    tables = {}
    pin = related = kind = None
    minimum = False
    table = None
    for line in Path(path).read_text().splitlines():
        if match := re.match(r"\s*pin\s*\(\s*\"?([^\")]+)\"?\s*\)", line):
            pin, related, kind, minimum = match.group(1), None, None, False
        elif re.match(r"\s*timing\s*\(\s*\)", line):
            related, kind, minimum = None, None, False
        elif match := re.match(r"\s*related_pin\s*:\s*\"?([^\";]+)\"?", line):
            related = match.group(1)
        elif match := re.match(r"\s*timing_type\s*:\s*\"?([^\";]+)\"?", line):
            kind = match.group(1)
        elif re.match(r"\s*min_delay_flag\s*:\s*true", line):
            minimum = True
        elif match := re.match(r"\s*(cell_rise|cell_fall|rise_transition|fall_transition|rise_constraint|fall_constraint)\s*\(", line):
            table = match.group(1)
        elif table and (match := re.match(r'\s*values\s*\((.*)\)\s*;', line)):
            key = (pin, related, kind, "min" if minimum else "max", table)
            count = 0
            while (*key, count) in tables:
                count += 1
            tables[(*key, count)] = [float(number) for number in re.findall(r"-?\d+\.?\d*(?:[eE][-+]?\d+)?", match.group(1))]
            table = None
    return tables


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", nargs=2, required=True, metavar=("BEFORE", "AFTER"))
    parser.add_argument("--lib", nargs=2, action="append", default=[], metavar=("BEFORE", "AFTER"))
    arguments = parser.parse_args()

    failures = []
    size_before, pins_before, obstruction_before = lef_parts(arguments.lef[0])
    size_after, pins_after, obstruction_after = lef_parts(arguments.lef[1])
    if size_before != size_after:
        failures.append(f"LEF size differs: {size_before} against {size_after}")
    for name in sorted(set(pins_before) | set(pins_after)):
        if pins_before.get(name) != pins_after.get(name):
            failures.append(f"LEF pin {name} differs")
    print(f"LEF: {len(pins_after)} pins, size {size_after}, "
          f"obstructions {'the same' if obstruction_before == obstruction_after else 'differ'}")

    for before, after in arguments.lib:
        tables_before = liberty_tables(before)
        tables_after = liberty_tables(after)
        if not tables_before:
            failures.append(f"{before}: no timing table read")
            continue
        if set(tables_before) != set(tables_after):
            failures.append(f"{after}: {len(set(tables_before) ^ set(tables_after))} timing tables are not in both views")
        largest = (0.0, None)
        for key in set(tables_before) & set(tables_after):
            if len(tables_before[key]) != len(tables_after[key]):
                failures.append(f"{after}: table {key} changed size")
                continue
            difference = max(abs(a - b) for a, b in zip(tables_before[key], tables_after[key]))
            if difference > largest[0]:
                largest = (difference, key)
        print(f"{Path(after).name}: {len(tables_after)} timing tables, largest difference {largest[0]:g} in {largest[1]}")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        sys.exit(1)
    print("views match: outline and pins the same")


if __name__ == "__main__":
    main()
