#!/usr/bin/env python3
# Hand-off views of lira_imc against each other and against the final layout,
# run from the repository root after make views

import argparse
import re
import sys
import tempfile
from decimal import Decimal
from pathlib import Path

import klayout.db as kdb

SOUTH_PREFIXES = ("ev_", "pr_", "dw_", "mf_")


class ViewError(Exception):
    pass


passed = 0
failed = 0


def check(name, ok, detail):
    global passed, failed
    if ok:
        passed += 1
        print(f"pass  {name} ({detail})")
    else:
        failed += 1
        print(f"FAIL  {name}: {detail}")


def read(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise ViewError(f"cannot read {path}: {error.strerror}")


def sample(names, count=4):
    names = sorted(names)
    more = f" and {len(names) - count} more" if len(names) > count else ""
    return ", ".join(names[:count]) + more


def to_units(text, units):
    # A LEF figure off the DEF grid is a mismatch in itself
    try:
        value = Decimal(text) * units
    except ArithmeticError:
        raise ViewError(f"'{text}' is not a number")
    if value != value.to_integral_value():
        raise ViewError(f"{text} um is off the DEF grid of 1/{units} um")
    return int(value)


# DEF units, die and pins
ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def def_points(tokens, index):
    points = []
    while index < len(tokens) and tokens[index] == "(":
        x, y = tokens[index + 1], tokens[index + 2]
        if tokens[index + 3] != ")":
            raise ViewError(f"DEF point without ')' near {' '.join(tokens[index:index + 4])}")
        last = points[-1] if points else (None, None)
        points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
        index += 4
    return points, index


def parse_def_pin(tokens):
    name = tokens[1]
    pin = {"direction": None, "use": "SIGNAL", "shapes": []}
    ports = [{"shapes": [], "place": None}]
    index = 2
    while index < len(tokens):
        if tokens[index] != "+":
            raise ViewError(f"DEF pin {name}: unexpected '{tokens[index]}'")
        keyword = tokens[index + 1]
        index += 2
        if keyword == "PORT":
            if ports[-1]["shapes"] or ports[-1]["place"]:
                ports.append({"shapes": [], "place": None})
        elif keyword in ("DIRECTION", "USE"):
            pin[keyword.lower()] = tokens[index]
            index += 1
        elif keyword in ("LAYER", "POLYGON"):
            layer = tokens[index]
            index += 1
            while tokens[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                index += 2
            points, index = def_points(tokens, index)
            if keyword == "LAYER":
                (x1, y1), (x2, y2) = points
                points = [(x1, y1), (x2, y1), (x2, y2), (x1, y2)]
            ports[-1]["shapes"].append((layer, points))
        elif keyword in ("FIXED", "PLACED", "COVER"):
            point, index = def_points(tokens, index)
            ports[-1]["place"] = (point[0], tokens[index])
            index += 1
        elif keyword == "VIA":
            raise ViewError(f"DEF pin {name} has a VIA shape, which this check does not read")
        else:
            while index < len(tokens) and tokens[index] != "+":
                index += 1
    for port in ports:
        if port["place"] is None:
            raise ViewError(f"DEF pin {name} is not placed")
        (origin_x, origin_y), orientation = port["place"]
        turn = ORIENTATIONS.get(orientation)
        if turn is None:
            raise ViewError(f"DEF pin {name}: unknown orientation {orientation}")
        for layer, points in port["shapes"]:
            moved = [turn(x, y) for x, y in points]
            pin["shapes"].append((layer, [(origin_x + x, origin_y + y) for x, y in moved]))
    if pin["direction"] is None:
        raise ViewError(f"DEF pin {name} has no DIRECTION")
    return name, pin


def read_def(path):
    units = die = None
    pins = {}
    count = None
    statement = []
    try:
        stream = open(path)
    except OSError as error:
        raise ViewError(f"cannot read {path}: {error.strerror}")
    with stream:
        for line in stream:
            words = line.split()
            if count is None:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[:1] == ["DIEAREA"]:
                    points, _ = def_points(words, 1)
                    xs = [x for x, _ in points]
                    ys = [y for _, y in points]
                    die = (min(xs), min(ys), max(xs), max(ys))
                elif words[:1] == ["PINS"]:
                    count = int(words[1])
                continue
            if words[:2] == ["END", "PINS"]:
                break
            statement += words
            if statement and statement[-1] == ";":
                name, pin = parse_def_pin(statement[:-1])
                pins[name] = pin
                statement = []
        else:
            raise ViewError(f"{path} has no complete PINS section")
    if units is None or die is None:
        raise ViewError(f"{path} has no UNITS or DIEAREA before its PINS")
    if len(pins) != count:
        raise ViewError(f"{path} announces {count} pins and lists {len(pins)}")
    return units, die, pins


# LEF abstract
def move_lef_pin(text, name, workdir):
    block = re.compile(r"(\n\s*PIN\s+" + re.escape(name) + r"\s*\n)(.*?)(\n\s*END\s+" + re.escape(name) + r"\s*\n)", re.S)
    match = block.search(text)
    if not match:
        raise ViewError(f"the LEF has no pin {name} to move")

    def shift(rect):
        x1, y1, x2, y2 = (Decimal(value) for value in rect.group(2, 3, 4, 5))
        return f"{rect.group(1)}{x1 + 1} {y1} {x2 + 1} {y2}"

    body = re.sub(r"(RECT\s+(?:MASK\s+\d+\s+)?)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", shift, match.group(2))
    copy = Path(workdir) / "lira_imc.lef"
    copy.write_text(text[:match.start(2)] + body + text[match.end(2):])
    print(f"case: {name} moved 1 um east in a copy of the LEF ({copy})")
    return copy


def read_lef(path, units):
    try:
        return parse_lef(re.sub(r"#.*", "", read(path)).replace(";", " ; ").split(), units)
    except IndexError:
        raise ViewError(f"{path} ends inside a statement or block")


def parse_lef(tokens, units):
    macros = {}
    index = 0

    def statement():
        nonlocal index
        start = index
        while tokens[index] != ";":
            index += 1
        index += 1
        return tokens[start:index - 1]

    def skip_block(name):
        nonlocal index
        while not (tokens[index] == "END" and tokens[index + 1] == name):
            index += 1
        index += 2

    while index < len(tokens):
        word = tokens[index]
        if word == "END" and tokens[index + 1] == "LIBRARY":
            break
        if word == "MACRO":
            name = tokens[index + 1]
            index += 2
            macro = {"size": None, "origin": ("0", "0"), "class": None, "pins": {}}
            while not (tokens[index] == "END" and tokens[index + 1] == name):
                if tokens[index] == "PIN":
                    pin_name = tokens[index + 1]
                    index += 2
                    pin = {"direction": None, "use": "SIGNAL", "shapes": []}
                    while not (tokens[index] == "END" and tokens[index + 1] == pin_name):
                        if tokens[index] == "PORT":
                            index += 1
                            layer = None
                            while tokens[index] != "END":
                                words = statement()
                                while len(words) > 1 and words[1] == "MASK":
                                    words = words[:1] + words[3:]
                                if words[0] == "LAYER":
                                    layer = words[1]
                                elif words[0] in ("RECT", "POLYGON"):
                                    values = [to_units(value, units) for value in words[1:]]
                                    points = list(zip(values[0::2], values[1::2]))
                                    if words[0] == "RECT":
                                        (x1, y1), (x2, y2) = points
                                        points = [(x1, y1), (x2, y1), (x2, y2), (x1, y2)]
                                    pin["shapes"].append((layer, points))
                                elif words[0] != "CLASS":
                                    raise ViewError(f"LEF pin {pin_name}: {words[0]} in a PORT is not read")
                            index += 1
                        else:
                            words = statement()
                            if words[0] in ("DIRECTION", "USE"):
                                pin[words[0].lower()] = words[1]
                    index += 2
                    macro["pins"][pin_name] = pin
                elif tokens[index] == "OBS":
                    while tokens[index] != "END":
                        index += 1
                    index += 1
                else:
                    words = statement()
                    if words[0] == "SIZE" and len(words) == 4 and words[2] == "BY":
                        macro["size"] = (words[1], words[3])
                    elif words[0] == "ORIGIN":
                        macro["origin"] = (words[1], words[2])
                    elif words[0] == "CLASS":
                        macro["class"] = " ".join(words[1:])
            index += 2
            macros[name] = macro
        elif word in ("UNITS", "PROPERTYDEFINITIONS", "SPACING"):
            skip_block(word)
        elif word in ("SITE", "LAYER", "VIA", "VIARULE", "NONDEFAULTRULE"):
            skip_block(tokens[index + 1])
        else:
            statement()
    return macros


# Liberty
LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|\\\n|[(){}:;,]|\n|[^\s(){}:;,"\\]+')


def read_liberty(path):
    text = re.sub(r"/\*.*?\*/", lambda comment: "\n" * comment.group().count("\n"), read(path), flags=re.S)
    tokens = []
    lines = []
    line = 1
    for token in LIBERTY_TOKEN.findall(text):
        if token != "\\\n":
            tokens.append(token)
            lines.append(line)
        line += token.count("\n")
    position = 0

    def group_body():
        nonlocal position
        group = {"attrs": {}, "complex": [], "groups": []}
        while True:
            while position < len(tokens) and tokens[position] in ("\n", ";"):
                position += 1
            if position >= len(tokens):
                raise ViewError(f"{path} ends inside a group")
            token = tokens[position]
            if token == "}":
                position += 1
                return group
            position += 1
            if tokens[position] == ":":
                position += 1
                value = []
                while tokens[position] not in (";", "\n", "}"):
                    value.append(tokens[position])
                    position += 1
                group["attrs"][token] = " ".join(value).strip('"')
            elif tokens[position] == "(":
                position += 1
                args = []
                while tokens[position] != ")":
                    if tokens[position] not in (",", "\n"):
                        args.append(tokens[position].strip('"'))
                    position += 1
                position += 1
                while tokens[position] == "\n":
                    position += 1
                if tokens[position] == "{":
                    position += 1
                    child = group_body()
                    child["type"] = token
                    child["args"] = args
                    group["groups"].append(child)
                else:
                    group["complex"].append((token, args))
            else:
                raise ViewError(f"{path}:{lines[position]}: cannot read the Liberty statement at '{token}'")

    while tokens and tokens[0] == "\n":
        tokens.pop(0)
        lines.pop(0)
    if tokens[:2] != ["library", "("]:
        raise ViewError(f"{path} does not begin with a library group")
    tokens.append("}")
    lines.append(line)
    wrapper = group_body()
    libraries = [group for group in wrapper["groups"] if group["type"] == "library"]
    if len(libraries) != 1:
        raise ViewError(f"{path} holds {len(libraries)} library groups")
    return libraries[0]


def unit_scale(text, units, what):
    match = re.fullmatch(r"([\d.]+)\s*([a-zA-Z]+)", text.strip())
    if not match or match.group(2).lower() not in units:
        raise ViewError(f"cannot read the Liberty {what} '{text}'")
    return float(match.group(1)) * units[match.group(2).lower()]


def liberty_view(path, top):
    library = read_liberty(path)
    time_ps = unit_scale(library["attrs"].get("time_unit", ""), {"fs": 1e-3, "ps": 1.0, "ns": 1e3, "us": 1e6}, "time_unit")
    capacitance = dict(library["complex"]).get("capacitive_load_unit")
    if not capacitance or len(capacitance) != 2:
        raise ViewError(f"{path} has no capacitive_load_unit")
    cap_ff = float(capacitance[0]) * {"ff": 1.0, "pf": 1e3}.get(capacitance[1].lower(), float("nan"))
    if cap_ff != cap_ff:
        raise ViewError(f"{path}: cannot read the capacitive_load_unit {capacitance}")
    cells = [group for group in library["groups"] if group["type"] == "cell"]
    if [cell["args"] for cell in cells] != [[top]]:
        raise ViewError(f"{path} holds the cells {[cell['args'] for cell in cells]}, not {top} alone")
    templates = {group["args"][0]: group for group in library["groups"] if group["type"] == "lu_table_template"}
    pins = {}
    supplies = {}
    for group in cells[0]["groups"]:
        if group["type"] == "pg_pin":
            supplies[group["args"][0]] = {key: group["attrs"].get(key) for key in ("pg_type", "voltage_name")}
            continue
        members = group["groups"] if group["type"] == "bus" else [group]
        for pin in members:
            if pin["type"] != "pin":
                continue
            direction = pin["attrs"].get("direction") or group["attrs"].get("direction")
            if direction not in ("input", "output", "inout"):
                raise ViewError(f"{path}: pin {pin['args'][0]} has no direction")
            timings = [timing for timing in pin["groups"] if timing["type"] == "timing"]
            related = {key: pin["attrs"].get(key) or group["attrs"].get(key)
                       for key in ("related_power_pin", "related_ground_pin")}
            pins[pin["args"][0]] = {"direction": direction, "timing": timings, **related}
    voltages = {}
    for name, args in library["complex"]:
        if name == "voltage_map":
            if len(args) != 2:
                raise ViewError(f"{path}: cannot read voltage_map ({', '.join(args)})")
            voltages[args[0]] = float(args[1])
    nominal = library["attrs"].get("nom_voltage")
    return {"name": library["args"][0], "time_ps": time_ps, "cap_ff": cap_ff,
            "templates": templates, "pins": pins, "supplies": supplies, "voltages": voltages,
            "nom_voltage": None if nominal is None else float(nominal)}


def table_value(table, view, load, where):
    # A delay table is read at the given load, a constraint table at its worst entry
    values = [float(value) for row in dict(table["complex"]).get("values", []) for value in row.split(",")]
    if not values:
        raise ViewError(f"{where}: a table without values")
    if len(values) == 1 or load is None:
        return max(values) * view["time_ps"]
    template = view["templates"].get(table["args"][0] if table["args"] else None)
    if template is None or template["attrs"].get("variable_1") != "total_output_net_capacitance":
        raise ViewError(f"{where}: a delay table that is not over the output load")
    index = dict(table["complex"]).get("index_1") or dict(template["complex"]).get("index_1") or []
    loads = [float(value) * view["cap_ff"] for value in ",".join(index).split(",")]
    if len(loads) != len(values):
        raise ViewError(f"{where}: a table of {len(values)} values over {len(loads)} loads")

    # Linear between the two nearest loads, and beyond the ends, as the timer does
    upper = next((i for i in range(1, len(loads)) if loads[i] >= load), len(loads) - 1)
    lower = upper - 1
    fraction = (load - loads[lower]) / (loads[upper] - loads[lower])
    return (values[lower] + fraction * (values[upper] - values[lower])) * view["time_ps"]


def arc_worst(view, pin, kinds, tables, load):
    worst = None
    for timing in view["pins"][pin]["timing"]:
        if timing["attrs"].get("related_pin") != "clk" or timing["attrs"].get("timing_type") not in kinds:
            continue
        for table in timing["groups"]:
            if table["type"] in tables:
                value = table_value(table, view, load, f"{view['name']} {pin}")
                worst = value if worst is None else max(worst, value)
    return worst


def clock_tree(view):
    found = {}
    for kind, pick in (("min_clock_tree_path", min), ("max_clock_tree_path", max)):
        values = []
        for timing in view["pins"].get("clk", {"timing": []})["timing"]:
            if timing["attrs"].get("timing_type") == kind and timing["attrs"].get("timing_sense", "positive_unate") == "positive_unate":
                values += [table_value(table, view, None, f"{view['name']} clk")
                           for table in timing["groups"] if table["type"] == "cell_rise"]
        if not values:
            raise ViewError(f"{view['name']}: clk has no {kind} arc, so the register clock arrival is unknown")
        found[kind] = pick(values)
    return found["min_clock_tree_path"], found["max_clock_tree_path"]


# Netlist, pin order and scan chains
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)


def read_netlist(path, top):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", read(path), flags=re.S)
    modules = re.findall(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\)\s*;(.*?)\bendmodule\b", text, re.S)
    if len(modules) != 1:
        raise ViewError(f"{path} holds {len(modules)} modules named {top}")
    header, body = modules[0]

    # A header with directions is ANSI style, a list of names otherwise
    ansi = re.search(r"\b(input|output|inout)\b", header) is not None
    if ansi:
        declarations = re.split(r",(?=\s*(?:input|output|inout)\b)", header)
    else:
        declarations = body.split(";")
    ports = {}
    for declaration in declarations:
        match = re.match(r"\s*(input|output|inout)\b\s*(?:wire|reg)?\s*(?:\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\])?(.*)",
                         declaration, re.S)
        if not match:
            continue
        direction, msb, lsb, names = match.groups()
        for name in (name.strip() for name in names.split(",")):
            if not re.fullmatch(r"[A-Za-z_]\w*", name):
                raise ViewError(f"{path}: cannot read the port declaration '{' '.join(declaration.split())[:80]}'")
            if msb is None:
                ports[name] = direction
            else:
                low, high = sorted((int(msb), int(lsb)))
                for bit in range(low, high + 1):
                    ports[f"{name}[{bit}]"] = direction
    if not ports:
        raise ViewError(f"{path}: module {top} declares no ports")
    if not ansi and {name.strip() for name in header.split(",")} != {name.split("[")[0] for name in ports}:
        raise ViewError(f"{path}: the header of {top} and its declarations name different ports")
    instances = {name.lstrip("\\"): master for master, name in INSTANCE.findall(body)
                 if master not in ("input", "output", "inout", "wire", "assign")}
    return ports, instances


def gds_top(path):
    if not Path(path).is_file():
        raise ViewError(f"cannot read {path}")
    layout = kdb.Layout()
    layout.read(str(path))
    tops = layout.top_cells()
    return [cell.name for cell in tops], tops[0].dbbox() if len(tops) == 1 else None


def pin_order(path):
    order = []
    for number, line in enumerate(read(path).splitlines(), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if len(words) != 2 or words[0] not in ("south", "north", "west", "east"):
            raise ViewError(f"{path}:{number}: cannot read '{line}'")
        order.append(tuple(words))
    return order


def rename_scan_flop(text, workdir):
    lines = text.splitlines(keepends=True)
    for number, line in enumerate(lines):
        words = line.split()
        if len(words) == 3 and words[2] != "lockup":
            lines[number] = f"{words[0]} {words[1]}_renamed {words[2]}\n"
            copy = Path(workdir) / "scan_chains.txt"
            copy.write_text("".join(lines))
            print(f"case: {words[1]} renamed to {words[1]}_renamed in a copy of the chain list ({copy})")
            return copy
    raise ViewError("the chain list has no flop to rename")


def chain_list(path):
    # Chain number, instance name as the database writes it, and its clock
    # or lockup, in shift order from scan_in
    chains = {}
    for number, line in enumerate(read(path).splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if len(words) != 3 or not words[0].isdigit() or words[2] not in ("clk", "hclk", "lockup"):
            raise ViewError(f"{path}:{number}: cannot read '{line}'")
        chains.setdefault(int(words[0]), []).append((words[1].replace("\\", ""), words[2]))
    if not chains:
        raise ViewError(f"{path} lists no chain")
    return chains


def read_views(options, workdir):
    views = Path(options.views)
    top = options.top
    lef = views / f"{top}.lef"
    chains = views / f"{top}_scan_chains.txt"
    loaded = {}
    readers = {
        "def": lambda: read_def(options.def_file),
        "lef": lambda: read_lef(move_lef_pin(read(lef), options.move_lef_pin, workdir) if options.move_lef_pin else lef,
                                loaded["def"][0]),
        "slow": lambda: liberty_view(views / f"{top}_slow.lib", top),
        "fast": lambda: liberty_view(views / f"{top}_fast.lib", top),
        "netlist": lambda: read_netlist(views / f"{top}.v", top),
        "chains": lambda: chain_list(rename_scan_flop(read(chains), workdir) if options.rename_scan_flop else chains),
        "order": lambda: pin_order(options.pin_order),
        "gds": lambda: gds_top(views / f"{top}.gds"),
        "sdc": lambda: read(options.sdc) + read(options.interfaces),
    }
    for name, reader in readers.items():
        if name == "lef" and "def" not in loaded:
            check("read_lef", False, "needs the DEF's units")
            continue
        try:
            loaded[name] = reader()
        except ViewError as error:
            check(f"read_{name}", False, str(error))
        except (OSError, RuntimeError, ValueError, IndexError) as error:
            check(f"read_{name}", False, f"cannot read it ({error})")
    return loaded if len(loaded) == len(readers) else None


def compare(loaded, options):
    top = options.top
    units, die, def_pins = loaded["def"]
    die_um = f"{(die[2] - die[0]) / units:g} x {(die[3] - die[1]) / units:g} um"

    # Port lists
    signal = {name: pin["direction"].lower() for name, pin in def_pins.items() if pin["use"] not in ("POWER", "GROUND")}
    outputs = sum(direction == "output" for direction in signal.values())
    check("def_ports", bool(signal), f"{len(signal)} signal pins in the final DEF, {len(signal) - outputs} in and {outputs} out")
    macro = loaded["lef"].get(top)
    if macro is None:
        check("lef_macro", False, f"the LEF holds {sorted(loaded['lef'])}, not {top}")
        return
    order = [name for _, name in loaded["order"]]
    lists = [
        ("lef", {name: (pin["direction"] or "none").split()[0].lower()
                 for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")}),
        ("liberty_slow", {name: pin["direction"] for name, pin in loaded["slow"]["pins"].items()}),
        ("liberty_fast", {name: pin["direction"] for name, pin in loaded["fast"]["pins"].items()}),
        ("netlist", loaded["netlist"][0]),
        ("pin_order", dict.fromkeys(order)),
    ]
    supplies = {name for name, pin in macro["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    for label, ports in lists:
        missing = signal.keys() - ports.keys()
        extra = ports.keys() - signal.keys() - supplies
        supply = ports.keys() & supplies
        turned = {name for name in signal.keys() & ports.keys() if label != "pin_order" and ports[name] != signal[name]}
        twice = {name for name in order if order.count(name) > 1} if label == "pin_order" else set()
        faults = [f"{what} {sample(names)}" for what, names in
                  (("missing", missing), ("extra", extra), ("supply pins as signal pins", supply),
                   ("other direction", turned), ("listed twice", twice)) if names]
        kind = "names" if label == "pin_order" else "names and directions"
        check(f"{label}_ports", not faults, "; ".join(faults) or f"{len(ports)} ports, {kind} as in the DEF")

    # Supply pins of the Liberty views, as in the LEF
    power = {name for name, pin in macro["pins"].items() if pin["use"] == "POWER"}
    ground = {name for name, pin in macro["pins"].items() if pin["use"] == "GROUND"}
    for corner in ("slow", "fast"):
        view = loaded[corner]
        faults = [] if power and ground else ["the LEF has no POWER or no GROUND pin"]
        found = []
        for names, kind, volts in ((power, "primary_power", view["nom_voltage"]), (ground, "primary_ground", 0.0)):
            for name in sorted(names):
                pin = view["supplies"].get(name)
                if pin is None:
                    faults.append(f"no pg_pin {name}")
                elif pin["pg_type"] != kind:
                    faults.append(f"pg_pin {name} is {pin['pg_type'] or 'without pg_type'}, not {kind}")
                elif pin["voltage_name"] not in view["voltages"]:
                    faults.append(f"no voltage_map for {name}'s voltage_name {pin['voltage_name']}")
                elif volts is None or abs(view["voltages"][pin["voltage_name"]] - volts) > 0.005:
                    faults.append(f"{name} maps to {view['voltages'][pin['voltage_name']]:g} V, "
                                  f"nom_voltage is {view['nom_voltage']}")
                else:
                    found.append(f"{name} {kind} at {view['voltages'][pin['voltage_name']]:g} V")
        extra = view["supplies"].keys() - power - ground
        if extra:
            faults.append(f"pg_pins not in the LEF: {sample(extra)}")
        unrelated = {name for name, pin in view["pins"].items()
                     if pin["related_power_pin"] not in power or pin["related_ground_pin"] not in ground}
        if unrelated:
            faults.append(f"{len(unrelated)} signal pins without a related_power_pin and related_ground_pin "
                          f"of the LEF's supplies ({sample(unrelated)})")
        check(f"liberty_{corner}_supplies", not faults, "; ".join(faults) or
              f"{', '.join(found)}, {len(view['pins'])} signal pins related to both")

    # Scan chains against the netlist and the ports
    instances = loaded["netlist"][1]
    chains = loaded["chains"]
    absent = []
    other = []
    flops = latches = 0
    for chain, elements in sorted(chains.items()):
        for name, kind in elements:
            master = instances.get(name)
            if master is None:
                absent.append(f"{name} (chain {chain})")
            elif not master.startswith("DLL" if kind == "lockup" else "SDF"):
                other.append(f"{name} is a {master}, listed as {kind}")
            latches += kind == "lockup"
            flops += kind != "lockup"
    faults = [f"not in the netlist: {sample(absent)}"] if absent else []
    faults += [f"{sample(other)}"] if other else []
    check("scan_chain_cells", not faults, "; ".join(faults) or
          f"{flops:,} scan flops and {latches} lockup latches of {len(chains)} chains, each in the netlist")
    listed = {name for elements in chains.values() for name, _ in elements}
    unlisted = sorted(name for name, master in instances.items() if master.startswith("SDF") and name not in listed)
    check("scan_chain_complete", not unlisted,
          f"on no chain: {sample(unlisted)}" if unlisted else
          f"every scan flop of the netlist ({flops:,}) on a chain")
    ends = {f"scan_in[{chain}]": "input" for chain in chains} | {f"scan_out[{chain}]": "output" for chain in chains}
    missing = sorted(name for name in ends if name not in signal)
    turned = sorted(name for name in ends if name in signal and signal[name] != ends[name])
    unchained = sorted(name for name in signal if re.fullmatch(r"scan_(in|out)\[\d+\]", name) and name not in ends)
    faults = [f"{what} {sample(names)}" for what, names in
              (("missing from the ports:", missing), ("other direction:", turned), ("ports without a chain:", unchained))
              if names]
    check("scan_chain_ports", not faults, "; ".join(faults) or
          f"scan_in and scan_out of chains {min(chains)} to {max(chains)} in the port list")

    # Abstract against the layout
    size = tuple(to_units(value, units) for value in macro["size"] or ("-1", "-1"))
    check("lef_size", size == (die[2] - die[0], die[3] - die[1]) and macro["class"] == "BLOCK",
          f"SIZE {' BY '.join(macro['size'] or ('none', ''))}, CLASS {macro['class']}, die {die_um}")
    origin = tuple(to_units(value, units) for value in macro["origin"])
    mismatched = []
    shapes = 0
    layers = set()
    for name, pin in def_pins.items():
        lef_pin = macro["pins"].get(name)
        if lef_pin is None:
            mismatched.append(f"{name} not in the LEF")
            continue
        if (pin["use"] in ("POWER", "GROUND")) != (lef_pin["use"] in ("POWER", "GROUND")):
            mismatched.append(f"{name} is {lef_pin['use']} in the LEF and {pin['use']} in the DEF")
        regions = {}
        for source, offset, pin_shapes in (("def", (-die[0], -die[1]), pin["shapes"]), ("lef", origin, lef_pin["shapes"])):
            for layer, points in pin_shapes:
                polygon = kdb.Polygon([kdb.Point(x + offset[0], y + offset[1]) for x, y in points])
                regions.setdefault(layer, {}).setdefault(source, kdb.Region()).insert(polygon)
        for layer, pair in sorted(regions.items()):
            difference = pair.get("def", kdb.Region()) ^ pair.get("lef", kdb.Region())
            if not difference.is_empty():
                box = difference.bbox()
                mismatched.append(f"{name} on {layer} differs from the DEF over ({box.left / units:g}, "
                                  f"{box.bottom / units:g}) to ({box.right / units:g}, {box.top / units:g}) um")
        shapes += len(pin["shapes"])
        layers |= {layer for layer, _ in pin["shapes"]}
    extra = macro["pins"].keys() - def_pins.keys()
    if extra:
        mismatched.append(f"LEF pins not in the DEF: {sample(extra)}")
    more = f" and {len(mismatched) - 4} more" if len(mismatched) > 4 else ""
    check("lef_pins", not mismatched and bool(def_pins), "; ".join(mismatched[:4]) + more if mismatched
          else f"{len(def_pins)} pins, {shapes} shapes on {', '.join(sorted(layers))}, equal to the DEF's")

    # GDS
    tops, box = loaded["gds"]
    check("gds_top", tops == [top], f"top cells {', '.join(tops) or 'none'}")
    if box is None:
        check("gds_box", False, "no single top cell")
    else:
        corners = tuple(round(Decimal(f"{value:.6f}") * units, 3) for value in (box.left, box.bottom, box.right, box.top))
        check("gds_box", corners == die,
              f"{box.width():g} x {box.height():g} um from ({box.left:g}, {box.bottom:g}), die {die_um}")

    # Port budgets at the slow corner
    settings = dict(re.findall(r"^\s*set\s+(\w+)\s+([\d.]+)\s*$", loaded["sdc"], re.M))
    load = re.search(r"^\s*set_load\s+([\d.]+)\s+\[all_outputs\]", loaded["sdc"], re.M)
    names = ("core_period", "core_setup_uncertainty", "south_budget")
    if load is None or any(name not in settings for name in names):
        raise ViewError(f"no {', '.join(names)} or set_load in {options.sdc} and {options.interfaces}")
    period, uncertainty, budget = (float(settings[name]) for name in names)
    load = float(load.group(1))
    slow = loaded["slow"]
    earliest, latest = clock_tree(slow)
    print(f"note  {slow['name']}: clock tree from clk {earliest:.1f} to {latest:.1f} ps, "
          f"cycle {period:g} ps less {uncertainty:g} ps uncertainty, output load {load:g} fF")
    south = {name: pin for name, pin in slow["pins"].items() if name.startswith(SOUTH_PREFIXES)}
    outputs = {name: arc_worst(slow, name, ("rising_edge",), ("cell_rise", "cell_fall"), load)
               for name, pin in south.items() if pin["direction"] == "output"}
    inputs = {name: arc_worst(slow, name, ("setup_rising",), ("rise_constraint", "fall_constraint"), None)
              for name, pin in south.items() if pin["direction"] == "input"}

    # The Liberty times the ports from the clk pin, and the budgets count from
    # the registers' clock. Outputs count from the earliest register clock and
    # inputs from the latest, so the block's share is never understated.
    cycle = period - uncertainty
    for label, arcs, shift, kind, reference in (("clock_to_output", outputs, -earliest, "outputs", "earliest"),
                                                ("setup", inputs, latest, "inputs", "latest")):
        unclocked = sorted(name for name, value in arcs.items() if value is None)
        if unclocked or not arcs:
            check(label, False, f"no arc from rising clk at {sample(unclocked) or 'any south port'}")
            continue
        pin = max(arcs, key=arcs.get)
        share = arcs[pin] + shift
        outside = cycle - share
        check(label, outside >= budget,
              f"worst {arcs[pin]:.1f} ps at {pin} over {len(arcs)} south {kind}, {share:.1f} ps from the {reference} "
              f"register clock, so {outside:.1f} ps of the {cycle:g} ps cycle stay outside against the {budget:g} ps budget")

    # Every south output from a register, and no south input straight to an output
    through = sorted(f"{timing['attrs'].get('related_pin')} to {name}"
                     for name, pin in slow["pins"].items() for timing in pin["timing"]
                     if timing["attrs"].get("timing_type", "combinational") == "combinational"
                     and (name.startswith(SOUTH_PREFIXES)
                          or timing["attrs"].get("related_pin", "").startswith(SOUTH_PREFIXES)))
    check("south_registered", not through,
          f"combinational arcs {sample(through)}" if through else "no combinational arc to or from a south port")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", default="build/views")
    parser.add_argument("--def", dest="def_file", default="build/flow/results/asap7/lira_imc/base/6_final.def")
    parser.add_argument("--pin-order", default="flow/pin_order.txt")
    parser.add_argument("--sdc", default="constraints/func.sdc")
    parser.add_argument("--interfaces", default="constraints/interfaces.sdc")
    parser.add_argument("--top", default="lira_imc")
    parser.add_argument("--move-lef-pin", metavar="PIN", help="move PIN 1 um east in a copy of the LEF (a case that must fail)")
    parser.add_argument("--rename-scan-flop", action="store_true",
                        help="rename the first flop in a copy of the chain list (a case that must fail)")
    options = parser.parse_args()

    with tempfile.TemporaryDirectory() as workdir:
        loaded = read_views(options, workdir)
        if loaded:
            try:
                compare(loaded, options)
            except ViewError as error:
                check("compare", False, str(error))
            except (ValueError, KeyError, IndexError) as error:
                check("compare", False, f"cannot read a figure ({error!r})")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed or not passed else 0


if __name__ == "__main__":
    sys.exit(main())
