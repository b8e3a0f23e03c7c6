# ---------------------------------------------------------------------
# netlist.py  Netlist reader, simulation copy and scan chain tracer
# ---------------------------------------------------------------------

import os
import re
import subprocess
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
HERE = os.path.dirname(os.path.abspath(__file__))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
CELL_DIR = os.path.join(FLOW_HOME, "platforms", "asap7", "verilog", "stdcell")

# Combinational cell models of the platform, read in place. Its sequential
# file is replaced by asap7_sequential.v.
PLATFORM_MODELS = [
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
]
SEQUENTIAL_MODELS = os.path.join(HERE, "asap7_sequential.v")
SRAM_MODELS = [os.path.join(ROOT, "models", name) for name in (
    "pge_sram_fault_pkg.sv",
    "fakeram_256x64.sv",
    "fakeram7_64x256.sv",
    "fakeregfile_128x64.sv",
)]

DEFAULT_RESULTS = {
    "pge_slice": "build/flow/pge_slice/results/asap7/pge_slice/base",
    "pge_top":   "build/flow/pge_top/results/asap7/pge_top/base",
}

# Tap, filler and decap cells, which have no pins
PHYSICAL = re.compile(r"^\s*(TAPCELL|FILLER|FILLERxp5|DECAPx\d+)_ASAP7_75t_(R|L|SL)\s+\S+\s*\(\s*\)\s*;[ \t]*\n", re.M)
SCAN_FLOP = re.compile(r"^SDFHx\d+_ASAP7_75t_(R|L|SL)$")
BUFFER = re.compile(r"^(BUFx\w+|HB\dxp67)_ASAP7_75t_(R|L|SL)$")
INVERTER = re.compile(r"^INVx\w+_ASAP7_75t_(R|L|SL)$")


class NetsimError(Exception):
    pass


def display(path):
    """A path from the project's root, or absolute outside it."""
    path = os.path.abspath(path)
    return os.path.relpath(path, ROOT) if path.startswith(ROOT + os.sep) else path


def say(tool, text):
    print(f"{tool}: {text}", flush=True)


# =====================================================================
# Netlist files
# =====================================================================

def default_netlist(level):
    """The flow's final netlist, unless its final database is newer, in
    which case a netlist is written from that."""
    results = os.path.join(ROOT, DEFAULT_RESULTS[level])
    final_v = os.path.join(results, "6_final.v")
    final_odb = os.path.join(results, "6_final.odb")
    if os.path.exists(final_v) and not (os.path.exists(final_odb) and
                                        os.path.getmtime(final_odb) > os.path.getmtime(final_v)):
        return final_v
    return final_odb


def netlist_from(path, build, tool):
    """A Verilog netlist for PATH, written by OpenROAD when PATH is a database."""
    if not os.path.exists(path):
        raise NetsimError(f"{path} does not exist")
    if not path.endswith(".odb"):
        return path
    os.makedirs(build, exist_ok=True)
    target = os.path.join(build, os.path.basename(path)[:-4] + ".v")
    log = target + ".log"
    command = ["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1",
               os.path.join(HERE, "write_netlist.tcl")]
    environment = dict(os.environ, NETSIM_ODB=os.path.abspath(path), NETSIM_NETLIST=target)
    if os.path.exists(target):
        os.remove(target)
    started = time.time()
    try:
        with open(log, "w") as handle:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                    env=environment, timeout=600).returncode
    except (subprocess.TimeoutExpired, FileNotFoundError) as error:
        raise NetsimError(f"OpenROAD could not write a netlist from {path}: {error}")
    if status != 0 or not os.path.exists(target):
        raise NetsimError(f"OpenROAD could not write a netlist from {path} (see {display(log)})")
    say(tool, f"wrote {display(target)} from {path} in {time.time() - started:.0f} s")
    return target


# =====================================================================
# Reader
# =====================================================================

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}       # name -> (direction, msb, lsb)
        self.wires = {}       # bus name -> (msb, lsb)
        self.instances = []   # (cell, name, {pin: [bits, msb first]})
        self.assigns = []     # (target bit, source bit)


def bits_of(module, name, select=None):
    """Bit names of a reference, msb first."""
    if name.startswith("\\"):
        if select is not None:
            raise NetsimError(f"module {module.name}: select on escaped name {name}")
        return [name]
    width = module.ports.get(name, (None,) + module.wires.get(name, (None, None)))
    msb, lsb = width[1], width[2]
    if select is None:
        if msb is None:
            return [name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
    high, low = select
    step = -1 if high >= low else 1
    return [f"{name}[{index}]" for index in range(high, low + step, step)]


def parse_expression(module, tokens, position):
    """One connection expression; returns (bits, next position)."""
    token = tokens[position]
    if token == "{":
        bits = []
        position += 1
        while tokens[position] != "}":
            part, position = parse_expression(module, tokens, position)
            bits.extend(part)
            if tokens[position] == ",":
                position += 1
        return bits, position + 1
    if re.match(r"\d+'[bB]", token):
        digits = token.split("'")[1][1:].replace("_", "")
        width = int(token.split("'")[0])
        digits = digits.rjust(width, "0")[-width:]
        return [f"1'b{digit.lower()}" for digit in digits], position + 1
    if re.match(r"\d+'", token):
        raise NetsimError(f"module {module.name}: constant {token} is not binary")
    name = token
    position += 1
    if position < len(tokens) and tokens[position] == "[" and not name.startswith("\\"):
        high = int(tokens[position + 1])
        if tokens[position + 2] == ":":
            low = int(tokens[position + 3])
            position += 5
        else:
            low = high
            position += 3
        return bits_of(module, name, (high, low)), position
    return bits_of(module, name), position


def read_netlist(path):
    """Modules of a flat or shallow structural netlist."""
    with open(path, encoding="utf-8") as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule\b", text, flags=re.S):
        module = Module(match.group(1))
        for raw in match.group(3).split(";"):
            tokens = TOKEN.findall(raw)
            if not tokens:
                continue
            try:
                read_statement(module, tokens)
            except (IndexError, ValueError):
                raise NetsimError(f"module {module.name}: cannot read the statement {' '.join(tokens[:8])!r}")
        modules[module.name] = module
    if not modules:
        raise NetsimError(f"{path} holds no module")
    return modules


def read_statement(module, tokens):
    """One declaration, assign or instance of a module body."""
    word = tokens[0]
    if word in ("input", "output", "inout", "wire"):
        msb = lsb = None
        rest = tokens[1:]
        if rest and rest[0] == "[":
            msb, lsb = int(rest[1]), int(rest[3])
            rest = rest[5:]
        for name in [token for token in rest if token != ","]:
            if word == "wire":
                if msb is not None:
                    module.wires[name] = (msb, lsb)
            else:
                module.ports[name] = (word, msb, lsb)
        return

    if word == "assign":
        equals = tokens.index("=")
        target, _ = parse_expression(module, tokens, 1)
        source, end = parse_expression(module, tokens, equals + 1)
        if end != len(tokens) or len(target) != len(source):
            raise ValueError("assign")
        module.assigns.extend(zip(target, source))
        return

    if len(tokens) < 4 or tokens[2] != "(":
        raise ValueError("instance")
    cell, name = tokens[0], tokens[1]
    pins = {}
    position = 3
    while tokens[position] != ")":
        if tokens[position] == ",":
            position += 1
            continue
        if tokens[position] != "." or tokens[position + 2] != "(":
            raise NetsimError(f"module {module.name}: instance {name} is not connected by name")
        pin = tokens[position + 1]
        if tokens[position + 3] == ")":
            pins[pin] = []
            position += 4
            continue
        bits, position = parse_expression(module, tokens, position + 3)
        if tokens[position] != ")":
            raise ValueError("pin")
        pins[pin] = bits
        position += 1
    if position != len(tokens) - 1:
        raise ValueError("instance end")
    module.instances.append((cell, name, pins))


# =====================================================================
# Simulation copy
# =====================================================================

def simulation_copy(path, target):
    """The netlist with every cell as its RVT twin and no physical-only
    cell; returns the number of cells left out."""
    with open(path, encoding="utf-8") as handle:
        text = handle.read()
    text, removed = PHYSICAL.subn("", text)
    text = re.sub(r"\b(\w+)_ASAP7_75t_(L|SL)\b", r"\1_ASAP7_75t_R", text)
    with open(target, "w", encoding="utf-8") as handle:
        handle.write(text)
    return removed


def model_files():
    files = [os.path.join(CELL_DIR, name) for name in PLATFORM_MODELS] + [SEQUENTIAL_MODELS]
    for path in files + SRAM_MODELS:
        if not os.path.exists(path):
            raise NetsimError(f"cell or macro model {path} does not exist")
    return files, SRAM_MODELS


# =====================================================================
# Scan chains
# =====================================================================

class Chain:
    def __init__(self, start):
        self.start = start
        self.end = None
        self.flops = []
        self.inverting = 0

    @property
    def length(self):
        return len(self.flops)


def trace_chains(module, scan_ports, blocks=None):
    """Follow every scan_in bit through buffers, inverters, SI to QN and
    hardened blocks to a scan_out bit.

    blocks maps a block's cell name to its own chains (scan_in bit name to
    Chain). A chain found here counts a block's flops into its length."""
    blocks = blocks or {}
    loads = {}
    for index, (cell, name, pins) in enumerate(module.instances):
        for pin, bits in pins.items():
            for position, bit in enumerate(bits):
                loads.setdefault(bit, []).append((index, pin, position))
    aliases = {}
    for target, source in module.assigns:
        aliases.setdefault(source, []).append(target)

    scan_in, scan_out = scan_ports
    in_bits = bits_of(module, scan_in)[::-1]
    out_bits = set(bits_of(module, scan_out))
    for port in scan_ports:
        if port not in module.ports:
            raise NetsimError(f"{module.name} has no port {port}")

    def next_stages(bit):
        """Chain continuations reachable from a net through buffers,
        inverters and assigns: (kind, item, inversions)."""
        found = []
        seen = set()
        pending = [(bit, 0)]
        while pending:
            net, inversions = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in out_bits:
                found.append(("port", net, inversions))
            for alias in aliases.get(net, []):
                pending.append((alias, inversions))
            for index, pin, position in loads.get(net, []):
                cell, name, pins = module.instances[index]
                if SCAN_FLOP.match(cell) and pin == "SI":
                    found.append(("flop", index, inversions))
                elif (BUFFER.match(cell) or INVERTER.match(cell)) and pin == "A":
                    output = pins.get("Y", [])
                    if output:
                        pending.append((output[0], inversions + (1 if INVERTER.match(cell) else 0)))
                elif cell in blocks and pin == "scan_in":
                    found.append(("block", (index, position), inversions))
        return found

    chains = []
    chained = {}
    entered = {}
    for start in in_bits:
        chain = Chain(start)
        net = start
        while True:
            stages = next_stages(net)
            if not stages:
                raise NetsimError(f"chain from {start} ends at net {net} after {chain.length} flops "
                                  "and reaches no scan flop, block or scan_out")
            if len(stages) > 1:
                names = ", ".join(describe(module, stage) for stage in stages[:4])
                raise NetsimError(f"chain from {start} branches at net {net}: {names}")
            kind, item, inversions = stages[0]
            chain.inverting += inversions
            if kind == "port":
                if not chain.flops:
                    raise NetsimError(f"{start} reaches {item} through no scan flop")
                chain.end = item
                break
            if kind == "flop":
                cell, name, pins = module.instances[item]
                if item in chained:
                    raise NetsimError(f"scan flop {name} lies on the chains from {chained[item]} and {start}")
                chained[item] = start
                chain.flops.append(name)
                chain.inverting += 1
                output = pins.get("QN", [])
                if not output:
                    raise NetsimError(f"scan flop {name} has no QN connection")
                net = output[0]
                continue
            index, position = item
            cell, name, pins = module.instances[index]
            width = len(pins["scan_in"])
            pin_bit = width - 1 - position
            if (index, pin_bit) in entered:
                raise NetsimError(f"block pin {name}/scan_in[{pin_bit}] lies on the chains from "
                                  f"{entered[(index, pin_bit)]} and {start}")
            entered[(index, pin_bit)] = start
            inner = blocks[cell].get(f"scan_in[{pin_bit}]")
            if inner is None:
                raise NetsimError(f"block {cell} has no chain from scan_in[{pin_bit}]")
            match = re.fullmatch(r"scan_out\[(\d+)\]", inner.end)
            out_pins = pins.get("scan_out", [])
            out_bit = int(match.group(1))
            if out_bit >= len(out_pins):
                raise NetsimError(f"block {name} pin scan_out[{out_bit}] is not connected")
            chain.flops.extend(f"{name}/{flop}" for flop in inner.flops)
            chain.inverting += inner.inverting
            net = out_pins[len(out_pins) - 1 - out_bit]
        chains.append(chain)

    ends = [chain.end for chain in chains]
    if len(set(ends)) != len(ends):
        raise NetsimError(f"two chains of {module.name} end at one scan_out bit")
    flops = [index for index, (cell, _, _) in enumerate(module.instances) if SCAN_FLOP.match(cell)]
    loose = [module.instances[index][1] for index in flops if index not in chained]
    if loose:
        raise NetsimError(f"{len(loose)} scan flops of {module.name} lie on no chain, "
                          f"for example {', '.join(loose[:3])}")
    return chains


def describe(module, stage):
    kind, item, _ = stage
    if kind == "port":
        return f"port {item}"
    if kind == "flop":
        return f"flop {module.instances[item][1]}"
    return f"block {module.instances[item[0]][1]}"


# =====================================================================
# Simulation
# =====================================================================

COMPILE_TIMEOUT = 600
RUN_TIMEOUT = 900


def run_logged(command, log, timeout, tool, what):
    """Run a tool with its output in LOG; a crash or time-out raises."""
    started = time.time()
    try:
        with open(log, "w") as handle:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=timeout, cwd=ROOT).returncode
    except subprocess.TimeoutExpired:
        raise NetsimError(f"{what} ran past {timeout} s (see {display(log)})")
    except FileNotFoundError:
        raise NetsimError(f"{command[0]} is not installed")
    seconds = time.time() - started
    if status != 0:
        show_tail(log)
        raise NetsimError(f"{what} stopped with status {status} (see {display(log)})")
    say(tool, f"{what} took {seconds:.0f} s")
    return seconds


def show_tail(log, count=15):
    with open(log, errors="replace") as handle:
        for line in handle.read().splitlines()[-count:]:
            print(f"  | {line}")


def compile_simulation(testbench, top, netlists, build, tool, what, defines=()):
    """Icarus image of a testbench over simulation copies of the netlists,
    given as (level, path) pairs."""
    cells, srams = model_files()
    copies = []
    for level, path in netlists:
        copy = os.path.join(build, f"sim_{level}.v")
        removed = simulation_copy(path, copy)
        say(tool, f"{display(copy)}: {removed} physical cells left out")
        copies.append(copy)
    image = os.path.join(build, top + ".vvp")
    log = os.path.join(build, top + "_compile.log")
    command = ["iverilog", "-g2012", "-o", image, "-s", top]
    command += [f"-D{define}" for define in defines]
    command += srams + [os.path.join(HERE, testbench)] + copies + cells
    run_logged(command, log, COMPILE_TIMEOUT, tool, what)
    with open(log, errors="replace") as handle:
        warnings = [line for line in handle.read().splitlines() if line.strip()]
    if warnings:
        show_tail(log)
        raise NetsimError(f"{what}: Icarus printed {len(warnings)} lines (see {display(log)})")
    return image


def run_simulation(image, plusargs, log, tool, what, verdict):
    """Run an image; returns its lines and whether its one verdict passed."""
    run_logged(["vvp", "-n", image] + plusargs, log, RUN_TIMEOUT, tool, what)
    with open(log, errors="replace") as handle:
        lines = handle.read().splitlines()
    verdicts = [line for line in lines if re.match(rf"^{verdict} (PASS|FAIL)", line)]
    if len(verdicts) != 1:
        show_tail(log)
        raise NetsimError(f"{what} gave {len(verdicts)} verdicts (see {display(log)})")
    errors = [line for line in lines if line.startswith(("ERROR", "FATAL"))]
    for line in errors[:5]:
        print(f"  | {line}")
    return lines, verdicts[0] == f"{verdict} PASS" and not errors


def level_netlists(options, build, tool, levels=("pge_slice", "pge_top")):
    """Verilog netlists of the levels asked for, from the options or the defaults."""
    found = {}
    for level in levels:
        given = getattr(options, level.split("_")[1])
        source = given or default_netlist(level)
        level_build = os.path.join(build, level)
        os.makedirs(level_build, exist_ok=True)
        found[level] = netlist_from(source, level_build, tool)
        say(tool, f"{level} netlist {display(found[level])}")
    return found


def main_wrapper(tool, main):
    try:
        return main()
    except NetsimError as error:
        say(tool, f"FAIL {error}")
        print(f"{tool} FAIL")
        return 1
