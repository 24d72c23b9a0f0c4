import json
import os
import re
import shutil
import subprocess
import sys
from dataclasses import dataclass, field
from pathlib import Path

HERE = Path(__file__).resolve().parent
REPO = HERE.parents[2]
FACTS = HERE / "facts"
CONFIG = HERE / "config"

PREFIX = "lulua_"
LOCKUP_HIGH = "DHLx1_ASAP7_75t_R"
LOCKUP_LOW = "DLLx1_ASAP7_75t_R"
ENTRY_BUFFER = "BUFx3_ASAP7_75t_R"

# phase at the clock mux output in which the lockup latch is transparent,
# by source and sink edge, as the specification's lockup table gives it
LOCKUP_PHASE = {("rise", "rise"): "low", ("fall", "fall"): "high", ("fall", "rise"): "low"}


def lockup_master(source_edge, sink_edge, leaf_polarity):
    phase = LOCKUP_PHASE[(source_edge, sink_edge)]
    if leaf_polarity:
        phase = "high" if phase == "low" else "low"
    return LOCKUP_HIGH if phase == "high" else LOCKUP_LOW


def edge_of(group):
    return group.rsplit("_", 1)[1]


# command line

def lulua(*args, cwd, timeout=120):
    environment = dict(os.environ)
    environment["PYTHONPATH"] = os.pathsep.join(
        [str(REPO)] + [p for p in environment.get("PYTHONPATH", "").split(os.pathsep) if p])
    command = [sys.executable, "-m", "lulua_scan.cli", *[str(arg) for arg in args]]
    return subprocess.run(command, cwd=cwd, env=environment, capture_output=True,
                          text=True, timeout=timeout)


def describe(result):
    return (f"exit {result.returncode}\n--- stdout\n{result.stdout[-4000:]}"
            f"\n--- stderr\n{result.stderr[-4000:]}")


def assert_ok(result):
    assert result.returncode == 0, describe(result)


def assert_bad_input(result, *names):
    """Exit 2 and exactly one line 'lulua-scan: error: <object>: <rule>' naming
    one of names (in its object or its rule)."""
    assert result.returncode == 2, describe(result)
    lines = [line for line in result.stderr.splitlines() if line.strip()]
    assert len(lines) == 1, describe(result)
    match = re.fullmatch(r"lulua-scan: error: (\S.*?): (\S.*)", lines[0])
    assert match, f"not in the form 'lulua-scan: error: <object>: <rule>': {lines[0]!r}"
    if names:
        assert any(name in lines[0] for name in names), \
            f"error line names none of {names}: {lines[0]!r}"
    return match.group(1), match.group(2)


def assert_no_result(out):
    assert not (out / "result.odb").exists(), "result.odb written after bad input"
    assert not (out / "result.v").exists(), "result.v written after bad input"


def place_facts(case, tmp_path, config=None):
    flow_home()
    out = tmp_path / "out"
    result = lulua("place", "--config", config or CONFIG / f"{case}.toml",
                   "--facts", FACTS / f"{case}.json", "--out", out, cwd=tmp_path)
    return result, out


def load_facts(case):
    return json.loads((FACTS / f"{case}.json").read_text())


def derived_config(case, tmp_path, old, new, name="variant.toml"):
    """Copy a case's configuration with one exact text replacement."""
    text = (CONFIG / f"{case}.toml").read_text()
    assert text.count(old) == 1, f"{old!r} not found exactly once in {case}.toml"
    path = tmp_path / name
    path.write_text(text.replace(old, new))
    return path


def appended_config(case, tmp_path, addition, name="variant.toml"):
    path = tmp_path / name
    path.write_text((CONFIG / f"{case}.toml").read_text() + "\n" + addition)
    return path


def read_report(out):
    path = out / "report.json"
    assert path.exists(), "report.json not written"
    return json.loads(path.read_text())


def report_latches(report):
    """Latch name to master, from the report's latches list."""
    assert "latches" in report, "report.json has no latches key"
    latches = {}
    for latch in report["latches"]:
        assert "name" in latch and "master" in latch, f"latch entry without name or master: {latch}"
        latches[latch["name"]] = latch["master"]
    return latches


# SCANDEF

@dataclass
class Piece:
    name: str
    partitions: list = field(default_factory=list)
    start: tuple = None
    stop: tuple = None
    floating: list = field(default_factory=list)
    ordered: list = field(default_factory=list)

    @property
    def elements(self):
        return [item[0] for item in self.floating + [i for run in self.ordered for i in run]]


def _tokens(text):
    text = re.sub(r"#[^\n]*", " ", text)
    return re.findall(r"\(|\)|;|[^\s();]+", text)


def _items(tokens, position):
    items = []
    while position < len(tokens) and tokens[position] not in ("+", ";"):
        instance = tokens[position]
        position += 1
        pins = {}
        while position < len(tokens) and tokens[position] == "(":
            end = tokens.index(")", position)
            words = tokens[position + 1:end]
            if words:
                pins[words[0]] = words[1] if len(words) > 1 else None
            position = end + 1
        items.append((instance, pins.get("IN"), pins.get("OUT")))
    return items, position


def parse_scandef(text):
    """Pieces of a SCANDEF in file order, by the DEF 5.8 SCANCHAINS syntax."""
    tokens = _tokens(text)
    assert "SCANCHAINS" in tokens, "no SCANCHAINS section"
    position = tokens.index("SCANCHAINS")
    declared = int(tokens[position + 1])
    position += 3
    pieces = []
    while tokens[position] != "END":
        assert tokens[position] == "-", f"unexpected SCANDEF token {tokens[position]!r}"
        piece = Piece(tokens[position + 1])
        position += 2
        while tokens[position] != ";":
            assert tokens[position] == "+", f"unexpected SCANDEF token {tokens[position]!r}"
            keyword = tokens[position + 1]
            position += 2
            if keyword == "PARTITION":
                piece.partitions.append(tokens[position])
                position += 1
                if tokens[position] == "MAXBITS":
                    position += 2
            elif keyword in ("START", "STOP"):
                point = (tokens[position], tokens[position + 1])
                position += 2
                if keyword == "START":
                    piece.start = point
                else:
                    piece.stop = point
            elif keyword == "FLOATING":
                items, position = _items(tokens, position)
                piece.floating += items
            elif keyword == "ORDERED":
                items, position = _items(tokens, position)
                piece.ordered.append(items)
            elif keyword == "COMMONSCANPINS":
                while tokens[position] == "(":
                    position = tokens.index(")", position) + 1
            else:
                raise AssertionError(f"unknown SCANDEF keyword {keyword}")
        position += 1
        pieces.append(piece)
    assert declared == len(pieces), f"SCANCHAINS {declared} but {len(pieces)} chains"
    return pieces


def read_scandef(out):
    path = out / "scan.def"
    assert path.exists(), "scan.def not written"
    return parse_scandef(path.read_text())


def chains_of(pieces):
    """Chain name to its pieces in index order; piece names must be chain<i>_<k>."""
    chains = {}
    for piece in pieces:
        match = re.fullmatch(r"(chain\d+)_(\d+)", piece.name)
        assert match, f"piece name {piece.name!r} is not chain<i>_<index>"
        chains.setdefault(match.group(1), []).append((int(match.group(2)), piece))
    result = {}
    for name, numbered in chains.items():
        numbered.sort(key=lambda pair: pair[0])
        assert [n for n, _ in numbered] == list(range(len(numbered))), \
            f"{name}: piece indices {[n for n, _ in numbered]}"
        result[name] = [piece for _, piece in numbered]
    return result


def chain_elements(pieces):
    return [element for piece in pieces for element in piece.elements]


def boundaries(pieces):
    """(instance, stop pin, start pin, piece before, piece after) for every join."""
    joins = []
    for before, after in zip(pieces, pieces[1:]):
        assert before.stop and after.start, f"{before.name}: open join"
        assert before.stop[0] != "PIN" and before.stop[0] == after.start[0], \
            f"{before.name} stops at {before.stop}, {after.name} starts at {after.start}"
        joins.append((before.stop[0], before.stop[1], after.start[1], before, after))
    return joins


def check_chain_rules(pieces, config, groups):
    """The rules every place result must keep, given each element's group."""
    chains = chains_of(pieces)
    scan_in, scan_out = config["scan_in"], config["scan_out"]
    assert sorted(chains) == sorted(f"chain{i}" for i in range(len(scan_in)))
    seen = []
    used_out = set()
    for name, chain in chains.items():
        index = int(name[5:])
        assert chain[0].start == ("PIN", scan_in[index]), f"{name} starts at {chain[0].start}"
        assert chain[-1].stop[0] == "PIN" and chain[-1].stop[1] in scan_out, \
            f"{name} stops at {chain[-1].stop}"
        used_out.add(chain[-1].stop[1])
        for piece in chain:
            assert len(piece.partitions) == 1, f"{piece.name}: partitions {piece.partitions}"
            assert not (piece.floating and piece.ordered), f"{piece.name} mixes free and fixed"
            for element in piece.elements:
                assert groups[element] == piece.partitions[0], \
                    f"{element} of {groups[element]} in {piece.name} ({piece.partitions[0]})"
        for instance, stop_pin, start_pin, before, after in boundaries(chain):
            if before.ordered and instance == before.elements[-1]:
                # the specification leaves open how the piece after a segment
                # starts; the segment's own scan output is accepted here
                out_pin = before.ordered[-1][-1][2]
                assert stop_pin == start_pin == out_pin, f"{name} leaves {instance} at {stop_pin}"
                assert before.partitions == after.partitions, \
                    f"group change after {instance} without a latch"
                continue
            assert instance.startswith(PREFIX), f"{name} joins at {instance}"
            if (stop_pin, start_pin) == ("D", "Q"):
                assert before.partitions != after.partitions, f"latch {instance} inside one group"
            else:
                assert (stop_pin, start_pin) == ("A", "Y"), f"join {instance} {stop_pin}/{start_pin}"
                assert after.ordered, f"entry buffer {instance} not before a segment"
                assert before.partitions == after.partitions, \
                    f"group change at {instance} without a latch"
        order = []
        for piece in chain:
            if not order or order[-1] != piece.partitions[0]:
                order.append(piece.partitions[0])
        assert len(order) == len(set(order)), f"{name} visits a group twice: {order}"
        edges = [edge_of(group) for group in order]
        assert edges == sorted(edges), f"{name} goes from rising to falling: {order}"
        expected = sorted(order, key=lambda group: (edge_of(group) != "fall", group))
        assert order == expected, f"{name} orders its groups {order}"
        seen += chain_elements(chain)
    assert len(used_out) == len(scan_out), f"scan-out ports used: {sorted(used_out)}"
    assert sorted(seen) == sorted(groups), "elements missing or repeated"
    total, count = len(groups), len(chains)
    lengths = sorted(len(chain_elements(chain)) for chain in chains.values())
    assert lengths[0] >= total // count and lengths[-1] <= -(-total // count), \
        f"chain lengths {lengths} for {total} elements in {count} chains"
    return chains


# design facts to Verilog and to an OpenROAD database

def verilog_name(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


def facts_to_verilog(facts):
    ports = [port["name"] for port in facts["ports"]]
    port_names = set(ports)
    lines = [f"module {facts['top']} ({', '.join(verilog_name(p) for p in ports)});"]
    for port in facts["ports"]:
        direction = "input" if port["direction"] == "input" else "output"
        lines.append(f"  {direction} {verilog_name(port['name'])};")
    for net in facts["nets"]:
        if net["name"] not in port_names:
            lines.append(f"  wire {verilog_name(net['name'])};")
    for instance in facts["instances"]:
        pins = ", ".join(f".{pin}({verilog_name(net) if net else ''})"
                         for pin, net in instance["pins"].items())
        lines.append(f"  {instance['master']} {verilog_name(instance['name'])} ({pins});")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def require_tool(name):
    path = shutil.which(name)
    assert path, f"{name} is not on PATH; this test needs it"
    return path


def flow_home():
    home = os.environ.get("FLOW_HOME")
    assert home and Path(home, "platforms/asap7").is_dir(), \
        "FLOW_HOME does not point at an OpenROAD flow with the asap7 platform"
    return Path(home)


def build_database(facts, folder, wires_tcl=""):
    """Write the facts' netlist and build a placed database from it in OpenROAD.

    wires_tcl runs after placement with $block set, to add routed wires."""
    require_tool("openroad")
    platform = flow_home() / "platforms/asap7"
    folder = Path(folder).resolve()
    folder.mkdir(parents=True, exist_ok=True)
    netlist = folder / "input.v"
    netlist.write_text(facts_to_verilog(facts))
    die, core = facts["die"], facts["core"]
    lines = [
        f"read_lef {platform}/lef/asap7_tech_1x_201209.lef",
        f"read_lef {platform}/lef/asap7sc7p5t_28_R_1x_220121a.lef",
        f"read_verilog {netlist}",
        f"link_design {facts['top']}",
        f"initialize_floorplan -die_area {{{' '.join(map(str, die))}}} "
        f"-core_area {{{' '.join(map(str, core))}}} -site asap7sc7p5t",
        f"source {platform}/openRoad/make_tracks.tcl",
        "set block [ord::get_db_block]",
    ]
    for instance in facts["instances"]:
        x, y = (round(value * facts["dbu_per_micron"]) for value in instance["location"])
        lines.append(f"set inst [$block findInst {{{instance['name']}}}]")
        lines.append(f"$inst setLocation {x} {y}")
        lines.append("$inst setPlacementStatus PLACED")
        if instance["dont_touch"]:
            lines.append("$inst setDoNotTouch 1")
    for net in facts["nets"]:
        if net["type"] != "SIGNAL":
            lines.append(f"[$block findNet {{{net['name']}}}] setSigType {net['type']}")
    for port in facts["ports"]:
        if port["location"]:
            x, y = port["location"]
            lines.append(f"place_pin -pin_name {{{port['name']}}} -layer M4 "
                         f"-location {{{x} {y}}} -pin_size {{0.072 0.072}}")
    lines.append(wires_tcl)
    lines.append(f"write_db {folder / 'input.odb'}")
    script = folder / "build.tcl"
    script.write_text("\n".join(lines) + "\n")
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(script)],
                            cwd=folder, capture_output=True, text=True, timeout=300)
    (folder / "build.log").write_text(result.stdout + result.stderr)
    assert result.returncode == 0 and (folder / "input.odb").exists(), \
        f"database build failed:\n{result.stdout[-3000:]}\n{result.stderr[-3000:]}"
    return folder / "input.odb", netlist


def verilog_instances(text):
    """Instance name to (master, {pin: net}) from a flat structural netlist."""
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    instances = {}
    pattern = re.compile(r"(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(\s*(\..*?)\)\s*;",
                         re.S)
    for master, name, body in pattern.findall(text):
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body):
            pins[pin] = net.lstrip("\\").strip() or None
        instances[name.lstrip("\\")] = (master, pins)
    return instances


# routed wires, for measure

OUTPUT_PINS = {"QN", "Q", "Y", "GCLK", "L", "H"}


def run_openroad(script_text, folder, name):
    require_tool("openroad")
    script = folder / f"{name}.tcl"
    script.write_text(script_text)
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(script)],
                            cwd=folder, capture_output=True, text=True, timeout=300)
    (folder / f"{name}.log").write_text(result.stdout + result.stderr)
    assert result.returncode == 0, f"{name} failed:\n{result.stdout[-3000:]}\n{result.stderr[-3000:]}"
    return result.stdout


def pin_positions(database, folder):
    """Every instance pin's average position and every port's location, in dbu."""
    output = run_openroad("\n".join([
        f"read_db {database}",
        "set block [ord::get_db_block]",
        "foreach inst [$block getInsts] {",
        "  foreach iterm [$inst getITerms] {",
        "    if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {",
        "      set xy [$iterm getAvgXY]",
        "      puts \"pin [$inst getName] [[$iterm getMTerm] getName] [lindex $xy 1] [lindex $xy 2]\"",
        "    }", "  }", "}",
        "foreach bterm [$block getBTerms] {",
        "  set xy [$bterm getFirstPinLocation]",
        "  puts \"pin PIN [$bterm getName] [lindex $xy 1] [lindex $xy 2]\"",
        "}", ""]), folder, "pins")
    positions = {}
    for line in output.splitlines():
        words = line.split()
        if len(words) == 5 and words[0] == "pin":
            positions[(words[1], words[2])] = (int(words[3]), int(words[4]))
    return positions


def net_pins(facts):
    """Net name to (driver, loads), each pin as (instance, pin) or ("PIN", port)."""
    nets = {}
    for port in facts["ports"]:
        if port["net"]:
            entry = nets.setdefault(port["net"], [None, []])
            if port["direction"] == "input":
                entry[0] = ("PIN", port["name"])
            else:
                entry[1].append(("PIN", port["name"]))
    for instance in facts["instances"]:
        for pin, net in instance["pins"].items():
            if net:
                entry = nets.setdefault(net, [None, []])
                if pin in OUTPUT_PINS:
                    entry[0] = (instance["name"], pin)
                else:
                    entry[1].append((instance["name"], pin))
    return {name: (driver, loads) for name, (driver, loads) in nets.items() if driver and loads}


def _attach(pin):
    if pin[0] == "PIN":
        return f"$encoder addBTerm [$block findBTerm {{{pin[1]}}}]"
    return f"$encoder addITerm [[$block findInst {{{pin[0]}}}] findITerm {pin[1]}]"


def route_net(name, driver, loads, positions, track):
    """Tcl for one net routed as a trunk from its driver to a horizontal track
    with a drop to every load, and the net's segments as (length in dbu,
    loads below)."""
    segments = []
    lines = [f"set wire [odb::dbWire_create [$block findNet {{{name}}}]]",
             "$encoder begin $wire", "$encoder newPath $layer ROUTED"]
    x0, y0 = positions[driver]
    lines.append(f"$encoder addPoint {x0} {y0}")
    lines.append(_attach(driver))
    lines.append(f"set trunk [$encoder addPoint {x0} {track}]")
    segments.append((abs(track - y0), list(loads)))
    right = sorted((l for l in loads if positions[l][0] >= x0), key=lambda l: positions[l][0])
    left = sorted((l for l in loads if positions[l][0] < x0), key=lambda l: -positions[l][0])
    for side_name, side in (("right", right), ("left", left)):
        anchor, x_anchor = "$trunk", x0
        for position, load in enumerate(side):
            x, y = positions[load]
            if x != x_anchor:
                junction = f"{side_name}_{position}"
                lines += [f"$encoder newPath {anchor} ROUTED",
                          f"set {junction} [$encoder addPoint {x} {track}]"]
                segments.append((abs(x - x_anchor), side[position:]))
                anchor, x_anchor = f"${junction}", x
            lines += [f"$encoder newPath {anchor} ROUTED", f"$encoder addPoint {x} {y}",
                      _attach(load)]
            segments.append((abs(track - y), [load]))
    lines.append("$encoder end")
    return lines, segments


def route_database(database, facts, folder, scan_loads, skip=(), name="routed"):
    """Give every net with loads a routed wire on M1 and return the database
    and the scan-connection wirelength in microns that the routing implies,
    counting a segment when every load below it is in scan_loads."""
    positions = pin_positions(database, folder)
    lines = [f"read_db {database}", "set block [ord::get_db_block]",
             "set layer [[ord::get_db_tech] findLayer M1]", "set encoder [odb::dbWireEncoder]"]
    scan_length = 0
    dbu = facts["dbu_per_micron"]
    top = round(facts["core"][3] * dbu)
    for index, (net, (driver, loads)) in enumerate(sorted(net_pins(facts).items())):
        if net in skip:
            continue
        track = top - 200 * (index + 1)
        net_lines, segments = route_net(net, driver, loads, positions, track)
        lines += net_lines
        scan_length += sum(length for length, below in segments
                           if all(load in scan_loads for load in below))
    routed = folder / f"{name}.odb"
    lines += [f"write_db {routed}", ""]
    run_openroad("\n".join(lines), folder, name)
    return routed, scan_length / dbu
