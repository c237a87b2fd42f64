#!/usr/bin/env python3
"""Scan chain tracer for the placed netlist"""

import argparse
import re
import sys
from collections import defaultdict

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+|[^\s()]+)?\s*\)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}


def plain(name):
    return name.replace("\\", "")


def read_netlist(text):
    cells = {}
    loads = defaultdict(list)
    outputs = {}
    for statement in text.split(";"):
        match = INSTANCE.match(statement)
        if not match or match.group(1) in KEYWORDS:
            continue
        cell, name, body = match.group(1), plain(match.group(2)), match.group(3)
        pins = {pin: plain(net) for pin, net in PIN.findall(body) if net}
        cells[name] = cell
        for pin, net in pins.items():
            if pin in ("Y", "QN", "Q"):
                outputs[name] = net
            else:
                loads[net].append((name, pin))
    return cells, loads, outputs


def read_report(path):
    chains = {}
    with open(path) as report:
        for line in report:
            if line.startswith("#") or not line.strip():
                continue
            index, domain, edge, length, first, last = line.split()
            chains[int(index)] = {"domain": domain, "edge": edge, "length": int(length),
                                  "first": plain(first), "last": plain(last)}
    return chains


def endpoints(net, parity, cells, loads, outputs, depth=0):
    """Scan inputs and scan outputs that a net reaches through buffers and inverters"""
    found = []
    port = re.fullmatch(r"scan_out\[(\d+)\]", net)
    if port:
        found.append(("port", int(port.group(1)), parity))
    if depth > 64:
        return found
    for name, pin in loads.get(net, []):
        cell = cells[name]
        if pin == "SI":
            found.append(("flop", name, parity))
        elif pin == "A" and re.match(r"(BUF|HB)", cell):
            found += endpoints(outputs.get(name, ""), parity, cells, loads, outputs, depth + 1)
        elif pin == "A" and re.match(r"(INV|CKINV)", cell):
            found += endpoints(outputs.get(name, ""), parity ^ 1, cells, loads, outputs, depth + 1)
    return found


def trace(index, cells, loads, outputs):
    """Follow one chain from its scan input, counting flops and inverters off the flops"""
    net = f"scan_in[{index}]"
    flops = []
    inverters = 0
    while len(flops) <= len(cells):
        reached = endpoints(net, 0, cells, loads, outputs)
        if len(reached) != 1:
            where = flops[-1] if flops else net
            return flops, inverters, None, f"{len(reached)} scan loads after {where}"
        kind, target, parity = reached[0]
        inverters += parity
        if kind == "port":
            return flops, inverters, target, None
        flops.append(target)
        net = outputs.get(target, "")
    return flops, inverters, None, "loop"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--svh", required=True)
    parser.add_argument("--copy", required=True)
    args = parser.parse_args()

    report = read_report(args.report)
    print(f"chains: {len(report)} chains over {sum(c['length'] for c in report.values())} flops "
          f"in the stitching report")
    with open(args.netlist) as netlist:
        text = netlist.read()
    cells, loads, outputs = read_netlist(text)
    scan_flops = {name for name, cell in cells.items() if cell.startswith("SDF")}
    print(f"chains: {len(cells)} cells, {len(scan_flops)} scan flops in {args.netlist}")

    # trace each chain and compare it with the report
    faults = 0
    on_chains = set()
    invert = {}
    for index in sorted(report):
        expected = report[index]
        flops, inverters, port, problem = trace(index, cells, loads, outputs)
        on_chains.update(flops)
        invert[index] = (expected["length"] + inverters) % 2
        if problem is None and port != index:
            problem = f"ends at scan_out[{port}]"
        if problem is None and len(flops) != expected["length"]:
            problem = f"{len(flops)} flops, report has {expected['length']}"
        if problem is None and (flops[0] != expected["first"] or flops[-1] != expected["last"]):
            problem = f"runs {flops[0]} to {flops[-1]}, report has {expected['first']} to {expected['last']}"
        if problem:
            faults += 1
            print(f"chains: chain {index} FAIL: {problem}")
        elif inverters:
            print(f"chains: chain {index} has {inverters} inverters between its flops")

    print(f"chains: {len(report) - faults} of {len(report)} chains traced as reported, "
          f"{len(on_chains)} flops on them")
    off_chains = len(scan_flops - on_chains)
    if off_chains:
        faults += 1
        print(f"chains: {off_chains} scan flops on no chain")

    # rename nets that share an instance's name, which Verilog does not allow
    nets = set(loads) | set(outputs.values())
    clashes = sorted(name for name in nets & set(cells) if re.fullmatch(r"\w+", name))
    for name in clashes:
        text = re.sub(rf"\b{name}\b(?=\s*[);])", f"{name}_net", text)
    with open(args.copy, "w") as copy:
        copy.write(text)
    print(f"chains: {len(clashes)} nets renamed in {args.copy}")

    # write the lengths from the report and the polarities from the trace
    with open(args.svh, "w") as svh:
        svh.write(f"localparam int CHAINS = {len(report)};\n")
        lengths = ", ".join(str(report[i]["length"]) for i in sorted(report))
        svh.write(f"localparam int LENGTH [CHAINS] = '{{{lengths}}};\n")
        polarities = ", ".join(str(invert[i]) for i in sorted(report))
        svh.write(f"localparam bit INVERT [CHAINS] = '{{{polarities}}};\n")

    print("chains: PASS" if faults == 0 else "chains: FAIL")
    return 0 if faults == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
