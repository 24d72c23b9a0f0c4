import copy
from types import SimpleNamespace

import pytest

from lulua_scan import liberty, route

ORDER = ["_R", "_L", "_SL"]
HOLD_TARGET_PS = 5.0

CELLS = {
    "INVx1_ASAP7_75t": """pin (A) { direction : input; }
    pin (Y) { direction : output; function : "!A"; }""",
    "BUFx2_ASAP7_75t": """pin (A) { direction : input; }
    pin (Y) { direction : output; function : "A"; }""",
    "NAND2xp5_ASAP7_75t": """pin (A) { direction : input; }
    pin (B) { direction : input; }
    pin (Y) { direction : output; function : "!(A * B)"; }""",
    "DFFHQNx1_ASAP7_75t": """pin (CLK) { direction : input; clock : true; }
    pin (D) { direction : input; }
    pin (QN) { direction : output; function : "IQN"; }
    ff (IQ, IQN) { clocked_on : "CLK"; next_state : "D"; }""",
    "DHLx1_ASAP7_75t": """pin (CLK) { direction : input; clock : true; }
    pin (D) { direction : input; }
    pin (Q) { direction : output; function : "IQ"; }
    latch (IQ, IQN) { enable : "CLK"; data_in : "D"; }""",
    "ICGx1_ASAP7_75t": """clock_gating_integrated_cell : "latch_posedge";
    pin (CLK) { direction : input; clock : true; clock_gate_clock_pin : true; }
    pin (ENA) { direction : input; clock_gate_enable_pin : true; }
    pin (GCLK) { direction : output; clock_gate_out_pin : true; }""",
    "TIEHIx1_ASAP7_75t": """pin (H) { direction : output; function : "1"; }""",
    "SRAM64x32_ASAP7_75t": """is_macro_cell : true;
    pin (CLK) { direction : input; clock : true; }
    pin (D) { direction : input; }
    pin (Q) { direction : output; }""",
}

# no low-vt flavor of this one, so its super-low flavor has no slower step
GAPPED = "XOR2xp5_ASAP7_75t"
GAPPED_CELL = """pin (A) { direction : input; }
    pin (B) { direction : input; }
    pin (Y) { direction : output; function : "A ^ B"; }"""

INV = "INVx1_ASAP7_75t"
BUF = "BUFx2_ASAP7_75t"
NAND = "NAND2xp5_ASAP7_75t"
DFF = "DFFHQNx1_ASAP7_75t"
LATCH = "DHLx1_ASAP7_75t"
ICG = "ICGx1_ASAP7_75t"
TIE = "TIEHIx1_ASAP7_75t"
SRAM = "SRAM64x32_ASAP7_75t"

ESCAPED_FLOP = "u_a.g\\[2\\].r\\[1\\]$_DFF_P_"
TIMER_FLOP = "u_a.g[2].r[1]$_DFF_P_"
ESCAPED_MUX = "u_a.mux\\[3\\]"
TIMER_MUX = "u_a.mux[3]"


def library_text():
    cells = []
    for stem, body in CELLS.items():
        for suffix in ORDER:
            cells.append(f"  cell ({stem}{suffix}) {{\n    area : 0.1;\n    {body}\n  }}\n")
    for suffix in ("_R", "_SL"):
        cells.append(f"  cell ({GAPPED}{suffix}) {{\n    area : 0.1;\n    {GAPPED_CELL}\n  }}\n")
    return "library (flavors) {\n" + "".join(cells) + "}\n"


@pytest.fixture(scope="module")
def library():
    return liberty.Library([liberty.parse(library_text())])


def fast(endpoints, paths):
    return {"functional_fast": {"endpoints": dict(endpoints), "paths": dict(paths)}}


def clocked(*pins):
    return [*pins, "ckbuf/Y", "ckbuf/A", "clk_core"]


def swap_names(swaps):
    return [swap[0] for swap in swaps]


def count(value):
    return value if isinstance(value, int) else len(value)


# flavor steps

def test_each_master_steps_to_the_flavor_before_its_own(library):
    slower = route.slower_masters(library, ORDER)
    for stem in (INV, BUF, NAND, DFF, LATCH):
        assert slower.get(stem + "_SL") == stem + "_L"
        assert slower.get(stem + "_L") == stem + "_R"


def test_slowest_flavor_has_no_slower_step(library):
    slower = route.slower_masters(library, ORDER)
    assert not [master for master in slower if master.endswith("_R")]


def test_missing_next_flavor_is_not_skipped_over(library):
    slower = route.slower_masters(library, ORDER)
    assert GAPPED + "_SL" not in slower
    assert GAPPED + "_R" not in slower


def test_macros_clock_gates_and_tie_cells_have_no_slower_step(library):
    slower = route.slower_masters(library, ORDER)
    for stem in (SRAM, ICG, TIE):
        assert stem + "_SL" not in slower
        assert stem + "_L" not in slower


# data part of a hold path

def test_path_cells_start_at_the_launching_register(library):
    masters = {"cap": DFF + "_R", "g2": NAND + "_L", "g1": INV + "_L", "launch": DFF + "_L", "ckbuf": BUF + "_L"}
    path = clocked("cap/D", "g2/Y", "g2/B", "g1/Y", "g1/A", "launch/QN", "launch/CLK")
    cells = route.hold_path_cells(path, masters, library)
    assert [name for name in cells if name != "cap"] == ["launch", "g1", "g2"]


def test_path_cells_leave_out_the_clock_path(library):
    masters = {"cap": DFF + "_R", "g1": INV + "_L", "launch": DFF + "_L", "icg": ICG + "_L",
               "ckbuf": BUF + "_L", "ckinv": INV + "_L"}
    path = ["cap/D", "g1/Y", "g1/A", "launch/QN", "launch/CLK", "icg/GCLK", "icg/CLK",
            "ckinv/Y", "ckinv/A", "ckbuf/Y", "ckbuf/A", "clk_core"]
    cells = route.hold_path_cells(path, masters, library)
    assert not {"icg", "ckbuf", "ckinv"} & set(cells)
    assert [name for name in cells if name != "cap"] == ["launch", "g1"]


def test_path_cells_stop_at_a_latch(library):
    masters = {"cap": DFF + "_R", "g1": BUF + "_L", "hold": LATCH + "_L", "ckbuf": BUF + "_L"}
    path = clocked("cap/D", "g1/Y", "g1/A", "hold/Q", "hold/CLK")
    cells = route.hold_path_cells(path, masters, library)
    assert [name for name in cells if name != "cap"] == ["hold", "g1"]


def test_path_cells_of_a_port_launched_path(library):
    masters = {"cap": DFF + "_R", "g2": NAND + "_L", "g1": INV + "_L"}
    path = ["cap/D", "g2/Y", "g2/A", "g1/Y", "g1/A", "din[3]"]
    cells = route.hold_path_cells(path, masters, library)
    assert [name for name in cells if name != "cap"] == ["g1", "g2"]


def test_path_cells_come_back_by_their_database_names(library):
    masters = {"cap": DFF + "_R", ESCAPED_MUX: INV + "_L", ESCAPED_FLOP: DFF + "_L", "ckbuf": BUF + "_L"}
    path = clocked("cap/D", f"{TIMER_MUX}/Y", f"{TIMER_MUX}/A", f"{TIMER_FLOP}/QN", f"{TIMER_FLOP}/CLK")
    cells = route.hold_path_cells(path, masters, library)
    assert [name for name in cells if name != "cap"] == [ESCAPED_FLOP, ESCAPED_MUX]


# choice of the swapped cell

def choose(library, masters, endpoints, paths, frozen=()):
    slower = route.slower_masters(library, ORDER)
    return route.hold_swaps(fast(endpoints, paths), masters, library, slower, set(frozen))


def test_launching_register_is_tried_first(library):
    masters = {"cap": DFF + "_L", "g1": INV + "_L", "launch": DFF + "_L", "ckbuf": BUF + "_L"}
    path = clocked("cap/D", "g1/Y", "g1/A", "launch/QN", "launch/CLK")
    swaps = choose(library, masters, {"cap/D": -2.0}, {"cap/D": path})
    assert [tuple(swap) for swap in swaps] == [("launch", DFF + "_L", DFF + "_R", "cap/D")]


def test_cell_after_the_register_when_the_register_is_slowest(library):
    masters = {"cap": DFF + "_L", "g2": NAND + "_SL", "g1": INV + "_SL", "launch": DFF + "_R", "ckbuf": BUF + "_L"}
    path = clocked("cap/D", "g2/Y", "g2/A", "g1/Y", "g1/A", "launch/QN", "launch/CLK")
    swaps = choose(library, masters, {"cap/D": -2.0}, {"cap/D": path})
    assert [tuple(swap) for swap in swaps] == [("g1", INV + "_SL", INV + "_L", "cap/D")]


def test_frozen_cells_are_passed_over(library):
    masters = {"cap": DFF + "_L", "g2": NAND + "_L", "lulua_route_hold0": BUF + "_L", "launch": DFF + "_L",
               "ckbuf": BUF + "_L"}
    path = clocked("cap/D", "g2/Y", "g2/A", "lulua_route_hold0/Y", "lulua_route_hold0/A", "launch/QN", "launch/CLK")
    swaps = choose(library, masters, {"cap/D": -2.0}, {"cap/D": path}, frozen={"launch", "lulua_route_hold0"})
    assert [tuple(swap) for swap in swaps] == [("g2", NAND + "_L", NAND + "_R", "cap/D")]


def test_endpoint_instance_is_not_swapped(library):
    masters = {"cap": DFF + "_L", "g1": INV + "_R", "launch": DFF + "_R", "ckbuf": BUF + "_L"}
    path = clocked("cap/D", "g1/Y", "g1/A", "launch/QN", "launch/CLK")
    assert choose(library, masters, {"cap/D": -2.0}, {"cap/D": path}) == []


def test_register_that_feeds_itself_swaps_the_cell_between(library):
    masters = {"toggle": DFF + "_L", "g1": INV + "_L", "ckbuf": BUF + "_L"}
    path = clocked("toggle/D", "g1/Y", "g1/A", "toggle/QN", "toggle/CLK")
    swaps = choose(library, masters, {"toggle/D": -2.0}, {"toggle/D": path})
    assert [tuple(swap) for swap in swaps] == [("g1", INV + "_L", INV + "_R", "toggle/D")]


def test_clock_path_is_never_swapped(library):
    masters = {"cap": DFF + "_L", "g1": INV + "_R", "launch": DFF + "_R", "icg": ICG + "_L",
               "ckbuf": BUF + "_L", "ckinv": INV + "_SL"}
    path = ["cap/D", "g1/Y", "g1/A", "launch/QN", "launch/CLK", "icg/GCLK", "icg/CLK",
            "ckinv/Y", "ckinv/A", "ckbuf/Y", "ckbuf/A", "clk_core"]
    assert choose(library, masters, {"cap/D": -2.0}, {"cap/D": path}) == []


def test_port_launched_path_swaps_its_first_cell(library):
    masters = {"cap": DFF + "_L", "g2": NAND + "_L", "g1": BUF + "_L"}
    path = ["cap/D", "g2/Y", "g2/A", "g1/Y", "g1/A", "din[3]"]
    swaps = choose(library, masters, {"cap/D": -2.0}, {"cap/D": path})
    assert [tuple(swap) for swap in swaps] == [("g1", BUF + "_L", BUF + "_R", "cap/D")]


def test_macro_launch_is_passed_over(library):
    masters = {"cap": DFF + "_L", "g1": INV + "_L", "sram": SRAM + "_L"}
    path = ["cap/D", "g1/Y", "g1/A", "sram/Q", "sram/CLK", "clk_core"]
    swaps = choose(library, masters, {"cap/D": -2.0}, {"cap/D": path})
    assert [tuple(swap) for swap in swaps] == [("g1", INV + "_L", INV + "_R", "cap/D")]


def test_sram_write_data_endpoint_swaps_its_launching_register(library):
    masters = {"sram": SRAM + "_L", "g1": BUF + "_L", "launch": DFF + "_L", "ckbuf": BUF + "_L"}
    path = clocked("sram/D", "g1/Y", "g1/A", "launch/QN", "launch/CLK")
    swaps = choose(library, masters, {"sram/D": -3.8}, {"sram/D": path})
    assert [tuple(swap) for swap in swaps] == [("launch", DFF + "_L", DFF + "_R", "sram/D")]


def test_clock_gate_as_data_is_passed_over(library):
    masters = {"cap": DFF + "_L", "g1": INV + "_L", "icg": ICG + "_L"}
    path = ["cap/D", "g1/Y", "g1/A", "icg/GCLK", "icg/CLK", "clk_core"]
    swaps = choose(library, masters, {"cap/D": -2.0}, {"cap/D": path})
    assert [tuple(swap) for swap in swaps] == [("g1", INV + "_L", INV + "_R", "cap/D")]


def test_cell_with_no_next_flavor_is_passed_over(library):
    masters = {"cap": DFF + "_L", "g2": INV + "_L", "g1": GAPPED + "_SL", "launch": DFF + "_R", "ckbuf": BUF + "_L"}
    path = clocked("cap/D", "g2/Y", "g2/A", "g1/Y", "g1/A", "launch/QN", "launch/CLK")
    swaps = choose(library, masters, {"cap/D": -2.0}, {"cap/D": path})
    assert [tuple(swap) for swap in swaps] == [("g2", INV + "_L", INV + "_R", "cap/D")]


def test_each_endpoint_gives_one_swap(library):
    masters = {"cap": DFF + "_L", "g2": NAND + "_L", "g1": INV + "_L", "launch": DFF + "_L", "ckbuf": BUF + "_L"}
    path = clocked("cap/D", "g2/Y", "g2/A", "g1/Y", "g1/A", "launch/QN", "launch/CLK")
    swaps = choose(library, masters, {"cap/D": -9.0}, {"cap/D": path})
    assert len(swaps) == 1


def test_shared_register_is_swapped_once(library):
    masters = {"cap0": DFF + "_L", "cap1": DFF + "_L", "g0": INV + "_L", "g1": INV + "_L",
               "launch": DFF + "_L", "ckbuf": BUF + "_L"}
    paths = {"cap0/D": clocked("cap0/D", "g0/Y", "g0/A", "launch/QN", "launch/CLK"),
             "cap1/D": clocked("cap1/D", "g1/Y", "g1/A", "launch/QN", "launch/CLK")}
    swaps = choose(library, masters, {"cap0/D": -2.0, "cap1/D": -1.0}, paths)
    names = swap_names(swaps)
    assert names.count("launch") == 1
    assert len(names) == len(set(names))
    assert len(swaps) <= 2
    assert all(swap[3] in paths for swap in swaps)
    assert len({swap[3] for swap in swaps}) == len(swaps)


def test_passing_and_untimed_endpoints_give_nothing(library):
    masters = {"cap0": DFF + "_L", "cap1": DFF + "_L", "cap2": DFF + "_L", "g1": INV + "_L",
               "launch": DFF + "_L", "ckbuf": BUF + "_L"}
    paths = {name: clocked(name, "g1/Y", "g1/A", "launch/QN", "launch/CLK") for name in ("cap0/D", "cap1/D", "cap2/D")}
    endpoints = {"cap0/D": 0.0, "cap1/D": 3.5, "cap2/D": None}
    assert choose(library, masters, endpoints, paths) == []


def test_shift_endpoints_are_not_worked(library):
    masters = {"cap": DFF + "_L", "g1": INV + "_L", "launch": DFF + "_L", "ckbuf": BUF + "_L"}
    path = clocked("cap/SI", "g1/Y", "g1/A", "launch/QN", "launch/CLK")
    timing = fast({"cap/D": 4.0}, {"cap/D": clocked("cap/D", "launch/QN", "launch/CLK")})
    timing["shift_fast"] = {"endpoints": {"cap/SI": -6.0}, "paths": {"cap/SI": path}}
    slower = route.slower_masters(library, ORDER)
    assert route.hold_swaps(timing, masters, library, slower, set()) == []


def test_escaped_register_is_swapped_by_its_database_name(library):
    masters = {"cap": DFF + "_L", ESCAPED_MUX: INV + "_L", ESCAPED_FLOP: DFF + "_L", "ckbuf": BUF + "_L"}
    path = clocked("cap/D", f"{TIMER_MUX}/Y", f"{TIMER_MUX}/A", f"{TIMER_FLOP}/QN", f"{TIMER_FLOP}/CLK")
    swaps = choose(library, masters, {"cap/D": -2.0}, {"cap/D": path})
    assert [tuple(swap) for swap in swaps] == [(ESCAPED_FLOP, DFF + "_L", DFF + "_R", "cap/D")]


def test_escaped_frozen_register_is_passed_over(library):
    masters = {"cap": DFF + "_L", ESCAPED_MUX: INV + "_L", ESCAPED_FLOP: DFF + "_L", "ckbuf": BUF + "_L"}
    path = clocked("cap/D", f"{TIMER_MUX}/Y", f"{TIMER_MUX}/A", f"{TIMER_FLOP}/QN", f"{TIMER_FLOP}/CLK")
    swaps = choose(library, masters, {"cap/D": -2.0}, {"cap/D": path}, frozen={ESCAPED_FLOP})
    assert [tuple(swap) for swap in swaps] == [(ESCAPED_MUX, INV + "_L", INV + "_R", "cap/D")]


# swaps timed and kept or undone

class Bench:
    """Stands in for the replay and the four timing sessions. Each failing
    endpoint c<i>/D is launched by l<i>, whose swap lifts it by 3 ps unless a
    test says otherwise."""

    def __init__(self, tmp_path, launches=("l1", "l2")):
        self.folder = tmp_path / "round1"
        self.out = tmp_path / "hold"
        self.db = tmp_path / "recovered.odb"
        self.launches = list(launches)
        self.masters = {"ckbuf": BUF + "_L"}
        endpoints, paths = {}, {}
        for index, launch in enumerate(self.launches, 1):
            timer = launch.replace("\\", "")
            self.masters[launch] = DFF + "_L"
            self.masters[f"c{index}"] = DFF + "_R"
            endpoints[f"c{index}/D"] = -2.0 + 0.5 * (index - 1)
            paths[f"c{index}/D"] = clocked(f"c{index}/D", f"{timer}/QN", f"{timer}/CLK")
        self.masters.update({"c9": DFF + "_R", "k9": DFF + "_R"})
        endpoints["c9/D"] = 5.0
        paths["c9/D"] = clocked("c9/D", "k9/QN", "k9/CLK")
        self.before = {
            "functional_fast": {"endpoints": endpoints, "paths": paths},
            "functional_slow": {"endpoints": {"c1/D": 100.0, "c9/D": 80.0}, "paths": {},
                                "groups": {"clk_core": 50.0, "path delay": 20.0}},
            "shift_fast": {"endpoints": {"c1/SI": 10.0, "c9/SI": 12.0}, "paths": {}},
            "shift_slow": {"endpoints": {"c1/SI": 200.0, "c9/SI": 150.0}, "paths": {}},
        }
        self.reference = {"clk_core": 40.0}
        self.applied = []
        self.timed = []
        self.results = {}
        self.edit = None

    def effect(self, swapped):
        after = copy.deepcopy(self.before)
        for index, launch in enumerate(self.launches, 1):
            if launch in swapped:
                after["functional_fast"]["endpoints"][f"c{index}/D"] += 3.0
        if self.edit:
            self.edit(after, swapped)
        return after

    def apply(self, db, swaps, folder):
        self.applied.append((db, [tuple(swap[:3]) for swap in swaps]))
        odb = self.out / f"applied{len(self.applied)}.odb"
        self.results[odb] = {swap[0] for swap in swaps}
        return odb

    def time(self, db, config, libraries, spefs, requests, folder, path_limits):
        self.timed.append(db)
        return self.effect(self.results[db])

    def run(self, library, monkeypatch, frozen=()):
        monkeypatch.setattr(route, "_apply_swaps", self.apply)
        monkeypatch.setattr(route, "time_sessions", self.time)
        config = SimpleNamespace(vt_order=list(ORDER), hold_target_ps=HOLD_TARGET_PS, prefix="lulua_")
        return route.recover_hold(self.db, self.before, self.folder, self.reference, config,
                                  {"fast": library, "slow": library}, {}, {}, set(frozen), self.masters, self.out)


def test_swaps_that_fail_nothing_are_kept(library, tmp_path, monkeypatch):
    bench = Bench(tmp_path)
    result = bench.run(library, monkeypatch)

    assert sorted(result.swaps) == [("l1", DFF + "_L", DFF + "_R"), ("l2", DFF + "_L", DFF + "_R")]
    assert bench.applied and all(db == bench.db for db, _ in bench.applied)
    assert all(db in bench.results for db in bench.timed)
    assert bench.results[result.odb] == {"l1", "l2"}
    assert result.timing["functional_fast"]["endpoints"]["c1/D"] == 1.0

    record = result.record
    assert count(record["endpoints_before"]) == 2
    assert count(record["endpoints_after"]) == 0
    assert record["worst_before_ps"] == -2.0
    assert record["worst_after_ps"] == 1.0
    assert count(record["swaps"]) == 2
    assert count(record["undone"]) == 0
    cells = sorted(record["cells"], key=lambda item: item["instance"])
    assert cells == [
        {"instance": "l1", "from": DFF + "_L", "to": DFF + "_R", "endpoint": "c1/D", "before_ps": -2.0, "after_ps": 1.0},
        {"instance": "l2", "from": DFF + "_L", "to": DFF + "_R", "endpoint": "c2/D", "before_ps": -1.5, "after_ps": 1.5},
    ]


def test_nothing_failing_gives_no_swap(library, tmp_path, monkeypatch):
    bench = Bench(tmp_path)
    for name in ("c1/D", "c2/D"):
        bench.before["functional_fast"]["endpoints"][name] = 0.0
    result = bench.run(library, monkeypatch)
    assert result.swaps == []
    assert count(result.record["endpoints_before"]) == 0
    assert count(result.record["swaps"]) == 0


def test_escaped_register_swap_carries_the_database_name(library, tmp_path, monkeypatch):
    bench = Bench(tmp_path, launches=(ESCAPED_FLOP, "l2"))
    result = bench.run(library, monkeypatch)
    assert sorted(result.swaps) == sorted([(ESCAPED_FLOP, DFF + "_L", DFF + "_R"), ("l2", DFF + "_L", DFF + "_R")])
    assert {ESCAPED_FLOP, "l2"} == {item["instance"] for item in result.record["cells"]}


# setup floors at the slow corner

@pytest.mark.parametrize("reference, before, after, kept", [
    ({"clk_core": 40.0}, 50.0, 43.0, True),
    ({"clk_core": 40.0}, 50.0, 42.0, True),
    ({"clk_core": 40.0}, 50.0, 41.5, False),
    ({"clk_core": 40.0}, 38.0, 38.0, True),
    ({"clk_core": 40.0}, 38.0, 37.5, False),
    ({}, 20.0, 0.5, True),
    ({}, 20.0, 0.0, True),
    ({}, 20.0, -0.5, False),
    ({}, -4.0, -3.9, True),
    ({}, -4.0, -4.5, False),
], ids=["named-above-target", "named-at-target", "named-below-target", "named-short-held", "named-short-worse",
        "unnamed-positive", "unnamed-at-zero", "unnamed-negative", "unnamed-failing-held", "unnamed-failing-worse"])
def test_setup_group_floor(library, tmp_path, monkeypatch, reference, before, after, kept):
    bench = Bench(tmp_path)
    bench.reference = reference
    bench.before["functional_slow"]["groups"]["clk_core"] = before

    def edit(timing, swapped):
        if swapped:
            timing["functional_slow"]["groups"]["clk_core"] = after

    bench.edit = edit
    result = bench.run(library, monkeypatch)
    if kept:
        assert len(result.swaps) == 2
        assert count(result.record["undone"]) == 0
    else:
        assert result.swaps == []
        assert count(result.record["swaps"]) == 0
        assert count(result.record["undone"]) == 2


@pytest.mark.parametrize("session, endpoint, before, after, kept", [
    ("functional_slow", "c1/D", 0.5, -0.7, False),
    ("functional_slow", "c1/D", -0.5, -1.2, True),
    ("functional_slow", "c1/D", -1.0, -2.0, True),
    ("functional_slow", "c1/D", 3.0, 0.2, True),
    ("shift_slow", "c1/SI", 2.0, -1.5, False),
    ("shift_slow", "c1/SI", -0.25, -0.75, True),
], ids=["functional-new-failure", "functional-within-1ps", "functional-exactly-1ps", "functional-still-passing",
        "shift-new-failure", "shift-within-1ps"])
def test_slow_corner_endpoint_worse_by_more_than_1ps(library, tmp_path, monkeypatch, session, endpoint, before,
                                                     after, kept):
    bench = Bench(tmp_path)
    bench.before[session]["endpoints"][endpoint] = before

    def edit(timing, swapped):
        if swapped:
            timing[session]["endpoints"][endpoint] = after

    bench.edit = edit
    result = bench.run(library, monkeypatch)
    if kept:
        assert len(result.swaps) == 2
    else:
        assert result.swaps == []
        assert count(result.record["undone"]) == 2


# hold at the fast corner after the swaps

def test_hold_failure_undoes_the_swaps_on_its_path(library, tmp_path, monkeypatch):
    bench = Bench(tmp_path)

    def edit(timing, swapped):
        if "l1" in swapped:
            timing["functional_fast"]["endpoints"]["c1/D"] = -5.0

    bench.edit = edit
    result = bench.run(library, monkeypatch)
    assert result.swaps == [("l2", DFF + "_L", DFF + "_R")]
    assert count(result.record["swaps"]) == 1
    assert count(result.record["undone"]) == 1
    assert result.record["cells"] == [
        {"instance": "l2", "from": DFF + "_L", "to": DFF + "_R", "endpoint": "c2/D", "before_ps": -1.5, "after_ps": 1.5}]
    assert count(result.record["endpoints_after"]) == 1
    assert result.record["worst_after_ps"] == -2.0


def test_hold_failure_on_another_endpoint_undoes_the_swaps_on_that_path(library, tmp_path, monkeypatch):
    bench = Bench(tmp_path)

    def edit(timing, swapped):
        if "l2" in swapped:
            timing["functional_fast"]["endpoints"]["c9/D"] = -3.0
            timing["functional_fast"]["paths"]["c9/D"] = clocked("c9/D", "l2/QN", "l2/CLK")

    bench.edit = edit
    result = bench.run(library, monkeypatch)
    assert result.swaps == [("l1", DFF + "_L", DFF + "_R")]
    assert count(result.record["undone"]) == 1


def test_hold_failure_undo_matches_escaped_names(library, tmp_path, monkeypatch):
    bench = Bench(tmp_path, launches=(ESCAPED_FLOP, "l2"))

    def edit(timing, swapped):
        if ESCAPED_FLOP in swapped:
            timing["functional_fast"]["endpoints"]["c1/D"] = -5.0

    bench.edit = edit
    result = bench.run(library, monkeypatch)
    assert result.swaps == [("l2", DFF + "_L", DFF + "_R")]
    assert count(result.record["undone"]) == 1


def test_hold_within_1ps_or_above_0_is_no_failure(library, tmp_path, monkeypatch):
    bench = Bench(tmp_path)

    def edit(timing, swapped):
        if swapped:
            timing["functional_fast"]["endpoints"]["c1/D"] = -3.0
            timing["functional_fast"]["endpoints"]["c9/D"] = 0.5

    bench.edit = edit
    result = bench.run(library, monkeypatch)
    assert len(result.swaps) == 2
    assert count(result.record["undone"]) == 0


def test_scan_hold_failure_undoes_every_swap(library, tmp_path, monkeypatch):
    bench = Bench(tmp_path)

    def edit(timing, swapped):
        if "l2" in swapped:
            timing["shift_fast"]["endpoints"]["c1/SI"] = 3.0

    bench.edit = edit
    result = bench.run(library, monkeypatch)
    assert result.swaps == []
    assert count(result.record["undone"]) == 2


def test_scan_endpoint_below_target_within_1ps_is_no_failure(library, tmp_path, monkeypatch):
    bench = Bench(tmp_path)
    bench.before["shift_fast"]["endpoints"]["c1/SI"] = 4.5

    def edit(timing, swapped):
        if swapped:
            timing["shift_fast"]["endpoints"]["c1/SI"] = 4.0
            timing["shift_fast"]["endpoints"]["c9/SI"] = 6.0

    bench.edit = edit
    result = bench.run(library, monkeypatch)
    assert len(result.swaps) == 2
    assert count(result.record["undone"]) == 0


def test_failure_after_a_second_undo_drops_every_swap(library, tmp_path, monkeypatch):
    bench = Bench(tmp_path, launches=("l1", "l2", "l3"))

    def edit(timing, swapped):
        for index, launch in enumerate(bench.launches, 1):
            if launch in swapped:
                timing["functional_fast"]["endpoints"][f"c{index}/D"] = -6.0
                return

    bench.edit = edit
    result = bench.run(library, monkeypatch)
    assert len(bench.timed) >= 2
    assert result.swaps == []
    assert count(result.record["swaps"]) == 0
    assert count(result.record["undone"]) == 3
    assert result.record["cells"] == []
