"""Writes the design JSON of a patched copy: the files that the patch
changes are taken from the copy, every other file from the project."""

import json
import re
import sys

patch, source_dir = sys.argv[1:3]
changed = set(re.findall(r"^\+\+\+ b/(\S+)", open(patch).read(), re.MULTILINE))
design = json.load(open("design.json"))

known = set(design["files"]) | set(design["bench"]["files"])
if changed - known:
    sys.exit(f"the patch changes files outside the design and its bench: {sorted(changed - known)}")


def patched(path):
    return f"{source_dir}/{path}" if path in changed else path


design["files"] = [patched(path) for path in design["files"]]
design["bench"]["files"] = [patched(path) for path in design["bench"]["files"]]
json.dump(design, sys.stdout, indent=2)
print()
