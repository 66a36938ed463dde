#!/usr/bin/env python3
"""Summary of the hand-off views"""

import argparse
import os
import re
import sys
import textwrap
from collections import Counter
from pathlib import Path

LEVELS = ("coati_matcher", "coati_sme")
CORNERS = ("SS", "TT", "FF")
MODES = ("func", "scan_shift")
PARTITION = "coati_matcher"
PARTITION_COPIES = 4
STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
VIA_CELL = re.compile(r"^via", re.IGNORECASE)
SDC_COUNTED = ("set_input_delay", "set_output_delay", "set_case_analysis",
               "set_false_path", "set_multicycle_path", "set_max_delay")


class ViewError(Exception):
    pass


def load_klayout():
    try:
        import klayout.db
        return klayout.db
    except ImportError:
        pass

    # Run again under the flow's Python, which has the module, once only.
    python = os.environ.get("PYTHON_EXE")
    if python and not os.environ.get("HANDOFF_SUMMARY_RETRY"):
        print(f"handoff summary: klayout.db is missing in {sys.executable}, running again with {python}",
              flush=True)
        environment = dict(os.environ, HANDOFF_SUMMARY_RETRY="1")
        try:
            os.execvpe(python, [python, os.path.abspath(__file__)] + sys.argv[1:], environment)
        except OSError as error:
            sys.exit(f"handoff summary: cannot run {python}: {error}")
    where = f"with PYTHON_EXE={python}" if python else "and PYTHON_EXE is not set"
    sys.exit(f"handoff summary: the klayout Python module cannot be imported in {sys.executable} {where}")


def read_text(path):
    if not path.is_file():
        raise ViewError(f"{path} is missing")
    try:
        return path.read_text()
    except (OSError, UnicodeDecodeError) as error:
        raise ViewError(f"{path} cannot be read: {error}")


def listing(names, limit=8):
    names = sorted(names)
    shown = ", ".join(names[:limit])
    if len(names) > limit:
        shown += f" and {len(names) - limit} more"
    return shown


def number(value, path, field):
    try:
        return float(value)
    except (TypeError, ValueError):
        raise ViewError(f"{path.name}: {field} is not a number ({value!r})")


def plural(count, word):
    return f"{count} {word}" if count == 1 else f"{count} {word}s"


def decimal(value):
    return f"{value:.4f}".rstrip("0").rstrip(".")


# LEF

class Tokens:
    def __init__(self, words, path):
        self.words = words
        self.position = 0
        self.path = path

    def next(self, context):
        if self.position >= len(self.words):
            raise ViewError(f"{self.path.name} ends inside {context}")
        word = self.words[self.position]
        self.position += 1
        return word

    def done(self):
        return self.position >= len(self.words)

    def statement(self, context):
        words = []
        while True:
            word = self.next(context)
            if word == ";":
                return words
            words.append(word)


def read_lef(path):
    text = re.sub(r"#[^\n]*", " ", read_text(path))
    tokens = Tokens(re.findall(r'"[^"]*"|;|[^\s;]+', text), path)
    macros = []
    while not tokens.done():
        word = tokens.next("the library")
        if word == "MACRO":
            macros.append(read_macro(tokens))
        elif word in ("UNITS", "PROPERTYDEFINITIONS"):
            while tokens.next(word) != "END" or tokens.next(word) != word:
                pass
        elif word == "END":
            name = tokens.next("END")
            if name != "LIBRARY":
                raise ViewError(f"{path.name}: unexpected END {name} outside a macro")
        else:
            tokens.statement(word)
    if len(macros) != 1:
        raise ViewError(f"{path.name} holds {len(macros)} macros, expected one")
    return macros[0]


def read_macro(tokens):
    name = tokens.next("MACRO")
    macro = {"name": name, "class": None, "size": None, "pins": [], "obstructions": set()}
    context = f"MACRO {name}"
    while True:
        word = tokens.next(context)
        if word == "END":
            closing = tokens.next(context)
            if closing != name:
                raise ViewError(f"{tokens.path.name}: MACRO {name} closed as END {closing}")
            break
        if word == "CLASS":
            macro["class"] = " ".join(tokens.statement(context))
        elif word == "SIZE":
            size = tokens.statement(context)
            if len(size) != 3 or size[1] != "BY":
                raise ViewError(f"{tokens.path.name}: unreadable SIZE {' '.join(size)}")
            macro["size"] = (size[0], size[2])
            for value in (size[0], size[2]):
                number(value, tokens.path, "SIZE")
        elif word == "PIN":
            macro["pins"].append(read_pin(tokens))
        elif word == "OBS":
            macro["obstructions"] |= read_layers(tokens, f"OBS of {name}")
        else:
            tokens.statement(context)
    for field in ("class", "size"):
        if macro[field] is None:
            raise ViewError(f"{tokens.path.name}: MACRO {name} has no {field.upper()}")
    if not macro["pins"]:
        raise ViewError(f"{tokens.path.name}: MACRO {name} has no PIN")
    if not macro["obstructions"]:
        raise ViewError(f"{tokens.path.name}: MACRO {name} has no OBS layers")
    return macro


def read_pin(tokens):
    name = tokens.next("PIN")
    pin = {"name": name, "direction": None, "use": "SIGNAL", "layers": set()}
    context = f"PIN {name}"
    while True:
        word = tokens.next(context)
        if word == "END":
            closing = tokens.next(context)
            if closing != name:
                raise ViewError(f"{tokens.path.name}: PIN {name} closed as END {closing}")
            break
        if word == "DIRECTION":
            pin["direction"] = tokens.statement(context)[0].lower()
        elif word == "USE":
            pin["use"] = tokens.statement(context)[0].upper()
        elif word == "PORT":
            pin["layers"] |= read_layers(tokens, f"PORT of {name}")
        else:
            tokens.statement(context)
    if not pin["layers"]:
        raise ViewError(f"{tokens.path.name}: PIN {name} has no shapes")
    if pin["direction"] is None:
        raise ViewError(f"{tokens.path.name}: PIN {name} has no DIRECTION")
    return pin


def read_layers(tokens, context):
    layers = set()
    while True:
        word = tokens.next(context)
        if word == "END":
            return layers
        if word == "LAYER":
            layers.add(tokens.next(context))
        tokens.statement(context)


# Liberty

LIBERTY_TOKEN = re.compile(
    r'(?P<space>[ \t\r\f]+|\\\r?\n|/\*.*?\*/)'
    r'|(?P<newline>\n)'
    r'|(?P<string>"(?:[^"\\]|\\.)*")'
    r'|(?P<punctuation>[(){}:;,])'
    r'|(?P<word>[^\s(){}:;,"\\]+)', re.S)


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def title(self):
        return f"{self.kind}({', '.join(self.arguments)})"

    def each(self, kind):
        return [group for group in self.groups if group.kind == kind]


class LibertyReader:
    def __init__(self, path):
        self.path = path
        self.tokens = []
        text = read_text(path)
        position, line = 0, 1
        while position < len(text):
            match = LIBERTY_TOKEN.match(text, position)
            if not match:
                raise ViewError(f"{path.name} line {line}: unreadable text {text[position:position + 20]!r}")
            kind = match.lastgroup
            if kind != "space":
                value = match.group()
                if kind == "string":
                    value = value[1:-1]
                self.tokens.append((kind, value, line))
            line += match.group().count("\n")
            position = match.end()
        self.position = 0
        self.trail = []

    def peek(self, newlines=False):
        while self.position < len(self.tokens):
            token = self.tokens[self.position]
            if newlines or token[0] != "newline":
                return token
            self.position += 1
        inside = " > ".join(self.trail) or "the top level"
        raise ViewError(f"{self.path.name} ends inside {inside}")

    def take(self, newlines=False):
        token = self.peek(newlines)
        self.position += 1
        return token

    def fail(self, token, message):
        raise ViewError(f"{self.path.name} line {token[2]}: {message}")

    def read(self):
        root = Group("file", [])
        while True:
            while self.position < len(self.tokens) and self.tokens[self.position][0] == "newline":
                self.position += 1
            if self.position >= len(self.tokens):
                return root
            self.statement(root)

    def body(self, group):
        self.trail.append(group.title())
        while True:
            token = self.peek()
            if token[1] == "}" and token[0] == "punctuation":
                self.position += 1
                self.trail.pop()
                return
            if token[1] == ";" and token[0] == "punctuation":
                self.position += 1
                continue
            self.statement(group)

    def statement(self, group):
        name = self.take()
        if name[0] not in ("word", "string"):
            self.fail(name, f"unexpected {name[1]!r}")
        mark = self.take()
        if mark[1] == ":":
            values = []
            while True:
                token = self.peek(newlines=True)
                if token[0] == "newline" or token[1] == ";":
                    self.position += 1
                    break
                if token[1] == "}":
                    break
                values.append(token[1])
                self.position += 1
            if not values:
                self.fail(name, f"{name[1]} has no value")
            group.attributes.setdefault(name[1], []).append(" ".join(values))
        elif mark[1] == "(":
            arguments = []
            while True:
                token = self.take()
                if token[1] == ")":
                    break
                if token[0] == "punctuation" and token[1] != ",":
                    self.fail(token, f"unexpected {token[1]!r} in {name[1]}(...)")
                if token[1] != ",":
                    arguments.append(token[1])
            following = self.peek(newlines=True)
            if following[1] == "{":
                self.position += 1
                child = Group(name[1], arguments)
                group.groups.append(child)
                self.body(child)
            else:
                group.attributes.setdefault(name[1], []).append(" ".join(arguments))
        else:
            self.fail(mark, f"expected ':' or '(' after {name[1]}")


def read_liberty(path):
    root = LibertyReader(path).read()
    libraries = root.each("library")
    if len(libraries) != 1 or len(root.groups) != 1:
        raise ViewError(f"{path.name} holds {len(libraries)} library groups, expected one")
    library = libraries[0]

    def single(group, name, required=True):
        values = group.attributes.get(name)
        if not values:
            if required:
                raise ViewError(f"{path.name}: {group.title()} has no {name}")
            return None
        if len(values) > 1:
            raise ViewError(f"{path.name}: {group.title()} gives {name} {len(values)} times")
        return values[0]

    cells = library.each("cell")
    if len(cells) != 1:
        raise ViewError(f"{path.name} holds {len(cells)} cells, expected one")
    cell = cells[0]
    result = {
        "library": library.arguments[0] if library.arguments else None,
        "time_unit": single(library, "time_unit"),
        "voltage_unit": single(library, "voltage_unit"),
        "nom_voltage": single(library, "nom_voltage", required=False),
        "nom_temperature": single(library, "nom_temperature", required=False),
        "conditions": [group.arguments[0] for group in library.each("operating_conditions")],
        "default_conditions": single(library, "default_operating_conditions", required=False),
        "cell": cell.arguments[0] if cell.arguments else None,
        "area": single(cell, "area"),
        "pins": {},
        "clocks": [],
        "pg_pins": [group.arguments[0] for group in cell.each("pg_pin")],
        "arcs": Counter(),
    }
    if not result["library"] or not result["cell"]:
        raise ViewError(f"{path.name}: the library or cell group has no name")
    number(result["area"], path, "area")
    for field in ("nom_voltage", "nom_temperature"):
        if result[field] is not None:
            number(result[field], path, field)

    # collect pins, with bus members taking the bus's direction
    def add_pin(group, inherited):
        direction = single(group, "direction", required=False) or inherited
        if direction is None:
            raise ViewError(f"{path.name}: {group.title()} has no direction")
        arcs = Counter(single(timing, "timing_type", required=False) or "combinational"
                       for timing in group.each("timing"))
        for name in group.arguments:
            if name in result["pins"]:
                raise ViewError(f"{path.name}: pin {name} appears twice")
            result["pins"][name] = direction
            if single(group, "clock", required=False) == "true":
                result["clocks"].append(name)
        result["arcs"].update(arcs)

    for group in cell.groups:
        if group.kind == "pin":
            add_pin(group, None)
        elif group.kind in ("bus", "bundle"):
            members = group.each("pin")
            if not members:
                raise ViewError(f"{path.name}: {group.title()} lists no member pins")
            for member in members:
                add_pin(member, single(group, "direction", required=False))
            result["arcs"].update(single(timing, "timing_type", required=False) or "combinational"
                                  for timing in group.each("timing"))
    if not result["pins"]:
        raise ViewError(f"{path.name}: cell {result['cell']} has no pins")
    if not result["arcs"]:
        raise ViewError(f"{path.name}: cell {result['cell']} has no timing arcs")
    return result


# Verilog netlist

VERILOG_TOKEN = re.compile(
    r"\\\S+|//[^\n]*|/\*.*?\*/|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\"[^\"]*\"|\S",
    re.S)
BEHAVIOURAL = {"always", "initial", "generate", "function", "task", "specify", "module"}
DECLARATIONS = {"wire", "reg", "tri", "supply0", "supply1", "assign", "parameter", "localparam",
                "specparam", "integer", "genvar"}


def statements(tokens, start, path):
    depth = 0
    current = []
    index = start
    while index < len(tokens):
        token = tokens[index]
        index += 1
        if token in "([{" and len(token) == 1:
            depth += 1
        elif token in ")]}" and len(token) == 1:
            depth -= 1
        if depth == 0 and not current and token == "endmodule":
            return index
        if depth == 0 and token == ";":
            yield current
            current = []
        else:
            current.append(token)
    raise ViewError(f"{path.name} ends inside a module")


def read_netlist(path, level):
    tokens = [token for token in VERILOG_TOKEN.findall(read_text(path)) if not token.startswith(("//", "/*"))]
    modules = []
    index = 0
    while index < len(tokens):
        if tokens[index] != "module":
            index += 1
            continue
        name = tokens[index + 1].lstrip("\\")
        module = {"name": name, "ports": [], "widths": {}, "directions": {}, "instances": Counter()}
        modules.append(module)
        walker = statements(tokens, index + 2, path)
        header = next(walker)
        module["ports"] = [token.lstrip("\\") for token in header
                           if token not in ("(", ")", ",", "#", "input", "output", "inout", "wire")]
        try:
            while True:
                read_statement(next(walker), module, path)
        except StopIteration as stop:
            index = stop.value

    found = [module for module in modules if module["name"] == level]
    if not found:
        raise ViewError(f"{path.name} defines no module {level} (found {listing(m['name'] for m in modules)})")
    module = found[0]
    missing = [port for port in module["ports"] if port not in module["directions"]]
    if missing:
        raise ViewError(f"{path.name}: ports without a direction: {listing(missing)}")
    if not module["instances"]:
        raise ViewError(f"{path.name}: module {level} has no instances")
    return module


def read_statement(statement, module, path):
    if not statement:
        return
    head = statement[0]
    if head in ("input", "output", "inout"):
        words = [word for word in statement[1:] if word not in ("wire", "reg", "signed")]
        width = 1
        if words and words[0] == "[":
            try:
                close = words.index("]")
                high, low = int(words[1]), int(words[3])
            except (ValueError, IndexError):
                raise ViewError(f"{path.name}: unreadable range in {' '.join(statement)[:80]}")
            width = (high, low)
            words = words[close + 1:]
        for word in words:
            if word != ",":
                name = word.lstrip("\\")
                module["directions"][name] = head
                module["widths"][name] = width
        return
    if head in DECLARATIONS:
        return
    if head in BEHAVIOURAL or not re.match(r"\\?[A-Za-z_]", head):
        raise ViewError(f"{path.name}: unexpected statement {' '.join(statement)[:80]}")
    module["instances"][head.lstrip("\\")] += 1


def port_bits(module):
    bits = {}
    for port in module["ports"]:
        width = module["widths"][port]
        if width == 1:
            bits[port] = module["directions"][port]
        else:
            high, low = width
            step = 1 if high >= low else -1
            for bit in range(low, high + step, step):
                bits[f"{port}[{bit}]"] = module["directions"][port]
    return bits


# SPEF

SPEF_SECTIONS = (b"*NAME_MAP", b"*PORTS", b"*POWER_NETS", b"*GROUND_NETS", b"*DEFINE", b"*PDEFINE",
                 b"*VARIATION_PARAMETERS")
SPEF_REQUIRED = ("*SPEF", "*DESIGN", "*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT")


def read_spef(path):
    if not path.is_file():
        raise ViewError(f"{path} is missing")
    header = {}
    section = b"header"
    ports = nets = ends = 0
    with open(path, "rb") as handle:
        for line in handle:
            if line.startswith(b"*D_NET"):
                nets += 1
                section = b"nets"
            elif line.startswith(b"*END"):
                ends += 1
            elif section == b"header":
                if line.startswith(SPEF_SECTIONS):
                    section = line.split()[0]
                elif line.startswith(b"*"):
                    keyword, _, value = line.decode(errors="replace").strip().partition(" ")
                    header[keyword] = value.strip()
            elif section == b"*PORTS" and line.strip():
                ports += 1
            elif section != b"nets" and line.startswith(SPEF_SECTIONS):
                section = line.split()[0]
    missing = [keyword for keyword in SPEF_REQUIRED if not header.get(keyword)]
    if missing:
        raise ViewError(f"{path.name}: header lacks {', '.join(missing)}")
    if nets == 0:
        raise ViewError(f"{path.name} holds no *D_NET")
    if nets != ends:
        raise ViewError(f"{path.name} holds {nets} *D_NET but {ends} *END, so it is cut short")
    return {"header": header, "design": header["*DESIGN"].strip('"'), "ports": ports, "nets": nets}


# SDC

def read_sdc(path):
    text = re.sub(r"\\\r?\n", " ", read_text(path))
    commands = [line.strip() for line in text.splitlines()
                if line.strip() and not line.strip().startswith("#")]
    if not commands:
        raise ViewError(f"{path.name} holds no commands")
    counts = Counter()
    clocks = []
    design = None
    time_unit = None
    for command in commands:
        if command.count("[") != command.count("]") or command.count("{") != command.count("}"):
            raise ViewError(f"{path.name}: unbalanced brackets in {command[:80]}")
        words = command.split()
        counts[words[0]] += 1
        if words[0] == "current_design":
            design = words[1] if len(words) > 1 else None
        elif words[0] == "set_units":
            unit = re.search(r"-time\s+(\S+)", command)
            if unit:
                time_unit = unit.group(1)
        elif words[0] in ("create_clock", "create_generated_clock"):
            name = re.search(r"-name\s+\{?([^\s}]+)", command)
            if not name:
                raise ViewError(f"{path.name}: clock without -name in {command[:80]}")
            if words[0] == "create_clock":
                period = re.search(r"-period\s+(\S+)", command)
                if not period:
                    raise ViewError(f"{path.name}: clock {name.group(1)} has no -period")
                clocks.append((name.group(1), number(period.group(1), path, "period"), None))
            else:
                source = re.search(r"-source\s+(\[[^\]]*\]|\S+)", command)
                ratio = re.search(r"-(divide_by|multiply_by)\s+(\d+)", command)
                if not source or not ratio:
                    raise ViewError(f"{path.name}: generated clock {name.group(1)} has no -source or ratio")
                clocks.append((name.group(1), None, f"{ratio.group(1).replace('_', ' ')} {ratio.group(2)}"))
    if design is None:
        raise ViewError(f"{path.name} has no current_design")
    if not clocks:
        raise ViewError(f"{path.name} defines no clock")
    return {"design": design, "counts": counts, "clocks": clocks, "time_unit": time_unit,
            "commands": len(commands)}


# GDS

def read_gds(path, database):
    if not path.is_file():
        raise ViewError(f"{path} is missing")
    layout = database.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise ViewError(f"{path.name} cannot be read: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ViewError(f"{path.name} has {len(tops)} top cells ({listing(cell.name for cell in tops)})")
    top = tops[0]
    box = top.dbbox()
    if box.empty():
        raise ViewError(f"{path.name}: top cell {top.name} is empty")
    children = Counter()
    sizes = {}
    for instance in top.each_inst():
        cell = layout.cell(instance.cell_index)
        children[cell.name] += instance.size()
        child = cell.dbbox()
        sizes[cell.name] = "no shapes" if child.empty() else f"{decimal(child.width())} x {decimal(child.height())}"
    result = {
        "top": top.name,
        "box": (box.left, box.bottom, box.right, box.top),
        "standard": sum(count for name, count in children.items() if STANDARD_CELL.search(name)),
        "vias": sum(count for name, count in children.items() if VIA_CELL.match(name)),
        "others": {name: count for name, count in children.items()
                   if not STANDARD_CELL.search(name) and not VIA_CELL.match(name)},
        "sizes": sizes,
    }
    layout._destroy()
    return result


# one level

def summarize_level(folder, level, database, problems):
    views = {}

    def attempt(key, label, reader, *arguments):
        try:
            views[key] = reader(*arguments)
            return True
        except ViewError as error:
            problems.append(f"{level} {label}: {error}")
            print(f"FAIL {level} {label}: {error}", flush=True)
            return False

    def check(label, condition, message):
        if not condition:
            problems.append(f"{level} {label}: {message}")
            print(f"FAIL {level} {label}: {message}", flush=True)
        return condition

    def same_level(label, name):
        return check(label, name == level, f"names {name}, not {level}")

    # read the abstract
    if attempt("lef", "LEF", read_lef, folder / f"{level}.lef"):
        lef = views["lef"]
        uses = Counter(pin["use"] for pin in lef["pins"])
        lef["signal"] = {pin["name"]: pin["direction"] for pin in lef["pins"]
                         if pin["use"] not in ("POWER", "GROUND")}
        lef["supply"] = {pin["name"] for pin in lef["pins"] if pin["use"] in ("POWER", "GROUND")}
        lef["counts"] = (len(lef["signal"]), uses["POWER"], uses["GROUND"])
        lef["signal_layers"] = sorted(set().union(*(pin["layers"] for pin in lef["pins"]
                                                    if pin["name"] in lef["signal"])))
        lef["supply_layers"] = sorted(set().union(*(pin["layers"] for pin in lef["pins"]
                                                    if pin["name"] in lef["supply"])))
        print(f"{level} LEF: macro {lef['name']} {lef['class']} {lef['size'][0]} x {lef['size'][1]} um, "
              f"{len(lef['pins'])} pins ({lef['counts'][0]} signal, {lef['counts'][1]} power, "
              f"{lef['counts'][2]} ground), signal pins on {' '.join(lef['signal_layers'])}, "
              f"supply pins on {' '.join(lef['supply_layers'])}, "
              f"obstructions on {' '.join(sorted(lef['obstructions']))}", flush=True)
        same_level("LEF", lef["name"])
        check("LEF", lef["counts"][1] and lef["counts"][2], "has no power or no ground pin")

    # read the timing models
    for corner in CORNERS:
        key = f"lib_{corner}"
        if not attempt(key, f"Liberty {corner}", read_liberty, folder / f"{level}_{corner}.lib"):
            continue
        lib = views[key]
        directions = Counter(lib["pins"].values())
        print(f"{level} Liberty {corner}: library {lib['library']}, "
              f"conditions {', '.join(lib['conditions']) or 'none'}, nom_voltage {lib['nom_voltage']}, "
              f"nom_temperature {lib['nom_temperature']}, area {lib['area']}, {len(lib['pins'])} pins "
              f"({directions['input']} input, {directions['output']} output, {directions['inout']} inout), "
              f"clocks {' '.join(lib['clocks']) or 'none'}, {sum(lib['arcs'].values())} timing arcs", flush=True)
        same_level(f"Liberty {corner}", lib["cell"])
        check(f"Liberty {corner}", lib["library"] == f"{level}_{corner}",
              f"library is named {lib['library']}, not {level}_{corner}")

    # compare the pin lists of the corners and the abstract
    libraries = [corner for corner in CORNERS if f"lib_{corner}" in views]
    earlier = len(problems)
    for corner in libraries[1:]:
        reference, other = views[f"lib_{libraries[0]}"], views[f"lib_{corner}"]
        compare_pins(level, f"Liberty {corner}", other["pins"], f"{level}_{corner}.lib",
                     reference["pins"], f"{level}_{libraries[0]}.lib", problems)
        check(f"Liberty {corner}", other["time_unit"] == reference["time_unit"],
              f"time_unit {other['time_unit']} differs from {reference['time_unit']} at {libraries[0]}")
    # Take the abstract's supply pins out before comparing, since the timing
    # models list them as plain pins.
    if "lef" in views:
        for corner in libraries:
            lib = views[f"lib_{corner}"]
            lib["supply"] = sorted(set(lib["pins"]) & views["lef"]["supply"] | set(lib["pg_pins"]))
            lib["signal"] = {name: direction for name, direction in lib["pins"].items()
                             if name not in views["lef"]["supply"]}
            compare_pins(level, f"Liberty {corner}", lib["signal"], f"{level}_{corner}.lib",
                         views["lef"]["signal"], f"the signal pins of {level}.lef", problems)
        if len(libraries) == len(CORNERS) and len(problems) == earlier:
            print(f"{level} pins: the three Liberty views and the LEF agree on "
                  f"{len(views['lef']['signal'])} signal pins", flush=True)

    # read the netlist
    if attempt("netlist", "netlist", read_netlist, folder / f"{level}.v", level):
        netlist = views["netlist"]
        netlist["bits"] = port_bits(netlist)
        netlist["standard"] = sum(count for name, count in netlist["instances"].items()
                                  if STANDARD_CELL.search(name))
        netlist["others"] = {name: count for name, count in netlist["instances"].items()
                             if not STANDARD_CELL.search(name)}
        others = ", ".join(f"{name} {count}" for name, count in sorted(netlist["others"].items()))
        print(f"{level} netlist: module {netlist['name']}, {len(netlist['ports'])} ports "
              f"({len(netlist['bits'])} bits), {sum(netlist['instances'].values())} instances "
              f"({netlist['standard']} standard cells; {others or 'no others'})", flush=True)
        if "lef" in views:
            compare_pins(level, "netlist", netlist["bits"], f"{level}.v",
                         views["lef"]["signal"], f"the signal pins of {level}.lef", problems)
        if level != PARTITION:
            copies = netlist["instances"].get(PARTITION, 0)
            check("netlist", copies == PARTITION_COPIES,
                  f"instantiates {PARTITION} {copies} times, expected {PARTITION_COPIES}")

    # read the parasitics
    if attempt("spef", "SPEF", read_spef, folder / f"{level}.spef"):
        spef = views["spef"]
        header = spef["header"]
        print(f"{level} SPEF: design {spef['design']}, units {header['*T_UNIT']} {header['*C_UNIT']} "
              f"{header['*R_UNIT']} {header['*L_UNIT']}, {spef['ports']} ports, {spef['nets']} *D_NET", flush=True)
        same_level("SPEF", spef["design"])

    # read the constraints
    for mode in MODES:
        key = f"sdc_{mode}"
        if not attempt(key, f"SDC {mode}", read_sdc, folder / f"{level}_{mode}.sdc"):
            continue
        sdc = views[key]
        # Take the Liberty time unit when the file sets none, since write_sdc
        # writes times in the timer's unit without saying which.
        unit = sdc["time_unit"]
        if unit is None and libraries:
            unit = views[f"lib_{libraries[0]}"]["time_unit"]
            sdc["unit_source"] = "liberty"
        sdc["unit"] = re.sub(r"^1(?=[a-zA-Z])", "", unit) if unit else None
        check(f"SDC {mode}", sdc["unit"] is not None, "has no set_units and no Liberty time unit was read")
        sdc["clock_text"] = ", ".join(clock_text(clock, sdc["unit"]) for clock in sdc["clocks"])
        counted = ", ".join(f"{sdc['counts'][name]} {name}" for name in SDC_COUNTED)
        print(f"{level} SDC {mode}: clocks {sdc['clock_text']}; {counted}", flush=True)
        check(f"SDC {mode}", sdc["design"] == level, f"current_design is {sdc['design']}, not {level}")

    # read the layout
    if attempt("gds", "GDS", read_gds, folder / f"{level}.gds", database):
        gds = views["gds"]
        others = ", ".join(f"{name} {count} ({gds['sizes'][name]})" for name, count in sorted(gds["others"].items()))
        print(f"{level} GDS: top cell {gds['top']}, box {', '.join(decimal(value) for value in gds['box'])} um, "
              f"{gds['standard']} standard cells, {gds['vias']} vias, other children: {others or 'none'}",
              flush=True)
        same_level("GDS", gds["top"])
        if "netlist" in views:
            missing = {name: count for name, count in views["netlist"]["others"].items()
                       if gds["others"].get(name) != count}
            extra = {name: count for name, count in gds["others"].items()
                     if name not in views["netlist"]["others"]}
            check("GDS", not missing and not extra,
                  "direct children differ from the netlist's other instances: "
                  + "; ".join([f"{name} {gds['others'].get(name, 0)} in GDS, {count} in netlist"
                               for name, count in sorted(missing.items())]
                              + [f"{name} {count} in GDS, none in netlist" for name, count in sorted(extra.items())]))
    return views


def compare_pins(level, label, pins, name, reference, reference_name, problems):
    missing = set(reference) - set(pins)
    extra = set(pins) - set(reference)
    turned = [pin for pin in set(pins) & set(reference) if pins[pin] != reference[pin]]
    messages = []
    if missing:
        messages.append(f"{name} lacks {plural(len(missing), 'pin')} of {reference_name}: {listing(missing)}")
    if extra:
        messages.append(f"{name} has {plural(len(extra), 'pin')} that {reference_name} lacks: {listing(extra)}")
    if turned:
        messages.append(f"{name} gives {plural(len(turned), 'pin')} another direction than {reference_name}: "
                        + listing(f"{pin} {pins[pin]}/{reference[pin]}" for pin in turned))
    for message in messages:
        problems.append(f"{level} {label}: {message}")
        print(f"FAIL {level} {label}: {message}", flush=True)


def clock_text(clock, unit):
    name, period, generated = clock
    if generated:
        return f"{name} ({generated})"
    return f"{name} {decimal(period)} {unit}"


# record

def table(header, rows):
    cells = [header] + rows
    for row in cells:
        for value in row:
            if not str(value).strip():
                raise ValueError(f"blank table cell in {row}")
    widths = [max(len(str(row[column])) for row in cells) for column in range(len(header))]
    border = "  ".join("=" * width for width in widths)
    lines = [border, "  ".join(str(value).ljust(width) for value, width in zip(header, widths)).rstrip(), border]
    for row in rows:
        lines.append("  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip())
    lines.append(border)
    return lines + [""]


def heading(text, mark):
    return [text, mark * len(text), ""]


def paragraph(text):
    return textwrap.wrap(text, width=79, break_on_hyphens=False) + [""]


def literal(names):
    return ", ".join(f"``{name}``" for name in names)


def record_level(level, views):
    lines = heading(level, "-")
    lef = views["lef"]

    lines += heading("Abstract", "~")
    lines += table(["Item", "Value"], [
        ["Macro", f"``{lef['name']}``"],
        ["Class", lef["class"]],
        ["Size (um)", f"{lef['size'][0]} x {lef['size'][1]}"],
        ["Pins", f"{len(lef['pins'])} ({lef['counts'][0]} signal, {lef['counts'][1]} power, "
                 f"{lef['counts'][2]} ground)"],
        ["Signal pin layers", ", ".join(lef["signal_layers"])],
        ["Supply pin layers", ", ".join(lef["supply_layers"])],
        ["Obstruction layers", ", ".join(sorted(lef["obstructions"]))],
    ])

    lines += heading("Timing models", "~")
    rows = []
    for corner in CORNERS:
        lib = views[f"lib_{corner}"]
        directions = Counter(lib["signal"].values())
        conditions = ", ".join(lib["conditions"]) or "none"
        rows.append([corner, f"``{lib['library']}``", conditions,
                     lib["nom_voltage"] or "not given", lib["nom_temperature"] or "not given",
                     lib["area"], f"{directions['input']} / {directions['output']}",
                     literal(lib["supply"]) or "none", literal(lib["clocks"]) or "none",
                     sum(lib["arcs"].values())])
    lines += table(["Corner", "Library", "Operating conditions", "nom_voltage", "nom_temperature",
                    "Cell area", "Signal pins in / out", "Supply pins", "Clock pins", "Timing arcs"], rows)
    reference = views[f"lib_{CORNERS[0]}"]
    plain = [name for name in reference["supply"] if name not in reference["pg_pins"]]
    sentence = (f"The three models list the same {len(lef['signal'])} signal pins as the abstract, "
                f"with the same directions.")
    if plain:
        sentence += f" They also list {literal(plain)} as plain pins, which are counted here as supply pins."
    sentence += (f" The nominal voltage is in the files' voltage unit ({reference['voltage_unit']}) and the "
                 f"nominal temperature in degrees Celsius.")
    lines += paragraph(sentence)

    netlist = views["netlist"]
    directions = Counter(netlist["bits"].values())
    others = ", ".join(f"``{name}`` {count}" for name, count in sorted(netlist["others"].items())) or "none"
    lines += heading("Netlist", "~")
    rows = [
        ["Module", f"``{netlist['name']}``"],
        ["Ports", f"{len(netlist['ports'])} ({len(netlist['bits'])} bits, {directions['input']} in, "
                  f"{directions['output']} out, {directions['inout']} inout)"],
        ["Instances", f"{sum(netlist['instances'].values())}"],
        ["Standard-cell instances", f"{netlist['standard']}"],
        ["Other instances", others],
    ]
    if level != PARTITION:
        rows.append([f"``{PARTITION}`` instances", f"{netlist['instances'][PARTITION]}"])
    lines += table(["Item", "Value"], rows)

    spef = views["spef"]
    header = spef["header"]
    lines += heading("Parasitics", "~")
    lines += table(["Item", "Value"], [
        ["Design", f"``{spef['design']}``"],
        ["Written by", " ".join(header.get(key, "").strip('"') for key in ("*PROGRAM", "*VERSION")).strip()
         or "not given"],
        ["Units", ", ".join(f"{header[key]} {quantity}" for key, quantity in
                            (("*T_UNIT", "time"), ("*C_UNIT", "capacitance"), ("*R_UNIT", "resistance"),
                             ("*L_UNIT", "inductance")))],
        ["Ports", f"{spef['ports']}"],
        ["``*D_NET`` entries", f"{spef['nets']}"],
    ])
    lines += paragraph("The one file serves every corner, since the kit has one extraction rule set.")

    lines += heading("Constraints", "~")
    rows = []
    for mode in MODES:
        sdc = views[f"sdc_{mode}"]
        rows.append([f"``{mode}``", sdc["clock_text"]] + [sdc["counts"][name] for name in SDC_COUNTED])
    lines += table(["Mode", "Clocks"] + [f"``{name}``" for name in SDC_COUNTED], rows)
    if any(views[f"sdc_{mode}"].get("unit_source") == "liberty" for mode in MODES):
        lines += paragraph("The constraint files hold no ``set_units``. They are written in the timer's "
                           "time unit, so the periods are given in the time unit of the level's timing models.")

    gds = views["gds"]
    lines += heading("Layout", "~")
    left, bottom, right, top = (decimal(value) for value in gds["box"])
    lines += table(["Item", "Value"], [
        ["Top cell", f"``{gds['top']}``"],
        ["Bounding box (um)", f"({left}, {bottom}) to ({right}, {top})"],
        ["Standard-cell instances", f"{gds['standard']}"],
        ["Via instances", f"{gds['vias']}"],
    ])
    if gds["others"]:
        lines += table(["Child cell", "Instances", "Size (um)"],
                       [[f"``{name}``", count, gds["sizes"][name]] for name, count in sorted(gds["others"].items())])
        empty = [name for name in sorted(gds["others"]) if gds["sizes"][name] == "no shapes"]
        if empty:
            lines += paragraph(f"The GDS holds {literal(empty)} as empty cells, with no shapes of their own.")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=Path, help="hand-off folder, as written by make handoff")
    parser.add_argument("--commit", required=True, help="commit the views were built from")
    parser.add_argument("--run", required=True, help="text naming the run")
    parser.add_argument("--out", required=True, type=Path, help="reStructuredText record to write")
    args = parser.parse_args()

    database = load_klayout()
    problems = []
    levels = {}
    for level in LEVELS:
        folder = args.folder / level
        if not folder.is_dir():
            problems.append(f"{level}: folder {folder} is missing")
            print(f"FAIL {level}: folder {folder} is missing", flush=True)
            continue
        print(f"{level}: reading {folder}", flush=True)
        levels[level] = summarize_level(folder, level, database, problems)

    if problems:
        print(f"handoff summary: FAILED with {plural(len(problems), 'problem')}, {args.out} not written")
        for problem in problems:
            print(f"  {problem}")
        return 1

    lines = heading("Hand-off views", "=")
    lines += paragraph(f"This record is generated by ``scripts/handoff_summary.py`` from the run "
                       f"\"{args.run}\" at commit {args.commit}.")
    lines += paragraph("Sign-off times the top through the partition's Liberty views and does not "
                       "judge those views against the partition's layout. ``make flat-timing`` "
                       "(``scripts/flat_timing.tcl``) does: it times both final netlists flat, with "
                       "the partition's SPEF read under each of its four instances, and its record "
                       "is in ``runs/coati_sme_backend.rst``.")
    for level in LEVELS:
        lines += record_level(level, levels[level])
    partial = args.out.with_name(args.out.name + ".partial")
    partial.write_text("\n".join(lines).rstrip() + "\n")
    os.replace(partial, args.out)
    print(f"handoff summary: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
