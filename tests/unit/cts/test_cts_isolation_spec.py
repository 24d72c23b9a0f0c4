import json
import re
import shutil
import sys

import pytest

from lulua_scan import cli, cts, openroad
from lulua_scan import config as config_model
from lulua_scan.netlist import from_design_json

from cts_cases import ROOT, synthetic_timing

sys.path.insert(0, str(ROOT / "tests" / "cases" / "cts"))
import isolation_cases as cases  # noqa: E402
import spec_harness as h  # noqa: E402

PREFIX = cases.PREFIX
BUFFER = cases.LINK_BUFFER
OUTPUTS = {"QN", "Q", "Y", "GCLK", "L", "H"}
# areas from the kit's Liberty
AREA = {"BUFx3_ASAP7_75t_R": 0.08748, "HB1xp67_ASAP7_75t_R": 0.05832, "HB2xp67_ASAP7_75t_R": 0.0729,
        "HB3xp67_ASAP7_75t_R": 0.08748, "HB4xp67_ASAP7_75t_R": 0.10206}
PORT = "PIN"

# the links of the main case that take an isolation buffer: the source net,
# the cell that drives it, the load that moves onto the buffer's output and
# the functional loads that stay on the source net
ISOLATED = {
    "lulua_chain0_iso3": dict(chain="chain0", source="a2/QN", sink="a3/SI", net="a2_qn", driver="a2",
                              load=("a3", "SI"), functional={"a3/D"}),
    "lulua_chain0_iso5": dict(chain="chain0", source="a4/QN", sink="so0", net="a4_qn", driver="a4",
                              load=("u_sobuf0", "A"), functional={"u_fa4/A"}),
    "lulua_chain1_iso3": dict(chain="chain1", source="b2/QN", sink="b3/SI", net="b2_qn", driver="b2",
                              load=("lulua_chain1_link3", "A"), functional={"b3/D"},
                              first_cell="lulua_chain1_link3"),
    "lulua_chain1_iso5": dict(chain="chain1", source="b4/QN", sink="so1", net="b4_qn", driver="b4",
                              load=(PORT, "so1"), functional={"u_fb4/A"}),
    "lulua_chain2_iso4": dict(chain="chain2", source="c3/QN", sink="c4/SI", net="c_fan_y", driver="u_cfan",
                              load=("c4", "SI"), functional={"u_fc3/A"}),
}

# links of the main case that take none, by the point that holds their sink
SKIPPED = {
    "short": ("a1", "SI"),
    "below-limit": ("a2", "SI"),
    "scan-loads-only": ("c1", "SI"),
    "scan-loads-behind-netlist-buffer": ("c3", "SI"),
    "dont-touch-source-net": ("lulua_chain1_link1", "A"),
    "port-on-net-of-its-name": (PORT, "so2"),
}

LEFT = {("chain1", "b0/QN", "b1/SI", "source net is dont-touch"),
        ("chain2", "c4/QN", "so2", "port net cannot be split")}

NAME = r"\{([^{}]*)\}"
TCL = [
    ("add", rf"odb::dbInst_create \$block \[\$db findMaster {NAME}\] {NAME}"),
    ("orient", rf"\[\$block findInst {NAME}\] setOrient \S+"),
    ("locate", rf"\[\$block findInst {NAME}\] setLocation (-?\d+) (-?\d+)"),
    ("status", rf"\[\$block findInst {NAME}\] setPlacementStatus \S+"),
    ("net", rf"odb::dbNet_create \$block {NAME}"),
    ("disconnect", rf"\[\[\$block findInst {NAME}\] findITerm {NAME}\] disconnect"),
    ("disconnect_port", rf"\[\$block findBTerm {NAME}\] disconnect"),
    ("connect", rf"\[\[\$block findInst {NAME}\] findITerm {NAME}\] connect \[\$block findNet {NAME}\]"),
    ("connect_port", rf"\[\$block findBTerm {NAME}\] connect \[\$block findNet {NAME}\]"),
    ("remove", rf"odb::dbInst_destroy \[\$block findInst {NAME}\]"),
    ("swap", rf"\[\$block findInst {NAME}\] swapMaster \[\$db findMaster {NAME}\]"),
    ("flag", rf"\[\$block find(?:Inst|Net) {NAME}\] setDoNotTouch [01]"),
    ("legalize", r"detailed_placement( .*)?"),
    ("session", r"set (?:db|block) \[ord::get_db(?:_block)?\]"),
]


class Netlist:
    """Instances and port nets of a facts file, with a change list replayed
    on them line by line."""

    def __init__(self, facts):
        self.instances = {item["name"]: {"master": item["master"], "location": tuple(item["location"]),
                                         "size": tuple(item["size"]), "pins": dict(item["pins"])}
                          for item in facts["instances"]}
        self.ports = {port["name"]: {"direction": port["direction"], "net": port["net"]}
                      for port in facts["ports"]}
        self.dbu = facts["dbu_per_micron"]
        self.added, self.removed, self.new_nets, self.swapped = [], [], [], []

    def replay(self, text):
        for number, line in enumerate(text.splitlines(), 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            for kind, pattern in TCL:
                match = re.fullmatch(pattern, line)
                if match:
                    self._apply(kind, match.groups())
                    break
            else:
                raise AssertionError(f"changes.tcl line {number} is of no known kind: {line}")

    def _apply(self, kind, words):
        if kind == "add":
            master, name = words
            assert name not in self.instances, f"{name} added twice"
            self.instances[name] = {"master": master, "location": None, "size": None, "pins": {}}
            self.added.append(name)
        elif kind == "locate":
            self.instances[words[0]]["location"] = (int(words[1]) / self.dbu, int(words[2]) / self.dbu)
        elif kind == "net":
            self.new_nets.append(words[0])
        elif kind == "disconnect":
            self.instances[words[0]]["pins"][words[1]] = None
        elif kind == "disconnect_port":
            self.ports[words[0]]["net"] = None
        elif kind == "connect":
            self.instances[words[0]]["pins"][words[1]] = words[2]
        elif kind == "connect_port":
            self.ports[words[0]]["net"] = words[1]
        elif kind == "remove":
            self.instances.pop(words[0])
            self.removed.append(words[0])
        elif kind == "swap":
            self.swapped.append(words[0])
            self.instances[words[0]]["master"] = words[1]

    def net_of(self, point):
        instance, pin = point
        return self.ports[pin]["net"] if instance == PORT else self.instances[instance]["pins"].get(pin)

    def driver(self, net):
        found = [(name, pin) for name, item in self.instances.items() for pin, other in item["pins"].items()
                 if other == net and pin in OUTPUTS]
        found += [(PORT, name) for name, port in self.ports.items()
                  if port["net"] == net and port["direction"] == "input"]
        assert len(found) <= 1, f"net {net} has drivers {found}"
        return found[0] if found else None

    def loads(self, net):
        found = {(name, pin) for name, item in self.instances.items() for pin, other in item["pins"].items()
                 if other == net and pin not in OUTPUTS}
        return found | {(PORT, name) for name, port in self.ports.items()
                        if port["net"] == net and port["direction"] == "output"}

    def behind(self, point):
        """The prefixed cells in front of a load pin, from the load towards
        the source, and the net on which they start. A lockup latch starts
        the link."""
        cells, net = [], self.net_of(point)
        while True:
            driver = self.driver(net)
            if driver is None or driver[0] == PORT or not driver[0].startswith(PREFIX) \
                    or "CLK" in self.instances[driver[0]]["pins"]:
                return cells, net
            name = driver[0]
            assert name not in cells, f"loop of added cells through {name}"
            cells.append(name)
            inputs = [other for pin, other in self.instances[name]["pins"].items() if pin not in OUTPUTS and other]
            assert len(inputs) == 1, f"{name} has inputs {inputs}"
            net = inputs[0]

    def master(self, name):
        return self.instances[name]["master"]


def label(point):
    return point[1] if point[0] == PORT else f"{point[0]}/{point[1]}"


class Run:
    def __init__(self, facts, out, code, err):
        self.out, self.code, self.err = out, code, err
        assert code == 0, f"cts exit {code}: {err}"
        self.report = json.loads((out / "report.json").read_text())
        self.before = Netlist(facts)
        self.after = Netlist(facts)
        self.after.replay((out / "changes.tcl").read_text())

    def link(self, sink):
        found = [link for link in self.report["links"] if link["sink"] == sink]
        assert len(found) == 1, f"{len(found)} report links into {sink}"
        return found[0]

    def isolation(self):
        assert "isolation" in self.report, f"report.json has no isolation section: {sorted(self.report)}"
        return self.report["isolation"]

    def new_buffers(self):
        return {name for name in self.after.added if self.after.master(name) == BUFFER}

    def left(self):
        return {(item["chain"], item["source"], item["sink"], item["reason"]) for item in self.isolation()["left"]}


def run_cts(capsys, config, facts, scandef, out):
    code = cli.main(["cts", "--config", str(config), "--facts", str(facts), "--scandef", str(scandef),
                     "--out", str(out)])
    return code, capsys.readouterr().err


def timed_case(folder, facts, chains, dont_touch, libraries):
    """The case's files and its facts with synthetic shift timing."""
    paths = cases.write_case(folder, facts, chains, dont_touch)
    config = config_model.load(paths["config"])
    timing = synthetic_timing(from_design_json(paths["facts"]), libraries["slow"], config, paths["scandef"],
                              cases.LATENCY)
    timed = dict(facts, timing=timing)
    paths["timed"] = folder / "timed.json"
    paths["timed"].write_text(json.dumps(timed))
    return paths


class Stage:
    """cts runs of one case, one for each configuration."""

    def __init__(self, folder, facts, chains, dont_touch, libraries):
        self.folder, self.facts, self.chains, self.dont_touch = folder, facts, chains, dont_touch
        self.paths = timed_case(folder / "case", facts, chains, dont_touch, libraries)
        self.runs = {}

    def config(self, name, **options):
        ports = [chain[0] for chain in self.chains], [chain[1] for chain in self.chains]
        path = self.folder / f"{name}.toml"
        path.write_text(cases.config_text(self.facts["top"], *ports, self.dont_touch, **options))
        return path

    def run(self, capsys, **options):
        key = tuple(sorted(options.items()))
        if key not in self.runs:
            name = "run" + str(len(self.runs))
            out = self.folder / name
            code, err = run_cts(capsys, self.config(name, **options), self.paths["timed"], self.paths["scandef"],
                                out)
            self.runs[key] = Run(self.facts, out, code, err)
        return self.runs[key]


@pytest.fixture(scope="module")
def main_stage(tmp_path_factory, libraries):
    return Stage(tmp_path_factory.mktemp("iso_main"), cases.main_facts(), cases.main_chains(),
                 cases.MAIN_DONT_TOUCH, libraries)


@pytest.fixture(scope="module")
def skip_stage(tmp_path_factory, libraries):
    return Stage(tmp_path_factory.mktemp("iso_skip"), cases.skip_facts(), cases.skip_chains(),
                 cases.SKIP_DONT_TOUCH, libraries)


# which links are isolated

@pytest.mark.parametrize("name", sorted(ISOLATED))
def test_long_link_with_functional_load_gets_one_isolation_buffer(main_stage, capsys, name):
    """A link above the limit whose source net has a functional load gets one
    buffer of cells.link_buffer, named <prefix><chain>_iso<k>. Its input is
    on the source net, its output drives a new net that takes over the next
    load of the link, and the rest of the link lies behind it, while the
    functional loads stay on the source net."""
    run = main_stage.run(capsys)
    expected = ISOLATED[name]
    after, before = run.after, run.before
    cells, start = after.behind(expected["load"])
    assert name in after.added, f"{name} not added; new buffers {sorted(run.new_buffers())}"
    assert after.master(name) == BUFFER
    assert cells and cells[-1] == name and start == expected["net"], \
        f"{label(expected['load'])} sits behind {cells} from {start}"
    assert [cell for cell in cells if cell in run.new_buffers()] == [name]
    assert all(after.master(cell) in cases.HOLD_CELLS for cell in cells[:-1]), cells

    output = after.instances[name]["pins"].get("Y")
    assert output in after.new_nets and output.startswith(PREFIX), f"{name}/Y drives {output}"
    assert after.instances[name]["pins"].get("A") == expected["net"]
    kept = before.loads(expected["net"]) - {expected["load"]}
    assert after.loads(expected["net"]) == kept | {(name, "A")}
    assert {label(point) for point in kept} >= expected["functional"]


@pytest.mark.parametrize("name", sorted(ISOLATED))
def test_isolation_buffer_is_placed_just_right_of_the_source_driver(main_stage, capsys, name):
    """The buffer is placed just right of the cell that drives the source
    net, in its row, which for a net behind a netlist buffer is that
    buffer."""
    run = main_stage.run(capsys)
    driver = run.before.instances[ISOLATED[name]["driver"]]
    (x, y), width = driver["location"], driver["size"][0]
    location = run.after.instances[name]["location"]
    assert location is not None, f"{name} has no location"
    assert x + width - 0.06 <= location[0] <= x + width + 1.0 and abs(location[1] - y) < 0.01, \
        f"{name} at {location}, {ISOLATED[name]['driver']} at {(x, y)} with width {width}"


@pytest.mark.parametrize("case", sorted(SKIPPED))
def test_link_that_the_rule_skips_gets_no_buffer(main_stage, capsys, case):
    """No isolation buffer on a link below the limit, on one whose source net
    has only scan loads (directly or behind the netlist's own buffer), on
    one from a dont-touch net, or into a port on a net of its own name. The
    dont-touch net keeps its pins, and the port keeps its net."""
    run = main_stage.run(capsys)
    point = SKIPPED[case]
    cells, start = run.after.behind(point)
    added = [cell for cell in cells if cell in run.after.added]
    assert not added, f"{label(point)} sits behind new cells {added}"
    assert run.after.net_of(point) == run.before.net_of(point)
    if case == "dont-touch-source-net":
        assert run.after.loads("b0_qn") == run.before.loads("b0_qn")
    if case == "port-on-net-of-its-name":
        assert run.after.net_of(("c4", "QN")) == "so2"


def test_only_the_rule_makes_buffers(main_stage, capsys):
    """Every new buffer of cells.link_buffer is one of the isolation buffers
    that the rule asks for, and no cell of the input is removed, swapped or
    moved onto another net but the loads that the buffers take over."""
    run = main_stage.run(capsys)
    assert run.new_buffers() == set(ISOLATED)
    assert not run.after.removed and not run.after.swapped
    moved = {item["load"] for item in ISOLATED.values()}
    for name, item in run.before.instances.items():
        for pin, net in item["pins"].items():
            if (name, pin) not in moved and pin != "SI":
                assert run.after.instances[name]["pins"].get(pin) == net, f"{name}/{pin} left {net}"


# limit and default

def added_isolation(run):
    return {name for name in run.new_buffers() if re.fullmatch(rf"{PREFIX}chain\d+_iso\d+(_\d+)?", name)}


def test_limit_defaults_to_20_um(main_stage, capsys):
    """Without cts.isolate_link_um the limit is 20 um: the report says so and
    the stage writes what it writes with the limit given as 20.0."""
    default = main_stage.run(capsys)
    given = main_stage.run(capsys, limit=20.0)
    assert default.isolation()["limit_um"] == pytest.approx(20.0)
    assert added_isolation(default) == set(ISOLATED)
    assert (default.out / "changes.tcl").read_text() == (given.out / "changes.tcl").read_text()


@pytest.mark.parametrize("limit, extra", [
    (5.0, {"lulua_chain0_iso2"}),
    (0.0, {"lulua_chain0_iso1", "lulua_chain0_iso2", "lulua_chain0_iso4", "lulua_chain1_iso2",
           "lulua_chain1_iso4", "lulua_chain2_iso2"}),
])
def test_lower_limit_isolates_shorter_links(main_stage, capsys, limit, extra):
    """A lower limit takes in the shorter links with functional loads, down
    to every such link at 0, which is a legal value."""
    run = main_stage.run(capsys, limit=limit)
    assert run.isolation()["limit_um"] == pytest.approx(limit)
    assert added_isolation(run) == set(ISOLATED) | extra
    assert run.left() == LEFT


def test_limit_above_every_link_isolates_none(main_stage, capsys):
    run = main_stage.run(capsys, limit=1000.0)
    section = run.isolation()
    assert not run.new_buffers()
    assert section["count"] == 0 and section["buffers"] == [] and section["left"] == []
    assert section["area_um2"] == pytest.approx(0.0)


def test_only_a_link_above_the_limit_is_isolated(main_stage, capsys):
    """A link is isolated when its length in the report is above the limit,
    not at it: the link into a3 is isolated with the limit 0.01 um below its
    length and not with the limit 0.01 um above it."""
    length = main_stage.run(capsys, limit=1000.0).link("a3/SI")["length_um"]
    assert 25.0 < length < 35.0
    below = main_stage.run(capsys, limit=round(length - 0.01, 3))
    above = main_stage.run(capsys, limit=round(length + 0.01, 3))
    assert "lulua_chain0_iso3" in added_isolation(below)
    assert "lulua_chain0_iso3" not in added_isolation(above)
    assert added_isolation(above) == {"lulua_chain0_iso5", "lulua_chain1_iso5"}


# report

def centre_distance(netlist, first, second):
    points = []
    for name in (first, second):
        (x, y), (width, height) = netlist.instances[name]["location"], netlist.instances[name]["size"]
        points.append((x + width / 2, y + height / 2))
    return abs(points[0][0] - points[1][0]) + abs(points[0][1] - points[1][1])


def test_report_lists_every_isolation_buffer(main_stage, capsys):
    """The isolation section gives the limit, the master, every buffer with
    its chain, source, sink, length, source net and functional loads, their
    count and area. A buffer's length is its link's length in the report,
    or the length up to the prefixed cell that already sits on the link.
    The link's own entry lists the buffer first among its cells, and
    report.txt names every buffer."""
    run = main_stage.run(capsys)
    reference = main_stage.run(capsys, limit=1000.0)
    section = run.isolation()
    assert section["limit_um"] == pytest.approx(20.0) and section["master"] == BUFFER
    assert section["count"] == len(ISOLATED) == len(section["buffers"])
    assert section["area_um2"] == pytest.approx(len(ISOLATED) * AREA[BUFFER], abs=1e-4)
    text = (run.out / "report.txt").read_text()
    by_name = {item["name"]: item for item in section["buffers"]}
    assert set(by_name) == set(ISOLATED)
    for name, expected in ISOLATED.items():
        item = by_name[name]
        assert (item["chain"], item["source"], item["sink"], item["net"]) == \
            (expected["chain"], expected["source"], expected["sink"], expected["net"]), item
        assert set(item["functional_loads"]) == expected["functional"], item
        first = expected.get("first_cell")
        if first is None:
            assert item["length_um"] == pytest.approx(reference.link(expected["sink"])["length_um"], abs=0.01)
        else:
            assert item["length_um"] == pytest.approx(centre_distance(run.before, expected["driver"], first),
                                                      abs=0.1), item
        assert run.link(expected["sink"])["cells"][0] == name
        assert name in text, f"report.txt does not name {name}"


def test_report_lists_the_links_left_with_their_reason(main_stage, capsys):
    """Every link above the limit with a functional load that is not isolated
    is listed with its reason: a dont-touch source net and a port on a net
    of its own name. Links with scan loads only are not listed."""
    run = main_stage.run(capsys)
    assert run.left() == LEFT
    for item in run.isolation()["left"]:
        assert item["length_um"] > 20.0, item
    text = (run.out / "report.txt").read_text()
    for reason in ("source net is dont-touch", "port net cannot be split"):
        assert reason in text


# hold cells and the added-area cap

def test_hold_cells_go_behind_the_isolation_buffer(main_stage, capsys):
    """The link into a3, on a leaf 50 ps late, is isolated and fails its
    predicted hold by more than the estimation error. Its hold cells go
    behind the isolation buffer on the sink side and are placed before the
    sink, and the buffer's input stays on the source net."""
    run = main_stage.run(capsys)
    link = run.link("a3/SI")
    assert link["state"] == "fixed", link
    assert link["slacks"]["shift_fast_hold_predicted_ps"] < -8.0, link
    cells, start = run.after.behind(("a3", "SI"))
    assert start == "a2_qn" and cells[-1] == "lulua_chain0_iso3" and len(cells) >= 2, (cells, start)
    holds = cells[:-1]
    assert all(run.after.master(cell) in cases.HOLD_CELLS for cell in holds), holds
    assert link["cells"] == ["lulua_chain0_iso3"] + list(reversed(holds)), link["cells"]
    sink = run.before.instances["a3"]["location"]
    buffer = run.after.instances["lulua_chain0_iso3"]["location"]
    for cell in holds:
        x, y = run.after.instances[cell]["location"]
        to_sink = abs(x - sink[0]) + abs(y - sink[1])
        to_buffer = abs(x - buffer[0]) + abs(y - buffer[1])
        assert to_sink <= 5.0 and to_sink < to_buffer, f"{cell} at {(x, y)}, a3 at {sink}, buffer at {buffer}"


def test_isolated_link_prediction_adds_the_buffer_delay(main_stage, capsys, libraries):
    """The predicted hold slack of an isolated link adds the buffer's
    fast-corner delay at 20 ps of input slew and twice the largest SI pin
    capacitance. With no load term fitted, that is the whole change against
    the same link left on its net."""
    run = main_stage.run(capsys)
    reference = main_stage.run(capsys, limit=1000.0)
    for hold in (run.report["hold"], reference.report["hold"]):
        assert hold["driver_load_ps_per_um"] == 0.0, hold
    load = run.report["hold"]["hold_cell_load_ff"]
    delay = cts.hold_cell_delays(libraries["fast"], [BUFFER], load, 20.0)[BUFFER]
    change = (run.link("a3/SI")["slacks"]["shift_fast_hold_predicted_ps"]
              - reference.link("a3/SI")["slacks"]["shift_fast_hold_predicted_ps"])
    assert change == pytest.approx(delay, abs=0.01)


def area_fraction(facts, buffers, extra=0.0):
    total, prefixed = cases.standard_cell_area(facts)
    return (prefixed + buffers * AREA[BUFFER] + extra) / total


def test_added_area_counts_the_isolation_buffers(main_stage, capsys):
    run = main_stage.run(capsys)
    added = sum(AREA[run.after.master(name)] for name in run.after.added)
    assert run.report["changes"]["added_area_um2"] == pytest.approx(added, abs=1e-4)
    assert added > len(ISOLATED) * AREA[BUFFER]


def test_cap_leaves_out_the_shortest_links(main_stage, capsys):
    """Links are taken from the longest down: with room for two and a half
    buffers beside the input's own prefixed cells, the two longest links
    are isolated and the other three are listed at the cap."""
    run = main_stage.run(capsys, fraction=area_fraction(main_stage.facts, 2.5))
    assert added_isolation(run) == {"lulua_chain0_iso5", "lulua_chain1_iso5"}
    capped = {(ISOLATED[name]["chain"], ISOLATED[name]["source"], ISOLATED[name]["sink"], "added-area cap reached")
              for name in ("lulua_chain0_iso3", "lulua_chain1_iso3", "lulua_chain2_iso4")}
    assert run.left() == LEFT | capped


def test_isolation_buffers_count_against_the_cap_before_hold_cells(main_stage, capsys):
    """With room for the five buffers and half of the smallest hold cell, the
    buffers are all made and the failing link into a3 is left at the cap."""
    fraction = area_fraction(main_stage.facts, len(ISOLATED), 0.5 * AREA["HB1xp67_ASAP7_75t_R"])
    run = main_stage.run(capsys, fraction=fraction)
    assert added_isolation(run) == set(ISOLATED)
    link = run.link("a3/SI")
    assert link["state"] == "failing" and link["reason"] == "added-area cap reached", link
    assert not [name for name in run.after.added if run.after.master(name) in cases.HOLD_CELLS]


# bad values


@pytest.mark.parametrize("text", [
    pytest.param("isolate_link_um = -1.0", id="negative"),
    pytest.param("isolate_link_um = -inf", id="minus-infinity"),
    pytest.param("isolate_link_um = nan", id="nan"),
    pytest.param('isolate_link_um = "20"', id="string"),
    pytest.param("isolate_link_um = true", id="boolean"),
    pytest.param("isolate_link_um = [20.0]", id="list"),
    pytest.param("isolate_links_um = 20.0", id="unknown-key"),
])
def test_bad_isolation_limit_is_bad_input(main_stage, capsys, tmp_path, text):
    """The limit is a float of at least 0, and an unknown key is an error."""
    ports = [chain[0] for chain in main_stage.chains], [chain[1] for chain in main_stage.chains]
    config = tmp_path / "bad.toml"
    config.write_text(cases.config_text(main_stage.facts["top"], *ports, main_stage.dont_touch,
                                        extra=f"\n[cts]\n{text}\n"))
    out = tmp_path / "out"
    code, err = run_cts(capsys, config, main_stage.paths["timed"], main_stage.paths["scandef"], out)
    assert code == 2, err
    lines = err.strip().splitlines()
    assert len(lines) == 1 and re.fullmatch(r"lulua-scan: error: \S.*?: \S.*", lines[0]), err
    assert text.split(" =")[0] in lines[0], err
    assert not (out / "result.odb").exists() and not (out / "result.v").exists()


# links that start at a port, a latch or a buffer, and a sink without a buffer

def test_scan_in_port_and_latch_sources_get_no_buffer(skip_stage, capsys):
    """A link from a scan-in port or a lockup latch is never isolated, even
    long and with a functional load on its net, and is listed as not from a
    scan element."""
    run = skip_stage.run(capsys)
    for point in (("d0", "SI"), ("e0", "SI")):
        cells, start = run.after.behind(point)
        assert not [cell for cell in cells if cell in run.after.added], (point, cells)
        assert run.after.net_of(point) == run.before.net_of(point)
    left = run.left()
    for sink in ("d0/SI", "e0/SI"):
        source = run.link(sink)["source"]
        assert (run.link(sink)["chain"], source, sink, "source is not a scan element") in left, left


def test_dont_touch_sink_without_link_buffer_is_listed(skip_stage, capsys):
    """The link into a dont-touch element that carries no link buffer, as
    another tool stitched it, keeps the element's pins and is listed."""
    run = skip_stage.run(capsys)
    assert run.after.instances["e1"]["pins"] == run.before.instances["e1"]["pins"]
    assert run.after.loads("e0_qn") == run.before.loads("e0_qn")
    assert ("chain0", "e0/QN", "e1/SI", "sink is dont-touch") in run.left(), run.left()


def test_link_that_starts_at_a_link_buffer_keeps_it(skip_stage, capsys):
    """A link whose first cell, a link buffer or an earlier isolation buffer,
    sits beside the source is short up to that cell: it gets no other buffer,
    is not listed, and its buffer keeps its master, place and nets."""
    run = skip_stage.run(capsys)
    for buffer, sink in (("lulua_chain1_link1", ("f1", "SI")), ("lulua_chain1_iso2", ("f3", "SI"))):
        cells, _ = run.after.behind(sink)
        assert cells == [buffer], (sink, cells)
        assert run.after.instances[buffer] == run.before.instances[buffer]
        assert not [item for item in run.left() if item[2] == label(sink)]


def test_taken_name_gets_a_number(skip_stage, capsys):
    """The link into f2 is link 2 of chain1, whose name the earlier buffer on
    link 3 already holds, so its buffer is <prefix>chain1_iso2_<n>. It is
    the only new buffer of the case."""
    run = skip_stage.run(capsys)
    buffers = run.new_buffers()
    assert len(buffers) == 1 and re.fullmatch(rf"{PREFIX}chain1_iso2_\d+", next(iter(buffers))), buffers
    name = next(iter(buffers))
    cells, start = run.after.behind(("f2", "SI"))
    assert cells == [name] and start == "f1_qn"
    assert run.isolation()["count"] == 1 and run.isolation()["buffers"][0]["name"] == name


# the stage on an OpenROAD database: replay, checks and legal placement

def flags_tcl():
    lines = ["set bterm [$block findBTerm so1]", "set old [$bterm getNet]", "$bterm disconnect",
             "$bterm connect [$block findNet b4_qn]", "if {$old != \"NULL\"} { odb::dbNet_destroy $old }"]
    lines += [f"[$block findNet {net}] setDoNotTouch 1" for net in cases.MAIN_FLAGGED_NETS]
    return "\n".join(lines + ["detailed_placement"])


@pytest.fixture(scope="module")
def main_database(tmp_path_factory):
    if shutil.which("openroad") is None:
        pytest.fail("openroad is not on PATH")
    folder = tmp_path_factory.mktemp("iso_db")
    facts = cases.main_facts()
    database, _ = h.build_database(facts, folder / "input", flags_tcl())
    paths = cases.write_case(folder / "case", facts, cases.main_chains(), cases.MAIN_DONT_TOUCH)
    out = folder / "cts"
    code = cli.main(["cts", "--config", str(paths["config"]), "--db", str(database), "--scandef",
                     str(paths["scandef"]), "--out", str(out)])
    assert code == 0

    # replay the change list in a fresh session, and write the input netlist
    script = folder / "replay.tcl"
    script.write_text("\n".join([f"read_db {database}", f"write_verilog {folder / 'base.v'}",
                                 f"source {out / 'changes.tcl'}", f"write_verilog {folder / 'replay.v'}", ""]))
    openroad.run_tcl(script, folder / "replay.log")
    return {"folder": folder, "database": database, "out": out, "config": paths["config"],
            "base": folder / "base.v", "replay": folder / "replay.v"}


def netlist_of(path):
    text = path.read_text()
    assigns = sorted(re.findall(r"assign\s+(\S+)\s*=\s*(\S+)\s*;", text))
    return h.verilog_instances(text), assigns


@pytest.mark.openroad
def test_database_stage_makes_the_same_buffers(main_database):
    instances, _ = netlist_of(main_database["out"] / "result.v")
    base, _ = netlist_of(main_database["base"])
    added = {name for name, (master, _) in instances.items() if master == BUFFER and name not in base}
    assert added == set(ISOLATED)
    for name, expected in ISOLATED.items():
        assert instances[name][1]["A"] == expected["net"], instances[name]


@pytest.mark.openroad
def test_change_list_replays_to_the_result(main_database):
    """changes.tcl replayed in a fresh session on the input gives the
    netlist that the stage wrote."""
    assert netlist_of(main_database["replay"]) == netlist_of(main_database["out"] / "result.v")


@pytest.mark.openroad
def test_result_passes_check_and_structure(main_database):
    folder, out, config = main_database["folder"], main_database["out"], main_database["config"]
    checked = h.lulua("check", "--config", config, "--netlist", out / "result.v", "--scandef", out / "scan.def",
                      cwd=folder)
    assert checked.returncode == 0, h.describe(checked)
    structure = h.lulua("check", "--structure", "--config", config, "--netlist", out / "result.v",
                        "--base", main_database["base"], cwd=folder)
    assert structure.returncode == 0, h.describe(structure)


@pytest.mark.openroad
def test_structure_fails_on_isolation_buffer_with_functional_load(main_database, tmp_path):
    """check --structure fails when an isolation buffer also drives a
    functional load: u_fa4 moved from the source net onto the buffer's
    output."""
    text = (main_database["out"] / "result.v").read_text()
    instances, _ = netlist_of(main_database["out"] / "result.v")
    output = instances["lulua_chain0_iso5"][1]["Y"]
    pattern = re.compile(r"(INVx1_ASAP7_75t_R\s+u_fa4\s*\(\s*\.A\()\s*a4_qn\s*(\))")
    assert len(pattern.findall(text)) == 1, "u_fa4 not found on a4_qn in result.v"
    edited = tmp_path / "edited.v"
    edited.write_text(pattern.sub(rf"\g<1>{output}\g<2>", text))
    structure = h.lulua("check", "--structure", "--config", main_database["config"], "--netlist", edited,
                        "--base", main_database["base"], cwd=main_database["folder"])
    assert structure.returncode == 1, h.describe(structure)
    assert re.search(r"lulua_chain0_iso5|u_fa4", structure.stdout + structure.stderr), h.describe(structure)


@pytest.mark.openroad
def test_database_buffers_are_legal_and_beside_their_source(main_database, tmp_path):
    script = tmp_path / "placement.tcl"
    script.write_text("read_db $::env(LULUA_INPUT_DB)\ncheck_placement -verbose\n")
    openroad.run_tcl(script, tmp_path / "placement.log", {"LULUA_INPUT_DB": main_database["out"] / "result.odb"})
    before = from_design_json(openroad.dump_design(main_database["database"], tmp_path / "before.json"))
    after = from_design_json(openroad.dump_design(main_database["out"] / "result.odb", tmp_path / "after.json"))
    for name, expected in ISOLATED.items():
        driver = before.instances[expected["driver"]]
        (x, y), width = driver.location, driver.size[0]
        location = after.instances[name].location
        assert x + width - 0.06 <= location[0] <= x + width + 1.5 and abs(location[1] - y) <= 0.28, \
            f"{name} at {location}, {expected['driver']} at {(x, y)}"


# the route stage on a routed block with an isolation buffer

@pytest.fixture(scope="module")
def routed(tmp_path_factory):
    if shutil.which("openroad") is None:
        pytest.fail("openroad is not on PATH")
    folder = tmp_path_factory.mktemp("iso_route")
    paths = cases.build_route_case(folder / "case")
    out = folder / "route"
    result = h.lulua("route", "--config", paths["route.toml"], "--db", paths["routed.odb"], "--scandef",
                     paths["input.def"], "--out", out, cwd=folder, timeout=1200)
    h.assert_ok(result)
    return paths, out


@pytest.mark.openroad
def test_route_puts_hold_cells_behind_the_isolation_buffer(routed, tmp_path):
    """The route stage takes <prefix><chain>_iso<k> for a link buffer. The
    failing link into r1 gets its hold cells between the buffer's output and
    the net that holds r1/SI, beside the buffer, and none between the buffer
    and its source. The buffer keeps its master and place, and the result
    passes check and check --structure."""
    paths, out = routed
    buffer = "lulua_chain0_iso1"
    report = json.loads((out / "report.json").read_text())
    link = next(item for item in report["links"] if item["sink"] == "r1/SI")
    assert link["state"] == "fixed", link
    before, _ = netlist_of(paths["input.v"])
    after, _ = netlist_of(out / "result.v")
    assert after[buffer] == (before[buffer][0], {"A": "r0_qn", "Y": after[buffer][1]["Y"]})
    assert after["r1"][1]["SI"] == before["r1"][1]["SI"] == "lulua_chain0_iso1_y"
    assert {(name, pin) for name, (_, pins) in after.items() for pin, net in pins.items() if net == "r0_qn"} == \
        {("r0", "QN"), (buffer, "A"), ("out0", "A")}

    # follow the string from the buffer's output to the sink's net
    string, net = [], after[buffer][1]["Y"]
    while net != "lulua_chain0_iso1_y":
        loads = [(name, pin) for name, (_, pins) in after.items() for pin, other in pins.items()
                 if other == net and pin == "A"]
        assert len(loads) == 1 and loads[0][0] not in before, f"net {net} feeds {loads}"
        string.append(loads[0][0])
        net = after[loads[0][0]][1]["Y"]
        assert len(string) < 10, string
    assert string and all(after[name][0] in cases.HOLD_CELLS for name in string), string

    facts = from_design_json(openroad.dump_design(out / "result.odb", tmp_path / "result.json"))
    placed = from_design_json(openroad.dump_design(paths["routed.odb"], tmp_path / "input.json"))
    assert facts.instances[buffer].location == placed.instances[buffer].location

    def centre(name):
        item = facts.instances[name]
        return item.location[0] + item.size[0] / 2, item.location[1] + item.size[1] / 2

    for name in string:
        (x, y), (bx, by), (sx, sy) = centre(name), centre(buffer), centre("r1")
        assert abs(x - bx) + abs(y - by) < abs(x - sx) + abs(y - sy), f"{name} is nearer r1 than {buffer}"

    folder = paths["route.toml"].parent
    checked = h.lulua("check", "--config", paths["route.toml"], "--netlist", out / "result.v", "--scandef",
                      out / "scan.def", cwd=folder)
    assert checked.returncode == 0, h.describe(checked)
    structure = h.lulua("check", "--structure", "--config", paths["route.toml"], "--netlist", out / "result.v",
                        "--base", paths["input.v"], cwd=folder)
    assert structure.returncode == 0, h.describe(structure)
