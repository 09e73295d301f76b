#!/usr/bin/env python3
"""Scan flush of the routed netlists"""

import argparse
import os
import re
import shlex
import signal
import subprocess
import sys
import threading
import time
import tomllib
from pathlib import Path

HERE = Path(__file__).resolve().parent
STDCELL_MODELS = "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
SRAM_MODELS = "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
SRAM = "RM_IHPSG13_1P_256x64_c2_bm_bist"
TILE_CHAINS = 4
TOP_CHAINS = 20
MAX_LENGTH = 2000
PLAIN_SEQUENTIAL = re.compile(r"sg13g2_(df|dl[hl])\w*$")

TOKEN = re.compile(
    r"\\\S+"
    r"|//[^\n]*"
    r"|/\*.*?\*/"
    r"|\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+"
    r"|[A-Za-z_][A-Za-z0-9_$]*"
    r"|\d+"
    r"|\S",
    re.S,
)

started = time.monotonic()
run_log = None


def say(text):
    line = f"[{time.monotonic() - started:7.1f} s] {text}"
    print(line, flush=True)
    if run_log is not None:
        run_log.write(line + "\n")
        run_log.flush()


def verdict_line(passed):
    line = "SCAN FLUSH PASS" if passed else "SCAN FLUSH FAIL"
    print(line, flush=True)
    if run_log is not None:
        run_log.write(line + "\n")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.assigns = {}
        self.instances = []


class Instance:
    def __init__(self, cell, name, pins):
        self.cell = cell
        self.name = name
        self.pins = pins
        self.bits = {}


def tokens_of(text):
    return [token for token in TOKEN.findall(text) if not token.startswith(("//", "/*"))]


def constant_bits(token):
    width, value = token.split("'")
    base = value[1].lower() if value[0] in "sS" else value[0].lower()
    digits = value[2:] if value[0] in "sS" else value[1:]
    digits = digits.replace("_", "").lower()
    per_digit = {"b": 1, "o": 3, "h": 4}.get(base)
    if per_digit is None:
        bits = format(int(digits), "b")
    else:
        bits = "".join(
            digit * per_digit if digit in "xz" else format(int(digit, 16), f"0{per_digit}b")
            for digit in digits
        )
    width = int(width)
    bits = bits.rjust(width, "0")[-width:]
    return [f"'{bit}" for bit in bits]


def bit_names(module, name):
    if name not in module.ranges:
        return [name]
    high, low = module.ranges[name]
    step = -1 if high >= low else 1
    return [f"{name}[{index}]" for index in range(high, low + step, step)]


def parse_expression(module, tokens, position):
    """Return the bits of an expression, most significant first, and the next position."""
    token = tokens[position]
    if token == "{":
        bits = []
        position += 1
        while True:
            part, position = parse_expression(module, tokens, position)
            bits += part
            if tokens[position] == ",":
                position += 1
                continue
            if tokens[position] == "}":
                return bits, position + 1
            raise ValueError(f"unexpected {tokens[position]!r} in a concatenation")
    if "'" in token:
        return constant_bits(token), position + 1
    if tokens[position + 1 : position + 2] == ["["]:
        high = int(tokens[position + 2])
        if tokens[position + 3] == ":":
            low = int(tokens[position + 4])
            step = -1 if high >= low else 1
            return [f"{token}[{index}]" for index in range(high, low + step, step)], position + 6
        return [f"{token}[{high}]"], position + 4
    return bit_names(module, token), position + 1


def parse_verilog(path):
    """Read the modules of a netlist or a cell model, keeping ports, assigns and instances."""
    text = Path(path).read_text()
    # drop specify blocks and primitives of cell models, which hold no connections we need
    text = re.sub(r"\bspecify\b.*?\bendspecify\b", "", text, flags=re.S)
    text = re.sub(r"\bprimitive\b.*?\bendprimitive\b", "", text, flags=re.S)
    tokens = tokens_of(text)
    modules = {}
    module = None
    position = 0
    count = len(tokens)
    while position < count:
        token = tokens[position]
        if token == "module":
            module = Module(tokens[position + 1])
            modules[module.name] = module
            position += 2
            if tokens[position] == "(":
                end = tokens.index(")", position)
                module.ports = [name for name in tokens[position + 1 : end] if name != ","]
                position = end + 1
            position = tokens.index(";", position) + 1
            continue
        if token == "endmodule":
            module = None
            position += 1
            continue
        if module is None:
            position += 1
            continue
        end = position
        while end < count and tokens[end] not in (";", "endmodule"):
            end += 1
        statement = tokens[position:end]
        position = end + 1 if end < count and tokens[end] == ";" else end
        if not statement:
            continue
        head = statement[0]
        if head in ("input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri"):
            names = statement[1:]
            bounds = None
            if names and names[0] == "[":
                bounds = (int(names[1]), int(names[3]))
                names = names[5:]
            for name in names:
                if name in (",", "wire", "reg", "logic"):
                    continue
                if bounds is not None:
                    module.ranges[name] = bounds
                if head in ("input", "output", "inout"):
                    module.direction[name] = head
            continue
        if head == "assign":
            equals = statement.index("=")
            left, _ = parse_expression(module, statement, 1)
            right, _ = parse_expression(module, statement, equals + 1)
            for target, source in zip(left, right):
                module.assigns[target] = source
            continue
        if head in ("parameter", "localparam", "timeunit", "timeprecision", "integer", "real", "time"):
            continue
        if len(statement) < 3 or not re.match(r"[A-Za-z_]", head):
            continue
        name = statement[1]
        if name == "#" or statement[2] != "(":
            # a gate primitive or a parameterised cell of a model
            continue
        pins = {}
        cursor = 3
        while cursor < len(statement) and statement[cursor] == ".":
            pin = statement[cursor + 1]
            cursor += 3
            if statement[cursor] == ")":
                pins[pin] = []
                cursor += 1
            else:
                bits, cursor = parse_expression(module, statement, cursor)
                pins[pin] = bits
                cursor += 1
            if cursor < len(statement) and statement[cursor] == ",":
                cursor += 1
        module.instances.append(Instance(head, name, pins))
    return modules


class Library:
    """Port directions and widths of the cells and blocks a netlist instantiates."""

    def __init__(self):
        self.cells = {}

    def add(self, modules):
        self.cells.update(modules)

    def pin_bits(self, cell, pin):
        return bit_names(self.cells[cell], pin)

    def is_output(self, cell, pin):
        return self.cells[cell].direction.get(pin) == "output"


class Design:
    """One netlist module with its nets resolved to drivers."""

    def __init__(self, module, library):
        self.module = module
        self.driver = {}
        self.inputs = set()
        self.flops = []
        for port in module.ports:
            if module.direction.get(port) == "input":
                self.inputs.update(bit_names(module, port))
        for instance in module.instances:
            if instance.cell not in library.cells:
                raise KeyError(f"no model for cell {instance.cell} ({instance.name})")
            bits = {}
            for pin, nets in instance.pins.items():
                names = library.pin_bits(instance.cell, pin)
                if nets and len(names) != len(nets):
                    raise ValueError(f"{instance.name}.{pin}: {len(nets)} bits for {len(names)}")
                for bit, net in zip(names, nets):
                    bits[bit] = net
                    if library.is_output(instance.cell, pin):
                        self.driver[net] = (instance, bit)
            instance.bits = bits
            if instance.cell.startswith("sg13g2_sdf"):
                self.flops.append(instance)

    def source(self, net):
        """Follow assigns and buffers back from a net; return the net, its driver and the inversion."""
        invert = 0
        seen = set()
        while True:
            if net in seen:
                return net, None, invert
            seen.add(net)
            if net in self.module.assigns:
                net = self.module.assigns[net]
                continue
            driver = self.driver.get(net)
            if driver is None:
                return net, None, invert
            instance, pin = driver
            cell = instance.cell
            if re.match(r"sg13g2_(buf|dlygate)", cell):
                net = instance.bits.get("A")
                continue
            if cell.startswith("sg13g2_inv"):
                invert ^= 1
                net = instance.bits.get("A")
                continue
            return net, driver, invert


class Chain:
    def __init__(self, index):
        self.index = index
        self.length = 0
        self.invert = 0
        self.flops = []
        self.parts = []
        self.fault = None


def trace_chains(design, count, tile_chains=None):
    """Walk every chain from its scan_out back to its scan_in."""
    chains = []
    for index in range(count):
        chain = Chain(index)
        visited = set()
        net = f"scan_out[{index}]"
        while True:
            net, driver, invert = design.source(net)
            chain.invert ^= invert
            if net == f"scan_in[{index}]":
                break
            if net is None or net == "":
                chain.fault = "ends on an open scan input"
                break
            if net.startswith("'"):
                chain.fault = f"ends on the constant {net[1:]}"
                break
            if net in design.inputs:
                chain.fault = f"ends on the input {net}"
                break
            if driver is None:
                chain.fault = f"ends on the undriven net {net}"
                break
            instance, pin = driver
            if instance.cell.startswith("sg13g2_sdf") and pin in ("Q", "Q_N"):
                if pin == "Q_N":
                    chain.invert ^= 1
                if instance.name in visited:
                    chain.fault = f"loops back to {instance.name}"
                    break
                visited.add(instance.name)
                chain.flops.append(instance.name)
                chain.length += 1
                nets = instance.pins.get("SCD", [])
                net = nets[0] if nets else None
                continue
            match = re.fullmatch(r"scan_out\[(\d+)\]", pin)
            if instance.cell == "pce_tile" and match and tile_chains is not None:
                inner = tile_chains[int(match.group(1))]
                chain.parts.append((instance.name, inner.index, inner.length))
                chain.length += inner.length
                chain.invert ^= inner.invert
                if inner.fault:
                    chain.fault = f"passes {instance.name} chain {inner.index}, which {inner.fault}"
                    break
                net = instance.bits.get(f"scan_in[{inner.index}]")
                continue
            chain.fault = f"ends on {instance.cell} {instance.name} pin {pin}"
            break
        chain.flops.reverse()
        chain.parts.reverse()
        chains.append(chain)
    return chains


def scan_enable_faults(design):
    """Scan flops and clock gates whose scan enable pin does not come from scan_en."""
    faults = []
    for instance in design.module.instances:
        if not (instance.cell.startswith("sg13g2_sdf") or instance.cell == "sg13g2_slgcp_1"):
            continue
        nets = instance.pins.get("SCE", [])
        net = design.source(nets[0])[0] if nets else None
        if net != "scan_en":
            faults.append(f"{instance.name} ({instance.cell}) SCE from {net}")
    return faults


def report_chains(level, design, chains):
    """Print the chains of a level and return the faults found."""
    faults = []
    on_chain = set()
    for chain in chains:
        on_chain.update(chain.flops)
        parts = "".join(f" + {name} chain {inner} ({length})" for name, inner, length in chain.parts)
        own = f"{len(chain.flops)} own flops{parts}" if chain.parts else f"{len(chain.flops)} flops"
        state = f"FAULT, {chain.fault}" if chain.fault else "closed"
        inversion = ", inverting" if chain.invert else ""
        say(f"{level} chain {chain.index:2d}: length {chain.length:5d} ({own}{inversion}), {state}")
        if chain.fault:
            faults.append(f"{level} chain {chain.index} {chain.fault}")
        if chain.length > MAX_LENGTH and not chain.parts:
            faults.append(f"{level} chain {chain.index} holds {chain.length} flops, over {MAX_LENGTH}")
    outside = [flop.name for flop in design.flops if flop.name not in on_chain]
    say(f"{level}: {len(design.flops)} scan flops, {len(outside)} on no chain")
    if outside:
        faults.append(f"{level}: {len(outside)} scan flops on no chain, first {outside[0]}")
    # A flop or latch left out of scan, as an ECO can add one, is on no chain
    # that the trace above can see.
    plain = [instance.name for instance in design.module.instances if PLAIN_SEQUENTIAL.match(instance.cell)]
    if plain:
        say(f"{level}: {len(plain)} flops or latches are not scan flops, first {plain[0]}")
        faults.append(f"{level}: {len(plain)} non-scan flops or latches, first {plain[0]}")
    enable = scan_enable_faults(design)
    if enable:
        faults.append(f"{level}: {len(enable)} scan enable pins not on scan_en, first {enable[0]}")
    return faults


def cut_chain(netlist, chains, case, output):
    """Write a copy of the netlist with the scan input of one flop left open, or the flop swapped for a plain one."""
    chain = chains[case["chain"]]
    if not 1 <= case["flop"] <= len(chain.flops):
        raise ValueError(f"chain {case['chain']} has {len(chain.flops)} flops of its own, no flop {case['flop']}")
    flop = chain.flops[case["flop"] - 1]
    text = Path(netlist).read_text()
    found = re.search(r"\n\s*sg13g2_sdf\w+\s+" + re.escape(flop) + r"\s+\(", text)
    if found is None:
        raise ValueError(f"flop {flop} not found in {netlist}")
    start = found.start()
    end = text.index(";", start)
    statement = text[start:end]
    cut, changes = re.subn(r"\.SCD\((?:[^()]*)\)", ".SCD()", statement)
    if changes != 1:
        raise ValueError(f"no single SCD pin on {flop}")
    if "swap" in case:
        cut = re.sub(r"sg13g2_sdf\w+", case["swap"], statement, count=1)
        cut = re.sub(r",?\s*\.SC[DE]\((?:[^()]*)\)", "", cut)
        cut = cut.replace("(,", "(")
    Path(output).write_text(text[:start] + cut + text[end:])
    return flop


def run_simulation(name, command, files, bench, chains, args):
    """Run one testbench in the simulator and return its verdict and the chains it failed."""
    folder = Path(args.build).resolve() / name
    folder.mkdir(parents=True, exist_ok=True)
    listing = folder / "files.f"
    listing.write_text("\n".join(str(path) for path in files) + "\n")
    plusargs = [f"+seed={args.seed}"]
    for chain in chains:
        plusargs.append(f"+length{chain.index}={chain.length}")
        plusargs.append(f"+invert{chain.index}={chain.invert}")
    full = shlex.split(command) + ["-f", str(listing), "--top", bench, "--seed", str(args.seed)] + plusargs
    log = folder / "sim.log"
    say(f"{name}: simulating {bench}, log in {log}")
    failed_chains = set()
    verdict = None
    start = time.monotonic()
    try:
        process = subprocess.Popen(
            full, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, cwd=folder, start_new_session=True
        )
    except OSError as error:
        say(f"{name}: simulator did not start ({error})")
        return "FAIL", failed_chains

    # Kill the simulator's own process group at the deadline, because a hung
    # run prints nothing and would hold the read below for ever.
    expired = threading.Event()

    def stop():
        expired.set()
        try:
            os.killpg(process.pid, signal.SIGKILL)
        except ProcessLookupError:
            pass

    watchdog = threading.Timer(args.timeout, stop)
    watchdog.start()
    with open(log, "w") as handle:
        for line in process.stdout:
            handle.write(line)
            stripped = line.strip()
            if stripped.startswith("SCAN "):
                say(f"{name}: {stripped[5:]}")
            match = re.match(r"SCAN chain\s+(\d+): .*FAIL", stripped)
            if match:
                failed_chains.add(int(match.group(1)))
            if stripped in ("SCAN FLUSH PASS", "SCAN FLUSH FAIL"):
                verdict = stripped.split()[-1]
    code = process.wait()
    watchdog.cancel()
    if expired.is_set():
        say(f"{name}: timed out after {args.timeout} s")
        return "FAIL", failed_chains
    say(f"{name}: simulator exit {code} after {time.monotonic() - start:.1f} s")
    if verdict is None:
        say(f"{name}: no verdict from the testbench, last lines of the log:")
        for line in log.read_text().splitlines()[-15:]:
            say(f"    {line}")
        return "FAIL", failed_chains
    if verdict == "PASS" and code != 0:
        say(f"{name}: testbench passed but the simulator failed")
        return "FAIL", failed_chains
    return verdict, failed_chains


def model_files():
    pdk = Path(os.environ.get("PDK_ROOT", ""))
    return pdk / STDCELL_MODELS, pdk / SRAM_MODELS


def tile_files(netlist):
    stdcells, _ = model_files()
    models = [HERE / "scan_flush_driver.sv", stdcells / "sg13g2_udp.v", stdcells / "sg13g2_stdcell.v"]
    return models + [netlist, HERE / "scan_tile_tb.sv"]


def top_files(tile, netlist):
    stdcells, srams = model_files()
    models = ["-DFUNCTIONAL", HERE / "scan_flush_driver.sv", stdcells / "sg13g2_udp.v", stdcells / "sg13g2_stdcell.v"]
    models += [srams / "RM_IHPSG13_1P_core_behavioral_bm_bist.v", srams / f"{SRAM}.v"]
    return models + [tile, netlist, HERE / "scan_top_tb.sv"]


def cut_case(path, tile, top, library, tile_chains, top_chains, command, args):
    """Cut one chain as a case file says and return a failure unless the flush fails on that chain alone."""
    case = tomllib.loads(path.read_text())
    name = path.stem
    level = case.get("level", "tile")
    say(f"{name}: {case['description']}")
    broken = Path(args.build).resolve() / name / f"pce_{level}_cut.v"
    broken.parent.mkdir(parents=True, exist_ok=True)
    try:
        if level == "tile":
            flop = cut_chain(tile, tile_chains, case, broken)
        elif level == "top":
            flop = cut_chain(top, top_chains, case, broken)
        else:
            raise ValueError(f"unknown level {level}")
        change = f"swapped for {case['swap']}" if "swap" in case else "left with its scan input open"
        say(f"{name}: {flop} {change} in {broken}")
        if level == "tile":
            _, chains, faults = level_check(name, broken, library, TILE_CHAINS, None)
        else:
            _, chains, faults = level_check(name, broken, library, TOP_CHAINS, tile_chains)
    except (KeyError, ValueError, IndexError) as error:
        say(f"{name}: case not built: {error}")
        return [f"{name} not built"]
    for fault in faults:
        say(f"trace: {fault}")
    if "swap" in case and not any("non-scan" in fault for fault in faults):
        return [f"{name}: the trace did not find the plain {case['swap']} in place of {flop}"]

    # The cut netlist must fail on its own chain and on no other, or the test proves nothing.
    files = tile_files(broken) if level == "tile" else top_files(tile, broken)
    verdict, failed_chains = run_simulation(name, command, files, f"scan_{level}_tb", chains, args)
    if verdict == "FAIL" and failed_chains == {case["chain"]}:
        say(f"{name}: failed on chain {case['chain']} alone, as it must")
        return []
    shown = ", ".join(str(index) for index in sorted(failed_chains)) or "none"
    return [f"{name} gave {verdict} with failing chains {shown}, not chain {case['chain']} alone"]


def level_check(name, netlist, library, chain_count, tile_chains):
    """Read and trace one level, returning its design, chains and faults."""
    say(f"{name}: reading {netlist}")
    modules = parse_verilog(netlist)
    module_name = "pce_tile" if chain_count == TILE_CHAINS else "pce_top"
    if module_name not in modules:
        raise KeyError(f"no module {module_name} in {netlist}")
    design = Design(modules[module_name], library)
    chains = trace_chains(design, chain_count, tile_chains)
    faults = report_chains(name, design, chains)
    return design, chains, faults


def main():
    global run_log
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", required=True)
    parser.add_argument("--tile", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--case", required=True, action="append")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--only", choices=("tile", "top", "cut"), action="append")
    args = parser.parse_args()
    runs = args.only or ["tile", "top", "cut"]
    build = Path(args.build).resolve()
    build.mkdir(parents=True, exist_ok=True)
    run_log = open(build / "scan_flush.log", "w")
    failures = []

    # check the inputs first
    command = os.environ.get("SIM_NETLIST_CMD", "").strip()
    stdcells, srams = model_files()
    tile = Path(args.tile).absolute()
    top = Path(args.top).absolute()
    needed = [
        tile,
        top,
        *[Path(path) for path in args.case],
        stdcells / "sg13g2_stdcell.v",
        stdcells / "sg13g2_udp.v",
        srams / f"{SRAM}.v",
        srams / "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    ]
    missing = [str(path) for path in needed if not path.is_file()]
    if not command:
        missing.append("SIM_NETLIST_CMD, the netlist simulation command")
    if missing:
        for item in missing:
            say(f"missing: {item}")
        verdict_line(False)
        return 1

    # read the cell models and trace both levels
    library = Library()
    library.add(parse_verilog(stdcells / "sg13g2_stdcell.v"))
    library.add(parse_verilog(srams / f"{SRAM}.v"))
    try:
        tile_design, tile_chains, faults = level_check("tile", tile, library, TILE_CHAINS, None)
        failures += faults
        library.cells["pce_tile"] = tile_design.module
        _, top_chains, faults = level_check("top", top, library, TOP_CHAINS, tile_chains)
        failures += faults
    except (KeyError, ValueError, IndexError) as error:
        say(f"netlist not traced: {error}")
        verdict_line(False)
        return 1

    # flush the tile alone
    if "tile" in runs:
        verdict, _ = run_simulation("tile", command, tile_files(tile), "scan_tile_tb", tile_chains, args)
        if verdict != "PASS":
            failures.append("tile flush failed")

    # flush the top with the tile netlist in its four places
    if "top" in runs:
        verdict, _ = run_simulation("top", command, top_files(tile, top), "scan_top_tb", top_chains, args)
        if verdict != "PASS":
            failures.append("top flush failed")

    # cut a chain for each case, which must then fail
    for case_path in args.case if "cut" in runs else []:
        failures += cut_case(Path(case_path), tile, top, library, tile_chains, top_chains, command, args)

    say(f"done in {time.monotonic() - started:.1f} s")
    for failure in failures:
        say(f"failure: {failure}")
    verdict_line(not failures)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
