#!/usr/bin/env python3
"""Reset synchronizer outputs of the top reach only plain registers of their own clock."""

import glob
import json
import os
import subprocess
import sys
import tempfile

SYNCHRONIZER = "am_reset_sync"
PARTITIONS = ("am_slice", "am_converter")
PASS_THROUGH = {"$buf", "$pos", "$_BUF_"}
PLAIN_REGISTER = "$dff"
REGISTER_PINS = {
    "EN": "enable",
    "SRST": "synchronous reset",
    "ARST": "asynchronous reset",
    "ALOAD": "asynchronous load",
    "AD": "asynchronous load value",
    "SET": "asynchronous set",
    "CLR": "asynchronous clear",
    "CLK": "clock",
}
MUXES = ("$mux", "$pmux", "$bwmux")
SELECT = "mux select"
SHOWN = 40

# The ICG inside am_clock_gate is a kit cell, and slang wants every module
# below the black-boxed partitions to exist, so the kit's flop library is read
# for its cell names alone.
KIT_LIBRARY = "platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib"


def fail(message):
    print(f"reset_data: FAIL {message}")
    sys.exit(1)


def source_files(rtl):
    with open("designs/am_top.json") as handle:
        design = json.load(handle)
    files = []
    for pattern in design["files"]:
        relative = os.path.relpath(pattern, "rtl")
        for path in sorted(glob.glob(os.path.join(rtl, relative))):
            if path not in files:
                files.append(path)
    macros = sorted(glob.glob(os.path.join(rtl, "macros", "*.sv")))
    if not files or not macros:
        fail(f"no RTL or SRAM models under {rtl}")
    return design["top"], files, macros


def elaborate(rtl, work):
    top, files, macros = source_files(rtl)
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        fail("FLOW_HOME is not set, so the kit's cell names cannot be read")
    blackboxes = " ".join(f"--blackboxed-module {name}" for name in PARTITIONS)
    netlist = os.path.join(work, "reset_data.json")
    script = os.path.join(work, "reset_data.ys")
    with open(script, "w") as handle:
        handle.write(f"read_liberty -lib {os.path.join(flow_home, KIT_LIBRARY)}\n")
        handle.write(f"read_slang -D SYNTHESIS --ignore-assertions --keep-hierarchy --top {top} {blackboxes} "
                     f"-v {','.join(macros)} {' '.join(files)}\n")
        handle.write(f"hierarchy -check -top {top}\n")
        handle.write("proc\n")
        handle.write(f"setattr -mod -set keep_hierarchy 1 {SYNCHRONIZER} {SYNCHRONIZER}$*\n")
        handle.write("flatten\n")
        handle.write("opt_clean\n")
        handle.write(f"write_json {netlist}\n")
    log = os.path.join(work, "reset_data.log")
    try:
        result = subprocess.run(["yosys", "-q", "-l", log, "-s", script], stdout=subprocess.DEVNULL,
                                stderr=subprocess.STDOUT, timeout=300)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"yosys did not run: {error}")
    if result.returncode != 0 or not os.path.exists(netlist):
        errors = []
        if os.path.exists(log):
            with open(log) as handle:
                errors = [line.rstrip() for line in handle if "error" in line.lower()]
        fail(f"yosys exited with {result.returncode}: {' | '.join(errors[:5])}")
    with open(netlist) as handle:
        return json.load(handle)


def base_type(cell_type):
    return cell_type if cell_type.startswith("$") else cell_type.split("$")[0]


class Netlist:
    """Flattened top with its sinks and names by bit."""

    def __init__(self, design):
        self.modules = design["modules"]
        tops = [name for name, module in self.modules.items() if "top" in module.get("attributes", {})]
        if len(tops) != 1:
            fail(f"{len(tops)} top modules in the netlist")
        self.top = self.modules[tops[0]]
        self.cells = self.top["cells"]

        self.names = {}
        for name, net in self.top["netnames"].items():
            if net.get("hide_name") or "$" in name:
                continue
            for index, bit in enumerate(net["bits"]):
                self.names.setdefault(bit, []).append(name if len(net["bits"]) == 1 else f"{name}[{index}]")

        self.outputs = {}
        for name, port in self.top["ports"].items():
            if port["direction"] != "input":
                for index, bit in enumerate(port["bits"]):
                    self.outputs[bit] = name if len(port["bits"]) == 1 else f"{name}[{index}]"

        self.sinks = {}
        for name, cell in self.cells.items():
            for port, direction in self.directions(cell).items():
                if direction == "output":
                    continue
                for index, bit in enumerate(cell["connections"].get(port, [])):
                    self.sinks.setdefault(bit, []).append((name, port, index))

    def directions(self, cell):
        if "port_directions" in cell:
            return cell["port_directions"]
        module = self.modules.get(cell["type"], {})
        return {port: value["direction"] for port, value in module.get("ports", {}).items()}

    def name(self, bit):
        """Shallowest public name of a bit, or None."""
        names = self.names.get(bit)
        return min(names, key=lambda label: (label.count("."), len(label))) if names else None

    def outputs_of(self, cell):
        bits = []
        for port, direction in self.directions(cell).items():
            if direction != "input":
                bits.extend(cell["connections"].get(port, []))
        return [bit for bit in bits if isinstance(bit, int)]

    def register_name(self, cell_name, cell):
        """Register as declared, from the cell that proc made for it."""
        name = cell_name.replace("$flatten\\", "").replace("\\", "")
        if "$driver$" in name:
            return name.replace(".$driver$", ".").replace("$driver$", "")
        names = {self.name(bit) for bit in cell["connections"].get("Q", []) if self.name(bit)}
        return ", ".join(sorted(names)) or cell_name


def synchronizers(netlist):
    found = []
    for name, cell in netlist.cells.items():
        if base_type(cell["type"]) != SYNCHRONIZER:
            continue
        module = netlist.modules[cell["type"]]
        clock_bits = {bit for inner in module["cells"].values() for bit in inner["connections"].get("CLK", [])}
        clock_ports = [port for port, value in module["ports"].items()
                       if value["direction"] == "input" and set(value["bits"]) & clock_bits]
        outputs = [port for port, value in module["ports"].items() if value["direction"] == "output"]
        if len(clock_ports) != 1 or not outputs:
            fail(f"{name}: cannot tell the clock and output of the synchronizer")
        clock = cell["connections"][clock_ports[0]][0]
        bits = [bit for port in outputs for bit in cell["connections"][port]]
        found.append((f"{name}.{outputs[0]}", clock, bits))
    return found


def endpoint(netlist, cell_name, port, clock):
    """Describes a sink that ends the walk, or returns None for a gate to walk through."""
    cell = netlist.cells[cell_name]
    kind = cell["type"]
    if not kind.startswith("$"):
        return f"input {port} of instance {cell_name} ({base_type(kind)})"
    if "CLK" in cell["connections"] and "Q" in cell["connections"]:
        register = netlist.register_name(cell_name, cell)
        own = cell["connections"]["CLK"][0] == clock
        domain = netlist.name(cell["connections"]["CLK"][0]) or "unnamed clock"
        if port in REGISTER_PINS:
            return f"{REGISTER_PINS[port]} of register {register} ({domain})"
        if kind != PLAIN_REGISTER:
            return f"D of register {register} ({domain}), which has its own {kind[1:]} control"
        if not own:
            return f"D of register {register} of the other clock ({domain})"
        if int(cell["parameters"].get("CLK_POLARITY", "1"), 2) != 1:
            return f"D of register {register} on the falling edge of {domain}"
        return ""
    if kind.startswith("$mem"):
        return f"{port} of memory {cell_name}"
    return None


def walk_logic(netlist, start_bits, clock):
    """Endpoints of the logic cone fed by a gate, each with one path."""
    parents = {bit: None for bit in start_bits}
    queue = list(start_bits)
    reached = {}
    while queue:
        bit = queue.pop(0)
        if bit in netlist.outputs:
            reached.setdefault(f"output port {netlist.outputs[bit]}", bit)
        for cell_name, port, _ in netlist.sinks.get(bit, []):
            cell = netlist.cells[cell_name]
            described = endpoint(netlist, cell_name, port, clock)
            if described is not None:
                if described == "":
                    domain = netlist.name(cell["connections"]["CLK"][0]) or "unnamed clock"
                    described = f"D of register {netlist.register_name(cell_name, cell)} ({domain})"
                reached.setdefault(described, bit)
                continue
            select = cell["type"] in MUXES and port == "S"
            for output in netlist.outputs_of(cell):
                if output not in parents:
                    parents[output] = (bit, select)
                    queue.append(output)

    paths = []
    for described, bit in sorted(reached.items()):
        trail = []
        while bit is not None:
            label = netlist.name(bit)
            if label and label not in trail:
                trail.append(label)
            if parents[bit] is None:
                break
            bit, select = parents[bit]
            if select:
                trail.append(SELECT)
        paths.append(" -> ".join(list(reversed(trail)) + [described]))
    return paths


def check(netlist):
    found = synchronizers(netlist)
    if not found:
        fail(f"no {SYNCHRONIZER} instance in the top")
    checked = 0
    violations = []
    for output, clock, bits in found:
        seen = set()
        queue = list(bits)
        while queue:
            bit = queue.pop(0)
            if bit in seen:
                continue
            seen.add(bit)
            if bit in netlist.outputs:
                checked += 1
                violations.append(f"{output} -> output port {netlist.outputs[bit]}")
            for cell_name, port, index in netlist.sinks.get(bit, []):
                cell = netlist.cells[cell_name]
                if cell["type"] in PASS_THROUGH:
                    queue.append(cell["connections"]["Y"][index])
                    continue
                checked += 1
                described = endpoint(netlist, cell_name, port, clock)
                if described == "":
                    continue
                if described is not None:
                    violations.append(f"{output} -> {described}")
                    continue
                gate = f"{cell['type'][1:]} gate"
                if cell["type"] in MUXES and port == "S":
                    gate = SELECT
                for path in walk_logic(netlist, netlist.outputs_of(cell), clock):
                    violations.append(f"{output} -> {gate} -> {path}")
    return len(found), checked, violations


def main():
    if len(sys.argv) > 2:
        sys.exit("usage: reset_data.py [RTL_DIR]  (run from the project root; RTL_DIR defaults to rtl)")
    rtl = sys.argv[1] if len(sys.argv) == 2 else "rtl"
    with tempfile.TemporaryDirectory(prefix="reset_data.") as work:
        netlist = Netlist(elaborate(rtl, work))
    synchronizer_count, checked, violations = check(netlist)
    if checked == 0:
        fail(f"the outputs of {synchronizer_count} synchronizers reach nothing")
    if violations:
        unique = list(dict.fromkeys(violations))
        for line in unique[:SHOWN]:
            print(f"reset_data: {line}")
        if len(unique) > SHOWN:
            print(f"reset_data: ... and {len(unique) - SHOWN} more paths")
        fail(f"{len(unique)} paths from a reset synchronizer output to other than a plain register of its clock "
             f"({checked} sinks of {synchronizer_count} synchronizers checked)")
    print(f"reset_data: PASS {checked} sinks of {synchronizer_count} synchronizers, all plain registers of their "
          f"own clock")


if __name__ == "__main__":
    main()
