import hashlib
import json

import pytest

from lulua_scan import openroad
from lulua_scan.errors import InputError

pytestmark = pytest.mark.openroad

# The change-list form that the stages write and the replay accepts, one
# change a line, in the order add instance, add net, disconnect, connect,
# remove instance, swap master.  Names are single Tcl words as given by
# openroad.tcl_word.  A dont-touch instance, and a dont-touch net, is cleared
# and set around its one connect.
PLACE_CHANGES = r"""set db [ord::get_db]
set block [ord::get_db_block]
odb::dbInst_create $block [$db findMaster DHLx1_ASAP7_75t_R] lulua_latch_0
[$block findInst lulua_latch_0] setOrient R0
[$block findInst lulua_latch_0] setLocation 7020 12150
[$block findInst lulua_latch_0] setPlacementStatus PLACED
odb::dbNet_create $block lulua_net_0
odb::dbNet_create $block {lulua_net_1\[0\]}
odb::dbNet_create $block lulua_net_\{x\}
[$block findBTerm scan_out] disconnect
[[$block findInst fan_and] findITerm B] disconnect
[[$block findInst lulua_latch_0] findITerm D] connect [$block findNet qn_first]
[[$block findInst lulua_latch_0] findITerm CLK] connect [$block findNet clk_leaf]
[[$block findInst lulua_latch_0] findITerm Q] connect [$block findNet lulua_net_0]
[[$block findInst {odd"name\\x}] findITerm SI] connect [$block findNet lulua_net_0]
[[$block findInst {u_core.state_q\[0\]}] findITerm SI] connect [$block findNet scan_in]
[$block findInst sync_stage] setDoNotTouch 0
[$block findNet qn_second] setDoNotTouch 0
[[$block findInst sync_stage] findITerm SI] connect [$block findNet qn_second]
[$block findNet qn_second] setDoNotTouch 1
[$block findInst sync_stage] setDoNotTouch 1
[$block findBTerm scan_out] connect [$block findNet qn_sync]
[[$block findInst fan_and] findITerm B] connect [$block findNet {lulua_net_1\[0\]}]
odb::dbInst_destroy [$block findInst scan_tie]
[$block findInst fan_buffer] swapMaster [$db findMaster BUFx3_ASAP7_75t_R]
"""

# from cts on: a hold cell dropped onto an occupied site, then legalized with
# every other cell locked
CTS_CHANGES = r"""set db [ord::get_db]
set block [ord::get_db_block]
odb::dbInst_create $block [$db findMaster HB1xp67_ASAP7_75t_R] lulua_hold_0
[$block findInst lulua_hold_0] setOrient R0
[$block findInst lulua_hold_0] setLocation 6048 18090
[$block findInst lulua_hold_0] setPlacementStatus PLACED
odb::dbNet_create $block lulua_hold_net_0
[[$block findInst {odd"name\\x}] findITerm D] disconnect
[[$block findInst lulua_hold_0] findITerm A] connect [$block findNet qn_first]
[[$block findInst lulua_hold_0] findITerm Y] connect [$block findNet lulua_hold_net_0]
[[$block findInst {odd"name\\x}] findITerm D] connect [$block findNet lulua_hold_net_0]
detailed_placement
"""


def digest(path):
    return hashlib.sha256(path.read_bytes()).hexdigest()


def run_replay(db, folder, text, **options):
    changes = folder / "changes.tcl"
    changes.write_text(text, encoding="utf-8")
    return openroad.replay(db, changes, folder / "result.odb", folder / "result.v", **options)


@pytest.fixture(scope="module")
def placed(tiny_db, tmp_path_factory):
    folder = tmp_path_factory.mktemp("replay")
    before = digest(tiny_db)
    result_odb, result_v = run_replay(tiny_db, folder, PLACE_CHANGES)
    assert digest(tiny_db) == before
    facts = json.loads(openroad.dump_design(result_odb, folder / "design.json").read_text(encoding="utf-8"))
    return folder, facts, result_v.read_text()


def test_words_for_names():
    assert openroad.tcl_word("lulua_latch_0") == "lulua_latch_0"
    assert openroad.tcl_word("u_core.state_q\\[0\\]") == "{u_core.state_q\\[0\\]}"
    assert openroad.tcl_word('odd"name\\\\x') == '{odd"name\\\\x}'
    assert openroad.tcl_word("lulua_net_{x}") == "lulua_net_\\{x\\}"
    assert openroad.tcl_word("a b\\") == "a\\ b\\\\"


def test_added_latch(placed):
    _, facts, _ = placed
    latch = next(inst for inst in facts["instances"] if inst["name"] == "lulua_latch_0")
    assert latch["master"] == "DHLx1_ASAP7_75t_R"
    assert latch["location"] == [7.02, 12.15]
    assert latch["orient"] == "R0"
    assert latch["status"] == "PLACED"
    assert latch["pins"] == {"CLK": "clk_leaf", "D": "qn_first", "Q": "lulua_net_0"}


def test_connections(placed):
    _, facts, _ = placed
    instances = {inst["name"]: inst for inst in facts["instances"]}
    assert instances['odd"name\\\\x']["pins"]["SI"] == "lulua_net_0"
    assert instances["u_core.state_q\\[0\\]"]["pins"]["SI"] == "scan_in"
    assert instances["fan_and"]["pins"]["B"] == "lulua_net_1\\[0\\]"
    ports = {port["name"]: port for port in facts["ports"]}
    assert ports["scan_out"]["net"] == "qn_sync"
    nets = {net["name"] for net in facts["nets"]}
    assert {"lulua_net_0", "lulua_net_1\\[0\\]", "lulua_net_{x}"} <= nets


def test_dont_touch_bracket(placed):
    _, facts, _ = placed
    sync = next(inst for inst in facts["instances"] if inst["name"] == "sync_stage")
    assert sync["pins"]["SI"] == "qn_second"
    assert sync["dont_touch"] is True


def test_remove_and_swap(placed):
    _, facts, verilog = placed
    instances = {inst["name"]: inst for inst in facts["instances"]}
    assert "scan_tie" not in instances
    assert instances["fan_buffer"]["master"] == "BUFx3_ASAP7_75t_R"
    assert "BUFx3_ASAP7_75t_R fan_buffer" in verilog
    assert "assign scan_out = qn_sync;" in verilog
    assert "TIELOx1" not in verilog


def test_plain_source_gives_same_netlist(placed, tiny_db):
    folder, _, verilog = placed
    script = folder / "plain.tcl"
    script.write_text("read_db $::env(LULUA_INPUT_DB)\nsource $::env(LULUA_CHANGES)\n"
                      "write_verilog $::env(LULUA_OUTPUT_V)\n")
    plain = folder / "plain.v"
    openroad.run_tcl(script, folder / "plain.log", {"LULUA_INPUT_DB": tiny_db,
                                                     "LULUA_CHANGES": folder / "changes.tcl",
                                                     "LULUA_OUTPUT_V": plain})
    assert plain.read_text() == verilog


def test_legalize_moves_only_new_cells(tiny_db, tmp_path):
    result_odb, _ = run_replay(tiny_db, tmp_path, CTS_CHANGES, dont_touch_bracket=False)
    before = json.loads(openroad.dump_design(tiny_db, tmp_path / "before.json").read_text())
    after = json.loads(openroad.dump_design(result_odb, tmp_path / "after.json").read_text())
    old = {inst["name"]: inst for inst in before["instances"]}
    new = {inst["name"]: inst for inst in after["instances"]}
    for name, inst in old.items():
        assert new[name]["location"] == inst["location"], name
        assert new[name]["status"] == inst["status"], name
    hold = new["lulua_hold_0"]
    assert hold["pins"] == {"A": "qn_first", "Y": "lulua_hold_net_0"}

    def overlaps(first, second):
        (ax, ay), (aw, ah) = first["location"], first["size"]
        (bx, by), (bw, bh) = second["location"], second["size"]
        return ax < bx + bw - 1e-9 and bx < ax + aw - 1e-9 and ay < by + bh - 1e-9 and by < ay + ah - 1e-9

    assert hold["location"] != [6.048, 18.09]
    assert not any(overlaps(hold, inst) for inst in old.values() if inst["location"] is not None)


SYNC_SI = "[[$block findInst sync_stage] findITerm SI] connect [$block findNet lulua_net_0]"
CLEAR = "[$block findInst sync_stage] setDoNotTouch 0"
SET = "[$block findInst sync_stage] setDoNotTouch 1"
REFUSED = {
    "connect outside bracket": ([SYNC_SI], "instance sync_stage is dont-touch"),
    "connect to flagged net": (["[[$block findInst {u_core.state_q\\[0\\]}] findITerm SI] connect [$block findNet qn_second]"],
                               "net qn_second is dont-touch"),
    "flagged net left out of bracket": ([CLEAR, "[[$block findInst sync_stage] findITerm SI] connect [$block findNet qn_second]", SET],
                                        "net qn_second is dont-touch"),
    "remove": (["odb::dbInst_destroy [$block findInst sync_stage]"], "instance sync_stage is dont-touch"),
    "swap": (["[$block findInst sync_stage] swapMaster [$db findMaster SDFHx2_ASAP7_75t_R]"],
             "instance sync_stage is dont-touch"),
    "move": (["[$block findInst sync_stage] setLocation 0 0"], "instance sync_stage is dont-touch"),
    "disconnect": (["[[$block findInst sync_stage] findITerm D] disconnect"], "instance sync_stage is dont-touch"),
    "two connects in bracket": ([CLEAR, SYNC_SI, "[[$block findInst fan_and] findITerm B] disconnect"],
                                "only one connect"),
    "second connect in bracket": ([CLEAR, SYNC_SI,
                                   "[[$block findInst {odd\"name\\\\x}] findITerm SI] connect [$block findNet lulua_net_0]"],
                                  "only one connect"),
    "disconnect in bracket": ([CLEAR, "[[$block findInst sync_stage] findITerm D] disconnect", SET],
                              "only one connect"),
    "bracket left open": ([CLEAR, SYNC_SI], "dont-touch flag left cleared"),
    "empty bracket": ([CLEAR, SET], "holds no connect"),
    "set without clear": (["[$block findInst fan_and] setDoNotTouch 1"], "did not clear"),
    "unknown command": (["puts hello"], "not a change-list command"),
    "command substitution": (["[$block findInst [exit 0]] setLocation 0 0"], "not a change-list command"),
    "missing instance": (["odb::dbInst_destroy [$block findInst no_such_cell]"], "no_such_cell does not exist"),
    "connected pin": (["[[$block findInst fan_and] findITerm A] connect [$block findNet qn_sync]"],
                      "already connected to n_fan"),
}


@pytest.mark.parametrize("case", sorted(REFUSED))
def test_refused_change_writes_nothing(tiny_db, tmp_path, case):
    lines, message = REFUSED[case]
    text = "\n".join(["set db [ord::get_db]", "set block [ord::get_db_block]",
                      "odb::dbNet_create $block lulua_net_0", *lines]) + "\n"
    (tmp_path / "result.odb").write_text("stale")
    (tmp_path / "result.v").write_text("stale")
    with pytest.raises(InputError) as refusal:
        run_replay(tiny_db, tmp_path, text)
    assert message in str(refusal.value)
    assert "changes.tcl line" in str(refusal.value)
    assert not (tmp_path / "result.odb").exists()
    assert not (tmp_path / "result.v").exists()
    assert not list(tmp_path.glob("*.partial"))


def test_bracket_refused_after_place(tiny_db, tmp_path):
    text = f"set block [ord::get_db_block]\n{CLEAR}\n{SYNC_SI}\n{SET}\n"
    with pytest.raises(InputError, match="no dont-touch flag may be cleared"):
        run_replay(tiny_db, tmp_path, text, dont_touch_bracket=False)
    assert not (tmp_path / "result.odb").exists()


def test_input_database_never_written(tiny_db, tmp_path):
    changes = tmp_path / "changes.tcl"
    changes.write_text("set block [ord::get_db_block]\n")
    with pytest.raises(InputError):
        openroad.replay(tiny_db, changes, tiny_db, tmp_path / "result.v")


def test_change_list_written_by_the_stages(placed, tiny_db, tmp_path):
    from lulua_scan import changes
    from lulua_scan.netlist import PORT, from_design_json

    _, _, verilog = placed
    netlist = from_design_json(openroad.dump_design(tiny_db, tmp_path / "design.json"))
    change_list = changes.ChangeList("place")
    change_list.add_instance("lulua_latch_0", "DHLx1_ASAP7_75t_R", 7020, 12150, "R0")
    for name in ("lulua_net_0", "lulua_net_1\\[0\\]", "lulua_net_{x}"):
        change_list.add_net(name)
    change_list.disconnect(PORT, "scan_out")
    change_list.disconnect("fan_and", "B")
    change_list.connect("lulua_latch_0", "D", "qn_first")
    change_list.connect("lulua_latch_0", "CLK", "clk_leaf")
    change_list.connect("lulua_latch_0", "Q", "lulua_net_0")
    change_list.connect('odd"name\\\\x', "SI", "lulua_net_0")
    change_list.connect("u_core.state_q\\[0\\]", "SI", "scan_in")
    change_list.connect("sync_stage", "SI", "qn_second")
    change_list.connect(PORT, "scan_out", "qn_sync")
    change_list.connect("fan_and", "B", "lulua_net_1\\[0\\]")
    change_list.remove_instance("scan_tie")
    change_list.swap_master("fan_buffer", "BUFx3_ASAP7_75t_R")
    changes.write_tcl(change_list, tmp_path / "changes.tcl", netlist)

    _, result_v = openroad.replay(tiny_db, tmp_path / "changes.tcl", tmp_path / "result.odb", tmp_path / "result.v")
    assert result_v.read_text() == verilog
