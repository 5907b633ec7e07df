#!/usr/bin/env python3
"""Scan chains of a gate netlist, traced from scan_in to scan_out and held to the stitcher's list."""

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


def read_chain_list(path):
    """Stitcher's list as {chain: [(instance, clock or 'lockup')]}."""
    chains = {}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 3 or not fields[0].isdigit() or fields[2] not in ("clk", "hclk", "lockup"):
                raise SystemExit(f"FAIL  chain list: unparsed line {number}: {line.strip()}")
            chains.setdefault(int(fields[0]), []).append((fields[1].replace("\\", ""), fields[2]))
    return chains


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


def break_chain(text, cells, chains, chain):
    """The netlist with the SI pin of one flop in the middle of a chain tied low."""
    flops = [name for name, clock in chains[chain] if clock != "lockup"]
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
    parser.add_argument("chain_list")
    parser.add_argument("--expect", help="file of 'length inversion' per chain for the bench")
    parser.add_argument("--break-chain", type=int, metavar="CHAIN", help="write a netlist with CHAIN broken")
    parser.add_argument("--output", help="netlist written by --break-chain")
    args = parser.parse_args()

    cells, text = read_netlist(args.netlist)
    chains = read_chain_list(args.chain_list)

    if args.break_chain is not None:
        broken, victim = break_chain(text, cells, chains, args.break_chain)
        with open(args.output, "w") as target:
            target.write(broken)
        print(f"chain {args.break_chain} broken at {victim}: SI tied low, written to {args.output}")
        return 0

    loads = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            loads.setdefault(net, []).append((name, pin))

    failed = 0

    def check(label, ok, detail):
        nonlocal failed
        print(f"{'pass' if ok else 'FAIL'}  {label} ({detail})")
        failed += not ok

    check("chain list", sorted(chains) == list(range(CHAINS)), f"chains {sorted(chains)}")
    flops_in_netlist = sum(1 for master, _ in cells.values() if is_flop(master))
    listed = sum(1 for chain in chains.values() for _, clock in chain if clock != "lockup")
    check("every flop listed", listed == flops_in_netlist, f"{listed} listed, {flops_in_netlist} scan flops in the netlist")

    lengths = []
    expectations = []
    for chain in range(CHAINS):
        entries = chains.get(chain, [])
        flops = sum(1 for _, clock in entries if clock != "lockup")
        lockups = len(entries) - flops
        path, inversions, fault = trace(cells, loads, chain)
        traced = [(name, "lockup" if kind == "lockup" else None) for name, kind in path]
        wanted = [(name, "lockup" if clock == "lockup" else None) for name, clock in entries]
        if fault is None and traced != wanted:
            first = next((i for i, (a, b) in enumerate(zip(traced, wanted)) if a != b), min(len(traced), len(wanted)))
            fault = f"differs from the list at element {first}"
        check(f"chain {chain} traced", fault is None,
              f"{flops} flops and {lockups} lockups listed, {len(path)} elements traced, "
              f"{inversions} inversions" + (f", {fault}" if fault else ""))

        # A lockup latch adds no shift cycle, so the shift length is the flop count
        # A broken chain keeps the listed flops' parity, and the bench must then fail
        if fault is not None:
            inversions = flops
        expectations.append((flops, inversions % 2))
        lengths.append(flops)

    longest = max(lengths)
    shortest = min(lengths)
    spread = (longest - shortest) / longest if longest else 1.0
    check("balance", longest > 0 and spread <= BALANCE,
          f"{shortest} to {longest} flops, spread {100 * spread:.2f}% (at most {100 * BALANCE:.0f}%)")

    if args.expect:
        with open(args.expect, "w") as target:
            for length, parity in expectations:
                target.write(f"{length} {parity}\n")

    print(f"chains: {'FAIL' if failed else 'pass'}, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
