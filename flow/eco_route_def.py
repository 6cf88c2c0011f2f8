"""DEF steps of the ECO route.

hold: every routed net that the ECO did not change becomes a special net
with its wires as special wires, which the detailed router leaves alone.
splice: the routing of the changed nets is put back into the patched DEF.
"""

import re
import sys

# Wire width of each routing layer in DEF units, from the technology LEF
WIDTHS = {"M1": 18, "M2": 18, "M3": 18, "M4": 24, "M5": 24, "M6": 32, "M7": 32}


def sections(text, name):
    """Start and end offsets of a DEF section's body and its entries."""
    start = re.search(rf"^{name} (\d+) ;\n", text, re.MULTILINE)
    end = re.search(rf"^END {name}\n", text, re.MULTILINE)
    if not start or not end:
        sys.exit(f"no {name} section")
    body = text[start.end():end.start()]
    entries = re.findall(r"^    - .*?;\n(?=    - |\Z)", body, re.MULTILINE | re.DOTALL)
    if "".join(entries) != body:
        sys.exit(f"{name}: entries do not cover the section")
    return start, end, entries


def net_name(entry):
    return entry.split(None, 2)[1]


def special_wiring(entry):
    """The entry with its regular wiring written as special wiring."""
    head, separator, wiring = entry.partition("\n      + ROUTED ")
    if not separator:
        return None
    lines = ["+ ROUTED " + wiring.splitlines()[0]] + [line.strip() for line in wiring.splitlines()[1:]]
    paths = []
    rects = []
    for line in lines:
        line = line.rstrip(" ;")
        if line.startswith("+ ROUTED "):
            line = line[len("+ ROUTED "):]
        elif line.startswith("NEW "):
            line = line[len("NEW "):]
        else:
            sys.exit(f"unread wiring line: {line}")
        tokens = re.findall(r"\(|\)|[^\s()]+", line)
        layer = tokens.pop(0)
        if tokens and tokens[0] == "TAPER":
            tokens.pop(0)
        if layer not in WIDTHS:
            sys.exit(f"unknown layer {layer}")
        width = WIDTHS[layer]
        points = []
        via = None
        rect = None
        position = 0
        while position < len(tokens):
            token = tokens[position]
            if token == "(":
                closing = tokens.index(")", position)
                values = tokens[position + 1:closing]
                position = closing + 1
                if rect == "expect":
                    rect = [int(value) for value in values]
                    continue
                x = values[0]
                y = values[1]
                x = int(points[-1][0] if x == "*" else x)
                y = int(points[-1][1] if y == "*" else y)
                extension = int(values[2]) if len(values) > 2 else width // 2
                points.append((x, y, extension))
            elif token == "RECT":
                rect = "expect"
                position += 1
            elif re.match(r"VIA\w*$", token):
                via = token
                position += 1
            else:
                sys.exit(f"unread wiring token {token} in: {line}")
        if rect:
            x, y, _ = points[-1]
            rects.append(f"+ RECT {layer} ( {x + rect[0]} {y + rect[1]} ) ( {x + rect[2]} {y + rect[3]} )")
            continue
        if via:
            if len(points) != 1:
                sys.exit(f"via inside a path: {line}")
            x, y, _ = points[0]
            paths.append(f"{layer} {width} ( {x} {y} ) {via}")
            continue
        if len(points) < 2:
            sys.exit(f"path of one point: {line}")
        for (x1, y1, e1), (x2, y2, e2) in zip(points, points[1:]):
            paths.append(f"{layer} {width} ( {x1} {y1} {e1} ) ( {x2} {y2} {e2} )")
    # A special net takes no non-default rule, and the held wires keep their
    # widths without it
    head = re.sub(r"\s*\+ NONDEFAULTRULE \S+", "", head)
    text = head.rstrip() + "\n      + ROUTED " + "\n      NEW ".join(paths)
    for rect in rects:
        text += "\n      " + rect
    return text + " ;\n"


def hold(placed, changed_file, output):
    text = open(placed).read()
    changed = plain_names(changed_file)
    _, _, special_entries = sections(text, "SPECIALNETS")
    start, end, entries = sections(text, "NETS")
    kept = []
    held = []
    for entry in entries:
        if net_name(entry).replace("\\", "") in changed:
            kept.append(entry)
            continue
        wired = special_wiring(entry)
        if wired is None:
            kept.append(entry)
        else:
            held.append(wired)
    nets = f"NETS {len(kept)} ;\n" + "".join(kept) + "END NETS\n"
    special_start, special_end, _ = sections(text, "SPECIALNETS")
    specials = (f"SPECIALNETS {len(special_entries) + len(held)} ;\n" + "".join(special_entries)
                + "".join(held) + "END SPECIALNETS\n")
    result = text[:special_start.start()] + specials + text[special_end.end():start.start()] + nets + text[end.end():]
    open(output, "w").write(result)
    print(f"held {len(held)} routed nets as special nets, {len(kept)} left to route or unrouted")


# Names without the escapes that the DEF and the database differ in
def plain_names(path):
    return {line.strip().replace("\\", "") for line in open(path) if line.strip()}


def splice(placed, routed, changed_file, output):
    text = open(placed).read()
    changed = plain_names(changed_file)
    _, _, routed_entries = sections(open(routed).read(), "NETS")
    routing = {net_name(entry).replace("\\", ""): entry for entry in routed_entries}
    start, end, entries = sections(text, "NETS")
    result = []
    spliced = 0
    for entry in entries:
        name = net_name(entry).replace("\\", "")
        if name in changed:
            if name not in routing:
                sys.exit(f"changed net {name} is not in the routed DEF")
            entry = routing[name]
            spliced += 1
        result.append(entry)
    if spliced != len(changed):
        sys.exit(f"{len(changed) - spliced} changed nets are not in the patched DEF")
    open(output, "w").write(text[:start.end()] + "".join(result) + text[end.start():])
    print(f"spliced the routing of {spliced} changed nets")


if __name__ == "__main__":
    if sys.argv[1] == "hold":
        hold(*sys.argv[2:5])
    elif sys.argv[1] == "splice":
        splice(*sys.argv[2:6])
    else:
        sys.exit("usage: eco_route_def.py hold PLACED CHANGED OUTPUT | splice PLACED ROUTED CHANGED OUTPUT")
