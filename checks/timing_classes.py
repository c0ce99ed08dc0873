#!/usr/bin/env python3
import argparse
import csv
import json
import math
import re
import statistics
import sys
from pathlib import Path

NAME = "timing-classes"
FIELDS = ("start", "end", "either", "clocks")
CROSSINGS = ("core_div2", "div2_core", "core_div4", "div4_core")
BIN_WIDTH = 25.0
BIN_LOW = -175.0
BIN_HIGH = 50.0
PICTURE_HIGH = 300.0


def fail(message):
    print(f"{NAME}: FAIL {message}")
    sys.exit(1)


def read_rules(path):
    classes = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        words = line.split()
        if words[0] == "title" and len(words) >= 3:
            if words[1] in classes:
                fail(f"{path}:{number}: class {words[1]} titled twice")
            classes[words[1]] = {"title": " ".join(words[2:]), "alternatives": {}}
            continue
        if len(words) != 4 or words[1] not in FIELDS or words[2] not in ("~", "!~"):
            fail(f"{path}:{number}: cannot read the rule '{line}'")
        label, field, test, pattern = words
        name, _, alternative = label.partition(":")
        if name not in classes:
            fail(f"{path}:{number}: class {name} has no title line before its rules")
        try:
            expression = re.compile(pattern)
        except re.error as error:
            fail(f"{path}:{number}: bad pattern {pattern}: {error}")
        classes[name]["alternatives"].setdefault(alternative, []).append((field, test == "~", expression))
    if not classes:
        fail(f"{path}: no class")
    for name, rule in classes.items():
        if not rule["alternatives"]:
            fail(f"{path}: class {name} has no rule")
    return classes


def read_ends(path):
    """The lines of a timing session's table by end, slacks in ps."""
    if not Path(path).is_file():
        fail(f"no end table {path}")
    lines = {}
    with open(path) as stream:
        reader = csv.DictReader(stream, delimiter="\t")
        if reader.fieldnames != ["end", "start", "launch", "capture", "check", "slack"]:
            fail(f"{path}: unexpected columns {reader.fieldnames}")
        for row in reader:
            try:
                row["slack"] = float(row["slack"])
            except (TypeError, ValueError):
                fail(f"{path}: cannot read the slack of {row}")
            lines.setdefault(row["end"], []).append(row)
    if not lines:
        fail(f"{path}: no end")
    return lines


def worst(rows):
    return min(rows, key=lambda row: row["slack"])


def matches(rule, row):
    values = {
        "start": [row["start"]],
        "end": [row["end"]],
        "either": [row["start"], row["end"]],
        "clocks": [f"{row['launch']}>{row['capture']}"],
    }
    return any(all(any(expression.search(value) for value in values[field]) == wanted
                   for field, wanted, expression in tests)
               for tests in rule["alternatives"].values())


def assign(classes, rows, where):
    """The class of each row, or a failure naming the rows in no class or in several."""
    unclassified = []
    doubled = []
    table = []
    for row in rows:
        found = [name for name, rule in classes.items() if matches(rule, row)]
        if not found:
            unclassified.append(row)
        elif len(found) > 1:
            doubled.append((row, found))
        else:
            table.append((found[0], row))
    for row in unclassified[:10]:
        print(f"{NAME}: unclassified in {where}: {row['start']} -> {row['end']} ({row['launch']}>{row['capture']})")
    for row, found in doubled[:10]:
        print(f"{NAME}: in {' and '.join(found)} in {where}: {row['start']} -> {row['end']}")
    if unclassified or doubled:
        failing = sum(1 for row in unclassified if row["slack"] < 0) + sum(1 for row, _ in doubled if row["slack"] < 0)
        fail(f"{len(unclassified)} paths of {where} in no class and {len(doubled)} in more than one "
             f"({failing} of them failing)")
    return table


def write_table(path, table):
    with open(path, "w") as stream:
        stream.write("class\tend\tstart\tlaunch\tcapture\tcheck\tslack\n")
        for name, row in table:
            stream.write("\t".join([name, row["end"], row["start"], row["launch"], row["capture"], row["check"],
                                    f"{row['slack']:.4f}"]) + "\n")


def classify(arguments):
    classes = read_rules(arguments.rules)
    for name in CROSSINGS:
        if name not in classes:
            fail(f"{arguments.rules}: no class {name}")
    ends = read_ends(arguments.ends)
    table = assign(classes, [worst(rows) for _, rows in sorted(ends.items())], arguments.ends)
    crossings = assign(classes, [row for rows in read_ends(arguments.crossings).values() for row in rows],
                       arguments.crossings)
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    write_table(out / "classes.tsv", table)
    write_table(out / "crossings.tsv", crossings)
    # the worst path of a crossing class is the crossing's own, which an end's worst path may hide
    worst_paths = {}
    for name, row in table:
        if name not in CROSSINGS and (name not in worst_paths or row["slack"] < worst_paths[name]["slack"]):
            worst_paths[name] = row
    for name, row in crossings:
        if name in CROSSINGS and (name not in worst_paths or row["slack"] < worst_paths[name]["slack"]):
            worst_paths[name] = row
    (out / "worst_paths.txt").write_text("".join(f"{name}\t{worst_paths[name]['end']}\t{worst_paths[name]['start']}\n"
                                                 for name in classes if name in worst_paths))
    failing = sum(1 for _, row in table if row["slack"] < 0)
    print(f"{NAME}: PASS {len(table)} ends and {len(crossings)} crossing paths in exactly one class each, "
          f"{failing} ends failing, {len(worst_paths)} of {len(classes)} classes reached")


def signoff_slacks(path, side):
    """Sign-off's own table of slacks: {(end, start): ps} for one side (max or min)."""
    if not Path(path).is_file():
        fail(f"no sign-off table {path}")
    slacks = {}
    with open(path) as stream:
        for line in stream:
            words = line.rstrip("\n").split("\t")
            if words[0] != "slack" or words[1] != side:
                continue
            if len(words) != 7:
                fail(f"{path}: cannot read '{line.strip()}'")
            slacks[(words[5], words[6])] = float(words[4]) * 1000.0
    if not slacks:
        fail(f"{path}: no {side} slack")
    return slacks


def compare(arguments):
    mine = {}
    for rows in read_ends(arguments.ends).values():
        for row in rows:
            mine[(row["end"], row["start"])] = row["slack"]
    theirs = signoff_slacks(arguments.signoff, "max")
    missing = sorted(set(theirs) - set(mine))
    extra = sorted(set(mine) - set(theirs))
    shared = set(mine) & set(theirs)
    largest = max(abs(mine[key] - theirs[key]) for key in shared)
    failing_mine = {key for key in mine if mine[key] < 0}
    failing_theirs = {key for key in theirs if theirs[key] < 0}
    apart = sorted((abs(mine[key] - theirs[key]), key) for key in failing_theirs & failing_mine
                   if abs(mine[key] - theirs[key]) > arguments.limit)
    worst_mine = min(mine.values())
    worst_theirs = min(theirs.values())
    summary = (f"{arguments.label}: {len(shared)} path ends against sign-off's {len(theirs)}, "
               f"{len(failing_mine)} failing against {len(failing_theirs)}, worst {worst_mine:.3f} ps against "
               f"{worst_theirs:.3f} ps, largest difference {largest:.3f} ps")
    if missing or extra or failing_mine != failing_theirs or apart or abs(worst_mine - worst_theirs) > arguments.limit:
        for key in (missing + extra)[:5]:
            print(f"{NAME}: only in one table: {key[1]} -> {key[0]}")
        for difference, key in apart[:5]:
            print(f"{NAME}: {key[1]} -> {key[0]} differs by {difference:.3f} ps")
        fail(f"{summary}; {len(missing)} missing, {len(extra)} extra, "
             f"{len(failing_mine ^ failing_theirs)} failing in one table only, {len(apart)} failing ends apart by more "
             f"than {arguments.limit} ps")
    print(f"{NAME}: PASS {summary}")


def difference(arguments):
    first = {end: worst(rows) for end, rows in read_ends(arguments.first).items()}
    second = {end: worst(rows) for end, rows in read_ends(arguments.second).items()}
    if set(first) != set(second):
        fail(f"{len(set(first) ^ set(second))} ends are in one table only")
    apart = sorted((second[end]["slack"] - first[end]["slack"], end) for end in first)
    counts = ", ".join(f"{sum(1 for value, _ in apart if abs(value) > limit)} over {limit} ps" for limit in (0.1, 1.0, 5.0))
    print(f"{NAME}: {len(apart)} ends, worst slack {min(row['slack'] for row in first.values()):.1f} ps in the first "
          f"and {min(row['slack'] for row in second.values()):.1f} ps in the second table, failing ends "
          f"{sum(1 for row in first.values() if row['slack'] < 0)} and {sum(1 for row in second.values() if row['slack'] < 0)}")
    print(f"{NAME}: second minus first per end: {counts}; from {apart[0][0]:.1f} ps ({apart[0][1]}) to "
          f"{apart[-1][0]:.1f} ps ({apart[-1][1]}); {sum(1 for end in first if first[end]['start'] != second[end]['start'])} "
          f"ends with another worst start point")


def stem(name):
    return re.sub(r"\[\d+\]", "[]", name.split("/")[0]).replace("$_DFFE_PP_", "").replace("$_DFF_P_", "")


def read_classes(path):
    with open(path) as stream:
        rows = list(csv.DictReader(stream, delimiter="\t"))
    for row in rows:
        row["slack"] = float(row["slack"])
    return rows


PIN_LINE = re.compile(r"^(?P<numbers>(?:\s+-?\d+\.?\d*)+)\s+(?P<edge>[\^v])\s+(?P<pin>\S+) \((?P<cell>[^)]+)\)$")
TEXT_LINE = re.compile(r"^(?P<numbers>(?:\s+-?\d+\.?\d*)+)\s+(?:[\^v]\s+)?(?P<text>[a-z].*)$")


def read_paths(report, coordinates):
    """Stages, clock arrivals and margins of each path of a full_clock_expanded report."""
    blocks = Path(report).read_text().split("Startpoint: ")[1:]
    if not blocks:
        fail(f"no path in {report}")
    paths = []
    for block in blocks:
        lines = block.splitlines()
        start = lines[0].split(" (")[0]
        start_kind = lines[0].split(" (", 1)[1]
        end = lines[1].split("Endpoint: ")[1].split(" (")[0]
        rows = []
        for line in lines[2:]:
            if not line.strip() or line.startswith(("Path ", "Fanout", "-----")) or line.rstrip().endswith("(net)"):
                continue
            found = PIN_LINE.match(line)
            if found:
                numbers = [float(word) for word in found["numbers"].split()]
                rows.append({"pin": found["pin"], "cell": found["cell"], "numbers": numbers})
                continue
            found = TEXT_LINE.match(line)
            if not found:
                fail(f"{report}: cannot read '{line.strip()}'")
            rows.append({"text": found["text"].strip(), "numbers": [float(word) for word in found["numbers"].split()]})
        texts = [row.get("text", "") for row in rows]
        arrival_at = texts.index("data arrival time")
        required_at = texts.index("data required time")
        slack_row = next(row for row in rows if row.get("text", "").startswith("slack"))
        launch = rows[:arrival_at]
        capture = rows[arrival_at + 1:required_at]
        edge = next(row for row in launch if row.get("text", "").startswith("clock ") and "edge" in row["text"])
        if "input port" in start_kind:
            first = next(i for i, row in enumerate(launch) if row.get("text", "").startswith("input external delay"))
            clock_pins = [row for row in launch[:first] if "pin" in row]
            data = launch[first + 1:]
            external = launch[first]["numbers"][0]
        else:
            first = next(i for i, row in enumerate(launch) if row.get("pin", "").startswith(start + "/"))
            clock_pins = [row for row in launch[:first + 1] if "pin" in row]
            data = launch[first + 1:]
            external = None
        capture_edge = next(row for row in capture if row.get("text", "").startswith("clock ") and "edge" in row["text"])
        capture_pins = [row for row in capture if "pin" in row]
        margins = {row["text"]: row["numbers"][0] for row in capture
                   if "text" in row and "edge" not in row["text"] and not row["text"].startswith("clock network")}
        stages = []
        for index, row in enumerate(data):
            if "pin" not in row or len(row["numbers"]) != 5:
                continue
            fanout, load, _, delay, _ = row["numbers"]
            following = data[index + 1] if index + 1 < len(data) else None
            wire = following["numbers"][1] if following and "pin" in following and len(following["numbers"]) == 3 else 0.0
            distance = None
            if following and "pin" in following and row["pin"] in coordinates and following["pin"] in coordinates:
                (x0, y0), (x1, y1) = coordinates[row["pin"]], coordinates[following["pin"]]
                distance = (abs(x1 - x0) + abs(y1 - y0)) * 1e6
            stages.append({"pin": row["pin"], "cell": row["cell"], "fanout": int(fanout), "load": load, "delay": delay,
                           "wire": wire, "distance": distance})
        if not stages:
            fail(f"{report}: no stage on the path from {start} to {end}")
        paths.append({
            "start": start, "end": end, "slack": slack_row["numbers"][0], "stages": stages,
            "launch_latency": latency(launch, clock_pins, edge),
            "capture_latency": latency(capture, capture_pins, capture_edge),
            "capture_edge": capture_edge["numbers"][-1], "launch_edge": edge["numbers"][-1], "external": external,
            "margins": margins, "arrival": rows[arrival_at]["numbers"][-1],
        })
    return paths


def latency(rows, clock_pins, edge):
    """Clock arrival at the register that launches or captures, or at the port of a forwarded clock."""
    if clock_pins:
        return clock_pins[-1]["numbers"][-1] - edge["numbers"][-1]
    network = [row for row in rows if row.get("text", "").startswith("clock network delay")]
    return network[0]["numbers"][0] if network else None


def read_coordinates(path):
    text = Path(path).read_text()
    decoder = json.JSONDecoder()
    coordinates = {}
    at = 0
    while True:
        while at < len(text) and text[at].isspace():
            at += 1
        if at >= len(text):
            break
        document, at = decoder.raw_decode(text, at)
        for check in document.get("checks", []):
            for part in ("source_clock_path", "source_path", "target_clock_path"):
                for point in check.get(part, []):
                    if "x" in point:
                        coordinates[point["pin"]] = (point["x"], point["y"])
    return coordinates


def vt(cell):
    found = re.search(r"_ASAP7_75t_(R|L|SL)$", cell)
    if found:
        return {"R": "RVT", "L": "LVT", "SL": "SLVT"}[found[1]]
    return "port" if cell in ("in", "out") else "macro"


def master(cell):
    return re.sub(r"_ASAP7_75t_(R|L|SL)$", "", cell)


def list_table(headings, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(width) for width in widths))
    lines.append("")
    for row in [headings] + rows:
        for index, value in enumerate(row):
            lines.append(("   * - " if index == 0 else "     - ") + str(value))
    return "\n".join(lines) + "\n"


def simple_table(headings, rows):
    cells = [[str(value) for value in row] for row in [headings] + rows]
    widths = [max(len(row[index]) for row in cells) for index in range(len(headings))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(value.ljust(width) for value, width in zip(cells[0], widths)).rstrip(), rule]
    lines += ["  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip() for row in cells[1:]]
    return "\n".join(lines + [rule]) + "\n"


def signoff_figures(root):
    figures = {}
    for mode in ("func", "shift"):
        for corner in ("SS", "FF"):
            path = Path(root) / mode / corner / "sta.tsv"
            entry = {}
            for side in ("max", "min"):
                slacks = signoff_slacks(path, side)
                ends = {}
                for (end, _), value in slacks.items():
                    ends[end] = min(value, ends.get(end, value))
                failing = [value for value in slacks.values() if value < 0]
                entry[side] = {"worst": min(slacks.values()), "tns": sum(failing),
                               "failing": sum(1 for value in ends.values() if value < 0), "ends": ends}
            figures[(mode, corner)] = entry
    return figures


def report(arguments):
    classes = read_rules(arguments.rules)
    out = Path(arguments.out)
    table = read_classes(out / "classes.tsv")
    crossings = read_classes(out / "crossings.tsv")
    at_1000 = {end: worst(rows) for end, rows in read_ends(arguments.ends_1000).items()}
    crossings_1000 = {}
    for rows in read_ends(arguments.crossings_1000).values():
        for row in rows:
            crossings_1000[(row["end"], row["start"])] = row["slack"]
    text = []

    # sign-off's figures of both grades
    grades = {"1.25 GHz": signoff_figures(arguments.signoff_1250), "1.0 GHz": signoff_figures(arguments.signoff_1000)}
    rows = []
    for (mode, corner) in grades["1.25 GHz"]:
        now = grades["1.25 GHz"][(mode, corner)]
        before = grades["1.0 GHz"][(mode, corner)]
        changed = [abs(now["min"]["ends"][end] - before["min"]["ends"][end])
                   for end in now["min"]["ends"] if end in before["min"]["ends"]]
        rows.append([f"{mode}, {corner}", f"{now['max']['worst']:+.1f}", f"{now['max']['tns']:.1f}", now["max"]["failing"],
                     f"{before['max']['worst']:+.1f}", f"{now['min']['worst']:+.1f}", f"{before['min']['worst']:+.1f}",
                     now["min"]["failing"], f"{max(changed):.2f}", sum(1 for value in changed if value > 0.05)])
    text.append("Sign-off\n\n" + list_table(
        ["mode, corner", "setup WNS", "setup TNS", "failing ends", "setup WNS at 1.0 GHz", "hold WNS",
         "hold WNS at 1.0 GHz", "hold failing", "largest hold change per end", "ends whose hold moved over 0.05 ps"], rows))

    # classes by the worst path of each end
    rows = []
    for name, rule in classes.items():
        members = [row for row in table if row["class"] == name]
        failing = [row for row in members if row["slack"] < 0]
        worst_now = min((row["slack"] for row in members), default=None)
        worst_before = min((at_1000[row["end"]]["slack"] for row in members), default=None)
        rows.append([rule["title"], len(members), len(failing),
                     "" if worst_now is None else f"{worst_now:+.1f}", f"{sum(row['slack'] for row in failing):.1f}",
                     "" if worst_before is None else f"{worst_before:+.1f}"])
    rows.append(["all", len(table), sum(1 for row in table if row["slack"] < 0),
                 f"{min(row['slack'] for row in table):+.1f}",
                 f"{sum(row['slack'] for row in table if row['slack'] < 0):.1f}",
                 f"{min(row['slack'] for row in at_1000.values()):+.1f}"])
    text.append("Classes\n\n" + list_table(["class", "ends", "failing", "worst slack", "TNS", "worst at 1.0 GHz"], rows))

    # the crossings on their own
    rows = []
    for name in CROSSINGS:
        members = [row for row in crossings if row["class"] == name]
        failing = [row for row in members if row["slack"] < 0]
        before = [crossings_1000[(row["end"], row["start"])] for row in members if (row["end"], row["start"]) in crossings_1000]
        rows.append([classes[name]["title"], len(members), len(failing),
                     f"{min(row['slack'] for row in members):+.1f}" if members else "",
                     f"{sum(row['slack'] for row in failing):.1f}", f"{min(before):+.1f}" if before else ""])
    text.append("Crossings, each end's worst path of the crossing\n\n" + list_table(
        ["crossing", "ends", "failing", "worst slack", "TNS", "worst at 1.0 GHz"], rows))

    # failing ends of each class by start and end registers
    rows = []
    for name, rule in classes.items():
        groups = {}
        for row in table:
            if row["class"] == name and row["slack"] < 0:
                key = (stem(row["start"]), stem(row["end"]))
                count, low, total = groups.get(key, (0, 0.0, 0.0))
                groups[key] = (count + 1, min(low, row["slack"]), total + row["slack"])
        for (start, end), (count, low, total) in sorted(groups.items(), key=lambda item: item[1][2]):
            rows.append([name, start, end, count, f"{low:+.1f}", f"{total:.1f}"])
    text.append("Failing ends by registers\n\n" + list_table(["class", "start", "end", "ends", "worst", "TNS"], rows))

    # the worst path of each class, stage by stage
    paths = read_paths(arguments.paths, read_coordinates(arguments.paths_json))
    wanted = [line.split("\t") for line in (out / "worst_paths.txt").read_text().splitlines()]
    if len(paths) != len(wanted):
        fail(f"{arguments.paths} holds {len(paths)} paths for {len(wanted)} classes")
    summary = []
    stages_text = []
    for path, (name, end, start) in zip(paths, wanted):
        if not end.startswith(path["end"]) or not start.startswith(path["start"]):
            fail(f"{arguments.paths}: the path for {name} runs {path['start']} -> {path['end']}, not {start} -> {end}")
        stages = path["stages"]
        logic = stages[1:]
        buffers = sum(1 for stage in logic if re.match(r"(BUF|INV|HB)", stage["cell"]))
        cell_delay = sum(stage["delay"] for stage in stages)
        wire_delay = sum(stage["wire"] for stage in stages)
        longest = max(stages, key=lambda stage: stage["distance"] or 0.0)
        latency = "" if path["launch_latency"] is None else f"{path['launch_latency']:.1f}"
        if path["external"] is not None:
            latency = f"{latency} + {path['external']:.0f} input delay"
        summary.append([classes[name]["title"], f"{start} -> {end}", f"{path['slack']:+.1f}", latency,
                        "" if path["capture_latency"] is None else f"{path['capture_latency']:.1f}",
                        f"{len(logic)} ({buffers})", f"{cell_delay:.1f}", f"{wire_delay:.1f}",
                        f"{longest['distance']:.1f}" if longest["distance"] else ""])
        rows = []
        for stage in stages:
            rows.append([stage["pin"], master(stage["cell"]), vt(stage["cell"]), stage["fanout"], f"{stage['load']:.2f}",
                         f"{stage['delay']:.1f}", f"{stage['wire']:.1f}",
                         "" if stage["distance"] is None else f"{stage['distance']:.1f}"])
        margins = ", ".join(f"{key} {value:+.1f}" for key, value in path["margins"].items())
        stages_text.append(f"{classes[name]['title']}: {start} -> {end}, slack {path['slack']:+.1f} ps, "
                           f"arrival {path['arrival']:.1f} ps against the capture edge at {path['capture_edge']:.0f} ps; "
                           f"{margins}\n\n" + simple_table(
                               ["output pin", "cell", "Vt", "fan-out", "load fF", "cell ps", "wire ps", "wire um"], rows))
    text.append("Worst path of each class\n\n" + list_table(
        ["class", "path", "slack", "launch latency", "capture latency", "cells (buffers)", "cell delay", "wire delay",
         "longest wire um"], summary))

    # setup slack of the clk_core ends at both grades
    def core_slacks(rows_by_end):
        slacks = {}
        for rows in rows_by_end.values():
            for row in rows:
                if row["capture"] == "clk_core" and row["check"] != "max_delay":
                    slacks[row["end"]] = min(row["slack"], slacks.get(row["end"], row["slack"]))
        return slacks
    now = core_slacks(read_ends(arguments.ends))
    before = core_slacks(read_ends(arguments.ends_1000))
    if set(now) != set(before):
        fail("the clk_core ends differ between the grades")
    def binned(slacks, high):
        edges = [BIN_LOW + BIN_WIDTH * index for index in range(int((high - BIN_LOW) / BIN_WIDTH) + 1)]
        labels = [f"below {edges[0]:+.0f}"] + [f"{low:+.0f} to {top:+.0f}" for low, top in zip(edges, edges[1:])] + \
                 [f"{edges[-1]:+.0f} and above"]
        counts = [0] * len(labels)
        for value in slacks.values():
            if value < edges[0]:
                counts[0] += 1
            elif value >= edges[-1]:
                counts[-1] += 1
            else:
                counts[1 + int((value - edges[0]) // BIN_WIDTH)] += 1
        return labels, counts
    labels, counts_now = binned(now, BIN_HIGH)
    _, counts_before = binned(before, BIN_HIGH)
    shifts = sorted(before[end] - now[end] for end in now)
    rows = [[label, before_count, now_count] for label, before_count, now_count in zip(labels, counts_before, counts_now)]
    text.append(f"Setup slack at SS of the {len(now)} ends captured by clk_core, ps\n\n" +
                list_table(["slack", "ends at 1.0 GHz", "ends at 1.25 GHz"], rows) +
                f"\nShift per end (1.0 GHz minus 1.25 GHz): minimum {shifts[0]:.1f} ps, median "
                f"{statistics.median(shifts):.1f} ps, maximum {shifts[-1]:.1f} ps\n")
    picture_labels, picture_now = binned(now, PICTURE_HIGH)
    _, picture_before = binned(before, PICTURE_HIGH)
    (out / "tables.rst").write_text("\n".join(text))
    (out / "stages.rst").write_text("\n".join(stages_text))
    (out / "slack_1250.svg").write_text(histogram_svg(picture_labels, picture_before, picture_now, len(now)))
    print(f"{NAME}: PASS tables in {out / 'tables.rst'}, stages in {out / 'stages.rst'}")


def table(arguments):
    """Class table of a flow stage: ends, failing ends, worst slack and TNS of each class and crossing."""
    classes = read_rules(arguments.rules)
    out = Path(arguments.out)
    rows = []
    for source, names in (("classes.tsv", [name for name in classes if name not in CROSSINGS]),
                          ("crossings.tsv", list(CROSSINGS))):
        members_of = read_classes(out / source)
        for name in names:
            members = [row for row in members_of if row["class"] == name]
            failing = [row for row in members if row["slack"] < 0]
            rows.append([classes[name]["title"], len(members), len(failing),
                         f"{min(row['slack'] for row in members):+.1f}" if members else "",
                         f"{sum(row['slack'] for row in failing):.1f}",
                         sum(1 for row in members if row["slack"] < arguments.near)])
    everything = read_classes(out / "classes.tsv")
    rows.append(["all", len(everything), sum(1 for row in everything if row["slack"] < 0),
                 f"{min(row['slack'] for row in everything):+.1f}",
                 f"{sum(row['slack'] for row in everything if row['slack'] < 0):.1f}",
                 sum(1 for row in everything if row["slack"] < arguments.near)])
    text = f"{arguments.label}\n\n" + simple_table(
        ["class", "ends", "failing", "worst ps", "TNS ps", f"under {arguments.near:+.0f}"], rows)
    (out / "table.rst").write_text(text)
    print(text, end="")


def histogram_svg(labels, before, now, total):
    """Bars of both grades on a logarithmic count axis, since the ends far above the bins outnumber the rest."""
    width, height = 1100, 470
    left, right, top, bottom = 70, 20, 64, 70
    plot_width = width - left - right
    plot_height = height - top - bottom
    decades = math.ceil(math.log10(max(before + now)))
    slot = plot_width / len(labels)
    bar = slot * 0.4
    font = 'font-family="DejaVu Sans"'

    def level(count):
        return plot_height * math.log10(count) / decades if count >= 1 else 0.0

    def line(x0, y0, x1, y1, colour):
        return f'<line x1="{x0:.1f}" y1="{y0:.1f}" x2="{x1:.1f}" y2="{y1:.1f}" style="stroke:{colour};stroke-width:1"/>'

    def text(x, y, size, anchor, words):
        return f'<text x="{x:.1f}" y="{y:.1f}" text-anchor="{anchor}" {font} font-size="{size}">{words}</text>'

    base = top + plot_height
    parts = [f'<svg xmlns="http://www.w3.org/2000/svg" width="{width}" height="{height}">',
             f'<rect width="{width}" height="{height}" fill="white"/>',
             text(width / 2, 24, 15, "middle", f"Setup slack at SS of the {total} ends captured by clk_core, release 2.1 layout")]
    for power in range(decades + 1):
        y = base - level(10 ** power)
        parts.append(line(left, y, width - right, y, "#d8d8d8"))
        parts.append(text(left - 6, y + 4, 12, "end", 10 ** power))
    for index in range(len(labels)):
        x = left + slot * index
        for offset, count, colour in ((0.08, before[index], "#8899aa"), (0.52, now[index], "#cc4422")):
            if count:
                y = base - level(count)
                parts.append(f'<rect x="{x + slot * offset:.1f}" y="{y:.1f}" width="{bar:.1f}" '
                             f'height="{base - y:.1f}" fill="{colour}"/>')
                parts.append(text(x + slot * offset + bar / 2, y - 3, 9, "middle", count))
        if 0 < index < len(labels):
            parts.append(line(x, base, x, base + 5, "black"))
            parts.append(text(x, base + 18, 11, "middle", f"{BIN_LOW + BIN_WIDTH * (index - 1):+.0f}"))
    parts.append(text(left + slot / 2, base + 34, 11, "middle", "below"))
    parts.append(text(left + slot * (len(labels) - 0.5), base + 34, 11, "middle", "above"))
    zero = left + slot * (1 + (0.0 - BIN_LOW) / BIN_WIDTH)
    parts.append(line(zero, top, zero, base, "black"))
    parts.append(line(left, base, width - right, base, "black"))
    parts.append(text(left + plot_width / 2, height - 12, 13, "middle", "setup slack, ps"))
    parts.append(text(left - 50, top - 10, 12, "start", "ends"))
    for offset, colour, label in ((0, "#8899aa", "clk_core 1.0 ns (func.sdc)"),
                                  (240, "#cc4422", "clk_core 0.8 ns (func_1250.sdc)")):
        parts.append(f'<rect x="{left + 10 + offset}" y="36" width="14" height="14" fill="{colour}"/>')
        parts.append(text(left + 30 + offset, 48, 13, "start", label))
    parts.append("</svg>")
    return "\n".join(parts) + "\n"


if __name__ == "__main__":
    parser = argparse.ArgumentParser(prog="timing_classes.py")
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("classify")
    command.add_argument("rules")
    command.add_argument("ends")
    command.add_argument("crossings")
    command.add_argument("out")
    command.set_defaults(run=classify)
    command = commands.add_parser("compare")
    command.add_argument("label")
    command.add_argument("ends")
    command.add_argument("signoff")
    command.add_argument("--limit", type=float, default=0.1)
    command.set_defaults(run=compare)
    command = commands.add_parser("difference")
    command.add_argument("first")
    command.add_argument("second")
    command.set_defaults(run=difference)
    command = commands.add_parser("table")
    command.add_argument("rules")
    command.add_argument("out")
    command.add_argument("label")
    command.add_argument("--near", type=float, default=35.0)
    command.set_defaults(run=table)
    command = commands.add_parser("report")
    command.add_argument("rules")
    command.add_argument("out")
    command.add_argument("--ends", required=True)
    command.add_argument("--ends-1000", required=True)
    command.add_argument("--crossings-1000", required=True)
    command.add_argument("--paths", required=True)
    command.add_argument("--paths-json", required=True)
    command.add_argument("--signoff-1250", required=True)
    command.add_argument("--signoff-1000", required=True)
    command.set_defaults(run=report)
    arguments = parser.parse_args()
    arguments.run(arguments)
