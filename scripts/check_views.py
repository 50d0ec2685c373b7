#!/usr/bin/env python3
import argparse
import mmap
import pathlib
import re
import sys

DESIGN = "cfe"
SIZE_TOLERANCE = 0.0005  # um, half a database unit
FAST_RATIO_MAX = 0.9
UNPARSED_SHOWN = 5

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


class Unparsed(Exception):
    def __init__(self, line, text):
        super().__init__(f"line {line}: unparsed {text!r}")


def readable(path):
    if not path.is_file():
        fail(f"{path.name}: missing")
        return False
    if path.stat().st_size == 0:
        fail(f"{path.name}: empty")
        return False
    return True


# LEF
LEF_TOP = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"}
LEF_MACRO = {"CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE", "SOURCE", "EEQ", "PROPERTY"}
LEF_PIN = {"DIRECTION", "USE", "SHAPE", "MUSTJOIN", "TAPERRULE", "NETEXPR", "PROPERTY"}
LEF_GEOMETRY = {"LAYER", "RECT", "POLYGON", "PATH", "VIA", "WIDTH", "CLASS"}


def lef_statements(text):
    """Yields (line, words) for each statement, a block's opening or END line being one statement."""
    words = []
    start = None
    for number, raw in enumerate(text.splitlines(), 1):
        for word in raw.split("#", 1)[0].split():
            if start is None:
                start = number
            if word == ";":
                yield start, words
                words, start = [], None
                continue
            closing = word.endswith(";")
            words.append(word.rstrip(";"))
            if closing:
                yield start, words
                words, start = [], None
        single = len(words) == 1 and words[0] in {"PORT", "OBS", "UNITS", "END"}
        named = len(words) == 2 and words[0] in {"MACRO", "PIN", "END"}
        if single or named:
            yield start, words
            words, start = [], None
    if words:
        raise Unparsed(start, " ".join(words))


def parse_lef(path):
    macro = None
    pins = {}
    size = None
    stack = []
    unparsed = 0
    text = path.read_text()
    source = text.splitlines()
    for line, words in lef_statements(text):
        keyword = words[0]
        context = stack[-1][0] if stack else "LIBRARY"
        try:
            if keyword == "END":
                if context == "LIBRARY" and words[1:] == ["LIBRARY"]:
                    continue
                if not stack or (len(words) == 2) != (context in {"MACRO", "PIN", "UNITS"}):
                    raise Unparsed(line, " ".join(words))
                if len(words) == 2 and words[1] != stack[-1][1]:
                    raise Unparsed(line, " ".join(words))
                stack.pop()
            elif context == "LIBRARY" and keyword == "UNITS" and len(words) == 1:
                stack.append(("UNITS", "UNITS"))
            elif context == "UNITS" and keyword in {"DATABASE", "TIME", "CAPACITANCE", "RESISTANCE", "POWER",
                                                    "CURRENT", "VOLTAGE", "FREQUENCY"}:
                pass
            elif context == "LIBRARY" and keyword == "MACRO" and len(words) == 2:
                if macro is not None:
                    raise Unparsed(line, f"second MACRO {words[1]}")
                macro = words[1]
                stack.append(("MACRO", macro))
            elif context == "LIBRARY" and keyword in LEF_TOP:
                pass
            elif context == "MACRO" and keyword == "PIN" and len(words) == 2:
                pins[words[1]] = {"direction": None, "use": "SIGNAL"}
                stack.append(("PIN", words[1]))
            elif context == "MACRO" and keyword == "OBS" and len(words) == 1:
                stack.append(("OBS", None))
            elif context == "MACRO" and keyword == "SIZE":
                if len(words) != 4 or words[2] != "BY":
                    raise Unparsed(line, " ".join(words))
                size = (float(words[1]), float(words[3]))
            elif context == "MACRO" and keyword in LEF_MACRO:
                pass
            elif context == "PIN" and keyword == "PORT" and len(words) == 1:
                stack.append(("PORT", None))
            elif context == "PIN" and keyword in {"DIRECTION", "USE"}:
                pins[stack[-1][1]][keyword.lower()] = words[1]
            elif context == "PIN" and (keyword in LEF_PIN or keyword.startswith("ANTENNA")):
                pass
            elif context in {"PORT", "OBS"} and keyword in LEF_GEOMETRY:
                pass
            else:
                raise Unparsed(line, " ".join(words))
        except (Unparsed, ValueError, IndexError):
            unparsed += 1
            if unparsed <= UNPARSED_SHOWN:
                fail(f"{path.name} line {line}: unparsed '{source[line - 1].strip()}'")
    if stack:
        fail(f"{path.name}: {' '.join(word for word in stack[-1] if word)} has no END")
    if unparsed > UNPARSED_SHOWN:
        fail(f"{path.name}: {unparsed - UNPARSED_SHOWN} more unparsed statements")
    if macro != DESIGN:
        fail(f"{path.name}: MACRO {macro}, expected {DESIGN}")
    if size is None:
        fail(f"{path.name}: no SIZE")
    for name, pin in pins.items():
        if pin["direction"] is None:
            fail(f"{path.name}: pin {name} has no DIRECTION")
    return pins, size


# LIBERTY
LIBERTY_TOKEN = re.compile(r'(?P<space>[ \t\r]+)|(?P<newline>\n)|(?P<comment>/\*.*?\*/)|(?P<continued>\\\n)'
                           r'|(?P<string>"(?:[^"\\]|\\.)*")|(?P<punct>[{}():;,])|(?P<word>[^\s{}():;,"\\]+)',
                           re.S)


def liberty_tokens(text):
    line = 1
    position = 0
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            raise Unparsed(line, text[position:position + 40].split("\n")[0])
        kind = match.lastgroup
        value = match.group()
        if kind == "string":
            yield "word", value[1:-1], line
        elif kind in {"punct", "word", "newline"}:
            yield kind, value, line
        line += value.count("\n")
        position = match.end()
    yield "end", "", line


class Group:
    def __init__(self, kind, args, line):
        self.kind = kind
        self.args = args
        self.line = line
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(path):
    tokens = list(liberty_tokens(path.read_text()))
    position = 0

    def peek(skip_newlines=True):
        nonlocal position
        while skip_newlines and tokens[position][0] == "newline":
            position += 1
        return tokens[position]

    def take(kind=None, value=None, skip_newlines=True):
        nonlocal position
        token = peek(skip_newlines)
        if (kind and token[0] != kind) or (value is not None and token[1] != value):
            raise Unparsed(token[2], token[1] or "end of file")
        position += 1
        return token

    def statements(group, closing):
        while True:
            token = peek()
            if token[0] == "punct" and token[1] == closing == "}":
                take()
                return
            if token[0] == "end" and closing == "end":
                return
            name = take("word")
            following = take("punct")
            if following[1] == ":":
                value = take("word")[1]
                end = peek(skip_newlines=False)
                if end[0] == "punct" and end[1] == ";":
                    take()
                elif end[0] not in {"newline", "end"} and not (end[0] == "punct" and end[1] == "}"):
                    raise Unparsed(end[2], end[1])
                group.attributes[name[1]] = value
            elif following[1] == "(":
                args = []
                while peek()[1] != ")":
                    args.append(take("word")[1])
                    if peek()[1] == ",":
                        take()
                take("punct", ")")
                end = peek(skip_newlines=False)
                if end[0] == "punct" and end[1] == "{":
                    take()
                    child = Group(name[1], args, name[2])
                    group.groups.append(child)
                    statements(child, "}")
                elif end[0] == "punct" and end[1] == ";":
                    take()
                    group.complex.setdefault(name[1], []).append(args)
                elif end[0] == "newline":
                    group.complex.setdefault(name[1], []).append(args)
                else:
                    raise Unparsed(end[2], end[1])
            else:
                raise Unparsed(following[2], f"{name[1]} {following[1]}")

    root = Group("root", [], 1)
    statements(root, "end")
    libraries = root.children("library")
    if len(libraries) != 1:
        raise Unparsed(1, f"{len(libraries)} library groups")
    return libraries[0]


def table_values(group):
    values = []
    for args in group.complex.get("values", []):
        for arg in args:
            values.extend(float(value) for value in arg.replace("\\", "").split(",") if value.strip())
    return values


PG_TYPES = {"primary_power": "POWER", "primary_ground": "GROUND"}


def liberty_pins(path):
    library = parse_liberty(path)
    cells = [cell for cell in library.children("cell") if cell.args == [DESIGN]]
    if len(cells) != 1:
        fail(f"{path.name}: {len(cells)} cells named {DESIGN}")
        return None
    cell = cells[0]
    widths = {}
    for bus_type in library.children("type"):
        widths[bus_type.args[0]] = (int(bus_type.attributes["bit_from"]), int(bus_type.attributes["bit_to"]))
    pins = {}
    for pin in cell.children("pin"):
        pins[pin.args[0]] = pin
    for bus in cell.children("bus"):
        members = bus.children("pin")
        for pin in members:
            pin.attributes.setdefault("direction", bus.attributes.get("direction"))
            pins[pin.args[0]] = pin
        if not members:
            low, high = sorted(widths[bus.attributes["bus_type"]])
            for index in range(low, high + 1):
                member = Group("pin", [f"{bus.args[0]}[{index}]"], bus.line)
                member.attributes["direction"] = bus.attributes.get("direction")
                pins[member.args[0]] = member
    supplies = {}
    for pg_pin in cell.children("pg_pin"):
        supplies[pg_pin.args[0]] = PG_TYPES.get(pg_pin.attributes.get("pg_type"))
    return pins, supplies


def clocked_output_delays(path, pins):
    """Clock-to-output of every output at the smallest load, the later of its clocked arcs' rise and
    fall, or None where it has no clocked arc."""
    clocks = {name for name, pin in pins.items() if pin.attributes.get("clock") == "true"}
    delays = {}
    for name, pin in pins.items():
        if pin.attributes.get("direction") != "output":
            continue
        worst = None
        for timing in pin.children("timing"):
            if timing.attributes.get("timing_type") not in {"rising_edge", "falling_edge"}:
                continue
            if timing.attributes.get("related_pin") not in clocks:
                continue
            values = [table_values(table)[0] for kind in ("cell_rise", "cell_fall")
                      for table in timing.children(kind)]
            if values:
                worst = max(values + ([worst] if worst is not None else []))
        delays[name] = worst
    return clocks, delays


# NETLIST
VERILOG_TOKEN = re.compile(r"(?P<space>\s+)|(?P<comment>//[^\n]*|/\*.*?\*/)|(?P<escaped>\\\S+)"
                           r"|(?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)"
                           r"|(?P<name>[A-Za-z_][A-Za-z0-9_$]*)|(?P<punct>[()\[\]{},;.=:])", re.S)


def verilog_statements(text):
    line = 1
    position = 0
    statement = []
    while position < len(text):
        match = VERILOG_TOKEN.match(text, position)
        if not match:
            raise Unparsed(line, text[position:position + 40].split("\n")[0])
        kind = match.lastgroup
        value = match.group()
        if kind in {"escaped", "number", "name", "punct"}:
            if kind == "escaped":
                kind, value = "name", value[1:]
            statement.append((kind, value, line))
            if value == ";" or (kind == "name" and value == "endmodule" and len(statement) == 1):
                yield statement
                statement = []
        line += value.count("\n") if kind in {"space", "comment"} else 0
        position = match.end()
    if statement:
        raise Unparsed(statement[0][2], " ".join(token[1] for token in statement[:8]))


def expression_ok(tokens, punctuation):
    depth = 0
    for kind, value, _ in tokens:
        if kind != "punct":
            continue
        if value in "([{":
            depth += 1
        elif value in ")]}":
            depth -= 1
            if depth < 0:
                return False
        elif value not in punctuation:
            return False
    return depth == 0


def parse_netlist(path):
    modules = {}
    module = None
    unparsed = 0
    text = path.read_text()
    source = text.splitlines()
    for statement in verilog_statements(text):
        words = [token[1] for token in statement]
        kinds = [token[0] for token in statement]
        line = statement[0][2]
        try:
            if words[0] == "module":
                if module is not None or kinds[1] != "name" or words[2] != "(" or words[-2:] != [")", ";"]:
                    raise Unparsed(line, " ".join(words[:8]))
                header = [token for token in statement[3:-2] if token[1] != ","]
                if any(token[0] != "name" for token in header):
                    raise Unparsed(line, " ".join(words[:8]))
                module = {"name": words[1], "ports": {}, "header": {token[1] for token in header},
                          "declared": set()}
                modules[words[1]] = module
            elif module is None:
                raise Unparsed(line, " ".join(words[:8]))
            elif words == ["endmodule"]:
                if module["header"] != module["declared"]:
                    fail(f"{path.name}: module {module['name']} lists "
                         f"{sorted(module['header'] ^ module['declared'])[:5]} in its header or its "
                         "declarations only")
                module = None
            elif words[0] in {"input", "output", "inout", "wire"}:
                body = statement[1:-1]
                width = None
                if body and body[0][1] == "[":
                    if [token[1] for token in body[:5:2]] != ["[", ":", "]"]:
                        raise Unparsed(line, " ".join(words[:8]))
                    width = (int(body[1][1]), int(body[3][1]))
                    body = body[5:]
                names = [token for token in body if token[1] != ","]
                if not names or any(token[0] != "name" for token in names):
                    raise Unparsed(line, " ".join(words[:8]))
                if words[0] != "wire":
                    for token in names:
                        module["declared"].add(token[1])
                        if width is None:
                            module["ports"][token[1]] = words[0]
                        else:
                            low, high = sorted(width)
                            for index in range(low, high + 1):
                                module["ports"][f"{token[1]}[{index}]"] = words[0]
            elif words[0] == "assign":
                equals = words.index("=")
                left, right = statement[1:equals], statement[equals + 1:-1]
                if not left or not right or not expression_ok(left, {",", ":"}) \
                        or not expression_ok(right, {",", ":"}):
                    raise Unparsed(line, " ".join(words[:8]))
            elif kinds[0] == "name" and kinds[1] == "name" and words[2] == "(" and words[-2] == ")":
                if not expression_ok(statement[3:-2], {",", ":", "."}):
                    raise Unparsed(line, " ".join(words[:8]))
            else:
                raise Unparsed(line, " ".join(words[:8]))
        except (Unparsed, ValueError, IndexError):
            unparsed += 1
            if unparsed <= UNPARSED_SHOWN:
                fail(f"{path.name} line {line}: unparsed '{source[line - 1].strip()}'")
    if unparsed > UNPARSED_SHOWN:
        fail(f"{path.name}: {unparsed - UNPARSED_SHOWN} more unparsed statements")
    if module is not None:
        fail(f"{path.name}: module {module['name']} has no endmodule")
    if DESIGN not in modules:
        fail(f"{path.name}: no module {DESIGN}")
        return None
    return modules[DESIGN]["ports"]


# DEF
def read_die(path):
    units = None
    with path.open() as handle:
        for number, line in enumerate(handle, 1):
            words = line.replace("(", " ").replace(")", " ").replace(";", " ").split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[:1] == ["DIEAREA"]:
                if units is None:
                    fail(f"{path.name} line {number}: DIEAREA before UNITS")
                    return None
                values = [int(word) for word in words[1:]]
                xs, ys = values[0::2], values[1::2]
                return (max(xs) - min(xs)) / units, (max(ys) - min(ys)) / units
            elif words[:1] in (["COMPONENTS"], ["PINS"], ["NETS"]):
                break
    fail(f"{path.name}: no DIEAREA")
    return None


# GDS, SPEF, SDC
def check_gds(path):
    with path.open("rb") as handle, mmap.mmap(handle.fileno(), 0, access=mmap.ACCESS_READ) as data:
        if data[:4] != b"\x00\x06\x00\x02":
            fail(f"{path.name}: not a GDS stream")
            return
        name = DESIGN.encode()
        name += b"\0" * (len(name) % 2)
        if data.find(len(name + b"1234").to_bytes(2, "big") + b"\x06\x06" + name) < 0:
            fail(f"{path.name}: no cell {DESIGN}")


SPEF_HEADER = {"*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION", "*DESIGN_FLOW", "*DIVIDER",
               "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT"}


def check_spef(path):
    header = {}
    with path.open() as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("//"):
                continue
            if words[0] in {"*NAME_MAP", "*PORTS", "*POWER_NETS", "*GROUND_NETS", "*D_NET"}:
                break
            if words[0] not in SPEF_HEADER:
                fail(f"{path.name} line {number}: unparsed '{line.strip()}'")
                return None
            header[words[0]] = words[1:]
    if "*SPEF" not in header:
        fail(f"{path.name}: no *SPEF header")
    if header.get("*DESIGN") != [f'"{DESIGN}"']:
        fail(f"{path.name}: design {' '.join(header.get('*DESIGN', ['none']))}, expected \"{DESIGN}\"")
    if len(header.get("*C_UNIT", [])) != 2:
        fail(f"{path.name}: no *C_UNIT")
        return None
    return " ".join(header["*C_UNIT"])


SDC_COMMANDS = {
    "create_clock", "create_generated_clock", "current_design", "group_path", "set_case_analysis",
    "set_clock_gating_check", "set_clock_groups", "set_clock_latency", "set_clock_sense", "set_clock_transition",
    "set_clock_uncertainty", "set_data_check", "set_disable_timing", "set_drive", "set_driving_cell",
    "set_false_path", "set_fanout_load", "set_ideal_latency", "set_ideal_network", "set_ideal_transition",
    "set_input_delay", "set_input_transition", "set_load", "set_logic_dc", "set_logic_one", "set_logic_zero",
    "set_max_area", "set_max_capacitance", "set_max_delay", "set_max_fanout", "set_max_time_borrow",
    "set_max_transition", "set_min_delay", "set_min_pulse_width", "set_multicycle_path", "set_operating_conditions",
    "set_output_delay", "set_port_fanout_number", "set_propagated_clock", "set_resistance", "set_sense",
    "set_timing_derate", "set_units", "set_wire_load_min_block_size", "set_wire_load_mode", "set_wire_load_model",
    "set_wire_load_selection_group",
}


def check_sdc(path, clocks):
    created = set()
    unparsed = 0
    command = ""
    start = 0
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not command:
            start = number
        command += line.rstrip("\\") + " "
        if line.endswith("\\"):
            continue
        words = command.split()
        command = ""
        if not words or words[0].startswith("#"):
            continue
        if words[0] not in SDC_COMMANDS:
            unparsed += 1
            if unparsed <= UNPARSED_SHOWN:
                fail(f"{path.name} line {start}: unparsed '{' '.join(words)[:80]}'")
            continue
        port = re.search(r"\[get_ports \{?([^\s{}\]]+)\}?\]", " ".join(words))
        if words[0] == "create_clock" and port:
            created.add(port.group(1))
    if unparsed > UNPARSED_SHOWN:
        fail(f"{path.name}: {unparsed - UNPARSED_SHOWN} more unparsed commands")
    for clock in sorted(clocks - created):
        fail(f"{path.name}: no create_clock on {clock}")


# PINS
def compare_pins(reference_name, reference, name, pins, kind="pin"):
    for pin in sorted(set(reference) - set(pins)):
        fail(f"{kind} {pin}: in {reference_name}, missing from {name}")
    for pin in sorted(set(pins) - set(reference)):
        fail(f"{kind} {pin}: in {name}, not in {reference_name}")
    for pin in sorted(set(reference) & set(pins)):
        if reference[pin] != pins[pin]:
            fail(f"{kind} {pin}: {reference[pin]} in {reference_name}, {pins[pin]} in {name}")


def guarded(path, check):
    """Runs one view's check. Parse failures are the view's fault; anything else stops the script."""
    if not readable(path):
        return None
    try:
        return check(path)
    except Unparsed as problem:
        fail(f"{path.name} {problem}")
    except UnicodeDecodeError:
        fail(f"{path.name}: not a text file")
    except (KeyError, ValueError, IndexError) as problem:
        fail(f"{path.name}: malformed ({type(problem).__name__} {problem})")
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("views", type=pathlib.Path)
    parser.add_argument("def_file", type=pathlib.Path)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    args = parser.parse_args()
    views = args.views

    guarded(views / f"{DESIGN}.gds", check_gds)
    ports = guarded(views / f"{DESIGN}.v", parse_netlist)
    lef = guarded(views / f"{DESIGN}.lef", parse_lef)
    die = guarded(args.def_file, read_die)

    # LEF AGAINST NETLIST AND DIE
    supplies = None
    if lef is not None:
        lef_pins, size = lef
        supplies = {name: pin["use"] for name, pin in lef_pins.items() if pin["use"] in {"POWER", "GROUND"}}
        if sorted(supplies.values()) != ["GROUND", "POWER"]:
            fail(f"{DESIGN}.lef: supply pins {supplies or 'none'}, expected one POWER and one GROUND")
        signals = {name: pin["direction"].lower() for name, pin in lef_pins.items()
                   if name not in supplies and pin["direction"]}
        if ports is not None:
            compare_pins(f"{DESIGN}.v", ports, f"{DESIGN}.lef", signals)
        if size is not None and die is not None:
            if abs(size[0] - die[0]) > SIZE_TOLERANCE or abs(size[1] - die[1]) > SIZE_TOLERANCE:
                fail(f"{DESIGN}.lef: SIZE {size[0]:.3f} BY {size[1]:.3f} um, die in {args.def_file.name} "
                     f"{die[0]:.3f} BY {die[1]:.3f} um")

    # LIBERTY BY CORNER
    clocks = set()
    outputs = {}
    for corner in args.corners:
        name = f"{DESIGN}_{corner}.lib"
        liberty = guarded(views / name, liberty_pins)
        if liberty is None:
            continue
        pins, pg_pins = liberty
        if supplies is not None:
            compare_pins(f"{DESIGN}.lef", supplies, name, pg_pins, "supply")
        if ports is not None:
            compare_pins(f"{DESIGN}.v", ports, name, {pin: group.attributes.get("direction")
                                                      for pin, group in pins.items()})
        corner_clocks, delays = clocked_output_delays(views / name, pins)
        if not corner_clocks:
            fail(f"{name}: no clock pin")
        clocks |= corner_clocks
        for pin in sorted(delays):
            if delays[pin] is None:
                fail(f"{name}: no clocked arc to {pin}")
        outputs[corner] = delays

    # A model made with both corners loaded takes the slow corner's arrival for the fast one too, and
    # only the last stage's load slope differs. A true fast model is far below the slow one.
    if "slow" in outputs and "fast" in outputs:
        for pin, fast in sorted(outputs["fast"].items()):
            slow = outputs["slow"].get(pin)
            if fast is not None and slow is not None and fast > FAST_RATIO_MAX * slow:
                fail(f"{DESIGN}_fast.lib: clock-to-output of {pin} {fast:.3f} ns, over {FAST_RATIO_MAX} "
                     f"times {DESIGN}_slow.lib's {slow:.3f} ns")

    # PARASITICS AND CONSTRAINTS
    units = {}
    for corner in args.corners:
        units[corner] = guarded(views / f"{DESIGN}_{corner}.spef", check_spef)
    for mode in args.modes:
        guarded(views / f"{DESIGN}_{mode}.sdc", lambda path: check_sdc(path, clocks))

    if failures:
        print(f"FAIL check-views: {len(failures)} faults in {views}")
        return 1
    names = [f"{DESIGN}.v", f"{DESIGN}.lef"] + [f"{DESIGN}_{corner}.lib" for corner in args.corners]
    print(f"PASS check-views: {len(ports)} ports alike in {', '.join(names[:-1])} and {names[-1]}; "
          f"clocked arcs to every output; outline {die[0]:.3f} x {die[1]:.3f} um; SPEF units "
          f"{', '.join(f'{corner} {unit}' for corner, unit in units.items())}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:  # a crash must never read as a pass
        print(f"FAIL check_views: internal error: {type(error).__name__}: {error}")
        sys.exit(2)
