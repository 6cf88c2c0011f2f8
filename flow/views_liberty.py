#!/usr/bin/env python3
"""Writes the hand-off Liberty view from write_timing_model's model and the block figures of the same session."""
import argparse
import gzip
import re
import sys

SCRIPT = "views_liberty"

# write_timing_model's arcs must come back from the session's figures without
# the derates within this, or the figures measure something else
AGREEMENT_PS = 0.5

# Clock pin attributes: the mean register arrival after the pin, and the
# late and early arrival of the register that sign-off counts the port
# budgets from
CLOCK_ATTRIBUTES = ("mean_clock_arrival", "budget_reference_late", "budget_reference_early")


class Refused(Exception):
    pass


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    try:
        with opener(path, "rt") as handle:
            return handle.read()
    except OSError as error:
        raise Refused(f"cannot read {path}: {error}")


def indent_of(line):
    return line[:len(line) - len(line.lstrip())]


# Figures from views.tcl, in ps from each port's source
def read_figures(path):
    figures = {"source": None, "clock": {}, "supply": {}, "driver": {}, "drive": {}, "arc": {}}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        fields = line.split("\t")
        try:
            kind = fields[0]
            if kind == "source" and len(fields) == 4:
                figures["source"] = fields[1:]
            elif kind == "clock" and len(fields) == 5:
                figures["clock"][fields[1]] = tuple(float(field) for field in fields[2:])
            elif kind == "supply" and len(fields) == 3 and fields[2] in ("POWER", "GROUND"):
                figures["supply"][fields[1]] = fields[2]
            elif kind == "driver" and len(fields) == 5:
                figures["driver"][fields[1]] = (fields[2], fields[3], float(fields[4]))
            elif kind == "drive" and len(fields) == 4:
                figures["drive"][fields[1]] = {"rise": float(fields[2]), "fall": float(fields[3])}
            elif kind in ("input", "output") and len(fields) == 7:
                key = tuple(fields[1:5])
                if key in figures["arc"]:
                    raise ValueError
                figures["arc"][key] = (float(fields[5]), float(fields[6]))
            else:
                raise ValueError
        except ValueError:
            raise Refused(f"{path}:{number}: cannot parse {line!r}")
    if figures["source"] is None or not figures["arc"] or not figures["clock"] \
            or sorted(figures["supply"].values()) != ["GROUND", "POWER"]:
        raise Refused(f"{path} lacks its source line, its arcs, its clocks or its two supplies")
    return figures


# Cell derates of the signed-off constraints, the ones for every cell
def read_derates(path):
    found = {}
    for line in read_text(path).splitlines():
        match = re.fullmatch(r"set_timing_derate -(early|late) -cell_delay ([0-9.]+)", line.strip())
        if match:
            if match.group(1) in found:
                raise Refused(f"{path} sets the {match.group(1)} cell derate twice")
            found[match.group(1)] = float(match.group(2))
    if set(found) != {"early", "late"}:
        raise Refused(f"{path} has no early and late cell derate for the whole block")
    return found


# Output limits from the kit
# The SIMPLE libraries allow 4000 ps of transition and the others 320 ps, and
# the tightest applies at the block's pins as anywhere else.
def read_kit(paths, drivers):
    wanted = {(cell, pin) for cell, pin, _ in drivers.values()}
    limits = {}
    transitions = set()
    for path in paths:
        cell = pin = None
        for line in read_text(path).splitlines():
            match = re.match(r"\s*(cell|pin)\s*\(\s*\"?([^\")\s]+)\"?\s*\)\s*\{", line)
            if match:
                if match.group(1) == "cell":
                    cell, pin = match.group(2), None
                else:
                    pin = match.group(2)
                continue
            match = re.match(r"\s*max_capacitance\s*:\s*([0-9.]+)", line)
            if match and (cell, pin) in wanted:
                limits[(cell, pin)] = float(match.group(1))
            match = re.match(r"\s*default_max_transition\s*:\s*([0-9.]+)", line)
            if match:
                transitions.add(float(match.group(1)))
    missing = sorted(f"{cell}/{pin}" for cell, pin in wanted - set(limits))
    if missing:
        raise Refused(f"no max_capacitance in the kit for {', '.join(missing)}")
    if not transitions:
        raise Refused("the kit's libraries give no transition limit")
    return limits, min(transitions)


def numbers(text):
    return [float(value) for value in text.split(",")]


def interpolate(axis, values, x):
    for index in range(len(axis) - 1):
        if x <= axis[index + 1] or index == len(axis) - 2:
            low, high = axis[index], axis[index + 1]
            return values[index] + (values[index + 1] - values[index]) * (x - low) / (high - low)
    return values[0]


# One timing group of a pin, as lines
class Timing:
    def __init__(self, pin, lines):
        self.pin = pin
        self.lines = lines
        text = "\n".join(lines)
        related = re.search(r'related_pin : "([^"]+)";', text)
        kind = re.search(r"timing_type : (\w+);", text)
        self.clock = related.group(1) if related else None
        self.kind = kind.group(1) if kind else None

    def values(self, table):
        text = "\n".join(self.lines)
        match = re.search(table + r'\([^)]*\) \{\s*(?:index_1\("([^"]+)"\);\s*)?values\("([^"]+)"\);', text)
        if not match:
            raise Refused(f"pin {self.pin}: the {self.kind} arc has no {table}")
        return (numbers(match.group(1)) if match.group(1) else None), numbers(match.group(2))

    # Each named table moved by its own amount
    def moved(self, shifts, earliest=False):
        lines = []
        table = None
        for line in self.lines:
            match = re.match(r"\s*(\w+)\(", line)
            if match and match.group(1) in shifts:
                table = match.group(1)
            elif table and "values(" in line:
                values = numbers(re.search(r'values\("([^"]+)"\)', line).group(1))
                text = ",".join(f"{value + shifts[table]:.5f}" for value in values)
                line = re.sub(r'values\("[^"]+"\)', f'values("{text}")', line)
                table = None
            lines.append(line)
        # OpenSTA keeps one of two timing groups that match in pins, type and
        # conditions, so the earliest arc carries an always-true SDF condition
        # to stay apart from the latest.
        if earliest:
            indent = indent_of(lines[1])
            lines[1:1] = [f"{indent}min_delay_flag : true;", f"{indent}sdf_cond : \"1'b1\";"]
        return lines


class Rewriter:
    def __init__(self, figures, derates, limits, max_transition):
        self.figures = figures
        self.late = derates["late"]
        self.early = derates["early"]
        self.limits = limits
        self.max_transition = max_transition
        self.used = set()
        self.clocks_written = set()
        self.comment = self.cell = None
        self.margins = []
        self.disagreements = []

    def figure(self, key, model=None):
        if key not in self.figures["arc"]:
            raise Refused(f"no block figure for {' '.join(key)}")
        self.used.add(key)
        nominal, derated = self.figures["arc"][key]
        if model is not None and abs(model - nominal) > AGREEMENT_PS:
            self.disagreements.append(f"{' '.join(key)}: write_timing_model {model:.2f} ps, the session {nominal:.2f} ps")
        return nominal, derated

    def drive(self, port, transition):
        if port not in self.figures["drive"]:
            raise Refused(f"no drive delay for {port}")
        return self.figures["drive"][port][transition]

    def driver(self, pin):
        if pin not in self.figures["driver"]:
            raise Refused(f"no driver figure for output {pin}")
        return self.figures["driver"][pin]

    # Setup and hold: the block's derated margin, less the top's own drive
    # delays, derated as the top derates them
    def check_arc(self, timing):
        check = {"setup_rising": "setup", "hold_rising": "hold"}[timing.kind]
        clock = self.drive(timing.clock, "rise")
        shifts = {}
        for transition in ("rise", "fall"):
            table = f"{transition}_constraint"
            _, values = timing.values(table)
            data = self.drive(timing.pin, transition)
            nominal, margin = self.figure((timing.pin, timing.clock, check, transition), values[0])
            self.margins.append(margin - nominal)
            if check == "setup":
                margin += self.early * clock - self.late * data
            else:
                margin += self.early * data - self.late * clock
            shifts[table] = margin - values[0]
        return [timing.moved(shifts)]

    # Clock-to-output: the latest and the earliest path, each in nominal
    # terms, so that the top's derate gives the block's own figure. The
    # tables keep write_timing_model's load dependence.
    def output_arc(self, timing):
        capacitance = self.driver(timing.pin)[2]
        clock = self.drive(timing.clock, "rise")
        late, early = {}, {}
        for transition in ("rise", "fall"):
            table = f"cell_{transition}"
            axis, values = timing.values(table)
            own = interpolate(axis, values, capacitance)
            _, latest = self.figure((timing.pin, timing.clock, "late", transition), own)
            _, earliest = self.figure((timing.pin, timing.clock, "early", transition))
            late[table] = (latest - self.late * clock) / self.late - own
            early[table] = (earliest - self.early * clock) / self.early - own
        return [timing.moved(late), timing.moved(early, earliest=True)]

    # Clock tree paths: nominal, less the top's drive delay
    def tree_arc(self, timing):
        return [timing.moved({f"cell_{transition}": -self.drive(timing.pin, transition)
                              for transition in ("rise", "fall")})]

    def timing(self, timing):
        if timing.kind in ("min_clock_tree_path", "max_clock_tree_path"):
            return self.tree_arc(timing)
        if timing.kind in ("setup_rising", "hold_rising"):
            return self.check_arc(timing)
        if timing.kind == "rising_edge":
            return self.output_arc(timing)
        raise Refused(f"pin {timing.pin}: no rule for a {timing.kind} arc")

    def supply(self, use):
        return next(name for name, kind in self.figures["supply"].items() if kind == use)

    def pin_attributes(self, pin, direction, indent):
        lines = [f"{indent}related_power_pin : {self.supply('POWER')};",
                 f"{indent}related_ground_pin : {self.supply('GROUND')};",
                 f"{indent}max_transition : {self.max_transition:g};"]
        if direction == "output":
            cell, driver_pin, capacitance = self.driver(pin)
            lines.append(f"{indent}max_capacitance : {self.limits[(cell, driver_pin)] - capacitance:.4f};")
        if pin in self.figures["clock"]:
            self.clocks_written.add(pin)
            mean, latest, earliest = self.figures["clock"][pin]
            drive = self.drive(pin, "rise")
            values = (mean - drive * (self.late + self.early) / 2, latest - self.late * drive,
                      earliest - self.early * drive)
            lines += [f"{indent}{name} : {value:.5f};" for name, value in zip(CLOCK_ATTRIBUTES, values)]
        return lines

    def rewrite(self, text):
        source = text.splitlines()
        output = []
        index = 0
        while index < len(source):
            line = source[index]
            stripped = line.strip()
            indent = indent_of(line)

            # Library header
            if stripped.startswith("comment ") and self.cell is None:
                self.comment = len(output)
            match = re.match(r"nom_voltage\s*:\s*([0-9.]+);", stripped)
            if match:
                output += [line, ""]
                for name, use in sorted(self.figures["supply"].items()):
                    output.append(f"{indent}voltage_map ({name}, {match.group(1) if use == 'POWER' else 0});")
                output.append(f"{indent}define (min_delay_flag, timing, boolean);")
                output += [f"{indent}define ({name}, pin, float);" for name in CLOCK_ATTRIBUTES]
                index += 1
                continue
            match = re.match(r'cell\s*\("([^"]+)"\)', stripped)
            if match:
                self.cell = match.group(1)

            # Pins, with the supplies as power and ground pins
            match = re.match(r'pin\("([^"]+)"\) \{$', stripped)
            if match:
                pin = match.group(1)
                end = self.closing(source, index)
                if pin in self.figures["supply"]:
                    kind = "primary_power" if self.figures["supply"][pin] == "POWER" else "primary_ground"
                    output += [f'{indent}pg_pin("{pin}") {{', f"{indent}  pg_type : {kind};",
                               f'{indent}  voltage_name : "{pin}";', f"{indent}}}"]
                else:
                    output += self.rewrite_pin(pin, source[index:end + 1])
                index = end + 1
                continue
            output.append(line)
            index += 1
        if self.comment is None or self.cell is None:
            raise Refused("the model has no comment or no cell")
        return output

    @staticmethod
    def closing(lines, start):
        depth = 0
        for index in range(start, len(lines)):
            depth += lines[index].count("{") - lines[index].count("}")
            if depth == 0:
                return index
        raise Refused(f"unbalanced braces from line {start + 1} of the model")

    def rewrite_pin(self, pin, lines):
        output = []
        index = 0
        direction = None
        while index < len(lines):
            line = lines[index]
            stripped = line.strip()
            match = re.match(r"direction : (\w+);", stripped)
            if match:
                direction = match.group(1)
                output.append(line)
                output += self.pin_attributes(pin, direction, indent_of(line))
                index += 1
                continue
            if stripped == "timing() {":
                end = self.closing(lines, index)
                for group in self.timing(Timing(pin, lines[index:end + 1])):
                    output += group
                index = end + 1
                continue
            output.append(line)
            index += 1
        if direction is None:
            raise Refused(f"pin {pin} has no direction")
        return output


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--model", required=True, help="write_timing_model's Liberty")
    parser.add_argument("--figures", required=True, help="block figures written by views.tcl")
    parser.add_argument("--constraints", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("libraries", nargs="+", help="the kit's standard cell Liberty files of the session")
    arguments = parser.parse_args()
    try:
        figures = read_figures(arguments.figures)
        database, parasitics, corner = figures["source"]
        if corner != arguments.corner:
            raise Refused(f"{arguments.figures} is for {corner}, not {arguments.corner}")
        derates = read_derates(arguments.constraints)
        limits, max_transition = read_kit(arguments.libraries, figures["driver"])
        rewriter = Rewriter(figures, derates, limits, max_transition)
        lines = rewriter.rewrite(read_text(arguments.model))
        missing = sorted(set(figures["clock"]) - rewriter.clocks_written)
        if missing:
            raise Refused(f"the model has no pin for clock {missing[0]}")
        unused = sorted(" ".join(key) for key in set(figures["arc"]) - rewriter.used)
        if unused:
            raise Refused(f"{len(unused)} block figures have no arc in the model, first {unused[0]}")
        for line in rewriter.disagreements[:10]:
            print(f"{SCRIPT}: {line}")
        if rewriter.disagreements:
            raise Refused(f"{len(rewriter.disagreements)} arcs of write_timing_model differ from the session's "
                          f"figures without the derates by more than {AGREEMENT_PS} ps")
    except Refused as error:
        print(f"{SCRIPT}: {error}")
        sys.exit(2)

    low, high = min(rewriter.margins), max(rewriter.margins)
    line = lines[rewriter.comment]
    lines[rewriter.comment] = (f'{indent_of(line)}comment : "Generated. Setup and hold carry the block\'s derate, '
                               f'{low:.1f} to {high:.1f} ps of margin.";')
    header = [
        "/*",
        f" * {rewriter.cell} at {corner.upper()}, generated by flow/views.tcl with flow/views_liberty.py",
        f" * from {database}",
        f" * and {parasitics}.",
        " *",
        " * Generated margin",
        " * write_timing_model times the block without the derates of its",
        f" * constraints ({derates['early']:g} early, {derates['late']:g} late). Every setup and hold value",
        " * here is the block's derated margin from the same session instead, which",
        f" * adds {low:.1f} to {high:.1f} ps. The check arcs hold the derate themselves, and the",
        " * top's derate does not apply to them. Clock-to-output and clock tree",
        " * tables are in nominal terms, for the top to derate as it derates its own",
        " * cells. Each output has an arc for its latest path and one, with",
        " * min_delay_flag, for its earliest.",
        " *",
        " * The block was timed with its signed-off driving cell on every input.",
        " * Each figure counts from the pin, less that cell's delay into the pin's",
        " * capacitance, which the top adds back.",
        " *",
        " * mean_clock_arrival is the mean register arrival after the clock pin.",
        " * budget_reference_late and budget_reference_early are the late and early",
        " * arrival of the register that sign-off counts the port budgets from.",
        " */",
    ]
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(header + lines) + "\n")
    print(f"{SCRIPT}: {arguments.output} written, the derate adds {low:.1f} to {high:.1f} ps to setup and hold")


if __name__ == "__main__":
    main()
