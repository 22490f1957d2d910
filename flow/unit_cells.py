"""Cells, area and flip-flops of each unit of a hierarchical netlist."""
import re
import sys
from collections import Counter, defaultdict

KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}
INSTANCE = re.compile(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\($")


def liberty_cells(path):
    areas = {}
    flops = set()
    name = None
    for line in open(path):
        match = re.match(r'\s*cell\s*\(\s*"?([\w]+)"?\s*\)', line)
        if match:
            name = match.group(1)
            continue
        match = re.match(r"\s*area\s*:\s*([\d.]+)", line)
        if match and name and name not in areas:
            areas[name] = float(match.group(1))
        if name and re.match(r"\s*ff\s*\(", line):
            flops.add(name)
    return areas, flops


def modules(path):
    found = defaultdict(list)
    current = None
    for line in open(path):
        match = re.match(r"\s*module\s+(\\\S+|[\w$]+)", line)
        if match:
            current = match.group(1).lstrip("\\")
            found[current]
            continue
        match = INSTANCE.match(line)
        if match and current and match.group(1) not in KEYWORDS:
            found[current].append((match.group(1).lstrip("\\"), match.group(2).lstrip("\\")))
    return found


def main():
    netlist, liberty = sys.argv[1], sys.argv[2]
    areas, flops = liberty_cells(liberty)
    tree = modules(netlist)
    totals = {}

    def total(module):
        if module in totals:
            return totals[module]
        count = Counter()
        for kind, _ in tree[module]:
            if kind in tree:
                count.update(total(kind))
            elif kind in areas:
                count["cells"] += 1
                count["area"] += areas[kind]
                count["flops"] += kind in flops
                count["buffers"] += "__buf_" in kind or "__clkbuf_" in kind
            else:
                count["macros"] += 1
        totals[module] = count
        return count

    tops = [name for name in tree if name == "ace"] or list(tree)[:1]
    top = tops[0]
    rows = []
    own = Counter()
    for kind, name in tree[top]:
        if kind in tree:
            rows.append((name, total(kind)))
        elif kind in areas:
            own["cells"] += 1
            own["area"] += areas[kind]
            own["flops"] += kind in flops
            own["buffers"] += "__buf_" in kind or "__clkbuf_" in kind
        else:
            own["macros"] += 1
    rows.append(("(top level)", own))
    units = defaultdict(Counter)
    for name, count in rows:
        unit = re.sub(r"_bank_\d+$", "_banks", name)
        units[unit].update(count)
    print(f"{'unit':24} {'cells':>8} {'area um2':>11} {'flops':>7} {'buffers':>8} {'macros':>7}")
    for unit, count in sorted(units.items(), key=lambda item: -item[1]["cells"]):
        print(f"{unit:24} {count['cells']:8d} {count['area']:11.0f} {count['flops']:7d} "
              f"{count['buffers']:8d} {count['macros']:7d}")
    whole = total(top)
    print(f"{'total':24} {whole['cells']:8d} {whole['area']:11.0f} {whole['flops']:7d} "
          f"{whole['buffers']:8d} {whole['macros']:7d}")


if __name__ == "__main__":
    main()
