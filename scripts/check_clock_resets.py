#!/usr/bin/env python3
# ============================================================
# check_clock_resets.py  Asynchronous resets into clock generation
# ============================================================
"""Fail when an asynchronously asserted reset reaches a clock-generating flop or a forwarded-clock gate.

usage: check_clock_resets.py [--design JSON] [--source-dir DIR] [--extra-file FILE]...
                             [--reset-port PORT]... [--tie PORT]... [--keep DIR]

Exit 0 when clean, 1 on a violation, 2 when the design cannot be read or checked.
"""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import tempfile
from collections import deque

LIBRARY_MODELS = """\
module AND2x2_ASAP7_75t_R (input A, input B, output Y);
  assign Y = A & B;
endmodule

module OR2x2_ASAP7_75t_R (input A, input B, output Y);
  assign Y = A | B;
endmodule

module ICGx1_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);
endmodule
"""

GATE_CELL = "ICGx1_ASAP7_75t_R"
GATE_ENABLES = ("ENA", "SE")

# Sequential cell ports: clock, asynchronous and data-side inputs
FLOP_CLOCKS = {"CLK"}
ASYNC_PORTS = ("ARST", "SET", "CLR", "ALOAD", "AD")
FLOP_TYPES = {
    "$dff", "$dffe", "$sdff", "$sdffe", "$sdffce", "$adff", "$adffe", "$aldff", "$aldffe",
    "$dffsr", "$dffsre", "$dlatch", "$adlatch", "$dlatchsr", "$sr", "$ff",
}
MEMORY_TYPES = {"$mem", "$mem_v2", "$memrd", "$memrd_v2", "$memwr", "$memwr_v2", "$meminit",
                "$meminit_v2"}


class CheckError(Exception):
    pass


# ------------------------------------------------------------
# Arguments and sources
# ------------------------------------------------------------

def parse_args():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--design", default="eco/design_eco2.json",
                        help="design description with top, files and macros")
    parser.add_argument("--source-dir",
                        help="folder that replaces the source root of the listed files")
    parser.add_argument("--extra-file", action="append", default=[],
                        help="RTL file read after the listed ones (repeatable)")
    parser.add_argument("--reset-port", action="append", default=[],
                        help="asynchronous reset input (repeatable, default from the design)")
    parser.add_argument("--tie", action="append", default=[],
                        help="input held at 0 (repeatable, default test_mode and scan_en)")
    parser.add_argument("--keep", help="folder for the models, script and netlist")
    return parser.parse_args()


def source_files(design, design_path, source_dir, extra_files):
    files = design.get("files") or []
    if not files:
        raise CheckError(f"{design_path}: no files listed")
    if source_dir:
        # Listed paths share a source root one level above their common folder
        root = os.path.dirname(os.path.commonpath(files))
        files = [os.path.join(source_dir, os.path.relpath(f, root)) for f in files]
    else:
        base = os.path.dirname(os.path.dirname(os.path.abspath(design_path)))
        files = [f if os.path.isabs(f) else os.path.join(base, f) for f in files]
    files += extra_files
    for path in files:
        if not os.path.isfile(path):
            raise CheckError(f"missing source file {path}")
    return files


def macro_stubs(macros, files):
    """Empty modules with the macro models' port lists, so the macros stay blackboxes."""
    folders = sorted({os.path.join(os.path.dirname(f), "models") for f in files})
    stubs = []
    for name in macros:
        header = None
        for folder in folders:
            path = os.path.join(folder, name + ".sv")
            if os.path.isfile(path):
                text = open(path).read()
                match = re.search(r"\bmodule\s+" + re.escape(name) + r"\b.*?\)\s*;", text, re.S)
                if match:
                    header = match.group(0)
                    break
        if header is None:
            raise CheckError(f"no model with a port list for macro {name}")
        stubs.append(header + "\nendmodule\n")
    return "\n".join(stubs)


# ------------------------------------------------------------
# Elaboration
# ------------------------------------------------------------

def elaborate(top, files, macros, ties, work):
    library = os.path.join(work, "library_models.sv")
    with open(library, "w") as handle:
        handle.write(LIBRARY_MODELS)
        handle.write("\n")
        handle.write(macro_stubs(macros, files))
    netlist = os.path.join(work, "netlist.json")
    tied = " ".join(f"{top}/{port}" for port in ties)
    commands = [
        "read_slang --allow-use-before-declare --ignore-assertions --empty-blackboxes --top " + top + " " + " ".join([library] + files),
        f"hierarchy -check -top {top}",
        "proc",
        "flatten",
        f"select -assert-count {len(ties)} {tied}",
        f"delete -port {tied}",
        f"cd {top}",
    ]
    commands += [f"connect -set {port} 1'b0" for port in ties]
    commands += [
        "cd ..",
        # Constants only: opt_merge would fold the two generators' identical flops into one
        "opt_expr -full",
        "opt_dff",
        "opt_clean",
        "opt_expr -full",
        "opt_clean -purge",
        f"write_json {netlist}",
    ]
    script = os.path.join(work, "elaborate.ys")
    with open(script, "w") as handle:
        handle.write("\n".join(commands) + "\n")
    log = os.path.join(work, "yosys.log")
    result = subprocess.run(["yosys", "-q", "-l", log, "-s", script],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if result.returncode != 0 or not os.path.isfile(netlist):
        tail = "\n".join(open(log).read().splitlines()[-15:]) if os.path.isfile(log) else result.stdout
        raise CheckError(f"elaboration failed (exit {result.returncode}):\n{tail}")
    try:
        data = json.load(open(netlist))
    except ValueError as error:
        raise CheckError(f"unreadable netlist {netlist}: {error}")
    if top not in data.get("modules", {}):
        raise CheckError(f"top {top} missing from the netlist")
    return data["modules"][top]


# ------------------------------------------------------------
# Netlist graph
# ------------------------------------------------------------

class Netlist:
    def __init__(self, module, blackboxes):
        self.cells = module.get("cells", {})
        self.ports = module.get("ports", {})
        self.names = {}
        for name, net in module.get("netnames", {}).items():
            if net.get("hide_name"):
                continue
            for index, bit in enumerate(net["bits"]):
                label = name if len(net["bits"]) == 1 else f"{name}[{index}]"
                if isinstance(bit, int) and (bit not in self.names or len(label) < len(self.names[bit])):
                    self.names[bit] = label
        self.driver = {}
        self.loads = {}
        self.input_ports = {}
        self.output_bits = {}
        for name, port in self.ports.items():
            for bit in port["bits"]:
                if not isinstance(bit, int):
                    continue
                if port["direction"] == "input":
                    self.input_ports[bit] = name
                else:
                    self.output_bits[bit] = name
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            if cell["type"] in blackboxes:
                directions = blackboxes[cell["type"]]
            for port, bits in cell.get("connections", {}).items():
                direction = directions.get(port)
                if direction is None:
                    raise CheckError(f"cell {name} ({cell['type']}) has no direction for port {port}")
                for index, bit in enumerate(bits):
                    if not isinstance(bit, int):
                        continue
                    if direction == "output":
                        self.driver[bit] = (name, port, index)
                    else:
                        self.loads.setdefault(bit, []).append((name, port, index))

    def kind(self, name):
        kind = self.cells[name]["type"]
        if kind in FLOP_TYPES:
            return "flop"
        if kind in MEMORY_TYPES or not kind.startswith("$"):
            return "other"
        if kind == "$scopeinfo":
            return "other"
        return "comb"

    def async_pins(self, name):
        connections = self.cells[name]["connections"]
        pins = []
        for port in ASYNC_PORTS:
            if port == "AD":
                continue
            if any(isinstance(bit, int) for bit in connections.get(port, [])):
                pins.append(port)
        return pins

    def label(self, bit):
        if bit in self.names:
            return self.names[bit]
        if bit in self.driver:
            name, port, index = self.driver[bit]
            return f"{name}.{port}[{index}]"
        return f"net {bit}"

    def cell_label(self, name):
        cell = self.cells[name]
        outputs = [bit for port, bits in cell["connections"].items()
                   if cell.get("port_directions", {}).get(port) == "output"
                   for bit in bits if isinstance(bit, int)]
        named = [self.names[bit] for bit in outputs if bit in self.names]
        if not cell["type"].startswith("$"):
            return f"{cell['type']} {name}"
        if named:
            return f"{cell['type']} -> {named[0]}"
        source = cell.get("attributes", {}).get("src", "")
        return f"{cell['type']} at {os.path.basename(source.split('|')[0])}" if source else cell["type"]

    def comb_inputs(self, name):
        cell = self.cells[name]
        for port, bits in cell["connections"].items():
            if cell.get("port_directions", {}).get(port) == "input":
                for bit in bits:
                    if isinstance(bit, int):
                        yield bit

    def comb_outputs(self, name):
        cell = self.cells[name]
        for port, bits in cell["connections"].items():
            if cell.get("port_directions", {}).get(port) == "output":
                for bit in bits:
                    if isinstance(bit, int):
                        yield bit

    def forward(self, start_bits):
        """Loads and output ports reached from the bits through combinational cells."""
        seen = set(start_bits)
        queue = deque(start_bits)
        reached = []
        while queue:
            bit = queue.popleft()
            if bit in self.output_bits:
                reached.append(("port", self.output_bits[bit], None))
            for name, port, index in self.loads.get(bit, []):
                if self.kind(name) == "comb":
                    for out in self.comb_outputs(name):
                        if out not in seen:
                            seen.add(out)
                            queue.append(out)
                else:
                    reached.append((name, port, index))
        return reached

    def backward(self, start_bit, sources):
        """Every source reached from the bit through combinational cells, with one path each."""
        parent = {start_bit: None}
        queue = deque([start_bit])
        found = {}
        while queue:
            bit = queue.popleft()
            source = sources(bit)
            if source and source not in found:
                found[source] = self.path(parent, bit)
            if bit not in self.driver:
                continue
            name = self.driver[bit][0]
            if self.kind(name) != "comb":
                continue
            for inner in self.comb_inputs(name):
                if inner not in parent:
                    parent[inner] = bit
                    queue.append(inner)
        return found

    def path(self, parent, bit):
        cells = []
        while parent[bit] is not None:
            bit = parent[bit]
            cells.append(self.cell_label(self.driver[bit][0]))
        return cells


# ------------------------------------------------------------
# Check
# ------------------------------------------------------------

def is_clock_pin(netlist, name, port):
    kind = netlist.cells[name]["type"]
    if kind in FLOP_TYPES:
        return port in FLOP_CLOCKS or (kind.startswith("$dlatch") or kind == "$adlatch") and port == "EN"
    if kind == GATE_CELL:
        return port == "CLK"
    if kind in MEMORY_TYPES:
        return port.endswith("CLK")
    return port.lower().startswith("clk")


def run_check(module, reset_ports, blackboxes):
    netlist = Netlist(module, blackboxes)

    for port in reset_ports:
        if port not in netlist.ports:
            raise CheckError(f"reset port {port} not on the top")

    # Sources
    async_bits = {}
    for name in netlist.cells:
        if netlist.kind(name) == "flop" and netlist.async_pins(name):
            for bit in netlist.cells[name]["connections"]["Q"]:
                if isinstance(bit, int):
                    async_bits[bit] = name
    reset_bits = {}
    for port in reset_ports:
        for bit in netlist.ports[port]["bits"]:
            if isinstance(bit, int):
                reset_bits[bit] = port

    def source_of(bit):
        if bit in async_bits:
            return f"{netlist.label(bit)} (asynchronous {'/'.join(netlist.async_pins(async_bits[bit]))})"
        if bit in reset_bits:
            return f"input {reset_bits[bit]}"
        return None

    # Clock-generating flops, per Q bit
    generators = []
    for name in sorted(netlist.cells):
        if netlist.kind(name) != "flop":
            continue
        cell = netlist.cells[name]
        for index, bit in enumerate(cell["connections"]["Q"]):
            if not isinstance(bit, int):
                continue
            if any(load != "port" and is_clock_pin(netlist, load, port)
                   for load, port, _ in netlist.forward([bit])):
                generators.append((name, index, bit))

    # Gates whose output reaches an output port
    gates = []
    other_gates = []
    for name in sorted(netlist.cells):
        if netlist.cells[name]["type"] != GATE_CELL:
            continue
        gclk = [bit for bit in netlist.cells[name]["connections"]["GCLK"] if isinstance(bit, int)]
        ports = sorted({port for load, port, _ in netlist.forward(gclk) if load == "port"})
        if ports:
            gates.append((name, ports))
        else:
            other_gates.append(name)

    if not generators:
        raise CheckError("no clock-generating flop found")
    if not gates:
        raise CheckError("no clock gate reaches an output port")

    # Targets
    violations = []
    for name, index, bit in generators:
        cell = netlist.cells[name]
        target = f"{netlist.label(bit)} ({cell['type']})"
        for pin in netlist.async_pins(name):
            violations.append((f"{target} {pin}", f"asynchronous {pin} on a clock-generating flop", []))
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) != "input" or is_clock_pin(netlist, name, port):
                continue
            if port in ASYNC_PORTS:
                continue
            pin_bits = [bits[index]] if len(bits) == len(cell["connections"]["Q"]) else bits
            for pin_bit in pin_bits:
                if not isinstance(pin_bit, int):
                    continue
                for source, cells in netlist.backward(pin_bit, source_of).items():
                    violations.append((f"{target} {port}", source, cells))
    for name, ports in gates:
        connections = netlist.cells[name]["connections"]
        for pin in GATE_ENABLES:
            for bit in connections.get(pin, []):
                if not isinstance(bit, int):
                    continue
                for source, cells in netlist.backward(bit, source_of).items():
                    violations.append((f"{name} {pin} (gate to {', '.join(ports)})", source, cells))

    # Other gates, listed only
    exposed = []
    for name in other_gates:
        connections = netlist.cells[name]["connections"]
        bits = [bit for pin in GATE_ENABLES for bit in connections.get(pin, []) if isinstance(bit, int)]
        if any(netlist.backward(bit, source_of) for bit in bits):
            exposed.append(name)

    generator_names = sorted({netlist.label(bit) for _, _, bit in generators})
    gate_names = [name for name, _ in gates]
    return violations, generator_names, gate_names, other_gates, exposed


def main():
    args = parse_args()
    work = args.keep or tempfile.mkdtemp(prefix="clock_resets_")
    os.makedirs(work, exist_ok=True)
    try:
        try:
            design = json.load(open(args.design))
        except (OSError, ValueError) as error:
            raise CheckError(f"cannot read {args.design}: {error}")
        top = design.get("top")
        if not top:
            raise CheckError(f"{args.design}: no top")
        reset_ports = args.reset_port
        if not reset_ports:
            reset_ports = [design["reset"]["port"]] if "reset" in design else []
            reset_ports += [entry["port"] for entry in design.get("more_resets", [])]
        if not reset_ports:
            raise CheckError("no reset ports named")
        ties = args.tie or ["test_mode", "scan_en"]
        macros = design.get("macros", [])
        files = source_files(design, args.design, args.source_dir, args.extra_file)

        module = elaborate(top, files, macros, ties, work)
        blackboxes = {GATE_CELL: {"CLK": "input", "ENA": "input", "SE": "input", "GCLK": "output"}}
        violations, generators, gates, other_gates, exposed = run_check(module, reset_ports, blackboxes)
    except CheckError as error:
        print(f"check_clock_resets: ERROR: {error}", file=sys.stderr)
        return 2
    finally:
        if not args.keep:
            shutil.rmtree(work, ignore_errors=True)

    # Report
    for target, source, cells in violations:
        through = " <- ".join(cells) if cells else "direct"
        print(f"VIOLATION {target} <- {source} via {through}")
    print(f"checked {len(generators)} clock-generating flops: {', '.join(generators)}")
    print(f"checked {len(gates)} forwarded-clock gates: {', '.join(gates)}")
    print(f"other clock gates with an asynchronous reset in their enable: {len(exposed)} of "
          f"{len(other_gates)}" + (f" ({', '.join(exposed[:6])}{', ...' if len(exposed) > 6 else ''})"
                                   if exposed else ""))
    if violations:
        print(f"FAIL: {len(violations)} paths from an asynchronous reset into clock generation")
        return 1
    print("PASS: no asynchronous reset reaches a clock-generating flop or a forwarded-clock gate")
    return 0


if __name__ == "__main__":
    sys.exit(main())
