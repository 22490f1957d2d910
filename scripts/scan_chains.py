#!/usr/bin/env python3
"""Scan chains of a flat ace netlist, traced back from scan_out to scan_in."""

import re
import sys

CHAINS = 8
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBdDhHoO][0-9a-fA-FxXzZ_]+|\d+|\S")
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri", "wand", "wor"}
OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK", "HI", "LO", "COUT", "SUM", "Z"}
SEQUENTIAL = re.compile(r"__(s?e?df|dl[xr])")


def fail(message):
    print(f"error: {message}", file=sys.stderr)
    sys.exit(2)


def statements(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    statement = []
    for token in TOKEN.findall(text):
        if token == ";" or token == "endmodule":
            if statement:
                yield statement
            if token == "endmodule":
                yield ["endmodule"]
            statement = []
        else:
            statement.append(token)
    if statement:
        yield statement


def net_name(tokens):
    """A single net as one string, or None for constants, concatenations and empty pins."""
    if not tokens or tokens[0] in ("{", "~") or "'" in tokens[0] or tokens[0].isdigit():
        return None
    name = tokens[0].rstrip()
    rest = tokens[1:]
    if len(rest) == 3 and rest[0] == "[" and rest[1].isdigit() and rest[2] == "]":
        return f"{name}[{rest[1]}]"
    if rest:
        return None
    return name


def connections(tokens):
    """Named pin connections of one instance, as {pin: [tokens]}."""
    pins = {}
    index = 0
    while index < len(tokens):
        if tokens[index] == "." and index + 2 < len(tokens) and tokens[index + 2] == "(":
            pin = tokens[index + 1]
            depth = 0
            start = index + 3
            index += 2
            while index < len(tokens):
                if tokens[index] == "(":
                    depth += 1
                elif tokens[index] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                index += 1
            pins[pin] = tokens[start:index]
        index += 1
    return pins


def read_netlist(path, top):
    modules = set()
    cells = {}
    drivers = {}
    module = None
    for statement in statements(open(path).read()):
        head = statement[0]
        if head == "module":
            module = statement[1].lstrip("\\")
            modules.add(module)
            continue
        if head == "endmodule":
            module = None
            continue
        if module != top or head in DECLARATIONS:
            continue
        if head == "assign":
            equals = statement.index("=")
            target = net_name(statement[1:equals])
            source = net_name(statement[equals + 1:])
            drivers.setdefault(target, []).append(("assign", None, source))
            continue
        parenthesis = statement.index("(")
        name = statement[parenthesis - 1].rstrip()
        pins = connections(statement[parenthesis:])
        cells[name] = (head, {pin: net_name(tokens) for pin, tokens in pins.items()})
        for pin, net in cells[name][1].items():
            if pin in OUTPUT_PINS and net is not None:
                drivers.setdefault(net, []).append(("cell", name, pin))
    if top not in modules:
        fail(f"no module {top} in {path}")
    hierarchy = {kind.lstrip("\\") for kind, _ in cells.values()} & modules
    if hierarchy:
        fail(f"{path} is hierarchical ({sorted(hierarchy)[0]}), a flat netlist is needed")
    return cells, drivers


def single_driver(net, drivers):
    driven_by = drivers.get(net, [])
    if len(driven_by) != 1:
        raise ValueError(f"net {net} has {len(driven_by)} drivers")
    return driven_by[0]


def clock_root(net, cells, drivers, roots):
    """The clock port behind a clock pin, through buffers, inverters and clock gates."""
    path = []
    inverted = 0
    while net not in roots:
        if net is None:
            raise ValueError("clock from a constant or a bus")
        if net in ("clk", "axil_clk"):
            roots[net] = net
            break
        if any(step == net for step, _ in path):
            raise ValueError(f"clock loop at {net}")
        path.append((net, inverted))
        kind, name, pin = single_driver(net, drivers)
        if kind == "assign":
            net = pin
            continue
        cell, pins = cells[name]
        if pin == "GCLK":
            net = pins["CLK"]
        elif set(pins) == {"A", "X"}:
            net = pins["A"]
        elif set(pins) == {"A", "Y"}:
            inverted ^= 1
            net = pins["A"]
        else:
            raise ValueError(f"clock from {cell} {name}")
    root = roots[net]
    for step, parity in path:
        roots[step] = root if parity == inverted else invert(root)
    return roots[path[0][0]] if path else root


def port_behind(net, cells, drivers):
    """The input port behind a net through buffers, or None."""
    for _ in range(64):
        if net is None or net not in drivers:
            return net
        kind, name, pin = single_driver(net, drivers)
        if kind == "assign":
            net = pin
            continue
        _, pins = cells[name]
        if set(pins) != {"A", "X"}:
            return None
        net = pins["A"]
    return None


def invert(root):
    return root[1:] if root.startswith("~") else "~" + root


def trace(chain, cells, drivers, used):
    """Flops of one chain from scan_out back to scan_in, and the chain's inversion parity."""
    net = f"scan_out[{chain}]"
    parity = 0
    flops = []
    seen = set()
    while True:
        port = re.fullmatch(r"scan_in\[(\d+)\]", net or "")
        if port:
            if int(port.group(1)) != chain:
                raise ValueError(f"reaches {net}")
            return flops, parity
        if net is None:
            raise ValueError("reaches a constant or a bus")
        kind, name, pin = single_driver(net, drivers)
        if kind == "assign":
            net = pin
            continue
        cell, pins = cells[name]
        if "SCD" in pins and pin in ("Q", "Q_N"):
            if name in seen:
                raise ValueError(f"loops at {name}")
            if name in used:
                raise ValueError(f"shares {name} with chain {used[name]}")
            seen.add(name)
            flops.append(name)
            parity ^= int(pin == "Q_N")
            net = pins["SCD"]
        elif set(pins) == {"A", "X"}:
            net = pins["A"]
        elif set(pins) == {"A", "Y"}:
            parity ^= 1
            net = pins["A"]
        elif "__and2_" in cell and set(pins) == {"A", "B", "X"} and port_behind(pins["B"], cells, drivers) == "test_mode":
            net = pins["A"]
        else:
            raise ValueError(f"reaches {cell} {name} on pin {pin}")


def main():
    if len(sys.argv) != 2:
        fail("usage: scan_chains.py NETLIST")
    try:
        cells, drivers = read_netlist(sys.argv[1], "ace")
    except (OSError, ValueError, IndexError) as error:
        fail(f"cannot read {sys.argv[1]}: {error}")

    used = {}
    roots = {}
    for chain in range(CHAINS):
        try:
            flops, parity = trace(chain, cells, drivers, used)
            clocks = {clock_root(cells[flop][1].get("CLK"), cells, drivers, roots) for flop in flops}
        except ValueError as error:
            print(f"chain {chain} broken {error}")
            continue
        for flop in flops:
            used[flop] = chain
        print(f"chain {chain} {len(flops)} {parity} {'+'.join(sorted(clocks)) or 'none'}")

    sequential = [name for name, (cell, _) in cells.items() if SEQUENTIAL.search(cell)]
    domains = {"clk": 0, "axil_clk": 0, "other": 0}
    for name in sequential:
        if "SCD" not in cells[name][1]:
            continue
        try:
            root = clock_root(cells[name][1].get("CLK"), cells, drivers, roots)
        except ValueError:
            root = "other"
        domains[root if root in domains else "other"] += 1

    # The stitch stage splits the core flops into seven chains of equal count,
    # give or take one. A chain of any other length has lost or gained flops,
    # even if it shifts.
    core_chains = CHAINS - 1
    for chain in range(core_chains):
        share = (chain + 1) * domains["clk"] // core_chains - chain * domains["clk"] // core_chains
        print(f"expect {chain} {share}")
    print(f"expect {core_chains} {domains['axil_clk']}")
    print(f"domains {domains['clk']} {domains['axil_clk']} {domains['other']}")
    print(f"flops {len(sequential)}")
    print(f"outside {sum(1 for name in sequential if name not in used)}")


if __name__ == "__main__":
    main()
