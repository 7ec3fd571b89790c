#!/usr/bin/env python3
"""Layout figures of the integration notes"""

import argparse
import datetime
import json
import math
import os
import pathlib
import re
import subprocess
import sys
import tempfile

LEVELS = ("ecmp_partition", "ecmp_top")
PARTITION = "ecmp_partition"
TOP = "ecmp_top"
CHECK_CORNERS = ("ss", "ff")
VIEW_CORNERS = ("ss", "tt", "ff")
SIGNOFF_CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")
LOAD_FF = 10.0
REPOSITORY = pathlib.Path(__file__).resolve().parent.parent

PIN_GROUPS = (
    ("hit_*", r"hit_"),
    ("result_*", r"result_"),
    ("axi_*", r"axi_"),
    ("load_sample_*, depth_sample_*", r"(load|depth)_sample_"),
    ("scan_*", r"scan_"),
    ("core_clk", r"core_clk$"),
    ("core_rst_n", r"core_rst_n$"),
    ("cfg_rst_n", r"cfg_rst_n$"),
    ("cfg_phase", r"cfg_phase$"),
    ("table_*", r"table_"),
    ("quality_*", r"quality_"),
    ("time_*", r"time_"),
)

# Partition pins as the notes group them in the port budget table
INPUT_GROUPS = (
    ("hit_* inputs", r"hit_"),
    ("result_ready", r"result_ready$"),
    ("table_*, quality_*, time_* inputs", r"(table|quality|time)_"),
    ("core_rst_n", r"core_rst_n$"),
)
OUTPUT_GROUPS = (
    ("hit_ready", r"hit_ready$"),
    ("result_* outputs", r"result_"),
    ("table_done", r"table_done$"),
)


class FigureError(Exception):
    pass


def progress(text):
    print(f"integration_figures: {text}", file=sys.stderr, flush=True)


class Report:
    def __init__(self, build):
        self.build = build
        self.lines = []
        self.failures = []

    def path(self, relative):
        return self.build / relative

    def title(self, text, underline="="):
        self.lines += ["", text, underline * len(text)]

    def source(self, path):
        path = pathlib.Path(path)
        if not path.exists():
            raise FigureError(f"{path} is missing")
        stamp = datetime.datetime.fromtimestamp(path.stat().st_mtime).strftime("%Y-%m-%d %H:%M")
        self.lines += ["", f"from {path} ({stamp})"]

    def add(self, text=""):
        self.lines.append(text)

    def table(self, header, rows):
        widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
        for row in [header] + rows:
            self.lines.append("  " + "  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())

    def run(self, name, section):
        try:
            section(self)
        except FigureError as error:
            self.lines += ["", f"FAIL {name}: {error}"]
            self.failures.append(f"{name}: {error}")


def read_text(path):
    path = pathlib.Path(path)
    if not path.is_file():
        raise FigureError(f"{path} is missing")
    text = path.read_text(errors="replace")
    if not text.strip():
        raise FigureError(f"{path} is empty")
    return text


def number(text, where):
    try:
        value = float(text)
    except (TypeError, ValueError):
        value = math.nan
    if not math.isfinite(value):
        raise FigureError(f"{where}: {text!r} is not a number")
    return value


def group_of(name, groups):
    for label, pattern in groups:
        if re.match(pattern, name):
            return label
    return None


def span(values):
    return f"{min(values):.2f} to {max(values):.2f}"


# Layout facts from the final databases

def database_facts(build, level, openroad):
    database = build / level / "6_final.odb"
    if not database.is_file():
        raise FigureError(f"{database} is missing")
    progress(f"reading {database}")
    with tempfile.TemporaryDirectory() as folder:
        facts_path = pathlib.Path(folder) / "facts.txt"
        environment = dict(os.environ, DATABASE=str(database), FACTS=str(facts_path))
        try:
            result = subprocess.run(
                [openroad, "-threads", "1", "-no_init", "-exit", str(REPOSITORY / "scripts/integration_figures.tcl")],
                env=environment, capture_output=True, text=True)
        except OSError as error:
            raise FigureError(f"cannot run {openroad}: {error}") from None
        if result.returncode != 0 or not facts_path.is_file():
            raise FigureError(f"OpenROAD could not read {database}:\n{result.stdout[-1500:]}{result.stderr[-1500:]}")
        text = facts_path.read_text()

    facts = {"blocks": [], "block_pins": [], "ports": {}, "supplies": []}
    lengths = {"die": 5, "core": 5, "block": 8, "block_pin": 8, "port": 5, "supply": 8}
    for line_number, line in enumerate(text.splitlines(), 1):
        fields = line.replace("\\", "").split()
        where = f"{database} fact line {line_number}"
        kind = fields[0] if fields else ""
        if len(fields) < lengths.get(kind, 0) or kind not in lengths:
            raise FigureError(f"{where}: cannot read {line!r}")
        if kind in ("die", "core"):
            facts[kind] = [number(value, where) for value in fields[1:5]]
        elif kind == "block":
            facts["blocks"].append({"name": fields[1], "master": fields[2], "orient": fields[3],
                                    "box": [number(value, where) for value in fields[4:8]]})
        elif kind == "block_pin":
            facts["block_pins"].append({"block": fields[1], "pin": fields[2], "layer": fields[3],
                                        "box": [number(value, where) for value in fields[4:8]]})
        elif kind == "port":
            port = facts["ports"].setdefault(fields[1], {"type": fields[2], "direction": fields[3], "shapes": []})
            if fields[4] != "-":
                if len(fields) < 9:
                    raise FigureError(f"{where}: cannot read {line!r}")
                port["shapes"].append((fields[4], [number(value, where) for value in fields[5:9]]))
        elif kind == "supply":
            facts["supplies"].append({"net": fields[1], "layer": fields[2], "kind": fields[3],
                                      "box": [number(value, where) for value in fields[4:8]]})
    for key in ("die", "core"):
        if key not in facts:
            raise FigureError(f"{database} gave no {key} box")
    if not facts["ports"]:
        raise FigureError(f"{database} gave no ports")
    return facts


def edge_of(box, die):
    tolerance = 0.001
    if abs(box[1] - die[1]) < tolerance:
        return "south"
    if abs(box[3] - die[3]) < tolerance:
        return "north"
    if abs(box[0] - die[0]) < tolerance:
        return "west"
    if abs(box[2] - die[2]) < tolerance:
        return "east"
    return "inside"


def centre_x(box):
    return (box[0] + box[2]) / 2


def port_bits_by_partition(rtl):
    """Top port bits that reach exactly one partition instance, from the top's RTL"""
    text = read_text(rtl)
    header = re.search(r"module\s+ecmp_top\s*\((.*?)\);", text, re.S)
    if not header:
        raise FigureError(f"{rtl}: no ecmp_top port list")
    ports = set(re.findall(r"(?:input|output)\s+logic\s*(?:\[\d+:\d+\])?\s*(\w+)", header.group(1)))
    owners = {}
    instances = re.findall(r"ecmp_partition\s+u_partition(\d+)\s*\((.*?)\);", text, re.S)
    if len(instances) != 4:
        raise FigureError(f"{rtl}: {len(instances)} ecmp_partition instances, 4 expected")
    for index, body in instances:
        for signal, high, low in re.findall(r"\.\w+\s*\(\s*(\w+)\s*(?:\[(\d+)(?::(\d+))?\])?\s*\)", body):
            if signal not in ports:
                continue
            if not high:
                owners.setdefault(signal, set()).add(int(index))
                continue
            for bit in range(int(low or high), int(high) + 1):
                owners.setdefault(f"{signal}[{bit}]", set()).add(int(index))
    return {name: next(iter(found)) for name, found in owners.items() if len(found) == 1}


def outline_section(report, facts, rtl):
    if len(facts) != len(LEVELS):
        raise FigureError("a final database could not be read")
    for level in LEVELS:
        level_facts = facts[level]
        report.title(level, "-")
        report.source(report.path(f"{level}/6_final.odb"))
        die = level_facts["die"]
        core = level_facts["core"]
        width, height = die[2] - die[0], die[3] - die[1]
        ratio = f"{width / height:.2f}:1" if width >= height else f"1:{height / width:.2f}"
        report.add(f"Die {width:.2f} x {height:.2f} um ({width * height:,.0f} um2, {ratio})")
        report.add(f"Core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um, "
                   f"from ({core[0]:.2f}, {core[1]:.2f}) to ({core[2]:.2f}, {core[3]:.2f}) um")
        if level == TOP:
            top_placement(report, level_facts)
        else:
            report.add("Macros:")
            report.table(("instance", "master", "orient", "origin x, y (um)"),
                         [(block["name"], block["master"], block["orient"],
                           f"{block['box'][0]:.2f}, {block['box'][1]:.2f}") for block in level_facts["blocks"]])
        signal_pins(report, level, level_facts)
        supply_pins(report, level_facts)
    top_pin_places(report, facts[TOP], rtl)


def top_placement(report, facts):
    partitions = sorted((block for block in facts["blocks"] if block["master"] == PARTITION),
                        key=lambda block: block["box"][0])
    if len(partitions) != 4:
        raise FigureError(f"the top holds {len(partitions)} partition instances, 4 expected")
    core = facts["core"]
    report.add("Partition instances:")
    report.table(("instance", "orient", "origin x, y (um)", "size (um)"),
                 [(block["name"], block["orient"], f"{block['box'][0]:.2f}, {block['box'][1]:.2f}",
                   f"{block['box'][2] - block['box'][0]:.2f} x {block['box'][3] - block['box'][1]:.2f}")
                  for block in partitions])
    channels = [right["box"][0] - left["box"][2] for left, right in zip(partitions, partitions[1:])]
    pitches = [right["box"][0] - left["box"][0] for left, right in zip(partitions, partitions[1:])]
    report.add(f"Channels between partitions: {', '.join(f'{value:.2f}' for value in channels)} um, "
               f"pitch {', '.join(f'{value:.2f}' for value in pitches)} um")
    report.add(f"West column (core edge to {partitions[0]['name']}): {partitions[0]['box'][0] - core[0]:.2f} um wide")
    north = core[3] - max(block["box"][3] for block in partitions)
    south = min(block["box"][1] for block in partitions) - core[1]
    report.add(f"North strip (partitions to core edge): {north:.2f} um high")
    report.add(f"South strip (core edge to partitions): {south:.2f} um high")
    others = [block for block in facts["blocks"] if block["master"] != PARTITION]
    if others:
        report.add("Other macros:")
        report.table(("instance", "master", "orient", "box (um)"),
                     [(block["name"], block["master"], block["orient"],
                       "{:.2f} {:.2f} {:.2f} {:.2f}".format(*block["box"])) for block in others])


def signal_pins(report, level, facts):
    die = facts["die"]
    counts = {}
    edges = {}
    layers = set()
    unplaced = []
    others = []
    for name, port in sorted(facts["ports"].items()):
        if port["type"] in ("POWER", "GROUND"):
            continue
        if not port["shapes"]:
            unplaced.append(name)
            continue
        group = group_of(name, PIN_GROUPS)
        if group is None:
            others.append(name)
            group = "other"
        port_layers = {layer for layer, _ in port["shapes"]}
        port_edges = {edge_of(box, die) for _, box in port["shapes"]}
        layers |= port_layers
        for edge in port_edges:
            entry = counts.setdefault((edge, group), [0, set()])
            entry[0] += 1
            entry[1] |= port_layers
            edges[edge] = edges.get(edge, 0) + 1
    if unplaced:
        raise FigureError(f"{level}: {len(unplaced)} signal ports have no pin shape ({', '.join(unplaced[:5])})")
    order = ["south", "north", "east", "west", "inside"]
    rows = []
    for edge in order:
        for label in [label for label, _ in PIN_GROUPS] + ["other"]:
            if (edge, label) in counts:
                count, group_layers = counts[(edge, label)]
                rows.append((edge, label, count, " ".join(sorted(group_layers))))
    report.add("Signal pins:")
    report.table(("edge", "ports", "pins", "layer"), rows)
    report.add("Signal pins by edge: " + ", ".join(f"{edge} {edges.get(edge, 0)}" for edge in order)
               + f"; layers {' '.join(sorted(layers))}")
    if others:
        report.add(f"Ports outside the named groups: {' '.join(others)}")


def supply_pins(report, facts):
    rows = []
    for name, port in sorted(facts["ports"].items()):
        if port["type"] not in ("POWER", "GROUND"):
            continue
        if not port["shapes"]:
            raise FigureError(f"supply port {name} has no pin shape")
        layers = sorted({layer for layer, _ in port["shapes"]})
        rows.append((name, " ".join(layers), len(port["shapes"])))
    if not rows:
        raise FigureError("no VDD or VSS port")
    report.add("Supply pins:")
    report.table(("net", "layer", "shapes"), rows)


def top_pin_places(report, facts, rtl):
    owners = port_bits_by_partition(rtl)
    die = facts["die"]
    ports = facts["ports"]
    report.title("Pin places of ecmp_top", "-")
    report.source(report.path(f"{TOP}/6_final.odb"))
    report.add(f"with the pipe of each port bit from {rtl}")

    # Place the south pins by pipe
    pipes = {}
    for name, port in ports.items():
        if port["type"] in ("POWER", "GROUND") or not port["shapes"]:
            continue
        if edge_of(port["shapes"][0][1], die) != "south":
            continue
        if name not in owners:
            raise FigureError(f"south pin {name} reaches no single partition in {rtl}")
        pipes.setdefault(owners[name], []).append(centre_x(port["shapes"][0][1]))
    if sorted(pipes) != [0, 1, 2, 3]:
        raise FigureError(f"south pins found for pipes {sorted(pipes)}, 0 to 3 expected")
    partitions = {int(block["name"][len("u_partition"):]): block for block in facts["blocks"]
                  if re.fullmatch(r"u_partition\d", block["name"])}
    rows = []
    for pipe in sorted(pipes):
        block = partitions[pipe]["box"]
        rows.append((pipe, len(pipes[pipe]), span(pipes[pipe]), f"{block[0]:.2f} to {block[2]:.2f}"))
    report.add("South pins by pipe (pin centres):")
    report.table(("pipe", "pins", "x (um)", f"under u_partition<pipe>, x (um)"), rows)
    starts = [min(pipes[pipe]) for pipe in sorted(pipes)]
    report.add("Pipe to pipe: " + ", ".join(f"{right - left:.2f}" for left, right in zip(starts, starts[1:])) + " um")

    # Place the north groups
    groups = (
        ("load_sample_*, depth_sample_*", lambda name: re.match(r"(load|depth)_sample_", name)),
        ("axi_*", lambda name: name.startswith("axi_")),
        ("cfg_rst_n, core_rst_n, cfg_phase", lambda name: name in ("cfg_rst_n", "core_rst_n", "cfg_phase")),
        ("core_clk", lambda name: name == "core_clk"),
        ("scan_en", lambda name: name == "scan_en"),
    )
    rows = []
    for label, test in groups:
        places = [centre_x(port["shapes"][0][1]) for name, port in ports.items() if test(name) and port["shapes"]]
        if not places:
            raise FigureError(f"no placed pin in the group {label}")
        rows.append((label, len(places), span(places)))

    # Place the scan ports by chain owner, beside the partitions' own scan pins
    scan = {}
    for name, port in ports.items():
        match = re.fullmatch(r"scan_(in|out)\[(\d+)\]", name)
        if match and port["shapes"]:
            owner = f"u_partition{owners[name]}" if name in owners else "top"
            scan.setdefault(owner, []).append((int(match.group(2)), centre_x(port["shapes"][0][1])))
    for owner in sorted(scan):
        bits = [bit for bit, _ in scan[owner]]
        rows.append((f"scan_in, scan_out [{max(bits)}:{min(bits)}] ({owner})", len(scan[owner]),
                     span([x for _, x in scan[owner]])))
    report.add("North pins (pin centres):")
    report.table(("ports", "pins", "x (um)"), rows)
    block_scan = {}
    for pin in facts["block_pins"]:
        if re.fullmatch(r"scan_(in|out)\[\d+\]", pin["pin"]):
            block_scan.setdefault(pin["block"], []).append(centre_x(pin["box"]))
    if sorted(block_scan) != [f"u_partition{index}" for index in range(4)]:
        raise FigureError(f"partition scan pins found on {sorted(block_scan)}")
    report.add("Scan pins of the partition instances:")
    report.table(("instance", "pins", "x (um)"),
                 [(name, len(places), span(places)) for name, places in sorted(block_scan.items())])


# Routing layers from the sign-off reports

def load_signoff(build, level):
    path = build / "signoff" / level / "report.json"
    try:
        data = json.loads(read_text(path))
    except json.JSONDecodeError as error:
        raise FigureError(f"{path} is not JSON: {error}") from None
    if "checks" not in data or "figures" not in data:
        raise FigureError(f"{path} has no checks or figures")
    return path, data


def signoff_figure(signoff, key):
    path, data = signoff
    value = data["figures"].get(key)
    if not isinstance(value, (int, float)) or isinstance(value, bool):
        raise FigureError(f"{path} has no figure {key}")
    return value


def signoff_items(signoff, check):
    path, data = signoff
    found = data["checks"].get(check)
    if not found or not found.get("items"):
        raise FigureError(f"{path} has no items for the check {check}")
    return {item.get("name"): item for item in found["items"]}


def signoff_item(signoff, check, name, pattern):
    items = signoff_items(signoff, check)
    if name not in items:
        raise FigureError(f"{signoff[0]} has no {check} item {name}")
    match = re.match(pattern, str(items[name].get("text", "")))
    if not match:
        raise FigureError(f"{signoff[0]}: {check} item {name} reads {items[name].get('text')!r}")
    return match, items[name].get("status", "no status")


def routing_section(report):
    report.title("Routing layers", "-")
    for level in LEVELS:
        signoff = load_signoff(report.build, level)
        report.source(signoff[0])
        lengths = {key[len("wire_length_"):-len("_um")]: value for key, value in signoff[1]["figures"].items()
                   if re.fullmatch(r"wire_length_M\d+_um", key)}
        if not lengths:
            raise FigureError(f"{signoff[0]} has no wire length by layer")
        used = [layer for layer in sorted(lengths, key=lambda layer: int(layer[1:])) if lengths[layer] > 0]
        report.add(f"{level}: routed wire on {', '.join(used)} "
                   f"({', '.join(f'{layer} {lengths[layer]:,.0f} um' for layer in used)})")
        top_layer, _ = signoff_item(signoff, "routing", "top_layer", r"(\d+) nets above (M\d+)")
        report.add(f"{level}: {top_layer.group(1)} nets above {top_layer.group(2)}")


# Clocks

CLOCK_LINE = re.compile(r"clock_report: (\w+) (\w+) ([\w ]+?): (\d+) registers, insertion (-?[\d.]+) to (-?[\d.]+) ps, "
                        r"mean (-?[\d.]+) ps, skew (-?[\d.]+) ps$")


def clock_report_section(report):
    report.title("Insertion delay and skew", "-")
    expected = {PARTITION: ["registers", "port registers"],
                TOP: ["registers", "top registers", "partition registers", "port registers"]}
    for level in LEVELS:
        for corner in CHECK_CORNERS:
            path = report.path(f"clock_report_{level}_{corner}.log")
            text = read_text(path)
            report.source(path)
            found = {}
            for line in text.splitlines():
                match = CLOCK_LINE.match(line)
                if match and match.group(1) == level and match.group(2) == corner:
                    found[match.group(3)] = match.groups()[3:]
            missing = [group for group in expected[level] if group not in found]
            if missing:
                raise FigureError(f"{path} has no line for the {', '.join(missing)}")
            verdict = re.search(r"^clock_report: (PASS|FAIL)\b.*$", text, re.M)
            if not verdict:
                raise FigureError(f"{path} has no PASS or FAIL line")
            rows = [(level, corner.upper(), group, f"{int(found[group][0]):,}",
                     f"{found[group][1]} to {found[group][2]}", found[group][3], found[group][4])
                    for group in expected[level]]
            report.table(("level", "corner", "registers", "count", "insertion (ps)", "mean (ps)", "skew (ps)"), rows)
            report.add(verdict.group(0))


VIEW_LINE = re.compile(r"clock: views_(\w+) \w+ (registers|macros): (\d+) pins, insertion (-?[\d.]+) to (-?[\d.]+) ps, "
                       r"mean (-?[\d.]+) ps, skew (-?[\d.]+) ps$")


def views_clock_section(report, optional):
    report.title("Register arrivals in the partition's Liberty views", "-")
    for corner in VIEW_CORNERS:
        path = report.path(f"{PARTITION}/logs/views_{corner}.log")
        if not path.exists():
            report.add("")
            report.add(f"not in this build: {path} (written by make views)")
            optional.append(str(path))
            continue
        text = read_text(path)
        report.source(path)
        rows = []
        for line in text.splitlines():
            match = VIEW_LINE.match(line)
            if match and match.group(1) == corner:
                rows.append((corner.upper(), match.group(2), match.group(3), f"{match.group(4)} to {match.group(5)}",
                             match.group(6), match.group(7)))
        if not any(row[1] == "registers" for row in rows):
            raise FigureError(f"{path} has no 'clock: views_{corner} ... registers' line")
        report.table(("corner", "pins", "count", "insertion (ps)", "mean (ps)", "skew (ps)"), rows)
        bound = re.search(r"^views: \S+ with (\d+) data inputs bounded at ([\d.]+) ps$", text, re.M)
        if not bound:
            raise FigureError(f"{path} has no 'data inputs bounded' line")
        report.add(f"{bound.group(1)} data inputs bounded at {bound.group(2)} ps")


PORT_SKEW = (r"(-?[\d.e-]+) ns \(at most ([\d.e-]+)\), (\S+) at (-?[\d.e-]+), mean (-?[\d.e-]+); "
             r"(\d+) of (\d+) port registers over")
CLOCK_SLEW = r"(-?[\d.e-]+) ps \(at most ([\d.e-]+)\), (\S+); (\d+) of (\d+) pins over"


def signoff_clock_section(report):
    report.title("Sign-off clock figures", "-")
    for level in LEVELS:
        signoff = load_signoff(report.build, level)
        report.source(signoff[0])
        items = signoff_items(signoff, "clocks")
        clocks = sorted({name.split("/")[3] for name in items if name.startswith("port_skew/func/")})
        if not clocks:
            raise FigureError(f"{signoff[0]} has no port_skew/func items")
        rows = []
        for clock in clocks:
            for corner in SIGNOFF_CORNERS:
                match, status = signoff_item(signoff, "clocks", f"port_skew/func/{corner}/{clock}", PORT_SKEW)
                mean = signoff_figure(signoff, f"clock_arrival_{clock}_func_{corner}_ns")
                rows.append((clock, corner, f"{number(match.group(1), signoff[0]) * 1000:.1f}",
                             f"{number(match.group(2), signoff[0]) * 1000:.0f}", f"{mean * 1000:.1f}",
                             f"{match.group(3)} at {number(match.group(4), signoff[0]) * 1000:.1f}",
                             f"{match.group(6)} of {match.group(7)}", status))
        report.add(f"{level}, mode func, port registers:")
        report.table(("clock", "corner", "skew to mean (ps)", "limit (ps)", "mean (ps)", "farthest register (ps)",
                      "over", "status"), rows)
        match, status = signoff_item(signoff, "clocks", "slew/func/TT", CLOCK_SLEW)
        report.add(f"{level}: clock slew {match.group(1)} ps at TT (limit {match.group(2)} ps) at {match.group(3)}, "
                   f"{match.group(4)} of {match.group(5)} pins over, {status}")
        report.add(f"{level}: figures port_skew {signoff_figure(signoff, 'port_skew_ns') * 1000:.1f} ps, "
                   f"clock_skew {signoff_figure(signoff, 'clock_skew_ns') * 1000:.1f} ps, "
                   f"clock_latency {signoff_figure(signoff, 'clock_latency_ns') * 1000:.1f} ps, "
                   f"clock_slew {signoff_figure(signoff, 'clock_slew_ps'):.1f} ps")


# Liberty views

TOKEN = re.compile(r'/\*.*?\*/|//[^\n]*|\\\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+|\s+', re.S)


def liberty_tokens(text):
    line = 1
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if not (token.isspace() or token.startswith("/*") or token.startswith("//") or token == "\\\n"):
            yield token, line
        line += token.count("\n")


def parse_liberty(path):
    """Nested groups of a Liberty file, as (kind, arguments, attributes, children)"""
    tokens = list(liberty_tokens(read_text(path)))
    position = 0

    def take():
        nonlocal position
        if position >= len(tokens):
            raise FigureError(f"{path}: the file ends inside a group")
        position += 1
        return tokens[position - 1]

    def group_body(kind, arguments):
        attributes = {}
        children = []
        while True:
            name, line = take()
            if name == "}":
                return (kind, arguments, attributes, children)
            if name == ";":
                continue
            mark, _ = take()
            if mark == ":":
                value, _ = take()
                if position < len(tokens) and tokens[position][0] == ";":
                    take()
                attributes[name] = value.strip('"')
            elif mark == "(":
                values = []
                while True:
                    token, _ = take()
                    if token == ")":
                        break
                    if token != ",":
                        values.append(token.strip('"'))
                if position < len(tokens) and tokens[position][0] == "{":
                    take()
                    children.append(group_body(name, values))
                else:
                    if position < len(tokens) and tokens[position][0] == ";":
                        take()
                    attributes.setdefault(name, values)
            else:
                raise FigureError(f"{path} line {line}: cannot read '{name} {mark}'")

    name, _ = take()
    if name != "library" or take()[0] != "(":
        raise FigureError(f"{path} does not begin with a library group")
    library_name = take()[0]
    if take()[0] != ")" or take()[0] != "{":
        raise FigureError(f"{path}: malformed library header")
    return group_body("library", [library_name.strip('"')])


def liberty_pins(path):
    library = parse_liberty(path)
    cells = [child for child in library[3] if child[0] == "cell"]
    if len(cells) != 1:
        raise FigureError(f"{path} holds {len(cells)} cells, one expected")
    templates = {child[1][0]: child[2] for child in library[3] if child[0] == "lu_table_template"}
    pins = {}
    buses = {}

    def walk(group, inherited):
        for child in group[3]:
            if child[0] == "bus":
                buses[child[1][0]] = child[2]
                walk(child, dict(inherited, **child[2]))
            elif child[0] == "pin":
                timings = [timing for timing in child[3] if timing[0] == "timing"]
                pins[child[1][0]] = (dict(inherited, **child[2]), timings)
    walk(cells[0], {})
    if not pins:
        raise FigureError(f"{path} has no pins")
    return pins, templates, buses


def table_values(table, path, pin):
    values = " ".join(table[2].get("values", [])).replace(",", " ").split()
    if not values:
        raise FigureError(f"{path}: {pin} {table[0]} has no values")
    return [number(value, f"{path} {pin}") for value in values]


def scalar(table, path, pin):
    values = table_values(table, path, pin)
    if table[1] != ["scalar"] or len(values) != 1:
        raise FigureError(f"{path}: {pin} {table[0]} is not a scalar check ({table[1]})")
    return values[0]


def at_load(table, templates, path, pin):
    """Value at LOAD_FF by linear interpolation in a table indexed by output load, as NLDM lookup does"""
    template = templates.get(table[1][0] if table[1] else "", {})
    if template.get("variable_1") != "total_output_net_capacitance" or "variable_2" in template:
        raise FigureError(f"{path}: {pin} {table[0]} is not indexed by output load alone ({table[1]})")
    index_text = table[2].get("index_1") or template.get("index_1", [])
    index = [number(value, f"{path} {pin}") for value in " ".join(index_text).replace(",", " ").split()]
    values = table_values(table, path, pin)
    if len(index) != len(values) or len(index) < 2:
        raise FigureError(f"{path}: {pin} {table[0]} has {len(index)} index values and {len(values)} values")
    upper = next((position for position, value in enumerate(index) if value >= LOAD_FF), len(index) - 1)
    upper = max(upper, 1)
    lower = upper - 1
    share = (LOAD_FF - index[lower]) / (index[upper] - index[lower])
    return values[lower] + share * (values[upper] - values[lower]), (index[lower], index[upper])


def view_arcs(path):
    pins, templates, _ = liberty_pins(path)
    inputs = {}
    outputs = {}
    used_index = set()
    for name, (attributes, timings) in pins.items():
        direction = attributes.get("direction")
        if direction == "input" and attributes.get("clock") != "true":
            group = group_of(name, INPUT_GROUPS)
            if group is None:
                continue
            entry = inputs.setdefault(group, {"bits": 0, "unchecked": 0, "setup": None, "hold": None})
            entry["bits"] += 1
            checked = False
            for timing in timings:
                kind = {"setup_rising": "setup", "hold_rising": "hold"}.get(timing[2].get("timing_type"))
                if not kind:
                    continue
                for table in timing[3]:
                    if table[0] in ("rise_constraint", "fall_constraint"):
                        value = scalar(table, path, name)
                        checked = True
                        if entry[kind] is None or value > entry[kind][0]:
                            entry[kind] = (value, name)
            if not checked:
                entry["unchecked"] += 1
        elif direction == "output":
            group = group_of(name, OUTPUT_GROUPS)
            if group is None:
                continue
            entry = outputs.setdefault(group, {"bits": 0, "unchecked": 0, "delay": None})
            entry["bits"] += 1
            checked = False
            for timing in timings:
                if timing[2].get("timing_type") != "rising_edge":
                    continue
                for table in timing[3]:
                    if table[0] in ("cell_rise", "cell_fall"):
                        value, index = at_load(table, templates, path, name)
                        used_index.add(index)
                        checked = True
                        if entry["delay"] is None or value > entry["delay"][0]:
                            entry["delay"] = (value, name)
            if not checked:
                entry["unchecked"] += 1
    for label, _ in INPUT_GROUPS:
        if label not in inputs or inputs[label]["setup"] is None or inputs[label]["hold"] is None:
            raise FigureError(f"{path}: no setup and hold checks on the {label}")
    for label, _ in OUTPUT_GROUPS:
        if label not in outputs or outputs[label]["delay"] is None:
            raise FigureError(f"{path}: no clock-to-output arc on the {label}")
    return inputs, outputs, used_index


def bounded_inputs(path):
    pins, _, buses = liberty_pins(path)
    data = [(name, attributes) for name, (attributes, _) in pins.items()
            if attributes.get("direction") == "input" and attributes.get("clock") != "true"]
    supplies = [name for name, _ in data if name in ("VDD", "VSS")]
    data = [(name, attributes) for name, attributes in data if name not in supplies]
    if not data:
        raise FigureError(f"{path} has no data inputs")
    limits = sorted({attributes["max_transition"] for _, attributes in data if "max_transition" in attributes})
    bounded = sum(1 for _, attributes in data if "max_transition" in attributes)
    text = f"{bounded} of {len(data)} data input bits carry max_transition"
    if limits:
        text += f" ({', '.join(limits)} ps)"
    if supplies:
        text += f"; {' and '.join(supplies)} are listed as inputs too and not counted"
    bounded_buses = sum(1 for attributes in buses.values()
                        if attributes.get("direction") == "input" and "max_transition" in attributes)
    bounded_supplies = sum(1 for name in supplies if "max_transition" in pins[name][0])
    text += (f". Counted as the view writer counts them, with {bounded_buses} input buses and the supply pins: "
             f"{bounded + bounded_buses + bounded_supplies}")
    return text


def budget_section(report, optional):
    report.title("Arcs of the partition's Liberty views", "-")
    rows_in = []
    rows_out = []
    for corner in VIEW_CORNERS:
        path = report.path(f"{PARTITION}/views/{PARTITION}_{corner}.lib")
        progress(f"reading {path}")
        report.source(path)
        inputs, outputs, used_index = view_arcs(path)
        for label, _ in INPUT_GROUPS:
            entry = inputs[label]
            rows_in.append((label, corner.upper(), f"{entry['setup'][0]:.1f} ({entry['setup'][1]})",
                            f"{entry['hold'][0]:.1f} ({entry['hold'][1]})",
                            f"{entry['bits'] - entry['unchecked']} of {entry['bits']}"))
        for label, _ in OUTPUT_GROUPS:
            entry = outputs[label]
            rows_out.append((label, corner.upper(), f"{entry['delay'][0]:.1f} ({entry['delay'][1]})",
                             f"{entry['bits'] - entry['unchecked']} of {entry['bits']}"))
        report.add(f"clock-to-output at {LOAD_FF:g} fF, interpolated between the load index values "
                   + "; ".join(f"{low:g} and {high:g} fF" for low, high in sorted(used_index)))
        report.add(bounded_inputs(path))
    report.add("")
    report.add("Worst over the bits of each group, relative to the partition's core_clk pin:")
    report.table(("partition pins", "corner", "setup (ps)", "hold (ps)", "bits with checks"), rows_in)
    report.add("")
    report.table(("partition pins", "corner", "clock to output (ps)", "bits with arcs"), rows_out)

    report.title("Input slew bound of the top's hand-off Liberty", "-")
    path = report.path(f"handoff/{TOP}/{TOP}_ss.lib")
    if not path.exists():
        report.add("")
        report.add(f"not in this build: {path} (written by make handoff)")
        optional.append(str(path))
    else:
        progress(f"reading {path}")
        report.source(path)
        report.add(bounded_inputs(path))

    report.title("Data slew at the top's sign-off", "-")
    signoff = load_signoff(report.build, TOP)
    report.source(signoff[0])
    rows = []
    for corner in SIGNOFF_CORNERS:
        match, status = signoff_item(signoff, "electrical", f"slew/func/{corner}",
                                     r"(\d+) pins over; worst (\S+) (-?[\d.e-]+) ns \(at most ([\d.e-]+)\)")
        rows.append((corner, match.group(2), f"{number(match.group(3), signoff[0]) * 1000:.1f}",
                     f"{number(match.group(4), signoff[0]) * 1000:.0f}", match.group(1), status))
    report.add("Worst slew against its own limit, mode func:")
    report.table(("corner", "pin", "slew (ps)", "limit (ps)", "pins over", "status"), rows)


# Timing

SLACK = r"(-?[\d.e-]+) ns \(at least (-?[\d.e-]+)\), (.+)$"


def timing_section(report):
    report.title("Sign-off timing", "-")
    for level in LEVELS:
        signoff = load_signoff(report.build, level)
        report.source(signoff[0])
        report.add(f"{level}: verdict {signoff[1].get('verdict', 'none')}")
        rows = []
        for mode in MODES:
            for corner in SIGNOFF_CORNERS:
                for check in ("setup", "hold", "output_setup", "output_hold"):
                    match, status = signoff_item(signoff, "slack", f"{check}/{mode}/{corner}", SLACK)
                    rows.append((mode, corner, check, f"{number(match.group(1), signoff[0]) * 1000:+.1f}",
                                 match.group(3), status))
        report.table(("mode", "corner", "check", "slack (ps)", "path", "status"), rows)
        report.add(f"{level}: figures setup_slack {signoff_figure(signoff, 'setup_slack_ns') * 1000:+.1f} ps, "
                   f"hold_slack {signoff_figure(signoff, 'hold_slack_ns') * 1000:+.1f} ps")

    report.title("Flat timing", "-")
    for path in [report.path(f"flat_timing_{mode}_{corner}.log") for mode in MODES for corner in CHECK_CORNERS]:
        text = read_text(path)
        report.source(path)
        lines = [line for line in text.splitlines()
                 if line.startswith("flat_timing: ") and "read with the open-gate arc" not in line]
        if not any(re.match(r"flat_timing: \w+ \w+: setup WNS", line) for line in lines):
            raise FigureError(f"{path} has no 'flat_timing: MODE CORNER: setup WNS' line")
        if not any(re.match(r"flat_timing: (PASS|FAIL) ", line) for line in lines):
            raise FigureError(f"{path} has no PASS or FAIL line")
        for line in lines:
            report.add(line)


# Scan

def scan_section(report):
    for level in LEVELS:
        logs = sorted((report.build / level / "logs").glob("*.log"))
        found = False
        for path in logs:
            lines = [line for line in path.read_text(errors="replace").splitlines() if line.startswith("scan: ")]
            chains = [line for line in lines if re.match(r"scan: chain \d+ (from|passes from) ", line)]
            if not chains:
                continue
            found = True
            report.source(path)
            report.add(f"{level}:")
            for line in lines:
                report.add(f"  {line}")
            summary = [re.match(r"scan: (\d+) chains, (\d+) flops, (\d+) lockup latches", line) for line in lines]
            summary = [match for match in summary if match]
            lengths = [line for line in chains if re.match(r"scan: chain \d+ from \S+ to \S+, \d+ flops$", line)]
            if not summary:
                raise FigureError(f"{path} has chain lines but no 'scan: N chains' summary")
            if int(summary[-1].group(1)) != len(lengths):
                raise FigureError(f"{path} names {summary[-1].group(1)} chains and gives {len(lengths)} lengths")
        if not found:
            raise FigureError(f"no 'scan: chain N from ...' line in {report.build / level / 'logs'}/*.log")


# Power and IR

def supply_grid(report, facts, level):
    report.source(report.path(f"{level}/6_final.odb"))
    partitions = [block["box"] for block in facts["blocks"] if block["master"] == PARTITION]
    groups = {}
    for shape in facts["supplies"]:
        box = shape["box"]
        vertical = box[3] - box[1] > box[2] - box[0]
        width = box[2] - box[0] if vertical else box[3] - box[1]
        centre = (box[0] + box[2]) / 2 if vertical else (box[1] + box[3]) / 2
        over = any(box[0] > area[0] - 2 and box[1] > area[1] - 2 and box[2] < area[2] + 2 and box[3] < area[3] + 2
                   for area in partitions)
        place = "over a partition" if over else "across the level"
        key = (shape["layer"], shape["kind"], shape["net"], vertical, place)
        entry = groups.setdefault(key, {"widths": set(), "lines": set()})
        entry["widths"].add(round(width, 3))
        entry["lines"].add(round(centre, 3))
    if not groups:
        raise FigureError(f"{level}: no supply straps or rails")
    rows = []
    for (layer, kind, net, vertical, place), entry in sorted(
            groups.items(), key=lambda item: (int(item[0][0][1:]), item[0][1], item[0][4], item[0][2])):
        lines = sorted(entry["lines"])
        steps = [round(right - left, 3) for left, right in zip(lines, lines[1:])]
        if not steps:
            pitch = "-"
        elif len(set(steps)) == 1:
            pitch = f"{steps[0]:g}"
        else:
            common = max(sorted(set(steps)), key=steps.count)
            pitch = f"{common:g} ({min(steps):g} to {max(steps):g})"
        rows.append((layer, kind.lower(), place, net, "vertical" if vertical else "horizontal", len(lines),
                     " ".join(f"{width:g}" for width in sorted(entry["widths"])), pitch))
    report.add(f"{level} supply grid, as distinct lines of each net, with the most common pitch between neighbours:")
    report.table(("layer", "kind", "where", "net", "direction", "lines", "width (um)", "pitch (um)"), rows)


IR_DROP = r"(-?[\d.e-]+) % \(at most ([\d.e-]+)\), (-?[\d.e-]+) mV at (\S+) \(([^)]*)\)"


def power_section(report, facts):
    if len(facts) != len(LEVELS):
        raise FigureError("a final database could not be read")
    report.title("Supply grid", "-")
    for level in LEVELS:
        supply_grid(report, facts[level], level)

    report.title("IR drop and power", "-")
    drops = {}
    for level in LEVELS:
        signoff = load_signoff(report.build, level)
        report.source(signoff[0])
        rows = []
        for rail in ("VDD", "VSS"):
            match, status = signoff_item(signoff, "ir", f"drop/{rail}", IR_DROP)
            drops[(level, rail)] = number(match.group(1), signoff[0])
            rows.append((rail, f"{drops[(level, rail)]:.3f}", match.group(2), match.group(3),
                         f"{match.group(4)} ({match.group(5)})", status))
        report.add(f"{level} static IR drop:")
        report.table(("rail", "drop (%)", "limit (%)", "drop (mV)", "worst at (um)", "status"), rows)
        notes = signoff[1]["checks"]["ir"].get("notes", [])
        for note in notes:
            report.add(f"  note: {note}")
        total, status = signoff_item(signoff, "power", "total",
                                     r"([\d.]+) mW on the run (\S+), mode (\w+), corner (\w+)")
        report.add(f"{level} power: {signoff_figure(signoff, 'power_mw'):.2f} mW on {total.group(2)}, "
                   f"mode {total.group(3)}, "
                   f"corner {total.group(4)}, of it {signoff_figure(signoff, 'macro_power_mw'):.2f} mW in macros, "
                   f"workload {signoff_figure(signoff, 'workload_ns'):,.0f} ns, {status}")
        for note in signoff[1]["checks"]["power"].get("notes", []):
            report.add(f"  note: {note}")
    report.add("")
    report.add(f"Both levels, from the two reports above: "
               + ", ".join(f"{rail} {drops[(TOP, rail)]:.2f} % + {drops[(PARTITION, rail)]:.2f} % = "
                           f"{drops[(TOP, rail)] + drops[(PARTITION, rail)]:.2f} %" for rail in ("VDD", "VSS")))


def header(report, build_argument):
    report.add("Eppingen-ECMP integration figures")
    report.add("=================================")
    report.add("")
    report.add(f"Build: {report.build.resolve()}")
    checkout = pathlib.Path(os.path.abspath(build_argument)).parent
    try:
        result = subprocess.run(["git", "-C", str(checkout), "log", "-1", "--format=%h %s"],
                                capture_output=True, text=True)
    except OSError:
        result = None
    if result and result.returncode == 0 and result.stdout.strip():
        report.add(f"Checkout holding it: {checkout}, now at {result.stdout.strip()}")
    else:
        report.add(f"Checkout holding it: none ({checkout} is not a git checkout)")
    report.add("Each block names the file that its figures come from, with that file's time.")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default="build", help="build folder to read")
    parser.add_argument("--output", help="file to write the figures to, as well as standard output")
    parser.add_argument("--rtl", default=str(REPOSITORY / "rtl/top/ecmp_top.sv"), help="RTL of the top")
    parser.add_argument("--openroad", default="openroad")
    arguments = parser.parse_args()

    build = pathlib.Path(arguments.build)
    if not build.is_dir():
        sys.exit(f"integration_figures: FAIL {build} is not a folder")
    report = Report(build)
    optional = []
    header(report, arguments.build)

    # Read both databases once
    facts = {}
    for level in LEVELS:
        try:
            facts[level] = database_facts(build, level, arguments.openroad)
        except FigureError as error:
            report.failures.append(f"{level} database: {error}")

    report.title("Outline and pins")
    report.run("outline and pins", lambda out: outline_section(out, facts, pathlib.Path(arguments.rtl)))
    report.run("routing layers", routing_section)

    report.title("Clocks")
    progress("reading the clock reports")
    report.run("clock report", clock_report_section)
    report.run("partition views", lambda out: views_clock_section(out, optional))
    report.run("sign-off clocks", signoff_clock_section)

    report.title("Port budgets")
    report.run("port budgets", lambda out: budget_section(out, optional))
    report.run("timing", timing_section)

    report.title("Scan")
    report.run("scan", scan_section)

    report.title("Power")
    report.run("power", lambda out: power_section(out, facts))

    if optional:
        report.title("Not in this build")
        for path in optional:
            report.add(f"  {path}")

    text = "\n".join(report.lines) + "\n"
    sys.stdout.write(text)
    if report.failures:
        if arguments.output and os.path.exists(arguments.output):
            os.remove(arguments.output)
        for failure in report.failures:
            print(f"integration_figures: FAIL {failure}", file=sys.stderr)
        sys.exit(f"integration_figures: FAIL {len(report.failures)} figure groups could not be read"
                 + (f", {arguments.output} not written" if arguments.output else ""))
    if arguments.output:
        pathlib.Path(arguments.output).parent.mkdir(parents=True, exist_ok=True)
        pathlib.Path(arguments.output).write_text(text)
        progress(f"wrote {arguments.output}")
    progress("PASS every figure found")


if __name__ == "__main__":
    main()
