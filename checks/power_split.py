#!/usr/bin/env python3
import argparse
import collections
import gzip
import json
import os
import re
import sys

CHECK = "power-split"


class Failure(Exception):
    pass


def fail(message):
    raise Failure(message)


def open_text(path):
    if not os.path.isfile(path):
        fail(f"no {path}")
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


# kept feedback-mux groups of the specification's section Clock gating, by register name
KEPT_ROWS = [
    ("crossing", [
        ("packer_out_data", r"u_packer\.out_data\["),
        ("packer_mac_tdata", r"u_packer\.mac_tdata\["),
        ("llr_capture", r"u_llr\.llr_capture_(data|tag)\["),
        ("llr_queue", r"u_buffer\.llr_queue_(data|address)\["),
    ]),
    ("llr lists", [
        ("llr_slot_entries", r"u_llr\.entry_(seq|closed_seq|closed_valid|done)\["),
        ("llr_prb_tag", r"u_llr\.(prb_tag|write_base)\["),
        ("llr_heads", r"u_llr\.llr_head_(seq|closed_seq)\["),
    ]),
    ("apb handshake", [
        ("regs_response_rdata", r"u_regs\.response_rdata\["),
        ("apb_request", r"u_apb\.request_(write|address|wdata)[\[$]"),
    ]),
    ("busy", [
        ("ingress_iq_skid", r"u_ingress\.iq_(head|spare)\["),
        ("ingress_sym_skid", r"u_ingress\.sym_(head|spare)\["),
        ("ingress_gn_skid", r"u_ingress\.gn_(head|spare)\["),
        ("ingress_re_tag", r"u_ingress\.re_tag\["),
        ("sinr_sums", r"u_sinr\.(gain|noise)_sum\["),
        ("exponent_bits", r"u_exponent\.(antenna|layer)\[\d+\]\.bits\["),
        ("buffer_sym_read_data", r"u_buffer\.sym_read_data\["),
        ("compressor_previous", r"u_compressor\.previous\["),
        ("compressor_job_counters", r"u_compressor\.(group|phase|re|step)\["),
    ]),
    ("packer match", [
        ("packer_match_seq", r"u_packer\.match_seq\["),
        ("packer_header_exps", r"u_packer\.header_exps\["),
    ]),
]
KEPT_PATTERNS = [(row, name, re.compile("^" + pattern)) for row, groups in KEPT_ROWS for name, pattern in groups]

# clock dividers, whose gates make clocks rather than save edges
DIVIDER_GATES = {"u_clocks.u_div2_gate": "clk_div2", "u_clocks.u_div4_gate": "clk_div4",
                 "u_clocks.u_mac_gate": "mac_clk", "u_clocks.u_llr_gate": "llr_clk"}

CLOCK_KINDS = [
    ("trunk and spur", r"clock_(trunk|spur)"),
    ("port and follower group roots", r"clock_(ports|followers)\d"),
    ("SRAM pin buffers", r"clock_hang_sram"),
    ("hang buffers", r"clock_hang"),
    ("delay buffers", r"(clock_pad|pclk_delay)"),
    ("tree builder", r"clkbuf_"),
]
ROOT_CELLS = re.compile(r"^u_clocks\.u_\w+\.u_(mux|select_inv|buf)$")
WRAPPER = re.compile(r"(^|\.)(u_iq_bank\d+|u_sym_bank\d+|u_llr_bank\d+|u_user_state)(\.|$)")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
VT = re.compile(r"_ASAP7_75t_(R|L|SL)$")


def read_lef_pins(paths):
    directions = {}
    for path in paths:
        macro = pin = None
        with open_text(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    macro = words[1]
                    directions[macro] = {}
                elif words[0] == "PIN" and macro and len(words) > 1:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    return directions


def read_liberty(paths):
    # per cell: pin capacitance (fF), leakage (pW) and the mean of its internal power tables
    cells = {}
    cell_line = re.compile(r"^\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)")
    pin_line = re.compile(r"^\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)")
    for path in paths:
        with open_text(path) as liberty:
            cell = pin = None
            in_internal = 0
            collecting = False
            leakage_group = None
            depth = 0
            for line in liberty:
                match = cell_line.match(line)
                if match:
                    cell = {"pins": {}, "leakage": None, "internal": []}
                    cells[match.group(1)] = cell
                    cell_depth = depth
                match = pin_line.match(line)
                if match and cell is not None:
                    pin = match.group(1)
                if cell is not None:
                    match = re.match(r"^\s*capacitance\s*:\s*([0-9.eE+-]+)", line)
                    if match and pin:
                        cell["pins"][pin] = float(match.group(1))
                    # the state-independent leakage group of the supply
                    if re.match(r"^\s*leakage_power\s*\(", line):
                        leakage_group = {"depth": depth + 1, "value": None, "when": False}
                    if leakage_group:
                        match = re.match(r"^\s*value\s*:\s*([0-9.eE+-]+)", line)
                        if match:
                            leakage_group["value"] = float(match.group(1))
                        if re.match(r"^\s*when\s*:", line):
                            leakage_group["when"] = True
                    if re.match(r"^\s*internal_power\s*\(", line):
                        in_internal = depth + 1
                    if in_internal and re.match(r"^\s*values\s*\(", line):
                        collecting = True
                        line_values = line.split("values", 1)[1]
                    elif collecting:
                        line_values = line
                    if collecting:
                        numbers = re.findall(r"-?[0-9]+\.?[0-9]*(?:[eE][-+]?[0-9]+)?", line_values.split(")")[0])
                        cell["internal"].extend(float(number) for number in numbers)
                        if ")" in line_values:
                            collecting = False
                depth += line.count("{") - line.count("}")
                if leakage_group and depth < leakage_group["depth"]:
                    if not leakage_group["when"] and leakage_group["value"]:
                        cell["leakage"] = leakage_group["value"]
                    leakage_group = None
                if in_internal and depth < in_internal:
                    in_internal = 0
                if cell is not None and depth <= cell_depth:
                    cell = pin = None
    return cells


def plain(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\", "")


def read_netlist(path, directions):
    with open_text(path) as netlist:
        text = netlist.read()
    instances = {}
    ports = {}
    aliases = {}
    modules = 0
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        head = statement.split(None, 1)[0]
        if head == "module":
            modules += 1
            continue
        if head in ("endmodule", "wire"):
            continue
        if head in ("input", "output", "inout"):
            match = re.match(r"^(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(\S+)$", statement)
            if not match:
                fail(f"unread port declaration in {path}: {statement[:80]}")
            name = plain(match.group(5))
            if match.group(2):
                high, low = int(match.group(3)), int(match.group(4))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = match.group(1)
            else:
                ports[name] = match.group(1)
            continue
        if head == "assign":
            match = re.match(r"^assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|\S+)$", statement)
            if not match:
                fail(f"unread assign in {path}: {statement[:80]}")
            aliases[plain(match.group(1))] = plain(match.group(2))
            continue
        if head in directions:
            match = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
            if not match:
                fail(f"unread instance in {path}: {statement[:80]}")
            cell, name, body = match.group(1), plain(match.group(2)), match.group(3)
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|\\\S+|[^\s()]*)\s*\)", body):
                if net.startswith("{"):
                    # a bus pin, most significant bit first
                    bits = [bit.strip() for bit in net[1:-1].split(",")]
                    for index, bit in enumerate(reversed(bits)):
                        if bit and not re.match(r"^\d+'[bh]", bit):
                            pins[f"{pin}[{index}]"] = plain(bit)
                elif net:
                    pins[pin] = plain(net)
            if name in instances:
                fail(f"instance {name} twice in {path}")
            instances[name] = (cell, pins)
            continue
        fail(f"unread statement in {path}: {statement[:80]}")
    if modules != 1 or not instances:
        fail(f"{path} holds {modules} modules and {len(instances)} instances, not one flat module")
    return instances, ports, aliases


def canonical(net, aliases):
    seen = set()
    while net in aliases and net not in seen:
        seen.add(net)
        net = aliases[net]
    return net


def read_powers(path):
    rows = {}
    with open_text(path) as table:
        header = table.readline().rstrip("\n")
        if header != "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w":
            fail(f"unread header in {path}: {header}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6:
                    raise ValueError
                values = [float(field) for field in fields[2:]]
            except ValueError:
                fail(f"unread line {number} of {path}: {line.rstrip()}")
            if abs(sum(values[:3]) - values[3]) > 1e-12 + 1e-6 * abs(values[3]):
                fail(f"line {number} of {path}: parts do not sum to the total")
            if fields[0] in rows:
                fail(f"instance {fields[0]} twice in {path}")
            rows[fields[0]] = (fields[1], *values)
    if not rows:
        fail(f"no instances in {path}")
    return rows


def read_shares(path):
    shares = {}
    passed = False
    with open_text(path) as listing:
        for line in listing:
            match = re.match(r"^(\S+)\s+(\d+)\s+(\d+)\s+([0-9.]+)%", line)
            if match:
                shares[match.group(1)] = int(match.group(2)) / int(match.group(3)) if int(match.group(3)) else 0.0
            elif line.startswith("enable-shares: PASS"):
                passed = True
    if not passed:
        fail(f"{path} holds no passing enable-shares run")
    return shares


def read_changes(path, decisions):
    changes = {}
    edges = None
    passed = False
    count = None
    with open_text(path) as log:
        for line in log:
            line = line.rstrip("\n")
            if line.startswith("BENCH FAIL") or line.startswith("%Error"):
                fail(f"{path}: {line}")
            if line == "BENCH PASS":
                passed = True
            match = re.match(r"^decisions (\d+) first", line)
            if match:
                count = int(match.group(1))
            match = re.match(r"^kept window \S+ to \S+ ns clk_core edges (\d+)$", line)
            if match:
                edges = int(match.group(1))
                continue
            match = re.match(r"^kept (\w+) changed (\d+) edges (\d+)$", line)
            if match:
                changes[match.group(1)] = int(match.group(2)) / int(match.group(3))
                continue
            match = re.match(r"^kept llr_slot_entries per slot changed (\d+) edges (\d+) slots (\d+)$", line)
            if match:
                changes["llr_slot_entries per slot"] = int(match.group(1)) / (int(match.group(2)) * int(match.group(3)))
                continue
            if line.startswith("kept "):
                fail(f"unread line in {path}: {line}")
    if not passed:
        fail(f"{path} holds no BENCH PASS")
    if count != decisions:
        fail(f"{path} counts {count} decisions, expected {decisions}")
    if not edges:
        fail(f"{path} counts no clk_core edge in the window")
    missing = [name for _, name, _ in KEPT_PATTERNS if name not in changes]
    if missing:
        fail(f"{path} gives no change count of {', '.join(missing)}")
    return changes


def read_hold_list(path):
    causes = {}
    with open_text(path) as listing:
        for number, line in enumerate(listing, start=1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 2 or not fields[0]:
                fail(f"unread line {number} of {path}: {line.rstrip()}")
            causes[fields[0]] = fields[1]
    return causes


def unit_of(name):
    if WRAPPER.search(name):
        return "SRAM wrappers"
    match = re.match(r"^(u_\w+)\.", name)
    return match.group(1) if match else "top"


def main():
    parser = argparse.ArgumentParser(prog=CHECK)
    parser.add_argument("--run", required=True)
    parser.add_argument("--netlist")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--hold")
    parser.add_argument("--shares")
    parser.add_argument("--changes")
    parser.add_argument("--decisions", type=int, default=220)
    parser.add_argument("--voltage", type=float, default=0.7)
    parser.add_argument("--out")
    parser.add_argument("--instances")
    options = parser.parse_args()

    powers = read_powers(os.path.join(options.run, "power", "instances.tsv"))
    report_path = os.path.join(options.run, "report.json")
    with open_text(report_path) as report_file:
        figures = json.load(report_file).get("figures", {})
    for figure in ("power_mw", "macro_power_mw", "period_clk_core_ns"):
        if figure not in figures:
            fail(f"no figure {figure} in {report_path}")
    frequency = 1e9 / figures["period_clk_core_ns"]

    directions = read_lef_pins(options.lef)
    liberty = read_liberty(options.liberty)
    netlist = options.netlist or os.path.join(options.run, "layout", "final.v")
    instances, ports, aliases = read_netlist(netlist, directions)
    hold_causes = read_hold_list(options.hold) if options.hold else None
    shares = read_shares(options.shares) if options.shares else {}
    changes = read_changes(options.changes, options.decisions) if options.changes else {}

    # instances against the connectivity
    kit = {}
    physical_mw = 0.0
    macro_mw = 0.0
    for name, (cell, internal, switching, leakage, total) in powers.items():
        if PHYSICAL.match(cell):
            physical_mw += 1e3 * total
            continue
        if name not in instances:
            fail(f"instance {name} ({cell}) is unknown to the connectivity of {netlist}")
        if instances[name][0] != cell:
            fail(f"instance {name} is {cell} in the power table and {instances[name][0]} in {netlist}")
        if cell.startswith("fakeram"):
            macro_mw += 1e3 * total
            continue
        if not VT.search(cell):
            fail(f"cell {cell} of {name} is neither a kit cell nor a macro")
        kit[name] = (cell, 1e3 * internal, 1e3 * switching, 1e3 * leakage)
    for name in instances:
        if name not in powers:
            fail(f"instance {name} of {netlist} has no line in the power table")
    kit_total = sum(sum(row[1:]) for row in kit.values())
    reported_kit = figures["power_mw"] - figures["macro_power_mw"] - physical_mw
    if abs(kit_total - reported_kit) > 0.001:
        fail(f"kit cells sum to {kit_total:.4f} mW, the report's total less macros gives {reported_kit:.4f} mW")

    # the driver of each net
    drivers = {}
    for port, direction in ports.items():
        if direction != "output":
            drivers[canonical(port, aliases)] = (None, port)
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            direction = directions.get(cell, {}).get(pin)
            if direction is None:
                fail(f"pin {pin} of {cell} ({name}) has no direction in the LEF views")
            if direction == "OUTPUT":
                net = canonical(net, aliases)
                if net in drivers:
                    fail(f"net {net} has two drivers, {drivers[net][0] or 'a port'} and {name}")
                drivers[net] = (name, pin)
    output_nets = {canonical(port, aliases) for port, direction in ports.items() if direction == "output"}

    def cell_of(name):
        return instances[name][0]

    def is_flop(name):
        return re.match(r"^(SDF|DFF|ASYNC_DFF)", cell_of(name)) is not None

    def is_gate(name):
        return cell_of(name).startswith("ICG")

    def is_buffer(name):
        return re.match(r"^(BUF|INV|HB|CKINV)", cell_of(name)) is not None

    def driver_of(name, pin):
        net = instances[name][1].get(pin)
        if net is None:
            return None
        return drivers.get(canonical(net, aliases), (None, None))[0]

    # clock network, walked up from every clock pin through buffers and gates
    clock_cells = set()
    flop_gate = {}
    flop_root = {}

    def walk_clock(start_name, start_pin):
        name = driver_of(start_name, start_pin)
        path = []
        while name is not None and name in instances:
            path.append(name)
            if is_gate(name):
                return name, path
            if is_buffer(name):
                name = driver_of(name, "A")
                continue
            return None, path
        return None, path

    for name in instances:
        cell = cell_of(name)
        if is_flop(name):
            gate, path = walk_clock(name, "CLK")
            flop_gate[name] = gate[: -len(".u_icg")] if gate and gate.endswith(".u_icg") else gate
            flop_root[name] = path[-1] if path else None
            clock_cells.update(path)
        elif is_gate(name):
            _, path = walk_clock(name, "CLK")
            clock_cells.update(path)
        elif cell.startswith("fakeram") and "clk" in instances[name][1]:
            _, path = walk_clock(name, "clk")
            clock_cells.update(path)
    for port in ("mac_clk", "llr_clk"):
        net = canonical(port, aliases)
        name = drivers.get(net, (None, None))[0]
        while name is not None and (is_buffer(name) or is_gate(name)):
            clock_cells.add(name)
            name = driver_of(name, "A" if is_buffer(name) else "CLK")
        if name is not None:
            clock_cells.add(name)

    drives_flop_clock = set()
    for name in instances:
        if is_flop(name):
            driver = driver_of(name, "CLK")
            if driver is not None:
                drives_flop_clock.add(driver)

    # groups
    group_of = {}
    detail = {}
    for name, (cell, *_values) in kit.items():
        if name.startswith("spare_"):
            group_of[name] = ("spares", "spare cells")
        elif re.match(r"^hold\d+$", name):
            if hold_causes is None:
                group_of[name] = ("hold buffers", "not classed")
            elif name not in hold_causes:
                fail(f"hold buffer {name} is not in the class list {options.hold}")
            else:
                group_of[name] = ("hold buffers", hold_causes[name])
        elif is_flop(name):
            gate = flop_gate[name]
            if gate is not None and gate not in DIVIDER_GATES:
                group_of[name] = ("registers", f"gate {gate}")
            else:
                root = flop_root[name] or ""
                clock = DIVIDER_GATES[gate] if gate else ("pclk" if "pclk" in root else "clk_core")
                for row, kept, pattern in KEPT_PATTERNS:
                    if pattern.match(name):
                        group_of[name] = ("registers", f"kept {row}: {kept}")
                        break
                else:
                    unit = unit_of(name)
                    kind = "enable kept" if "$_DFFE_" in name else "no enable"
                    group_of[name] = ("registers", f"{kind} {unit}")
                detail.setdefault(group_of[name][1], set()).add(clock)
        elif is_gate(name):
            group_of[name] = ("clock tree", "gates (ICG)")
        elif ROOT_CELLS.match(name):
            group_of[name] = ("clock tree", "root muxes and port buffers")
        else:
            for kind, pattern in CLOCK_KINDS:
                if re.match("^" + pattern, name):
                    if kind == "tree builder":
                        kind = "leaf buffers" if name in drives_flop_clock else "level buffers"
                    group_of[name] = ("clock tree", kind)
                    break
            else:
                if name in clock_cells:
                    group_of[name] = ("clock tree", "other cells on clock nets")

    # other logic, by the unit of the nearest load: a search back from every register, gate,
    # macro, named cell and output port, through the hold buffers
    unit = {}
    queue = collections.deque()
    for name in sorted(instances):
        if name in kit and (name not in group_of or group_of[name][0] == "hold buffers"):
            continue
        if cell_of(name).startswith("fakeram"):
            unit[name] = "SRAM wrappers"
        elif name in group_of and group_of[name][0] == "spares":
            unit[name] = "spare inputs"
        elif name in group_of and group_of[name][0] == "clock tree" and not name.startswith("u_"):
            unit[name] = "clock tree inputs"
        else:
            unit[name] = unit_of(name)
        queue.append(name)
    for net in sorted(output_nets):
        driver = drivers.get(net, (None, None))[0]
        free = driver not in group_of or group_of[driver][0] == "hold buffers"
        if driver is not None and driver in kit and free and driver not in unit:
            unit[driver] = "output ports"
            queue.append(driver)
    while queue:
        name = queue.popleft()
        cell, pins = instances[name]
        for pin, net in pins.items():
            if directions[cell][pin] == "OUTPUT":
                continue
            driver = drivers.get(canonical(net, aliases), (None, None))[0]
            if driver is None or driver in unit or driver not in kit:
                continue
            if driver not in group_of or group_of[driver][0] == "hold buffers":
                unit[driver] = unit[name]
                queue.append(driver)
    # a cell that no load reaches is in no group, but for the tie cells that a metal change can use
    for name in kit:
        if name in group_of:
            continue
        if name in unit:
            group_of[name] = ("other logic", unit[name])
        elif cell_of(name).startswith("TIE"):
            group_of[name] = ("other logic", "unused tie cells")

    if options.instances:
        os.makedirs(os.path.dirname(options.instances) or ".", exist_ok=True)
        with open(options.instances, "w") as listing:
            for name in sorted(kit):
                category, group = group_of.get(name, ("none", "none"))
                listing.write(f"{name}\t{kit[name][0]}\t{category}\t{group}\n")

    missing = [name for name in kit if name not in group_of]
    if missing:
        fail(f"{len(missing)} instances in no group, the first {missing[0]}")

    # sums
    sums = collections.OrderedDict()
    mix = collections.defaultdict(collections.Counter)
    for name in sorted(kit):
        cell, internal, switching, leakage = kit[name]
        key = group_of[name]
        figures_of = sums.setdefault(key, [0, 0.0, 0.0, 0.0])
        figures_of[0] += 1
        figures_of[1] += internal
        figures_of[2] += switching
        figures_of[3] += leakage
        mix[key][re.sub(r"_ASAP7_75t", "", cell)] += 1
    group_total = sum(row[1] + row[2] + row[3] for row in sums.values())
    if abs(group_total - kit_total) > 0.001:
        fail(f"groups sum to {group_total:.4f} mW, the kit cells to {kit_total:.4f} mW")
    if abs(group_total - reported_kit) > 0.001:
        fail(f"groups sum to {group_total:.4f} mW, the report gives {reported_kit:.4f} mW for the kit cells")

    vt_sums = collections.OrderedDict((vt, [0, 0.0, 0.0, 0.0]) for vt in ("R", "L", "SL"))
    for cell, internal, switching, leakage in kit.values():
        row = vt_sums[VT.search(cell).group(1)]
        row[0] += 1
        row[1] += internal
        row[2] += switching
        row[3] += leakage
    if abs(sum(row[1] + row[2] + row[3] for row in vt_sums.values()) - kit_total) > 0.001:
        fail("the threshold-voltage groups do not sum to the kit cells")

    lines = []
    out = lines.append
    out(f"run {options.run}")
    out(f"netlist {netlist}")
    out(f"clk_core {figures['period_clk_core_ns']} ns, window {figures.get('workload_ns', 0):.1f} ns")
    out(f"kit cells {len(kit)}, {kit_total:.4f} mW; report total less macros {reported_kit:.4f} mW; "
        f"macros {macro_mw:.4f} mW Liberty; physical cells {physical_mw:.4f} mW")
    out("")

    def row_text(label, figures_of, extra=""):
        count, internal, switching, leakage = figures_of
        total = internal + switching + leakage
        return (f"{label:<52} {count:6d} {internal:8.4f} {switching:8.4f} {leakage:8.5f} {total:8.4f} "
                f"{100 * total / kit_total:6.2f}%{extra}")

    heading = f"{'group':<52} {'cells':>6} {'internal':>8} {'switch':>8} {'leakage':>8} {'total':>8} {'share':>7}"
    categories = ["registers", "clock tree", "hold buffers", "other logic", "spares"]
    for category in categories:
        keys = [key for key in sums if key[0] == category]
        if not keys:
            continue
        out(f"{category} (mW)")
        if category == "registers":
            out(heading + "  open cycles")
        elif category == "clock tree":
            out(heading + "  cells")
        else:
            out(heading)
        order = sorted(keys, key=lambda key: -(sums[key][1] + sums[key][2] + sums[key][3]))
        if category == "registers":
            order = sorted(keys, key=lambda key: (key[1].split()[0], key[1]))
        category_sum = [0, 0.0, 0.0, 0.0]
        for key in order:
            extra = ""
            if category == "registers":
                label = key[1]
                if label.startswith("gate "):
                    gate = label[5:]
                    if gate in shares:
                        extra = f"  enable share {100 * shares[gate]:.1f}%"
                    elif options.shares:
                        fail(f"{gate} has no share in {options.shares}")
                elif label.startswith("kept "):
                    kept = label.split(": ")[1]
                    clocks = ", ".join(sorted(detail.get(label, [])))
                    extra = f"  every edge of {clocks}"
                    if kept in changes:
                        extra += f"; value changes in {100 * changes[kept]:.1f}% of clk_core cycles"
                        if kept == "llr_slot_entries":
                            extra += f" (a slot alone {100 * changes[kept + ' per slot']:.2f}%)"
                else:
                    clocks = ", ".join(sorted(detail.get(label, [])))
                    extra = f"  every edge of {clocks}"
            elif category == "clock tree":
                extra = "  " + ", ".join(f"{cell} {count}" for cell, count in mix[key].most_common())
            out(row_text(key[1], sums[key], extra))
            for index in range(4):
                category_sum[index] += sums[key][index]
        out(row_text(f"all {category}", category_sum))
        out("")

    out("leakage by threshold voltage (mW)")
    out(f"{'flavour':<52} {'cells':>6} {'internal':>8} {'switch':>8} {'leakage':>8} {'total':>8} {'share':>7}")
    for vt, row in vt_sums.items():
        out(row_text({"R": "RVT", "L": "LVT", "SL": "SLVT"}[vt], row))
    out("")

    # bounds of the release 3.1 steps
    out("bounds (mW)")
    volts = options.voltage

    def pin_switching(name):
        # the input pin's charge, at the share of edges that reach it
        cell = cell_of(name)
        capacitance = liberty.get(cell, {}).get("pins", {}).get("A")
        if capacitance is None:
            fail(f"no capacitance of pin A of {cell} in the Liberty files")
        gate = None
        walker = driver_of(name, "A")
        while walker is not None and walker in instances:
            if is_gate(walker):
                gate = walker[: -len(".u_icg")] if walker.endswith(".u_icg") else walker
                break
            if not is_buffer(walker):
                break
            walker = driver_of(walker, "A")
        share = 1.0
        if gate in DIVIDER_GATES:
            share = {"clk_div2": 0.5, "clk_div4": 0.25, "mac_clk": 0.5, "llr_clk": 0.25}[DIVIDER_GATES[gate]]
        elif gate is not None:
            share = shares.get(gate, 1.0)
        return capacitance * 1e-15 * volts * volts * frequency * share * 1e3

    tree_kinds = ["trunk and spur", "hang buffers", "delay buffers", "leaf buffers", "level buffers", "SRAM pin buffers",
                  "port and follower group roots"]
    for kinds, label in ((["hang buffers", "delay buffers"], "(a) hang and delay buffers"),
                         (tree_kinds, "(a) every tree buffer")):
        names = [name for name in kit if group_of[name][0] == "clock tree" and group_of[name][1] in kinds]
        internal = sum(kit[name][1] for name in names)
        leakage = sum(kit[name][3] for name in names)
        pins = sum(pin_switching(name) for name in names)
        out(f"{label:<52} {len(names):6d} internal {internal:.4f}, input pins {pins:.4f}, leakage {leakage:.5f}, "
            f"bound {internal + pins + leakage:.4f}")

    # a leaf buffer's power is charged to the register groups of its clock pins, flop by flop
    leaf_power = collections.defaultdict(float)
    leaf_sinks = collections.defaultdict(list)
    for name in kit:
        if is_flop(name):
            driver = driver_of(name, "CLK")
            if driver in kit and group_of[driver] == ("clock tree", "leaf buffers"):
                leaf_sinks[driver].append(group_of[name][1])
    for leaf, groups in leaf_sinks.items():
        for group in groups:
            leaf_power[group] += sum(kit[leaf][1:]) / len(groups)

    kept_bound = 0.0
    for key, figures_of in sorted(sums.items(), key=lambda item: item[0][1]):
        if key[0] != "registers" or not key[1].startswith("kept "):
            continue
        kept = key[1].split(": ")[1]
        registers = figures_of[1] + figures_of[2] + figures_of[3]
        leaves = leaf_power.get(key[1], 0.0)
        open_share = changes.get(kept + " per slot", changes.get(kept)) if changes else None
        if open_share is None:
            continue
        # a group on a divided clock sees only that clock's edges, so its closed share is of those
        clocks = detail.get(key[1], set())
        fraction = min({"clk_div2": 0.5, "clk_div4": 0.25}.get(clock, 1.0) for clock in clocks) if clocks else 1.0
        closed = max(0.0, 1.0 - open_share / fraction)
        bound = (registers + leaves) * closed
        kept_bound += bound
        out(f"(b) {kept:<48} {figures_of[0]:6d} registers {registers:.4f} + leaf buffers {leaves:.4f}, "
            f"closed {100 * closed:5.1f}%, bound {bound:.4f}")
    if changes:
        out(f"{'(b) kept groups':<52} {'':6} bound {kept_bound:.4f}")
    for kind in ("gate", "kept", "enable kept", "no enable"):
        keys = [key for key in sums if key[0] == "registers" and (key[1].startswith(kind + " ")
                or (kind == "kept" and key[1].startswith("kept ")))]
        keys = [key for key in keys if not (kind == "kept" and key[1].startswith("enable kept"))]
        out(f"{'   leaf buffer power of registers, ' + kind:<52} {'':6} {sum(leaf_power.get(key[1], 0.0) for key in keys):.4f}")

    swap_internal = 0.0
    swap_leakage = 0.0
    swapped = 0
    for name, (cell, internal, switching, leakage) in kit.items():
        match = VT.search(cell)
        if match.group(1) == "R" or group_of[name][0] in ("clock tree", "spares") or group_of[name][1] == "LLR input":
            continue
        slow = cell[: match.start()] + "_ASAP7_75t_R"
        fast_figures = liberty.get(cell)
        slow_figures = liberty.get(slow)
        if not fast_figures or not slow_figures or not fast_figures["internal"] or not slow_figures["internal"] \
                or not fast_figures["leakage"] or not slow_figures["leakage"]:
            fail(f"no internal or leakage power of {cell} or {slow} in the Liberty files")
        ratio = (sum(slow_figures["internal"]) / len(slow_figures["internal"])) / (
            sum(fast_figures["internal"]) / len(fast_figures["internal"]))
        leak_ratio = slow_figures["leakage"] / fast_figures["leakage"]
        swap_internal += internal * max(0.0, 1.0 - ratio)
        swap_leakage += leakage * max(0.0, 1.0 - leak_ratio)
        swapped += 1
    out(f"{'(c) LVT and SLVT cells to RVT':<52} {swapped:6d} internal {swap_internal:.4f}, leakage {swap_leakage:.5f}, "
        f"bound {swap_internal + swap_leakage:.4f}")
    tree_internal = 0.0
    tree_leakage = 0.0
    tree_count = 0
    for name, (cell, internal, switching, leakage) in kit.items():
        match = VT.search(cell)
        if match.group(1) == "R" or group_of[name][0] != "clock tree":
            continue
        slow = liberty.get(cell[: match.start()] + "_ASAP7_75t_R")
        fast = liberty.get(cell)
        if not slow or not fast or not slow["internal"] or not fast["internal"] or not slow["leakage"] or not fast["leakage"]:
            fail(f"no internal or leakage power of {cell} or its RVT version in the Liberty files")
        ratio = (sum(slow["internal"]) / len(slow["internal"])) / (sum(fast["internal"]) / len(fast["internal"]))
        tree_internal += internal * max(0.0, 1.0 - ratio)
        tree_leakage += leakage * max(0.0, 1.0 - slow["leakage"] / fast["leakage"])
        tree_count += 1
    out(f"{'   clock tree buffers to RVT, not part of (c)':<52} {tree_count:6d} internal {tree_internal:.4f}, "
        f"leakage {tree_leakage:.5f}, bound {tree_internal + tree_leakage:.4f}")

    hold_total = sum(sum(row[1:]) for key, row in sums.items() if key[0] == "hold buffers")
    out(f"{'(d) hold buffers, all causes':<52} {'':6} bound {hold_total:.4f}")
    spare_total = sum(sum(row[1:]) for key, row in sums.items() if key[0] == "spares")
    out(f"{'(e) spares':<52} {'':6} bound {spare_total:.4f}")
    out("")
    out(f"{CHECK}: PASS {len(kit)} kit cells in {len(sums)} groups, {group_total:.4f} mW "
        f"against {reported_kit:.4f} mW in the report")

    text = "\n".join(lines) + "\n"
    if options.out:
        os.makedirs(os.path.dirname(options.out) or ".", exist_ok=True)
        with open(options.out, "w") as result:
            result.write(text)
    sys.stdout.write(text)


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        print(f"{CHECK}: FAIL {failure}")
        sys.exit(1)
    except Exception as error:
        print(f"{CHECK}: FAIL {type(error).__name__}: {error}")
        sys.exit(1)
