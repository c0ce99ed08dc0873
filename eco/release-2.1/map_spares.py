#!/usr/bin/env python3
"""Maps the synthesized patch onto release 2.0's spare cells.

usage: map_spares.py NETLIST DEF PATCH OUT_DIR

NETLIST and DEF are release 2.0's routed netlist and DEF, PATCH the patch synthesized from the
spare kinds. Writes OUT_DIR/mapping.tsv (each patch cell on its spare, pin by pin), takes.tsv
(pins of release 2.0's cells that move to another net), mapping.rst (the table for the record)
and prints a verdict line; any fault ends it with exit 1.
"""

import collections
import math
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "H", "L", "GCLK", "CON", "SN"}
SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL|ICG|TIE)")

COUNTERS = ["forwarded_iq", "forwarded_sym", "forwarded_llr", "none_count", "malformed_count",
            "late_count", "missing_count", "stale_count", "downgraded_count"]
REGISTERS = ["FORWARDED_IQ", "FORWARDED_SYM", "FORWARDED_LLR", "NONE", "MALFORMED", "LLR_LATE",
             "LLR_MISSING", "LLR_STALE", "DOWNGRADED"]
# counters whose active-high reset is an output of the patch, in the order of its port
ACTIVE_HIGH = [0, 1, 2, 4, 5, 6, 8]
DOWNGRADED_GATE = "u_regs.u_downgraded_gate.u_icg"
BUFFER_PINS = 12
VERSION_OLD = 0x05
VERSION_NEW = 0x06

SPARE_KINDS = {
    "INVx1_ASAP7_75t_R": "inv", "NAND2x1_ASAP7_75t_R": "nand2", "NOR2x1_ASAP7_75t_R": "nor2",
    "AOI22x1_ASAP7_75t_R": "aoi22", "OAI22x1_ASAP7_75t_R": "oai22", "XOR2x2_ASAP7_75t_R": "xor2",
    "BUFx4_ASAP7_75t_R": "buf",
}

# a patch kind on a spare kind: the spare's input pins, each given the patch pin it takes, and the
# distance in um that a stand-in costs against a spare of the patch's own kind
STAND_INS = {
    "inv": [("inv", {"A": "A"}, 0.0),
            ("nand2", {"A": "A", "B": "A"}, 6.0),
            ("nor2", {"A": "A", "B": "A"}, 6.0)],
    "nand2": [("nand2", {"A": "A", "B": "B"}, 0.0),
              ("oai22", {"A1": "A", "A2": "A", "B1": "B", "B2": "B"}, 6.0),
              ("aoi22", {"A1": "A", "A2": "B", "B1": "A", "B2": "B"}, 6.0)],
    "nor2": [("nor2", {"A": "A", "B": "B"}, 0.0),
             ("aoi22", {"A1": "A", "A2": "A", "B1": "B", "B2": "B"}, 6.0),
             ("oai22", {"A1": "A", "A2": "B", "B1": "A", "B2": "B"}, 6.0)],
}


def fail(message):
    print("map-spares: FAIL " + message)
    sys.exit(1)


def plain(name):
    return name.replace("\\", "").strip()


def read_netlist(path, top=None):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    modules = re.findall(r"\bmodule\s+(\S+?)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not modules:
        fail(f"no module in {path}")
    name, _, body = modules[0] if top is None else next(m for m in modules if m[0] == top)
    cells = {}
    for master, inst, pins in re.findall(r"^\s*([A-Za-z]\w*)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", body, re.M | re.S):
        if master in ("input", "output", "wire", "inout", "assign", "module"):
            continue
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", pins):
            if net:
                connections[pin] = plain(net)
        cells[plain(inst)] = (master, connections)
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for port in names.split(","):
            ports[port.strip()] = (direction, width)
    return name, cells, ports


def read_def_places(path):
    places = {}
    unit = 1000.0
    inside = False
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                unit = float(line.split()[3])
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside:
                continue
            match = re.match(r"\s*- (\S+) (\S+) .*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if match:
                places[plain(match.group(1))] = (match.group(2), int(match.group(3)) / unit,
                                                 int(match.group(4)) / unit)
    if not places:
        fail(f"no placed component in {path}")
    return places


def main():
    if len(sys.argv) != 5:
        fail("usage: map_spares.py NETLIST DEF PATCH OUT_DIR")
    netlist_path, def_path, patch_path, out_dir = sys.argv[1:]
    _, cells, _ = read_netlist(netlist_path)
    places = read_def_places(def_path)

    drivers = {}
    loads = collections.defaultdict(list)
    for inst, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = (inst, pin)
            else:
                loads[net].append((inst, pin))

    def centre(inst):
        if inst not in places:
            fail(f"{inst} is not placed in {def_path}")
        master, x, y = places[inst]
        return (x + 0.5, y + 0.135)

    # core reset tree: from the cell that reads the kept reset bypass net, through buffers and
    # inverters, each net with its polarity (1 where inverted)
    roots = [cells[inst][1]["Y"] for inst, pin in loads.get("u_resets.reset_bypass", [])
             if "Y" in cells[inst][1]]
    if not roots:
        fail("no cell reads u_resets.reset_bypass")
    best_tree = {}
    for root in roots:
        tree = {root: 0}
        todo = [root]
        while todo:
            net = todo.pop()
            for inst, pin in loads[net]:
                master, pins = cells[inst]
                if re.match(r"(BUF|INV|HB)", master) and "Y" in pins and pins["Y"] not in tree:
                    tree[pins["Y"]] = tree[net] ^ master.startswith("INV")
                    todo.append(pins["Y"])
        if len(tree) > len(best_tree):
            best_tree = tree
    tree = best_tree

    # reset pins: every pin on a net of the tree in the next-state cone of each counter bit
    flops = {}
    for inst in cells:
        match = re.match(r"u_regs\.(\w+)\[(\d+)\]\$", inst)
        if match and match.group(1) in COUNTERS:
            flops[inst] = COUNTERS.index(match.group(1))

    def cone_hits(start_net):
        hits = []
        cone = set()
        seen = set()
        todo = [start_net]
        while todo:
            net = todo.pop()
            if net in seen or net in tree or net not in drivers:
                continue
            seen.add(net)
            inst, _ = drivers[net]
            master, pins = cells[inst]
            if SEQUENTIAL.match(master):
                continue
            cone.add(inst)
            for pin, other in pins.items():
                if pin in OUTPUT_PINS:
                    continue
                if other in tree:
                    hits.append((inst, pin, other, tree[other]))
                else:
                    todo.append(other)
        return hits, cone

    reset_pins = collections.defaultdict(list)
    cone_owner = {}
    for inst, counter in sorted(flops.items()):
        hits, cone = cone_hits(cells[inst][1]["D"])
        if not hits:
            fail(f"no core reset pin in the next state of {inst}")
        for cell in cone:
            if cone_owner.setdefault(cell, counter) != counter:
                fail(f"{cell} is in the next state of both {COUNTERS[cone_owner[cell]]} and {COUNTERS[counter]}")
        reset_pins[counter].extend(hits)
    bit_counts = collections.Counter(flops.values())
    for counter in range(9):
        if bit_counts[counter] != 16:
            fail(f"{COUNTERS[counter]} has {bit_counts[counter]} flip-flops, not 16")

    # the hit cells feed nothing but their own counter
    for counter, hits in reset_pins.items():
        for inst, _, _, _ in hits:
            todo = [cells[inst][1]["Y"]]
            seen = set()
            while todo:
                net = todo.pop()
                if net in seen:
                    continue
                seen.add(net)
                for load, pin in loads[net]:
                    master, pins = cells[load]
                    if SEQUENTIAL.match(master):
                        if flops.get(load) != counter:
                            fail(f"{inst} of {COUNTERS[counter]}'s reset also feeds {load}/{pin}")
                        continue
                    todo.extend(net2 for pin2, net2 in pins.items() if pin2 in OUTPUT_PINS)

    gate = cells.get(DOWNGRADED_GATE)
    if gate is None:
        fail(f"no {DOWNGRADED_GATE}")
    gate_hits, _ = cone_hits(gate[1]["ENA"])
    if len(gate_hits) != 1:
        fail(f"{len(gate_hits)} core reset pins in the enable of {DOWNGRADED_GATE}, not one")
    reset_pins[8].extend(gate_hits)

    # patch: cells and ports, and the nets of release 2.0 that its inputs tap
    _, patch_cells, patch_ports = read_netlist(patch_path)
    taps = {}
    for bit in range(12):
        taps[f"access_address_n[{bit}]"] = f"u_regs.access_address[{bit}]$_DFF_P_"
    for bit in range(2):
        taps[f"access_state_n[{bit}]"] = f"u_regs.access_state[{bit}]$_DFF_P_"
    taps["access_write_n"] = "u_regs.access_write$_DFF_P_"
    taps["run_active_n"] = "u_resets.run_active$_DFF_P_"
    tap_nets = {}
    anchors = {}
    for port, flop in taps.items():
        if flop not in cells or "QN" not in cells[flop][1]:
            fail(f"tap {port}: no QN on {flop}")
        tap_nets[port] = cells[flop][1]["QN"]
        anchors[port] = centre(flop)

    # outputs: the pins that each new reset net takes over
    takes = collections.defaultdict(list)
    for counter, hits in reset_pins.items():
        for inst, pin, net, polarity in hits:
            if polarity:
                takes[f"counter_reset_n[{counter}]"].append((inst, pin, net))
            elif counter in ACTIVE_HIGH:
                takes[f"counter_reset[{ACTIVE_HIGH.index(counter)}]"].append((inst, pin, net))
            else:
                fail(f"{inst}/{pin} of {COUNTERS[counter]} takes the core reset itself, which the patch gives no counter")
    for index, counter in enumerate(ACTIVE_HIGH):
        if not takes[f"counter_reset[{index}]"]:
            fail(f"the patch gives {COUNTERS[counter]} an active-high reset that no pin takes")
    for port, pins in takes.items():
        xs = [centre(inst)[0] for inst, _, _ in pins]
        ys = [centre(inst)[1] for inst, _, _ in pins]
        anchors[port] = (sum(xs) / len(xs), sum(ys) / len(ys))

    # patch cells: kind, pins, and their nets in the layout (taps keep the tapped net's name, new
    # nets get the prefix)
    prefix = "eco2_"
    patch = {}
    for inst, (master, pins) in patch_cells.items():
        kind = SPARE_KINDS.get(master)
        if kind not in STAND_INS:
            fail(f"patch cell {inst} is a {master}, which no rule maps to a spare")
        patch[inst] = (kind, pins)

    def net_name(net):
        if net in tap_nets:
            return tap_nets[net]
        if net == "core_reset":
            return "core_reset"
        return prefix + re.sub(r"[\[\]]", "_", net).strip("_")

    # places that the patch cells aim at: the mean of the anchors and other cells on their nets
    net_members = collections.defaultdict(list)
    for inst, (kind, pins) in patch.items():
        for pin, net in pins.items():
            net_members[net].append(inst)
    targets = {inst: None for inst in patch}
    region = [sum(a[0] for a in anchors.values()) / len(anchors), sum(a[1] for a in anchors.values()) / len(anchors)]
    for _ in range(30):
        for inst, (kind, pins) in patch.items():
            points = []
            for pin, net in pins.items():
                if net in anchors:
                    points.append(anchors[net])
                for other in net_members[net]:
                    if other != inst and targets[other] is not None:
                        points.append(targets[other])
            if points:
                targets[inst] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
            else:
                targets[inst] = tuple(region)

    # the core reset is tapped from the net of the tree, of the right polarity, nearest the cells
    # that read it
    readers = [inst for inst, (kind, pins) in patch.items() if "core_reset" in pins.values()]
    rx = sum(targets[i][0] for i in readers) / len(readers)
    ry = sum(targets[i][1] for i in readers) / len(readers)
    candidates = []
    for net, polarity in tree.items():
        if polarity or net not in drivers:
            continue
        x, y = centre(drivers[net][0])
        candidates.append((abs(x - rx) + abs(y - ry), net))
    reset_tap = min(candidates)[1]
    tap_nets["core_reset"] = reset_tap

    # spares: the free ones of every kind, by place
    spares = collections.defaultdict(list)
    for inst, (master, x, y) in places.items():
        if inst.startswith("spare_") and master in SPARE_KINDS:
            spares[SPARE_KINDS[master]].append((inst, x, y))
    taken = set()

    # the cells nearest the taken pins choose first, then those behind them
    order = []
    level = {inst: None for inst in patch}
    frontier = [inst for inst, (kind, pins) in patch.items() if pins.get("Y") in takes]
    depth = 0
    while frontier:
        next_frontier = []
        for inst in frontier:
            if level[inst] is not None:
                continue
            level[inst] = depth
            order.append(inst)
            for pin, net in patch[inst][1].items():
                if pin == "Y":
                    continue
                for other in net_members[net]:
                    if patch[other][1].get("Y") == net:
                        next_frontier.append(other)
        frontier = next_frontier
        depth += 1
    if len(order) != len(patch):
        fail(f"{len(patch) - len(order)} patch cells drive no new reset")

    mapping = {}
    for inst in order:
        kind, pins = patch[inst]
        tx, ty = targets[inst]
        best = None
        for spare_kind, pin_map, penalty in STAND_INS[kind]:
            for name, x, y in spares[spare_kind]:
                if name in taken:
                    continue
                cost = abs(x - tx) + abs(y - ty) + penalty
                if best is None or cost < best[0]:
                    best = (cost, name, spare_kind, pin_map, x, y)
        if best is None:
            fail(f"no free spare for patch cell {inst} ({kind})")
        cost, name, spare_kind, pin_map, x, y = best
        taken.add(name)
        mapping[inst] = (name, spare_kind, pin_map)
        targets[inst] = (x + 0.5, y + 0.135)
        # the cells still to choose aim again with this one in its place
        for _ in range(3):
            for other in order:
                if other in mapping:
                    continue
                points = []
                for pin, net in patch[other][1].items():
                    if net in anchors:
                        points.append(anchors[net])
                    for member in net_members[net]:
                        if member != other:
                            points.append(targets[member])
                targets[other] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    # A net of the patch that reaches more input pins than a spare of drive 1 carries within the
    # slew limit gets a spare BUFx4 among its loads; the shorted pins of stand-ins count each.
    mapped_pins = collections.Counter()
    for inst, (name, spare_kind, pin_map) in mapping.items():
        for spare_pin, patch_pin in pin_map.items():
            mapped_pins[patch[inst][1][patch_pin]] += 1
    buffers = {}
    for net, count in sorted(mapped_pins.items()):
        if count <= BUFFER_PINS or net not in net_members:
            continue
        driver = next((m for m in net_members[net] if patch[m][1].get("Y") == net), None)
        if driver is None:
            continue
        points = [targets[m] for m in net_members[net] if m != driver]
        cx = sum(p[0] for p in points) / len(points)
        cy = sum(p[1] for p in points) / len(points)
        free = [(abs(x - cx) + abs(y - cy), name, x, y) for name, x, y in spares["buf"] if name not in taken]
        if not free:
            fail(f"no free spare buffer for {net} ({count} pins)")
        distance, name, x, y = min(free)
        taken.add(name)
        buffers[net] = (name, driver, count, x, y)

    # roles for the record
    outputs_of = {}
    for inst in patch:
        reach = set()
        todo = [patch[inst][1]["Y"]]
        seen = set()
        while todo:
            net = todo.pop()
            if net in seen:
                continue
            seen.add(net)
            match = re.match(r"counter_reset(_n)?\[(\d+)\]", net)
            if match:
                index = int(match.group(2))
                reach.add(index if match.group(1) else ACTIVE_HIGH[index])
            for member in net_members[net]:
                if patch[member][1].get("Y") != net:
                    todo.append(patch[member][1]["Y"])
        outputs_of[inst] = reach

    def role(inst):
        output = patch[inst][1]["Y"]
        match = re.match(r"counter_reset(_n)?\[(\d+)\]", output)
        if match:
            counter = int(match.group(2)) if match.group(1) else ACTIVE_HIGH[int(match.group(2))]
            if match.group(1):
                return f"reset of {REGISTERS[counter]}, core reset or clear (active low)"
            return f"reset of {REGISTERS[counter]}, active high"
        if len(outputs_of[inst]) == 1:
            return f"clear of {REGISTERS[next(iter(outputs_of[inst]))]}"
        return "write enable and address predecode"

    def pin_xy(inst):
        if inst in mapping:
            _, x, y = places[mapping[inst][0]]
            return (x + 0.5, y + 0.135)
        return centre(inst)

    def load_distance(inst):
        output = patch[inst][1]["Y"]
        x, y = pin_xy(inst)
        points = [centre(cell) for cell, _, _ in takes.get(output, [])]
        points += [pin_xy(other) for other in net_members[output] if other != inst]
        return max(abs(x - px) + abs(y - py) for px, py in points)

    with open(f"{out_dir}/mapping.tsv", "w") as stream:
        stream.write("# patch cell\tkind\tspare\tspare kind\tpins (spare pin=net)\trole\tfarthest load um\n")
        for inst in order:
            name, spare_kind, pin_map = mapping[inst]
            kind, pins = patch[inst]
            connections = [f"{spare_pin}={net_name(pins[patch_pin])}" for spare_pin, patch_pin in sorted(pin_map.items())]
            output = net_name(pins["Y"])
            distance = load_distance(inst)
            if pins["Y"] in buffers:
                buffer, _, _, bx, by = buffers[pins["Y"]]
                _, sx, sy = places[name]
                distance = abs(bx - sx) + abs(by - sy)
                output += "_drive"
            connections.append(f"Y={output}")
            stream.write(f"{inst}\t{kind}\t{name}\t{spare_kind}\t{' '.join(connections)}\t{role(inst)}\t{distance:.1f}\n")
        for net, (buffer, driver, count, bx, by) in sorted(buffers.items()):
            points = [pin_xy(m) for m in net_members[net] if m != driver]
            distance = max(abs(bx + 0.5 - px) + abs(by + 0.135 - py) for px, py in points)
            stream.write(f"buffer_{net_name(net)}\tbuf\t{buffer}\tbuf\tA={net_name(net)}_drive Y={net_name(net)}\t"
                         f"drive of {net_name(net)} ({count} pins)\t{distance:.1f}\n")

    # pins taken from release 2.0's nets, and the version bits that change cell
    moves = []
    for port, pins in sorted(takes.items()):
        for inst, pin, net in pins:
            moves.append((inst, pin, net, net_name(port)))
    for bit in range(8):
        old = VERSION_OLD >> bit & 1
        new = VERSION_NEW >> bit & 1
        if old == new:
            continue
        base = f"u_regs.version_tie[{bit}].u_tie_pair.u_tie_"
        high = cells.get(base + "high")
        low = cells.get(base + "low")
        if high is None or low is None:
            fail(f"no tie pair for version bit {bit}")
        high_net = high[1]["H"]
        low_net = low[1]["L"]
        used, spare = (high_net, low_net) if old else (low_net, high_net)
        if not loads[used] or loads[spare]:
            fail(f"version bit {bit}: {used} should have loads and {spare} none")
        moves.append((base + "high", "H", high_net, low_net))
        moves.append((base + "low", "L", low_net, high_net))
    with open(f"{out_dir}/takes.tsv", "w") as stream:
        stream.write("# cell\tpin\tfrom net\tto net\n")
        for move in moves:
            stream.write("\t".join(move) + "\n")

    # the record: counts by kind against the spares within reach of the register file
    kinds = collections.Counter(mapping[inst][1] for inst in mapping)
    kinds["buf"] += len(buffers)
    patch_kinds = collections.Counter(patch[inst][0] for inst in patch)
    regs = [centre(inst) for inst in cells if inst.startswith("u_regs.") and inst in places]
    regs_x = sorted(p[0] for p in regs)[len(regs) // 2]
    regs_y = sorted(p[1] for p in regs)[len(regs) // 2]
    reach = 30.0
    near = collections.Counter()
    for kind, members in spares.items():
        for name, x, y in members:
            near[kind] += math.hypot(x + 0.5 - regs_x, y + 0.135 - regs_y) <= reach
    stand_ins = collections.Counter((patch[inst][0], mapping[inst][1]) for inst in mapping if patch[inst][0] != mapping[inst][1])
    farthest = max(load_distance(inst) for inst in mapping)
    with open(f"{out_dir}/summary.txt", "w") as stream:
        stream.write(f"core reset tree: {len(tree)} nets; tapped at {reset_tap}\n")
        for counter in range(9):
            pins = reset_pins[counter]
            stream.write(f"{REGISTERS[counter]}: {len(pins)} reset pins, {sum(1 for p in pins if p[3])} on the inverted reset\n")
        stream.write(f"patch: {len(patch)} cells, " + ", ".join(f"{n} {k}" for k, n in sorted(patch_kinds.items())) + "\n")
        stream.write("spares used: " + ", ".join(f"{n} {k}" for k, n in sorted(kinds.items())) + "\n")
        stream.write("buffered: " + (", ".join(f"{net_name(n)} ({b[2]} pins) by {b[0]}" for n, b in sorted(buffers.items())) or "none") + "\n")
        stream.write("stand-ins: " + (", ".join(f"{n} {a} on {b}" for (a, b), n in sorted(stand_ins.items())) or "none") + "\n")
        stream.write(f"spares within {reach:.0f} um of the register file ({regs_x:.1f}, {regs_y:.1f}): "
                     + ", ".join(f"{near[k]} {k}" for k in sorted(near)) + "\n")
        stream.write(f"pins moved: {len(moves)}; farthest load {farthest:.1f} um\n")
    with open(f"{out_dir}/used.txt", "w") as stream:
        for kind, count in sorted(kinds.items()):
            stream.write(f"{kind} {count}\n")
    print(open(f"{out_dir}/summary.txt").read(), end="")
    print(f"map-spares: PASS {len(patch)} patch cells and {len(buffers)} buffers on spares, {len(moves)} pins moved")


if __name__ == "__main__":
    main()
