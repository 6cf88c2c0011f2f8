#!/usr/bin/env python3
"""Checks the abstract LEF against the block's outline, ports, floorplan pin rules and bump sites."""
import argparse

from views_files import TOLERANCE, Unreadable, read_block, read_lef, stop

CHECK = "check_views_lef"


def near(a, b):
    return abs(a - b) <= TOLERANCE


def overlaps(shape, other):
    return shape[1] < other[3] - TOLERANCE and other[1] < shape[3] - TOLERANCE \
        and shape[2] < other[4] - TOLERANCE and other[2] < shape[4] - TOLERANCE


def text(shape):
    return f"{shape[0]} ({shape[1]:g} {shape[2]:g} {shape[3]:g} {shape[4]:g})"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--block", required=True, help="facts written by views_block.tcl")
    arguments = parser.parse_args()
    try:
        block = read_block(arguments.block)
        macro = read_lef(arguments.lef, block["design"])
    except Unreadable as error:
        stop(CHECK, error)

    failures = []
    width, height = macro["size"]
    expected_width, expected_height = block["die_expected"]

    # Outline
    if not (near(width, expected_width) and near(height, expected_height)):
        failures.append(f"SIZE {width:g} BY {height:g}, the expected die is {expected_width:g} x {expected_height:g}")
    block_width, block_height = block["die_block"]
    if not (near(width, block_width) and near(height, block_height)):
        failures.append(f"SIZE {width:g} BY {height:g}, the block's die is {block_width:g} x {block_height:g}")
    if macro["origin"] != (0.0, 0.0):
        failures.append(f"ORIGIN is {macro['origin']}, not 0 0")

    # Ports
    for name in macro["duplicates"]:
        failures.append(f"pin {name} appears more than once")
    for name in sorted(set(block["ports"]) - set(macro["pins"])):
        failures.append(f"port {name} has no pin")
    for name in sorted(set(macro["pins"]) - set(block["ports"])):
        failures.append(f"pin {name} is no port of the block")

    obstructions = {}
    for shape in macro["obstructions"]:
        obstructions.setdefault(shape[0], []).append(shape)

    signal_pins = 0
    free_lengths = []
    bump_pins = 0
    for name, port in sorted(block["ports"].items()):
        pin = macro["pins"].get(name)
        if pin is None:
            continue
        if pin["direction"] != port["direction"] or pin["use"] != port["use"]:
            failures.append(f"pin {name} is {pin['direction']} {pin['use']}, the port {port['direction']} {port['use']}")
        if port["use"] in ("POWER", "GROUND"):
            continue
        signal_pins += 1
        if len(pin["shapes"]) != 1:
            failures.append(f"pin {name} has {len(pin['shapes'])} shapes, not one")
            continue
        shape = pin["shapes"][0]
        layer, x0, y0, x1, y1 = shape

        # Edge, layer and place along the edge
        edge, low, high = port["edge"], port["low"], port["high"]
        on_edge = {"west": near(x0, 0), "east": near(x1, width), "south": near(y0, 0)}[edge]
        along = (y0 + y1) / 2 if edge in ("west", "east") else (x0 + x1) / 2
        if layer != port["layer"]:
            failures.append(f"pin {name} is on {layer}, the floorplan puts it on {port['layer']}")
        if not on_edge:
            failures.append(f"pin {name} at {text(shape)} does not touch the {edge} edge")
        if along < low - TOLERANCE or along > high + TOLERANCE:
            failures.append(f"pin {name} is centred at {along:g} on the {edge} edge, outside {low:g} to {high:g}")

        # Access
        # The obstructions overlap the inner end of every pin, where the
        # block's own wire joins it. A pin is reachable while no obstruction
        # of its layer reaches the outline across it.
        depth = {"west": x1, "east": width - x0, "south": y1}[edge]
        free = depth
        for other in obstructions.get(layer, []):
            if overlaps(shape, other):
                start = {"west": other[1], "east": width - other[3], "south": other[2]}[edge]
                free = min(free, max(start, 0.0))
        if free <= TOLERANCE:
            failures.append(f"pin {name} at {text(shape)} is covered up to the outline by an OBS on {layer}")
        free_lengths.append((free, name))

    # Supply pins at the bump sites
    for rail in sorted(name for name, port in block["ports"].items() if port["use"] in ("POWER", "GROUND")):
        pin = macro["pins"].get(rail)
        if pin is None:
            continue
        sites = [bump for bump in block["bumps"] if bump[0] == rail]
        found = {site: 0 for site in sites}
        strays = []
        for shape in pin["shapes"]:
            layer, x0, y0, x1, y1 = shape
            site = next((site for site in sites if layer == "M9" and near((x0 + x1) / 2, site[1])
                         and near((y0 + y1) / 2, site[2]) and near(y1 - y0, site[3])), None)
            if site is None:
                strays.append(shape)
            else:
                found[site] += 1
        for site, count in found.items():
            if count != 1:
                failures.append(f"{rail} has {count} M9 pins at the bump site {site[1]:g} {site[2]:g}, not one")
        if strays:
            layers = {}
            for shape in strays:
                layers[shape[0]] = layers.get(shape[0], 0) + 1
            counts = ", ".join(f"{count} on {layer}" for layer, count in sorted(layers.items()))
            failures.append(f"{rail} has {len(strays)} pin shapes off the bump sites ({counts}), "
                            f"the first at {text(strays[0])}")
        bump_pins += sum(found.values())

    if not signal_pins:
        failures.append("the LEF has no signal pins of the block")

    for failure in failures[:200]:
        print(f"FAIL {failure}")
    if len(failures) > 200:
        print(f"FAIL and {len(failures) - 200} more")
    if failures:
        print(f"{CHECK}: {len(failures)} failures in {arguments.lef}")
        return 1
    shortest = min(free_lengths)
    print(f"{CHECK}: SIZE {width:g} x {height:g}, {signal_pins} signal pins on their edges and reachable "
          f"(free for at least {shortest[0]:.3f} um from the outline, at {shortest[1]}), "
          f"{bump_pins} supply pins at the bump sites in {arguments.lef}")
    return 0


if __name__ == "__main__":
    raise SystemExit(main())
