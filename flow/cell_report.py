# Tabulates cell counts by kind and threshold flavour
import re
import sys

KINDS = [
    ("macro", r"^fake"),
    ("scan flop", r"^SDF"),
    ("flop", r"^DFF"),
    ("latch", r"^(DLL|DHL)"),
    ("clock gate", r"^ICG"),
    ("tap", r"^TAPCELL"),
    ("tie", r"^TIE"),
    ("buffer", r"^BUF"),
    ("inverter", r"^INV"),
    ("delay", r"^HB"),
    ("filler", r"^(FILLER|DECAP)"),
]
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


def kind_of(master):
    for kind, pattern in KINDS:
        if re.match(pattern, master):
            return kind
    return "logic"


def flavour_of(master):
    found = re.search(r"_ASAP7_75t_(SL|R|L)$", master)
    return FLAVOURS[found.group(1)] if found else "none"


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: cell_report.py COUNTS TITLE")
    counts = {}
    pattern = re.compile(r"^\s*(\d+)\s+(?:[-\d.eE+]+\s+)?(\w+)\s*$")
    with open(sys.argv[1]) as handle:
        for line in handle:
            found = pattern.match(line)
            if found and ("_ASAP7_75t_" in found.group(2) or found.group(2).startswith("fake")):
                counts[found.group(2)] = counts.get(found.group(2), 0) + int(found.group(1))
    if not counts:
        sys.exit(f"cell_report: no cell counts in {sys.argv[1]}")
    flavours = ["RVT", "LVT", "SLVT", "none"]
    table = {}
    for master, count in counts.items():
        row = table.setdefault(kind_of(master), dict.fromkeys(flavours, 0))
        row[flavour_of(master)] += count
    total = dict.fromkeys(flavours, 0)
    print(sys.argv[2])
    print(f"{'kind':<12}" + "".join(f"{name:>9}" for name in flavours) + f"{'total':>9}")
    for kind in [kind for kind, _ in KINDS] + ["logic"]:
        if kind not in table:
            continue
        row = table[kind]
        for name in flavours:
            total[name] += row[name]
        print(f"{kind:<12}" + "".join(f"{row[name]:>9}" for name in flavours) + f"{sum(row.values()):>9}")
    cells = sum(total.values())
    print(f"{'total':<12}" + "".join(f"{total[name]:>9}" for name in flavours) + f"{cells:>9}")
    # Taps, fillers and decaps come in one flavour whatever the logic needs,
    # so they stay out of the shares, as in flow/check_vt.tcl.
    shared = {name: total[name] - sum(table.get(kind, {}).get(name, 0) for kind in ("tap", "filler"))
              for name in flavours[:3]}
    standard = sum(shared.values())
    if standard == 0:
        sys.exit(f"cell_report: no standard cells in {sys.argv[1]}")
    share = {name: 100.0 * shared[name] / standard for name in flavours[:3]}
    print("share of standard cells without taps and fillers: "
          + ", ".join(f"{name} {share[name]:.2f}%" for name in flavours[:3]))


if __name__ == "__main__":
    main()
