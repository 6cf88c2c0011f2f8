#!/usr/bin/env python3
"""Builds bad copies of the hand-off views, on which the view checks must fail."""
import argparse
import re
import sys

from views_files import Unreadable, layer_map, read_block, read_scan, read_text


def fail(message):
    print(f"views_demo: {message}")
    sys.exit(2)


# The die grows by 0.54 um to the north, an obstruction on M5 covers clk up
# to the outline, and the first VDD bump pin moves up by 1 um.
def bad_lef(source, target):
    lines = read_text(source).splitlines()
    clock = None
    in_pin = None
    bump_moved = False
    output = []
    for line in lines:
        words = line.split()
        if words[:1] == ["PIN"]:
            in_pin = words[1]
        elif words[:1] == ["END"] and len(words) == 2 and words[1] == in_pin:
            in_pin = None
        if words[:1] == ["SIZE"]:
            line = f"  SIZE {words[1]} BY {float(words[3]) + 0.54:g} ;"
        elif words[:1] == ["RECT"] and in_pin == "clk":
            clock = [float(value) for value in words[1:5]]
        elif words[:1] == ["RECT"] and in_pin == "VDD" and not bump_moved \
                and float(words[4]) - float(words[2]) > 10:
            x0, y0, x1, y1 = (float(value) for value in words[1:5])
            line = f"        RECT {x0:g} {y0 + 1:g} {x1:g} {y1 + 1:g} ;"
            bump_moved = True
        output.append(line)
        if words == ["OBS"]:
            output.append("__OBS__")
    if clock is None or not bump_moved or "__OBS__" not in output:
        fail(f"{source} has no clk pin, VDD bump pin or OBS to change")
    index = output.index("__OBS__")
    output[index:index + 1] = ["    LAYER M5 ;", f"     RECT {clock[0]:g} 0 {clock[2]:g} 1 ;"]
    with open(target, "w") as handle:
        handle.write("\n".join(output) + "\n")


# The outline shrinks by 0.54 um and the clk pin box moves one M5 pitch east.
def bad_gds(source, target, block_path):
    import klayout.db as kdb

    layers = layer_map(read_block(block_path)["layer_map"])
    layout = kdb.Layout()
    layout.read(source)
    top = layout.top_cells()[0]
    outline = list(top.shapes(layout.find_layer(*layers["DIEAREA"])).each())
    clock = [shape for shape in top.shapes(layout.find_layer(*layers["M5.PIN"])).each()
             if str(shape.property(1)) == "clk"]
    if len(outline) != 1 or len(clock) != 1:
        fail(f"{source} has {len(outline)} outline shapes and {len(clock)} clk pin boxes, not one each")
    box = outline[0].box
    outline[0].box = kdb.Box(box.left, box.bottom, box.right - round(0.54 / layout.dbu), box.top)
    clock[0].box = clock[0].box.moved(round(0.048 / layout.dbu), 0)
    layout.write(target)


# The middle flop of chain 5 takes its scan input from the net before the
# flop ahead of it, and a filler cell is left in.
def bad_netlist(source, target, scan_path):
    cells = [cell["name"] for cell in read_scan(scan_path)["chains"][5]["cells"] if cell["kind"] == "flop"]
    middle = len(cells) // 2
    text = read_text(source)

    def statement(name):
        escaped = "\\" + name + " " if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else name + " "
        start = text.find(" " + escaped)
        if start < 0:
            fail(f"{source} has no instance {name}")
        return start, text.index(";", start)

    start, end = statement(cells[middle - 1])
    skipped = re.search(r"\.SI\(([^()]*)\)", text[start:end])
    start, end = statement(cells[middle])
    own = re.search(r"\.SI\(([^()]*)\)", text[start:end])
    if not skipped or not own:
        fail(f"chain 5 flops in {source} have no SI connection")
    changed = text[:start] + text[start:end].replace(own.group(0), skipped.group(0)) + text[end:]
    changed = changed.replace("endmodule", " FILLER_ASAP7_75t_R views_demo_filler ();\nendmodule", 1)
    with open(target, "w") as handle:
        handle.write(changed)
    print(f"views_demo: {cells[middle]} now skips {cells[middle - 1]}")


# Two neighbours of chain 3 change places in the flow's chain order.
def bad_chains(source, target):
    lines = read_text(source).splitlines()
    rows = [index for index, line in enumerate(lines) if line.split("\t")[:2] in (["3", "10"], ["3", "11"])]
    if len(rows) != 2:
        fail(f"{source} has no positions 10 and 11 in chain 3")
    first, second = (lines[index].split("\t") for index in rows)
    first[2], second[2] = second[2], first[2]
    lines[rows[0]], lines[rows[1]] = "\t".join(first), "\t".join(second)
    with open(target, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("view", choices=["lef", "gds", "netlist", "chains"])
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--block", help="block facts, for the GDS layer map")
    parser.add_argument("--scan", help="scan description, for the netlist")
    arguments = parser.parse_args()
    try:
        if arguments.view == "lef":
            bad_lef(arguments.source, arguments.target)
        elif arguments.view == "gds":
            bad_gds(arguments.source, arguments.target, arguments.block)
        elif arguments.view == "netlist":
            bad_netlist(arguments.source, arguments.target, arguments.scan)
        else:
            bad_chains(arguments.source, arguments.target)
    except Unreadable as error:
        fail(error)


if __name__ == "__main__":
    main()
