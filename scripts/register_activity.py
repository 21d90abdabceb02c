#!/usr/bin/env python3
"""Register groups and their activity in the workload run."""

import argparse
import collections
import json
import os
import re
import shlex
import subprocess
import sys
import time

from check_run import CheckError, run

FLOP_TYPES = {"$dff", "$dffe", "$adff", "$adffe", "$dffsr", "$dffsre", "$aldff", "$aldffe"}
STORAGE_TYPE = re.compile(r"^\$(.*dff.*|.*dlatch.*|sr|ff|mem.*)$")
GATE_CELL = "sg13g2_slgcp_1"
MUX_CELL = "sg13g2_mux2_2"
PARTITION_SCOPE = re.compile(r"^u_partition\d+$")
CANDIDATE_FLOPS = 16
CANDIDATE_HELD = 0.25
COUNT_LINE = re.compile(r"ACTIVITY (\d+) edges (\d+) idle (\d+) held (\d+) closed (\d+) pulses (\d+)")
SYNTHESIS_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")
REGISTER_SUFFIX = re.compile(r"_reg((\[\d+\])*)$")
OPERATORS = {"$not": "~", "$logic_not": "!", "$and": "&", "$logic_and": "&&", "$or": "|", "$logic_or": "||",
             "$xor": "^", "$eq": "==", "$ne": "!=", "$lt": "<", "$le": "<=", "$gt": ">", "$ge": ">=",
             "$reduce_or": "|", "$reduce_bool": "|", "$reduce_and": "&", "$add": "+", "$sub": "-"}


def progress(text):
    print(f"register_activity: {text}", flush=True)


def number(value):
    return int(value, 2) if isinstance(value, str) else int(value)


# Design sources and the yosys run

def workload_plusargs(design, name):
    entries = [entry for entry in design["bench"]["plusargs"] if f"+test={name}" in entry.split()]
    if len(entries) != 1:
        raise CheckError(f"{len(entries)} bench runs named {name} in the design description")
    return entries[0].split() + [f"+period_ns={design['clocks'][0]['period_ns']}"]


def elaborate(project, design, liberty, work):
    files = [os.path.join(project, path) for path in design["files"]]
    for path in files + liberty:
        if not os.path.isfile(path):
            raise CheckError(f"missing file {path}")
    top = design["top"]
    rtl_json = os.path.join(work, "rtl.json")
    flat_json = os.path.join(work, "flat.json")
    netlist = os.path.join(work, f"{top}_flat.v")
    for path in (rtl_json, flat_json, netlist):
        if os.path.exists(path):
            os.remove(path)

    # Kit cells and the SRAM macro come in as black boxes from their Liberty views
    commands = [f"read_liberty -lib {path}" for path in liberty]
    commands += [f"read_slang --keep-hierarchy --ignore-assertions --top {top} {' '.join(files)}",
                 f"hierarchy -top {top}",
                 "proc",
                 f"write_json {rtl_json}",
                 "opt_clean",
                 "opt_dff -nosdff",
                 "memory -nomap",
                 "memory_map",
                 "opt_merge t:$*dff* %n",
                 "opt_clean",
                 "opt_dff -nosdff",
                 "opt_clean",
                 "flatten",
                 "opt_merge t:$*dff* %n",
                 "opt_clean",
                 "bwmuxmap",
                 f"write_json {flat_json}",
                 f"write_verilog -norename -noattr {netlist}"]
    log_path = os.path.join(work, "elaborate.log")
    code = run(["yosys", "-q", "-l", log_path, "-p", "; ".join(commands)], os.path.join(work, "elaborate.out"), 900)
    if code != 0 or not os.path.isfile(netlist) or not os.path.isfile(flat_json):
        raise CheckError(f"elaboration failed, see {log_path}")
    return rtl_json, flat_json, netlist


# Register names as the RTL declares them

def instance_path(module_name, top):
    if module_name == top:
        return ""
    prefix = f"{top}."
    _, _, path = module_name.partition("$")
    return path[len(prefix):] if path.startswith(prefix) else None


def hdl_index(net, position):
    width = len(net["bits"])
    offset = net.get("offset", 0)
    return offset + width - 1 - position if net.get("upto") else offset + position


def bit_label(wire, index, net):
    return wire if len(net["bits"]) == 1 and net.get("offset", 0) == 0 else f"{wire}[{index}]"


def rtl_register_names(path, top):
    """Name each register bit of the elaborated design, keyed by scope, wire and index."""
    with open(path) as handle:
        modules = json.load(handle)["modules"]
    names = {}
    instances = set()
    declared = set()
    for module_name, module in modules.items():
        scope = instance_path(module_name, top)
        if scope is None:
            continue
        instances.add(scope)
        wires = collections.defaultdict(list)
        for wire, net in module["netnames"].items():
            if net["hide_name"]:
                continue
            for position, bit in enumerate(net["bits"]):
                if isinstance(bit, int):
                    wires[bit].append((wire, hdl_index(net, position), net))

        # Count the elements of each unpacked array from the elements that are written
        elements = collections.defaultdict(int)
        for cell_name in module["cells"]:
            match = re.match(r"\$driver\$(.+?)\[(\d+)\]", cell_name)
            if match:
                elements[match.group(1)] = max(elements[match.group(1)], int(match.group(2)) + 1)

        for cell_name, cell in module["cells"].items():
            if cell["type"] not in FLOP_TYPES:
                continue
            register = cell_name[len("$driver$"):] if cell_name.startswith("$driver$") else None
            q_bits = cell["connections"]["Q"]
            for position, bit in enumerate(q_bits):
                aliases = wires.get(bit, [])
                if not aliases:
                    continue
                name = None
                if register:
                    owners = [entry for entry in aliases if register == entry[0] or
                              register.startswith(entry[0] + "[") or register.startswith(entry[0] + ".")]
                    if owners:
                        wire, index, net = max(owners, key=lambda entry: len(entry[0]))
                        count = elements.get(wire, 0)
                        if register.startswith(wire + "[") and count and len(net["bits"]) % count == 0:
                            element = re.match(r"\[(\d+)\]", register[len(wire):]).group(1)
                            width = len(net["bits"]) // count
                            name = f"{wire}[{element}][{index % width}]" if width > 1 else f"{wire}[{element}]"
                        else:
                            name = bit_label(wire, index, net)
                if name is None:
                    wire, index, net = min(aliases, key=lambda entry: (len(entry[0]), entry[0]))
                    name = bit_label(wire, index, net)
                for wire, index, net in aliases:
                    names[(scope, wire, index)] = name
                declared.add(f"{scope}.{name}" if scope else name)
    return names, instances, declared


# Flops, clocks and enables of the flat netlist

class Netlist:
    def __init__(self, path, top, names, instances):
        with open(path) as handle:
            self.module = json.load(handle)["modules"][top]
        self.cells = self.module["cells"]
        self.names = names
        self.instances = instances
        self.owners = {}
        self.conditions = {}
        self.keys = {}
        self.public = collections.defaultdict(list)
        self.any_name = {}
        for wire, net in self.module["netnames"].items():
            for position, bit in enumerate(net["bits"]):
                if not isinstance(bit, int):
                    continue
                entry = (wire, hdl_index(net, position), net)
                if not net["hide_name"]:
                    self.public[bit].append(entry)
                if bit not in self.any_name or (not net["hide_name"] and self.any_name[bit][2]["hide_name"]):
                    self.any_name[bit] = entry
        self.ports = {}
        for port, data in self.module["ports"].items():
            if data["direction"] == "input":
                for position, bit in enumerate(data["bits"]):
                    self.ports[bit] = port if len(data["bits"]) == 1 else f"{port}[{position}]"
        self.drivers = {}
        for cell_name, cell in self.cells.items():
            for port, direction in cell.get("port_directions", {}).items():
                if direction == "output":
                    for position, bit in enumerate(cell["connections"][port]):
                        if isinstance(bit, int):
                            self.drivers[bit] = (cell_name, port, position)

    def owner(self, path):
        """Instance that declares a dotted name: the longest instance path in front of it."""
        known = self.owners.get(path)
        if known is None:
            pieces = path.split(".")
            known = ""
            for count in range(len(pieces) - 1, 0, -1):
                prefix = ".".join(pieces[:count])
                if prefix in self.instances:
                    known = prefix
                    break
            self.owners[path] = known
        return known

    @staticmethod
    def cell_scope(cell_name):
        if not cell_name.startswith("$flatten\\"):
            return ""
        end = cell_name.find(".$")
        return cell_name[len("$flatten"):end].replace("\\", "") if end > 0 else ""

    def register_name(self, bit, scope, cell_name, position):
        for wire, index, net in self.public.get(bit, []):
            if self.owner(wire) != scope:
                continue
            local = wire[len(scope) + 1:] if scope else wire
            name = self.names.get((scope, local, index))
            if name:
                return f"{scope}.{name}" if scope else name
        for wire, index, net in sorted(self.public.get(bit, []), key=lambda entry: len(entry[0])):
            if self.owner(wire) == scope:
                return bit_label(wire, index, net)
        match = re.search(r"\$\\([^$]+)\$rdreg", cell_name)
        local = f"{match.group(1)}.read_data" if match else cell_name
        return f"{scope}.{local}[{position}]" if scope else f"{local}[{position}]"

    def reference(self, bit):
        """A Verilog expression for one net bit of the written netlist."""
        if isinstance(bit, str):
            return f"1'b{bit if bit in '01' else 'x'}"
        wire, index, net = self.any_name[bit]
        escaped = f"\\{wire} "
        return escaped if len(net["bits"]) == 1 and net.get("offset", 0) == 0 else f"{escaped}[{index}]"

    def vector(self, bits):
        """Concatenation of bits, most significant first, with runs of one wire as slices."""
        pieces = []
        for bit in reversed(bits):
            wire, index, net = self.any_name[bit]
            scalar = len(net["bits"]) == 1 and net.get("offset", 0) == 0
            if pieces and pieces[-1][0] == wire and not scalar and pieces[-1][2] == index + 1:
                pieces[-1][2] = index
                continue
            pieces.append([wire, index, index, scalar])
        text = []
        for wire, high, low, scalar in pieces:
            if scalar:
                text.append(f"\\{wire} ")
            elif high == low:
                text.append(f"\\{wire} [{high}]")
            else:
                text.append(f"\\{wire} [{high}:{low}]")
        return "{" + ", ".join(text) + "}"

    def net_name(self, bit, scope, near=False):
        """Public name of a net, taken from the given scope or the nearest one above it."""
        if isinstance(bit, str):
            return f"1'b{bit}"
        candidates = self.public.get(bit, [])
        if not candidates:
            return None

        def rank(entry):
            owner = self.owner(entry[0])
            if owner == scope:
                return (0, 0, len(entry[0]), entry[0])
            if owner == "" or scope.startswith(owner + "."):
                return (1, -len(owner), len(entry[0]), entry[0])
            return (2, 0, len(entry[0]), entry[0])

        best = min(candidates, key=rank)
        if near and rank(best)[0] == 2:
            return None
        wire, index, net = best
        return bit_label(wire, index, net)

    def wire_slice(self, bits):
        """A named slice that holds exactly these bits, if there is one."""
        for wire, index, net in self.public.get(bits[0], []):
            wanted = [(wire, index + step) for step in range(len(bits))]
            if all(any((entry[0], entry[1]) == name for entry in self.public.get(bit, []))
                   for name, bit in zip(wanted, bits)):
                return f"{wire}[{index + len(bits) - 1}:{index}]"
        return None

    def terms(self, bits, scope, depth):
        """A multi-bit signal as one text, or as a list of its bits' texts, most significant first."""
        if all(isinstance(bit, str) for bit in bits):
            return f"{len(bits)}'b" + "".join(reversed(bits))
        if len(bits) == 1:
            return [self.expression(bits[0], scope, depth)]
        named = self.wire_slice(bits)
        if named:
            return named
        driver = self.drivers.get(bits[0]) if isinstance(bits[0], int) else None
        if driver and depth > 0 and self.cells[driver[0]]["connections"].get("Y") == bits:
            return self.operation(self.cells[driver[0]], scope, depth)
        return [self.expression(bit, scope, depth - 1) for bit in reversed(bits)]

    def signal_text(self, bits, scope, depth):
        if len(bits) == 1:
            return self.expression(bits[0], scope, depth)
        found = self.terms(bits, scope, depth)
        return found if isinstance(found, str) else "{" + ", ".join(found) + "}"

    def operation(self, cell, scope, depth):
        kind = cell["type"]
        connections = cell["connections"]
        zero = "B" in connections and all(bit == "0" for bit in connections["B"])
        if kind in ("$reduce_or", "$reduce_bool", "$reduce_and") or (kind in ("$eq", "$ne") and zero):
            found = self.terms(connections["A"], scope, depth - 1)
            joiner = "&" if kind == "$reduce_and" else "|"
            if isinstance(found, str):
                text = f"{joiner}{found}"
            elif len(found) == 1:
                text = found[0]
            else:
                text = "(" + f" {joiner} ".join(found) + ")"
            return f"!{text}" if kind == "$eq" else text
        if kind == "$mux":
            select = self.signal_text(connections["S"], scope, depth - 1)
            high = self.signal_text(connections["B"], scope, depth - 1)
            low = self.signal_text(connections["A"], scope, depth - 1)
            return f"({select} ? {high} : {low})"
        operator = OPERATORS.get(kind)
        if operator is None:
            return "(...)"
        if "B" in connections:
            left = self.signal_text(connections["A"], scope, depth - 1)
            right = self.signal_text(connections["B"], scope, depth - 1)
            return f"({left} {operator} {right})"
        return f"{operator}{self.signal_text(connections['A'], scope, depth - 1)}"

    def expression(self, bit, scope, depth=4):
        """Name a one-bit net, or spell out the logic that drives it where no name is near."""
        name = self.net_name(bit, scope, near=True)
        if name:
            return name
        driver = self.drivers.get(bit) if isinstance(bit, int) else None
        if driver and depth > 0 and len(self.cells[driver[0]]["connections"].get("Y", [])) == 1:
            return self.operation(self.cells[driver[0]], scope, depth)
        return self.net_name(bit, scope) or "(...)"

    def condition(self, bit, depth=12):
        """A structural key of the logic behind a one-bit net, equal for nets that compute the same
        function of the same nets. Memory words get one enable net a bit, built from separate bits of
        one replicated select, so their enables only agree after this."""
        if isinstance(bit, str):
            return bit
        known = self.conditions.get(bit)
        if known is not None:
            return known
        key = ("net", bit)
        driver = self.drivers.get(bit)
        if driver and depth > 0:
            cell_name, port, position = driver
            cell = self.cells[cell_name]
            kind = cell["type"]
            connections = cell["connections"]
            width = len(connections.get("Y", []))
            same = all(len(connections[name]) == width for name in ("A", "B") if name in connections)
            if kind in ("$and", "$or", "$xor", "$xnor") and same:
                inputs = sorted((self.condition(connections["A"][position], depth - 1),
                                 self.condition(connections["B"][position], depth - 1)), key=repr)
                key = (kind, *inputs)
            elif kind == "$not" and same:
                key = (kind, self.condition(connections["A"][position], depth - 1))
            elif kind == "$mux":
                low = self.condition(connections["A"][position], depth - 1)
                high = self.condition(connections["B"][position], depth - 1)
                select = self.condition(connections["S"][0], depth - 1)
                if (low, high) == ("0", "1"):
                    key = select
                elif low == high:
                    key = low
                else:
                    key = (kind, low, high, select)
            elif position == 0 and kind in ("$logic_and", "$logic_or", "$logic_not", "$reduce_and", "$reduce_or",
                                            "$reduce_bool", "$eq", "$ne"):
                key = (kind,) + tuple(tuple(self.condition(item, depth - 1) for item in connections[name])
                                      for name in ("A", "B") if name in connections)
        identity = self.keys.setdefault(key, len(self.keys))
        self.conditions[bit] = identity
        return identity

    def trace_clock(self, bit):
        """Follow a clock net back through clock gates and root muxes to its port."""
        gates = []
        while bit not in self.ports:
            driver = self.drivers.get(bit)
            if driver is None:
                return None, gates
            cell_name, port, _ = driver
            cell_type = self.cells[cell_name]["type"]
            if cell_type == GATE_CELL and port == "GCLK":
                gates.append(cell_name)
                bit = self.cells[cell_name]["connections"]["CLK"][0]
            elif cell_type == MUX_CELL and port == "X":
                bit = self.cells[cell_name]["connections"]["A0"][0]
            else:
                return None, gates
        return self.ports[bit], gates


def gate_instance(cell_name):
    return cell_name[:-len(".u_gate")] if cell_name.endswith(".u_gate") else cell_name


def collect_groups(netlist):
    groups = collections.OrderedDict()
    unsupported = collections.Counter()
    for cell_name in sorted(netlist.cells):
        cell = netlist.cells[cell_name]
        cell_type = cell["type"]
        if cell_type not in FLOP_TYPES:
            if STORAGE_TYPE.match(cell_type):
                unsupported[cell_type] += 1
            continue
        scope = netlist.cell_scope(cell_name)
        first = scope.split(".")[0]
        level = first if PARTITION_SCOPE.match(first) else "top"
        parameters = cell["parameters"]
        clock = cell["connections"]["CLK"][0]
        clock_polarity = number(parameters.get("CLK_POLARITY", "1"))
        enable = None
        condition = None
        if "EN" in cell["connections"]:
            enable = (cell["connections"]["EN"][0], number(parameters.get("EN_POLARITY", "1")))
            condition = (netlist.condition(enable[0]), enable[1])
        key = (level, clock, clock_polarity, condition)
        group = groups.get(key)
        if group is None:
            group = groups[key] = {"level": level, "clock": clock, "polarity": clock_polarity, "enable": enable,
                                   "bits": [], "flops": [], "flop_scopes": [], "scopes": collections.Counter()}
        for position, bit in enumerate(cell["connections"]["Q"]):
            group["bits"].append(bit)
            group["flops"].append(netlist.register_name(bit, scope, cell_name, position))
            group["flop_scopes"].append(scope)
        group["scopes"][scope] += len(cell["connections"]["Q"])
    if unsupported:
        raise CheckError("storage cells that the counters do not cover: " +
                         ", ".join(f"{count} {kind}" for kind, count in sorted(unsupported.items())))
    return list(groups.values())


def describe_groups(netlist, groups):
    traces = []
    for group in groups:
        root, gates = netlist.trace_clock(group["clock"])
        if root is None:
            raise CheckError(f"the clock of {group['flops'][0]} comes from no port through gates and muxes")
        traces.append((root, gates))

    # Find the top's gates in front of the partitions' clock ports
    shared = set()
    for group, (root, gates) in zip(groups, traces):
        if group["level"] != "top":
            shared.update(gate for gate in gates if not gate.startswith(group["level"] + "."))

    for index, (group, (root, gates)) in enumerate(zip(groups, traces)):
        group["index"] = index
        group["root"] = root
        level = group["level"]
        group["own_gates"] = [gate for gate in gates if gate not in shared]

        # Count a partition's groups on its own clock port, inside the top's processing gate
        group["gates"] = [gate for gate in gates if level == "top" or gate.startswith(level + ".")]
        gates = group["gates"]
        scope = max(group["scopes"], key=group["scopes"].get)
        if gates:
            gate = netlist.cells[gates[0]]
            group["count_clock"] = gate["connections"]["CLK"][0]
            wrapper = gate_instance(gates[0])
            gate_scope = netlist.owner(wrapper)
            group["gate_open"] = (gate["connections"]["GATE"][0], gate["connections"]["SCE"][0])
            group["gate_text"] = netlist.expression(gate["connections"]["GATE"][0], gate_scope)
        else:
            group["count_clock"] = group["clock"]
            group["gate_open"] = None
        if group["enable"]:
            bit, polarity = group["enable"]
            text = netlist.expression(bit, scope)
            group["enable_text"] = text if polarity else f"!{text}"
        else:
            group["enable_text"] = None
        group["name"] = group_name(group["flops"])
    return sorted(gate_instance(gate) for gate in shared)


def register_of(flop):
    return re.sub(r"(\[\d+\])+$", "", flop)


def split_registers(groups):
    """Give every register of a group that loads in each cycle a group of its own."""
    result = []
    for group in groups:
        if group["enable"] or group["own_gates"]:
            result.append(group)
            continue
        registers = collections.OrderedDict()
        for bit, flop, scope in zip(group["bits"], group["flops"], group["flop_scopes"]):
            registers.setdefault(register_of(flop), []).append((bit, flop, scope))
        for members in registers.values():
            part = dict(group)
            part["bits"] = [bit for bit, _, _ in members]
            part["flops"] = [flop for _, flop, _ in members]
            part["flop_scopes"] = [scope for _, _, scope in members]
            part["scopes"] = collections.Counter(part["flop_scopes"])
            part["name"] = group_name(part["flops"])
            result.append(part)
    for index, group in enumerate(result):
        group["index"] = index
    separate_names(result)
    return result


def separate_names(groups):
    """Tell apart groups that got the same name, such as the elements of an array with one enable each."""
    named = collections.defaultdict(list)
    for group in groups:
        named[(group["level"], group["name"])].append(group)
    for members in named.values():
        if len(members) < 2:
            continue
        for number, group in enumerate(members):
            if len(group["flops"]) == 1:
                group["name"] = group["flops"][0]
                continue
            indices = [re.findall(r"\[\d+\]", flop[len(register_of(flop)):])[:-1] for flop in group["flops"]]
            common = []
            for pieces in zip(*indices):
                if len(set(pieces)) != 1:
                    break
                common.append(pieces[0])
            group["name"] += f", element {''.join(common)}" if common else f", part {number + 1}"


def group_name(flops):
    """The register that the flops belong to, or the scope that holds all of them."""
    elements = set(re.sub(r"\[\d+\]$", "", flop) for flop in flops)
    if len(elements) == 1:
        return elements.pop()
    registers = collections.Counter(register_of(flop) for flop in flops)
    if len(registers) == 1:
        return next(iter(registers))

    # Name array elements where a few of them share the group, to keep the groups of other elements apart
    if len(elements) <= 3:
        registers = collections.Counter(re.sub(r"\[\d+\]$", "", flop) for flop in flops)
    parts = [register.split(".") for register in registers]
    common = []
    for pieces in zip(*parts):
        if len(set(pieces)) != 1:
            break
        common.append(pieces[0])
    common = common[:min(len(part) for part in parts) - 1]
    prefix = ".".join(common)
    units = collections.Counter()
    for register, count in registers.items():
        units[register.split(".")[len(common)]] += count
    if len(units) <= 3:
        inner = ", ".join(sorted(units))
    else:
        inner = ", ".join(unit for unit, _ in units.most_common(3)) + ", ..."
    text = f"{prefix}.{{{inner}}}" if prefix else f"{{{inner}}}"
    return text if len(registers) <= 3 else f"{text} ({len(registers)} registers)"


# Counters added to the netlist

def instrument(netlist, groups, source, target):
    with open(source) as handle:
        text = handle.read()
    end = text.rfind("endmodule")
    if end < 0:
        raise CheckError(f"no endmodule in {source}")
    lines = ["", "  // register activity counters, one set a group"]
    for group in groups:
        index = group["index"]
        width = len(group["bits"])
        edge = "posedge" if group["polarity"] else "negedge"
        load = []
        if group["gate_open"]:
            gate, scan = group["gate_open"]
            opened = f"({netlist.reference(gate)} | {netlist.reference(scan)})"
            load.append(opened)
        if group["enable"]:
            bit, polarity = group["enable"]
            load.append(netlist.reference(bit) if polarity else f"!{netlist.reference(bit)}")
        load_text = " && ".join(load) if load else "1'b1"
        counters = ", ".join(f"activity_{kind}_{index} = 0" for kind in ("edges", "idle", "held", "closed", "pulses"))
        lines += [f"  wire [{width - 1}:0] activity_value_{index} = {netlist.vector(group['bits'])};",
                  f"  reg [{width - 1}:0] activity_last_{index};",
                  f"  longint unsigned {counters};",
                  f"  always @({edge} {netlist.reference(group['count_clock'])}) begin",
                  f"    activity_edges_{index} <= activity_edges_{index} + 1;",
                  f"    if (!({load_text})) activity_idle_{index} <= activity_idle_{index} + 1;"]
        if group["gate_open"]:
            lines.append(f"    if (!{opened}) activity_closed_{index} <= activity_closed_{index} + 1;")
        lines += [f"    if (activity_edges_{index} != 0 && activity_value_{index} == activity_last_{index})",
                  f"      activity_held_{index} <= activity_held_{index} + 1;",
                  f"    activity_last_{index} <= activity_value_{index};",
                  "  end"]
        if group["gate_open"]:
            lines.append(f"  always @({edge} {netlist.reference(group['clock'])}) "
                         f"activity_pulses_{index} <= activity_pulses_{index} + 1;")

    # Count the last edge at the end, since each edge is compared at the next one
    lines.append("  final begin")
    for group in groups:
        index = group["index"]
        lines.append(f"    $display(\"ACTIVITY {index} edges %0d idle %0d held %0d closed %0d pulses %0d\", "
                     f"activity_edges_{index}, activity_idle_{index}, activity_held_{index} + "
                     f"((activity_edges_{index} != 0 && activity_value_{index} == activity_last_{index}) ? 1 : 0), "
                     f"activity_closed_{index}, activity_pulses_{index});")
    lines += ["  end", ""]
    with open(target, "w") as handle:
        handle.write(text[:end] + "\n".join(lines) + "\n" + text[end:])


# Testbench build and run

def simulate(build_template, run_template, top, files, plusargs, work, timeout):
    binary = os.path.join(work, "bench", f"{top}_activity")
    os.makedirs(os.path.dirname(binary), exist_ok=True)
    command = shlex.split(build_template.format(top=top, work=os.path.join(work, "bench"), binary=binary,
                                                files=" ".join(shlex.quote(path) for path in files)))
    progress(f"building the testbench with the instrumented netlist ({len(files)} files)")
    if run(command, os.path.join(work, "build.log"), timeout) != 0 or not os.path.isfile(binary):
        raise CheckError(f"the testbench build failed, see {os.path.join(work, 'build.log')}")
    command = shlex.split(run_template.format(binary=binary, plusargs=" ".join(shlex.quote(arg) for arg in plusargs)))
    progress(f"running {' '.join(plusargs)}")
    log_path = os.path.join(work, "run.log")
    start = time.time()
    code = run(command, log_path, timeout, echo=("BENCH", "FIGURE"))
    wall = time.time() - start
    with open(log_path, errors="replace") as log:
        lines = [line.rstrip("\n") for line in log]
    verdicts = [line.strip() for line in lines if line.startswith("BENCH ")]
    if code != 0 or verdicts != ["BENCH PASS"]:
        raise CheckError(f"the workload run ended with exit code {code} and "
                         f"{'; '.join(verdicts) if verdicts else 'no BENCH line'}, see {log_path}")
    return lines, wall


def read_counts(lines, groups):
    counts = {}
    for line in lines:
        if not line.startswith("ACTIVITY"):
            continue
        match = COUNT_LINE.fullmatch(line.strip())
        if not match:
            raise CheckError(f"unparsed count line: {line.strip()}")
        index, *values = (int(value) for value in match.groups())
        if index >= len(groups) or index in counts:
            raise CheckError(f"count line for an unknown or repeated group: {line.strip()}")
        counts[index] = dict(zip(("edges", "idle", "held", "closed", "pulses"), values))
    missing = [group["index"] for group in groups if group["index"] not in counts]
    if missing:
        raise CheckError(f"no count line for {len(missing)} of {len(groups)} groups, "
                         f"the first {groups[missing[0]]['name']}")
    for group in groups:
        group.update(counts[group["index"]])
        if group["edges"] == 0:
            raise CheckError(f"group {group['name']} saw no clock edge")


# Layout netlist and per-instance power of the partition

def layout_power(groups, level, power_path, netlist_path):
    instances = {}
    with open(netlist_path) as handle:
        for line in handle:
            match = re.match(r"^\s*(sg13g2_\w+)\s+(\\\S+|\w+)\s*\(", line)
            if match:
                instances[match.group(2).lstrip("\\")] = match.group(1)
    power = {}
    with open(power_path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        for column in ("instance", "internal_w", "total_w"):
            if column not in header:
                raise CheckError(f"no {column} column in {power_path}")
        for line in handle:
            fields = dict(zip(header, line.rstrip("\n").split("\t")))
            power[fields["instance"]] = (float(fields["internal_w"]), float(fields["total_w"]))

    # Match instances to register bits by name, without the synthesis suffix
    by_name = collections.defaultdict(list)
    for instance in instances:
        by_name[REGISTER_SUFFIX.sub(r"\1", SYNTHESIS_SUFFIX.sub("", instance))].append(instance)
    prefix = f"{level}."
    unmapped = []
    used = set()
    for group in groups:
        if group["level"] != level:
            continue
        mapped = []
        for flop in group["flops"]:
            found = by_name.get(flop[len(prefix):], [])
            if len(found) == 1:
                mapped.append(found[0])
            else:
                unmapped.append(flop)
        used.update(mapped)
        group["mapped"] = len(mapped)
        group["internal_mw"] = 1000.0 * sum(power.get(instance, (0.0, 0.0))[0] for instance in mapped)
        group["total_mw"] = 1000.0 * sum(power.get(instance, (0.0, 0.0))[1] for instance in mapped)
        group["unpowered"] = sum(1 for instance in mapped if instance not in power)
        if group["gates"] and group["gates"][0].startswith(prefix):
            gate = group["gates"][0][len(prefix):]
            group["gate_mw"] = 1000.0 * power.get(gate, (0.0, 0.0))[1]
    flops = [instance for instance, cell in instances.items()
             if re.match(r"sg13g2_s?df", cell)]
    extra = sorted(instance for instance in flops if instance not in used)
    return unmapped, extra


# Tables

def natural(text):
    return [int(piece) if piece.isdigit() else piece for piece in re.split(r"(\d+)", text)]


def order(group):
    return (-len(group["bits"]), natural(group["name"]))


def shorten(text, limit=110):
    return text if len(text) <= limit else text[:limit - 4] + " ..."


def literal(text):
    return f"``{text}``"


def share(part, whole):
    return f"{100.0 * part / whole:.1f}" if whole else "n/a"


def clock_text(group, level):
    gates = [local(gate_instance(gate), level) for gate in group["gates"]]
    text = group["root"]
    return f"{text} gated ({', '.join(gates)})" if gates else text


def local(text, level):
    return text if level == "top" else text.replace(level + ".", "")


def enable_text(group, level="top"):
    parts = []
    if group["gate_open"]:
        parts.append(f"{group['gate_text']} (gate)")
    if group["enable_text"]:
        parts.append(group["enable_text"])
    return local(" and ".join(parts), level) if parts else "none"


def simple_table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def group_row(group, level, with_power):
    enable = shorten(enable_text(group, level))
    row = [literal(local(group["name"], level)), len(group["bits"]), literal(clock_text(group, level)),
           literal(enable) if enable != "none" else enable,
           share(group["idle"], group["edges"]) if (group["enable"] or group["gate_open"]) else "n/a",
           share(group["held"], group["edges"])]
    if with_power:
        row += [f"{group['mapped']}", f"{group['internal_mw']:.3f}", f"{group['total_mw']:.3f}"]
    return row


def weighted(members, count):
    bits = sum(len(group["bits"]) for group in members)
    if not bits:
        return "n/a"
    return f"{100.0 * sum(len(group['bits']) * group[count] / group['edges'] for group in members) / bits:.1f}"


def summary(groups, level, shared, with_power, header):
    """Flop-weighted shares of one level and its large ungated groups that hold their value."""
    members = [group for group in groups if group["level"] == level]
    gated = [group for group in members if group["own_gates"]]
    ungated = [group for group in members if not group["own_gates"]]
    rows = []
    for label, part in (("All groups", members), ("Gated", gated), ("Not gated", ungated)):
        rows.append([label, len(part), sum(len(group["bits"]) for group in part),
                     weighted(part, "idle"), weighted(part, "held")])
    total = rows[0][2]
    title = "vdp_top outside the partitions" if level == "top" else f"vdp_partition ({level})"
    shared_text = ", ".join(shared) or "no gate"
    lines = [title, "~" * len(title), "",
             f"The level holds {total} flops, of which {rows[1][2]} ({share(rows[1][2], total)} %) are clocked "
             f"by a vdp_clock_gate of their own. Gates of the top in front of the partitions ({shared_text}) "
             f"do not count as a group's own gate."]
    if level == "top":
        behind = sum(len(group["bits"]) for group in ungated if group["gates"])
        lines[-1] += f" Of the flops without a gate of their own, {behind} are behind {shared_text} alone."
    lines.append("")
    lines += simple_table(["Groups", "Count", "Flops", "Enable false (%)", "No new value (%)"], rows)
    lines.append("")

    candidates = sorted((group for group in ungated
                         if len(group["bits"]) >= CANDIDATE_FLOPS and
                         group["held"] >= CANDIDATE_HELD * group["edges"]), key=order)
    bits = sum(len(group["bits"]) for group in candidates)
    if candidates:
        lines += [f"The {len(candidates)} groups below have no gate of their own, at least {CANDIDATE_FLOPS} "
                  f"flops and no new value in at least {100 * CANDIDATE_HELD:.0f} % of the edges. "
                  f"They hold {bits} flops.", ""]
        lines += simple_table(header, [group_row(group, level, with_power) for group in candidates])
    else:
        lines += [f"No group without a gate of its own has at least {CANDIDATE_FLOPS} flops and no new value "
                  f"in at least {100 * CANDIDATE_HELD:.0f} % of the edges."]
    lines.append("")
    return lines


def source_state(project):
    def git(*arguments):
        result = subprocess.run(["git", "-C", project, *arguments], capture_output=True, text=True)
        return result.stdout if result.returncode == 0 else ""
    commit = git("rev-parse", "--short", "HEAD").strip() or "unknown"
    changed = git("status", "--porcelain", "--", "rtl", "tb", "designs", "tests")
    files = [line[3:] for line in changed.splitlines() if line.strip()]
    return commit, files


def write_tables(groups, shared, arguments, plusargs, wall, simulated, power, rst_path, tsv_path, project):
    commit, changed = source_state(project)
    levels = sorted({group["level"] for group in groups if group["level"] != "top"})
    report_levels = levels if arguments.all_partitions else levels[:1]
    with_power = power is not None
    run_text = " ".join(plusargs)
    if changed:
        origin = f"commit ``{commit}`` with local changes in {', '.join(f'``{path}``' for path in changed)}"
    else:
        origin = f"commit ``{commit}``"

    title = "Register activity in the workload run"
    lines = [title, "=" * len(title), "",
             f"This table was generated by ``scripts/register_activity.py`` from {origin}, in the testbench run "
             f"``{run_text}`` on the elaborated RTL (BENCH PASS, {simulated} simulated, "
             f"{wall:.0f} s of simulation).",
             "",
             "The RTL was elaborated and flattened by Yosys without its assertions, and the counters were added "
             "to that netlist. A group holds the flops that share one clock net and one load condition. Flops "
             "that load in every cycle (no enable and no clock gate of their own) are grouped by register "
             "instead. A gated group counts the edges of the clock in front of its gate, and its enable is false "
             "in every edge in which the gate is closed or the flops' own enable is low. The last column counts "
             "the edges after which no flop of the group holds a new value, and a value that an asynchronous "
             "reset sets counts as new at the next edge. Groups are sorted by their flop count.",
             ""]
    header = ["Group", "Flops", "Clock", "Enable", "Enable false (%)", "No new value (%)"]

    # Summarize each level ahead of its full table
    lines += ["Summary", "-" * len("Summary"), "",
              "The shares are weighted by flops. A group counts as gated when its clock comes from a "
              "vdp_clock_gate of its own.", ""]
    for level in report_levels + ["top"]:
        shown = with_power and level == levels[0]
        power_header = ["Mapped", "Internal (mW)", "Total (mW)"] if shown else []
        lines += summary(groups, level, shared, shown, header + power_header)

    if with_power:
        header += ["Mapped", "Internal (mW)", "Total (mW)"]
    for level in report_levels:
        heading = f"vdp_partition ({level})"
        members = sorted((group for group in groups if group["level"] == level), key=order)
        lines += [heading, "-" * len(heading), "",
                  f"The partition's clock is clk_dsp at its port, which the top gates in "
                  f"{', '.join(shared) or 'no gate'}. Names are relative to {level}. "
                  f"The {len(members)} groups hold {sum(len(group['bits']) for group in members)} flops.", ""]
        if with_power and level == levels[0]:
            lines += [f"Power is the sign-off's per-instance power of the partition's layout "
                      f"(``{power['source']}``), summed over the instances that carry the group's register "
                      f"names. {power['unmapped']} flops of the table found no instance and "
                      f"{power['extra']} flop instances of the layout carry no name of the table.", ""]
        lines += simple_table(header, [group_row(group, level, with_power and level == levels[0])
                                       for group in members])
        lines.append("")
    if len(levels) > 1:
        lines += ["Partitions compared", "-" * len("Partitions compared"), "",
                  "The shares are weighted by flops.", ""]
        rows = []
        for level in levels:
            members = [group for group in groups if group["level"] == level]
            bits = sum(len(group["bits"]) for group in members)
            idle = sum(len(group["bits"]) * group["idle"] / group["edges"] for group in members)
            held = sum(len(group["bits"]) * group["held"] / group["edges"] for group in members)
            rows.append([level, len(members), bits, f"{100.0 * idle / bits:.1f}", f"{100.0 * held / bits:.1f}"])
        lines += simple_table(["Partition", "Groups", "Flops", "Enable false (%)", "No new value (%)"], rows)
        lines.append("")
    members = sorted((group for group in groups if group["level"] == "top"), key=order)
    heading = "vdp_top outside the partitions"
    lines += [heading, "-" * len(heading), "",
              f"The {len(members)} groups hold {sum(len(group['bits']) for group in members)} flops.", ""]
    lines += simple_table(header[:6], [group_row(group, "top", False) for group in members])
    lines.append("")
    with open(rst_path, "w") as handle:
        handle.write("\n".join(lines))

    columns = ["level", "group", "flops", "clock", "gates", "enable", "edges", "enable_false", "enable_false_share",
               "unchanged", "unchanged_share", "mapped", "internal_mw", "total_mw", "gate_total_mw", "flop_names"]
    with open(tsv_path, "w") as handle:
        handle.write(f"# generated by scripts/register_activity.py from {origin.replace('``', '')}, "
                     f"run {run_text}\n")
        handle.write("\t".join(columns) + "\n")
        for group in sorted(groups, key=lambda group: (group["level"], order(group))):
            values = [group["level"], group["name"], len(group["bits"]), group["root"],
                      " ".join(gate_instance(gate) for gate in group["gates"]) or "none", enable_text(group),
                      group["edges"], group["idle"] if (group["enable"] or group["gate_open"]) else "n/a",
                      share(group["idle"], group["edges"]) if (group["enable"] or group["gate_open"]) else "n/a",
                      group["held"], share(group["held"], group["edges"]),
                      group.get("mapped", ""), f"{group['internal_mw']:.4f}" if "internal_mw" in group else "",
                      f"{group['total_mw']:.4f}" if "total_mw" in group else "",
                      f"{group['gate_mw']:.4f}" if "gate_mw" in group else "", " ".join(group["flops"])]
            handle.write("\t".join(str(value) for value in values) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--project", default=".", help="checkout whose design is measured")
    parser.add_argument("--design", default="designs/vdp_top.json")
    parser.add_argument("--liberty", action="append", default=[], help="Liberty view of a black-box cell")
    parser.add_argument("--model", action="append", default=[], help="simulation model of a kit cell or macro")
    parser.add_argument("--build", required=True, help="testbench build command with {top}, {work}, {binary}, {files}")
    parser.add_argument("--run", required=True, help="testbench run command with {binary} and {plusargs}")
    parser.add_argument("--test", default="workload")
    parser.add_argument("--work", required=True)
    parser.add_argument("--output", help="table file (.rst), with the TSV beside it")
    parser.add_argument("--all-partitions", action="store_true", help="a table for each partition")
    parser.add_argument("--power", help="per-instance power of the partition's layout (TSV)")
    parser.add_argument("--netlist", help="final netlist of the same layout")
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()

    start = time.time()
    try:
        if bool(arguments.power) != bool(arguments.netlist):
            raise CheckError("--power and --netlist go together")
        project = os.path.abspath(arguments.project)
        work = os.path.abspath(arguments.work)
        rst_path = os.path.abspath(arguments.output or os.path.join(work, "register_activity.rst"))
        os.makedirs(work, exist_ok=True)
        with open(os.path.join(project, arguments.design)) as handle:
            design = json.load(handle)
        plusargs = workload_plusargs(design, arguments.test)
        bench = design["bench"]

        progress(f"elaborating {design['top']} from {len(design['files'])} files in {project}")
        rtl_json, flat_json, flat_netlist = elaborate(project, design, arguments.liberty, work)
        names, instances, declared = rtl_register_names(rtl_json, design["top"])
        netlist = Netlist(flat_json, design["top"], names, instances)
        groups = collect_groups(netlist)
        shared_gates = describe_groups(netlist, groups)
        merged = len(groups)
        groups = split_registers(groups)
        progress(f"{merged} groups by clock and enable, {len(groups)} after splitting the groups without an "
                 f"enable or gate of their own by register")
        levels = collections.Counter(group["level"] for group in groups)
        flops = sum(len(group["bits"]) for group in groups)
        progress(f"{flops} flops in {len(groups)} groups: " +
                 ", ".join(f"{level} {count}" for level, count in sorted(levels.items())))
        kept = {flop for group in groups for flop in group["flops"]}
        dropped = sorted(declared - kept)
        with open(os.path.join(work, "dropped_registers.txt"), "w") as handle:
            handle.write("".join(f"{name}\n" for name in dropped))
        progress(f"{len(dropped)} register bits of the RTL have no flop after optimization "
                 f"(listed in dropped_registers.txt)")

        instrumented = os.path.join(work, f"{design['top']}_activity.sv")
        instrument(netlist, groups, flat_netlist, instrumented)
        package = [os.path.join(project, path) for path in design["files"] if path.endswith("_pkg.sv")]
        files = arguments.model + package + [instrumented] + [os.path.join(project, path) for path in bench["files"]]
        for path in files:
            if not os.path.isfile(path):
                raise CheckError(f"missing file {path}")
        os.chdir(project)
        lines, wall = simulate(arguments.build, arguments.run, bench["top"], files, plusargs, work, arguments.timeout)
        read_counts(lines, groups)
        finish = [line for line in lines if "$finish at" in line]
        simulated = "the whole run"
        match = re.search(r"\$finish at (\d+)", finish[-1]) if finish else None
        if match:
            simulated = f"{int(match.group(1)) / 1e6:.1f} us"

        # Cross-check the gate counts against the gated clock's own edges
        mismatched = [group for group in groups if group["gate_open"] and
                      group["pulses"] != group["edges"] - group["closed"]]
        for group in mismatched[:10]:
            progress(f"warning: {group['name']}: {group['pulses']} gated edges, "
                     f"{group['edges'] - group['closed']} expected from the gate input")
        progress(f"{len(mismatched)} gated groups whose gated edges differ from the gate input's count")

        power = None
        if arguments.power:
            level = sorted(level for level in levels if level != "top")[0]
            unmapped, extra = layout_power(groups, level, arguments.power, arguments.netlist)
            power = {"source": arguments.power, "unmapped": len(unmapped), "extra": len(extra)}
            with open(os.path.join(work, "unmapped_flops.txt"), "w") as handle:
                handle.write("".join(f"table {name}\n" for name in unmapped))
                handle.write("".join(f"layout {name}\n" for name in extra))
            progress(f"power: {len(unmapped)} flops of {level} without a layout instance, {len(extra)} layout "
                     f"flops without a register of the table (unmapped_flops.txt)")

        tsv_path = os.path.splitext(rst_path)[0] + ".tsv"
        write_tables(groups, shared_gates, arguments, plusargs, wall, simulated, power, rst_path, tsv_path, project)
        progress(f"wrote {rst_path} and {tsv_path}")
    except (CheckError, OSError, ValueError, KeyError) as error:
        print(f"register_activity: cannot finish: {error}", file=sys.stderr)
        print("register_activity: FAIL")
        return 1
    progress(f"PASS after {time.time() - start:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
