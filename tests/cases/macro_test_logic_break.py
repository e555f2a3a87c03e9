#!/usr/bin/env python3
"""Slice netlists with extra test logic at a macro"""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts" / "sim"))
import macro_test_logic as check  # noqa: E402
from cell_models import liberty_files  # noqa: E402
from scan_ports_break import rewire  # noqa: E402
from sim_common import netlist, verilog_name  # noqa: E402


def clone(level, gate, name, changes):
    """An instance statement of gate's master and connections, with changes applied"""
    master, pins = level.instances[gate]
    connections = dict(pins)
    connections.update(changes)
    body = ", ".join(f".{pin}({net if check.CONSTANT_NET.match(net) else verilog_name(net)})"
                     for pin, net in connections.items())
    return f" {master} {name} ({body});\n"


def add_cells(text, wires, statements):
    """Declare the wires and put the statements in front of the module's end"""
    end = text.rindex("endmodule")
    declarations = "".join(f" wire {verilog_name(wire)};\n" for wire in wires)
    return text[:end] + declarations + "".join(statements) + text[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--stage", default="6_final")
    parser.add_argument("--out", type=Path, required=True, help="folder for the netlists")
    arguments = parser.parse_args()

    source = netlist("lvc_slice", arguments.stage)
    library = check.read_liberty(liberty_files() + [check.MACRO_LIBERTY])
    level = check.Netlist(source, "lvc_slice", library)
    values, test_nets, _ = check.func_constants(level)
    cones = check.Cones(level, values, test_nets)
    macros = sorted(name for name, (master, _) in level.instances.items() if master == check.MACRO)
    if not macros:
        sys.exit(f"macro_test_logic_break: no {check.MACRO} in {source}")
    macro = macros[0]
    pins = level.instances[macro][1]
    text = source.read_text()
    arguments.out.mkdir(parents=True, exist_ok=True)

    # Find the collar gate on the write address bit 0, one gate of test logic from its pin
    address = pins["addr0[0]"]
    counts, worst, _, _, _ = cones.summary(address, cones.backward, cones.drivers_of)
    if worst != 1:
        sys.exit(f"macro_test_logic_break: {macro}/addr0[0] has {worst} gates of test logic, not 1")
    net = address
    while True:
        gate, following = cones.backward[net][2]
        if gate in check.ENDS:
            sys.exit(f"macro_test_logic_break: no gate of test logic into {macro}/addr0[0]")
        if cones.held_inputs(gate):
            break
        net = following
    gate_pins = level.instances[gate][1]
    data_pin = next(pin for pin, pin_net in gate_pins.items() if pin_net == following)
    output_pin = next(iter(level.cell(gate).tables))

    # Put a second collar gate in front of the pin
    driver, driver_pin = level.drivers[address][0]
    bad_text = rewire(text, driver, {driver_pin: verilog_name("macro_test_logic_bad_address")})
    bad_text = add_cells(bad_text, ["macro_test_logic_bad_address"], [
        clone(level, gate, "macro_test_logic_bad_collar",
              {data_pin: "macro_test_logic_bad_address", output_pin: address})])
    (arguments.out / "input.v").write_text(bad_text)
    print(f"macro_test_logic_break: a copy of {gate} ({level.instances[gate][0]}) in front of "
          f"{macro}/addr0[0]", flush=True)

    # Choose a read-data bit that feeds cells alone and has no test logic yet
    for bit in range(64):
        read_net = pins.get(f"dout1[{bit}]")
        loads = level.loads.get(read_net, [])
        if not loads or any(name == "port" or re.search(r"\[\d+\]$", pin) for name, pin in loads):
            continue
        counts, worst, _, _, _ = cones.summary(read_net, cones.forward, cones.loads_of)
        if worst == 0:
            break
    else:
        sys.exit(f"macro_test_logic_break: no read-data bit of {macro} without test logic")

    # Put the collar gate between that bit and its loads
    bad_text = text
    for name, pin in loads:
        bad_text = rewire(bad_text, name, {pin: verilog_name("macro_test_logic_bad_read")})
    bad_text = add_cells(bad_text, ["macro_test_logic_bad_read"], [
        clone(level, gate, "macro_test_logic_bad_read_gate",
              {data_pin: read_net, output_pin: "macro_test_logic_bad_read"})])
    (arguments.out / "read_data.v").write_text(bad_text)
    print(f"macro_test_logic_break: a copy of {gate} between {macro}/dout1[{bit}] and its "
          f"{len(loads)} loads", flush=True)

    (arguments.out / "faults.txt").write_text(
        f"input {macro}/addr0[0]\nread_data {macro}/dout1[{bit}]\nsource {source}\n")


if __name__ == "__main__":
    main()
