# Gate-level netlists and simulation runs

import fnmatch
import os
import re
import signal
import subprocess
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
BUILD = ROOT / "build"
SIMULATE = ROOT / "tools" / "simulate.sh"
MACRO_MODELS = ROOT / "macros"
SIM_SOURCES = Path(__file__).resolve().parent
KIT_MODELS = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "verilog" / "stdcell"

# The kit models the RVT cells only, and the other flavours share their function
KIT_FLAVOUR = "_ASAP7_75t_R"
OTHER_FLAVOURS = ("_ASAP7_75t_L", "_ASAP7_75t_SL")

# Output ports that carry data words rather than control
# scan_out carries the last register of a chain, which needs no reset, and
# means nothing outside shift.
# Data buses, matched on the whole port name, so that a strobe such as
# mem_wdata_valid stays a control output
DATA_PATTERNS = ("*_data", "*_wdata", "*_rdata", "*_addr", "*_id", "scan_out")


class Failure(Exception):
    pass


def plain(name):
    return name.replace("\\", "").strip()


def is_data_port(name):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in DATA_PATTERNS)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.widths = {}
        self.instances = {}
        self._loads = None

    def port_bits(self, name):
        msb, lsb = self.widths[name]
        if msb is None:
            return [name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    # Expand a connection into single-bit net names, most significant first
    def bits(self, expression):
        expression = expression.strip()
        if not expression:
            return []
        if expression.startswith("{"):
            result = []
            for part in split_concatenation(expression[1:-1]):
                result.extend(self.bits(part))
            return result
        if "'" in expression:
            constant = re.fullmatch(r"(\d+)'[bB]([01xzXZ_]+)", expression)
            if not constant:
                raise Failure(f"cannot read the constant {expression} in module {self.name}")
            digits = constant.group(2).replace("_", "").rjust(int(constant.group(1)), "0")
            return [f"1'b{digit}" for digit in digits]
        name = plain(expression)
        if name in self.widths and self.widths[name][0] is not None:
            return self.port_bits(name)
        return [name]

    # Loads of every net bit: instance, pin and bit of the pin
    def connectivity(self):
        if self._loads is None:
            self._loads = {}
            for instance, (master, pins) in self.instances.items():
                for pin, nets in pins.items():
                    for index, net in enumerate(nets):
                        self._loads.setdefault(net, []).append((instance, pin, index))
        return self._loads


# Split the inside of a concatenation at its top-level commas
def split_concatenation(text):
    parts = []
    depth = 0
    current = ""
    for character in text:
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
        if character == "," and depth == 0:
            parts.append(current)
            current = ""
        else:
            current += character
    if current.strip():
        parts.append(current)
    return parts


MODULE_PATTERN = re.compile(r"^\s*module\s+(\S+)\s*\((.*?)\);(.*?)^\s*endmodule", re.S | re.M)
DECLARATION_PATTERN = re.compile(r"^\s*(input|output|inout|wire)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(\\\S+|\w+)\s*;", re.M)
INSTANCE_PATTERN = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.S | re.M)
PIN_PATTERN = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
KEYWORDS = {"input", "output", "inout", "wire", "assign", "module", "reg", "supply0", "supply1"}


# Ports, wires and instances of every module in a netlist
def read_netlist(path):
    path = Path(path)
    if not path.is_file():
        raise Failure(f"netlist {path} does not exist")
    text = path.read_text()
    modules = {}
    for match in MODULE_PATTERN.finditer(text):
        module = Module(plain(match.group(1)))
        body = match.group(3)
        for declaration in DECLARATION_PATTERN.finditer(body):
            kind, msb, lsb, name = declaration.groups()
            name = plain(name)
            module.widths[name] = (int(msb), int(lsb)) if msb is not None else (None, None)
            if kind != "wire":
                module.ports.append((kind, name))
        for instance in INSTANCE_PATTERN.finditer(body):
            master, name, pins = instance.groups()
            if master in KEYWORDS:
                continue
            connections = {}
            for pin, expression in PIN_PATTERN.findall(pins):
                connections[pin] = module.bits(expression)
            module.instances[plain(name)] = (master, connections)
        # Take a port assigned from a net as that net's name
        aliases = {}
        for left, right in re.findall(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;", body, re.M):
            targets = module.bits(left)
            sources = module.bits(right)
            if len(targets) != len(sources) or any(source.startswith("1'b") for source in sources):
                raise Failure(f"{path}: module {module.name} assigns {left} from {right}, which this reader does not follow")
            for target, source in zip(targets, sources):
                if source in aliases:
                    raise Failure(f"{path}: module {module.name} assigns {source} to two ports")
                aliases[source] = target
        if aliases:
            for master, pins in module.instances.values():
                for pin, nets in pins.items():
                    pins[pin] = [aliases.get(net, net) for net in nets]
        modules[module.name] = module
    if not modules:
        raise Failure(f"netlist {path} holds no module")
    return modules


# Kit cell models, with copies renamed for the flavours that the kit leaves out
def cell_models(work):
    kit_files = sorted(KIT_MODELS.glob("asap7sc7p5t_*.v")) + [KIT_MODELS / "empty.v"]
    missing = [str(path) for path in kit_files if not path.is_file()]
    if not kit_files[:-1] or missing:
        raise Failure(f"the kit's cell models are missing in {KIT_MODELS}")
    names = set()
    work = Path(work)
    work.mkdir(parents=True, exist_ok=True)
    files = list(kit_files)
    for flavour in OTHER_FLAVOURS:
        target = work / f"cells{flavour.lower()}.v"
        chunks = []
        for path in kit_files:
            chunks.append(path.read_text().replace(KIT_FLAVOUR, flavour))
        target.write_text("".join(chunks))
        files.append(target)
    for path in files:
        names.update(re.findall(r"^\s*module\s+(\w+)", path.read_text(), re.M))
    return files, names


# Netlists, macro models and kit cells that a level needs
class Design:
    def __init__(self, level, netlists, work):
        self.level = level
        self.work = Path(work)
        self.modules = {}
        self.netlists = [Path(path).resolve() for path in netlists]
        for path in self.netlists:
            self.modules.update(read_netlist(path))
        if level not in self.modules:
            raise Failure(f"module {level} is not in {', '.join(map(str, self.netlists))}")
        self.cell_files, self.cells = cell_models(self.work / "cells")
        self.macro_files = []
        missing = []
        for master in sorted(self.masters()):
            if master in self.modules or master in self.cells:
                continue
            model = MACRO_MODELS / f"{master}.sv"
            if model.is_file():
                self.macro_files.append(model)
            else:
                missing.append(master)
        if missing:
            raise Failure(f"no simulation model for {', '.join(missing)}")

    def masters(self):
        used = set()
        pending = [self.level]
        seen = set()
        while pending:
            name = pending.pop()
            if name in seen:
                continue
            seen.add(name)
            for master, _ in self.modules[name].instances.values():
                used.add(master)
                if master in self.modules:
                    pending.append(master)
        return used

    @property
    def top(self):
        return self.modules[self.level]

    def files(self):
        return self.cell_files + self.macro_files + self.netlists


def default_netlists(level):
    netlists = [BUILD / level / "final.v"]
    if not netlists[0].is_file():
        raise Failure(f"netlist {netlists[0]} does not exist")

    # Add the netlists of the levels that this one instantiates
    text = netlists[0].read_text()
    for master in sorted(set(re.findall(r"^\s*(\w+)\s+\\?\S+\s*\(", text, re.M))):
        nested = BUILD / master / "final.v"
        if master != level and nested.is_file():
            netlists.append(nested)
    return netlists


# Testbench signals for every port of a module, and the module under test
def declarations(module, values, wires=None):
    wires = wires or {}
    default = "'0"
    lines = []
    derived = []
    for direction, name in module.ports:
        msb, lsb = module.widths[name]
        width = f" [{msb}:{lsb}]" if msb is not None else ""
        if direction == "output":
            lines.append(f"  wire{width} {name};")
        elif name in wires:
            derived.append(f"  wire{width} {name} = {wires[name]};")
        else:
            lines.append(f"  logic{width} {name} = {values.get(name, default)};")
    connections = ",\n".join(f"    .{name}({name})" for _, name in module.ports)
    return lines + derived + [f"  {module.name} dut (\n{connections}\n  );"]


# Run a testbench on the design through the project's simulation script
def simulate(design, testbench, harness_lines, top, work, timeout, log_prefix):
    if not SIMULATE.is_file():
        raise Failure(f"{SIMULATE} does not exist")

    # Write the harness and the file list
    work = Path(work)
    work.mkdir(parents=True, exist_ok=True)
    harness = work / f"{top}_harness.svh"
    harness.write_text("// Generated harness\n" + "\n".join(harness_lines) + "\n")
    filelist = work / "files.f"
    entries = [f"+incdir+{work}", str(SIM_SOURCES / testbench)] + [str(path) for path in design.files()]
    filelist.write_text("\n".join(entries) + "\n")

    # Give the script a time limit, and stop its process group a minute after it
    print(f"{log_prefix}: simulating {top} ({len(design.files())} source files), log in {work}/sim.log", flush=True)
    start = time.time()
    environment = dict(os.environ, SIM_TIMEOUT=str(timeout))
    process = subprocess.Popen([str(SIMULATE), str(filelist), top, str(work)], env=environment,
                               start_new_session=True)
    try:
        status = process.wait(timeout=timeout + 60)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGTERM)
        process.wait()
        raise Failure(f"the simulation did not end within {timeout + 60} s")
    elapsed = time.time() - start
    if status != 0:
        raise Failure(f"the simulation failed (exit {status}) after {elapsed:.0f} s, see {work}/sim.log")
    print(f"{log_prefix}: simulation finished in {elapsed:.1f} s", flush=True)
    return elapsed
