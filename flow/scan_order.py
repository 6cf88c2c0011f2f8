# Orders the scan flops into balanced chains by placement
import math
import sys

LOCKUP = "scan_lockup"


def read_input(path):
    flops, ports = [], {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "flop":
                flops.append({"name": fields[1], "x": float(fields[2]), "y": float(fields[3]), "domain": fields[4],
                              "leaf": fields[5] if len(fields) > 5 else None})
            elif fields[0] == "port":
                ports[fields[1]] = (float(fields[2]), float(fields[3]))
            else:
                sys.exit(f"scan_order: unknown line {line.strip()!r}")
    return flops, ports


# A synchronizer's first stage is followed by its own second stage, so that
# no chain taps a metastable node into another flop or an output.
def units_of(flops):
    by_name = {flop["name"]: flop for flop in flops}
    seconds = {}
    for flop in flops:
        head, found, _ = flop["name"].rpartition("second_stage")
        if found:
            seconds.setdefault(head, []).append(flop["name"])
    units, taken = [], set()
    for flop in flops:
        if flop["name"] in taken:
            continue
        head, found, _ = flop["name"].rpartition("first_stage")
        partners = seconds.get(head, []) if found else []
        if found and len(partners) != 1:
            sys.exit(f"scan_order: {flop['name']} has {len(partners)} second stages")
        members = [flop["name"]] + partners
        taken.update(members)
        units.append({"members": members, "x": flop["x"], "y": flop["y"], "domain": flop["domain"],
                      "leaf": flop["leaf"]})
    for unit in units:
        if any(by_name[name]["domain"] != unit["domain"] for name in unit["members"]):
            sys.exit(f"scan_order: synchronizer {unit['members']} spans two domains")
    return units


def fill(units, sizes):
    groups, queue = [], list(units)
    for size in sizes:
        group, count = [], 0
        while count < size:
            if not queue:
                sys.exit("scan_order: ran out of flops while filling chains")
            pick = 0
            if count + len(queue[0]["members"]) > size:
                pick = next((i for i, unit in enumerate(queue) if len(unit["members"]) <= size - count), None)
                if pick is None:
                    sys.exit("scan_order: cannot balance the chains around a synchronizer pair")
            unit = queue.pop(pick)
            group.append(unit)
            count += len(unit["members"])
        groups.append(group)
    if queue:
        sys.exit("scan_order: flops left over after filling chains")
    return groups


def serpentine(group, start, finish):
    if not group:
        return []
    middle = sorted(unit["x"] for unit in group)[len(group) // 2]
    west = [unit for unit in group if unit["x"] < middle]
    east = [unit for unit in group if unit["x"] >= middle]
    up, down = (west, east) if start[0] <= finish[0] else (east, west)
    return sorted(up, key=lambda unit: unit["y"]) + sorted(down, key=lambda unit: -unit["y"])


def nearest_first(group, start):
    ordered, here, rest = [], start, list(group)
    while rest:
        unit = min(rest, key=lambda unit: math.hypot(unit["x"] - here[0], unit["y"] - here[1]))
        rest.remove(unit)
        ordered.append(unit)
        here = (unit["x"], unit["y"])
    return ordered


# Clock tree order
# Once the tree is built, each flop carries the path of tree nets from the
# root to its leaf. Sorted by that path, the flops of one leaf sit together
# and neighbouring leaves share most of their clock path, so few links cross
# leaves and those that do see little skew or derate. Within a leaf the
# flops are taken nearest first.
def by_leaf(units):
    leaves = {}
    for unit in units:
        leaves.setdefault(unit["leaf"], []).append(unit)
    ordered = []
    for leaf in sorted(leaves):
        here = (ordered[-1]["x"], ordered[-1]["y"]) if ordered else (0.0, 0.0)
        ordered += nearest_first(leaves[leaf], here)
    return ordered


def cut(units, sizes):
    groups, start = [], 0
    for size in sizes:
        groups.append(units[start:start + size])
        start += size
    return groups


def centre(group):
    return sum(unit["x"] for unit in group) / max(1, len(group))


def tree_groups(compute, by_pin, targets):
    ordered = by_leaf(compute)
    chain_order = list(by_pin)
    for _ in range(3):
        sizes = [targets[by_pin.index(index)] for index in chain_order]
        groups = fill(ordered, sizes)
        ranked = sorted(range(len(groups)), key=lambda position: centre(groups[position]))
        placed = [None] * len(groups)
        for rank, position in enumerate(ranked):
            placed[position] = by_pin[rank]
        if placed == chain_order:
            break
        chain_order = placed
    sizes = [targets[by_pin.index(index)] for index in chain_order]
    return dict(zip(chain_order, fill(ordered, sizes)))


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: scan_order.py FLOPS CHAINS ORDER")
    flops, ports = read_input(sys.argv[1])
    chains = int(sys.argv[2])
    for index in range(chains):
        for port in (f"scan_in[{index}]", f"scan_out[{index}]"):
            if port not in ports:
                sys.exit(f"scan_order: port {port} is missing")
    units = units_of(flops)
    ring = [unit for unit in units if unit["domain"] == "ring"]
    compute = [unit for unit in units if unit["domain"] == "compute"]
    if len(ring) + len(compute) != len(units):
        sys.exit("scan_order: a flop belongs to neither clock domain")

    total = len(flops)
    by_pin = sorted(range(chains), key=lambda index: ports[f"scan_in[{index}]"][0])
    sizes = {index: total // chains + (1 if rank < total % chains else 0) for rank, index in enumerate(by_pin)}
    ring_size = sum(len(unit["members"]) for unit in ring)
    ring_chain = None
    if ring:
        centre = (sum(unit["x"] for unit in ring) / len(ring), sum(unit["y"] for unit in ring) / len(ring))
        ring_chain = min(range(chains), key=lambda index: math.hypot(ports[f"scan_in[{index}]"][0] - centre[0],
                                                                      ports[f"scan_in[{index}]"][1] - centre[1]))
        if ring_size > sizes[ring_chain]:
            sys.exit(f"scan_order: {ring_size} ring flops do not fit in one chain of {sizes[ring_chain]}")

    targets = [sizes[index] - (ring_size if index == ring_chain else 0) for index in by_pin]
    tree = all(unit["leaf"] is not None for unit in compute)
    if any(unit["leaf"] is not None for unit in compute) and not tree:
        sys.exit("scan_order: some flops have a clock leaf and some do not")
    if tree:
        groups = tree_groups(compute, by_pin, targets)
    else:
        compute.sort(key=lambda unit: (unit["x"], unit["y"]))
        groups = dict(zip(by_pin, fill(compute, targets)))

    lengths = {}
    with open(sys.argv[3], "w") as handle:
        for index in range(chains):
            start, finish = ports[f"scan_in[{index}]"], ports[f"scan_out[{index}]"]
            if index == ring_chain:
                order = nearest_first(ring, start)
                last = order[-1]
                order += [{"members": [LOCKUP]}]
                order += groups[index] if tree else serpentine(groups[index], (last["x"], last["y"]), finish)
            else:
                order = groups[index] if tree else serpentine(groups[index], start, finish)
            names = [name for unit in order for name in unit["members"]]
            for position, name in enumerate(names):
                handle.write(f"{index}\t{position}\t{name}\n")
            lengths[index] = len([name for name in names if name != LOCKUP])
    print(f"{total} scan flops in {chains} chains of {min(lengths.values())} to {max(lengths.values())}"
          + (", in clock tree order" if tree else ", in placement order"))
    if tree:
        changes = sum(1 for index in range(chains) for first, second in zip(groups[index], groups[index][1:])
                      if first["leaf"] != second["leaf"])
        print(f"links between two clock leaves: {changes}")
    pairs = sum(1 for unit in units if len(unit["members"]) == 2)
    print(f"{pairs} synchronizers kept as first and second stage in a row")
    if ring_chain is not None:
        print(f"chain {ring_chain}: {ring_size} ring_clk flops, then {LOCKUP}, then {lengths[ring_chain] - ring_size} clk flops")
    for index in range(chains):
        print(f"chain {index}: {lengths[index]} flops")


if __name__ == "__main__":
    main()
