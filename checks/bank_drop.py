#!/usr/bin/env python3
import argparse
import csv
import fnmatch
import os
import re
import sys

CHECK = "bank-drop"
RAILS = ("VDD", "VSS")


def fail(message):
    print(f"{CHECK}: FAIL {message}")
    sys.exit(1)


def macro_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        if not os.path.isfile(path):
            fail(f"no LEF {path}")
        macro = None
        with open(path) as lef:
            for line in lef:
                found = re.match(r"\s*MACRO\s+(\S+)", line)
                if found:
                    macro = found.group(1)
                found = re.match(r"\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", line)
                if found and macro:
                    sizes[macro] = (float(found.group(1)), float(found.group(2)))
    return sizes


def bank_outlines(def_file, pattern, sizes):
    if not os.path.isfile(def_file):
        fail(f"no DEF {def_file}")
    units = None
    outlines = {}
    placed = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    with open(def_file) as layout:
        for line in layout:
            found = re.match(r"^UNITS DISTANCE MICRONS (\d+)", line)
            if found:
                units = int(found.group(1))
            found = placed.match(line)
            if not found:
                continue
            name, cell, x, y, orient = found.groups()
            if not fnmatch.fnmatchcase(name.replace("\\", ""), pattern):
                continue
            if cell not in sizes:
                fail(f"{name} is a {cell}, whose size no LEF gives")
            width, height = sizes[cell]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            outlines[name] = (cell, orient, x, y, width, height)
    if units is None:
        fail(f"no UNITS line in {def_file}")
    if not outlines:
        fail(f"no instance matches {pattern} in {def_file}")
    boxes = {}
    for name, (cell, orient, x, y, width, height) in outlines.items():
        left = int(x) / units
        bottom = int(y) / units
        boxes[name] = (cell, orient, left, bottom, left + width, bottom + height)
    return boxes


def supply_volts(log_file):
    if not os.path.isfile(log_file):
        fail(f"no log {log_file}")
    with open(log_file) as log:
        for line in log:
            found = re.match(r"^Supply voltage\s*:\s*([0-9.eE+-]+)\s*V", line)
            if found:
                return float(found.group(1))
    fail(f"no supply voltage in {log_file}")


def rail_nodes(voltage_file):
    if not os.path.isfile(voltage_file):
        fail(f"no voltages {voltage_file}")
    nodes = []
    with open(voltage_file, newline="") as table:
        rows = csv.reader(table)
        header = next(rows, None)
        if header != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            fail(f"unread header of {voltage_file}: {header}")
        for number, row in enumerate(rows, start=2):
            try:
                instance, terminal, layer, x, y, volts = row
                nodes.append((instance, terminal, float(x), float(y), float(volts)))
            except ValueError:
                fail(f"unread line {number} of {voltage_file}: {','.join(row)}")
    if not nodes:
        fail(f"no node in {voltage_file}")
    return nodes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ir", required=True, help="ir folder of a sign-off run")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--banks", default="u_buffer.u_iq_bank*.u_macro")
    parser.add_argument("--reference", type=float, default=0.7, help="volts that a percentage is of")
    option = parser.parse_args()

    boxes = bank_outlines(option.def_file, option.banks, macro_sizes(option.lef))
    status = 0
    lines = []
    for rail in RAILS:
        volts = supply_volts(os.path.join(option.ir, f"{rail}.log"))
        nodes = rail_nodes(os.path.join(option.ir, f"{rail}.voltage.csv"))

        # drop is below the supply on VDD and above it on VSS
        def drop(node):
            return abs(volts - node[4])

        worst = max(nodes, key=drop)
        lines.append(f"{rail:4} worst point      {1000 * drop(worst):6.2f} mV {100 * drop(worst) / option.reference:5.2f}%"
                     f"  at ({worst[2]:.3f}, {worst[3]:.3f}) {worst[0]}")
        for name in sorted(boxes):
            cell, orient, left, bottom, right, top = boxes[name]
            inside = [node for node in nodes
                      if node[0] == name or (left <= node[2] <= right and bottom <= node[3] <= top)]
            if not any(node[0] == name for node in inside):
                lines.append(f"{rail:4} {name}: no node of the macro itself")
                status = 1
                continue
            bank_worst = max(inside, key=drop)
            lines.append(f"{rail:4} {name} {cell} {orient} ({left:.3f}, {bottom:.3f}) to ({right:.3f}, {top:.3f}):"
                         f" {1000 * drop(bank_worst):6.2f} mV {100 * drop(bank_worst) / option.reference:5.2f}%"
                         f" over {len(inside)} nodes, largest at ({bank_worst[2]:.3f}, {bank_worst[3]:.3f}) {bank_worst[0]}")
    print("\n".join(lines))
    if status:
        fail("a bank has no node of its own in the drop analysis")
    print(f"{CHECK}: PASS {len(boxes)} banks on {len(RAILS)} rails")


if __name__ == "__main__":
    main()
