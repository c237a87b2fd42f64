#!/usr/bin/env python3
# Size of each unit after synthesis

import argparse
import re
import sys

# units in the order of the plan's Units table: label, instance, module
UNITS = [
    ("Ingress", "u_ing", "nrx_ing"),
    ("Parser", "u_prs", "nrx_prs"),
    ("CRC", "u_crc", "nrx_crc"),
    ("Placement", "u_plc", "nrx_plc"),
    ("Recall", "u_rcl", "nrx_rcl"),
    ("Registers", "u_regs", "nrx_regs"),
    ("Crossing bus", "u_txrd", "nrx_txrd"),
    ("Clocks and resets", "u_crg", "nrx_crg"),
]
WRAPPER = re.compile(r"nrx_(ram|regfile)_\w+$")
REGISTER = re.compile(r"(DFF|SDF)\w*$")

BLOCK = re.compile(r"=== (.+) ===$")
COUNT_LINE = re.compile(r"\s+(\d+)\s+- (ports|port bits|submodules)$")
TOTAL_LINE = re.compile(r"\s+(\d+)\s+([0-9.]+) cells$")
CELL_LINE = re.compile(r"\s+(\d+)\s+([0-9.]+)\s+(\S+)$")
SUBMODULE_LINE = re.compile(r"\s+(\d+)\s+-\s+(\S+)$")
AREA_LINE = re.compile(r"\s+Chip area for (top )?module '\\?(\S+)': ([0-9.]+)$")
SEQUENTIAL_LINE = re.compile(r"\s+of which used for sequential elements: .*$")
INSTANCE_LINE = re.compile(r"\s+(\w+)\s+\\?(\S+)\s*\($")


class ReportError(Exception):
    pass


def read_lines(path):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        raise ReportError(f"cannot read {path}: {error.strerror}")


def read_results(path, lines):
    results = {}
    for key in ("cells", "registers", "area"):
        found = [line.split()[1] for line in lines if re.fullmatch(rf"{key} [0-9.]+", line)]
        if len(found) != 1:
            raise ReportError(f"{path}: expected one '{key}' result line, found {len(found)}")
        results[key] = float(found[0])
    return results


def read_blocks(path, lines):
    blocks = {}
    index = 0
    while index < len(lines):
        match = BLOCK.fullmatch(lines[index])
        index += 1
        if not match:
            continue
        name = match.group(1)
        block = {"cells": {}, "submodules": {}, "total": None, "area": None}
        while True:
            if index >= len(lines):
                raise ReportError(f"{path}: block {name} has no area line")
            line = lines[index]
            index += 1
            if not line.strip() or COUNT_LINE.fullmatch(line) or SEQUENTIAL_LINE.fullmatch(line):
                continue
            if match := TOTAL_LINE.fullmatch(line):
                block["total"] = (int(match.group(1)), float(match.group(2)))
            elif match := AREA_LINE.fullmatch(line):
                block["area"] = float(match.group(3))
                if index < len(lines) and SEQUENTIAL_LINE.fullmatch(lines[index]):
                    index += 1
                break
            elif match := CELL_LINE.fullmatch(line):
                block["cells"][match.group(3)] = (int(match.group(1)), float(match.group(2)))
            elif match := SUBMODULE_LINE.fullmatch(line):
                block["submodules"][match.group(2)] = int(match.group(1))
            else:
                raise ReportError(f"{path}:{index}: unparsed line in block {name}: {line.strip()}")
        if block["total"] is None:
            raise ReportError(f"{path}: block {name} has no cell total")
        count = sum(cells for cells, _ in block["cells"].values())
        if count != block["total"][0]:
            raise ReportError(f"{path}: block {name} lists {count} cells against its total of {block['total'][0]}")
        blocks[name] = block
    if not blocks:
        raise ReportError(f"{path}: no cell report found")
    return blocks


def own_figures(block):
    cells = sum(count for count, _ in block["cells"].values())
    registers = sum(count for cell, (count, _) in block["cells"].items() if REGISTER.match(cell))
    return cells, registers, block["area"]


def flat_registers(path):
    by_prefix = {}
    for line in read_lines(path):
        match = INSTANCE_LINE.fullmatch(line)
        if match and REGISTER.match(match.group(1)):
            prefix = match.group(2).split(".")[0]
            by_prefix[prefix] = by_prefix.get(prefix, 0) + 1
    if not by_prefix:
        raise ReportError(f"{path}: no register instance found")
    return by_prefix


def unit_rows(units_path, blocks, results):
    top = blocks.get("nrx")
    if top is None:
        raise ReportError(f"{units_path}: no block for the top level nrx")
    known = {module for _, _, module in UNITS} | {"nrx", "design hierarchy"}
    for name in blocks:
        if name not in known and not WRAPPER.match(name):
            raise ReportError(f"{units_path}: module {name} belongs to no unit")

    rows = []
    wrapper_cells = wrapper_registers = wrapper_count = 0
    wrapper_area = 0.0
    for label, instance, module in UNITS:
        block = blocks.get(module)
        if block is None:
            raise ReportError(f"{units_path}: unit {module} was not kept apart")
        if top["submodules"].get(module) != 1:
            raise ReportError(f"{units_path}: nrx holds {top['submodules'].get(module, 0)} of {module}, not one")
        rows.append([label, instance, *own_figures(block)])
        for name, count in block["submodules"].items():
            if not WRAPPER.match(name) or name not in blocks:
                raise ReportError(f"{units_path}: {module} holds {name}, which is no reported wrapper")
            cells, registers, area = own_figures(blocks[name])
            wrapper_count += count
            wrapper_cells += count * cells
            wrapper_registers += count * registers
            wrapper_area += count * area
    rows.append(["Macro wrappers", f"{wrapper_count} instances", wrapper_cells, wrapper_registers, wrapper_area])
    rows.append(["Top level", "nrx", *own_figures(top)])

    cells = sum(row[2] for row in rows)
    registers = sum(row[3] for row in rows)
    area = sum(row[4] for row in rows)
    if cells != results["cells"] or registers != results["registers"] or abs(area - results["area"]) > 0.01:
        raise ReportError(f"{units_path}: units add up to {cells} cells, {registers} registers, {area:.3f} um2 against "
                          f"{results['cells']:.0f}, {results['registers']:.0f} and {results['area']:.3f}")
    return rows


def table(rows, flat, flat_by_prefix):
    header = ["Unit", "Instance", "Cells", "Registers", "Area (um2)", "Registers, flat netlist"]
    lines = [".. Generated by make unit-size (scripts/unit_size.py) from the synthesis reports. Do not edit.", "",
             ".. list-table::", "   :header-rows: 1", ""]

    def add(values):
        lines.append(f"   * - {values[0]}")
        lines.extend(f"     - {value}".rstrip() for value in values[1:])

    unit_instances = {unit[1] for unit in UNITS}
    add(header)
    for label, instance, cells, registers, area in rows:
        if instance in unit_instances:
            flat_count = flat_by_prefix.get(instance, 0)
        elif instance == "nrx":
            flat_count = sum(count for prefix, count in flat_by_prefix.items() if prefix not in unit_instances)
        else:
            flat_count = 0
        name = f"``{instance}``" if instance in unit_instances | {"nrx"} else instance
        add([label, name, f"{cells:,}", f"{registers:,}", f"{area:,.1f}", f"{flat_count:,}"])
    add(["Total, units kept apart", "", f"{sum(r[2] for r in rows):,}", f"{sum(r[3] for r in rows):,}",
         f"{sum(r[4] for r in rows):,.1f}", ""])
    add(["Total, flat netlist", "", f"{flat['cells']:,.0f}", f"{flat['registers']:,.0f}", f"{flat['area']:,.1f}",
         f"{sum(flat_by_prefix.values()):,}"])
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Table of cells, registers and area by unit")
    parser.add_argument("--flat", required=True, help="report of the flat synthesis (make synth)")
    parser.add_argument("--netlist", required=True, help="flat netlist, for its registers by unit")
    parser.add_argument("--units", required=True, help="report of the synthesis with the units kept apart")
    parser.add_argument("--out", required=True, help="table to write")
    args = parser.parse_args()

    try:
        print(f"unit-size: reading {args.flat}")
        flat_lines = read_lines(args.flat)
        flat = read_results(args.flat, flat_lines)
        flat_blocks = read_blocks(args.flat, flat_lines)
        if flat_blocks.get("nrx", {}).get("submodules"):
            raise ReportError(f"{args.flat}: the top level holds submodules, so the report is not flat")

        print(f"unit-size: reading {args.netlist}")
        flat_by_prefix = flat_registers(args.netlist)
        if sum(flat_by_prefix.values()) != flat["registers"]:
            raise ReportError(f"{args.netlist}: {sum(flat_by_prefix.values())} registers against "
                              f"{flat['registers']:.0f} in {args.flat}")

        print(f"unit-size: reading {args.units}")
        units_lines = read_lines(args.units)
        rows = unit_rows(args.units, read_blocks(args.units, units_lines), read_results(args.units, units_lines))
    except ReportError as error:
        print(f"unit-size: FAIL {error}")
        return 1

    with open(args.out, "w") as handle:
        handle.write(table(rows, flat, flat_by_prefix))
    for label, _, cells, registers, area in rows:
        print(f"unit-size: {label:<18} {cells:>8,} cells {registers:>7,} registers {area:>10,.1f} um2")
    print(f"unit-size: flat netlist {flat['cells']:,.0f} cells, {flat['registers']:,.0f} registers, "
          f"{flat['area']:,.1f} um2; wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
