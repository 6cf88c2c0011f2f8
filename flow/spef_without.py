"""Copies a SPEF file without the nets named in a list, one name a line."""

import sys

spef, names_file, output = sys.argv[1:4]
names = {line.strip().replace("\\", "") for line in open(names_file) if line.strip()}
mapped = {}
skipping = False
in_map = False
with open(spef) as source, open(output, "w") as target:
    for line in source:
        if line.startswith("*NAME_MAP"):
            in_map = True
        elif in_map and line.startswith("*") and not line[1:2].isdigit():
            in_map = False
        if in_map and line[1:2].isdigit():
            index, name = line.split(None, 1)
            mapped[index] = name.strip().replace("\\", "")
        if line.startswith("*D_NET"):
            key = line.split()[1]
            skipping = mapped.get(key, key) in names
        if not skipping:
            target.write(line)
        if skipping and line.startswith("*END"):
            skipping = False
