import math
import os
import random
import re
import shutil
import subprocess
from dataclasses import dataclass
from pathlib import Path

from . import scandef
from .check import Tracer, _expected_chains, load_config, load_library, read_netlist
from .errors import InputError
from .netlist import PORT
from .scan import find_scan_design
from .verilog import CONSTANTS, verilog_identifier

KIT_MODELS = "$FLOW_HOME/platforms/asap7/verilog/stdcell"
KIT_FILES = ("asap7sc7p5t_*_RVT_*.v", "empty.v")
KIT_PREFIX = "lulua_kit_"
TESTBENCH = "lulua_shift_tb"

# sequential outputs are delayed by 10 ps in the wrappers. The clock trees
# of the netlist simulate with zero delay, so without it an element whose
# clock passes fewer cells would update before a later-clocked sink samples.
OUTPUT_DELAY_NS = 0.010
PERIOD_NS = 10.0
MISMATCHES_SHOWN = 10
PROGRESS_EVERY = 1000
SIM_TIMEOUT_S = 4 * 3600

_MODULE = re.compile(r"^\s*(?:module|macromodule)\s+(\w+)\s*(?:\(([^)]*)\))?\s*;", re.M)
_PORT_DECLARATION = re.compile(r"^\s*(input|output|inout)\s+([^;]*);", re.M)
_SPECIFY = re.compile(r"\bspecify\b.*?\bendspecify\b", re.S)
_FLAVOURS = {"_L": "LVT", "_SL": "SLVT", "_R": "RVT"}


@dataclass
class Slot:
    """One element of a chain in SCANDEF order."""

    chain: int
    position: int
    name: str
    output_pin: str
    parity: int


@dataclass
class Port:
    chain: int
    name: str
    bits: int
    parity: int


def _kit_modules(paths):
    """Module name to (file, [(port, direction)]) for every model file."""
    modules = {}
    for path in paths:
        text = Path(path).read_text(errors="replace")
        starts = [(match.start(), match) for match in _MODULE.finditer(text)]
        for index, (start, match) in enumerate(starts):
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            body = text[match.end():end]
            directions = {}
            for declaration in _PORT_DECLARATION.finditer(body):
                for name in declaration.group(2).replace("wire", " ").replace("reg", " ").split(","):
                    name = name.strip().split()[-1] if name.strip() else ""
                    if name:
                        directions[name] = declaration.group(1)
            ports = [name.strip() for name in (match.group(2) or "").split(",") if name.strip()]
            modules.setdefault(match.group(1), (str(path), [(port, directions.get(port, "input")) for port in ports]))
    return modules


def _rvt_name(master, config):
    flavours = dict(config.flavor) if config.flavor else dict(_FLAVOURS)
    rvt = [suffix for suffix, flavour in flavours.items() if flavour.upper() == "RVT"]
    rvt_suffix = rvt[0] if rvt else "_R"
    for suffix in sorted(flavours, key=len, reverse=True):
        if master.endswith(suffix):
            return master[: -len(suffix)] + rvt_suffix
    return None


def _model_files(config, extra):
    root = Path(os.path.expandvars(KIT_MODELS))
    if "$" in str(root) or not root.is_dir():
        raise InputError(KIT_MODELS, "cell model folder is missing ($FLOW_HOME not set?)")
    kit = sorted({path for pattern in KIT_FILES for path in root.glob(pattern)})
    if not kit:
        raise InputError(str(root), "holds no RVT cell models")
    given = []
    for item in extra:
        path = Path(os.path.expandvars(item))
        if not path.is_file():
            raise InputError(item, "simulation model does not exist")
        given.append(path)
    return kit, given


def prepare_models(masters, library, config, extra, folder):
    """Write the run-time model files: a copy of each kit file that holds a
    sequential master, with those modules renamed, and a wrapper for every
    sequential master and every flavour the kit does not ship."""
    kit, given = _model_files(config, extra)
    kit_modules = _kit_modules(kit)
    given_modules = _kit_modules(given)
    folder.mkdir(parents=True, exist_ok=True)

    wrappers = []
    renamed = set()
    for master in sorted(masters):
        if master in given_modules:
            continue
        cell = library.cell(master)
        delayed = cell is not None and cell.kind in ("flop", "latch", "sequential")
        if master in kit_modules:
            base = master
        else:
            base = _rvt_name(master, config)
            if base is None or base not in kit_modules:
                raise InputError(master, "has no simulation model in the kit or among the given models")
        if not delayed and base == master:
            continue
        target = base
        if delayed:
            renamed.add(base)
            target = KIT_PREFIX + base
        wrappers.append(_wrapper(master, target, kit_modules[base][1], delayed, cell))

    files = []
    for path in kit:
        names = {name for name, (source, _) in kit_modules.items() if source == str(path)}
        if names & renamed:
            text = Path(path).read_text(errors="replace")
            pattern = re.compile(r"^(\s*module\s+)(" + "|".join(sorted(names & renamed)) + r")\b", re.M)
            copy = folder / Path(path).name
            copy.write_text(pattern.sub(lambda match: match.group(1) + KIT_PREFIX + match.group(2), text))
            files.append(copy)
        else:
            files.append(Path(path))
    # icarus ignores specify delays but cannot parse every path form in
    # them (the platform's SRAM models hold "(posedge clk *> rd_out)"), so
    # given models are simulated from copies without their specify blocks.
    for path in given:
        text = path.read_text(errors="replace")
        if _SPECIFY.search(text):
            copy = folder / f"given_{len(files)}_{path.name}"
            copy.write_text(_SPECIFY.sub("", text))
            files.append(copy)
        else:
            files.append(path)

    wrapper_file = folder / "wrappers.v"
    wrapper_file.write_text("`timescale 1ns/1ps\n\n" + "\n".join(wrappers))
    return [wrapper_file] + files


def _wrapper(master, target, ports, delayed, cell):
    outputs = [name for name, direction in ports if direction == "output"]
    lines = [f"module {master} ({', '.join(name for name, _ in ports)});"]
    for name, direction in ports:
        lines.append(f"  {direction} {name};")
    connections = []
    for name, direction in ports:
        if delayed and direction == "output":
            lines.append(f"  wire model_{name};")
            connections.append(f".{name}(model_{name})")
        else:
            connections.append(f".{name}({name})")
    lines.append(f"  {target} model ({', '.join(connections)});")
    if delayed:
        for name in outputs:
            lines.append(f"  assign #{OUTPUT_DELAY_NS} {name} = model_{name};")
    lines.append("endmodule\n")
    return "\n".join(lines)


def _link_parity(tracer, net_name, library, netlist):
    """Inversions from a net to the next element or scan-out port, through
    at most a few latches, with each latch's own polarity."""
    parity = 0
    for _ in range(8):
        sinks = tracer.sinks(net_name) if net_name is not None else []
        if not sinks:
            return parity
        stop = sinks[0]
        parity ^= stop.inversions % 2
        if stop.kind != "latch":
            return parity
        cell = library.cell(netlist.instances[stop.name].master)
        parity ^= cell.latch.polarity
        net_name = netlist.instances[stop.name].pins.get(cell.latch.output_pin)
    return parity


def chain_layout(netlist, library, config, scan_def):
    """Slots and scan-out ports of every chain in SCANDEF order, with the
    inversion count from the scan-in port to each output, modulo 2."""
    design = find_scan_design(netlist, library, config)
    expected = _expected_chains(scan_def, design, netlist, library, config)
    for index, port in enumerate(config.scan_in):
        if f"chain{index}" not in expected:
            raise InputError(f"chain{index}", f"SCANDEF has no chain from scan-in port {port}")
    tracer = Tracer(netlist, library, config)
    chains = []
    for name, chain in sorted(expected.items(), key=lambda item: int(item[0][5:])):
        index = int(name[5:])
        scan_in = config.scan_in[index]
        net = netlist.ports[scan_in].net
        parity = 0
        slots = []
        for position, (element_name, entry) in enumerate(zip(chain.elements, chain.entries)):
            element = design.elements[element_name]
            parity ^= _link_parity(tracer, net, library, netlist) ^ element.polarity
            output_pin = entry.output or element.output_pin
            slots.append(Slot(index, position, element_name, output_pin, parity))
            net = netlist.instances[element_name].pins.get(output_pin)
        parity ^= _link_parity(tracer, net, library, netlist)
        port = Port(index, config.scan_out[index], len(slots), parity)
        chains.append((slots, port))
    return chains


def shift_cone(netlist, library, config, chains):
    """Instances that decide shifting: the chain elements and latches, and
    the whole fan-in of every pin they have except the data pins of the
    elements, back to ports, chain elements or cut points. Returns the kept
    instances and the nets cut to x (driven by anything else sequential or
    by a macro)."""
    tracer = Tracer(netlist, library, config)
    kept = set()
    for slots, _ in chains:
        for slot in slots:
            kept.add(slot.name)
    for index in range(len(config.scan_in)):
        chain, _ = tracer.trace(index)
        kept.update(stop.name for stop in chain.stops if stop.kind == "latch")

    data_pins = {}
    for name in kept:
        cell = library.cell(netlist.instances[name].master)
        if cell.kind == "flop" and cell.flop.scan is not None:
            data_pins[name] = cell.flop.scan.data_pin

    cut = set()
    pending = [netlist.ports[port].net for port in config.scan_out if netlist.ports[port].net]
    for name in kept:
        instance = netlist.instances[name]
        for pin, net in instance.pins.items():
            if net is not None and pin != data_pins.get(name) and library.pin_direction(instance.master, pin) == "input":
                pending.append(net)
    seen = set()
    while pending:
        net_name = pending.pop()
        if net_name in seen or net_name not in netlist.nets:
            continue
        seen.add(net_name)
        for driver in netlist.nets[net_name].drivers:
            if driver[0] == PORT or driver[0] in kept:
                continue
            instance = netlist.instances[driver[0]]
            cell = library.cell(instance.master)
            if cell is None or cell.kind in ("flop", "latch", "sequential", "macro"):
                cut.add(net_name)
                continue
            kept.add(driver[0])
            for pin, net in instance.pins.items():
                if net is not None and cell.pins.get(pin) is not None and cell.pins[pin].direction == "input":
                    pending.append(net)
    return kept, cut, data_pins


def write_cone(netlist, library, kept, cut, data_pins, path):
    """The kept instances as a flat netlist with the top's own ports. Nets
    are renamed n<k>, cut nets and element data pins are tied to x."""
    names = {}

    def net_expression(net_name):
        if net_name is None:
            return ""
        if net_name in CONSTANTS:
            return net_name
        if net_name in cut:
            return "1'bx"
        if net_name not in names:
            names[net_name] = f"n{len(names)}"
        return names[net_name]

    body = []
    for name in sorted(kept):
        instance = netlist.instances[name]
        connections = []
        for pin, net in instance.pins.items():
            if pin == data_pins.get(name):
                connections.append(f".{pin}(1'bx)")
            else:
                connections.append(f".{pin}({net_expression(net)})")
        body.append(f"  {instance.master} {verilog_identifier(name)} ({', '.join(connections)});")

    ports = []
    declarations = []
    for name, direction, vector in netlist.verilog_ports:
        ports.append(verilog_identifier(name))
        width = f"[{vector[0]}:{vector[1]}] " if vector else ""
        declarations.append(f"  {direction} {width}{verilog_identifier(name)};")
    assigns = []
    for bit, port in netlist.ports.items():
        if port.net is None or port.net not in names:
            continue
        reference = _port_reference(bit, netlist)
        if port.direction == "input":
            assigns.append(f"  assign {names[port.net]} = {reference};")
        else:
            assigns.append(f"  assign {reference} = {names[port.net]};")

    lines = [f"module {verilog_identifier(netlist.top)} ({', '.join(ports)});", *declarations]
    lines += [f"  wire {wire};" for wire in names.values()]
    lines += assigns + body + ["endmodule", ""]
    Path(path).write_text("\n".join(lines))


def _port_reference(bit, netlist):
    for name, _, vector in netlist.verilog_ports:
        if vector and bit.startswith(name + "[") and bit.endswith("]"):
            return f"{verilog_identifier(name)}[{bit[len(name) + 1:-1]}]"
    return verilog_identifier(bit)


def patterns_for(total):
    """Loads: one random, one all-zero, then one per address bit of the
    global element index, so that every misplaced element shows in some load."""
    return 2 + max(1, math.ceil(math.log2(max(total, 2))))


def plan(chains, seed):
    """Scan-in streams, element values and scan-out streams."""
    rng = random.Random(seed)
    length = max((len(slots) for slots, _ in chains), default=0)
    total = sum(len(slots) for slots, _ in chains)
    loads = patterns_for(total)
    cycles = (loads + 1) * length

    offset = 0
    streams = []
    element_values = []
    port_values = []
    for slots, port in chains:
        stream = [rng.randrange(2) for _ in range(cycles)]
        values = []
        for slot in slots:
            index = offset + slot.position
            wanted = [rng.randrange(2), 0] + [(index >> bit) & 1 for bit in range(loads - 2)]
            for load in range(loads):
                # after (load + 1) * length clocks the slot holds the bit
                # shifted in position + 1 clocks before
                stream[(load + 1) * length - 1 - slot.position] = wanted[load] ^ slot.parity
            values.append(wanted)
        offset += len(slots)
        observed = [None] * (cycles + 1)
        for clocks in range(port.bits, cycles + 1):
            observed[clocks] = stream[clocks - port.bits] ^ port.parity
        streams.append(stream)
        element_values.append(values)
        port_values.append(observed)
    return length, loads, cycles, streams, element_values, port_values


def _bits(values):
    return "".join("0" if value is None else str(value) for value in values)


# Icarus's lexer stops on a token longer than its 16 KiB buffer ("input buffer
# overflow"), which a chain of 1,024 bits reaches at 16 loads, so a long
# vector is written as a concatenation of literals of this many bits.
LITERAL_BITS = 4096


def _literal(values):
    """A Verilog binary literal of `values`, the first value the most significant bit."""
    bits = _bits(values)
    if len(bits) <= LITERAL_BITS:
        return f"{len(bits)}'b{bits}"
    parts = [bits[start:start + LITERAL_BITS] for start in range(0, len(bits), LITERAL_BITS)]
    return "{" + ",\n    ".join(f"{len(part)}'b{part}" for part in parts) + "}"


def _port_expression(netlist, name, signals):
    if name in signals:
        return signals[name]
    raise InputError(name, "port is missing from the netlist")


def testbench(netlist, config, chains, seed):
    length, loads, cycles, streams, element_values, port_values = plan(chains, seed)

    held = {config.test_mode: "1'b1", config.scan_enable: "1'b1", config.scan_clock: "1'b0"}
    signals = {}
    declarations = []
    connections = []
    inputs = []
    for index, (name, direction, vector) in enumerate(netlist.verilog_ports):
        signal = f"port_{index}"
        width = f"[{vector[0]}:{vector[1]}] " if vector else ""
        kind = "reg" if direction == "input" else "wire"
        declarations.append(f"  {kind} {width}{signal};")
        connections.append(f".{verilog_identifier(name)}({signal})")
        if vector:
            step = -1 if vector[0] >= vector[1] else 1
            for bit in range(vector[0], vector[1] + step, step):
                signals[f"{name}[{bit}]"] = f"{signal}[{bit}]"
        else:
            signals[name] = signal
        if direction == "input":
            inputs.append(signal)
    for name in list(held) + config.scan_in + config.scan_out:
        _port_expression(netlist, name, signals)

    lines = [
        "`timescale 1ns/1ps",
        f"module {TESTBENCH};",
        *declarations,
        "  integer errors;",
        "  integer clocks;",
    ]
    for chain, (slots, port) in enumerate(chains):
        lines.append(f"  reg [0:{cycles - 1}] stream_{chain} = {_literal(streams[chain])};")
        lines.append(f"  reg [0:{cycles}] expect_{chain} = {_literal(port_values[chain])};")
    lines.append(f"  {verilog_identifier(netlist.top)} dut ({', '.join(connections)});")
    lines += [
        "",
        "  task check_bit(input integer chain, input integer position, input integer load, input value, input expected);",
        "    if (value !== expected) begin",
        "      errors = errors + 1;",
        f"      if (errors <= {MISMATCHES_SHOWN})",
        '        $display("LULUA_ELEMENT %0d %0d %0d %b %b", chain, position, load, value, expected);',
        "    end",
        "  endtask",
        "",
        "  task check_port(input integer chain, input value, input expected);",
        "    if (value !== expected) begin",
        "      errors = errors + 1;",
        f"      if (errors <= {MISMATCHES_SHOWN})",
        '        $display("LULUA_PORT %0d %0d %b %b", chain, clocks, value, expected);',
        "    end",
        "  endtask",
        "",
        "  task check_elements(input integer load);",
        "    begin",
    ]
    for chain, (slots, _) in enumerate(chains):
        for slot, values in zip(slots, element_values[chain]):
            reference = f"dut.{verilog_identifier(slot.name)}.{slot.output_pin}"
            lines.append(f"      check_bit({chain}, {slot.position}, load, {reference}, {loads}'b{_bits(values)} >> ({loads - 1} - load));")
    lines += [
        "    end",
        "  endtask",
        "",
        "  task check_ports;",
        "    begin",
    ]
    for chain, (slots, port) in enumerate(chains):
        lines.append(f"      if (clocks >= {port.bits}) check_port({chain}, {signals[port.name]}, expect_{chain}[clocks]);")
    lines += [
        "    end",
        "  endtask",
        "",
        "  initial begin",
        "    errors = 0;",
    ]
    for signal in inputs:
        lines.append(f"    {signal} = 0;")
    for name, value in held.items():
        lines.append(f"    {signals[name]} = {value};")
    half = PERIOD_NS / 2
    clock = signals[config.scan_clock]
    lines += [
        f"    for (clocks = 0; clocks <= {cycles}; clocks = clocks + 1) begin",
        f"      #{half / 2};",
        "      check_ports;",
        f"      if (clocks % {PROGRESS_EVERY} == 0) begin $display(\"LULUA_PROGRESS %0d of {cycles}\", clocks); $fflush; end",
        f"      if (clocks > 0 && clocks <= {loads * length} && clocks % {length} == 0) check_elements(clocks / {length} - 1);",
        f"      if (clocks == {cycles}) begin",
        '        $display("LULUA_DONE %0d", errors);',
        "        $finish;",
        "      end",
    ]
    for chain in range(len(chains)):
        lines.append(f"      {signals[config.scan_in[chain]]} = stream_{chain}[clocks];")
    lines += [
        f"      #{half / 2} {clock} = 1'b1;",
        f"      #{half} {clock} = 1'b0;",
        "    end",
        "  end",
        "endmodule",
    ]
    return "\n".join(lines) + "\n", {"length": length, "loads": loads, "cycles": cycles}


def _simulate(files, folder, timeout):
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            raise RuntimeError(f"{tool} is not on PATH")
    image = folder / "shift.vvp"
    compile_log = folder / "compile.log"
    command = ["iverilog", "-g2012", "-o", str(image), "-s", TESTBENCH] + [str(path) for path in files]
    with open(compile_log, "w") as log:
        log.write(" ".join(command) + "\n")
        log.flush()
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
    if result.returncode != 0 or not image.exists():
        tail = [line for line in compile_log.read_text(errors="replace").splitlines() if "error" in line.lower()]
        raise RuntimeError(f"iverilog failed with code {result.returncode}: {tail[0] if tail else 'see ' + str(compile_log)}")
    sim_log = folder / "shift.log"
    with open(sim_log, "w") as log:
        result = subprocess.run(["vvp", "-n", str(image)], stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
    text = sim_log.read_text(errors="replace")
    if result.returncode != 0:
        raise RuntimeError(f"vvp exited with code {result.returncode} (log {sim_log})")
    return text


def _report(text, chains):
    done = re.search(r"^LULUA_DONE (\d+)$", text, re.M)
    if done is None:
        return None, ["simulation ended without its final line"]
    lines = []
    for match in re.finditer(r"^LULUA_(ELEMENT|PORT) (.*)$", text, re.M):
        fields = match.group(2).split()
        if match.group(1) == "ELEMENT":
            chain, position, load = (int(field) for field in fields[:3])
            slot = chains[chain][0][position]
            lines.append(f"chain{chain} bit {position} {slot.name}: {slot.output_pin} is {fields[3]} "
                         f"after load {load}, expected {fields[4]}")
        else:
            chain, clocks = int(fields[0]), int(fields[1])
            lines.append(f"chain{chain} {chains[chain][1].name}: {fields[2]} after {clocks} clocks, expected {fields[3]}")
    return int(done.group(1)), lines


def run(args):
    config = load_config(args.config)
    library = load_library(config)
    netlist = read_netlist(args.netlist, library, config)
    scan_def = scandef.read(args.scandef)
    folder = Path(args.out)
    folder.mkdir(parents=True, exist_ok=True)

    chains = chain_layout(netlist, library, config, scan_def)
    if not chains:
        raise InputError(args.scandef, "SCANDEF holds no chain")
    # the full netlist evaluates every functional gate on every shift clock.
    # The cone holds only what decides shifting, and its element data pins
    # are driven with x, so an element that does not see scan_enable at 1
    # shows x at its output.
    if getattr(args, "full", False):
        design_file = Path(args.netlist)
        masters = {instance.master for instance in netlist.instances.values()}
    else:
        kept, cut, data_pins = shift_cone(netlist, library, config, chains)
        design_file = folder / "shift_cone.v"
        write_cone(netlist, library, kept, cut, data_pins, design_file)
        masters = {netlist.instances[name].master for name in kept}
    models = list(getattr(config, "shiftsim_models", None) or []) + list(getattr(args, "model", None) or [])
    model_files = prepare_models(masters, library, config, models, folder / "models")
    text, sizes = testbench(netlist, config, chains, getattr(args, "seed", 1))
    bench = folder / "testbench.v"
    bench.write_text(text)

    files = [bench, model_files[0], design_file] + model_files[1:]
    try:
        log = _simulate(files, folder, getattr(args, "timeout", None) or SIM_TIMEOUT_S)
    except (RuntimeError, subprocess.TimeoutExpired) as error:
        print(f"shiftsim: {error}")
        print("shiftsim: FAIL (the simulation did not run)")
        return 1

    errors, lines = _report(log, chains)
    bits = sum(len(slots) for slots, _ in chains)
    if errors is None:
        for line in lines:
            print(f"shiftsim: {line}")
        print("shiftsim: FAIL (the simulation did not finish)")
        return 1
    if errors:
        for line in lines:
            print(f"shiftsim: {line}")
        print(f"shiftsim: FAIL ({errors} mismatches)")
        return 1
    print(f"shiftsim: PASS ({len(chains)} chains, {bits} bits, {sizes['loads']} loads, {sizes['cycles']} clocks)")
    return 0
