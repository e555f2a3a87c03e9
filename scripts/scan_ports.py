#!/usr/bin/env python3
"""Proof of the scan ports' false setup paths outside shift, on the final netlists

The top's constraints make setup from scan_in and to scan_out false in func and bist. This
script proves the structure that the exception rests on, at each level:

- every scan_in bit reaches, through buffers and inverters only, scan data inputs alone:
  the SI pin of a scan flop or, at the top, the scan_in pin of a slice;
- every scan flop so reached takes its SE, and every slice its scan_en, from the level's
  scan_en port through buffers and an even number of inverters, so that scan_en low
  selects D at each of them (a scan flop's next state is SE ? SI : D);
- every scan_out bit is driven, through buffers and inverters only, by the output of one
  scan flop or, at the top, one slice's scan_out pin.

Any other pin in those cones, an undriven net, an unparsed instance or a missing port
fails the check.
"""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent / "sim"))
from sim_common import SimError, main_guard, netlist, require, say  # noqa: E402

PREFIX = "scan-ports"
# Output pins of the standard cells, by the kit's pin names
CELL_OUTPUTS = {"Y", "Q", "QN", "GCLK", "CON", "SN"}
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_(L|R|SL)$")
INVERTER = re.compile(r"^INV\w*_ASAP7_75t_(L|R|SL)$")
SCAN_FLOP = re.compile(r"^SDF\w*_ASAP7_75t_(L|R|SL)$")
SLICE = "lvc_slice"


def strip_name(name):
    """A net or instance name without Verilog escapes"""
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.strip()


def parse(path, module):
    """Ports, instances (name -> (master, {pin: net})) and assigns of one module"""
    text = Path(path).read_text()
    match = re.search(rf"^module {module}\s*\((.*?)^endmodule", text, re.S | re.M)
    if not match:
        raise SimError(f"no module {module} in {path}")
    body = match.group(1)
    ports = {}
    for direction, high, low, name in re.findall(
            r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+?)\s*;", body, re.M):
        if high:
            for bit in range(int(low), int(high) + 1):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    instances = {}
    assigns = []
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or re.match(r"^(input|output|inout|wire|module|\w+\s*,|\w+\))", statement):
            continue
        if statement.startswith("assign"):
            found = re.fullmatch(r"assign\s+(\S+)\s*=\s*(\S+)", statement)
            if not found:
                raise SimError(f"{path}: unparsed assign: {statement[:120]}")
            assigns.append((strip_name(found.group(1)), strip_name(found.group(2))))
            continue
        found = re.fullmatch(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)", statement, re.S)
        if not found:
            raise SimError(f"{path}: unparsed statement: {statement[:120]}")
        master, name, connections = found.groups()
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", connections):
            if net.startswith("{"):
                # A concatenation lists a bus pin's bits from the highest down
                if not net.endswith("}"):
                    raise SimError(f"{path}: unparsed connection of {name}/{pin}: {net[:80]}")
                bits = [strip_name(bit) for bit in net[1:-1].split(",")]
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = bit
            elif net:
                pins[pin] = strip_name(net)
        instances[strip_name(name)] = (master, pins)
    return ports, instances, assigns


class Level:
    """Drivers and loads of every net of one level"""

    def __init__(self, path, module, slice_ports):
        self.module = module
        self.ports, self.instances, assigns = parse(path, module)
        self.drivers = {}
        self.loads = {}
        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                if master == SLICE:
                    direction = slice_ports.get(re.sub(r"\[\d+\]$", "", pin))
                    if direction is None:
                        raise SimError(f"slice pin {pin} of {name} is not a slice port")
                    output = direction == "output"
                else:
                    output = pin in CELL_OUTPUTS
                table = self.drivers if output else self.loads
                table.setdefault(net, []).append((name, pin))
        for target, source in assigns:
            self.drivers.setdefault(target, []).append(("assign", source))
            self.loads.setdefault(source, []).append(("assign", target))
        for port, direction in self.ports.items():
            if direction == "input":
                self.drivers.setdefault(port, []).append(("port", port))
            else:
                self.loads.setdefault(port, []).append(("port", port))

    def master(self, name):
        return self.instances[name][0]

    def pin_net(self, name, pin):
        net = self.instances[name][1].get(pin)
        if net is None:
            raise SimError(f"{name} ({self.master(name)}) has no {pin} connection")
        return net

    def forward(self, net, errors, label):
        """Scan data pins that a net reaches through buffers and inverters"""
        reached = []
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            loads = self.loads.get(current, [])
            if not loads:
                errors.append(f"{label}: net {current} has no load")
            for name, pin in loads:
                if name == "assign":
                    stack.append(pin)
                    continue
                if name == "port":
                    errors.append(f"{label}: reaches output port {pin}")
                    continue
                master = self.master(name)
                if (BUFFER.match(master) or INVERTER.match(master)) and pin == "A":
                    stack.append(self.pin_net(name, "Y"))
                elif SCAN_FLOP.match(master) and pin == "SI":
                    reached.append((name, "SE"))
                elif master == SLICE and re.fullmatch(r"scan_in\[\d+\]", pin):
                    reached.append((name, "scan_en"))
                else:
                    errors.append(f"{label}: reaches {name}/{pin} ({master}), not a scan data input")
        return reached

    def backward(self, net, label, errors):
        """The driver behind buffers and inverters: (instance, pin, inversions)"""
        inversions = 0
        for _ in range(10000):
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                errors.append(f"{label}: net {net} has {len(drivers)} drivers")
                return None
            name, pin = drivers[0]
            if name == "assign":
                net = pin
                continue
            if name == "port":
                return ("port", pin, inversions)
            master = self.master(name)
            if BUFFER.match(master) or INVERTER.match(master):
                inversions += 1 if INVERTER.match(master) else 0
                net = self.pin_net(name, "A")
                continue
            return (name, pin, inversions)
        errors.append(f"{label}: no driver found behind 10000 buffers")
        return None


def prove(level, errors):
    """The three claims at one level; returns counts for the report"""
    scan_inputs = sorted(port for port, direction in level.ports.items()
                         if direction == "input" and port.startswith("scan_in["))
    scan_outputs = sorted(port for port, direction in level.ports.items()
                          if direction == "output" and port.startswith("scan_out["))
    if "scan_en" not in level.ports or not scan_inputs or not scan_outputs:
        raise SimError(f"{level.module}: scan_en, scan_in or scan_out ports are missing")
    enables = set()
    data_inputs = 0
    for port in scan_inputs:
        reached = level.forward(port, errors, port)
        if not reached:
            errors.append(f"{port}: reaches no scan data input")
        data_inputs += len(reached)
        enables.update(reached)
    for name, pin in sorted(enables):
        label = f"{name}/{pin}"
        source = level.backward(level.pin_net(name, pin), label, errors)
        if source is None:
            continue
        driver, driver_pin, inversions = source
        if driver != "port" or driver_pin != "scan_en":
            errors.append(f"{label}: enable comes from {driver}/{driver_pin}, not from scan_en")
        elif inversions % 2:
            errors.append(f"{label}: enable comes from scan_en through {inversions} inverters")
    sources = {}
    for port in scan_outputs:
        source = level.backward(port, port, errors)
        if source is None:
            continue
        driver, driver_pin, _ = source
        if driver == "port":
            errors.append(f"{port}: driven by input port {driver_pin}")
            continue
        master = level.master(driver)
        if SCAN_FLOP.match(master) and driver_pin in {"Q", "QN"}:
            pass
        elif master == SLICE and re.fullmatch(r"scan_out\[\d+\]", driver_pin):
            pass
        else:
            errors.append(f"{port}: driven by {driver}/{driver_pin} ({master}), not a chain's end")
            continue
        key = (driver, driver_pin)
        if key in sources:
            errors.append(f"{port}: shares its chain end {driver}/{driver_pin} with {sources[key]}")
        sources[key] = port
    return len(scan_inputs), data_inputs, len(enables), len(scan_outputs)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--stage", default="6_final", help="flow stage of the netlists")
    parser.add_argument("--top-stage", help="flow stage of the top, where it lags the slice")
    parser.add_argument("--slice-netlist", type=Path, help="slice netlist in place of the stage's")
    parser.add_argument("--top-netlist", type=Path, help="top netlist in place of the stage's")
    parser.add_argument("--slice-only", action="store_true", help="prove the slice alone")
    arguments = parser.parse_args()

    def body():
        slice_path = require(arguments.slice_netlist) if arguments.slice_netlist \
            else netlist("lvc_slice", arguments.stage)
        slice_level = Level(slice_path, "lvc_slice", {})
        slice_ports = {re.sub(r"\[\d+\]$", "", port): direction
                       for port, direction in slice_level.ports.items()}
        levels = [slice_level]
        if not arguments.slice_only:
            top_path = require(arguments.top_netlist) if arguments.top_netlist \
                else netlist("lvc_top", arguments.top_stage or arguments.stage)
            levels.append(Level(top_path, "lvc_top", slice_ports))
        failed = 0
        for level in levels:
            errors = []
            inputs, data_inputs, enables, outputs = prove(level, errors)
            for error in errors[:50]:
                print(f"FAIL {level.module} {error}")
            if len(errors) > 50:
                print(f"FAIL {level.module} and {len(errors) - 50} more")
            say(PREFIX, f"{level.module}: {inputs} scan_in bits reach {data_inputs} scan data "
                        f"inputs on {enables} flops and slices whose enable is scan_en, "
                        f"{outputs} scan_out bits each driven by one chain end, "
                        f"{len(errors)} findings")
            failed += len(errors)
        verdict = "PASS" if not failed else "FAIL"
        print(f"{PREFIX}: {verdict} ({failed} findings)", flush=True)
        sys.exit(0 if not failed else 1)

    main_guard(PREFIX, body)


if __name__ == "__main__":
    main()
