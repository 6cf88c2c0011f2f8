#!/usr/bin/env python3
"""Checks the hand-off netlist against the block's cell counts and the scan description."""
import argparse
import re

from views_files import Unreadable, read_block, read_scan, read_text, stop

CHECK = "check_views_netlist"

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d+'[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<symbol>[()\[\]{},;:.=\#])
""", re.S | re.X)


# Flat structural Verilog
# Only the statements that write_verilog gives a flat block are read, and
# anything else stops the reader.
class Netlist:
    def __init__(self, path):
        self.path = path
        self.text = read_text(path)
        self.tokens = self.tokenize()
        self.position = 0
        self.ports = {}
        self.instances = {}
        self.aliases = {}

    def tokenize(self):
        tokens, position = [], 0
        while position < len(self.text):
            match = TOKEN.match(self.text, position)
            if not match:
                self.fail_at(position, f"cannot read {self.text[position:position + 20]!r}")
            if match.lastgroup not in ("space", "comment"):
                value = match.group()
                tokens.append((match.lastgroup, value[1:] if match.lastgroup == "escaped" else value, position))
            position = match.end()
        return tokens

    def fail_at(self, position, message):
        raise Unreadable(f"{self.path}:{self.text.count(chr(10), 0, position) + 1}: {message}")

    def fail(self, message):
        token = self.tokens[min(self.position, len(self.tokens) - 1)]
        self.fail_at(token[2], message)

    def peek(self):
        if self.position >= len(self.tokens):
            self.fail("the file ends early")
        return self.tokens[self.position][1]

    def take(self, expected=None):
        kind, value, _ = self.tokens[self.position] if self.position < len(self.tokens) else (None, None, None)
        if value is None:
            self.fail("the file ends early")
        if expected is not None and value != expected:
            self.fail(f"expected {expected}, found {value}")
        self.position += 1
        return value

    def identifier(self):
        kind, value, _ = self.tokens[self.position]
        if kind not in ("name", "escaped"):
            self.fail(f"expected a name, found {value}")
        self.position += 1
        return kind, value

    # A net is named by its text, with escaped names kept apart from bits of
    # a bus of the same spelling.
    def net(self):
        kind = self.tokens[self.position][0]
        if kind == "number":
            self.take()
            return None
        kind, name = self.identifier()
        key = "\\" + name if kind == "escaped" else name
        if self.peek() == "[":
            self.take("[")
            index = self.take()
            if not index.isdigit():
                self.fail(f"cannot read the bit select {index}")
            self.take("]")
            key = f"{key}[{index}]"
        return key

    def declaration(self, direction):
        width = None
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            self.take(":")
            low = int(self.take())
            self.take("]")
            width = (high, low)
        while True:
            kind, name = self.identifier()
            if direction != "wire":
                if width is None:
                    self.ports[name] = direction
                else:
                    step = 1 if width[1] >= width[0] else -1
                    for bit in range(width[0], width[1] + step, step):
                        self.ports[f"{name}[{bit}]"] = direction
            if self.take() == ";":
                return
            self.position -= 1
            self.take(",")

    def instance(self, master):
        kind, name = self.identifier()
        if name in self.instances:
            self.fail(f"instance {name} appears twice")
        pins = {}
        self.take("(")
        while self.peek() != ")":
            self.take(".")
            pin = self.identifier()[1]
            self.take("(")
            if self.peek() == "{":
                # A bus pin takes a concatenation, most significant bit first.
                self.take("{")
                bits = [self.net()]
                while self.take() == ",":
                    bits.append(self.net())
                self.position -= 1
                self.take("}")
                for index, net in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = net
            else:
                pins[pin] = None if self.peek() == ")" else self.net()
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        self.instances[name] = {"master": master, "pins": pins}

    def read(self):
        self.take("module")
        self.module = self.identifier()[1]
        self.take("(")
        while self.take() != ")":
            pass
        self.take(";")
        while True:
            word = self.peek()
            if word == "endmodule":
                self.take()
                break
            if word in ("input", "output", "inout", "wire"):
                self.take()
                self.declaration(word)
            elif word == "assign":
                self.take()
                left = self.net()
                self.take("=")
                right = self.net()
                self.take(";")
                if left is None or right is None:
                    self.fail("an assign ties a net to a constant")
                self.aliases[left] = right
            elif self.tokens[self.position][0] in ("name", "escaped"):
                self.instance(self.identifier()[1])
            else:
                self.fail(f"cannot read {word}")
        if self.position != len(self.tokens):
            self.fail("text follows endmodule")
        return self

    def resolve(self, key):
        seen = 0
        while key in self.aliases:
            key = self.aliases[key]
            seen += 1
            if seen > len(self.aliases):
                raise Unreadable(f"{self.path}: the assigns loop at {key}")
        return key


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--block", required=True, help="facts written by views_block.tcl")
    parser.add_argument("--scan", required=True, help="scan description written by scan_description.tcl")
    arguments = parser.parse_args()
    try:
        block = read_block(arguments.block)
        scan = read_scan(arguments.scan)
        netlist = Netlist(arguments.netlist).read()
    except Unreadable as error:
        stop(CHECK, error)
    failures = []
    if netlist.module != block["design"] or scan["design"] != block["design"]:
        failures.append(f"the netlist is {netlist.module} and the description {scan['design']}, "
                        f"the block {block['design']}")

    # Cells by master, less taps and fill
    counts = {}
    for instance in netlist.instances.values():
        counts[instance["master"]] = counts.get(instance["master"], 0) + 1
    expected = {name: master["count"] for name, master in block["masters"].items() if master["kind"] != "physical"}
    for name in sorted(set(counts) | set(expected)):
        if counts.get(name, 0) != expected.get(name, 0):
            failures.append(f"{name}: {counts.get(name, 0)} instances in the netlist, {expected.get(name, 0)} in the block")
    flop_masters = {name for name, master in block["masters"].items() if master["kind"] == "flop"}
    flops = sum(count for name, count in counts.items() if name in flop_masters)
    expected_flops = sum(count for name, count in expected.items() if name in flop_masters)

    # Drivers
    # A pin's net is followed back through buffers and delay cells, and
    # clock pins also through clock gates, to the pin or port that drives it.
    drivers = {}
    for name, instance in netlist.instances.items():
        master = block["masters"].get(instance["master"])
        if master is None:
            continue
        unknown = sorted(set(instance["pins"]) - master["pins"])
        if unknown:
            failures.append(f"{name} connects {', '.join(unknown[:4])}, which {instance['master']} does not have")
        for pin in master["outputs"]:
            net = instance["pins"].get(pin)
            if net is None:
                continue
            net = netlist.resolve(net)
            if net in drivers:
                failures.append(f"net {net} is driven by {drivers[net]} and by {name}/{pin}")
            drivers[net] = (name, pin)
    inputs = {netlist.resolve(port) for port, direction in netlist.ports.items() if direction == "input"}

    def source(instance_name, pin, through_gates=False):
        instance = netlist.instances.get(instance_name)
        if instance is None:
            return f"missing instance {instance_name}"
        net = instance["pins"].get(pin)
        for _ in range(1000):
            if net is None:
                return "nothing"
            net = netlist.resolve(net)
            if net in inputs:
                return f"port {net}"
            if net not in drivers:
                return f"undriven net {net}"
            name, output = drivers[net]
            master = netlist.instances[name]["master"]
            if re.match(r"(BUF|HB)", master) and output == "Y":
                net = netlist.instances[name]["pins"].get("A")
            elif through_gates and master.startswith("ICG") and output == "GCLK":
                net = netlist.instances[name]["pins"].get("CLK")
            else:
                return f"{name}/{output}"
        return "a loop"

    def scan_out_source(port):
        if port not in netlist.ports:
            return f"no port {port}"
        net = netlist.resolve(port)
        if net not in drivers:
            return f"undriven port {port}"
        name, output = drivers[net]
        return source(name, "A") if re.match(r"(BUF|HB)", netlist.instances[name]["master"]) else f"{name}/{output}"

    # Scan chains of the description
    enable, value = scan["scan_enable"]
    if sorted(scan["chains"]) != list(range(scan["count"])):
        failures.append(f"the description has chains {sorted(scan['chains'])}, not 0 to {scan['count'] - 1}")
    described = 0
    for index, chain in sorted(scan["chains"].items()):
        problems = []
        cells = chain["cells"]
        flop_cells = [cell for cell in cells if cell["kind"] == "flop"]
        described += len(flop_cells)
        if chain["scan_in"] != f"scan_in[{index}]" or chain["scan_out"] != f"scan_out[{index}]":
            problems.append(f"runs from {chain['scan_in']} to {chain['scan_out']}")
        if chain["length"] != len(flop_cells):
            problems.append(f"has {len(flop_cells)} flops and length {chain['length']}")
        for segment in chain["segments"]:
            if segment["length"] != segment["flops"]:
                problems.append(f"has a {segment['clock']} segment of {segment['flops']} flops and length {segment['length']}")
        previous = f"port {chain['scan_in']}"
        for cell in cells:
            name = cell["name"]
            instance = netlist.instances.get(name)
            if instance is None:
                problems.append(f"names {name}, which the netlist does not hold")
                previous = None
                continue
            if instance["master"] != cell["master"]:
                problems.append(f"gives {name} as {cell['master']}, the netlist as {instance['master']}")
            scan_pin, output = ("SI", "QN") if cell["kind"] == "flop" else ("D", "Q")
            found = source(name, scan_pin)
            if previous is not None and found != previous:
                problems.append(f"{name}/{scan_pin} comes from {found}, not {previous}")
            clock = source(name, "CLK", through_gates=True)
            if clock != f"port {cell['clock']}":
                problems.append(f"{name}/CLK comes from {clock}, not port {cell['clock']}")
            if cell["kind"] == "flop":
                found = source(name, "SE")
                if found != f"port {enable}":
                    problems.append(f"{name}/SE comes from {found}, not port {enable}")
            previous = f"{name}/{output}"
        found = scan_out_source(chain["scan_out"])
        if previous is not None and found != previous:
            problems.append(f"{chain['scan_out']} comes from {found}, not {previous}")
        for problem in problems[:5]:
            failures.append(f"chain {index} {problem}")
        if len(problems) > 5:
            failures.append(f"chain {index} has {len(problems) - 5} more problems")
    if described != expected_flops:
        failures.append(f"the chains hold {described} flops, the block {expected_flops}")

    for failure in failures[:200]:
        print(f"FAIL {failure}")
    if len(failures) > 200:
        print(f"FAIL and {len(failures) - 200} more")
    if failures:
        print(f"{CHECK}: {len(failures)} failures in {arguments.netlist}")
        return 1
    print(f"{CHECK}: {len(netlist.instances)} instances and {flops} flops as in the block less taps and fill, "
          f"{len(scan['chains'])} chains of {described} flops with {enable} at {value} connected in {arguments.netlist}")
    return 0


if __name__ == "__main__":
    raise SystemExit(main())
