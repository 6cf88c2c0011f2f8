#!/usr/bin/env python3
"""Checks the GDS against the abstract LEF: the outline and every pin shape with its label."""
import argparse

from views_files import Unreadable, layer_map, read_block, read_lef, stop

CHECK = "check_views_gds"

try:
    import klayout.db as kdb
except ImportError:
    stop(CHECK, "the klayout module is missing, run this with $PYTHON_EXE")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--block", required=True, help="facts written by views_block.tcl")
    arguments = parser.parse_args()
    try:
        block = read_block(arguments.block)
        macro = read_lef(arguments.lef, block["design"])
        layers = layer_map(block["layer_map"])
    except Unreadable as error:
        stop(CHECK, error)

    layout = kdb.Layout()
    try:
        layout.read(arguments.gds)
    except RuntimeError as error:
        stop(CHECK, f"cannot read {arguments.gds}: {error}")
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [block["design"]]:
        stop(CHECK, f"{arguments.gds} has the top cells {tops}, not {block['design']} alone")
    top = layout.cell(block["design"])
    grid = round(1 / layout.dbu)
    failures = []

    def box_of(rect):
        return kdb.Box(*(round(value * grid) for value in rect))

    def shapes_on(name):
        if name not in layers:
            return None
        index = layout.find_layer(*layers[name])
        return [] if index is None else list(top.shapes(index).each())

    # Outline
    width, height = macro["size"]
    outline = box_of((0, 0, width, height))
    die_shapes = shapes_on("DIEAREA")
    if len(die_shapes) != 1 or not die_shapes[0].is_box() or die_shapes[0].box != outline:
        found = ", ".join(str(shape.dbox) for shape in die_shapes) or "nothing"
        failures.append(f"the outline layer {layers['DIEAREA']} holds {found}, the LEF SIZE is {width:g} x {height:g}")
    if not outline.contains(top.bbox().p1) or not outline.contains(top.bbox().p2):
        failures.append(f"the layout spans {top.dbbox()}, beyond the LEF SIZE {width:g} x {height:g}")

    # Pin shapes
    # Every LEF pin shape must be a box of the same net on its metal's pin
    # layer, every pin needs a label inside one of its shapes, and the top
    # cell may hold no other pin boxes or labels.
    expected = {}
    for pin_name, pin in macro["pins"].items():
        for layer, *rect in pin["shapes"]:
            expected.setdefault(layer, []).append((pin_name, box_of(rect)))
    metals = sorted({name[:-4] for name in layers if name.endswith(".PIN")} | set(expected))
    labelled = set()
    compared = 0
    for metal in metals:
        pins = shapes_on(f"{metal}.PIN")
        labels = shapes_on(f"{metal}.LABEL")
        if pins is None or labels is None:
            failures.append(f"the layer map has no pin or label layer for {metal}")
            continue
        boxes = {}
        for shape in pins:
            if not shape.is_box():
                failures.append(f"{metal} pin shape {shape} is no box")
                continue
            boxes.setdefault((shape.box.left, shape.box.bottom, shape.box.right, shape.box.top), []).append(shape)
        for pin_name, box in expected.get(metal, []):
            key = (box.left, box.bottom, box.right, box.top)
            matches = boxes.pop(key, [])
            nets = {str(shape.property(1)) for shape in matches if shape.property(1) is not None}
            if len(matches) != 1:
                failures.append(f"pin {pin_name} {metal} {box.to_dtype(layout.dbu)} has {len(matches)} pin boxes in the GDS")
            elif nets and nets != {pin_name}:
                failures.append(f"pin {pin_name} {metal} {box.to_dtype(layout.dbu)} is a pin box of {', '.join(sorted(nets))}")
            compared += 1
        for key, shapes in boxes.items():
            failures.append(f"{metal} pin box {kdb.Box(*key).to_dtype(layout.dbu)} of {shapes[0].property(1)} is in no LEF pin")
        for shape in labels:
            if not shape.is_text():
                failures.append(f"{metal} label layer holds {shape}, not a text")
                continue
            text = shape.text
            point = kdb.Point(text.x, text.y)
            owners = [pin_name for pin_name, box in expected.get(metal, []) if pin_name == text.string and box.contains(point)]
            if owners:
                labelled.add(text.string)
            else:
                failures.append(f"{metal} label {text.string} at {point.to_dtype(layout.dbu)} lies in no {metal} shape of that pin")
    for pin_name in sorted(set(macro["pins"]) - labelled):
        failures.append(f"pin {pin_name} has no label in the GDS")

    for failure in failures[:200]:
        print(f"FAIL {failure}")
    if len(failures) > 200:
        print(f"FAIL and {len(failures) - 200} more")
    if failures:
        print(f"{CHECK}: {len(failures)} failures in {arguments.gds}")
        return 1
    print(f"{CHECK}: outline {width:g} x {height:g} and {compared} pin shapes of {len(macro['pins'])} pins "
          f"match the LEF on {', '.join(metal for metal in metals if metal in expected)} in {arguments.gds}")
    return 0


if __name__ == "__main__":
    raise SystemExit(main())
