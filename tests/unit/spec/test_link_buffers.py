import hashlib
import json
import math
import os
import re
import signal
import subprocess
import sys
from pathlib import Path

import pytest

CASES = Path(__file__).resolve().parents[2] / "cases"
sys.path.insert(0, str(CASES / "spec"))
sys.path.insert(0, str(CASES / "routespec"))

import make_link_cases as link_cases  # noqa: E402
import make_link_route_case as route_case  # noqa: E402
import route_harness as rh  # noqa: E402
import spec_harness as h  # noqa: E402

LINKS = h.HERE / "links"
OUTPUT_PINS = {"QN", "Q", "Y", "GCLK", "L", "H"}


def test_link_cases_current():
    """links/ holds exactly what make_link_cases.py writes."""
    expected = link_cases.generate()
    for name, text in expected.items():
        path = LINKS / name
        assert path.exists(), f"{name} missing; run make_link_cases.py"
        assert path.read_text() == text, f"{name} differs from make_link_cases.py; run it again"
    written = {str(path.relative_to(LINKS)) for folder in ("facts", "config")
               for path in (LINKS / folder).iterdir()}
    assert written == set(expected), f"stale files: {sorted(written - set(expected))}"


# netlists

class Netlist:
    """Instances, drivers and port nets of a flat netlist, with the nets that
    an assign joins taken as one."""

    def __init__(self, path):
        text = Path(path).read_text()
        aliases = {}
        for left, right in re.findall(r"assign\s+(\\\S+|[\w$\[\]]+)\s*=\s*(\\\S+|[\w$\[\]]+)\s*;",
                                      text):
            aliases[left.lstrip("\\")] = right.lstrip("\\")
        self.aliases = aliases
        self.instances = {}
        for name, (master, pins) in h.verilog_instances(text).items():
            self.instances[name] = (master, {pin: self.net(net) for pin, net in pins.items()})
        self.drivers = {}
        self.shorted = set()
        for name, (_, pins) in self.instances.items():
            for pin, net in pins.items():
                if net is not None and pin in OUTPUT_PINS:
                    if net in self.drivers:
                        self.shorted.add(net)
                    self.drivers[net] = (name, pin)

    def net(self, name):
        seen = set()
        while name in self.aliases and name not in seen:
            seen.add(name)
            name = self.aliases[name]
        return name

    def master(self, name):
        return self.instances[name][0]

    def pin(self, name, pin):
        return self.instances[name][1].get(pin)

    def sink_net(self, sink):
        """Net of an instance pin (instance, pin) or of a port ("PIN", port)."""
        return self.net(sink[1]) if sink[0] == "PIN" else self.pin(*sink)

    def cells_before(self, net):
        """The prefixed cells that drive net, from the sink back towards the
        source, and the net on which they start."""
        cells = []
        while True:
            if net in self.shorted:
                raise AssertionError(f"net {net} has more than one driver")
            if net not in self.drivers or not self.drivers[net][0].startswith(h.PREFIX):
                break
            name = self.drivers[net][0]
            if name in cells:
                raise AssertionError(f"loop of added cells through {name}")
            cells.append(name)
            inputs = [n for p, n in self.instances[name][1].items() if p not in OUTPUT_PINS]
            assert len(inputs) == 1, f"added cell {name} has inputs {inputs}"
            net = inputs[0]
        return cells, net

    def pins_on(self, net):
        """Every instance pin on net, as (instance, pin)."""
        return {(name, pin) for name, (_, pins) in self.instances.items()
                for pin, other in pins.items() if other == net}


# place: a database with two dont-touch synchronizers, one of them with a
# flagged output net, a segment of free stages and a dont-touch element

CASE = "link_sync"
PLACE_CONFIG = LINKS / "config" / f"{CASE}.toml"
SEGMENTS = [["sync_s1_reg", "sync_s2_reg"], ["flag_sync_s1_reg", "flag_sync_s2_reg"],
            ["rst_sync_q0_reg", "rst_sync_q1_reg"]]
SCAN_IN, SCAN_OUT = ["si0", "si1"], ["so0", "so1"]
BESIDE_UM = 5.0


def place_facts():
    return json.loads((LINKS / "facts" / f"{CASE}.json").read_text())


@pytest.fixture(scope="module")
def placed(tmp_path_factory):
    folder = tmp_path_factory.mktemp("link_place")
    facts = place_facts()
    flags = "\n".join(f"[$block findNet {{{net['name']}}}] setDoNotTouch 1"
                      for net in facts["nets"] if net["dont_touch"])
    database, netlist = h.build_database(facts, folder / "input", flags)
    out = folder / "place"
    result = h.lulua("place", "--config", PLACE_CONFIG, "--db", database, "--netlist", netlist,
                     "--out", out, cwd=folder)
    h.assert_ok(result)
    return folder, database, netlist, out


def dont_touch_state(facts):
    """Dont-touch instances and nets as the specification takes them: the
    database's flags, and every net that joins one stage of a segment to the
    data pin of the next."""
    instances = {i["name"] for i in facts["instances"] if i["dont_touch"]}
    nets = {n["name"] for n in facts["nets"] if n["dont_touch"]}
    pins = {i["name"]: i["pins"] for i in facts["instances"]}
    for stages in SEGMENTS:
        for earlier, later in zip(stages, stages[1:]):
            assert pins[later]["D"] == pins[earlier]["QN"], f"{earlier} does not feed {later}"
            nets.add(pins[earlier]["QN"])
    return instances, nets


def links_of_chain(name, chain):
    """The links of one chain in SCANDEF order from its scan-in port, as
    (source, sink), each an (instance, pin) or ("PIN", port)."""
    assert chain[0].start and chain[0].start[0] == "PIN", f"{name} starts at {chain[0].start}"
    assert chain[-1].stop and chain[-1].stop[0] == "PIN", f"{name} stops at {chain[-1].stop}"
    links = []
    source = chain[0].start
    for piece in chain:
        items = piece.floating + [item for run in piece.ordered for item in run]
        for instance, scan_in, scan_out in items:
            links.append((source, (instance, scan_in)))
            source = (instance, scan_out)
    links.append((source, chain[-1].stop))
    return links


def chain_links(pieces):
    """Every link of every chain in SCANDEF order."""
    return [link for name, chain in h.chains_of(pieces).items()
            for link in links_of_chain(name, chain)]


def classify(link, facts):
    """required, forbidden or open, by the specification's rule for link
    buffers at place."""
    instances, nets = dont_touch_state(facts)
    pins = {i["name"]: i["pins"] for i in facts["instances"]}
    (source, source_pin), (sink, _) = link
    source_net = source_pin if source == "PIN" else pins[source][source_pin]
    if source_net in nets or sink in instances:
        return "required"
    # The specification does not settle whether the entry into a segment of
    # free stages takes a buffer, so either is accepted there.
    if any(sink == stages[0] for stages in SEGMENTS):
        return "open"
    return "forbidden"


def traced_links(out, facts):
    """(link, class, cells, start net, source net) for every link of the
    placed result."""
    netlist = Netlist(out / "result.v")
    traced = []
    for link in chain_links(h.read_scandef(out)):
        source, sink = link
        source_net = netlist.sink_net(source) if source[0] == "PIN" else netlist.pin(*source)
        cells, start = netlist.cells_before(netlist.sink_net(sink))
        traced.append((link, classify(link, facts), cells, start, source_net))
    return netlist, traced


def name_of(point):
    return point[1] if point[0] == "PIN" else f"{point[0]}/{point[1]}"


def test_place_link_buffers_where_required(placed):
    """Synchronizers: place puts exactly one link buffer of cells.link_buffer
    on every link whose source net or sink instance is dont-touch (the entry
    and inside links of a dont-touch synchronizer, its exit link where the
    database flags its output net, the inside link of a segment of free
    stages, the link into a dont-touch element), and none on a free link."""
    _, _, _, out = placed
    facts = place_facts()
    netlist, traced = traced_links(out, facts)
    faults = []
    expected_buffers = set()
    for (source, sink), kind, cells, start, source_net in traced:
        link = f"{name_of(source)} -> {name_of(sink)}"
        if start != source_net:
            faults.append(f"{link}: cells {cells} start on {start}, not on {source_net}")
        masters = [netlist.master(cell) for cell in cells]
        if kind == "required":
            if masters != [link_cases.LINK_BUFFER]:
                faults.append(f"{link}: needs one {link_cases.LINK_BUFFER}, has {list(zip(cells, masters))}")
            expected_buffers.update(cells)
        elif kind == "forbidden":
            if cells:
                faults.append(f"{link}: free link carries {list(zip(cells, masters))}")
        else:
            if masters not in ([], [link_cases.LINK_BUFFER]):
                faults.append(f"{link}: carries {list(zip(cells, masters))}")
            expected_buffers.update(cells)
    required = [link for link, kind, *_ in traced if kind == "required"]
    sinks = {sink[0] for _, sink in required}
    assert sinks >= {"sync_s1_reg", "sync_s2_reg", "flag_sync_s1_reg", "flag_sync_s2_reg",
                     "rst_sync_q1_reg", "stat_flag_reg"}, f"links that need a buffer: {required}"
    assert any(source == ("flag_sync_s2_reg", "QN") for source, _ in required), required
    stray = {name for name, (master, _) in netlist.instances.items()
             if master == link_cases.LINK_BUFFER and name.startswith(h.PREFIX)} - expected_buffers
    if stray:
        faults.append(f"link buffers on no link that needs one: {sorted(stray)}")
    assert not faults, "\n".join(faults)


def expected_names(chain, index, link):
    """Names that the specification allows for the link buffer on link
    index of chain, as patterns whose group is the segment number where
    there is one."""
    (source, _), (sink, _) = link
    prefix = re.escape(h.PREFIX)
    names = []
    for stages in SEGMENTS:
        if sink in stages:
            stage = stages.index(sink)
            names.append((rf"{prefix}sync(\d+)_entry" if stage == 0 else rf"{prefix}sync(\d+)_link{stage}",
                          tuple(stages)))
        if source == stages[-1]:
            names.append((rf"{prefix}sync(\d+)_exit", tuple(stages)))
    if not names:
        names.append((rf"{prefix}{chain}_link{index}", None))
    return names


def test_place_link_buffer_names(placed):
    """Synchronizers: a link buffer is named after its link. In segment n it
    is <prefix>sync<n>_entry, <prefix>sync<n>_link<k> into stage k (counted
    from 0) or <prefix>sync<n>_exit, and elsewhere <prefix><chain>_link<k>
    for link k of the chain, counted from 0 at the scan-in port. The buffers
    of one segment share n, and no two segments share it."""
    _, _, _, out = placed
    netlist = Netlist(out / "result.v")
    faults = []
    numbers = {}
    for chain_name, chain in h.chains_of(h.read_scandef(out)).items():
        for index, link in enumerate(links_of_chain(chain_name, chain)):
            cells, _ = netlist.cells_before(netlist.sink_net(link[1]))
            buffers = [cell for cell in cells if netlist.master(cell) == link_cases.LINK_BUFFER]
            if not buffers:
                continue
            choices = expected_names(chain_name, index, link)
            matched = [(re.fullmatch(pattern, buffers[0]), stages) for pattern, stages in choices]
            matched = [(match, stages) for match, stages in matched if match]
            if not matched:
                faults.append(f"{name_of(link[0])} -> {name_of(link[1])}: {buffers[0]} is not named "
                              f"{' or '.join(pattern for pattern, _ in choices)}")
                continue
            match, stages = matched[0]
            if stages:
                numbers.setdefault(stages, set()).add(match.group(1))
    for stages, found in numbers.items():
        if len(found) != 1:
            faults.append(f"segment {stages[0]}: buffers numbered {sorted(found)}")
    flat = [number for found in numbers.values() for number in found]
    if len(flat) != len(set(flat)):
        faults.append(f"segments share a number: {numbers}")
    assert not faults, "\n".join(faults)


def test_place_link_buffers_beside_sink(placed, tmp_path):
    """Synchronizers: each link buffer is placed beside its sink, within
    5 um of the sink pin, although the stages sit 20 um and more apart."""
    _, _, _, out = placed
    facts = place_facts()
    _, traced = traced_links(out, facts)
    positions = h.pin_positions(out / "result.odb", tmp_path)
    dbu = facts["dbu_per_micron"]
    faults = []
    for (source, sink), kind, cells, _, _ in traced:
        if kind != "required" or len(cells) != 1:
            continue
        buffer = positions.get((cells[0], "Y"))
        target = positions.get(sink)
        assert buffer and target, f"no position for {cells[0]}/Y or {name_of(sink)}"
        distance = (abs(buffer[0] - target[0]) + abs(buffer[1] - target[1])) / dbu
        if distance > BESIDE_UM:
            faults.append(f"{cells[0]} is {distance:.1f} um from {name_of(sink)}")
    assert not faults, "\n".join(faults)


def test_place_segments_stay_ordered(placed):
    """SCANDEF: each synchronizer is still one ORDERED list of its stages in
    order, entered at the entry link buffer's output (or the scan-in port)
    and left at the last stage's scan output even where an exit link buffer
    follows. No link buffer is listed as an element, and no piece is written
    without an element."""
    _, _, _, out = placed
    facts = place_facts()
    pieces = h.read_scandef(out)
    chains = h.chains_of(pieces)
    _, traced = traced_links(out, facts)
    entry_cells = {sink[0]: cells for (_, sink), _, cells, _, _ in traced}
    instances, _ = dont_touch_state(facts)

    elements = [element for piece in pieces for element in piece.elements]
    scan_elements = [i["name"] for i in facts["instances"] if i["master"].startswith("SDF")]
    assert sorted(elements) == sorted(scan_elements), "elements missing, repeated or added"
    for chain in chains.values():
        for index, piece in enumerate(chain):
            assert piece.elements, f"{piece.name} holds no element"
            assert not any(element.startswith(h.PREFIX) for element in piece.elements), piece.name
            assert not (piece.floating and piece.ordered), f"{piece.name} mixes free and fixed"
            if not piece.ordered:
                continue
            stages = next((s for s in SEGMENTS if s[0] == piece.elements[0]), None)
            assert stages, f"{piece.name} is ORDERED but holds {piece.elements}"
            assert piece.ordered == [[(stage, "SI", "QN") for stage in stages]], piece.ordered

            # Where one segment runs straight into another, the specification
            # gives the join both at the last stage's output and at the entry
            # buffer's input, so either is accepted there.
            if index == 0:
                assert piece.start == ("PIN", SCAN_IN[int(piece.name[5:].split("_")[0])])
            elif stages[0] in instances:
                cells = entry_cells[stages[0]]
                assert len(cells) == 1, f"entry cells {cells} before {stages[0]}"
                previous = chain[index - 1]
                starts = [(cells[0], "Y")]
                if previous.ordered:
                    starts.append(previous.stop)
                else:
                    assert previous.stop == (cells[0], "A"), previous.stop
                assert piece.start in starts, f"{piece.name} starts at {piece.start}"
            if index == len(chain) - 1:
                assert piece.stop[0] == "PIN" and piece.stop[1] in SCAN_OUT, piece.stop
            else:
                following = chain[index + 1]
                stops = [(stages[-1], "QN")]
                if following.ordered and following.start[1] == "Y":
                    stops.append((following.start[0], "A"))
                assert piece.stop in stops, f"{piece.name} stops at {piece.stop}"
                assert following.start in (piece.stop, (piece.stop[0], "Y")), \
                    f"{following.name} starts at {following.start}"
    ordered = [piece for piece in pieces if piece.ordered]
    assert len(ordered) == len(SEGMENTS), [piece.name for piece in ordered]


def test_place_dont_touch_pins_kept(placed):
    """Dont-touch rules: every pin of a dont-touch instance but its SI stays
    on its input net, and each SI pin is driven by the tool's own buffer."""
    _, _, netlist_path, out = placed
    facts = place_facts()
    before = Netlist(netlist_path)
    after = Netlist(out / "result.v")
    instances, _ = dont_touch_state(facts)
    for name in sorted(instances):
        assert after.master(name) == before.master(name), name
        for pin, net in before.instances[name][1].items():
            if pin != "SI":
                assert after.pin(name, pin) == net, f"{name}/{pin} moved from {net} to {after.pin(name, pin)}"
        driver = after.drivers.get(after.pin(name, "SI"))
        assert driver and driver[0].startswith(h.PREFIX), f"{name}/SI driven by {driver}"


def test_place_report_lists_link_buffers(placed):
    """Report: every link lists its link buffer among the cells on it."""
    _, _, _, out = placed
    facts = place_facts()
    _, traced = traced_links(out, facts)
    report = h.read_report(out)
    assert "links" in report, "report.json has no links"
    by_sink = {}
    for link in report["links"]:
        by_sink.setdefault(link.get("sink"), []).append(link)
    faults = []
    for (_, sink), _, cells, _, _ in traced:
        # the report's sink spelling is the earlier stages' instance/pin, or the port
        found = by_sink.get(name_of(sink), [])
        if len(found) != 1:
            faults.append(f"{len(found)} report links into {name_of(sink)}")
        elif sorted(found[0].get("cells") or []) != sorted(cells):
            faults.append(f"{name_of(sink)}: report lists {found[0].get('cells')}, netlist has {cells}")
    assert not faults, "\n".join(faults)


def test_place_result_passes_checks(placed):
    """check traces the replayed netlist against the SCANDEF, and check
    --structure passes it against the input netlist."""
    folder, _, netlist, out = placed
    checked = h.lulua("check", "--config", PLACE_CONFIG, "--netlist", out / "result.v",
                      "--scandef", out / "scan.def", cwd=folder)
    assert checked.returncode == 0, h.describe(checked)
    structure = h.lulua("check", "--structure", "--config", PLACE_CONFIG, "--netlist",
                        out / "result.v", "--base", netlist, cwd=folder)
    assert structure.returncode == 0, h.describe(structure)


def test_place_refuses_segment_in_two_groups(tmp_path):
    """Synchronizers: a segment whose second stage is clocked from another
    tree than its first is bad input."""
    h.flow_home()
    result = h.lulua("place", "--config", LINKS / "config" / "link_split.toml",
                     "--facts", LINKS / "facts" / "link_split.json", "--out", tmp_path / "out",
                     cwd=tmp_path)
    h.assert_bad_input(result, "sync_s1_reg", "sync_s2_reg", "synchronizer stages in two clock groups")


# check --structure on hand-made netlists: the base is the route stage's
# input, with link buffers on the synchronizer's entry, inside and exit links

CHECK_NETLIST = h.HERE / "check_links.v"
CHECK_SCANDEF = h.HERE / "check_links.scandef"
CHECK_CONFIG = LINKS / "config" / "check_links.toml"
WIRES = "wire b0_q, b1_q, a0_q, sync1_q, sync2_q;"


def edited(tmp_path, edits=(), cells=(), wires=(), name="checked"):
    """A copy of the base netlist with exact replacements, added cells and
    added wires."""
    text = CHECK_NETLIST.read_text()
    for old, new in edits:
        assert text.count(old) == 1, f"{old!r} not found exactly once in the base netlist"
        text = text.replace(old, new)
    if wires:
        text = text.replace(WIRES, WIRES[:-1] + ", " + ", ".join(wires) + ";")
    if cells:
        text = text.replace("endmodule", "".join(f"  {cell}\n" for cell in cells) + "endmodule")
    path = tmp_path / f"{name}.v"
    path.write_text(text)
    return path


def structure(tmp_path, netlist):
    return h.lulua("check", "--structure", "--config", CHECK_CONFIG, "--netlist", netlist,
                   "--base", CHECK_NETLIST, cwd=tmp_path)


def behind_buffer(buffer, masters):
    """The route stage's edit on a link buffer: the buffer drives a new net
    into a string of hold cells, and the last one drives the buffer's former
    net, which holds the sink."""
    cells = []
    source = "lulua_hold_n0"
    for index, master in enumerate(masters):
        output = f"{buffer}_y" if index == len(masters) - 1 else f"lulua_hold_n{index + 1}"
        cells.append(f"{master} lulua_hold_{index} (.A({source}), .Y({output}));")
        source = output
    wires = [f"lulua_hold_n{index}" for index in range(len(masters))]
    return dict(edits=[(f".Y({buffer}_y)", ".Y(lulua_hold_n0)")], cells=cells, wires=wires)


ALLOWED = {
    "entry-string-after-buffer": behind_buffer(
        "lulua_sync0_entry", ["HB2xp67_ASAP7_75t_R", "HB1xp67_ASAP7_75t_R"]),
    "inside-string-after-buffer": behind_buffer("lulua_sync0_link1", ["HB4xp67_ASAP7_75t_R"]),
    "exit-string-after-buffer": behind_buffer(
        "lulua_sync0_exit", ["HB3xp67_ASAP7_75t_R", "HB3xp67_ASAP7_75t_R"]),
    "entry-string-before-buffer": dict(
        edits=[("lulua_sync0_entry (.A(a0_q)", "lulua_sync0_entry (.A(hold1_y)")],
        cells=["HB2xp67_ASAP7_75t_R lulua_hold_0 (.A(a0_q), .Y(hold0_y));",
               "HB1xp67_ASAP7_75t_R lulua_hold_1 (.A(hold0_y), .Y(hold1_y));"],
        wires=["hold0_y", "hold1_y"]),
    "exit-string-before-si": dict(
        edits=[(".SI(lulua_sync0_exit_y)", ".SI(hold0_y)")],
        cells=["HB3xp67_ASAP7_75t_R lulua_hold_0 (.A(lulua_sync0_exit_y), .Y(hold0_y));"],
        wires=["hold0_y"]),
    "latch-data-pin": dict(
        edits=[(".D(b1_q), .Q(lulua_lockup_0_q)", ".D(hold0_y), .Q(lulua_lockup_0_q)")],
        cells=["HB1xp67_ASAP7_75t_R lulua_hold_0 (.A(b1_q), .Y(hold0_y));"],
        wires=["hold0_y"]),
    "scan-out-port": dict(
        edits=[(".SI(lulua_sync0_exit_y), .QN(so0)", ".SI(lulua_sync0_exit_y), .QN(a1_q)")],
        cells=["HB2xp67_ASAP7_75t_R lulua_hold_0 (.A(a1_q), .Y(so0));"],
        wires=["a1_q"]),
}


def test_check_passes_on_base(tmp_path):
    """check: the base chain, its link buffers and latch trace against the
    SCANDEF."""
    result = h.lulua("check", "--config", CHECK_CONFIG, "--netlist", CHECK_NETLIST,
                     "--scandef", CHECK_SCANDEF, cwd=tmp_path)
    assert result.returncode == 0, h.describe(result)


@pytest.mark.parametrize("case", sorted(ALLOWED))
def test_structure_allows(case, tmp_path):
    """check --structure: a string of prefixed hold cells between a link
    buffer's output and its former net (entry, inside and exit) passes, and
    so does a string in front of a link buffer's input, an SI pin behind an
    exit link buffer, a latch data pin or a bare scan-out port."""
    netlist = edited(tmp_path, **ALLOWED[case])
    result = structure(tmp_path, netlist)
    assert result.returncode == 0, h.describe(result)


@pytest.mark.parametrize("case", sorted(ALLOWED))
def test_check_traces_through_hold_cells(case, tmp_path):
    """check: the same netlists still trace against the base SCANDEF."""
    netlist = edited(tmp_path, **ALLOWED[case])
    result = h.lulua("check", "--config", CHECK_CONFIG, "--netlist", netlist,
                     "--scandef", CHECK_SCANDEF, cwd=tmp_path)
    assert result.returncode == 0, h.describe(result)


REFUSED = {
    "base-gate-resized": ("NAND2xp5_ASAP7_75t_R u_logic", "NAND2xp33_ASAP7_75t_R u_logic", "u_logic"),
    "base-buffer-to-hold-cell": ("BUFx2_ASAP7_75t_R u_cbuf_b", "HB4xp67_ASAP7_75t_R u_cbuf_b",
                                 "u_cbuf_b"),
    "base-element-resized": ("SDFHx1_ASAP7_75t_R a1 ", "SDFHx2_ASAP7_75t_R a1 ", "a1"),
    "link-buffer-to-hold-cell": ("BUFx3_ASAP7_75t_R lulua_sync0_link1",
                                 "HB4xp67_ASAP7_75t_R lulua_sync0_link1", "lulua_sync0_link1"),
    "link-buffer-to-other-cell": ("BUFx3_ASAP7_75t_R lulua_sync0_link1",
                                  "BUFx4_ASAP7_75t_R lulua_sync0_link1", "lulua_sync0_link1"),
}


@pytest.mark.parametrize("case", sorted(REFUSED))
def test_structure_refuses_master_change(case, tmp_path):
    """check --structure: a base instance that changed its master fails,
    naming it, whether it has the prefix or not. A link buffer swapped for a
    cell of cells.hold is no exception."""
    old, new, culprit = REFUSED[case]
    netlist = edited(tmp_path, edits=[(old, new)])
    result = structure(tmp_path, netlist)
    assert result.returncode == 1, h.describe(result)
    assert re.search(rf"(?<![\w/]){re.escape(culprit)}(?![\w/])", result.stdout + result.stderr), \
        h.describe(result)


def test_structure_refuses_base_net_behind_string(tmp_path):
    """check --structure: only a prefixed net may be driven through a string
    of prefixed cells from its former driver. The same string put between the
    first stage and its base net, which feeds the second stage's data pin,
    fails."""
    netlist = edited(tmp_path, edits=[(".QN(sync1_q)", ".QN(lulua_hold_n0)")],
                     cells=["HB1xp67_ASAP7_75t_R lulua_hold_0 (.A(lulua_hold_n0), .Y(sync1_q));"],
                     wires=["lulua_hold_n0"])
    result = structure(tmp_path, netlist)
    assert result.returncode == 1, h.describe(result)
    named = [name for name in ("lulua_hold_0", "sync1_q", "u_sync_s2", "u_sync_s1")
             if re.search(rf"(?<![\w/]){name}(?![\w/])", result.stdout + result.stderr)]
    assert named, h.describe(result)


# route: a routed block whose synchronizer links, latch data pin and bare
# scan-out port all fail shift hold

ROUTE_TIMEOUT = 1200


@pytest.fixture(scope="module")
def route_block(tmp_path_factory):
    h.require_tool("openroad")
    h.flow_home()
    return route_case.generate(tmp_path_factory.mktemp("link_route"))


@pytest.fixture(scope="module")
def route_before(route_block):
    return shift_hold(route_block["routed"], route_block["config"].parent / "timing", "input")


@pytest.fixture(scope="module")
def routed(route_block):
    folder = route_block["config"].parent
    out = folder / "route"
    result = run_in_group(["route", "--config", route_block["config"], "--db", route_block["routed"],
                           "--scandef", route_block["scandef"], "--out", out], folder, ROUTE_TIMEOUT)
    h.assert_ok(result)
    return out


def run_in_group(arguments, folder, timeout):
    """lulua-scan in its own process group, so that a time-out also ends the
    OpenROAD sessions it started."""
    environment = dict(os.environ)
    environment["PYTHONPATH"] = os.pathsep.join(
        [str(h.REPO)] + [p for p in environment.get("PYTHONPATH", "").split(os.pathsep) if p])
    command = [sys.executable, "-m", "lulua_scan.cli", *[str(argument) for argument in arguments]]
    process = subprocess.Popen(command, cwd=folder, env=environment, stdout=subprocess.PIPE,
                               stderr=subprocess.PIPE, text=True, start_new_session=True)
    try:
        stdout, stderr = process.communicate(timeout=timeout)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        process.communicate()
        raise AssertionError(f"lulua-scan {arguments[0]} ran past {timeout} s")
    return subprocess.CompletedProcess(command, process.returncode, stdout, stderr)


@pytest.fixture(scope="module")
def route_after(routed):
    return shift_hold(routed / "result.odb", routed.parent / "timing", "result")


def shift_hold(database, folder, name):
    """Fast-corner shift-mode hold slack of every link's sink, the worse of
    rise and fall, after extraction with the block's own rules, in a fresh
    session."""
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    spef = folder / f"{name}.spef"
    lines = [f"read_liberty {path}" for path in route_case.liberty_files("fast")]
    lines += [f"read_db {Path(database).resolve()}", "set ::clock_tree_built 1",
              f"read_sdc {route_case.SHIFT_SDC}",
              "define_process_corner -ext_model_index 0 X",
              f"extract_parasitics -ext_model_file {route_case.RCX_RULES}",
              f"write_spef {spef}", f"read_spef {spef}"]
    for sink in route_case.FAILING + route_case.PASSING:
        query = f"get_ports {sink}" if "/" not in sink else f"get_pins {{{sink}}}"
        lines.append(f"puts \"slack {sink} [get_property [{query}] slack_min_rise]"
                     f" [get_property [{query}] slack_min_fall]\"")
    output = h.run_openroad("\n".join(os.path.expandvars(line) for line in lines) + "\n",
                            folder.resolve(), name)
    slacks = {}
    for line in output.splitlines():
        words = line.split()
        if len(words) == 4 and words[0] == "slack":
            slacks[words[1]] = min(float(words[2]), float(words[3]))
    missing = set(route_case.FAILING + route_case.PASSING) - set(slacks)
    assert not missing, f"slack not read for {sorted(missing)}"
    return slacks


def test_route_case_fails_where_intended(route_before):
    """The entry, inside and exit links of the synchronizer, the latch data
    pin and the scan-out port fail shift hold at the fast corner, and the
    other links meet the target."""
    target = route_case.HOLD_TARGET_PS
    for sink in route_case.FAILING:
        assert route_before[sink] < 0, (sink, route_before[sink])
    for sink in route_case.PASSING:
        assert route_before[sink] >= target, (sink, route_before[sink])


def report_state(report, sink):
    """The state and reason of the one report link into sink, or a fault."""
    assert "links" in report, "report.json has no links"
    found = [link for link in report["links"] if link.get("sink") == sink]
    if len(found) != 1:
        sinks = [link.get("sink") for link in report["links"]]
        return f"{len(found)} links into {sink} in report.json (sinks {sinks})"
    if found[0].get("state") != "fixed":
        return f"{sink}: {found[0].get('state')} ({found[0].get('reason')})"
    return None


def test_route_closes_synchronizer_links(routed, route_after):
    """route closes the entry, inside and exit links of a dont-touch
    synchronizer: each meets 0 ps when timed again in a fresh session and is
    reported fixed, not failing with a dont-touch reason."""
    report = h.read_report(routed)
    faults = []
    for sink in (route_case.ENTRY_SINK, route_case.INSIDE_SINK, route_case.EXIT_SINK):
        if route_after[sink] < 0:
            faults.append(f"{sink} at {route_after[sink]:.1f} ps after the stage")
        fault = report_state(report, sink)
        if fault:
            faults.append(fault)
    for link in report.get("links", []):
        if link.get("reason") in ("sink is dont-touch", "driving net is dont-touch"):
            faults.append(f"{link.get('sink')}: {link.get('reason')}, although it carries a link buffer")
    assert not faults, "\n".join(faults)


def dont_touch_flags(database, folder, name):
    lines = [f"read_db {Path(database).resolve()}", "set block [ord::get_db_block]"]
    for instance in route_case.DONT_TOUCH_INSTANCES:
        lines += [f"set inst [$block findInst {{{instance}}}]",
                  f"puts \"inst {instance} [$inst isDoNotTouch] [$inst getLocation] "
                  f"[[$inst getMaster] getName]\""]
    for net in route_case.DONT_TOUCH_NETS:
        lines.append(f"puts \"net {net} [[$block findNet {{{net}}}] isDoNotTouch]\"")
    folder.mkdir(parents=True, exist_ok=True)
    output = h.run_openroad("\n".join(lines) + "\n", folder.resolve(), name)
    flags = {}
    for line in output.splitlines():
        words = line.split()
        if words and words[0] in ("inst", "net"):
            flags[(words[0], words[1])] = words[2:]
    assert len(flags) == len(route_case.DONT_TOUCH_INSTANCES) + len(route_case.DONT_TOUCH_NETS), output
    return flags


def test_route_leaves_dont_touch_alone(route_block, routed):
    """Synchronizers: route changes no dont-touch net or pin. No line of
    changes.tcl names a dont-touch instance or net, every dont-touch net
    keeps exactly its pins, every dont-touch instance its pins, master and
    location, and the database keeps their flags."""
    names = set(route_case.DONT_TOUCH_INSTANCES) | set(route_case.DONT_TOUCH_NETS)
    faults = []
    for number, line in enumerate((routed / "changes.tcl").read_text().splitlines(), 1):
        tokens = set(re.split(r"[\s{}\[\]\"]+", line))
        if tokens & names:
            faults.append(f"changes.tcl line {number} touches {sorted(tokens & names)}: {line.strip()}")

    before = Netlist(route_block["netlist"])
    after = Netlist(routed / "result.v")
    for net in route_case.DONT_TOUCH_NETS:
        if before.pins_on(net) != after.pins_on(net):
            faults.append(f"net {net}: {sorted(before.pins_on(net))} became {sorted(after.pins_on(net))}")
    # a dont-touch pin keeps its net; that net may get a new driver when it
    # is the tool's own net behind a link buffer (Synchronizers)
    for instance in route_case.DONT_TOUCH_INSTANCES:
        for pin, net in before.instances[instance][1].items():
            if after.pin(instance, pin) != net:
                faults.append(f"{instance}/{pin}: moved from net {net} to {after.pin(instance, pin)}")
            elif not net.startswith("lulua_") and before.pins_on(net) != after.pins_on(net):
                faults.append(f"{instance}/{pin}: net {net} changed")

    folder = routed.parent / "flags"
    flags_before = dont_touch_flags(route_block["routed"], folder, "input")
    flags_after = dont_touch_flags(routed / "result.odb", folder, "result")
    for key, value in flags_before.items():
        if value[0] != "1":
            faults.append(f"{key} not flagged dont-touch in the input")
        if flags_after.get(key) != value:
            faults.append(f"{key}: {value} became {flags_after.get(key)}")
    assert not faults, "\n".join(faults)


SYNC_LINKS = {"entry": (route_case.ENTRY, route_case.FIRST),
              "inside": (route_case.INSIDE, route_case.SECOND),
              "exit": (route_case.EXIT, "reg1")}


def strings_after_buffers(netlist):
    """The prefixed cells between each link buffer's output and its sink's SI
    pin, from the buffer towards the sink, or a fault."""
    strings, faults = {}, {}
    for link, (buffer, sink) in SYNC_LINKS.items():
        try:
            cells, start = netlist.cells_before(netlist.pin(sink, "SI"))
        except AssertionError as error:
            faults[link] = f"{link}: {error}"
            continue
        if buffer not in cells:
            masters = [f"{cell} ({netlist.master(cell)})" for cell in cells]
            faults[link] = f"{link}: {sink}/SI behind {masters} from {start}, not behind {buffer}"
            continue
        strings[link] = list(reversed(cells[:cells.index(buffer)]))
    return strings, faults


def test_route_hold_cells_behind_link_buffers(route_block, routed):
    """Synchronizers: on the entry, inside and exit links alike, the hold
    cells sit between the link buffer's output and the net that holds the
    sink. The buffer drives a new prefixed net into the first hold cell, the
    last one drives the sink's net, and the buffer keeps its input net, its
    master and its place on the link. No change line swaps a link buffer."""
    before = Netlist(route_block["netlist"])
    after = Netlist(routed / "result.v")
    faults = []
    for link, (buffer, sink) in SYNC_LINKS.items():
        if buffer not in after.instances:
            faults.append(f"{link}: link buffer {buffer} is gone")
            continue
        if after.master(buffer) != route_case.LINK_BUFFER:
            faults.append(f"{link}: {buffer} became {after.master(buffer)}")
        if after.pin(buffer, "A") != before.pin(buffer, "A"):
            faults.append(f"{link}: {buffer}/A moved from {before.pin(buffer, 'A')} "
                          f"to {after.pin(buffer, 'A')}")
        if after.pin(sink, "SI") != before.pin(sink, "SI"):
            faults.append(f"{link}: {sink}/SI moved from {before.pin(sink, 'SI')} to {after.pin(sink, 'SI')}")

    strings, string_faults = strings_after_buffers(after)
    faults += string_faults.values()
    for link, cells in strings.items():
        buffer, sink = SYNC_LINKS[link]
        if not cells:
            faults.append(f"{link}: no hold cell between {buffer}/Y and {sink}/SI")
            continue
        for cell in cells:
            if after.master(cell) not in route_case.HOLD_CELLS:
                faults.append(f"{link}: {cell} is {after.master(cell)}, not a cell of cells.hold")
        output = after.pin(buffer, "Y")
        if not output or not output.startswith(h.PREFIX) or output in before.drivers:
            faults.append(f"{link}: {buffer}/Y drives {output}, not a new prefixed net")
        elif after.pins_on(output) != {(buffer, "Y"), (cells[0], "A")}:
            faults.append(f"{link}: {output} holds {sorted(after.pins_on(output))}")
        if after.drivers.get(before.pin(sink, "SI"), (None,))[0] != cells[-1]:
            faults.append(f"{link}: {before.pin(sink, 'SI')} driven by "
                          f"{after.drivers.get(before.pin(sink, 'SI'))}, not by {cells[-1]}")

    buffers = {buffer for buffer, _ in SYNC_LINKS.values()}
    for number, line in enumerate((routed / "changes.tcl").read_text().splitlines(), 1):
        tokens = set(re.split(r"[\s{}\[\]\"]+", line))
        if tokens & buffers and re.search(r"swap", line, re.I):
            faults.append(f"changes.tcl line {number} swaps a link buffer: {line.strip()}")
    assert not faults, "\n".join(faults)


DONT_TOUCH_CLEARANCE_UM = 0.5


def box_gap(first, second):
    """Gap between two boxes in microns, 0 where they touch or overlap."""
    dx = max(0.0, second[0] - first[2], first[0] - second[2])
    dy = max(0.0, second[1] - first[3], first[1] - second[3])
    return math.hypot(dx, dy)


def test_route_hold_cells_placed_beside_link_buffers(routed):
    """Synchronizers: every hold cell behind a link buffer is placed beside
    that buffer, within 5 um centre to centre, and at least 0.5 um from every
    dont-touch instance."""
    after = Netlist(routed / "result.v")
    strings, faults = strings_after_buffers(after)
    faults = list(faults.values())
    for link, cells in strings.items():
        if not cells:
            faults.append(f"{link}: no hold cell after {SYNC_LINKS[link][0]}")
    cells = [cell for string in strings.values() for cell in string]
    buffers = [buffer for buffer, _ in SYNC_LINKS.values()]
    if cells:
        boxes = rh.instance_boxes(routed / "result.odb",
                                  cells + buffers + route_case.DONT_TOUCH_INSTANCES,
                                  routed.parent / "boxes", "result")
        for link, string in strings.items():
            buffer = SYNC_LINKS[link][0]
            for cell in string:
                distance = rh.centre_distance(boxes[cell], boxes[buffer])
                if distance > BESIDE_UM:
                    faults.append(f"{link}: {cell} is {distance:.2f} um from {buffer}")
                for instance in route_case.DONT_TOUCH_INSTANCES:
                    gap = box_gap(boxes[cell], boxes[instance])
                    if gap < DONT_TOUCH_CLEARANCE_UM - 1e-6:
                        faults.append(f"{link}: {cell} is {gap:.3f} um from dont-touch {instance}")
    assert not faults, "\n".join(faults)


def net_wires(database, nets, folder, name):
    """The routing of each named net as written to DEF, one string per net."""
    folder = Path(folder).resolve()
    folder.mkdir(parents=True, exist_ok=True)
    path = folder / f"{name}.def"
    h.run_openroad(f"read_db {Path(database).resolve()}\nwrite_def {path}\n", folder, name)
    text = path.read_text()
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    assert section, f"{path} has no NETS section"
    wires = {}
    for statement in section.group(1).split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-" or words[1] not in nets:
            continue
        routing = re.search(r"\+ (ROUTED|FIXED|COVER)\b.*", " ".join(words))
        wires[words[1]] = routing.group(0) if routing else ""
    missing = set(nets) - set(wires)
    assert not missing, f"{path} has no net {sorted(missing)}"
    return wires


def test_route_keeps_dont_touch_wires(route_block, routed):
    """Dont-touch rules: no stage destroys the wires of a dont-touch net.
    Each dont-touch net of the result has exactly the wire it had in the
    input database."""
    folder = routed.parent / "wires"
    before = net_wires(route_block["routed"], route_case.DONT_TOUCH_NETS, folder, "input")
    after = net_wires(routed / "result.odb", route_case.DONT_TOUCH_NETS, folder, "result")
    faults = []
    for net in route_case.DONT_TOUCH_NETS:
        if not before[net]:
            faults.append(f"{net} has no wire in the input database")
        elif after[net] != before[net]:
            faults.append(f"{net}: wire changed\n  input  {before[net][:300]}\n  result {after[net][:300]}")
    assert not faults, "\n".join(faults)


def test_route_fixes_latch_and_port_links(route_block, routed, route_after):
    """Every link can take hold cells: the link into the lockup latch's data
    pin and the one into the bare scan-out port get cells on their sink side,
    meet 0 ps in a fresh session and are reported fixed; the port's string
    is placed near the port's pin."""
    before = Netlist(route_block["netlist"])
    after = Netlist(routed / "result.v")
    report = h.read_report(routed)
    faults = []
    sinks = {route_case.LATCH_SINK: ((route_case.LATCH, "D"), ("reg2", "QN")),
             route_case.PORT_SINK: (("PIN", "scan_out"), ("reg4", "QN"))}
    strings = {}
    for sink, (point, driver) in sinks.items():
        try:
            cells, start = after.cells_before(after.sink_net(point))
        except AssertionError as error:
            faults.append(f"{sink}: {error}")
            continue
        strings[sink] = cells
        source = after.pin(*driver)
        if not cells or start != source:
            faults.append(f"{sink}: cells {cells} start on {start}, not on {source} of {driver[0]}")
        for cell in cells:
            if after.master(cell) not in route_case.HOLD_CELLS:
                faults.append(f"{sink}: {cell} is {after.master(cell)}")
        if route_after[sink] < 0:
            faults.append(f"{sink} at {route_after[sink]:.1f} ps after the stage")
        fault = report_state(report, sink)
        if fault:
            faults.append(fault)
    for net, load in route_case.LOADS.items():
        if load and after.pin(load, "A") != net:
            faults.append(f"functional load {load} moved from {net} to {after.pin(load, 'A')}")
    assert not faults, "\n".join(faults)

    last = strings[route_case.PORT_SINK][0]
    folder = routed.parent / "positions"
    folder.mkdir(exist_ok=True)
    positions = h.pin_positions(routed / "result.odb", folder)
    port = positions[("PIN", "scan_out")]
    cell = positions[(last, "Y")]
    source = positions[("reg4", "QN")]
    near = (abs(cell[0] - port[0]) + abs(cell[1] - port[1])) / 1000
    far = (abs(source[0] - port[0]) + abs(source[1] - port[1])) / 1000
    assert near <= 3.0 and near < far, f"{last} is {near:.1f} um from scan_out, reg4 {far:.1f} um"


def test_route_passing_links_and_checks(route_block, routed):
    """Links that meet the target get no cell, and the result passes check
    against its SCANDEF and check --structure against the input netlist."""
    before = Netlist(route_block["netlist"])
    after = Netlist(routed / "result.v")
    for sink in route_case.PASSING:
        instance = sink.split("/")[0]
        assert after.pin(instance, "SI") == before.pin(instance, "SI"), f"{sink} moved"
    folder = route_block["config"].parent
    checked = h.lulua("check", "--config", route_block["config"], "--netlist", routed / "result.v",
                      "--scandef", routed / "scan.def", cwd=folder)
    assert checked.returncode == 0, h.describe(checked)
    structure = h.lulua("check", "--structure", "--config", route_block["config"], "--netlist",
                        routed / "result.v", "--base", route_block["netlist"], cwd=folder)
    assert structure.returncode == 0, h.describe(structure)


def standard_cell_area(database, folder, name):
    """Area in um2 of the instances with a signal pin, and of those with
    none."""
    folder = Path(folder).resolve()
    folder.mkdir(parents=True, exist_ok=True)
    output = h.run_openroad("\n".join([
        f"read_db {Path(database).resolve()}",
        "set block [ord::get_db_block]",
        "set dbu [$block getDbUnitsPerMicron]",
        "set signal 0.0",
        "set other 0.0",
        "foreach inst [$block getInsts] {",
        "  set master [$inst getMaster]",
        "  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]",
        "  set pins 0",
        "  foreach mterm [$master getMTerms] {",
        "    if {[lsearch -exact {POWER GROUND} [$mterm getSigType]] < 0} { incr pins }",
        "  }",
        "  if {$pins > 0} { set signal [expr {$signal + $area}] } else { set other [expr {$other + $area}] }",
        "}",
        "puts \"area $signal $other\"", ""]), folder, name)
    found = [line.split() for line in output.splitlines() if line.startswith("area ")]
    assert len(found) == 1 and len(found[0]) == 3, f"area not read:\n{output[-2000:]}"
    return float(found[0][1]), float(found[0][2])


def test_route_area_cap_counts_signal_cells_only(route_block, routed):
    """Report: the added-area cap is taken from the input's standard-cell
    area, which counts every instance with a signal pin and leaves the filler
    cells out. The block's fraction is 1.0, so the cap equals that area."""
    signal_area, other_area = standard_cell_area(route_block["routed"], routed.parent / "area", "input")
    assert other_area > 1.0, f"the input holds {other_area:.3f} um2 of filler, too little to tell apart"
    route = h.read_report(routed).get("route")
    assert isinstance(route, dict), "report.json has no route section"
    cap = route.get("area_cap_um2")
    assert isinstance(cap, (int, float)), f"route.area_cap_um2 is {cap!r}"
    assert cap == pytest.approx(signal_area, abs=0.01), \
        f"cap {cap} um2, signal cells {signal_area:.3f} um2, filler {other_area:.3f} um2"


def digest(path):
    return hashlib.sha256(Path(path).read_bytes()).hexdigest()


def test_route_no_edit_without_scandef(route_block):
    """Route stage: route --no-edit runs without a SCANDEF, as on a routed
    database whose chains the tool did not make. It writes the stage outputs
    with a change list that changes nothing, lists no links, and leaves the
    input database as it was."""
    folder = route_block["config"].parent
    out = folder / "no_edit"
    before = digest(route_block["routed"])
    result = run_in_group(["route", "--config", route_block["config"], "--db", route_block["routed"],
                           "--no-edit", "--out", out], folder, ROUTE_TIMEOUT)
    h.assert_ok(result)
    for name in ("changes.tcl", "result.odb", "result.v", "report.json", "report.txt"):
        assert (out / name).exists(), f"{name} not written"
    changes = [line for line in (out / "changes.tcl").read_text().splitlines()
               if line.strip() and not line.lstrip().startswith("#")
               and not re.fullmatch(r"\s*set \w+ \[ord::get_db\w*\]\s*", line)]
    assert not changes, f"changes.tcl of a no-edit run holds {changes[:5]}"
    report = h.read_report(out)
    assert "links" in report, "report.json has no links"
    assert report["links"] == [], f"report.json lists {len(report['links'])} links"
    assert digest(route_block["routed"]) == before, "input database changed"

