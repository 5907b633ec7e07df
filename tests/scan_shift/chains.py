#!/usr/bin/env python3
"""Scan chains of a gate netlist, traced from scan_in to scan_out."""

import argparse
import re
import sys

CHAINS = 16
BALANCE = 0.02

STATEMENT = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
ASSIGN = re.compile(r"^assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|\S+)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+|[^()\s]*)\s*\)")


def net_key(token):
    return token.strip()


def read_netlist(path):
    """Cells of the netlist as {instance: (master, {pin: net})}."""
    with open(path) as source:
        text = source.read()
    body = text[text.index(");", text.index("module ")) + 2:text.rindex("endmodule")]
    cells = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(("input ", "output ", "wire ", "inout ")):
            continue
        if statement.startswith("assign "):
            match = ASSIGN.match(statement)
            if not match:
                raise SystemExit(f"FAIL  netlist: unparsed statement: {statement[:80]}")
            cells[f"assign {len(cells)}"] = ("BUF_ASSIGN", {"A": net_key(match.group(2)), "Y": net_key(match.group(1))})
            continue
        match = STATEMENT.match(statement)
        if not match:
            raise SystemExit(f"FAIL  netlist: unparsed statement: {statement[:80]}")
        master, name, pins = match.groups()
        connections = dict(PIN.findall(pins))
        if pins.strip() and not connections:
            raise SystemExit(f"FAIL  netlist: unparsed pins of {name}: {pins[:80]}")
        cells[name.lstrip("\\")] = (master, {pin: net_key(net) for pin, net in connections.items()})
    return cells, text


def is_flop(master):
    return master.startswith("SDFH")


def is_latch(master):
    return master.startswith("DLL")


def is_buffer(master):
    return master.startswith(("BUF", "HB"))


def is_inverter(master):
    return master.startswith("INV")


def trace(cells, loads, chain):
    """Flops and latches from scan_in[chain] to scan_out[chain], and the inversions on the way."""
    net = f"scan_in[{chain}]"
    end = f"scan_out[{chain}]"
    path = []
    inversions = 0
    seen = set()
    while net != end:
        if net in seen:
            return path, inversions, f"loops back at net {net}"
        seen.add(net)

        # The next scan element, through buffers and inverters
        found = []
        stack = [(net, 0)]
        while stack:
            current, flips = stack.pop()
            if current == end:
                found.append((None, None, current, flips))
            for name, pin in loads.get(current, ()):
                master, pins = cells[name]
                if is_flop(master) and pin == "SI":
                    found.append((name, master, pins.get("QN", ""), flips + 1))
                elif is_latch(master) and pin == "D":
                    found.append((name, master, pins.get("Q", ""), flips))
                elif is_buffer(master) and pin == "A":
                    stack.append((pins.get("Y", ""), flips))
                elif is_inverter(master) and pin == "A":
                    stack.append((pins.get("Y", ""), flips + 1))
        if not found:
            return path, inversions, f"ends at net {net} after {len(path)} elements"
        if len(found) > 1:
            return path, inversions, f"forks at net {net} into {[item[0] or item[2] for item in found]}"
        name, master, net, flips = found[0]
        inversions += flips
        if name is not None:
            path.append((name, "lockup" if is_latch(master) else "flop"))
    return path, inversions, None


def clock_root(cells, drivers, net):
    """The clock port behind a clock pin's net, through the tree's buffers and clock gates."""
    seen = set()
    while net not in ("clk", "hclk"):
        if net in seen or net not in drivers:
            return None
        seen.add(net)
        master, pins = cells[drivers[net]]
        if is_buffer(master) or is_inverter(master):
            net = pins.get("A", "")
        elif master.startswith("ICG"):
            net = pins.get("CLK", "")
        else:
            return None
    return net


def write_list(path, cells, chains):
    """The chain list of the hand-off views: chain, instance and its clock or lockup, in shift order."""
    drivers = {}
    for name, (master, pins) in cells.items():
        for pin in ("Y", "GCLK"):
            if pin in pins:
                drivers[pins[pin]] = name
    lines = []
    for chain, elements in enumerate(chains):
        for name, kind in elements:
            if kind == "lockup":
                clock = "lockup"
            else:
                clock = clock_root(cells, drivers, cells[name][1].get("CLK", ""))
                if clock is None:
                    raise SystemExit(f"FAIL  chain {chain}: the clock of {name} leads to no clock port")
            escaped = name.replace("[", "\\[").replace("]", "\\]")
            lines.append(f"{chain} {escaped} {clock}\n")
    with open(path, "w") as target:
        target.writelines(lines)


def break_chain(text, cells, path):
    """The netlist with the SI pin of the middle flop of a traced chain tied low."""
    flops = [name for name, kind in path if kind == "flop"]
    victim = flops[len(flops) // 2]
    net = cells[victim][1]["SI"]
    head = re.compile(r"(\\" + re.escape(victim) + r"\s+|\b" + re.escape(victim) + r"\s*)\(")
    match = head.search(text)
    if not match:
        raise SystemExit(f"FAIL  cannot find {victim} in the netlist")
    close = text.index(";", match.end())
    statement = text[match.start():close]
    pin = re.compile(r"\.SI\(\s*" + re.escape(net) + r"\s*\)")
    changed, count = pin.subn(".SI(1'b0)", statement)
    if count != 1:
        raise SystemExit(f"FAIL  cannot find the SI pin of {victim}")
    return text[:match.start()] + changed + text[close:], victim


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--expect", help="file of 'length inversion' per chain for the bench")
    parser.add_argument("--break-chain", type=int, metavar="CHAIN", help="write a netlist with CHAIN cut")
    parser.add_argument("--output", help="netlist written by --break-chain")
    parser.add_argument("--list", help="chain list written from the traced chains")
    args = parser.parse_args()

    cells, text = read_netlist(args.netlist)
    loads = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            loads.setdefault(net, []).append((name, pin))

    if args.break_chain is not None:
        path, _, fault = trace(cells, loads, args.break_chain)
        if fault is not None:
            raise SystemExit(f"FAIL  chain {args.break_chain} of the intact netlist {fault}")
        broken, victim = break_chain(text, cells, path)
        with open(args.output, "w") as target:
            target.write(broken)
        print(f"chain {args.break_chain} cut at {victim}: SI tied low, written to {args.output}")
        return 0

    failed = 0

    def check(label, ok, detail):
        nonlocal failed
        print(f"{'pass' if ok else 'FAIL'}  {label} ({detail})")
        failed += not ok

    lengths = []
    expectations = []
    owner = {}
    paths = []
    for chain in range(CHAINS):
        path, inversions, fault = trace(cells, loads, chain)
        flops = sum(1 for _, kind in path if kind == "flop")
        lockups = len(path) - flops
        shared = [name for name, _ in path if name in owner]
        if fault is None and shared:
            fault = f"shares {shared[0]} with chain {owner[shared[0]]}"
        for name, _ in path:
            owner.setdefault(name, chain)
        check(f"chain {chain} traced", fault is None,
              f"{flops} flops and {lockups} lockups, {inversions} inversions" + (f", {fault}" if fault else ""))

        paths.append(path)

        # A lockup latch adds no shift cycle, so the shift length is the flop count
        expectations.append((flops, inversions % 2))
        lengths.append(flops)

    traced = sum(lengths)
    flops_in_netlist = sum(1 for master, _ in cells.values() if is_flop(master))
    check("every flop on a chain", traced == flops_in_netlist,
          f"{traced} traced, {flops_in_netlist} scan flops in the netlist")

    longest = max(lengths)
    shortest = min(lengths)
    spread = (longest - shortest) / longest if longest else 1.0
    check("balance", longest > 0 and spread <= BALANCE,
          f"{shortest} to {longest} flops, spread {100 * spread:.2f}% (at most {100 * BALANCE:.0f}%)")

    if args.expect:
        with open(args.expect, "w") as target:
            for length, parity in expectations:
                target.write(f"{length} {parity}\n")

    if args.list and not failed:
        write_list(args.list, cells, paths)

    print(f"chains: {'FAIL' if failed else 'pass'}, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
