#!/usr/bin/env python3
"""Test logic on the SRAM macro paths"""

import argparse
import gzip
import re
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
sys.path.insert(0, str(Path(__file__).resolve().parent / "sim"))
from cell_models import liberty_files  # noqa: E402
from scan_ports import parse  # noqa: E402
from sim_common import ROOT, VIEWS, SimError, main_guard, netlist, require, say, shown  # noqa: E402

PREFIX = "macro-test-logic"
MACRO = "ram_128x64_1r1w"
SLICE = "lvc_slice"
TOP = "lvc_top"
MACRO_LIBERTY = VIEWS / f"{MACRO}_TT.lib"
REPORT_DIR = ROOT / "build" / "scripts" / "macro_test_logic"
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_(L|R|SL)$")
CONSTANT_NET = re.compile(r"^\d*'[bh]([01])$")
PIN_ROLES = {"addr0": "address", "addr1": "address", "din0": "data", "csb0": "enable",
             "csb1": "enable", "dout1": "read data", "clk0": "clock", "clk1": "clock"}
INPUT = "input"
READ_DATA = "read data"
LIMITS = {INPUT: 1, READ_DATA: 0}
ENDS = ("port", "start", "end")
DEFINITION = (
    "A gate of test logic is a combinational cell on a functional path with an input that "
    "func mode holds constant through the test controls alone (scan_en low at its port, the "
    "collar select low at the bist_select registers, carried through every gate whose output "
    "they fix). A path is functional where every arc on it changes its output in func mode. "
    "Buffers and inverters on a path have no other input and are never counted.")
LIBERTY_TOKEN = re.compile(
    r"\b(cell|pin|bus|pg_pin|ff|latch|statetable|type)\s*\(\s*\"?([^\")]*?)\"?\s*\)"
    r"|\b(direction|function|bus_type|bit_width|next_state|clock_gating_integrated_cell)"
    r"\s*:\s*\"?([^\";]*?)\"?\s*;")
EXPRESSION_TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()])")


def column(index, count):
    """Rows of a truth table over count inputs in which input index is 1"""
    mask = 0
    for row in range(1 << count):
        if row >> index & 1:
            mask |= 1 << row
    return mask


def truth_table(text, names):
    """A Liberty function as a truth table: bit r holds the value for the input values r"""
    full = (1 << (1 << len(names))) - 1
    columns = {name: column(index, len(names)) for index, name in enumerate(names)}
    tokens = []
    position = 0
    while text[position:].strip():
        match = EXPRESSION_TOKEN.match(text, position)
        if not match:
            raise SimError(f"unparsed Liberty function '{text}'")
        tokens.append(match.group(1))
        position = match.end()
    tokens.append(None)
    cursor = [0]

    def peek():
        return tokens[cursor[0]]

    def take():
        cursor[0] += 1
        return tokens[cursor[0] - 1]

    # Parse by Liberty precedence: negation, exclusive or, and (also by juxtaposition), or
    def primary():
        token = take()
        if token == "!":
            return full ^ primary()
        if token == "(":
            value = disjunction()
            if take() != ")":
                raise SimError(f"unbalanced Liberty function '{text}'")
        elif token in ("0", "1"):
            value = full if token == "1" else 0
        elif token in columns:
            value = columns[token]
        else:
            raise SimError(f"Liberty function '{text}' names {token}, which is not an input")
        while peek() == "'":
            take()
            value ^= full
        return value

    def exclusive():
        value = primary()
        while peek() == "^":
            take()
            value ^= primary()
        return value

    def conjunction():
        value = exclusive()
        while peek() not in (None, "+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            value &= exclusive()
        return value

    def disjunction():
        value = conjunction()
        while peek() in ("+", "|"):
            take()
            value |= conjunction()
        return value

    value = disjunction()
    if peek() is not None:
        raise SimError(f"unparsed Liberty function '{text}'")
    return value


class Cell:
    """One Liberty cell: pin directions and, for a combinational cell, its truth tables"""

    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.bus_types = {}
        self.sequential = False
        self.state = None
        self.tables = {}
        self.cache = {}

    def finish(self, widths):
        self.inputs = [pin for pin, direction in self.directions.items() if direction == "input"]
        self.widths = {bus: widths.get(kind) for bus, kind in self.bus_types.items()}
        self.columns = [column(index, len(self.inputs)) for index in range(len(self.inputs))]
        self.full = (1 << (1 << len(self.inputs))) - 1
        outputs = [pin for pin, direction in self.directions.items() if direction == "output"]

        # Take a cell with an output that has no function, such as a memory, as a black box
        # whose pins start and end paths
        self.opaque = not self.sequential and any(pin not in self.functions for pin in outputs)
        if self.sequential or self.opaque:
            self.sequential = True
            return
        for pin in outputs:
            self.tables[pin] = truth_table(self.functions[pin], self.inputs)

    @property
    def combinational(self):
        return not self.sequential

    def rows(self, constants):
        rows = self.full
        for index, value in constants:
            rows &= self.columns[index] if value else self.full ^ self.columns[index]
        return rows

    def depends(self, table, index, rows):
        """Whether the function changes with input index on any of the rows"""
        step = 1 << index
        high = self.columns[index]
        flipped = ((table & (self.full ^ high)) << step) | ((table & high) >> step)
        return ((table ^ flipped) & rows) != 0

    def restrict(self, constants):
        """For each output: its constant value or None, and the inputs it still depends on"""
        cached = self.cache.get(constants)
        if cached is not None:
            return cached
        rows = self.rows(constants)
        fixed = {index for index, _ in constants}
        result = {}
        for output, table in self.tables.items():
            on = table & rows
            if on == 0 or on == rows:
                result[output] = (1 if on else 0, ())
                continue
            live = tuple(index for index in range(len(self.inputs))
                         if index not in fixed and self.depends(table, index, rows))
            result[output] = (None, live)
        self.cache[constants] = result
        return result

    def sense(self, output, index):
        """Unateness of an output in one input: 1 positive, -1 negative, 0 independent"""
        table = self.tables[output]
        high = self.columns[index]
        low_values = table & (self.full ^ high)
        high_values = (table & high) >> (1 << index)
        rising = high_values & ~low_values & (self.full ^ high)
        falling = low_values & ~high_values
        if rising and falling:
            raise SimError(f"{self.name}/{output} has no fixed polarity in {self.inputs[index]}")
        return 1 if rising else -1 if falling else 0


def read_liberty(paths):
    """Cells of the Liberty files by name"""
    cells = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        widths = {}
        created = []
        cell = None
        pin = None
        kind = None
        for match in LIBERTY_TOKEN.finditer(text):
            group, name, attribute, value = match.groups()
            if group == "type":
                kind = name.strip()
                cell = None
                pin = None
            elif group == "cell":
                cell = Cell(name.strip())
                cells[cell.name] = cell
                created.append(cell)
                pin = None
            elif cell is None:
                if attribute == "bit_width" and kind:
                    widths[kind] = int(value)
            elif group in ("pin", "bus"):
                pin = name.strip()
            elif group in ("pg_pin", "ff", "latch", "statetable"):
                pin = None
                if group != "pg_pin":
                    cell.sequential = True
                if group == "ff":
                    cell.state = [part.strip() for part in name.split(",")]
            elif attribute == "clock_gating_integrated_cell":
                cell.sequential = True
            elif attribute == "next_state" and cell.state:
                cell.state.append(value.strip())
            elif pin is not None:
                if attribute == "direction":
                    cell.directions[pin] = value.strip()
                elif attribute == "function":
                    cell.functions[pin] = value.strip()
                elif attribute == "bus_type":
                    cell.bus_types[pin] = value.strip()
        for cell in created:
            cell.finish(widths)
    return cells


class Netlist:
    """Drivers and loads of every net of one flat level, with its cells' Liberty"""

    def __init__(self, path, module, library):
        self.module = module
        self.library = library
        self.ports, raw_instances, assigns = parse(path, module)

        # Merge the nets that assigns join
        alias = {}

        def find(net):
            while net in alias:
                net = alias[net]
            return net

        for target, source in assigns:
            left, right = find(target), find(source)
            if left != right:
                alias[left] = right
        self.find = find

        # Connect the instances by their Liberty pin directions
        self.instances = {}
        self.drivers = {}
        self.loads = {}
        for name, (master, pins) in raw_instances.items():
            cell = library.get(master)
            if cell is None:
                if PHYSICAL_ONLY.match(master) and not pins:
                    continue
                raise SimError(f"{module}: {name} is a {master}, which no Liberty file defines")
            if cell.opaque and master != MACRO:
                raise SimError(f"{module}: {name} is a {master}, "
                               f"whose Liberty gives an output no function")
            connected = {}
            for pin, net in pins.items():
                if not net:
                    continue
                direction = cell.directions.get(re.sub(r"\[\d+\]$", "", pin))
                if direction not in ("input", "output"):
                    raise SimError(f"{module}: {name}/{pin} is not an input or output of {master}")
                net = find(net)
                connected[pin] = net
                table = self.drivers if direction == "output" else self.loads
                table.setdefault(net, []).append((name, pin))
            self.instances[name] = (master, connected)
        for port, direction in self.ports.items():
            table = self.drivers if direction == "input" else self.loads
            table.setdefault(find(port), []).append(("port", port))

    def cell(self, name):
        return self.library[self.instances[name][0]]

    def port_net(self, port):
        if self.ports.get(port) != "input":
            raise SimError(f"{self.module} has no input port {port}")
        return self.find(port)

    def restrict(self, name, values):
        cell = self.cell(name)
        pins = self.instances[name][1]
        constants = tuple((index, values[pins[pin]]) for index, pin in enumerate(cell.inputs)
                          if pins.get(pin) in values)
        return cell.restrict(constants)

    def propagate(self, values, seeds):
        """Add seeds to values and carry the constants through combinational cells"""
        queue = []
        for net, value in seeds.items():
            if values.get(net, value) != value:
                raise SimError(f"{self.module}: net {net} is held at {value} and is {values[net]}")
            if net not in values:
                values[net] = value
                queue.append(net)
        while queue:
            net = queue.pop()
            for name, _ in self.loads.get(net, ()):
                if name == "port" or not self.cell(name).combinational:
                    continue
                pins = self.instances[name][1]
                for output, (value, _) in self.restrict(name, values).items():
                    target = pins.get(output)
                    if value is None or target is None:
                        continue
                    if target not in values:
                        values[target] = value
                        queue.append(target)
                    elif values[target] != value:
                        raise SimError(f"{self.module}: net {target} is driven to 0 and to 1")
        return values


def fixed_constants(level):
    """Nets that tie cells and literal constants hold in every mode"""
    seeds = {}
    for net in set(level.loads) | set(level.drivers):
        match = CONSTANT_NET.match(net)
        if match:
            seeds[net] = int(match.group(1))
    for name, (master, pins) in level.instances.items():
        cell = level.library[master]
        if cell.combinational and not cell.inputs:
            for output, (value, _) in cell.restrict(()).items():
                if output in pins:
                    seeds[pins[output]] = value
    return level.propagate({}, seeds)


def select_registers(level, values):
    """Output nets of the registers that capture bist_select, at their func-mode values"""
    seeds = {}
    labels = []
    queue = [(level.port_net("bist_select"), 0)]
    seen = {}
    while queue:
        net, parity = queue.pop()
        if net in seen:
            if seen[net] != parity:
                raise SimError(f"bist_select reaches net {net} with both polarities")
            continue
        seen[net] = parity
        for name, pin in level.loads.get(net, ()):
            if name == "port":
                raise SimError(f"bist_select reaches output port {pin} unregistered")
            master, pins = level.instances[name]
            cell = level.library[master]
            if cell.combinational:
                index = cell.inputs.index(pin)
                for output in cell.tables:
                    sense = cell.sense(output, index)
                    if sense and output in pins:
                        queue.append((pins[output], parity ^ (sense < 0)))
                continue
            if not cell.state or len(cell.state) != 3:
                raise SimError(f"bist_select reaches {name}/{pin} ({master}), "
                               f"not a flop's data pin")

            # Take the stored value from the next-state function, with the pin at bist_select
            # low and the other inputs at their constants (scan_en low selects D, not SI)
            state, complement, next_state = cell.state
            constants = [(cell.inputs.index(pin), parity)]
            for index, other in enumerate(cell.inputs):
                if other != pin and pins.get(other) in values:
                    constants.append((index, values[pins[other]]))
            rows = cell.rows(tuple(constants))
            stored = truth_table(next_state, cell.inputs) & rows
            if stored not in (0, rows):
                raise SimError(f"bist_select register {name} stores no constant in func mode")
            stored = 1 if stored else 0
            for output, function in cell.functions.items():
                if cell.directions.get(output) == "output" and output in pins:
                    row = stored | (1 - stored) << 1
                    seeds[pins[output]] = truth_table(function, [state, complement]) >> row & 1
                    labels.append(f"{name}/{output}={seeds[pins[output]]}")
    if not seeds:
        raise SimError("no register captures bist_select")
    return seeds, labels


def func_constants(level):
    """Every func-mode constant, the nets held only by the test controls, and the controls"""
    fixed = fixed_constants(level)
    values = level.propagate(dict(fixed), {level.port_net("scan_en"): 0})
    registers, labels = select_registers(level, values)
    level.propagate(values, registers)
    test_nets = {net for net in values if net not in fixed}
    return values, test_nets, ["scan_en=0"] + labels


def add(first, second):
    if len(first) < len(second):
        first, second = second, first
    return [value + (second[index] if index < len(second) else 0)
            for index, value in enumerate(first)]


class Cones:
    """Gates of test logic on the functional paths into and out of nets"""

    def __init__(self, level, values, test_nets):
        self.level = level
        self.values = values
        self.test_nets = test_nets
        self.held = {}
        self.backward = {}
        self.forward = {}

    # Count a combinational cell as a gate of test logic when one of its inputs is on a net
    # that func mode holds only through the test controls. A net that a tie cell or a literal
    # fixes is functional, so a cell with such an input is not counted. A buffer or inverter on
    # a functional path has that path as its only input and is never counted. A multiplexer
    # that synthesis split into several gates on one path counts once for each of them.
    def held_inputs(self, name):
        found = self.held.get(name)
        if found is None:
            master, pins = self.level.instances[name]
            inputs = self.level.library[master].inputs
            found = tuple(f"{pin}={self.values[pins[pin]]}" for pin in inputs
                          if pins.get(pin) in self.test_nets)
            self.held[name] = found
        return found

    def drivers_of(self, net):
        """The start point of a net, or the (gate, input net) pairs of its live arcs"""
        drivers = self.level.drivers.get(net, [])
        if len(drivers) != 1:
            raise SimError(f"net {net} has {len(drivers)} drivers")
        name, pin = drivers[0]
        if name == "port":
            return [("port", pin)]
        master, pins = self.level.instances[name]
        cell = self.level.library[master]
        if not cell.combinational:
            return [("start", f"{name}/{pin}")]
        steps = []
        for index in self.level.restrict(name, self.values)[pin][1]:
            source = pins.get(cell.inputs[index])
            if source is None:
                raise SimError(f"{name}/{cell.inputs[index]} ({master}) is floating "
                               f"on a functional path")
            steps.append((name, source))
        return steps

    def loads_of(self, net):
        """The end points of a net, and the (gate, output net) pairs of its live arcs"""
        steps = []
        for name, pin in self.level.loads.get(net, []):
            if name == "port":
                steps.append(("port", pin))
                continue
            master, pins = self.level.instances[name]
            cell = self.level.library[master]
            if not cell.combinational:
                steps.append(("end", f"{name}/{pin}"))
                continue
            index = cell.inputs.index(pin)
            for output, (_, live) in self.level.restrict(name, self.values).items():
                if index in live and output in pins:
                    steps.append((name, pins[output]))
        return steps

    def summary(self, root, memo, steps_of):
        """Paths from root by gate count, the worst count, its next step, the gates and ports"""
        stack = [(root, False)]
        expanding = set()
        pending = {}
        while stack:
            net, expanded = stack.pop()
            if net in memo:
                continue
            if not expanded:
                if net in expanding:
                    raise SimError(f"combinational loop through net {net}")
                expanding.add(net)
                pending[net] = steps_of(net)
                stack.append((net, True))
                for name, following in pending[net]:
                    if name not in ENDS and following not in memo:
                        stack.append((following, False))
                continue

            # Combine the steps into the net's summary
            counts = []
            worst = -1
            via = None
            gates = frozenset()
            ports = frozenset()
            for name, following in pending.pop(net):
                if name in ENDS:
                    counts = add(counts, [1])
                    if name == "port":
                        ports = ports | {following}
                    if worst < 0:
                        worst = 0
                        via = (name, following)
                    continue
                child_counts, child_worst, _, child_gates, child_ports = memo[following]
                weight = 1 if self.held_inputs(name) else 0
                counts = add(counts, [0] * weight + child_counts)
                if child_worst >= 0 and child_worst + weight > worst:
                    worst = child_worst + weight
                    via = (name, following)
                gates = gates | child_gates | ({name} if weight else set())
                ports = ports | child_ports
            memo[net] = (counts, worst, via, gates, ports)
            expanding.discard(net)
        return memo[root]

    def worst_path(self, root, memo):
        """The gates of test logic along the worst path from root, and where it leaves off"""
        gates = []
        net = root
        while True:
            via = memo[net][2]
            if via is None:
                return gates, "nowhere"
            if via[0] in ENDS:
                return gates, via[1]
            name, net = via
            if self.held_inputs(name):
                gates.append(name)

    def describe(self, gates):
        return ", ".join(f"{gate} ({self.level.instances[gate][0]}, "
                         f"{' '.join(self.held_inputs(gate))})" for gate in gates) or "none"


def macro_pins(level, name):
    """Every pin bit of one macro instance with its role, direction and net"""
    cell = level.cell(name)
    pins = level.instances[name][1]
    found = []
    for base, direction in cell.directions.items():
        role = PIN_ROLES.get(base)
        if role is None:
            raise SimError(f"{MACRO} pin {base} has no role in this check")
        width = cell.widths.get(base)
        for bit in ([f"{base}[{bit}]" for bit in range(width)] if width else [base]):
            found.append((bit, role, direction, pins.get(bit)))
    stray = sorted(set(pins) - {bit for bit, _, _, _ in found})
    if stray:
        raise SimError(f"{name} connects {', '.join(stray[:4])}, which {MACRO} does not have")
    return found


def check_top(path, library):
    """Instances, slices and macros of the top's own netlist"""
    _, instances, _ = parse(path, TOP)
    masters = {}
    for name, (master, _) in instances.items():
        if master not in library and master != SLICE and not PHYSICAL_ONLY.match(master):
            raise SimError(f"{TOP}: {name} is a {master}, "
                           f"which is neither a standard cell nor a slice")
        masters[master] = masters.get(master, 0) + 1
    if not masters.get(SLICE):
        raise SimError(f"{TOP}: no {SLICE} instance in {shown(path)}")
    return len(instances), masters[SLICE], masters.get(MACRO, 0)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--stage", default="6_final", help="flow stage of the netlists")
    parser.add_argument("--top-stage", help="flow stage of the top, where it lags the slice")
    parser.add_argument("--slice-netlist", type=Path, help="slice netlist in place of the stage's")
    parser.add_argument("--top-netlist", type=Path, help="top netlist in place of the stage's")
    parser.add_argument("--slice-only", action="store_true",
                        help="read the slice alone, without the top's netlist")
    parser.add_argument("--report", type=Path,
                        help="per-pin report, by default under build/scripts")
    arguments = parser.parse_args()

    def body():
        started = time.monotonic()

        # Read the Liberty
        library = read_liberty(liberty_files() + [require(MACRO_LIBERTY)])
        if MACRO not in library:
            raise SimError(f"{shown(MACRO_LIBERTY)} defines no {MACRO}")
        say(PREFIX, f"{len(library)} Liberty cells read")

        # Count the macros of the top
        slices = 1
        if arguments.slice_only:
            say(PREFIX, f"reading {SLICE} alone, as --slice-only asks: the top's netlist is not "
                        f"read, so that the top holds no {MACRO} of its own is not confirmed")
        else:
            top_path = require(arguments.top_netlist) if arguments.top_netlist \
                else netlist(TOP, arguments.top_stage or arguments.stage)
            count, slices, top_macros = check_top(top_path, library)
            if top_macros:
                raise SimError(f"{TOP} holds {top_macros} {MACRO} of its own, "
                               f"which this check does not trace")
            say(PREFIX, f"{TOP} ({shown(top_path)}): {count} instances, {slices} x {SLICE} and no "
                        f"{MACRO} of its own, so every macro sits in a slice")

        # Read the slice
        slice_path = require(arguments.slice_netlist) if arguments.slice_netlist \
            else netlist(SLICE, arguments.stage)
        level = Netlist(slice_path, SLICE, library)
        macros = sorted(name for name, (master, _) in level.instances.items() if master == MACRO)
        if not macros:
            raise SimError(f"no {MACRO} in {shown(slice_path)}")
        say(PREFIX, f"{SLICE} ({shown(slice_path)}): {len(level.instances)} instances, "
                    f"{len(macros)} x {MACRO}, {len(macros) * slices} in all")

        # Apply the func-mode constants
        values, test_nets, controls = func_constants(level)
        held = ", ".join(controls)
        say(PREFIX, f"func mode holds {held}; {len(values)} constant nets, "
                    f"{len(test_nets)} of them through these test controls")
        cones = Cones(level, values, test_nets)

        # Trace every pin of every macro
        lines = [f"{PREFIX}: {shown(slice_path)} in func mode, test controls {held}", DEFINITION,
                 "Each pin: functional paths, paths by gates of test logic (gates:paths), "
                 "the worst count, the gates on one worst path and where it leaves off, "
                 "and every gate of test logic in the cone."]
        findings = []
        port_pins = 0
        totals = {side: {"pins": 0, "paths": 0, "worst": -1, "where": None} for side in LIMITS}
        constant_pins = []
        unconnected = []
        for macro in macros:
            lines.append(f"macro {macro}")
            worst = {side: (-1, None) for side in LIMITS}
            for pin, role, direction, net in macro_pins(level, macro):
                if role == "clock":
                    continue
                side = READ_DATA if role == READ_DATA else INPUT
                label = f"{macro}/{pin}"
                if (direction == "output") != (side == READ_DATA):
                    raise SimError(f"{label} is an {direction}, not what a {role} pin must be")
                if net is None:
                    if side == INPUT:
                        raise SimError(f"{label} is not connected")
                    unconnected.append(label)
                    lines.append(f"  {pin} {role}: not connected")
                    continue
                totals[side]["pins"] += 1
                if net in values:
                    constant_pins.append(label)
                    lines.append(f"  {pin} {role}: constant {values[net]} in func mode, no path")
                    continue
                memo = cones.backward if side == INPUT else cones.forward
                steps = cones.drivers_of if side == INPUT else cones.loads_of
                try:
                    counts, pin_worst, _, gates, ports = cones.summary(net, memo, steps)
                except SimError as error:
                    raise SimError(f"{label} cannot be traced: {error}")
                if ports:
                    port_pins += 1
                    findings.append(f"{label}: a functional path reaches slice port "
                                    f"{sorted(ports)[0]}, so its part in the top is not traced")
                path_gates, leaves = cones.worst_path(net, memo)
                paths = sum(counts)
                histogram = " ".join(f"{gate_count}:{number}"
                                     for gate_count, number in enumerate(counts) if number)
                lines.append(f"  {pin} {role}: {paths} paths, by gates {histogram or '-'}, worst "
                             f"{max(pin_worst, 0)}, worst path {cones.describe(path_gates)} "
                             f"{'from' if side == INPUT else 'to'} {leaves}, "
                             f"cone {cones.describe(sorted(gates))}")
                totals[side]["paths"] += paths
                if pin_worst > totals[side]["worst"]:
                    totals[side].update(worst=pin_worst, where=label)
                if pin_worst > worst[side][0]:
                    worst[side] = (pin_worst, pin)
                if pin_worst > LIMITS[side]:
                    kind = "a functional path into the pin" if side == INPUT else "a read-data path"
                    plural = "gate" if pin_worst == 1 else "gates"
                    findings.append(f"{label}: {pin_worst} {plural} of test logic on {kind} "
                                    f"(at most {LIMITS[side]}), {cones.describe(path_gates)}, "
                                    f"{'from' if side == INPUT else 'to'} {leaves}")
            parts = [f"{max(count, 0)} on {'inputs' if side == INPUT else side}"
                     + (f" ({pin})" if count > 0 else "") for side, (count, pin) in worst.items()]
            say(PREFIX, f"{macro}: worst {', '.join(parts)}")

        # Write the report
        report_path = arguments.report or REPORT_DIR / f"{slice_path.stem}.txt"
        report_path.parent.mkdir(parents=True, exist_ok=True)
        report_path.write_text("\n".join(lines) + "\n")
        say(PREFIX, f"per-pin report in {shown(report_path)}")
        if not port_pins:
            say(PREFIX, "every functional path of every macro pin starts and ends inside the "
                        "slice, so the top adds no gate to them")
        if constant_pins:
            say(PREFIX, f"{len(constant_pins)} pins constant in func mode, "
                        f"the first {constant_pins[0]}")
        if unconnected:
            say(PREFIX, f"{len(unconnected)} read-data pins not connected, "
                        f"the first {unconnected[0]}")
        for finding in findings:
            print(f"FAIL {SLICE} {finding}", flush=True)

        # Summarize
        parts = []
        for side, total in totals.items():
            worst = max(total["worst"], 0)
            name, direction = ("input", "into") if side == INPUT else ("read-data", "from")
            where = f" {direction} {total['where']}" if worst else ""
            parts.append(f"{total['pins']} {name} pins with {total['paths']} paths, the worst "
                         f"with {worst} {'gate' if worst == 1 else 'gates'} of test logic{where}")
        print(f"{PREFIX}: {'FAIL' if findings else 'PASS'} ({len(macros)} macros; "
              f"{'; '.join(parts)}; {len(findings)} findings; "
              f"{time.monotonic() - started:.0f} s)", flush=True)
        sys.exit(1 if findings else 0)

    main_guard(PREFIX, body)


if __name__ == "__main__":
    main()
