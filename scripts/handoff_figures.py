#!/usr/bin/env python3
# Hand-off figures from a finished build

import argparse
import collections
import concurrent.futures
import json
import math
import os
import re
import subprocess
import sys
import tomllib

CORNERS = (("SS", "slow"), ("TT", "typical"), ("FF", "fast"))
CLOCKS = ("clk_core", "clk_fab")
TOP_LAYERS = ("M6", "M7")
SUPPLIES = ("VSS", "VDD")

# Signal pin groups of the integration notes, by bus name
PIN_GROUPS = (
    ("xlt_req_*, xlt_rsp_*", ("xlt_req_", "xlt_rsp_"), ()),
    ("walk_req_*, walk_rsp_*", ("walk_req_", "walk_rsp_"), ()),
    ("clk_fab, rst_fab_n", (), ("clk_fab", "rst_fab_n")),
    ("cmd_*, cpl_*", ("cmd_", "cpl_"), ()),
    ("rst_core_n, test_mode, scan_out, scan_en", (), ("rst_core_n", "test_mode", "scan_out", "scan_en")),
    ("scan_in", (), ("scan_in",)),
    ("clk_core", (), ("clk_core",)),
)

# Port groups of the port budgets
BUDGET_GROUPS = (
    ("xlt_req_*, xlt_rsp_*", ("xlt_req_", "xlt_rsp_")),
    ("cmd_*, cpl_*", ("cmd_", "cpl_")),
    ("walk_req_*, walk_rsp_*", ("walk_req_", "walk_rsp_")),
)

# Pins further apart than this along an edge are listed as separate runs
PIN_RUN_GAP_UM = 10.0


class Stop(Exception):
    pass


def stop(rule, message):
    raise Stop(f"{rule}: {message}")


def progress(message):
    print(f"handoff: {message}", file=sys.stderr, flush=True)


def need_file(rule, path):
    if not os.path.isfile(path):
        stop(rule, f"no file {path}")
    return path


def number(rule, path, line_number, text):
    try:
        value = float(text)
    except ValueError:
        value = math.nan
    if not math.isfinite(value):
        stop(rule, f"{path} line {line_number} is not parsed: '{text}' is no number")
    return value


def positive(rule, value, what):
    if not value > 0:
        stop(rule, f"{what} is {value}, which no finished build gives")
    return value


def bus_base(name):
    return re.sub(r"\[\d+\]$", "", name)


def um(value):
    return f"{value:.3f}"


def table(header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    lines = []
    for row in [header] + rows:
        lines.append("  " + "  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    return lines


def mode(values):
    counts = collections.Counter(round(value, 6) for value in values)
    return counts.most_common(1)[0][0]


# Static drop from the sign-off's voltage maps

def read_voltages(path, net):
    need_file("ir", path)
    header = "Instance,Terminal,Layer,X location,Y location,Voltage"
    worst = None
    rows = 0
    with open(path) as stream:
        for line_number, line in enumerate(stream, 1):
            line = line.rstrip("\n")
            if line_number == 1:
                if line != header:
                    stop("ir", f"{path} line 1 is not the expected header: {line!r}")
                continue
            fields = line.split(",")
            if len(fields) != 6 or fields[1] != net:
                stop("ir", f"{path} line {line_number} is not parsed: {line!r}")
            voltage = number("ir", path, line_number, fields[5])
            x = number("ir", path, line_number, fields[3])
            y = number("ir", path, line_number, fields[4])
            rows += 1
            # VDD drops below its supply, VSS rises above ground
            key = -voltage if net == "VDD" else voltage
            if worst is None or key > worst[0]:
                worst = (key, voltage, fields[0], x, y)
    if rows == 0:
        stop("ir", f"{path} holds no voltage")
    return {"voltage": worst[1], "instance": worst[2], "x": worst[3], "y": worst[4], "nodes": rows}


def read_supply(path):
    need_file("ir", path)
    with open(path) as stream:
        for line in stream:
            match = re.match(r"Supply voltage\s*:\s*(\S+)\s*V\s*$", line)
            if match:
                return number("ir", path, 0, match.group(1))
    stop("ir", f"{path} gives no supply voltage")


# Power from the sign-off report

def read_power(signoff):
    path = need_file("power", os.path.join(signoff, "report.json"))
    try:
        with open(path) as stream:
            figures = json.load(stream)["figures"]
    except (json.JSONDecodeError, KeyError) as error:
        stop("power", f"{path} is not parsed: {error}")
    power = {}
    for key in ("power_mw", "macro_power_mw"):
        if not isinstance(figures.get(key), (int, float)):
            stop("power", f"{path} has no figure {key}")
        power[key] = positive("power", float(figures[key]), f"{key} in {path}")

    # Name the corner of the power run by the Liberty views it read
    script = need_file("power", os.path.join(signoff, "power", "power.tcl"))
    with open(script) as stream:
        tags = set(re.findall(r"_(SS|TT|FF)_nldm", stream.read()))
    if len(tags) != 1:
        stop("power", f"{script} reads cell views of {sorted(tags) or 'no'} corner, expected one")
    power["corner"] = tags.pop()
    return power


def read_limit(path):
    need_file("limits", path)
    with open(path, "rb") as stream:
        try:
            limits = tomllib.load(stream).get("limits", {})
        except tomllib.TOMLDecodeError as error:
            stop("limits", f"{path} is not parsed: {error}")
    if not isinstance(limits.get("ir_drop_pct"), (int, float)):
        stop("limits", f"{path} sets no ir_drop_pct")
    return float(limits["ir_drop_pct"])


# Signal and supply pins of the LEF abstract

def read_lef(path):
    need_file("lef", path)
    size = None
    pins = {}
    pin = None
    layer = None
    in_obs = False
    with open(path) as stream:
        for line_number, line in enumerate(stream, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "SIZE":
                if len(words) != 5 or words[2] != "BY":
                    stop("lef", f"{path} line {line_number} is not parsed: {line.strip()!r}")
                size = (number("lef", path, line_number, words[1]), number("lef", path, line_number, words[3]))
            elif words[0] == "OBS":
                in_obs = True
            elif in_obs:
                if words[0] == "END" and len(words) == 1:
                    in_obs = False
            elif words[0] == "PIN" and pin is None:
                pin = {"name": words[1], "direction": None, "use": None, "rects": []}
            elif pin is not None:
                if words[0] == "END" and len(words) == 2 and words[1] == pin["name"]:
                    pins[pin["name"]] = pin
                    pin = None
                elif words[0] == "DIRECTION" and len(words) == 3:
                    pin["direction"] = words[1]
                elif words[0] == "USE" and len(words) == 3:
                    pin["use"] = words[1]
                elif words == ["PORT"] or words == ["END"]:
                    layer = None
                elif words[0] == "LAYER" and len(words) == 3:
                    layer = words[1]
                elif words[0] == "RECT" and len(words) == 6 and words[5] == ";" and layer:
                    pin["rects"].append((layer, *[number("lef", path, line_number, word) for word in words[1:5]]))
                else:
                    stop("lef", f"{path} line {line_number} is not parsed: {line.strip()!r}")
    if size is None:
        stop("lef", f"{path} gives no SIZE")
    if pin is not None:
        stop("lef", f"{path} ends inside pin {pin['name']}")
    if not pins:
        stop("lef", f"{path} holds no pin")
    return size, pins


def pin_side(rect, width, height):
    _, x1, y1, x2, y2 = rect
    if x1 == 0:
        return "West"
    if x2 == width:
        return "East"
    if y1 == 0:
        return "South"
    if y2 == height:
        return "North"
    return None


def pin_runs(entries):
    entries = sorted(entries)
    runs = [[entries[0]]]
    for entry in entries[1:]:
        if entry[0] - runs[-1][-1][0] > PIN_RUN_GAP_UM:
            runs.append([])
        runs[-1].append(entry)
    return sorted(runs, key=len, reverse=True)


def describe_run(run, axis):
    low, high = run[0][0], run[-1][0]
    if len(run) == 1:
        return f"{run[0][1]} at {axis} = {um(low)}"
    return f"{axis} = {um(low)} to {um(high)}"


def signal_pin_figures(size, pins):
    width, height = size
    signals = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    if not signals:
        stop("pins", "the LEF holds no signal pin")
    grouped = collections.defaultdict(list)
    for name, pin in signals.items():
        if len(pin["rects"]) != 1:
            stop("pins", f"{name} has {len(pin['rects'])} shapes, expected one")
        base = bus_base(name)
        label = None
        for group, prefixes, bases in PIN_GROUPS:
            if base in bases or any(name.startswith(prefix) for prefix in prefixes):
                label = group
                break
        if label is None:
            stop("pins", f"{name} belongs to no pin group of the integration notes")
        side = pin_side(pin["rects"][0], width, height)
        if side is None:
            stop("pins", f"{name} touches no edge of the {um(width)} x {um(height)} um outline")
        grouped[(label, side)].append(name)
    for group, _, _ in PIN_GROUPS:
        if not any(label == group for label, _ in grouped):
            stop("pins", f"no pin of group {group} in the LEF")

    edges = {"West": "x = 0", "East": f"x = {um(width)}", "South": "y = 0", "North": f"y = {um(height)}"}
    rows = []
    order = {group: index for index, (group, _, _) in enumerate(PIN_GROUPS)}
    for (label, side) in sorted(grouped, key=lambda key: (["West", "East", "South", "North"].index(key[1]),
                                                           order[key[0]])):
        names = grouped[(label, side)]
        axis = "y" if side in ("West", "East") else "x"
        entries = []
        shapes = set()
        for name in names:
            layer, x1, y1, x2, y2 = signals[name]["rects"][0]
            entries.append(((y1 + y2) / 2 if axis == "y" else (x1 + x2) / 2, name))
            shapes.add(f"{um(x2 - x1)} x {um(y2 - y1)} um on {layer}")
        runs = pin_runs(entries)
        if len(names) <= 2:
            centres = ", ".join(f"{name} at {axis} = {um(centre)}" for centre, name in sorted(entries, key=lambda e: e[1]))
        else:
            centres = describe_run(runs[0], axis)
            for run in runs[1:]:
                bases = collections.Counter(bus_base(name) for _, name in run)
                what = ", ".join(f"{count} bits of {base}" if count > 1 else base for base, count in bases.items())
                centres += f", and {what} at {describe_run(run, axis)}"
        rows.append([f"{side}, {edges[side]}", label, str(len(names)), centres, "; ".join(sorted(shapes))])
    north = sum(len(names) for (label, side), names in grouped.items() if side == "North")
    lines = [f"Outline {um(width)} x {um(height)} um, {len(signals)} signal pins, {north} on the north edge"]
    lines += table(["Side", "Pins", "Count", "Pin centres", "Shape"], rows)

    # Give the clock pin's position and size
    layer, x1, y1, x2, y2 = signals["clk_core"]["rects"][0]
    clock_line = (f"clk_core: {um(x2 - x1)} x {um(y2 - y1)} um on {layer}, x = {um(x1)} to {um(x2)} "
                  f"(centre {um((x1 + x2) / 2)}), y = {um(y1)} to {um(y2)}, "
                  f"{'inside' if y1 >= 0 and x1 >= 0 and x2 <= width and y2 <= height else 'outside'} the outline")
    return lines, clock_line


def supply_pin_shapes(pins):
    shapes = {}
    for net in SUPPLIES:
        if net not in pins:
            stop("lef", f"no {net} pin in the LEF")
        shapes[net] = sorted((rect[1], rect[3], rect[2], rect[4], rect[0]) for rect in pins[net]["rects"])
    return shapes


# Pin capacitance of the slow timing model

def read_pin_capacitance(path, names):
    need_file("liberty", path)
    with open(path) as stream:
        text = stream.read()
    if not re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*fF\s*\)", text):
        stop("liberty", f"{path} does not give capacitance in fF")
    found = {}
    for name in names:
        match = re.search(r'\bpin\s*\(\s*"?' + re.escape(name) + r'"?\s*\)\s*\{', text)
        if not match:
            stop("liberty", f"{path} has no pin {name}")
        following = re.search(r'\bpin\s*\(', text[match.end():])
        body = text[match.end():match.end() + following.start()] if following else text[match.end():]
        value = re.search(r"\bcapacitance\s*:\s*([0-9.eE+-]+)\s*;", body)
        if not value:
            stop("liberty", f"{path} gives pin {name} no capacitance")
        found[name] = positive("liberty", number("liberty", path, 0, value.group(1)), f"the capacitance of {name}")
    return found


# Sign-off timing facts of one corner

def read_sta(path):
    need_file("timing", path)
    facts = {"sinks": collections.defaultdict(list), "references": {}, "slacks": [], "ports": {},
             "delays": [], "ended": False}
    with open(path) as stream:
        for line_number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if kind == "sink":
                if len(fields) != 4:
                    stop("timing", f"{path} line {line_number} is not parsed: {line.strip()!r}")
                facts["sinks"][fields[1]].append(number("timing", path, line_number, fields[3]))
            elif kind == "reference":
                if len(fields) != 4:
                    stop("timing", f"{path} line {line_number} is not parsed: {line.strip()!r}")
                facts["references"][fields[1]] = (fields[2], number("timing", path, line_number, fields[3]))
            elif kind == "slack":
                if len(fields) != 7 or fields[1] not in ("max", "min"):
                    stop("timing", f"{path} line {line_number} is not parsed: {line.strip()!r}")
                facts["slacks"].append((fields[1], fields[2], number("timing", path, line_number, fields[4]),
                                        fields[5], fields[6]))
            elif kind == "port":
                if len(fields) < 6 or fields[2] not in ("input", "output", "inout", "tristate", "bidirect"):
                    stop("timing", f"{path} line {line_number} is not parsed: {line.strip()!r}")
                facts["ports"][fields[1]] = {"direction": fields[2], "clock": fields[5] == "1"}
            elif kind == "sdc" and len(fields) > 1 and fields[1] in ("set_input_delay", "set_output_delay"):
                if "-clock" not in fields or not fields[-1].startswith("ports:"):
                    stop("timing", f"{path} line {line_number} is not parsed: {line.strip()!r}")
                side = "max" if "-max" in fields else "min" if "-min" in fields else None
                if side is None:
                    stop("timing", f"{path} line {line_number} gives no -min or -max")
                clock = fields[fields.index("-clock") + 1].removeprefix("clocks:")
                facts["delays"].append((fields[1], side, number("timing", path, line_number, fields[2]), clock,
                                        fields[-1].removeprefix("ports:")))
            elif kind == "end":
                facts["ended"] = True
    if not facts["ended"]:
        stop("timing", f"{path} has no end line, so the timing run did not finish")
    for what in ("sinks", "references", "slacks", "ports", "delays"):
        if not facts[what]:
            stop("timing", f"{path} holds no {what} lines")
    return facts


def arrival_rows(timing):
    rows = []
    for clock in CLOCKS:
        for corner, _ in CORNERS:
            facts = timing[corner]
            if clock not in facts["sinks"] or clock not in facts["references"]:
                stop("timing", f"{corner} has no register arrivals or reference register of {clock}")
            sinks = facts["sinks"][clock]
            positive("timing", min(sinks), f"the earliest {clock} register arrival at {corner}")
            positive("timing", facts["references"][clock][1], f"the {clock} reference arrival at {corner}")
            rows.append([clock, corner, f"{1000 * min(sinks):.1f} ps", f"{1000 * facts['references'][clock][1]:.1f} ps",
                         f"{1000 * max(sinks):.1f} ps", str(len(sinks))])
    return rows


def in_group(name, prefixes):
    return any(name.startswith(prefix) for prefix in prefixes)


def worst(slacks, role, side, where, names):
    found = None
    for slack_side, slack_role, slack, endpoint, startpoint in slacks:
        if slack_side != side or slack_role != role:
            continue
        name = endpoint if where == "end" else startpoint
        if name in names and (found is None or slack < found[0]):
            found = (slack, name)
    return found


def budget_rows(timing):
    setup = timing["SS"]
    hold = timing["FF"]
    rows = []
    for label, prefixes in BUDGET_GROUPS:
        ports = setup["ports"]
        inputs = {name for name, port in ports.items()
                  if in_group(name, prefixes) and port["direction"] == "input" and not port["clock"]}
        outputs = {name for name, port in ports.items() if in_group(name, prefixes) and port["direction"] == "output"}
        if not inputs or not outputs:
            stop("budgets", f"{label} has {len(inputs)} inputs and {len(outputs)} outputs in the timing facts")

        # Read the external delay and clock of the group from the constraints as timed
        budgets = {(command, clock, round(1000 * delay, 1)) for command, side, delay, clock, port in setup["delays"]
                   if side == "max" and port in inputs | outputs}
        if not budgets:
            stop("budgets", f"{label} has no external delay in the SS constraints")
        clocks = sorted({clock for _, clock, _ in budgets})
        delays = sorted({delay for _, _, delay in budgets})
        delay_text = " and ".join(f"{delay:.0f} ps" for delay in delays)

        figures = []
        for facts, corner, side, roles in ((setup, "SS", "max", ("setup", "output setup")),
                                           (hold, "FF", "min", ("hold", "output hold"))):
            found_in = worst(facts["slacks"], roles[0], side, "start", inputs)
            found_out = worst(facts["slacks"], roles[1], side, "end", outputs)
            if found_in is None or found_out is None:
                stop("budgets", f"{label} has no {roles[0]} path from an input or to an output at {corner}")
            figures.append(f"{1000 * found_in[0]:+.1f} ps ({found_in[1]}), {1000 * found_out[0]:+.1f} ps ({found_out[1]})")
        rows.append([label, ", ".join(clocks), delay_text, *figures])
    return rows


def input_hold_lines(timing):
    lines = []
    for corner, _ in CORNERS:
        facts = timing[corner]
        inputs = {name for name, port in facts["ports"].items() if port["direction"] == "input" and not port["clock"]}
        per_input = {}
        for side, role, slack, endpoint, startpoint in facts["slacks"]:
            if side == "min" and role == "hold" and startpoint in inputs:
                per_input[startpoint] = min(slack, per_input.get(startpoint, slack))
        if not per_input:
            stop("budgets", f"no hold path starts at an input at {corner}")
        misses = sorted((slack, name) for name, slack in per_input.items() if slack < 0)
        least = min((slack, name) for name, slack in per_input.items())
        untimed = len(inputs) - len(per_input)
        text = (f"{corner}: {len(misses)} of {len(per_input)} inputs miss hold"
                + (": " + ", ".join(f"{name} by {-1000 * slack:.1f} ps" for slack, name in misses) if misses else "")
                + f"; least input hold slack {1000 * least[0]:+.1f} ps at {least[1]}"
                + (f"; {untimed} inputs start no endpoint's worst hold path" if untimed else ""))
        lines.append(text)
    return lines


# Routed wire length by layer from the final DEF

def read_def_wire(path, layers):
    need_file("def", path)
    lengths = {"signal": collections.Counter(), "clock": collections.Counter()}
    units = None
    declared = None
    parsed = 0
    in_nets = False
    statement = []
    start_line = 0

    def finish(tokens, line_number):
        if len(tokens) < 2 or tokens[0] != "-" or tokens[-1] == "+":
            stop("def", f"{path} line {line_number} is not parsed: the net statement starts with {tokens[:2]}")
        use = "SIGNAL"
        wiring = []
        index = 2
        while index < len(tokens) and tokens[index] != "+":
            index += 1
        while index < len(tokens):
            keyword = tokens[index + 1] if index + 1 < len(tokens) else ""
            end = index + 2
            while end < len(tokens) and tokens[end] != "+":
                end += 1
            if keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                wiring.append(tokens[index + 2:end])
            elif keyword == "USE":
                if end != index + 3:
                    stop("def", f"{path} line {line_number} is not parsed: {' '.join(tokens[index:end])}")
                use = tokens[index + 2]
            index = end
        kind = "clock" if use == "CLOCK" else "signal"
        for part in wiring:
            paths = [[]]
            for token in part:
                if token == "NEW":
                    paths.append([])
                else:
                    paths[-1].append(token)
            for route in paths:
                try:
                    add_path(route, kind, line_number)
                except (ValueError, IndexError):
                    stop("def", f"{path} near line {line_number} is not parsed: {' '.join(route)}")

    def add_path(route, kind, line_number):
        if not route:
            stop("def", f"{path} near line {line_number}: an empty routing path")
        layer = route[0]
        index = 1
        previous = None
        via_seen = False
        while index < len(route):
            token = route[index]
            if token == "(":
                close = route.index(")", index)
                values = route[index + 1:close]
                if len(values) not in (2, 3) or via_seen:
                    stop("def", f"{path} near line {line_number} is not parsed: point {values} on {layer}")
                x = previous[0] if values[0] == "*" and previous else values[0]
                y = previous[1] if values[1] == "*" and previous else values[1]
                if "*" in (x, y):
                    stop("def", f"{path} near line {line_number}: a path on {layer} starts with '*'")
                point = (int(x), int(y))
                if previous is not None:
                    if point[0] != previous[0] and point[1] != previous[1]:
                        stop("def", f"{path} near line {line_number}: a diagonal segment on {layer}")
                    lengths[kind][layer] += abs(point[0] - previous[0]) + abs(point[1] - previous[1])
                previous = point
                index = close + 1
            elif token == "RECT":
                close = route.index(")", index)
                index = close + 1
            elif token == "VIRTUAL":
                # A virtual step joins two points without wire
                close = route.index(")", index)
                values = route[index + 2:close]
                if len(values) != 2 or previous is None:
                    stop("def", f"{path} near line {line_number} is not parsed: VIRTUAL {values} on {layer}")
                previous = tuple(previous[axis] if value == "*" else int(value) for axis, value in enumerate(values))
                index = close + 1
            elif token in ("TAPER",):
                index += 1
            elif token in ("TAPERRULE", "STYLE", "MASK"):
                index += 2
            elif re.match(r"^[A-Za-z_][\w.\-\[\]$/]*$", token) and previous is not None:
                via_seen = True
                index += 1
            else:
                stop("def", f"{path} near line {line_number} is not parsed: token {token!r} on {layer}")

    with open(path) as stream:
        for line_number, line in enumerate(stream, 1):
            if not in_nets:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("NETS "):
                    words = line.split()
                    if len(words) != 3 or not words[1].isdigit():
                        stop("def", f"{path} line {line_number} is not parsed: {line.strip()!r}")
                    declared = int(words[1])
                    in_nets = True
                continue
            if line.startswith("END NETS"):
                in_nets = False
                break
            for token in line.split():
                if not statement:
                    start_line = line_number
                if token == ";":
                    finish(statement, start_line)
                    parsed += 1
                    statement = []
                else:
                    statement.append(token)
    if units is None or declared is None:
        stop("def", f"{path} has no UNITS or NETS section")
    if in_nets or statement:
        stop("def", f"{path} ends inside the NETS section")
    if parsed != declared:
        stop("def", f"{path} declares {declared} nets and holds {parsed}")
    return {kind: {layer: counter[layer] / units for layer in layers} for kind, counter in lengths.items()}, parsed


# Tool sessions

def run_session(name, script, settings, options):
    log = os.path.join(options.logs, f"handoff_{name}.log")
    command = [options.openroad, "-exit", "-no_init", "-no_splash", "-threads", "1", script]
    environment = dict(os.environ, **settings)
    progress(f"{name}: {' '.join(f'{key}={value}' for key, value in settings.items())} {' '.join(command)}, log {log}")
    try:
        with open(log, "w") as stream:
            result = subprocess.run(command, env=environment, stdout=stream, stderr=subprocess.STDOUT,
                                    timeout=options.timeout)
    except subprocess.TimeoutExpired:
        return name, None, log
    except OSError as error:
        stop(name, f"cannot start {options.openroad}: {error}")
    with open(log) as stream:
        text = stream.read()
    progress(f"{name}: ended with status {result.returncode}")
    return name, (result.returncode, text), log


def tail(text, count=8):
    return " | ".join(line for line in text.strip().splitlines()[-count:])


def run_sessions(options):
    database = need_file("setup", os.path.join(options.build, "6_final.odb"))
    views = os.path.join(options.build, "views")
    sdc = need_file("setup", os.path.join(views, "iotlb_func.sdc"))
    for variable in ("SCRIPTS_DIR", "RC_TCL", "KIT_DIR", "VT_TAGS", "MACRO_MASTERS"):
        if not os.environ.get(variable):
            stop("setup", f"{variable} is not set; run through make handoff-figures")
    need_file("setup", os.environ["RC_TCL"])
    sessions = {
        "grid": ("scripts/handoff_grid.tcl", {"CHECK_DB": database}),
        "grid_tracks": ("scripts/check_grid_tracks.tcl", {"CHECK_DB": database}),
        "clock_levels": ("scripts/clock_levels.tcl", {
            "CHECK_DB": database, "CHECK_SPEF": need_file("setup", os.path.join(views, "iotlb_slow.spef")),
            "CHECK_SDC": sdc, "CLOCK_LEVELS_RST": ""}),
    }
    for _, corner in CORNERS:
        sessions[f"clock_{corner}"] = ("scripts/check_clock.tcl", {
            "CHECK_DB": database, "CHECK_SPEF": need_file("setup", os.path.join(views, f"iotlb_{corner}.spef")),
            "CHECK_SDC": sdc, "CHECK_CORNER": corner})
    for script, _ in sessions.values():
        need_file("setup", script)

    outputs = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=options.sessions) as pool:
        jobs = [pool.submit(run_session, name, script, settings, options)
                for name, (script, settings) in sessions.items()]
        for job in concurrent.futures.as_completed(jobs):
            name, result, log = job.result()
            if result is None:
                stop(name, f"timed out after {options.timeout} s, log {log}")
            outputs[name] = result + (log,)
    return outputs


def grid_tracks_figures(result):
    status, text, log = result
    found = {}
    for match in re.finditer(r"^(PASS|FAIL) (M\d): (\d+) of (\d+) tracks under supply shapes \(([\d.]+)%, limit ([\d.]+)%\), "
                             r"(\d+) shapes, spacing ([\d.]+) um$", text, re.M):
        verdict, layer, used, total, share, limit, shapes, spacing = match.groups()
        found[layer] = {"verdict": verdict, "used": int(used), "total": int(total), "share": float(share),
                        "limit": float(limit), "shapes": int(shapes), "spacing": float(spacing)}
    for layer in TOP_LAYERS:
        if layer not in found:
            stop("grid_tracks", f"no track count for {layer}, status {status}: {tail(text)} (log {log})")
    if status != 0 and not any(figure["verdict"] == "FAIL" for figure in found.values()):
        stop("grid_tracks", f"status {status} without a rule miss: {tail(text)} (log {log})")
    return found


def clock_check_figures(result, corner):
    status, text, log = result
    summary = re.search(r"^(PASS|FAIL|INFO) insertion ([\d.]+) ps \(limit ([\d.]+)\), skew ([\d.]+) ps \(limit ([\d.]+)\) "
                        r"over (\d+) sinks at the (\w+) corner", text, re.M)
    latest = re.search(r"^check_clock: latest ([\d.]+) ps at (\S+)$", text, re.M)
    earliest = re.search(r"^check_clock: earliest ([\d.]+) ps at (\S+)$", text, re.M)
    if not summary or not latest or not earliest or summary.group(7) != corner:
        stop(f"clock_{corner}", f"no insertion and skew for the {corner} corner, status {status}: {tail(text)} (log {log})")
    if status != 0 and summary.group(1) != "FAIL":
        stop(f"clock_{corner}", f"status {status} without a rule miss: {tail(text)} (log {log})")
    return {"verdict": summary.group(1), "insertion": float(summary.group(2)), "skew": float(summary.group(4)),
            "sinks": int(summary.group(6)), "latest": latest.group(2), "earliest": earliest.group(2)}


def clock_levels_figures(result):
    status, text, log = result
    if status != 0:
        stop("clock_levels", f"status {status}: {tail(text)} (log {log})")
    lines = text.splitlines()
    try:
        start = lines.index("Routed clock wire by class")
    except ValueError:
        stop("clock_levels", f"no table of routed clock wire (log {log})")
    header = re.split(r"\s{2,}", lines[start + 1].strip())
    if header[:3] != ["Clock", "Class", "Nets"] or header[-2:] != ["Total um", "Vias"]:
        stop("clock_levels", f"the wire table header is not parsed: {lines[start + 1]!r}")
    layers = [cell.removesuffix(" um") for cell in header[3:-2]]
    totals = collections.defaultdict(collections.Counter)
    for line in lines[start + 2:]:
        if not line.strip():
            break
        cells = re.split(r"\s{2,}", line.strip())
        if len(cells) != len(header):
            stop("clock_levels", f"a wire table row is not parsed: {line!r}")
        try:
            values = [float(cell) for cell in cells[3:-1]]
        except ValueError:
            stop("clock_levels", f"a wire table row is not parsed: {line!r}")
        for layer, value in zip(layers + ["Total"], values):
            totals[cells[0]][layer] += value
    if not totals:
        stop("clock_levels", f"the wire table is empty (log {log})")
    return layers, totals


def read_grid(result):
    status, text, log = result
    if status != 0 or not re.search(r"^handoff_grid: done$", text, re.M):
        stop("grid", f"status {status}: {tail(text)} (log {log})")
    grid = {"tracks": {}, "track_counts": {}, "macros": [], "wires": collections.defaultdict(list), "pins": collections.defaultdict(list)}
    for line in text.splitlines():
        words = line.split()
        if not words:
            continue
        try:
            if words[0] == "units":
                grid["units"] = int(words[1])
            elif words[0] in ("die", "core"):
                grid[words[0]] = tuple(int(word) for word in words[1:5])
            elif words[0] == "track_count":
                grid["track_counts"][words[1]] = int(words[2])
            elif words[0] == "tracks":
                direction, tracks = grid["tracks"].setdefault(words[1], (words[2], []))
                if direction != words[2]:
                    stop("grid", f"{words[1]} tracks run both ways (log {log})")
                tracks.extend(int(word) for word in words[3:])
            elif words[0] == "macro":
                grid["macros"].append((words[1], *[int(word) for word in words[2:6]]))
            elif words[0] in ("wire", "pin"):
                grid[words[0] + "s"][(words[1], words[2])].append(tuple(int(word) for word in words[3:7]))
        except (ValueError, IndexError):
            stop("grid", f"line is not parsed: {line!r} (log {log})")
    for key in ("units", "die", "core"):
        if key not in grid:
            stop("grid", f"no {key} line (log {log})")
    for layer in TOP_LAYERS:
        if layer not in grid["tracks"] or not grid["tracks"][layer][1]:
            stop("grid", f"no tracks on {layer} (log {log})")
        tracks = grid["tracks"][layer][1]
        if len(tracks) != grid["track_counts"].get(layer) or tracks != sorted(set(tracks)):
            stop("grid", f"the {layer} track list is not read whole (log {log})")
    return grid


# Straps and rails of the grid

def strap_groups(grid):
    units = grid["units"]
    groups = collections.defaultdict(lambda: collections.defaultdict(list))
    patches = collections.Counter()
    for (net, layer), boxes in grid["wires"].items():
        for x1, y1, x2, y2 in boxes:
            width, height = x2 - x1, y2 - y1
            # Via landing pads of the stacked vias carry no current along the layer
            if max(width, height) < units:
                patches[(layer, width, height)] += 1
                continue
            vertical = height > width
            groups[(layer, min(width, height), vertical)][net].append((x1, y1, x2, y2))
    return groups, patches


def strap_rows(grid, groups):
    units = grid["units"]
    core = grid["core"]
    macro_width = max((key[1] for key in groups if key[0] == "M5"), default=None)
    rows = []
    extents = []
    for (layer, width, vertical) in sorted(groups, key=lambda key: (int(key[0][1:]), key[1])):
        nets = groups[(layer, width, vertical)]
        for net in SUPPLIES:
            if net not in nets:
                stop("grid", f"{layer} straps of width {width / units:.3f} um carry no {net}")
        centres = {}
        for net in SUPPLIES:
            axis = (0, 2) if vertical else (1, 3)
            centres[net] = sorted({(box[axis[0]] + box[axis[1]]) / 2 / units for box in nets[net]})
        pitches = [high - low for net in SUPPLIES for low, high in zip(centres[net], centres[net][1:])]
        gaps = []
        for low in centres["VSS"]:
            above = [centre for centre in centres["VDD"] if centre > low]
            if above:
                gaps.append(above[0] - low - width / units)
        origin = (core[0] if vertical else core[1]) / units
        over_macros = layer == "M5" and width == macro_width and len(groups) > 1
        if over_macros:
            offsets = []
            for name, x1, y1, x2, y2 in grid["macros"]:
                inside = [centre for centre in centres["VSS"] if x1 / units <= centre <= x2 / units]
                if inside:
                    offsets.append(inside[0] - x1 / units)
            if not offsets:
                stop("grid", f"no {layer} strap of width {width / units:.3f} um lies over a macro")
            low, high = f"{min(offsets):.3f}", f"{max(offsets):.3f}"
            offset = low if low == high else f"{low} to {high}"
            offset += f" from the west edge of each of {len(offsets)} macros"
            name = f"{layer} over macros"
        else:
            offset = f"{centres['VSS'][0] - origin:.3f}"
            name = layer
        boxes = nets["VSS"] + nets["VDD"]
        if vertical:
            span = f"y = {min(box[1] for box in boxes) / units:.3f} to {max(box[3] for box in boxes) / units:.3f}"
        else:
            span = f"x = {min(box[0] for box in boxes) / units:.3f} to {max(box[2] for box in boxes) / units:.3f}"
        rows.append([name, "vertical" if vertical else "horizontal", f"{width / units:.3f}",
                     f"{mode(pitches):.3f}" if pitches else "-", f"{mode(gaps):.3f}" if gaps else "-", offset,
                     f"{len(centres['VSS'])} VSS, {len(centres['VDD'])} VDD", span])
        if layer in TOP_LAYERS:
            extents.append((layer, vertical, width, centres, nets))
    return rows, extents


def free_runs(grid, layer, spacing):
    units = grid["units"]
    direction, tracks = grid["tracks"][layer]
    vertical = direction == "vertical"
    spans = []
    for net in SUPPLIES:
        for x1, y1, x2, y2 in grid["wires"].get((net, layer), []):
            low, high = (x1, x2) if vertical else (y1, y2)
            spans.append((low - spacing, high + spacing))
    if not spans:
        stop("grid", f"no supply shapes on {layer}")
    spans.sort()
    merged = [list(spans[0])]
    for low, high in spans[1:]:
        if low <= merged[-1][1]:
            merged[-1][1] = max(merged[-1][1], high)
        else:
            merged.append([low, high])
    runs = []
    for (_, reach), (next_low, _) in zip(merged, merged[1:]):
        count = sum(1 for track in tracks if reach < track < next_low)
        runs.append((count, (next_low - reach) / units))
    if not runs:
        stop("grid", f"{layer} has no run of tracks between two straps")
    return runs


def strap_end_lines(grid, lef_shapes):
    units = grid["units"]
    die = grid["die"]
    tracks = set(grid["tracks"]["M7"][1])
    rows = []
    lines = []
    lefts = []
    rights = []
    for net in SUPPLIES:
        boxes = grid["pins"].get((net, "M7"), [])
        if not boxes:
            stop("ends", f"no M7 pin shapes on {net}")
        edges = {}
        depths = collections.Counter()
        for x1, y1, x2, y2 in boxes:
            if y1 == die[1]:
                edge = "south"
            elif y2 == die[3]:
                edge = "north"
            else:
                stop("ends", f"{net} pin shape at x = {x1 / units:.3f} meets neither the north nor the south edge")
            edges.setdefault(edge, set()).add((x1, x2))
            depths[y2 - y1] += 1
        if set(edges) != {"south", "north"}:
            stop("ends", f"{net} has pin shapes on the {', '.join(sorted(edges))} edge only")
        if edges["south"] != edges["north"]:
            stop("ends", f"{net} strap ends differ between the north and south edges")
        ends = sorted(edges["south"])
        widths = {x2 - x1 for x1, x2 in ends}
        steps = {b[0] - a[0] for a, b in zip(ends, ends[1:])}
        if len(widths) != 1:
            stop("ends", f"{net} strap ends have widths {sorted(widths)}")
        width = widths.pop() / units
        pitch = ", ".join(f"{step / units:.3f}" for step in sorted(steps)) if steps else "-"
        first, last = ends[0][0] / units, ends[-1][0] / units
        on_tracks = all((x1 + x2) % 2 == 0 and (x1 + x2) // 2 in tracks for x1, x2 in ends)
        rows.append([net, str(len(ends)), f"{width:.3f}", pitch, f"{first:.3f} + {pitch} k",
                     f"{first + width / 2:.3f} + {pitch} k", f"{first + width / 2:.3f}, {last + width / 2:.3f}",
                     "yes" if on_tracks else "no",
                     ", ".join(f"{count} of {depth / units:.3f} um" for depth, count in sorted(depths.items(), reverse=True))])
        lefts.append(ends[0][0])
        rights.append(ends[-1][1])

        # Compare with the LEF abstract
        lef = lef_shapes[net]
        lef_ranges = {(round(x1 * units), round(x2 * units)) for x1, x2, _, _, _ in lef}
        lines.append(f"LEF abstract: {len(lef)} {net} shapes on {', '.join(sorted({shape[4] for shape in lef}))}, "
                     f"{'the same' if lef_ranges == set(ends) else 'other'} x ranges as the database")
    lines.append(f"Outermost straps end {min(lefts) / units:.3f} um from the west edge and "
                 f"{(die[2] - max(rights)) / units:.3f} um from the east edge")
    header = ["Net", "Straps", "Width", "Pitch", "Left edge of strap k", "Centre of strap k", "First and last centre",
              "On M7 tracks", "Pin shapes"]
    return table(header, rows) + ["  " + line for line in lines]


# Report

def main():
    parser = argparse.ArgumentParser(description="Print the measured figures of the integration notes and the grid track note")
    parser.add_argument("--build", default="build/iotlb")
    parser.add_argument("--signoff", default="build/signoff-full")
    parser.add_argument("--limits", default="signoff/iotlb.limits.toml")
    parser.add_argument("--vdd-voltage", help="VDD voltage map, default from the sign-off's ir folder")
    parser.add_argument("--vss-voltage", help="VSS voltage map, default from the sign-off's ir folder")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--sessions", type=int, default=4, help="tool sessions at once, one thread each")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each tool session")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()
    options.logs = os.path.join(options.build, "logs")
    if not 1 <= options.sessions <= 4:
        print("FAIL setup: --sessions must be 1 to 4")
        return 1

    # Drop a stale report, so that a failed run leaves none behind
    if os.path.exists(options.out):
        os.remove(options.out)

    try:
        lines = figures(options)
    except Stop as error:
        print(f"FAIL {error}")
        return 1
    text = "\n".join(lines) + "\n"
    os.makedirs(os.path.dirname(options.out) or ".", exist_ok=True)
    with open(options.out, "w") as stream:
        stream.write(text)
    sys.stdout.write(text)
    progress(f"figures written to {options.out}")
    return 0


def figures(options):
    build, signoff = options.build, options.signoff
    ir_folder = os.path.join(signoff, "ir")

    # Read the static drop
    progress(f"reading the voltage maps in {ir_folder}")
    drops = {}
    for net in ("VDD", "VSS"):
        given = options.vdd_voltage if net == "VDD" else options.vss_voltage
        drops[net] = read_voltages(given or os.path.join(ir_folder, f"{net}.voltage.csv"), net)
        drops[net]["supply"] = read_supply(os.path.join(ir_folder, f"{net}.log"))

    # Read power, limits, pins and pin loads
    progress(f"reading {signoff}/report.json, {options.limits} and the views in {build}/views")
    power = read_power(signoff)
    limit_pct = read_limit(options.limits)
    size, lef_pins = read_lef(os.path.join(build, "views", "iotlb.lef"))
    pin_lines, clock_pin_line = signal_pin_figures(size, lef_pins)
    lef_supply = supply_pin_shapes(lef_pins)
    capacitance = read_pin_capacitance(os.path.join(build, "views", "iotlb_slow.lib"), CLOCKS)

    # Read the sign-off timing facts
    timing = {}
    for corner, _ in CORNERS:
        path = os.path.join(signoff, "timing", "func", corner, "sta.tsv")
        progress(f"reading {path}")
        timing[corner] = read_sta(path)
    arrivals = arrival_rows(timing)
    budgets = budget_rows(timing)
    hold_lines = input_hold_lines(timing)

    # Sum the routed wire
    def_path = os.path.join(build, "6_final.def")
    progress(f"summing routed wire in {def_path}")
    wire, net_count = read_def_wire(def_path, TOP_LAYERS)

    # Run the database and timer sessions
    progress(f"starting the tool sessions, {options.sessions} at once")
    sessions = run_sessions(options)
    grid = read_grid(sessions["grid"])
    tracks = grid_tracks_figures(sessions["grid_tracks"])
    clock_checks = {corner: clock_check_figures(sessions[f"clock_{name}"], name) for corner, name in CORNERS}
    level_layers, level_totals = clock_levels_figures(sessions["clock_levels"])

    units = grid["units"]
    die = grid["die"]
    if (round(size[0] * units), round(size[1] * units)) != (die[2] - die[0], die[3] - die[1]):
        stop("lef", f"the LEF outline {size} differs from the database's die {die}")
    groups, patches = strap_groups(grid)
    rows, extents = strap_rows(grid, groups)

    lines = [f"Hand-off figures of {build} (6_final.odb, 6_final.def, views) and {signoff}", ""]
    lines += ["IOTLB integration notes", "=======================", ""]

    lines += ["Signal pins (iotlb.lef)"] + ["  " + pin_lines[0]] + pin_lines[1:] + [""]
    lines += ["Clock pins", "  " + clock_pin_line]
    lines += [f"  Pin capacitance at SS (iotlb_slow.lib): "
              + ", ".join(f"{name} {capacitance[name]:.1f} fF" for name in CLOCKS), ""]

    # Power and static drop
    supply = drops["VDD"]["supply"] - drops["VSS"]["supply"]
    current = power["power_mw"] / supply
    strap_ends = {net: 2 * len({(x1, x2) for x1, y1, x2, y2 in grid["pins"].get((net, "M7"), []) if y1 == die[1]})
                  for net in SUPPLIES}
    if not all(strap_ends.values()):
        stop("power", "no strap ends to share the current")
    budget_mv = limit_pct / 100 * supply * 1000
    drop_rows = [["Power on the bench's workload run at " + power["corner"],
                  f"{power['power_mw']:.1f} mW, of which {power['macro_power_mw']:.1f} mW in the macros"],
                 ["Current in each rail", f"{current:.1f} mA at {supply:.2f} V, "
                  + ", ".join(f"{current / strap_ends[net]:.2f} mA for each of the {strap_ends[net]} {net} strap ends"
                              for net in ("VDD", "VSS"))]]
    for net in ("VDD", "VSS"):
        drop = drops[net]
        millivolts = 1000 * abs(drop["voltage"] - drop["supply"])
        drop["mv"] = millivolts
        drop_rows.append([f"Worst drop on {net}, from the strap ends",
                          f"{millivolts:.2f} mV ({100 * millivolts / 1000 / supply:.2f}%) at {drop['instance']} "
                          f"({drop['x']:.3f}, {drop['y']:.3f}), {drop['nodes']} nodes"])
    drop_rows.append([f"Left to the chip's grid up to {limit_pct:g}% of {supply:.2f} V ({budget_mv:.1f} mV)",
                      f"{budget_mv - drops['VDD']['mv']:.1f} mV on VDD, {budget_mv - drops['VSS']['mv']:.1f} mV on VSS"])
    lines += ["Power and static drop (estimates, macro power from the macros' Liberty alone)"] + table(["Item", "Value"], drop_rows) + [""]

    # Clock arrival and the derated tree
    lines += ["Clock arrival from the pin, func mode (sign-off register arrivals, without the OCV derate)"]
    lines += table(["Clock", "Corner", "Earliest", "Mean (reference register)", "Latest", "Registers"], arrivals)
    lines += ["  Reference registers: " + ", ".join(f"{clock} {timing['SS']['references'][clock][0]}" for clock in CLOCKS)]
    lines += [""]
    lines += ["Derated clk_core insertion and skew (scripts/check_clock.tcl, views SPEF)"]
    lines += table(["Corner", "Insertion", "Skew", "Sinks", "Latest sink", "Verdict"],
                   [[corner, f"{figure['insertion']:.1f} ps", f"{figure['skew']:.1f} ps", str(figure["sinks"]),
                     figure["latest"], figure["verdict"]] for corner, figure in clock_checks.items()])
    lines += [""]

    # Port budgets
    lines += ["Port budgets (worst slack at the endpoint, inputs then outputs)"]
    lines += table(["Ports", "Clock", "External delay", "Worst setup slack at SS, in and out",
                    "Worst hold slack at FF, in and out"], budgets)
    lines += ["  Inputs that miss hold:"] + ["    " + line for line in hold_lines] + [""]

    lines += ["Grid track use on M6 and M7", "===========================", ""]

    # Straps and rails
    lines += ["Straps and rails (offset from the core corner "
              f"({grid['core'][0] / units:.3f}, {grid['core'][1] / units:.3f}) to the first VSS centre)"]
    lines += table(["Layer", "Direction", "Width", "Pitch", "Spacing", "Offset", "Count", "Extent"], rows)
    for (layer, width, height), count in sorted(patches.items()):
        lines += [f"  {layer}: {count} via landing shapes of {width / units:.3f} x {height / units:.3f} um"]
    for layer, vertical, width, centres, nets in extents:
        if layer != "M6":
            continue
        for net in SUPPLIES:
            boxes = nets[net]
            lines += [f"  M6 {net}: x = {min(box[0] for box in boxes) / units:.3f} to "
                      f"{max(box[2] for box in boxes) / units:.3f}, centres at y = {centres[net][0]:.3f} + "
                      f"{mode([b - a for a, b in zip(centres[net], centres[net][1:])]):.3f} k"]
    lines += [""]

    # Track use
    lines += ["Track use (scripts/check_grid_tracks.tcl)"]
    for layer in TOP_LAYERS:
        figure = tracks[layer]
        lines += [f"  {figure['verdict']} {layer}: {figure['used']} of {figure['total']} tracks under supply shapes "
                  f"({figure['share']:.1f}%, limit {figure['limit']:.0f}%), {figure['shapes']} shapes, "
                  f"spacing {figure['spacing']:.3f} um"]
    lines += [""]

    # Free tracks and routed wire
    rows = []
    for layer in TOP_LAYERS:
        figure = tracks[layer]
        free = figure["total"] - figure["used"]
        direction = grid["tracks"][layer][0]
        track_length = (die[3] - die[1] if direction == "vertical" else die[2] - die[0]) / units
        free_length = free * track_length
        runs = free_runs(grid, layer, round(figure["spacing"] * units))
        narrowest = min(runs)
        widest = max(runs)
        run_text = f"{narrowest[0]} tracks, {narrowest[1]:.3f} um"
        if widest[0] != narrowest[0]:
            run_text += f" (up to {widest[0]} tracks, {widest[1]:.3f} um)"
        signal = positive("def", wire["signal"][layer], f"the signal wire on {layer}")
        rows.append([layer, f"{free:,} ({100 * free / figure['total']:.1f}%)", run_text,
                     f"{signal / 1000:.1f} mm ({100 * signal / free_length:.1f}% of the free track length)",
                     f"{wire['clock'][layer] / 1000:.3f} mm"])
    lines += [f"Free tracks and routed wire ({net_count} nets of 6_final.def, USE CLOCK nets as clock wire)"]
    lines += table(["Layer", "Free tracks", "Free run between straps", "Signal wire", "Clock wire"], rows)
    both = collections.Counter()
    for totals in level_totals.values():
        both.update(totals)
    for clock, totals in sorted(level_totals.items()) + [("clk_core and clk_fab", both)]:
        total = totals["Total"]
        if total <= 0:
            stop("clock_levels", f"{clock} has no routed tree wire")
        lines += [f"  {clock} tree (scripts/clock_levels.tcl): {total / 1000:.1f} mm, "
                  + ", ".join(f"{layer} {100 * totals[layer] / total:.1f}%" for layer in level_layers if totals[layer] > 0)]
    lines += [""]

    # Strap ends
    lines += ["M7 strap ends (database supply pins, checked against the LEF abstract)"]
    lines += strap_end_lines(grid, lef_supply)
    for layer, vertical, width, centres, nets in extents:
        if layer == "M7":
            spans = {(box[1], box[3]) for net in SUPPLIES for box in nets[net]}
            lines += ["  M7 straps run " + ", ".join(f"y = {low / units:.3f} to {high / units:.3f}" for low, high in sorted(spans))]
    return lines


if __name__ == "__main__":
    sys.exit(main())
