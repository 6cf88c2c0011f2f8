# Readers of the block facts, the abstract LEF and the scan description
import re
import sys

TOLERANCE = 0.0005


class Unreadable(Exception):
    pass


def stop(check, message):
    print(f"{check}: {message}")
    sys.exit(2)


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")


# Block facts
# Lines as views_block.tcl writes them: die_expected, die_block, design,
# layer_map, port, bump and master.
def read_block(path):
    block = {"ports": {}, "bumps": [], "masters": {}}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        fields = line.split()
        where = f"{path}:{number}"
        try:
            if fields[0] in ("die_expected", "die_block") and len(fields) == 3:
                block[fields[0]] = (float(fields[1]), float(fields[2]))
            elif fields[0] in ("design", "layer_map") and len(fields) == 2:
                block[fields[0]] = fields[1]
            elif fields[0] == "port" and len(fields) == 4 and fields[3] in ("POWER", "GROUND"):
                block["ports"][fields[1]] = {"direction": fields[2], "use": fields[3]}
            elif fields[0] == "port" and len(fields) == 8:
                block["ports"][fields[1]] = {"direction": fields[2], "use": fields[3], "edge": fields[4],
                                             "layer": fields[5], "low": float(fields[6]), "high": float(fields[7])}
            elif fields[0] == "bump" and len(fields) == 5:
                block["bumps"].append((fields[1], float(fields[2]), float(fields[3]), float(fields[4])))
            elif fields[0] == "master" and len(fields) == 6:
                outputs, others = ([] if field == "-" else field.split(",") for field in fields[4:6])
                block["masters"][fields[1]] = {"count": int(fields[2]), "kind": fields[3], "outputs": outputs,
                                               "pins": set(outputs) | set(others)}
            else:
                raise ValueError
        except (ValueError, IndexError):
            raise Unreadable(f"{where}: cannot parse {line!r}")
    for key in ("die_expected", "die_block", "design", "layer_map"):
        if key not in block:
            raise Unreadable(f"{path} has no {key} line")
    if not block["ports"] or not block["masters"]:
        raise Unreadable(f"{path} lists no ports or no masters")
    return block


# Abstract LEF
# Only the statements that an abstract of one block needs are read. Any
# other statement stops the reader, so that nothing in the file goes unseen.
def lef_tokens(text):
    for number, line in enumerate(text.splitlines(), 1):
        line = line.split("#", 1)[0]
        for word in line.replace(";", " ; ").split():
            yield word, number


class LefReader:
    def __init__(self, path):
        self.path = path
        self.tokens = list(lef_tokens(read_text(path)))
        self.position = 0

    def fail(self, message):
        line = self.tokens[min(self.position, len(self.tokens) - 1)][1] if self.tokens else 0
        raise Unreadable(f"{self.path}:{line}: {message}")

    def peek(self):
        if self.position >= len(self.tokens):
            self.fail("the file ends early")
        return self.tokens[self.position][0]

    def take(self, expected=None):
        word = self.peek()
        if expected is not None and word != expected:
            self.fail(f"expected {expected}, found {word}")
        self.position += 1
        return word

    def statement(self):
        words = []
        while self.peek() != ";":
            words.append(self.take())
        self.take(";")
        return words

    def number(self, word):
        try:
            return float(word)
        except ValueError:
            self.fail(f"{word} is not a number")

    def geometry(self, owner):
        shapes, layer = [], None
        while True:
            word = self.take()
            if word == "END":
                return shapes
            words = self.statement()
            if word == "LAYER" and len(words) == 1:
                layer = words[0]
            elif word == "RECT" and len(words) == 4 and layer:
                x0, y0, x1, y1 = (self.number(value) for value in words)
                shapes.append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
            else:
                self.fail(f"{owner}: cannot read {' '.join([word] + words)}")

    def pin(self, name):
        pin = {"direction": None, "use": None, "shapes": []}
        while True:
            word = self.take()
            if word == "END":
                self.take(name)
                return pin
            if word == "PORT":
                pin["shapes"] += self.geometry(f"pin {name}")
                continue
            words = self.statement()
            if word in ("DIRECTION", "USE", "SHAPE") and len(words) == 1:
                pin[word.lower()] = words[0]
            else:
                self.fail(f"pin {name}: cannot read {' '.join([word] + words)}")

    def macro(self, name):
        macro = {"name": name, "size": None, "origin": (0.0, 0.0), "pins": {}, "duplicates": [], "obstructions": []}
        while True:
            word = self.take()
            if word == "END":
                self.take(name)
                return macro
            if word == "PIN":
                pin_name = self.take()
                if pin_name in macro["pins"]:
                    macro["duplicates"].append(pin_name)
                macro["pins"][pin_name] = self.pin(pin_name)
                continue
            if word == "OBS":
                macro["obstructions"] += self.geometry("OBS")
                continue
            words = self.statement()
            if word == "SIZE" and len(words) == 3 and words[1] == "BY":
                macro["size"] = (self.number(words[0]), self.number(words[2]))
            elif word == "ORIGIN" and len(words) == 2:
                macro["origin"] = (self.number(words[0]), self.number(words[1]))
            elif word in ("CLASS", "FOREIGN", "SYMMETRY", "SITE"):
                macro[word.lower()] = words
            else:
                self.fail(f"macro {name}: cannot read {' '.join([word] + words)}")

    def read(self):
        macros = {}
        while self.position < len(self.tokens):
            word = self.take()
            if word == "END" and self.peek() == "LIBRARY":
                self.take()
                if self.position != len(self.tokens):
                    self.fail("text follows END LIBRARY")
                break
            if word == "MACRO":
                name = self.take()
                macros[name] = self.macro(name)
            elif word == "UNITS":
                self.take("DATABASE")
                self.take("MICRONS")
                self.number(self.take())
                self.take(";")
                self.take("END")
                self.take("UNITS")
            elif word in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR"):
                self.statement()
            else:
                self.fail(f"cannot read {word}")
        else:
            self.fail("there is no END LIBRARY")
        return macros


def read_lef(path, design):
    macros = LefReader(path).read()
    if list(macros) != [design]:
        raise Unreadable(f"{path} holds macros {sorted(macros)}, not {design} alone")
    macro = macros[design]
    if macro["size"] is None:
        raise Unreadable(f"{path} gives {design} no SIZE")
    return macro


# Scan description
# The format is given in the header of each description that
# scan_description.tcl writes.
def read_scan(path):
    scan = {"chains": {}}
    chain = None
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        where = f"{path}:{number}"
        key = fields[0]
        try:
            if chain is None:
                if key == "design" and len(fields) == 2:
                    scan["design"] = fields[1]
                elif key == "scan_enable" and len(fields) == 3:
                    scan["scan_enable"] = (fields[1], int(fields[2]))
                elif key == "chains" and len(fields) == 2:
                    scan["count"] = int(fields[1])
                elif key == "chain" and len(fields) == 2:
                    index = int(fields[1])
                    if index in scan["chains"]:
                        raise Unreadable(f"{where}: chain {index} is described twice")
                    chain = {"index": index, "cells": [], "segments": []}
                    scan["chains"][index] = chain
                else:
                    raise ValueError
            elif key in ("scan_in", "scan_out") and len(fields) == 2:
                chain[key] = fields[1]
            elif key == "length" and len(fields) == 2:
                chain["length"] = int(fields[1])
            elif key == "segment" and len(fields) == 3:
                chain["segments"].append({"clock": fields[1], "length": int(fields[2]), "flops": 0})
                chain["clock"] = fields[1]
            elif key == "flop" and len(fields) == 3 and "clock" in chain:
                chain["cells"].append({"kind": "flop", "name": fields[1], "master": fields[2], "clock": chain["clock"]})
                chain["segments"][-1]["flops"] += 1
            elif key == "lockup" and len(fields) == 4:
                chain["cells"].append({"kind": "lockup", "name": fields[1], "master": fields[2], "clock": fields[3]})
                del chain["clock"]
            elif key == "end" and len(fields) == 1:
                for field in ("scan_in", "scan_out", "length"):
                    if field not in chain:
                        raise Unreadable(f"{where}: chain {chain['index']} has no {field} line")
                chain = None
            else:
                raise ValueError
        except ValueError:
            raise Unreadable(f"{where}: cannot parse {line!r}")
    if chain is not None:
        raise Unreadable(f"{path}: chain {chain['index']} has no end line")
    for key in ("design", "scan_enable", "count"):
        if key not in scan:
            raise Unreadable(f"{path} has no {key} line")
    return scan


# Layer map
# The stream script reads the routed DEF with the kit's LEF/DEF layer map,
# which names each metal's drawing, pin and label layer, and the outline.
def layer_map(path):
    text = read_text(path)
    match = re.search(r"<lefdef>.*?<layer-map>layer_map\((.*?)\)</layer-map>", text, re.S)
    if not match:
        raise Unreadable(f"{path} has no LEF/DEF layer map")
    layers = {}
    for entry in re.findall(r"'([^']*)'", match.group(1)):
        found = re.fullmatch(r"\s*(\S+)\s*:\s*(\d+)/(\d+)\s*", entry)
        if not found:
            raise Unreadable(f"{path}: cannot parse the layer map entry {entry!r}")
        layers[found.group(1)] = (int(found.group(2)), int(found.group(3)))
    if "DIEAREA" not in layers:
        raise Unreadable(f"{path} maps no DIEAREA layer")
    return layers
