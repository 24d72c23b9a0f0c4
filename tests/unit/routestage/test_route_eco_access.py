import json
import shutil
import sys
from types import SimpleNamespace

import pytest

from lulua_scan import openroad, route

from routestage_cases import CASES

sys.path.insert(0, str(CASES))
from make_routed import build  # noqa: E402

pytestmark = pytest.mark.openroad

CONFIG = SimpleNamespace(filler=["FILLER*_ASAP7_75t_*", "DECAP*_ASAP7_75t_*"], signal_layers="M2-M7",
                         clock_layers="M4-M7", layer_adjustment=0.25, route_threads=2)

# every instance with its place, pin access class and nets, and the guides,
# wire size and ports of every net
DUMP = r"""proc quoted { text } {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}
read_db $::env(LULUA_INPUT_DB)
set block [ord::get_db_block]
set channel [open $::env(LULUA_OUTPUT_JSON) w]
set items {}
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  set pins {}
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] != "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND} } {
      lappend pins "[quoted [[$iterm getMTerm] getName]]: [quoted [[$iterm getNet] getName]]"
    }
  }
  set master [$inst getMaster]
  lappend items "[quoted [$inst getName]]: {\"master\": [quoted [$master getName]],\
 \"orient\": \"[$inst getOrient]\", \"x\": $x, \"y\": $y, \"width\": [$master getWidth],\
 \"access\": [$inst getPinAccessIdx], \"pins\": {[join $pins {, }]}}"
}
set nets {}
foreach net [$block getNets] {
  set wire [$net getWire]
  set size [expr {$wire == "NULL" ? 0 : [$wire length]}]
  lappend nets "[quoted [$net getName]]: \[[llength [$net getGuides]], $size, [llength [$net getBTerms]]\]"
}
puts $channel "{\"insts\": {[join $items {, }]}, \"nets\": {[join $nets {, }]}}"
close $channel
"""


def dump(db, folder):
    script = folder / "dump.tcl"
    script.write_text(DUMP)
    out = folder / f"{db.stem}.json"
    openroad.run_tcl(script, folder / f"{db.stem}_dump.log", {"LULUA_INPUT_DB": db.resolve(), "LULUA_OUTPUT_JSON": out})
    return json.loads(out.read_text())


@pytest.fixture(scope="module")
def routed(tmp_path_factory):
    if shutil.which("openroad") is None:
        pytest.fail("openroad is not on PATH")
    folder = tmp_path_factory.mktemp("access")
    db, _ = build(folder)
    return db, dump(db, folder)


def free_site(design, peer):
    """A place in the peer's row, a whole number of 108 nm steps away so that
    its offsets to the M1 and M2 tracks are the peer's, covered by fillers only."""
    insts = design["insts"]
    width = insts[peer]["width"]
    row = sorted((item["x"], item["x"] + item["width"], item["master"].startswith(("FILLER", "DECAP")))
                 for item in insts.values() if item["y"] == insts[peer]["y"])
    for step in range(1, 200):
        for direction in (1, -1):
            left = insts[peer]["x"] + direction * 108 * step
            right = left + width
            covered = [(a, b, filler) for a, b, filler in row if a < right and b > left]
            if covered and all(filler for _, _, filler in covered) and covered[0][0] <= left \
                    and max(b for _, b, _ in covered) >= right:
                return left
    pytest.fail(f"no free place beside {peer}")


def change_list(master, name, orient, x, y, pin, net):
    return (f"set db [ord::get_db]\nset block [ord::get_db_block]\n\n"
            f"odb::dbInst_create $block [$db findMaster {{{master}}}] {{{name}}}\n"
            f"[$block findInst {{{name}}}] setOrient {orient}\n"
            f"[$block findInst {{{name}}}] setLocation {x} {y}\n"
            f"[$block findInst {{{name}}}] setPlacementStatus PLACED\n\n"
            f"[[$block findInst {{{name}}}] findITerm {{{pin}}}] connect [$block findNet {{{net}}}]\n")


def inner_flop(design):
    """A shift register stage whose output net reaches no port, so that a
    reroute of that net stays inside its window."""
    for index in range(16):
        name = f"u_shift.stage\\[{index}\\]"
        item = design["insts"].get(name)
        if item and design["nets"][item["pins"]["QN"]][2] == 0:
            return name
    pytest.fail("no shift register stage drives an inner net")


def eco(routed, tmp_path, master, pin):
    db, design = routed
    peer = inner_flop(design)
    item = design["insts"][peer]
    net = item["pins"]["QN"]
    x = free_site(design, peer)
    changes = tmp_path / "changes.tcl"
    changes.write_text(change_list(master, "probe_cell", item["orient"], x, item["y"], pin, net))
    result = route.eco_route(db, changes, {net: "touched"}, CONFIG, tmp_path / "eco")
    return result, dump(tmp_path / "eco" / "eco.odb", tmp_path), design, peer, net


def test_new_cell_of_a_known_class_routes_with_stored_pin_access(routed, tmp_path):
    db, design = routed
    master = design["insts"][inner_flop(design)]["master"]
    result, after, before, peer, net = eco(routed, tmp_path, master, "D")

    assert result["confined"] and result["stored_access"] and result["confined_failure"] is None
    assert result["violations"] == 0 and result["destroyed"] == {net: "touched"}
    new = after["insts"]["probe_cell"]
    classes = {item["access"] for item in before["insts"].values()
               if item["master"] == new["master"] and item["orient"] == new["orient"]
               and item["x"] % 36 == new["x"] % 36}
    assert new["access"] >= 0 and new["access"] in classes
    assert new["access"] == before["insts"][peer]["access"]


def test_new_cell_of_an_unknown_class_runs_the_router_pin_access(routed, tmp_path):
    db, design = routed
    masters = {item["master"] for item in design["insts"].values()}
    master = next(name for name in ("BUFx4_ASAP7_75t_R", "BUFx3_ASAP7_75t_R", "INVx3_ASAP7_75t_R")
                  if name not in masters)
    result, after, before, peer, net = eco(routed, tmp_path, master, "A")

    assert result["confined"] and not result["stored_access"]
    assert result["violations"] == 0 and after["insts"]["probe_cell"]["access"] >= 0


def test_nets_that_keep_their_wires_keep_their_guides(routed, tmp_path):
    db, design = routed
    master = design["insts"][inner_flop(design)]["master"]
    result, after, before, peer, net = eco(routed, tmp_path, master, "D")

    kept = [name for name, (guides, size, ports) in before["nets"].items() if size and name != net]
    assert kept and all(after["nets"][name][0] == before["nets"][name][0] for name in kept)
    assert any(before["nets"][name][0] for name in kept)
