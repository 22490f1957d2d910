#!/usr/bin/env python3
"""Level-by-level reading of the core_clk tree from tree_levels.tcl's table and the block's DEF."""
import argparse
import re
import statistics
from collections import defaultdict

LEVELS = [
    ("root", r"^clk_root_buffer"),
    ("trunk", r"^clk_trunk_buffer"),
    ("first level", r"^clk_h1_buffer"),
    ("second level", r"^clk_h2_buffer"),
    ("tap", r"^clk_tap_buffer"),
    ("sub-tap", r"^clk_sub_buffer"),
    ("leaf buffer", r"^clk_leaf_buffer"),
    ("gate clone", r"_leaf_\d+$"),
]


def level_of(name):
    for label, pattern in LEVELS:
        if re.search(pattern, name):
            return label
    return "other"


def read_table(path):
    rows = []
    source = ""
    with open(path) as handle:
        for line in handle:
            if line.startswith("# parasitics:"):
                source = line.split(":", 1)[1].strip()
                continue
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "kind":
                header = fields
                continue
            rows.append(dict(zip(header, fields)))
    return source, rows


def read_wires(def_path, wanted):
    """Routed length per layer (um) of each wanted net."""
    lengths = defaultdict(lambda: defaultdict(float))
    units = 1000.0
    in_nets = False
    current = None
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if line.startswith("NETS "):
                in_nets = True
                continue
            if not in_nets:
                continue
            if line.startswith("END NETS"):
                break
            stripped = line.strip()
            if stripped.startswith("- "):
                name = stripped.split()[1]
                current = name if name in wanted else None
                continue
            if current is None:
                continue
            match = re.match(r"^(?:\+ ROUTED|NEW)\s+(\S+)(.*)$", stripped)
            if not match:
                continue
            layer, rest = match.groups()
            points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", rest)
            last = None
            for x_text, y_text in points:
                x = last[0] if x_text == "*" else float(x_text)
                y = last[1] if y_text == "*" else float(y_text)
                if last is not None:
                    lengths[current][layer] += (abs(x - last[0]) + abs(y - last[1])) / units
                last = (x, y)
    return lengths


def spanning_length(points):
    """Rectilinear minimum spanning tree length of the pin places (um)."""
    if len(points) < 2:
        return 0.0
    inside = {0}
    best = {i: abs(points[i][0] - points[0][0]) + abs(points[i][1] - points[0][1]) for i in range(1, len(points))}
    total = 0.0
    while best:
        nearest = min(best, key=best.get)
        total += best.pop(nearest)
        inside.add(nearest)
        for i in best:
            best[i] = min(best[i], abs(points[i][0] - points[nearest][0]) + abs(points[i][1] - points[nearest][1]))
    return total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table")
    parser.add_argument("--def", dest="def_path")
    parser.add_argument("--share", type=float, default=0.01)
    args = parser.parse_args()

    source, rows = read_table(args.table)
    cells = {row["net"]: row for row in rows if row["kind"] == "cell"}
    sinks = [row for row in rows if row["kind"] in ("flop", "sram") and "diode" not in row["master"]]
    for row in rows:
        row["level"] = level_of(row["inst"])
    print(f"parasitics: {source}")

    def chain(sink):
        levels = []
        net = sink["in_net"]
        while net in cells:
            driver = cells[net]
            levels.append(driver)
            net = driver["in_net"]
        return list(reversed(levels))

    arrivals = sorted(sinks, key=lambda row: float(row["in_arrival"]))
    times = [float(row["in_arrival"]) for row in arrivals]
    print(f"sinks {len(times)}: min {times[0]:.3f} mean {statistics.mean(times):.3f} max {times[-1]:.3f} skew {times[-1] - times[0]:.3f} ns")
    count = max(1, round(len(arrivals) * args.share))
    groups = {"earliest": arrivals[:count], "latest": arrivals[-count:]}

    # per level along the chains of each group
    print(f"\nchains of the earliest and latest {count} sinks, means per level (ns, fF)")
    print(f"{'group':9} {'level':13} {'cell':22} {'fanout':>6} {'pins':>6} {'wire':>6} {'slew in':>7} {'wire dl':>7} {'cell dl':>7} {'arrives':>7}")
    for group, members in groups.items():
        per_level = defaultdict(list)
        leaf_kinds = defaultdict(int)
        for sink in members:
            parent_out = 0.0
            for driver in chain(sink):
                per_level[driver["level"]].append((driver, float(driver["in_arrival"]) - parent_out))
                parent_out = float(driver["out_arrival"])
            per_level["register pin"].append((sink, float(sink["in_arrival"]) - parent_out))
            kind = chain(sink)[-1]["level"] if chain(sink) else "none"
            leaf_kinds[kind if sink["kind"] == "flop" else "sram " + kind] += 1
        for level in [label for label, _ in LEVELS] + ["register pin"]:
            if level not in per_level:
                continue
            entries = per_level[level]
            drivers = [entry[0] for entry in entries]
            masters = sorted({driver["master"].replace("sky130_fd_sc_hd__", "") for driver in drivers})
            wire_delay = statistics.mean(entry[1] for entry in entries)
            slew = statistics.mean(float(driver["in_slew"]) for driver in drivers)
            arrive = statistics.mean(float(driver["in_arrival"]) for driver in drivers)
            if level == "register pin":
                print(f"{group:9} {level:13} {'':22} {'':>6} {'':>6} {'':>6} {slew:7.3f} {wire_delay:7.3f} {'':>7} {arrive:7.3f}")
                continue
            fanout = statistics.mean(int(driver["fanout"]) for driver in drivers)
            pins = statistics.mean(float(driver["pin_cap"]) for driver in drivers) * 1000
            wire = statistics.mean(float(driver["wire_cap"]) for driver in drivers) * 1000
            delay = statistics.mean(float(driver["out_arrival"]) - float(driver["in_arrival"]) for driver in drivers)
            print(f"{group:9} {level:13} {','.join(masters)[:22]:22} {fanout:6.1f} {pins:6.0f} {wire:6.0f} {slew:7.3f} {wire_delay:7.3f} {delay:7.3f} {arrive:7.3f}")
        print(f"{group:9} leaf kinds: " + ", ".join(f"{kind} {number}" for kind, number in sorted(leaf_kinds.items())))
        drivers = defaultdict(int)
        for sink in members:
            for driver in chain(sink):
                if driver["level"] == "tap":
                    drivers[driver["inst"]] += 1
        print(f"{group:9} taps: " + ", ".join(f"{name} {number}" for name, number in sorted(drivers.items(), key=lambda item: -item[1])[:6]))

    # every cell of each level
    print("\nevery driver by level (ns, fF)")
    print(f"{'level':13} {'count':>5} {'fanout':>11} {'load':>11} {'delay':>11} {'out slew':>11}")
    by_level = defaultdict(list)
    for row in rows:
        if row["kind"] == "cell":
            by_level[row["level"]].append(row)
    for level in [label for label, _ in LEVELS]:
        drivers = by_level.get(level, [])
        if not drivers:
            continue
        fanouts = [int(driver["fanout"]) for driver in drivers]
        loads = [(float(driver["pin_cap"]) + float(driver["wire_cap"])) * 1000 for driver in drivers]
        delays = [float(driver["out_arrival"]) - float(driver["in_arrival"]) for driver in drivers]
        slews = [float(driver["out_slew"]) for driver in drivers]
        print(f"{level:13} {len(drivers):5d} {min(fanouts):4d} to {max(fanouts):3d} {min(loads):4.0f} to {max(loads):4.0f}"
              f" {min(delays):.3f}-{max(delays):.3f} {min(slews):.3f}-{max(slews):.3f}")

    # wires
    if args.def_path:
        places = {row["inst"]: (float(row["x"]), float(row["y"])) for row in rows}
        loads_of = defaultdict(list)
        for row in rows:
            loads_of[row["in_net"]].append(places[row["inst"]])
        wanted = {row["net"] for row in rows if row["kind"] == "cell"}
        lengths = read_wires(args.def_path, wanted)
        print("\nwires by level: routed length per layer (um, sum over the level's nets) and against the spanning length")
        layers = ["met1", "met2", "met3", "met4", "met5"]
        print(f"{'level':13} " + " ".join(f"{layer:>8}" for layer in layers) + f" {'routed':>8} {'spanning':>8} {'ratio':>6}")
        for level in [label for label, _ in LEVELS]:
            drivers = by_level.get(level, [])
            if not drivers:
                continue
            split = defaultdict(float)
            spanning = 0.0
            for driver in drivers:
                for layer, length in lengths.get(driver["net"], {}).items():
                    split[layer] += length
                spanning += spanning_length([places[driver["inst"]]] + loads_of[driver["net"]])
            routed = sum(split.values())
            ratio = routed / spanning if spanning else 0.0
            print(f"{level:13} " + " ".join(f"{split.get(layer, 0.0):8.0f}" for layer in layers) + f" {routed:8.0f} {spanning:8.0f} {ratio:6.2f}")


if __name__ == "__main__":
    main()
