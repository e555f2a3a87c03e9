#!/usr/bin/env python3
"""Proofs of the equivalent mutants"""

import argparse
import json
import re
import subprocess
import sys
import tempfile
import time
from dataclasses import dataclass
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PREFIX = "mutant-proofs"
YOSYS_TIMEOUT = 300
SAT_TIMEOUT = 120
INDUCTION_STEPS = 12

# Elaborate as the sign-off command does before it draws its mutants, so that cell types and
# widths match the ones its mutant list names
ELABORATION = """
setattr -unset keep_hierarchy -unset keep
setattr -mod -unset keep_hierarchy -unset keep
proc
flatten
chformal -remove
delete t:$print t:$scopeinfo
tribuf
opt_expr -mux_undef -mux_bool
opt_clean
opt_reduce -fine
wreduce
opt_expr -mux_undef -mux_bool
opt_clean
wreduce
opt_clean
"""

# Cells that hold state, none of which may remain after the cut
STATE_CELLS = {"$dff", "$dffe", "$adff", "$adffe", "$sdff", "$sdffe", "$sdffce", "$dffsr",
               "$dffsre", "$aldff", "$aldffe", "$dlatch", "$adlatch", "$dlatchsr", "$sr",
               "$mem", "$mem_v2", "$memrd", "$memrd_v2", "$memwr", "$memwr_v2", "$meminit",
               "$meminit_v2", "$ff"}


# A mutant as the sign-off command names it, by source line, cell type, pin bit and stuck value.
# carries gives the net on one pin bit that singles the cell out, and reset names the input
# that is held high in the first cycle of a proof from reset.
@dataclass
class Mutant:
    name: str
    module: str
    source: str
    cell_type: str
    port: str
    bit: int
    width: int
    carries: tuple
    value: int
    reset: str
    change: str


MUTANTS = [
    Mutant("11", "lvc_find_first", "rtl/lvc_find_first.sv:31", "$and", "A", 0, 1,
           ("A", 0, "vector[95]"), 1, "",
           "vector[95] stuck at 1 in "
           "'bit_first[group][bit_position] = vector[8 * group + bit_position]'"),
    Mutant("94", "lvc_property_unit", "rtl/lvc_property_unit.sv:408", "$pmux", "A", 1, 3,
           ("A", 1, "drain_state[1]"), 0, "rst",
           "drain_state[1] stuck at 0 in 'DRAIN_EMIT: if (lane_ready) drain_state <= DRAIN_FIND;' "
           "($pmux, pin A, bit 1 of 3)"),
]

# Variants that are not equivalent, for the bad-input test
VARIANTS = [
    Mutant("vector94", "lvc_find_first", "rtl/lvc_find_first.sv:31", "$and", "A", 0, 1,
           ("A", 0, "vector[94]"), 0, "",
           "vector[94] stuck at 0 in "
           "'bit_first[group][bit_position] = vector[8 * group + bit_position]'"),
    Mutant("free_first1", "lvc_watchdog", "rtl/lvc_watchdog.sv:130", "$not", "Y", 1, 3,
           ("A", 1, "free_first[1]"), 0, "",
           "bit 1 of '~free_first' stuck at 0 in free_second ($not, pin Y, bit 1 of 3)"),
    Mutant("drain_done0", "lvc_property_unit", "rtl/lvc_property_unit.sv:408", "$pmux", "A", 0, 3,
           ("A", 0, "drain_state[0]"), 0, "rst",
           "drain_state[0] stuck at 0 in the drain state's hold path ($pmux, pin A, bit 0 of 3)"),
]


class ProofError(Exception):
    """A step that could not run, which fails the check"""


class NotProved(Exception):
    """A proof that ended without success"""


def say(text):
    print(f"{PREFIX}: {text}", flush=True)


def yosys(script_text, work, name):
    script = work / f"{name}.ys"
    log = work / f"{name}.log"
    script.write_text(script_text)
    try:
        process = subprocess.run(["yosys", "-q", "-l", str(log), "-s", str(script)], cwd=ROOT,
                                 stdout=subprocess.DEVNULL, stderr=subprocess.PIPE, text=True,
                                 timeout=YOSYS_TIMEOUT)
    except FileNotFoundError:
        raise ProofError("yosys is not installed")
    except subprocess.TimeoutExpired:
        raise NotProved(f"yosys ran past {YOSYS_TIMEOUT} s in {name}")
    text = log.read_text(errors="replace") if log.exists() else ""
    return process.returncode, text, process.stderr


def yosys_step(script_text, work, name):
    status, text, errors = yosys(script_text, work, name)
    if status != 0:
        tail = "\n".join((text + errors).strip().splitlines()[-12:])
        raise ProofError(f"yosys failed in {name} (exit {status}):\n{tail}")
    return text


def design_files():
    path = ROOT / "design.json"
    if not path.exists():
        raise ProofError(f"missing {path}")
    files = json.loads(path.read_text())["files"]
    for name in files:
        if not (ROOT / name).exists():
            raise ProofError(f"missing {ROOT / name}")
    return files


def elaborate(module, work, cache):
    if module in cache:
        return cache[module]
    files = " ".join(design_files())
    text = (f"read_slang --top {module} -j 1 --single-unit --compat vcs --timescale 1ns/1ps "
            f"--ignore-timing --ignore-assertions --unroll-limit 100000 -Itb -Irtl -I. {files}\n"
            f"{ELABORATION}"
            f"write_rtlil {work}/{module}.il\n"
            f"write_json {work}/{module}.json\n")
    yosys_step(text, work, f"elaborate_{module}")
    netlist = json.loads((work / f"{module}.json").read_text())["modules"].get(module)
    if netlist is None:
        raise ProofError(f"elaboration gave no module {module}")
    cache[module] = netlist
    return netlist


def bit_names(netlist):
    """Map each net bit to its names, as name[index]"""
    names = {}
    for name, net in netlist["netnames"].items():
        offset = net.get("offset", 0)
        upto = net.get("upto", 0)
        width = len(net["bits"])
        for position, bit in enumerate(net["bits"]):
            index = offset + (width - 1 - position if upto else position)
            label = name if width == 1 and offset == 0 else f"{name}[{index}]"
            names.setdefault(bit, set()).add(label)
    return names


def find_cell(mutant, netlist):
    names = bit_names(netlist)
    port, bit, net = mutant.carries
    found = []
    for name, cell in netlist["cells"].items():
        sources = cell.get("attributes", {}).get("src", "").split("|")
        if cell["type"] != mutant.cell_type:
            continue
        if not any(source.startswith(mutant.source + ".") for source in sources):
            continue
        connections = cell["connections"]
        if len(connections.get(mutant.port, [])) != mutant.width:
            continue
        if len(connections.get(port, [])) <= bit:
            continue
        if net in names.get(connections[port][bit], set()):
            found.append(name)
    if len(found) != 1:
        raise ProofError(f"{len(found)} cells match {mutant.cell_type} at {mutant.source} with "
                         f"{port}[{bit}] = {net} and {mutant.port} {mutant.width} bits wide, "
                         f"expected exactly one")
    return found[0]


def check_difference(mutant, cell, pair):
    """Require that the mutant differs from the original exactly at the mutated pin bit"""
    original = pair["original"]
    changed = pair["mutant"]
    constant = str(mutant.value)
    target = original["cells"][cell]["connections"][mutant.port][mutant.bit]
    output = original["cells"][cell]["port_directions"][mutant.port] == "output"
    changes = []
    for name, cell_data in original["cells"].items():
        other = changed["cells"].get(name)
        if other is None or other["type"] != cell_data["type"]:
            raise ProofError(f"cell {name} is missing or retyped in the mutated copy")
        for pin, bits in cell_data["connections"].items():
            for index, (before, after) in enumerate(zip(bits, other["connections"][pin])):
                if before != after:
                    changes.append((name, pin, index, before, after))
    if set(changed["cells"]) - set(original["cells"]):
        raise ProofError("the mutated copy has cells of its own")
    if not changes:
        raise ProofError("the mutated copy equals the original netlist")
    for name, pin, index, before, after in changes:
        if after != constant:
            raise ProofError(f"unexpected change at {name} {pin}[{index}]: {before} to {after}")
        if output and before != target:
            raise ProofError(f"unexpected change at {name} {pin}[{index}], not a reader of the "
                             f"mutated bit")
        if not output and (name, pin, index) != (cell, mutant.port, mutant.bit):
            raise ProofError(f"unexpected change at {name} {pin}[{index}]")
    return len(changes)


def everted_ports(everted):
    """Ports of the combinational original and mutant, checked to be the same"""
    ports = {}
    for module in ("original", "mutant"):
        netlist = everted[module]
        for name, cell in netlist["cells"].items():
            if cell["type"] in STATE_CELLS:
                raise ProofError(f"{module} keeps state cell {name} ({cell['type']})")
            if not cell["type"].startswith("$"):
                raise ProofError(f"{module} keeps instance {name} of {cell['type']}")

            # Refuse undefined constants, which the solver would read as 0 in both copies
            if any(bit in ("x", "z") for bits in cell["connections"].values() for bit in bits):
                raise ProofError(f"{module} cell {name} has an undefined constant input")
        ports[module] = {name: (port["direction"], len(port["bits"]))
                         for name, port in netlist["ports"].items()}
    if ports["original"] != ports["mutant"]:
        raise ProofError("the original and the mutant have different ports after the cut")
    return ports["original"]


def escape(name):
    if name.replace("_", "a").isalnum() and not name[0].isdigit():
        return name
    return f"\\{name} "


def write_miter(ports, path):
    """Write a miter in which both copies share one state and every output is compared"""
    outputs = [name for name, (direction, _) in ports.items() if direction == "output"]
    label = {name: f"out_{index}" for index, name in enumerate(outputs)}
    inputs = ["  input proof_clock"]
    body = []
    connections = {"original": [], "mutant": []}
    state_bits = 0
    for name, (direction, width) in ports.items():
        vector = f"[{width - 1}:0] " if width > 1 else ""
        if direction == "input" and name.endswith(".q"):
            following = name[:-2] + ".d"
            if ports.get(following) != ("output", width):
                raise ProofError(f"register {name[:-2]} has no next-state output after the cut")
            state = f"state_{len(body)}"
            body.append(f"  reg {vector}{state};")
            body.append(f"  always @(posedge proof_clock) {state} <= "
                        f"original_{label[following]};")
            state_bits += width
            for module in connections:
                connections[module].append(f".{escape(name)}({state})")
        elif direction == "input":
            inputs.append(f"  input {vector}{escape(name)}")
            for module in connections:
                connections[module].append(f".{escape(name)}({escape(name)})")
        else:
            for module in connections:
                body.append(f"  wire {vector}{module}_{label[name]};")
                connections[module].append(f".{escape(name)}({module}_{label[name]})")
    lines = ["module mutant_miter (", ",\n".join(inputs), ");"] + body
    for module in connections:
        lines.append(f"  {module} u_{module} (")
        lines.append(",\n".join(f"    {connection}" for connection in connections[module]))
        lines.append("  );")
    original = ", ".join(f"original_{label[name]}" for name in outputs)
    mutant = ", ".join(f"mutant_{label[name]}" for name in outputs)
    lines.append(f"  always @* assert ({{{original}}} == {{{mutant}}});")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")
    compared = sum(ports[name][1] for name in outputs)
    return state_bits, compared, label


def difference(text, label):
    """Name the compared outputs that differ in the counterexample, at its last step"""
    values = {}
    for step, module, out, bits in re.findall(
            r"^\s+(\d+)\s+\\(original|mutant)_(out_\d+)\s+\S+\s+\S+\s+([01x]+)\s*$", text, re.M):
        values.setdefault(int(step), {}).setdefault(out, {})[module] = bits
    if not values:
        return ""
    step = max(values)
    port = {out: name for name, out in label.items()}
    found = []
    for out, pair in sorted(values[step].items(), key=lambda item: int(item[0][4:])):
        if len(pair) != 2 or pair["original"] == pair["mutant"]:
            continue
        if len(pair["original"]) > 16:
            found.append(port[out])
        else:
            found.append(f"{port[out]} (original {pair['original']}, mutant {pair['mutant']})")
    if not found:
        return ""
    return f"; {', '.join(found[:3])} differ" if len(found) > 1 else f"; {found[0]} differs"


def verdict(text, inductive, label):
    if "Interrupted SAT solver: TIMEOUT!" in text:
        raise NotProved(f"the solver timed out after {SAT_TIMEOUT} s")
    for failure in ("model found for base case: FAIL", "SAT proof finished - model found: FAIL"):
        if failure in text:
            model = text.split(failure, 1)[1]
            steps = re.findall(r"^\[base case (\d+)\]", text, re.M)
            where = f" at step {steps[-1]} from reset" if inductive and steps else ""
            raise NotProved(f"counterexample found{where}{difference(model, label)}")
    if "Reached maximum number of time steps" in text:
        raise NotProved(f"undecided, no induction within {INDUCTION_STEPS} steps")
    if inductive and "Induction step proven: SUCCESS!" in text:
        steps = re.findall(r"^\[induction step (\d+)\]", text, re.M)
        return f"k-induction from reset, k = {steps[-1]}"
    if not inductive and "SAT proof finished - no model found: SUCCESS!" in text:
        return "one step over every input and state"
    return None


def prove(mutant, work, cache):
    start = time.monotonic()
    folder = work / mutant.name
    folder.mkdir()
    say(f"{mutant.name}: {mutant.source}: {mutant.change} (module {mutant.module})")

    # Elaborate and locate the cell
    netlist = elaborate(mutant.module, work, cache)
    cell = find_cell(mutant, netlist)
    port, bit, net = mutant.carries
    say(f"{mutant.name}: cell {cell} ({mutant.cell_type}), {port}[{bit}] = {net}, "
        f"of {len(netlist['cells'])} cells")

    # Map the memories, mutate a copy and cut both at their registers
    value = f"const{mutant.value}"
    yosys_step(f"read_rtlil {work}/{mutant.module}.il\n"
               "memory_collect\n"
               "memory_map\n"
               f"rename {mutant.module} original\n"
               "copy original mutant\n"
               f"mutate -mode {value} -module mutant -cell {cell} -port {mutant.port} "
               f"-portbit {mutant.bit}\n"
               f"write_json {folder}/pair.json\n"
               "expose -evert-dff t:$dff\n"
               "opt_clean\n"
               f"write_rtlil {folder}/everted.il\n"
               f"write_json {folder}/everted.json\n", folder, "mutate")
    pair = json.loads((folder / "pair.json").read_text())["modules"]
    changes = check_difference(mutant, cell, pair)
    say(f"{mutant.name}: mutated {mutant.port}[{mutant.bit}] to {mutant.value}, "
        f"{changes} connection{'s' if changes > 1 else ''} changed against the original")

    # Build the miter with one shared state
    # Both copies read one set of registers, loaded from the original's next state, and every
    # output and next-state bit of the mutant is compared with the original's. A proof then
    # holds for every input sequence from any common start.
    everted = json.loads((folder / "everted.json").read_text())["modules"]
    ports = everted_ports(everted)
    state_bits, compared, label = write_miter(ports, folder / "miter.v")
    inputs = sum(width for name, (direction, width) in ports.items()
                 if direction == "input" and not name.endswith(".q"))
    say(f"{mutant.name}: miter of {inputs} input bits and {state_bits} state bits, "
        f"{compared} output and next-state bits compared")

    # Prove the miter
    # A mutant that is equivalent only from reset is proved by temporal induction. Its base
    # case holds the reset high in the first cycle, and the induction step starts anywhere.
    if mutant.reset:
        if ports.get(mutant.reset) != ("input", 1):
            raise ProofError(f"no one-bit reset input {mutant.reset} on {mutant.module}")
        command = (f"sat -tempinduct -prove-asserts -set-at 1 {mutant.reset} 1 "
                   f"-maxsteps {INDUCTION_STEPS} -timeout {SAT_TIMEOUT}")
    else:
        command = f"sat -seq 1 -prove-asserts -timeout {SAT_TIMEOUT}"
    shows = " ".join(f"-show {module}_{out}" for out in label.values()
                     for module in ("original", "mutant"))
    command += f" -show-inputs {shows}"

    # Merge the cells that both copies share (opt_merge), so that the solver sees only the
    # cone of the mutated bit
    status, text, errors = yosys(f"read_rtlil {folder}/everted.il\n"
                                 f"read_verilog -sv -formal {folder}/miter.v\n"
                                 "hierarchy -top mutant_miter\n"
                                 "proc\n"
                                 "chformal -lower\n"
                                 "flatten\n"
                                 "opt_merge\n"
                                 "opt_clean\n"
                                 f"{command}\n", folder, "prove")
    method = verdict(text, bool(mutant.reset), label)
    if method is None or status != 0:
        tail = "\n".join((text + errors).strip().splitlines()[-8:])
        raise ProofError(f"yosys gave no verdict in the proof (exit {status}):\n{tail}")
    return f"{method}, {time.monotonic() - start:.1f} s"


def main():
    parser = argparse.ArgumentParser(description="Prove the equivalent mutants")
    table = {mutant.name: mutant for mutant in MUTANTS + VARIANTS}
    parser.add_argument("--mutant", action="append", choices=sorted(table),
                        help="prove this mutant only (repeatable); default: every listed mutant")
    parser.add_argument("--keep", type=Path,
                        help="keep the netlists, miters and logs in this new folder, "
                        "outside the repository")
    arguments = parser.parse_args()
    chosen = [table[name] for name in arguments.mutant] if arguments.mutant else MUTANTS

    start = time.monotonic()
    failed = []
    cache = {}
    with tempfile.TemporaryDirectory(prefix="mutant_proofs_") as folder:
        work = Path(folder)
        if arguments.keep:
            work = arguments.keep.resolve()
            if work.is_relative_to(ROOT) or work.exists():
                say(f"FAIL (--keep {work} exists or lies inside the repository)")
                return 1
            work.mkdir(parents=True)
        for mutant in chosen:
            try:
                detail = prove(mutant, work, cache)
                print(f"PROVED {mutant.name} ({mutant.source}): {detail}", flush=True)
            except NotProved as reason:
                print(f"NOT PROVED {mutant.name} ({mutant.source}): {reason}", flush=True)
                failed.append(mutant.name)
            except ProofError as reason:
                print(f"NOT PROVED {mutant.name} ({mutant.source}): check could not run: "
                      f"{reason}", flush=True)
                failed.append(mutant.name)

    elapsed = time.monotonic() - start
    if failed:
        say(f"FAIL ({len(failed)} of {len(chosen)} not proved: {', '.join(failed)}; "
            f"{elapsed:.1f} s)")
        return 1
    say(f"PASS ({len(chosen)} of {len(chosen)} proved, {elapsed:.1f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
