import os
import re
import sys

CELL = "combiner"
CORNERS = ("slow", "typ", "fast")
MODES = ("func", "shift")
CLOCK = "clk"
OUTPUT = "m_axis_tvalid"
SRAM_CORNER = "typ"

# Model against layout: 2% or 20 ps, whichever is larger.
RELATIVE_LIMIT = 0.02
ABSOLUTE_LIMIT = 0.020

# Figure kinds of the layout timing, with the model's timing group and tables for each.
ARCS = {
    "setup": (("setup_rising",), "constraint"),
    "hold": (("hold_rising",), "constraint"),
    "recovery": (("recovery_rising", "setup_rising"), "constraint"),
    "late": (("rising_edge",), "cell"),
    "early": (("rising_edge",), "cell"),
}

# Orientation of a DEF pin: where a point of its shape goes.
ORIENTS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


class Unreadable(Exception):
    pass


failures = []


def fail(message):
    failures.append(message)


# DEF HEADER AND PINS
# Pins come after the components, so the file is read line by line up to the end of PINS.
def read_def(path):
    units = None
    die = None
    statements = []
    inside = False
    pending = ""
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not inside:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(words[3])
                elif line.startswith("DIEAREA"):
                    points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                    if len(points) != 2:
                        raise Unreadable("%s: DIEAREA is not a rectangle of two points" % path)
                    die = tuple(int(n) for point in points for n in point)
                elif line.startswith("PINS "):
                    inside = True
                continue
            if line.startswith("END PINS"):
                break
            pending += " " + line.strip()
            while ";" in pending:
                statement, pending = pending.split(";", 1)
                if statement.strip():
                    statements.append(statement.split())
        else:
            raise Unreadable("%s: no complete PINS section" % path)
    if units is None or die is None:
        raise Unreadable("%s: no UNITS or DIEAREA before PINS" % path)
    pins = {}
    for words in statements:
        name, pin = parse_def_pin(words, path)
        pins[name] = pin
    if not pins:
        raise Unreadable("%s: the PINS section holds no pin" % path)
    return units, die, pins


def parse_def_pin(words, path):
    if len(words) < 2 or words[0] != "-":
        raise Unreadable("%s: unreadable pin statement '%s'" % (path, " ".join(words[:6])))
    name = words[1]
    pin = {"direction": None, "use": "SIGNAL", "shapes": set()}
    ports = []
    shapes = []
    at = 2
    while at < len(words):
        if words[at] != "+":
            raise Unreadable("%s: pin %s: unexpected '%s'" % (path, name, words[at]))
        key = words[at + 1]
        at += 2
        if key == "DIRECTION":
            pin["direction"] = words[at]
            at += 1
        elif key == "USE":
            pin["use"] = words[at]
            at += 1
        elif key == "NET":
            at += 1
        elif key == "SPECIAL":
            pass
        elif key == "PORT":
            if shapes:
                raise Unreadable("%s: pin %s has shapes before its first PORT" % (path, name))
        elif key == "LAYER":
            layer = words[at]
            at += 1
            while words[at] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                at += 2
            numbers = " ".join(words[at:at + 8])
            found = re.match(r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)$", numbers)
            if not found:
                raise Unreadable("%s: pin %s: unreadable LAYER shape '%s'" % (path, name, numbers))
            shapes.append((layer, tuple(int(n) for n in found.groups())))
            at += 8
        elif key in ("PLACED", "FIXED", "COVER"):
            numbers = " ".join(words[at:at + 4])
            found = re.match(r"\( (-?\d+) (-?\d+) \)$", numbers)
            orient = words[at + 4] if at + 4 < len(words) else None
            if not found or orient not in ORIENTS:
                raise Unreadable("%s: pin %s: unreadable placement '%s'" % (path, name, " ".join(words[at:at + 5])))
            ports.append((int(found.group(1)), int(found.group(2)), orient, shapes))
            shapes = []
            at += 5
        else:
            raise Unreadable("%s: pin %s: '+ %s' is not read by this check" % (path, name, key))
    if shapes or not ports:
        raise Unreadable("%s: pin %s has a shape without a placement" % (path, name))
    for x, y, orient, port_shapes in ports:
        turn = ORIENTS[orient]
        for layer, (x1, y1, x2, y2) in port_shapes:
            ax, ay = turn(x1, y1)
            bx, by = turn(x2, y2)
            pin["shapes"].add((layer, (x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by))))
    return name, pin


# LEF MACRO
# Statements end with ';', and blocks with END.
def read_lef_file(path, units):
    text = re.sub(r"#[^\n]*", "", open(path).read())
    return LefReader(path, text.replace(";", " ; ").split(), units).read()


class LefReader:
    def __init__(self, path, words, units):
        self.path = path
        self.words = words
        self.at = 0
        self.units = units

    def error(self, message):
        return Unreadable("%s: %s" % (self.path, message))

    def peek(self, offset=0):
        if self.at + offset >= len(self.words):
            raise self.error("ends early")
        return self.words[self.at + offset]

    def take(self):
        word = self.peek()
        self.at += 1
        return word

    def statement(self):
        start = self.at
        while self.peek() != ";":
            self.at += 1
        self.at += 1
        return self.words[start:self.at - 1]

    def number(self, word):
        try:
            return round(float(word) * self.units)
        except ValueError:
            raise self.error("'%s' is not a number" % word)

    def skip_block(self, name):
        # Everything up to END NAME, nested blocks included.
        while not (self.peek() == "END" and self.peek(1) == name):
            self.at += 1
        self.at += 2

    def read(self):
        macro = None
        while self.at < len(self.words):
            word = self.take()
            if word == "MACRO":
                name = self.take()
                if name != CELL:
                    self.skip_block(name)
                    continue
                if macro is not None:
                    raise self.error("macro %s is written twice" % CELL)
                macro = self.read_macro()
            elif word in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"):
                self.statement()
            elif word in ("UNITS", "PROPERTYDEFINITIONS"):
                self.skip_block(word)
            elif word == "END" and self.peek() == "LIBRARY":
                break
            else:
                raise self.error("unexpected '%s'" % word)
        if macro is None:
            raise self.error("no MACRO %s" % CELL)
        if macro["size"] is None:
            raise self.error("macro %s has no SIZE" % CELL)
        return macro

    def read_macro(self):
        macro = {"size": None, "origin": (0, 0), "pins": {}}
        while True:
            word = self.take()
            if word == "END":
                if self.take() != CELL:
                    raise self.error("macro %s ends with another name" % CELL)
                return macro
            if word == "SIZE":
                words = self.statement()
                if len(words) != 3 or words[1] != "BY":
                    raise self.error("unreadable SIZE")
                macro["size"] = (self.number(words[0]), self.number(words[2]))
            elif word == "ORIGIN":
                words = self.statement()
                if len(words) != 2:
                    raise self.error("unreadable ORIGIN")
                macro["origin"] = (self.number(words[0]), self.number(words[1]))
            elif word == "PIN":
                name = self.take()
                if name in macro["pins"]:
                    raise self.error("pin %s is written twice" % name)
                macro["pins"][name] = self.read_pin(name)
            elif word == "OBS":
                while self.peek() != "END":
                    self.statement()
                self.at += 1
            else:
                self.statement()

    def read_pin(self, name):
        pin = {"direction": None, "use": "SIGNAL", "shapes": set()}
        while True:
            word = self.take()
            if word == "END":
                if self.take() != name:
                    raise self.error("pin %s ends with another name" % name)
                return pin
            if word == "DIRECTION":
                pin["direction"] = self.statement()[0]
            elif word == "USE":
                pin["use"] = self.statement()[0]
            elif word == "PORT":
                self.read_port(name, pin["shapes"])
            else:
                self.statement()

    def read_port(self, name, shapes):
        layer = None
        while True:
            word = self.take()
            if word == "END":
                return
            words = self.statement()
            if word == "LAYER":
                layer = words[0]
            elif word == "RECT":
                if words[:1] == ["MASK"]:
                    words = words[2:]
                if layer is None or len(words) != 4:
                    raise self.error("pin %s: unreadable RECT" % name)
                x1, y1, x2, y2 = (self.number(word) for word in words)
                shapes.add((layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
            elif word == "CLASS":
                pass
            else:
                raise self.error("pin %s: '%s' is not read by this check" % (name, word))


# LIBERTY
# Groups, simple attributes and complex attributes, as nested lists.
TOKEN = re.compile(r'\\[ \t]*\r?\n|\s+|/\*.*?\*/|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


def read_liberty(path):
    text = open(path).read()
    tokens = [token for token in TOKEN.findall(text) if token.strip() not in ("", "\\") and not token.startswith("/*")]
    if "".join(TOKEN.findall(text)) != text:
        raise Unreadable("%s: holds characters that are not Liberty" % path)
    at = 0

    def error(message):
        return Unreadable("%s: %s" % (path, message))

    def take():
        nonlocal at
        if at >= len(tokens):
            raise error("ends early")
        at += 1
        return tokens[at - 1]

    def arguments():
        values = []
        while True:
            token = take()
            if token == ")":
                return values
            if token != ",":
                values.append(token.strip('"'))

    def body():
        items = []
        while True:
            name = take()
            if name == "}":
                return items
            token = take()
            if token == ":":
                value = []
                while tokens[at] != ";":
                    value.append(take())
                take()
                items.append(("attribute", name, " ".join(value).strip('"')))
            elif token == "(":
                values = arguments()
                token = take()
                if token == "{":
                    items.append(("group", name, values, body()))
                elif token == ";":
                    items.append(("complex", name, values))
                else:
                    raise error("'%s' after %s(...)" % (token, name))
            else:
                raise error("'%s' after '%s'" % (token, name))

    if take() != "library" or take() != "(":
        raise error("does not begin with library (")
    name = arguments()
    if take() != "{":
        raise error("no '{' after the library's name")
    items = body()
    if at != len(tokens):
        raise error("text after the library's end")
    return name[0] if name else "", items


def groups(items, kind):
    return [item for item in items if item[0] == "group" and item[1] == kind]


def attribute(items, name):
    for item in items:
        if item[0] == "attribute" and item[1] == name:
            return item[2]
    return None


def tables(items, name):
    found = []
    for table in groups(items, name):
        values = []
        for item in table[3]:
            if item[0] == "complex" and item[1] == "values":
                for row in item[2]:
                    for value in row.split(","):
                        try:
                            values.append(float(value))
                        except ValueError:
                            raise Unreadable("'%s' in %s is not a number" % (value, name))
        if not values:
            raise Unreadable("a %s table has no values" % name)
        found.append(values)
    return found


def check_liberty(path, corner, def_pins):
    library, items = read_liberty(path)
    if library != "%s_%s" % (CELL, corner):
        fail("%s names library %s, not %s_%s" % (os.path.basename(path), library, CELL, corner))
    cells = [group for group in groups(items, "cell") if group[2] == [CELL]]
    if len(cells) != 1:
        fail("%s has %d cells named %s" % (os.path.basename(path), len(cells), CELL))
        return None
    cell = cells[0][3]
    pins = {}
    for group in groups(cell, "pin"):
        for name in group[2]:
            pins[name] = (attribute(group[3], "direction"), group[3])
    for bus in groups(cell, "bus"):
        for group in groups(bus[3], "pin"):
            for name in group[2]:
                pins[name] = (attribute(group[3], "direction") or attribute(bus[3], "direction"), group[3])
    supplies = {name for group in groups(cell, "pg_pin") for name in group[2]}
    for name, pin in sorted(def_pins.items()):
        if pin["use"] in ("POWER", "GROUND"):
            if name not in supplies:
                fail("%s has no supply pin %s" % (os.path.basename(path), name))
        elif name not in pins:
            fail("%s has no pin %s" % (os.path.basename(path), name))
        elif (pins[name][0] or "").upper() != pin["direction"]:
            fail("%s: pin %s is %s, the DEF's %s" % (os.path.basename(path), name, pins[name][0], pin["direction"]))
    if CLOCK not in pins or attribute(pins[CLOCK][1], "clock") != "true":
        fail("%s: %s is not a clock pin" % (os.path.basename(path), CLOCK))
    if OUTPUT not in pins:
        return None
    # The largest value depends on the load range, which differs between corners, so the
    # value at the tables' first point, the least slew and load, is held to the order too.
    found = []
    for timing in groups(pins[OUTPUT][1], "timing"):
        if attribute(timing[3], "related_pin") == CLOCK and attribute(timing[3], "timing_type") == "rising_edge":
            found += tables(timing[3], "cell_rise")
    if not found:
        fail("%s: no %s to %s rising_edge cell_rise table" % (os.path.basename(path), CLOCK, OUTPUT))
        return None
    return {"largest": max(max(values) for values in found), "first point": max(values[0] for values in found)}


# MODEL AGAINST LAYOUT
# The session that wrote each model also timed its arcs on the layout, at one input slew
# and one output load, into combiner_CORNER_layout.txt.
def read_layout_timing(path):
    figures = {"arcs": []}
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            words = line.split()
            if len(words) == 2 and words[0] in ("slew", "load", "clock_arrival"):
                figures[words[0]] = float(words[1])
            elif len(words) == 5 and words[0] in ARCS and words[2] in ("rise", "fall") and words[4] in ("0", "1"):
                figures["arcs"].append((words[0], words[1], words[2], float(words[3]), words[4] == "1"))
            else:
                raise Unreadable("%s line %d: '%s' is not read by this check" % (path, number, line.strip()))
    for key in ("slew", "load", "clock_arrival"):
        if key not in figures:
            raise Unreadable("%s gives no %s" % (path, key))
    if not figures["arcs"]:
        raise Unreadable("%s gives no arc" % path)
    return figures


def interpolate(axis, values, point):
    # Linear between the nearest two entries, and beyond the ends along the last step.
    if len(axis) == 1:
        return values[0]
    at = 1
    while at < len(axis) - 1 and point > axis[at]:
        at += 1
    low, high = axis[at - 1], axis[at]
    return values[at - 1] + (values[at] - values[at - 1]) * (point - low) / (high - low)


def table_value(group, templates, conditions):
    name, arguments, body = group[1], group[2], group[3]
    template = templates.get(arguments[0]) if arguments else None
    if arguments and arguments[0] != "scalar" and template is None:
        raise Unreadable("table %s uses an unknown template %s" % (name, arguments[0]))
    variables = dict(template or {})
    for item in body:
        if item[0] == "complex" and item[1] in ("index_1", "index_2"):
            variables[item[1]] = [float(value) for value in item[2][0].split(",")]
    rows = [[float(value) for value in row.split(",")] for item in body
            if item[0] == "complex" and item[1] == "values" for row in item[2]]
    if not rows:
        raise Unreadable("table %s has no values" % name)
    if "index_2" not in variables:
        rows = [[value] for value in rows[0]] if "index_1" in variables else rows
    if "index_1" not in variables:
        return rows[0][0]
    first = conditions[variables["variable_1"]]
    if "index_2" not in variables:
        return interpolate(variables["index_1"], [row[0] for row in rows], first)
    second = conditions[variables["variable_2"]]
    if len(rows) != len(variables["index_1"]) or any(len(row) != len(variables["index_2"]) for row in rows):
        raise Unreadable("table %s does not match its indices" % name)
    across = [interpolate(variables["index_2"], row, second) for row in rows]
    return interpolate(variables["index_1"], across, first)


def liberty_templates(items):
    templates = {}
    for group in groups(items, "lu_table_template"):
        template = {}
        for item in group[3]:
            if item[0] == "attribute" and item[1] in ("variable_1", "variable_2"):
                template[item[1]] = item[2]
            elif item[0] == "complex" and item[1] in ("index_1", "index_2"):
                template[item[1]] = [float(value) for value in item[2][0].split(",")]
        templates[group[2][0]] = template
    return templates


def model_value(pin, kind, edge, templates, conditions):
    types, table = ARCS[kind]
    found = []
    for kind_name in types:
        found = [timing[3] for timing in groups(pin, "timing")
                 if attribute(timing[3], "related_pin") == CLOCK and attribute(timing[3], "timing_type") == kind_name]
        if found:
            break
    if kind in ("late", "early") and len(found) == 2:
        # The model writer keeps the earliest delays in the group with an sdf_cond.
        found = [body for body in found if (attribute(body, "sdf_cond") is not None) == (kind == "early")]
    if len(found) != 1:
        return None
    name = "%s_constraint" % edge if table == "constraint" else "cell_%s" % edge
    tables = groups(found[0], name)
    if len(tables) != 1:
        return None
    return table_value(tables[0], templates, conditions)


def compare_with_layout(path, layout_path, corner):
    figures = read_layout_timing(layout_path)
    library, items = read_liberty(path)
    load_units = [[value.lower() for value in item[2]] for item in items
                  if item[0] == "complex" and item[1] == "capacitive_load_unit"]
    if attribute(items, "time_unit") != "1ns" or load_units != [["1", "pf"]]:
        raise Unreadable("%s is not in ns and pF" % path)
    templates = liberty_templates(items)
    cells = [group for group in groups(items, "cell") if group[2] == [CELL]]
    if len(cells) != 1:
        raise Unreadable("%s has no single cell %s" % (path, CELL))
    pins = {}
    for group in groups(cells[0][3], "pin"):
        pins.update({name: group[3] for name in group[2]})
    for bus in groups(cells[0][3], "bus"):
        for group in groups(bus[3], "pin"):
            pins.update({name: group[3] for name in group[2]})
    slew, load = figures["slew"], figures["load"]
    rows = []
    for kind, port, edge, layout, sram in figures["arcs"]:
        if port not in pins:
            fail("%s has no pin %s, which the layout times" % (os.path.basename(path), port))
            continue
        # An output's capacitance in the model is the block's own wire to the port, which the
        # parent's timer adds to the load on the net.
        own = attribute(pins[port], "%s_capacitance" % edge) or attribute(pins[port], "capacitance") or "0"
        conditions = {"related_pin_transition": slew, "constrained_pin_transition": slew,
                      "input_net_transition": slew, "total_output_net_capacitance": load + float(own)}
        model = model_value(pins[port], kind, edge, templates, conditions)
        if model is None:
            fail("%s has no %s %s table of %s against %s" % (os.path.basename(path), kind, edge, port, CLOCK))
            continue
        limit = max(RELATIVE_LIMIT * abs(layout), ABSOLUTE_LIMIT)
        estimate = sram and corner != SRAM_CORNER
        row = (corner, kind, port, edge, model, layout, model - layout, limit, estimate)
        rows.append(row)
        if abs(model - layout) > limit:
            fail("%s %s %s %s: model %.3f ns, layout %.3f ns, %.3f ns apart, over the %.3f ns allowed%s"
                 % (corner, port, kind, edge, model, layout, abs(model - layout), limit,
                    " (estimate, through an SRAM)" if estimate else ""))
    return figures, rows


def arc_report(rows):
    # The row of each port group and kind that comes nearest its limit.
    chosen = {}
    for row in rows:
        corner, kind, port, edge, model, layout, difference, limit, estimate = row
        key = (corner, re.sub(r"\[\d+\]$", "", port), kind)
        if key not in chosen or abs(difference) / limit > abs(chosen[key][6]) / chosen[key][7]:
            chosen[key] = row
    lines = ["  %-6s %-32s %-5s %8s %8s %7s %6s" % ("corner", "arc", "edge", "model", "layout", "apart", "limit")]
    for key in chosen:
        corner, kind, port, edge, model, layout, difference, limit, estimate = chosen[key]
        arc = "%s %s" % (port, kind) if kind not in ("late", "early") else "%s to %s %s" % (CLOCK, port, kind)
        lines.append("  %-6s %-32s %-5s %8.3f %8.3f %7.3f %6.3f%s" % (corner, arc, edge, model, layout, difference, limit,
                                                                   "  estimate (SRAM)" if estimate else ""))
    return lines


# CHECKS
def check(folder, def_path):
    names = ["%s%s" % (CELL, suffix) for suffix in (".gds", ".lef", ".v", "_pg.v")]
    names += ["%s_%s.%s" % (CELL, corner, kind) for corner in CORNERS for kind in ("lib", "spef")]
    names += ["%s_%s_layout.txt" % (CELL, corner) for corner in CORNERS]
    names += ["%s_%s_%s.sdc" % (CELL, mode, corner) for mode in MODES for corner in CORNERS]
    missing = [name for name in names if not os.path.isfile(os.path.join(folder, name))
               or os.path.getsize(os.path.join(folder, name)) == 0]
    if missing:
        fail("missing or empty in %s: %s" % (folder, " ".join(missing)))
    for name in sorted(os.listdir(folder)):
        if name.endswith(".sdc") and name not in names:
            fail("%s is not one of the delivered constraints" % name)
    units, die, def_pins = read_def(def_path)

    # GDS, NETLISTS AND PARASITICS
    path = os.path.join(folder, CELL + ".gds")
    if CELL + ".gds" not in missing and open(path, "rb").read(4) != b"\x00\x06\x00\x02":
        fail("%s does not begin with a GDS header" % path)
    for name in (CELL + ".v", CELL + "_pg.v"):
        if name not in missing:
            head = open(os.path.join(folder, name)).read(4096)
            if not re.search(r"^module %s\b" % CELL, head, re.M):
                fail("%s does not begin with module %s" % (name, CELL))
    for corner in CORNERS:
        name = "%s_%s.spef" % (CELL, corner)
        if name not in missing:
            head = open(os.path.join(folder, name)).read(4096)
            if not re.search(r'^\*DESIGN "?%s"?\s*$' % CELL, head, re.M):
                fail("%s does not name design %s" % (name, CELL))

    # ABSTRACT
    lef = None
    if CELL + ".lef" not in missing:
        lef = read_lef_file(os.path.join(folder, CELL + ".lef"), units)
        width, height = die[2] - die[0], die[3] - die[1]
        if lef["size"] != (width, height):
            fail("LEF SIZE %g x %g um is not the DEF's die %g x %g um"
                 % (lef["size"][0] / units, lef["size"][1] / units, width / units, height / units))
        shift_x = die[0] + lef["origin"][0]
        shift_y = die[1] + lef["origin"][1]
        for name, pin in sorted(def_pins.items()):
            if name not in lef["pins"]:
                fail("DEF pin %s is not in the LEF" % name)
                continue
            lef_pin = lef["pins"][name]
            if pin["direction"] is None or lef_pin["direction"] != pin["direction"]:
                fail("pin %s is %s in the LEF and %s in the DEF" % (name, lef_pin["direction"], pin["direction"]))
            placed = {(layer, (x1 - shift_x, y1 - shift_y, x2 - shift_x, y2 - shift_y))
                      for layer, (x1, y1, x2, y2) in pin["shapes"]}
            if placed != lef_pin["shapes"]:
                fail("pin %s: %d of its %d DEF shapes are not in the LEF, which has %d"
                     % (name, len(placed - lef_pin["shapes"]), len(placed), len(lef_pin["shapes"])))
        for name in sorted(set(lef["pins"]) - set(def_pins)):
            fail("LEF pin %s is not in the DEF" % name)

    # TIMING MODELS
    delays = {}
    for corner in CORNERS:
        name = "%s_%s.lib" % (CELL, corner)
        if name not in missing:
            delays[corner] = check_liberty(os.path.join(folder, name), corner, def_pins)
    rows = []
    arrivals = {}
    for corner in CORNERS:
        name = "%s_%s.lib" % (CELL, corner)
        layout = "%s_%s_layout.txt" % (CELL, corner)
        if name not in missing and layout not in missing:
            figures, found = compare_with_layout(os.path.join(folder, name), os.path.join(folder, layout), corner)
            arrivals[corner] = figures["clock_arrival"]
            conditions = "input slew %g ns, output load %g pF" % (figures["slew"], figures["load"])
            rows += found
    if rows:
        report.append("timing models against the layout at %s, within %g%% or %g ps:"
                      % (conditions, RELATIVE_LIMIT * 100, ABSOLUTE_LIMIT * 1000))
        report.extend(arc_report(rows))
        if any(row[8] for row in rows):
            report.append("  estimate: the arc passes through an SRAM, whose Liberty is typical only")
        else:
            report.append("  none of these arcs passes through an SRAM")
        report.append("mean clock arrival at the registers on the layout %s"
                      % ", ".join("%s %.3f ns" % (corner, arrivals[corner]) for corner in CORNERS if corner in arrivals))
    if any(delays.get(corner) is None for corner in CORNERS):
        fail("%s to %s rise delay is missing at some corner" % (CLOCK, OUTPUT))
        return def_pins, die, units, ""
    figures = []
    for point in ("largest", "first point"):
        slow, typ, fast = (delays[corner][point] for corner in CORNERS)
        text = "%s slow %.3f, typ %.3f, fast %.3f ns" % (point, slow, typ, fast)
        if not slow > typ > fast:
            fail("%s to %s rise delay is not slow > typ > fast (%s)" % (CLOCK, OUTPUT, text))
        figures.append(text)
    return def_pins, die, units, "; ".join(figures)


report = []
if len(sys.argv) != 3:
    sys.exit("usage: check_views.py VIEW_FOLDER FINAL_DEF")
try:
    def_pins, die, units, figures = check(sys.argv[1], sys.argv[2])
except (Unreadable, OSError, UnicodeDecodeError, IndexError, KeyError, ValueError, ZeroDivisionError) as problem:
    fail("unreadable input: %s" % problem)
for line in report:
    print(line)
if failures:
    for message in failures:
        print("FAIL views: %s" % message)
    sys.exit(1)
print("PASS views: %d pins at their DEF places in the LEF, die %g x %g um, 3 Liberty views with every port, "
      "%s to %s rise %s" % (len(def_pins), (die[2] - die[0]) / units, (die[3] - die[1]) / units, CLOCK, OUTPUT, figures))
