#!/usr/bin/env python3
"""Standard-cell Liberty revisions on the design's cells"""

import argparse
import bisect
import itertools
import os
import re
import shlex
import sys
import time

CORNER_FILES = {
    "slow": "sg13g2_stdcell_slow_1p08V_125C.lib",
    "fast": "sg13g2_stdcell_fast_1p32V_m40C.lib",
    "typ": "sg13g2_stdcell_typ_1p20V_25C.lib",
}
CORNER_LABELS = {"slow": "slow, 1.08 V, 125 C", "fast": "fast, 1.32 V, -40 C", "typ": "typical, 1.20 V, 25 C"}
PARTITION_DEF = "flow/vdp_partition/main/results/ihp-sg13g2/vdp_partition/base/6_final.def"
TOP_DEF = "flow/vdp_top/main/results/ihp-sg13g2/vdp_top/eco/6_final.def"

# Cell classes, first match on the name without the sg13g2_ prefix
CLASSES = [
    ("inverters", "Inverters", r"inv_\d+|einvn_\d+"),
    ("buffers", "Buffers", r"buf_\d+|ebufn_\d+"),
    ("delay", "Delay cells", r"dlygate\w+"),
    ("gates", "NAND, NOR, AND, OR", r"(nand|nor|and|or)\d+b?_\d+"),
    ("complex", "AO, AOI, OAI", r"[ao]\d+(o|oi|ai)_\d+"),
    ("xor", "XOR, XNOR", r"xn?or\d+_\d+"),
    ("mux", "Multiplexers", r"mux\d+_\d+"),
    ("adders", "Adders", r"[fh]a_\d+"),
    ("scan_flops", "Scan flip-flops", r"sdf\w+"),
    ("flops", "Other flip-flops", r"df\w+"),
    ("latches", "Latches", r"dl[hl]\w+"),
    ("clock_gates", "Clock gates", r"s?lgcp_\d+"),
    ("ties", "Tie cells", r"tie(hi|lo)"),
    ("no_timing", "Antenna, fill, decap, keeper", r"antennanp|fill_\d+|decap_\d+|tap\w*|sighold"),
]
CLASS_PATTERNS = [(key, label, re.compile(pattern + "$")) for key, label, pattern in CLASSES]

# Quantities compared, with the corners they are read at
DELAY_TABLES = ("cell_rise", "cell_fall")
TRANSITION_TABLES = ("rise_transition", "fall_transition")
CONSTRAINT_TABLES = ("rise_constraint", "fall_constraint")
POWER_TABLES = ("rise_power", "fall_power")
CHECKS = (("setup", "Setup"), ("hold", "Hold"), ("recovery", "Recovery"), ("removal", "Removal"))
QUANTITY_CORNERS = {"delay": ("slow", "fast"), "transition": ("slow", "fast"), "setup": ("slow", "fast"),
                    "hold": ("slow", "fast"), "recovery": ("slow", "fast"), "removal": ("slow", "fast"),
                    "capacitance": ("slow", "fast"), "upper": ("slow", "fast"), "lower": ("slow", "fast"),
                    "internal": ("typ",), "leakage": ("typ",)}
SCALAR_QUANTITIES = ("capacitance", "upper", "lower", "leakage")

# Setup and hold values cross zero inside a table, so their change is taken against the largest
# magnitude of the same table in the older revision, not against the entry itself.
TABLE_SCALED = ("setup", "hold", "recovery", "removal")

# Entries of a 7x7 or 4x4 table counted as small or large slew and load
REGION_POINTS = 2

# Smallest delay change that the note places in its table region
VISIBLE_PERCENT = 0.05

# Units of the absolute changes, from Liberty time in ns, energy in pJ, capacitance in pF and leakage in pW
LIBERTY_UNITS = {"time_unit": "1ns", "voltage_unit": "1V", "leakage_power_unit": "1pW", "capacitive_load_unit": "1,pf"}
UNITS = {"delay": ("ps", 1000), "transition": ("ps", 1000), "setup": ("ps", 1000), "hold": ("ps", 1000),
         "recovery": ("ps", 1000), "removal": ("ps", 1000), "internal": ("fJ", 1000), "leakage": ("pW", 1),
         "capacitance": ("fF", 1000), "upper": ("fF", 1000), "lower": ("fF", 1000)}

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+')


class RevisionError(Exception):
    pass


def progress(text):
    print(f"liberty_revisions: {text}", flush=True)


class Group:
    __slots__ = ("kind", "arguments", "attributes", "complex", "groups", "line")

    def __init__(self, kind, arguments, line):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.complex = {}
        self.groups = []
        self.line = line

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(text):
    return text[1:-1] if len(text) >= 2 and text[0] == '"' and text[-1] == '"' else text


def parse_liberty(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise RevisionError(f"cannot read {path}: {error.strerror}")

    # Blank out comments and line continuations, keeping the line count
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group().count("\n"), text, flags=re.S)
    text = re.sub(r"\\[ \t]*\n", " \n", text)
    newlines = [match.start() for match in re.finditer("\n", text)]
    tokens = [(match.group(), match.start()) for match in TOKEN.finditer(text)]
    count = len(tokens)

    def line_of(index):
        position = tokens[index][1] if index < count else len(text)
        return bisect.bisect_left(newlines, position) + 1

    def fail(index, reason):
        raise RevisionError(f"{os.path.basename(path)}:{line_of(index)}: {reason}")

    def expect(index, token):
        if index >= count or tokens[index][0] != token:
            found = tokens[index][0] if index < count else "end of file"
            fail(index, f"expected '{token}', found '{found}'")
        return index + 1

    # Read the statements of one group body
    def body(group, index, closing):
        while True:
            if index >= count:
                if closing:
                    fail(index, f"group {group.kind} ({', '.join(group.arguments)}) is not closed")
                return index
            word = tokens[index][0]
            if word == "}":
                if not closing:
                    fail(index, "unmatched '}'")
                return index + 1
            if word in "(){}:;,":
                fail(index, f"unexpected '{word}'")
            if index + 1 >= count:
                fail(index + 1, f"statement {word} is cut short")
            following = tokens[index + 1][0]
            if following == ":":
                if index + 2 >= count or tokens[index + 2][0] in "(){}:;,":
                    fail(index + 2, f"attribute {word} has no value")
                group.attributes[word] = unquote(tokens[index + 2][0])
                index = expect(index + 3, ";")
            elif following == "(":
                arguments = []
                index += 2
                while index < count and tokens[index][0] != ")":
                    if tokens[index][0] != ",":
                        if tokens[index][0] in "(){}:;":
                            fail(index, f"unexpected '{tokens[index][0]}' in the arguments of {word}")
                        arguments.append(unquote(tokens[index][0]))
                    index += 1
                index = expect(index, ")")
                if index < count and tokens[index][0] == "{":
                    child = Group(word, arguments, line_of(index))
                    group.groups.append(child)
                    index = body(child, index + 1, True)
                else:
                    group.complex.setdefault(word, []).append(arguments)
                    if index < count and tokens[index][0] == ";":
                        index += 1
            else:
                fail(index + 1, f"statement {word} is followed by '{following}'")

    root = Group("file", [], 1)
    body(root, 0, False)
    libraries = root.children("library")
    if len(libraries) != 1:
        raise RevisionError(f"{os.path.basename(path)}: {len(libraries)} library groups, expected one")
    return libraries[0]


# Boolean expressions of function, when and state attributes
def parse_boolean(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]\.]*|[01]|[!'()^*&+|]|\S", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def primary():
        token = take() if peek() is not None else None
        if token == "!":
            return ("not", primary())
        if token == "(":
            node_out = alternative()
            if peek() != ")":
                raise RevisionError(f"unbalanced expression '{text}'")
            take()
        elif token in ("0", "1"):
            node_out = ("const", token == "1")
        elif token is not None and re.match(r"[A-Za-z_]", token):
            node_out = ("var", token)
        else:
            raise RevisionError(f"cannot parse expression '{text}'")
        while peek() == "'":
            take()
            node_out = ("not", node_out)
        return node_out

    def exclusive():
        node = primary()
        while peek() == "^":
            take()
            node = ("xor", node, primary())
        return node

    # A space between two operands is an AND
    def starts_operand(token):
        return token is not None and (token in ("!", "(") or re.match(r"[A-Za-z_01]", token))

    def conjunction():
        node = exclusive()
        while peek() in ("*", "&") or starts_operand(peek()):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, exclusive())
        return node

    def alternative():
        node = conjunction()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, conjunction())
        return node

    tree = alternative()
    if peek() is not None:
        raise RevisionError(f"cannot parse expression '{text}'")
    return tree


def evaluate(node, values):
    kind = node[0]
    if kind == "var":
        return values[node[1]]
    if kind == "const":
        return node[1]
    if kind == "not":
        return not evaluate(node[1], values)
    left, right = evaluate(node[1], values), evaluate(node[2], values)
    return {"and": left and right, "or": left or right, "xor": left != right}[kind]


def variables(node):
    if node[0] == "var":
        return {node[1]}
    if node[0] == "const":
        return set()
    return set().union(*(variables(child) for child in node[1:]))


CANONICAL = {}


def canonical(text):
    """Truth table of an expression over the variables it depends on, so notation does not count."""
    if text in CANONICAL:
        return CANONICAL[text]
    if not text.strip():
        CANONICAL[text] = ""
        return ""
    tree = parse_boolean(text)
    names = sorted(variables(tree))
    rows = [dict(zip(names, bits)) for bits in itertools.product((False, True), repeat=len(names))]
    table = [evaluate(tree, row) for row in rows]

    # Drop the variables the function does not depend on
    kept = []
    for number, name in enumerate(names):
        stride = 1 << (len(names) - 1 - number)
        if any(table[index] != table[index ^ stride] for index in range(len(table))):
            kept.append(name)
    rows = [dict(zip(kept, bits)) for bits in itertools.product((False, True), repeat=len(kept))]
    for name in names:
        for row in rows:
            row.setdefault(name, False)
    bits = "".join("1" if evaluate(tree, row) else "0" for row in rows)
    CANONICAL[text] = f"{','.join(kept)}:{bits}"
    return CANONICAL[text]


def numbers(text, where):
    try:
        return [float(item) for item in text.replace(",", " ").split()]
    except ValueError:
        raise RevisionError(f"{where}: unparsed number in '{text[:60]}'")


def number(text, where):
    try:
        return float(text)
    except (TypeError, ValueError):
        raise RevisionError(f"{where}: no readable number ('{text}')")


class Table:
    __slots__ = ("index_1", "index_2", "rows")

    def __init__(self, index_1, index_2, rows):
        self.index_1 = index_1
        self.index_2 = index_2
        self.rows = rows


def read_table(group, templates, where):
    where = f"{where} line {group.line}"
    template = group.arguments[0] if group.arguments else ""
    if "values" not in group.complex:
        raise RevisionError(f"{where}: table {group.kind} has no values")
    if template == "scalar":
        flat = [value for item in group.complex["values"][0] for value in numbers(item, where)]
        if len(flat) != 1:
            raise RevisionError(f"{where}: scalar table {group.kind} holds {len(flat)} values")
        return Table((), (), [flat])
    if template not in templates:
        raise RevisionError(f"{where}: table {group.kind} names unknown template '{template}'")
    index_1, index_2 = templates[template]
    if "index_1" in group.complex:
        index_1 = tuple(numbers(group.complex["index_1"][0][0], where))
    if "index_2" in group.complex:
        index_2 = tuple(numbers(group.complex["index_2"][0][0], where))
    rows = [numbers(item, where) for item in group.complex["values"][0]]
    if not index_1:
        raise RevisionError(f"{where}: table {group.kind} has no index_1")
    if index_2:
        shape_ok = len(rows) == len(index_1) and all(len(row) == len(index_2) for row in rows)
        expected = f"{len(index_1)}x{len(index_2)}"
    else:
        shape_ok = len(rows) == 1 and len(rows[0]) == len(index_1)
        expected = f"1x{len(index_1)}"
    if not shape_ok:
        lengths = " and ".join(str(length) for length in sorted({len(row) for row in rows}))
        raise RevisionError(f"{where}: table {group.kind} holds {len(rows)} rows of {lengths} values, "
                            f"its indices call for {expected}")
    return Table(index_1, index_2, rows)


class Cell:
    def __init__(self, name):
        self.name = name
        self.area = None
        self.pins = {}
        self.states = {}
        self.tables = {}
        self.arcs = {}
        self.power_arcs = set()
        self.leakage = {}
        self.attributes = {}
        self.scalars = {"capacitance": {}, "upper": {}, "lower": {}}
        self.ranges = [0, 0]


def timing_check(timing_type):
    for check, _ in CHECKS:
        if re.match(rf"(non_seq_)?{check}_", timing_type):
            return check
    return None


def read_cell(group, templates, file_name):
    cell = Cell(group.arguments[0])
    where = f"{file_name} {cell.name}"
    cell.area = number(group.attributes.get("area"), f"{where} area")
    cell.attributes[("cell", "")] = dict(group.attributes)

    # Sequential state and clock gating
    for child in group.groups:
        if child.kind in ("ff", "latch", "ff_bank", "latch_bank"):
            cell.attributes[(child.kind, "")] = dict(child.attributes)
            for name, value in child.attributes.items():
                cell.states[(child.kind, name)] = canonical(value)
        elif child.kind == "statetable":
            table = " ".join(child.attributes.get("table", "").replace(",", " , ").split())
            cell.states[("statetable", " ".join(child.arguments))] = table

    # Leakage states
    if "cell_leakage_power" in group.attributes:
        cell.leakage["total"] = (number(group.attributes["cell_leakage_power"], where), "cell_leakage_power")
    for child in group.children("leakage_power"):
        when = child.attributes.get("when", "")
        if canonical(when) in cell.leakage:
            raise RevisionError(f"{where} line {child.line}: leakage when '{when}' appears twice")
        cell.leakage[canonical(when)] = (number(child.attributes.get("value"), f"{where} line {child.line}"),
                                         f"leakage when {when}")

    for pin in group.children("pin"):
        name = pin.arguments[0]
        attributes = dict(pin.attributes)
        for attribute, values in pin.complex.items():
            attributes[attribute] = ", ".join(", ".join(value) for value in values)
        cell.attributes[("pin", name)] = attributes
        function = attributes.get("function", attributes.get("state_function", ""))
        cell.pins[name] = (attributes.get("direction", ""), canonical(function),
                           canonical(attributes.get("three_state", "")))

        # Pin capacitance and the ends of its range, which a timer may read for late and early loads
        for attribute in ("capacitance", "rise_capacitance", "fall_capacitance"):
            if attribute in pin.attributes:
                cell.scalars["capacitance"][(name, attribute)] = number(pin.attributes[attribute], f"{where} pin {name}")
        for edge in ("rise", "fall"):
            nominal = pin.attributes.get(f"{edge}_capacitance", pin.attributes.get("capacitance"))
            ends = pin.complex.get(f"{edge}_capacitance_range")
            if ends:
                ends = numbers(",".join(ends[0]), f"{where} pin {name}")
                if len(ends) != 2:
                    raise RevisionError(f"{where} pin {name}: {edge}_capacitance_range holds {len(ends)} values")
                cell.ranges[0] += 1
                cell.ranges[1] += ends[0] != ends[1]
            elif nominal is not None:
                ends = [number(nominal, f"{where} pin {name}")] * 2
            else:
                continue
            cell.scalars["lower"][(name, f"{edge}_capacitance_range")] = ends[0]
            cell.scalars["upper"][(name, f"{edge}_capacitance_range")] = ends[1]

        for timing in pin.children("timing"):
            related = " ".join(sorted(timing.attributes.get("related_pin", "").split()))
            timing_type = timing.attributes.get("timing_type", "combinational")
            when_text = timing.attributes.get("when", "")
            arc = (name, related, timing_type, canonical(when_text))
            if arc in cell.arcs:
                raise RevisionError(f"{where} line {timing.line}: arc {related} to {name} "
                                    f"{timing_type} {when_text} appears twice")
            table_kinds = tuple(sorted(child.kind for child in timing.groups))
            cell.arcs[arc] = (timing.attributes.get("timing_sense", ""), table_kinds)
            cell.attributes[("timing", arc)] = dict(timing.attributes)
            check = timing_check(timing_type)
            for table in timing.groups:
                parsed = read_table(table, templates, where)
                if table.kind in DELAY_TABLES:
                    quantity = "delay"
                elif table.kind in TRANSITION_TABLES:
                    quantity = "transition"
                elif table.kind in CONSTRAINT_TABLES and check:
                    quantity = check
                else:
                    continue
                if check:
                    label = f"{name} {timing_type} ({related})"
                else:
                    label = f"{related} to {name}" + ("" if timing_type == "combinational" else f" {timing_type}")
                if when_text:
                    label += f" when {when_text}"
                cell.tables[(quantity, arc, table.kind)] = (parsed, label)

        for power in pin.children("internal_power"):
            related = " ".join(sorted(power.attributes.get("related_pin", "").split()))
            when_text = power.attributes.get("when", "")
            arc = (name, related, canonical(when_text))
            if arc in cell.power_arcs:
                raise RevisionError(f"{where} line {power.line}: internal power of {name} "
                                    f"from '{related}' when '{when_text}' appears twice")
            cell.power_arcs.add(arc)
            for table in power.groups:
                parsed = read_table(table, templates, where)
                if table.kind in POWER_TABLES:
                    label = name + (f" from {related}" if related else "") + (f" when {when_text}" if when_text else "")
                    cell.tables[("internal", arc, table.kind)] = (parsed, label)
    return cell


def read_library(path, revision, corner):
    start = time.time()
    if not os.path.isfile(path):
        raise RevisionError(f"missing Liberty file {path}")
    library = parse_liberty(path)
    file_name = os.path.basename(path)
    found = re.sub(r"^\$Revision:\s*|\s*\$$", "", library.attributes.get("revision", ""))
    if found != revision:
        raise RevisionError(f"{file_name}: header revision '{found or 'none'}', expected {revision}")
    date = re.sub(r"^\$Date:\s*|\s*\$$", "", library.attributes.get("date", ""))

    # Check the units the absolute changes are given in
    units = {"time_unit": library.attributes.get("time_unit"), "voltage_unit": library.attributes.get("voltage_unit"),
             "leakage_power_unit": library.attributes.get("leakage_power_unit"),
             "capacitive_load_unit": ",".join(library.complex.get("capacitive_load_unit", [[]])[0]).lower()}
    if units != LIBERTY_UNITS:
        raise RevisionError(f"{file_name}: units {units}, expected {LIBERTY_UNITS}")

    templates = {}
    for group in library.groups:
        if group.kind in ("lu_table_template", "power_lut_template"):
            index_1 = tuple(numbers(group.complex["index_1"][0][0], file_name)) if "index_1" in group.complex else ()
            index_2 = tuple(numbers(group.complex["index_2"][0][0], file_name)) if "index_2" in group.complex else ()
            templates[group.arguments[0]] = (index_1, index_2)

    cells = {}
    for group in library.children("cell"):
        cells[group.arguments[0]] = read_cell(group, templates, file_name)
    if not cells:
        raise RevisionError(f"{file_name}: no cells")
    tables = sum(len(cell.tables) for cell in cells.values())
    progress(f"read {revision} {corner}: {len(cells)} cells, {tables} delay, transition, constraint and power tables, "
             f"{time.time() - start:.1f} s")
    return {"cells": cells, "date": date}


def read_components(path):
    """Masters and their instance counts from the COMPONENTS section of a DEF."""
    if not os.path.isfile(path):
        raise RevisionError(f"missing layout {path}")
    design = None
    declared = None
    statements = []
    with open(path) as handle:
        for line in handle:
            if declared is None:
                if line.startswith("DESIGN "):
                    design = line.split()[1]
                elif line.startswith("COMPONENTS "):
                    declared = int(line.split()[1])
                continue
            if line.startswith("END COMPONENTS"):
                break
            statements.append(line)
        else:
            raise RevisionError(f"{path}: no complete COMPONENTS section")
    counts = {}
    total = 0
    for statement in " ".join(statements).split(";"):
        fields = statement.split()
        if not fields:
            continue
        if fields[0] != "-" or len(fields) < 3:
            raise RevisionError(f"{path}: unparsed component '{statement.strip()[:80]}'")
        counts[fields[2]] = counts.get(fields[2], 0) + 1
        total += 1
    if total != declared:
        raise RevisionError(f"{path}: {total} components read, the section declares {declared}")
    return design, counts


def classify(name):
    base = name[len("sg13g2_"):] if name.startswith("sg13g2_") else name
    for key, _, pattern in CLASS_PATTERNS:
        if pattern.match(base):
            return key
    return None


def change(old, new, scale):
    if scale == 0:
        return 0.0 if new == old else None
    return 100.0 * (new - old) / scale


def compare_tables(cell, old_cell, new_cell, corner, quantity, results):
    """Every entry of every like table of one quantity: (percent, absolute, label, position, old value)."""
    entries = []
    for key, (old_table, label) in old_cell.tables.items():
        if key[0] != quantity or key not in new_cell.tables:
            continue
        new_table = new_cell.tables[key][0]
        table_kind = key[2]
        if old_table.index_1 != new_table.index_1 or old_table.index_2 != new_table.index_2:
            raise RevisionError(f"{cell} {corner}: {label} {table_kind} has other indices in the two revisions")
        scale = max(abs(value) for row in old_table.rows for value in row) if quantity in TABLE_SCALED else None
        for row_number, (old_row, new_row) in enumerate(zip(old_table.rows, new_table.rows)):
            for column, (old, new) in enumerate(zip(old_row, new_row)):
                percent = change(old, new, scale if scale is not None else abs(old))
                if percent is None:
                    results["undefined"].append(f"{cell} {corner} {label} {table_kind}: {old} to {new}")
                    continue
                entries.append((percent, new - old, f"{label}, {table_kind}",
                                (row_number, column, old_table.index_1, old_table.index_2), old))
    return entries


def compare_scalars(cell, old_values, new_values, corner, label_of, results):
    entries = []
    for key, old in old_values.items():
        if key not in new_values:
            continue
        new = new_values[key]
        old_value, label = label_of(key, old)
        new_value, _ = label_of(key, new)
        percent = change(old_value, new_value, abs(old_value))
        if percent is None:
            results["undefined"].append(f"{cell} {corner} {label}: {old_value} to {new_value}")
            continue
        entries.append((percent, new_value - old_value, label, None, old_value))
    return entries


def cell_entries(name, old, new, results):
    """Entries of one cell by (quantity, corner)."""
    found = {}
    for quantity, corners in QUANTITY_CORNERS.items():
        for corner in corners:
            old_cell, new_cell = old[corner]["cells"][name], new[corner]["cells"][name]
            if quantity == "leakage":
                entries = compare_scalars(name, old_cell.leakage, new_cell.leakage, corner,
                                          lambda key, value: value, results)
            elif quantity in SCALAR_QUANTITIES:
                entries = compare_scalars(name, old_cell.scalars[quantity], new_cell.scalars[quantity], corner,
                                          lambda key, value: (value, f"{key[0]} {key[1]}"), results)
            else:
                entries = compare_tables(name, old_cell, new_cell, corner, quantity, results)
            if entries:
                found[(quantity, corner)] = entries
    return found


def structure_changes(name, old, new):
    """Differences of pins, area, function, state and arcs, over the three corners."""
    notes = []
    for corner in CORNER_FILES:
        old_cell, new_cell = old[corner]["cells"][name], new[corner]["cells"][name]
        found = []
        if old_cell.area != new_cell.area:
            found.append(f"area {old_cell.area:g} to {new_cell.area:g} um2")
        for pin in sorted(set(old_cell.pins) | set(new_cell.pins)):
            if pin not in new_cell.pins:
                found.append(f"pin {pin} only in the older revision")
            elif pin not in old_cell.pins:
                found.append(f"pin {pin} only in the newer revision")
            else:
                (old_direction, old_function, old_state), (new_direction, new_function, new_state) = \
                    old_cell.pins[pin], new_cell.pins[pin]
                if old_direction != new_direction:
                    found.append(f"pin {pin} direction {old_direction} to {new_direction}")
                if old_function != new_function:
                    found.append(f"pin {pin} function differs")
                if old_state != new_state:
                    found.append(f"pin {pin} three_state differs")
        for key in sorted(set(old_cell.states) | set(new_cell.states)):
            if old_cell.states.get(key) != new_cell.states.get(key):
                found.append(f"{key[0]} {key[1]} differs")
        for arc in sorted(set(old_cell.arcs) | set(new_cell.arcs)):
            text = f"arc {arc[1]} to {arc[0]} {arc[2]}" + (" (conditional)" if arc[3] else "")
            if arc not in new_cell.arcs:
                found.append(f"{text} only in the older revision")
            elif arc not in old_cell.arcs:
                found.append(f"{text} only in the newer revision")
            elif old_cell.arcs[arc] != new_cell.arcs[arc]:
                found.append(f"{text}: sense or tables differ")
        only_old = len(old_cell.power_arcs - new_cell.power_arcs)
        only_new = len(new_cell.power_arcs - old_cell.power_arcs)
        if only_old or only_new:
            found.append(f"internal power groups: {only_old} only in the older, {only_new} only in the newer revision")
        if set(old_cell.leakage) != set(new_cell.leakage):
            found.append("leakage states differ")
        for item in found:
            notes.append((item, corner))

    # Merge the corners that report the same difference
    merged = {}
    for item, corner in notes:
        merged.setdefault(item, []).append(corner)
    return [f"{item} ({', '.join(corners)})" if len(corners) < len(CORNER_FILES) else item
            for item, corners in merged.items()]


def attribute_changes(name, old, new, tally):
    """Simple attributes whose text differs, by attribute name, over the three corners."""
    for corner in CORNER_FILES:
        old_cell, new_cell = old[corner]["cells"][name], new[corner]["cells"][name]
        for key in sorted(set(old_cell.attributes) & set(new_cell.attributes), key=str):
            old_attributes, new_attributes = old_cell.attributes[key], new_cell.attributes[key]
            for attribute in sorted(set(old_attributes) | set(new_attributes)):
                before, after = old_attributes.get(attribute), new_attributes.get(attribute)
                if before == after:
                    continue
                if before is None:
                    kind = "added"
                elif after is None:
                    kind = "removed"
                elif attribute in ("function", "state_function", "three_state", "when", "clear", "preset",
                                   "next_state", "clocked_on", "enable", "data_in") \
                        and canonical(before) == canonical(after):
                    kind = "notation only"
                else:
                    try:
                        [float(part) for part in (before + "," + after).split(",")]
                        kind = "value"
                    except ValueError:
                        kind = "text"
                entry = tally.setdefault((key[0], attribute, kind), {"groups": 0, "cells": set(), "example": None})
                entry["groups"] += 1
                entry["cells"].add(name)
                if entry["example"] is None:
                    entry["example"] = f"{short(name)}: {literal(before)} to {literal(after)}"


def summarise(cells, entries_by_cell, counts, quantity, corner):
    """Instance-weighted mean of each cell's mean change, and the largest entry, over a set of cells."""
    weighted = 0.0
    weight = 0
    largest = None
    for name in cells:
        entries = entries_by_cell[name].get((quantity, corner))
        if not entries:
            continue
        count = counts.get(name, 1)
        weighted += count * sum(entry[0] for entry in entries) / len(entries)
        weight += count
        top = max(entries, key=lambda entry: abs(entry[0]))
        if largest is None or abs(top[0]) > abs(largest[1][0]):
            largest = (name, top)
    if weight == 0:
        return None
    return weighted / weight, largest, weight


def region_means(cells, entries_by_cell, counts, quantity, corner):
    """Instance-weighted mean change in the four corners of the 2-D tables."""
    regions = {}
    for name in cells:
        entries = entries_by_cell[name].get((quantity, corner), [])
        sums = {}
        for percent, _, _, position, _ in entries:
            if position is None or not position[3]:
                continue
            row, column, index_1, index_2 = position
            slew = "small" if row < REGION_POINTS else "large" if row >= len(index_1) - REGION_POINTS else None
            load = "small" if column < REGION_POINTS else "large" if column >= len(index_2) - REGION_POINTS else None
            if slew and load:
                total, number = sums.get((slew, load), (0.0, 0))
                sums[(slew, load)] = (total + percent, number + 1)
        for region, (total, number) in sums.items():
            weighted, weight = regions.get(region, (0.0, 0))
            regions[region] = (weighted + counts.get(name, 1) * total / number, weight + counts.get(name, 1))
    return {region: weighted / weight for region, (weighted, weight) in regions.items()}


def format_table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", required=True, help="build folder that holds the final layouts")
    parser.add_argument("--layouts", required=True, help="how the output names the layouts")
    parser.add_argument("--old-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms/ihp-sg13g2/lib"))
    parser.add_argument("--new-dir", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                                                          "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib"))
    parser.add_argument("--old-revision", default="0.1.3")
    parser.add_argument("--new-revision", default="0.1.4")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()
    start = time.time()
    try:
        write_record(arguments)
    except RevisionError as error:
        progress(f"FAIL {error}")
        return 1
    except (OSError, KeyError, IndexError, ValueError) as error:
        progress(f"FAIL {type(error).__name__}: {error}")
        return 1
    progress(f"done in {time.time() - start:.1f} s")
    return 0


def command_line(arguments):
    """The command as typed, with the build and the installation folders written as variables."""
    words = []
    for word in ["python3", "scripts/liberty_revisions.py"] + sys.argv[1:]:
        if word == arguments.build or word.startswith(arguments.build.rstrip("/") + "/"):
            word = "$RELEASE_BUILD" + word[len(arguments.build.rstrip("/")):]
        for variable, default in (("FLOW_HOME", "/opt/orfs/flow"), ("PDK_ROOT", "/opt/pdk")):
            value = os.environ.get(variable, default)
            if value and word.startswith(value.rstrip("/") + "/"):
                word = f"${variable}" + word[len(value.rstrip("/")):]
        words.append(word if word.startswith("$") else shlex.quote(word))
    return " ".join(words)


def write_record(arguments):
    old_revision, new_revision = arguments.old_revision, arguments.new_revision

    # Count the standard cells of the final layouts
    partition_design, partition_counts = read_components(os.path.join(arguments.build, PARTITION_DEF))
    top_design, top_counts = read_components(os.path.join(arguments.build, TOP_DEF))
    copies = top_counts.get(partition_design, 0)
    if copies == 0:
        raise RevisionError(f"the top layout holds no instance of {partition_design}")
    progress(f"layouts: {partition_design} {sum(partition_counts.values())} components, "
             f"{top_design} {sum(top_counts.values())} components with {copies} of {partition_design}")
    counts = {}
    excluded = {}
    for level_counts, factor in ((partition_counts, copies), (top_counts, 1)):
        for master, count in level_counts.items():
            target = counts if master.startswith("sg13g2_") else excluded
            target[master] = target.get(master, 0) + factor * count
    excluded.pop(partition_design, None)
    if not counts:
        raise RevisionError("the layouts hold no sg13g2 standard cell")

    # Read both revisions at the three corners
    old, new = {}, {}
    for corner, file_name in CORNER_FILES.items():
        old[corner] = read_library(os.path.join(arguments.old_dir, file_name), old_revision, corner)
        new[corner] = read_library(os.path.join(arguments.new_dir, file_name), new_revision, corner)
    for corner in CORNER_FILES:
        for revision, library in ((old_revision, old[corner]), (new_revision, new[corner])):
            missing = sorted(name for name in counts if name not in library["cells"])
            if missing:
                raise RevisionError(f"{revision} {corner} lacks design cells: {', '.join(missing)}")

    # Sort the cells into classes
    classes = {key: [] for key, _, _ in CLASSES}
    library_cells = sorted(set(old["slow"]["cells"]) | set(new["slow"]["cells"]))
    for name in library_cells:
        key = classify(name)
        if key is None:
            if name in counts:
                raise RevisionError(f"design cell {name} falls in no class")
            progress(f"library cell {name} falls in no class, left out")
            continue
        classes[key].append(name)
    used_classes = [key for key, _, _ in CLASSES if any(name in counts for name in classes[key])]
    if not used_classes:
        raise RevisionError("no class holds a design cell")
    progress(f"{len(counts)} cell types and {sum(counts.values())} instances over the chip in "
             f"{len(used_classes)} classes")

    # Compare every cell that both revisions hold at every corner
    results = {"undefined": []}
    common = [name for name in library_cells
              if all(name in old[corner]["cells"] and name in new[corner]["cells"] for corner in CORNER_FILES)]
    entries_by_cell = {}
    structure = {}
    attributes = {}
    for name in common:
        entries_by_cell[name] = cell_entries(name, old, new, results)
        structure[name] = structure_changes(name, old, new)
        attribute_changes(name, old, new, attributes)
    compared = sum(len(entries) for cell in entries_by_cell.values() for entries in cell.values())
    progress(f"compared {compared} entries in {len(common)} cells")
    for name in counts:
        if classify(name) not in ("no_timing", "ties") and not entries_by_cell[name].get(("delay", "slow")):
            raise RevisionError(f"design cell {name} has no delay table in common at slow")
    if results["undefined"]:
        progress(f"{len(results['undefined'])} entries are zero in {old_revision} and not in {new_revision}")

    lines = write_text(arguments, old, new, counts, excluded, classes, used_classes, entries_by_cell,
                       structure, attributes, results, copies, partition_counts, top_counts)
    os.makedirs(os.path.dirname(os.path.abspath(arguments.output)), exist_ok=True)
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    progress(f"wrote {arguments.output}")


def short(name):
    return name[len("sg13g2_"):] if name.startswith("sg13g2_") else name


def literal(text, length=28):
    if text is None:
        return "(none)"
    return "``" + (text if len(text) <= length else text[:length - 3] + "...") + "``"


def percent_text(value, places=3):
    value = round(value, places)
    return f"{0:.{places}f}" if value == 0 else f"{value:+.{places}f}"


def mean_text(summary):
    return "-" if summary is None else percent_text(summary[0])


def describe_position(position, quantity):
    if position is None or not position[2]:
        return ""
    row, column, index_1, index_2 = position
    if quantity in TABLE_SCALED:
        text = f"data slew {index_1[row]:g} ns"
        if index_2:
            text += f", clock slew {index_2[column]:g} ns"
        return text
    text = f"slew {index_1[row]:g} ns"
    if index_2:
        text += f", load {index_2[column] * 1000:g} fF"
    return text


def largest_text(summary, quantity):
    if summary is None:
        return "-"
    name, (percent, absolute, label, position, _) = summary[1]
    if percent == 0:
        return "0 (no entry changed)"
    if round(percent, 3) == 0:
        return f"below 0.001 ({short(name)})"
    unit, scale = UNITS[quantity]
    text = f"{percent_text(percent)} {short(name)} {label}"
    place = describe_position(position, quantity)
    if place:
        text += f" at {place}"
    return text + f" ({absolute * scale:+.3g} {unit})"


def write_text(arguments, old, new, counts, excluded, classes, used_classes, entries_by_cell, structure,
               attributes, results, copies, partition_counts, top_counts):
    old_revision, new_revision = arguments.old_revision, arguments.new_revision
    labels = {key: label for key, label, _ in CLASSES}
    layouts = arguments.layouts
    instances = {key: sum(counts.get(name, 0) for name in classes[key]) for key in classes}
    used = {key: [name for name in classes[key] if name in counts] for key in classes}
    total = sum(counts.values())
    partition_cells = sum(count for master, count in partition_counts.items() if master.startswith("sg13g2_"))
    top_cells = sum(count for master, count in top_counts.items() if master.startswith("sg13g2_"))
    title = f"Standard-cell Liberty {old_revision} against {new_revision}"

    def summary(key, quantity, corner):
        return summarise(used[key], entries_by_cell, counts, quantity, corner)

    lines = [f".. Generated by scripts/liberty_revisions.py: {command_line(arguments)}",
             f"   ($RELEASE_BUILD holds {layouts}).", "", title, "=" * len(title), ""]
    lines += [
        f"The IHP SG13G2 standard cells come with two revisions of their Liberty views. The flow "
        f"platform's copy is revision {old_revision}, and the kit's own copy in ``libs.ref`` is revision "
        f"{new_revision}. This record compares the two on the cells of {layouts}, by cell class.",
        "",
        f"The chip holds {total:,} standard cells: {partition_cells:,} in each of the {copies} "
        f"partitions and {top_cells:,} at the top, fill cells included. The SRAM macros "
        f"({' and '.join(f'{count} {master}' for master, count in sorted(excluded.items()))}) and the "
        f"{copies} partition instances are not standard cells and are left out.",
        "",
        "Inputs",
        "------",
        "",
    ]
    rows = []
    for revision, libraries, place in ((old_revision, old, "flow platform"), (new_revision, new, "kit, libs.ref")):
        for corner, file_name in CORNER_FILES.items():
            rows.append([revision, place, CORNER_LABELS[corner], file_name, libraries[corner]["date"]])
    lines += format_table(["Revision", "Copy", "Corner", "File", "Header date"], rows)
    lines += [
        "",
        "The revision and the date are the ``revision`` and ``date`` fields of each file's header. The "
        "script fails when a file's revision is not the one expected.",
        "",
        "Method",
        "------",
        "",
        "Every entry that both revisions hold is compared: the cell_rise and cell_fall tables and the "
        "output transition tables of every timing arc at the slow and fast corners, the setup, hold, recovery "
        "and removal tables at the same corners, the rise_power and fall_power tables of every internal "
        "power group and the leakage of every state at the typical corner, and the capacitance of every pin. "
        "Tables are matched by pin, related pin, timing type and condition, and the script fails when like "
        "tables do not have the same index values, so no entry is interpolated.",
        "",
        f"A change is given in percent of the {old_revision} entry. Constraints cross zero inside their "
        f"tables, so their change is given in percent of the largest magnitude in the same {old_revision} "
        f"table. A class's mean is the instance-weighted mean over its cells of each cell's mean change over "
        f"all of its entries. The largest change is the single entry of largest magnitude in the class, with "
        f"its cell, arc, table point and absolute change. Slew is the input or data slew, and load the "
        f"output load.",
        "",
    ]

    # Delay and transition
    lines += ["Cell delay", "----------", ""]
    rows = []
    for key in used_classes:
        slow, fast = summary(key, "delay", "slow"), summary(key, "delay", "fast")
        rows.append([labels[key], len(used[key]), f"{instances[key]:,}", mean_text(slow),
                     largest_text(slow, "delay"), mean_text(fast), largest_text(fast, "delay")])
    lines += format_table(["Class", "Types", "Instances", "Slow mean (%)", "Slow largest (%)",
                           "Fast mean (%)", "Fast largest (%)"], rows)
    unused = [labels[key].lower() for key, _, _ in CLASSES if key not in used_classes]
    untimed = [labels[key].lower() for key in used_classes if summary(key, "delay", "slow") is None]
    lines += ["", f"The design uses no cell of these classes: {', '.join(unused)}."
              + (" The kit has no adder cell, so the adders of the design are built from XOR, XNOR, AO, AOI "
                 "and OAI cells." if not classes["adders"] else "")
              + (f" These classes have no delay arc: {', '.join(untimed)}." if untimed else ""), ""]

    lines += ["The output transition tables of the same arcs:", ""]
    rows = []
    for key in used_classes:
        slow, fast = summary(key, "transition", "slow"), summary(key, "transition", "fast")
        if slow or fast:
            rows.append([labels[key], f"{instances[key]:,}", mean_text(slow), largest_text(slow, "transition"),
                         mean_text(fast), largest_text(fast, "transition")])
    lines += format_table(["Class", "Instances", "Slow mean (%)", "Slow largest (%)", "Fast mean (%)",
                           "Fast largest (%)"], rows)
    lines += [""]

    regions = [("small", "small"), ("small", "large"), ("large", "small"), ("large", "large")]
    lines += [f"Delay change by table region, instance-weighted mean in percent. Small is the first "
              f"{REGION_POINTS} index points of a table and large the last {REGION_POINTS} (slew 0.0186 and "
              f"0.0966 ns against 1.263 and 2.507 ns, load 1 and 23.4 fF against 180 and 300 fF at drive "
              f"strength 1):", ""]
    rows = []
    for key in used_classes:
        row = [labels[key]]
        for corner in ("slow", "fast"):
            means = region_means(used[key], entries_by_cell, counts, "delay", corner)
            row += [percent_text(means[region]) if region in means else "-" for region in regions]
        if any(cell != "-" for cell in row[1:]):
            rows.append(row)
    header = ["Class"] + [f"{corner} {slew[0].upper()}/{load[0].upper()}" for corner in ("Slow", "Fast")
                          for slew, load in regions]
    lines += format_table(header, rows)
    lines += ["", "S/L is small slew and large load, and so on.", ""]

    # Constraints
    lines += ["Setup, hold, recovery and removal", "---------------------------------", ""]
    rows = []
    for key in used_classes:
        for check, check_label in CHECKS:
            slow, fast = summary(key, check, "slow"), summary(key, check, "fast")
            if slow is None and fast is None:
                continue
            rows.append([labels[key], check_label, f"{(slow or fast)[2]:,}", mean_text(slow),
                         largest_text(slow, check), mean_text(fast), largest_text(fast, check)])
    if not rows:
        raise RevisionError("no setup or hold table of a design cell was compared")
    lines += format_table(["Class", "Check", "Instances", "Slow mean (%)", "Slow largest (%)",
                           "Fast mean (%)", "Fast largest (%)"], rows)
    lines += [""]

    # Power
    lines += ["Power at the typical corner", "---------------------------", ""]
    rows = []
    for key in used_classes:
        internal, leakage = summary(key, "internal", "typ"), summary(key, "leakage", "typ")
        rows.append([labels[key], f"{instances[key]:,}", mean_text(internal), largest_text(internal, "internal"),
                     mean_text(leakage), largest_text(leakage, "leakage")])
    lines += format_table(["Class", "Instances", "Internal mean (%)", "Internal largest (%)",
                           "Leakage mean (%)", "Leakage largest (%)"], rows)
    lines += ["", "Internal power is compared entry by entry, on input and output pins alike. The leakage "
              "entries are cell_leakage_power and the leakage of every state.", ""]

    # Capacitance
    lines += ["Pin capacitance", "---------------", ""]
    rows = []
    for key in used_classes:
        nominal, upper, lower = summary(key, "capacitance", "slow"), summary(key, "upper", "slow"), \
            summary(key, "lower", "fast")
        if nominal or upper or lower:
            rows.append([labels[key], f"{instances[key]:,}", mean_text(nominal), largest_text(nominal, "capacitance"),
                         mean_text(upper), largest_text(upper, "upper"), mean_text(lower),
                         largest_text(lower, "lower")])
    lines += format_table(["Class", "Instances", "Nominal slow (%)", "Nominal largest (%)", "Upper end slow (%)",
                           "Upper largest (%)", "Lower end fast (%)", "Lower largest (%)"], rows)
    lines += ["", "Nominal is the capacitance, rise_capacitance and fall_capacitance of a pin. The upper and "
              "lower ends are those of its rise_capacitance_range and fall_capacitance_range, or the nominal "
              "value where a pin has no range.", ""]

    lines += write_note(old_revision, new_revision, old, new, used_classes, used, labels, entries_by_cell, counts)

    # Cells outside the design
    lines += ["Cells the design does not use", "-----------------------------", ""]
    lines += ["The kit's other cells, each counted once (mean and largest change in percent):", ""]
    rows = []
    for key, label, _ in CLASSES:
        others = [name for name in classes[key] if name not in counts and name in entries_by_cell]
        if not others:
            continue
        row = [label, ", ".join(short(name) for name in others)]
        for quantity, corner in (("delay", "slow"), ("delay", "fast"), ("setup", "slow"), ("hold", "fast"),
                                 ("internal", "typ"), ("upper", "slow")):
            found = summarise(others, entries_by_cell, {}, quantity, corner)
            row.append("-" if found is None else f"{percent_text(found[0], 2)} / {percent_text(found[1][1][0], 2)}")
        rows.append(row)
    lines += format_table(["Class", "Cells", "Delay slow", "Delay fast", "Setup slow", "Hold fast",
                           "Internal typ", "Upper end slow"], rows)
    lines += [""]

    # Structure
    lines += ["Pins, areas, functions and arcs", "-------------------------------", ""]
    changed = [name for name in sorted(structure) if structure[name]]
    only = []
    for corner in CORNER_FILES:
        for name in sorted(set(old[corner]["cells"]) ^ set(new[corner]["cells"])):
            revision = old_revision if name in old[corner]["cells"] else new_revision
            only.append((name, f"only in {revision} at {corner}"))
    if not changed and not only:
        lines += [f"No cell differs between {old_revision} and {new_revision} in its pins and their "
                  f"directions, its area, the functions of its pins, its sequential state (both compared as "
                  f"truth tables), its timing arcs and their tables, its internal power groups or its leakage "
                  f"states, at any of the three corners. Both revisions hold the same {len(structure)} cells.", ""]
    else:
        rows = [[short(name), "yes" if name in counts else "no", "; ".join(structure[name])] for name in changed]
        rows += [[short(name), "yes" if name in counts else "no", text] for name, text in only]
        lines += format_table(["Cell", "In design", "Difference"], rows)
        lines += [""]

    # Other attributes
    lines += ["Other attributes whose text differs, counted over the three corners:", ""]
    rows = []
    for (level, attribute, kind), entry in sorted(attributes.items(), key=lambda item: (-item[1]["groups"], item[0])):
        in_design = sum(1 for name in entry["cells"] if name in counts)
        rows.append([level, attribute, kind, entry["groups"], len(entry["cells"]), in_design, entry["example"]])
    lines += format_table(["Group", "Attribute", "Change", "Groups", "Cells", "In design", "Example"], rows)
    lines += ["", "A change of notation only, such as ``RESET_B'`` written ``!RESET_B``, leaves the truth table "
              "as it was. The capacitance ranges are compared in percent above.", ""]
    if results["undefined"]:
        lines += [f"{len(results['undefined'])} entries are zero in {old_revision} and not in {new_revision}, "
                  f"so they have no change in percent and are left out, for example "
                  f"{results['undefined'][0]}.", ""]
    return lines


def write_note(old_revision, new_revision, old, new, used_classes, used, labels, entries_by_cell, counts):
    design_cells = [name for key in used_classes for name in used[key]]
    lines = ["Largest differences", "-------------------", ""]

    def largest(quantities, corners, cells=design_cells):
        found = None
        for name in cells:
            for quantity in quantities:
                for corner in corners:
                    for entry in entries_by_cell[name].get((quantity, corner), []):
                        if found is None or abs(entry[0]) > abs(found[3][0]):
                            found = (name, quantity, corner, entry)
        return found

    def where(found):
        name, quantity, corner, (percent, absolute, label, position, old_value) = found
        unit, scale = UNITS[quantity]
        place = describe_position(position, quantity)
        return (f"{percent_text(percent, 2)} % on {short(name)}, {label}" + (f" at {place}" if place else "")
                + f", {corner} ({old_value * scale:.4g} to {(old_value + absolute) * scale:.4g} {unit})")

    timing = [entry for name in design_cells for (quantity, corner), entries in entries_by_cell[name].items()
              if quantity in ("delay", "transition") + TABLE_SCALED for entry in entries]
    moved = sum(1 for entry in timing if abs(entry[0]) >= 0.001)
    delay = largest(("delay",), ("slow", "fast"))
    slow = largest(("delay",), ("slow",))
    constraint = largest(TABLE_SCALED, ("slow", "fast"))
    class_means = [abs(summarise(used[key], entries_by_cell, counts, "delay", "slow")[0])
                   for key in used_classes if summarise(used[key], entries_by_cell, counts, "delay", "slow")]
    text = (f"Of the {len(timing):,} delay, transition and constraint entries of the design's cells at the "
            f"slow and fast corners, {moved:,} move by 0.001 % or more. ")
    if delay is None or delay[3][0] == 0:
        text += "No delay entry changes. "
    else:
        text += f"The largest delay change is {where(delay)}"
        text += ". " if slow is delay or slow == delay else f", and at the slow corner {where(slow)}. "
        text += f"No class mean of delay at the slow corner moves by more than {max(class_means):.3f} %. "
    if constraint is None or constraint[3][0] == 0:
        text += "No setup, hold, recovery or removal entry of the design's cells changes."
    else:
        text += f"The largest constraint change is {where(constraint)}."
    lines += [text, ""]

    # Where in the tables the visible delay changes sit
    bands = {}
    for name in design_cells:
        for percent, _, _, position, _ in entries_by_cell[name].get(("delay", "slow"), []):
            if abs(percent) < VISIBLE_PERCENT or position is None or not position[3]:
                continue
            row, column, index_1, index_2 = position
            slew = "small" if row < REGION_POINTS else "large" if row >= len(index_1) - REGION_POINTS else "middle"
            load = "small" if column < REGION_POINTS else "large" if column >= len(index_2) - REGION_POINTS else "middle"
            bands[(slew, load)] = bands.get((slew, load), 0) + 1
    if bands:
        order = sorted(bands.items(), key=lambda item: (-item[1], item[0]))
        lines += [f"At the slow corner {sum(bands.values())} delay entries of the design's cells move by "
                  f"{VISIBLE_PERCENT} % or more. By table region (slew, load) they fall in: "
                  + ", ".join(f"{slew} slew and {load} load {count}" for (slew, load), count in order) + ".", ""]

    internal = largest(("internal",), ("typ",))
    leakage = largest(("leakage",), ("typ",))
    lines += [f"The largest internal power change is {where(internal)}. The largest leakage change is "
              f"{where(leakage)}.", ""]

    # Capacitance ranges
    ranges = {}
    for revision, libraries in ((old_revision, old), (new_revision, new)):
        total = sum(libraries["slow"]["cells"][name].ranges[0] for name in design_cells)
        unequal = sum(libraries["slow"]["cells"][name].ranges[1] for name in design_cells)
        ranges[revision] = (total, unequal)
    upper = summarise(design_cells, entries_by_cell, counts, "upper", "slow")
    lower = summarise(design_cells, entries_by_cell, counts, "lower", "fast")
    nominal = largest(("capacitance",), ("slow", "fast"))

    def side(value):
        return f"{abs(value):.2f} % {'above' if value >= 0 else 'below'}"

    lines += [
        f"The capacitance ranges of the pins change most. At the slow corner {ranges[old_revision][1]} of the "
        f"{ranges[old_revision][0]} ranges of the design's cells have distinct ends in {old_revision}, and "
        f"{ranges[new_revision][1]} of {ranges[new_revision][0]} in {new_revision}. Weighted by instances "
        f"over the design's cells, the upper end at slow lies {side(upper[0])} the {old_revision} value and "
        f"the lower end at fast {side(lower[0])} it. The largest upper change is "
        f"{where(largest(('upper',), ('slow',)))}, and the largest lower change is "
        f"{where(largest(('lower',), ('fast',)))}. The nominal capacitance moves by at most "
        f"{abs(nominal[3][0]):.2f} %.",
        "",
        "A timer that reads the ranges, as OpenSTA does, takes the upper end as a pin's load in late (setup) "
        "analysis and the lower end in early (hold) analysis. Between these two revisions the ranges therefore "
        "change the timing of the design much more than the tables do: on the later revision every net "
        "carries more pin load in setup and less in hold, while the delay and constraint tables of the "
        "design's cells stay within the figures above.",
        "",
    ]

    # Ten cells of the largest delay change at slow
    rows = []
    for key in used_classes:
        for name in used[key]:
            entries = entries_by_cell[name].get(("delay", "slow"))
            if entries and any(entry[0] != 0 for entry in entries):
                top = max(entries, key=lambda entry: abs(entry[0]))
                rows.append((abs(top[0]), name, key, sum(entry[0] for entry in entries) / len(entries), top))
    rows.sort(key=lambda row: (-row[0], row[1]))
    lines += [f"The design cells whose delay changes at the slow corner ({len(rows)} of {len(design_cells)}), "
              f"largest first:", ""]
    table = [[short(name), labels[key], f"{counts[name]:,}", percent_text(mean), percent_text(top[0]), top[2],
              describe_position(top[3], "delay")] for _, name, key, mean, top in rows[:10]]
    lines += format_table(["Cell", "Class", "Instances", "Mean (%)", "Largest (%)", "Arc and table", "Point"], table)
    lines += [""]
    return lines


if __name__ == "__main__":
    sys.exit(main())
