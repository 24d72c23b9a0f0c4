import json
import os
import random
import re
import sys
import time
from pathlib import Path

import pytest

from lulua_scan import changes as change_model
from lulua_scan import cli, cts, drop, place
from lulua_scan import config as config_model
from lulua_scan import scandef as scandef_model
from lulua_scan.errors import InputError
from lulua_scan.liberty import Library, expand_patterns
from lulua_scan.netlist import Instance, Netlist, Port, from_design_json
from lulua_scan.scan import find_scan_design
from lulua_scan.verilog import database_name, read_verilog

CASES = Path(__file__).resolve().parents[1] / "cases"
NLDM = "$FLOW_HOME/platforms/asap7/lib/NLDM"
FAMILIES = ["SEQ_RVT_{}_nldm_220123.lib", "INVBUF_RVT_{}_nldm_220122.lib.gz", "SIMPLE_RVT_{}_nldm_211120.lib.gz",
            "AO_RVT_{}_nldm_211120.lib.gz"]
FLOP = "SDFHx1_ASAP7_75t_R"
FALLING = "SDFLx1_ASAP7_75t_R"
SRAM = "fakeram7_256x32"


def config_text(synchronizer=(), dont_touch=()):
    corners = {}
    for corner, suffix in (("slow", "SS"), ("fast", "FF")):
        files = [f"{NLDM}/asap7sc7p5t_{family.format(suffix)}" for family in FAMILIES] + [f"{NLDM}/{SRAM}.lib"]
        corners[corner] = json.dumps(files)
    return f"""[design]
top = "blk"
scan_in = ["scan_in[0]", "scan_in[1]"]
scan_out = ["scan_out[0]", "scan_out[1]"]
scan_enable = "scan_en"
test_mode = "test_mode"
scan_clock = "scan_clk"

[liberty]
slow = {corners["slow"]}
fast = {corners["fast"]}

[rules]
synchronizer = {json.dumps(list(synchronizer))}
dont_touch = {json.dumps(list(dont_touch))}

[cells]
lockup_high = "DHLx1_ASAP7_75t_R"
lockup_low = "DLLx1_ASAP7_75t_R"
link_buffer = "BUFx2_ASAP7_75t_R"
hold = ["HB1xp67_ASAP7_75t_R", "HB4xp67_ASAP7_75t_R"]
"""


@pytest.fixture(scope="module")
def config(tmp_path_factory):
    if not os.environ.get("FLOW_HOME"):
        pytest.fail("FLOW_HOME is not set, so the kit's Liberty files cannot be found")
    path = tmp_path_factory.mktemp("config") / "blk.toml"
    path.write_text(config_text())
    return config_model.load(path)


@pytest.fixture(scope="module")
def library(config, tmp_path_factory):
    return Library.load(expand_patterns(config.liberty["slow"]), tmp_path_factory.mktemp("liberty"))


def identifier(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name) else f"\\{name} "


def stored(name):
    """A name as the netlist reader stores it."""
    return database_name(identifier(name).rstrip())


def verilog(cells, inputs=(), outputs=()):
    """A flat module blk. A cell is (master, name, {pin: net}); a net of None
    leaves the pin open, and a list of nets connects a bus pin."""
    ports = ["scan_clk", "scan_en", "test_mode", "scan_in", "scan_out"] + list(inputs) + list(outputs)
    lines = [f"module blk ({', '.join(identifier(port) for port in ports)});",
             "  input scan_clk;", "  input scan_en;", "  input test_mode;",
             "  input [1:0] scan_in;", "  output [1:0] scan_out;"]
    lines += [f"  input {identifier(port)};" for port in inputs]
    lines += [f"  output {identifier(port)};" for port in outputs]
    for master, name, pins in cells:
        connections = []
        for pin, net in pins.items():
            if net is None:
                connections.append(f".{pin}()")
            elif isinstance(net, list):
                connections.append(f".{pin}({{{', '.join(identifier(bit) for bit in net)}}})")
            else:
                connections.append(f".{pin}({identifier(net)})")
        lines.append(f"  {master} {identifier(name)} ({', '.join(connections)});")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def flop(name, data, output, master=FLOP, clock="scan_clk", scan_in=None):
    return (master, name, {"CLK": clock, "D": data, "SE": "scan_en", "SI": scan_in, "QN": output})


def gate(master, name, **pins):
    return (f"{master}_ASAP7_75t_R", name, pins)


def read(tmp_path, name, cells, inputs=(), outputs=()):
    path = tmp_path / f"{name}.v"
    path.write_text(verilog(cells, inputs, outputs))
    return path


def side(path, library, config, earlier=False):
    netlist = read_verilog([path], library, "blk")
    return drop.Side(netlist, library, find_scan_design(netlist, library, config, earlier=earlier), config)


def renamed_pipeline(prefix):
    """din through three flops of one unit to dout, with a flop outside
    the unit that reads its first flop. The middle one has no named
    neighbour until the first round has matched its two."""
    return [
        flop(f"{prefix}.first", "din", f"{prefix}_n1"),
        gate("INVx1", f"{prefix}_g1", A=f"{prefix}_n1", Y=f"{prefix}_n2"),
        flop(f"{prefix}.middle", f"{prefix}_n2", f"{prefix}_n3"),
        gate("BUFx2", f"{prefix}_g2", A=f"{prefix}_n3", Y=f"{prefix}_n4"),
        flop(f"{prefix}.last", f"{prefix}_n4", f"{prefix}_n5"),
        gate("INVx1", f"{prefix}_g3", A=f"{prefix}_n5", Y="dout"),
        gate("AND2x2", f"{prefix}_g4", A=f"{prefix}_n1", B="din", Y="side_d"),
        flop("keep.watch", "side_d", "watch_q"),
        gate("INVx1", "watch_out", A="watch_q", Y="watched"),
    ]


def scandef_text(chains):
    """A SCANDEF with one FLOATING piece for a chain given as a list of
    names, and ORDERED pieces for one given as a list of lists."""
    pieces = []
    for index, chain in enumerate(chains):
        ordered = bool(chain) and isinstance(chain[0], list)
        runs = chain if ordered else [chain]
        for position, run in enumerate(runs):
            start = f"PIN scan_in[{index}]" if position == 0 else f"{runs[position - 1][-1]} QN"
            stop = f"PIN scan_out[{index}]" if position + 1 == len(runs) else f"{run[-1]} QN"
            kind = "ORDERED" if ordered else "FLOATING"
            entries = "\n".join(f"    {name} ( IN SI ) ( OUT QN )" for name in run)
            pieces.append(f"- chain{index}_{position}\n  + START {start}\n  + {kind}\n{entries}\n  + STOP {stop} ;")
    return (f"VERSION 5.8 ;\nDESIGN blk ;\n\nSCANCHAINS {len(pieces)} ;\n" + "\n".join(pieces)
            + "\nEND SCANCHAINS\n\nEND DESIGN\n")


def chains_of(text):
    return {int(name[5:]): pieces for name, pieces in scandef_model.parse(text).chains().items()}


# names and functions

def test_index_tuple_reads_plain_and_escaped_brackets():
    assert drop.index_tuple("g_egress[2].u_fifo.memory[3][17]") == (2, 3, 17)
    assert drop.index_tuple("g_egress\\[2\\].u_fifo.memory\\[3\\]\\[17\\]$_DFFE_PP_") == (2, 3, 17)
    assert drop.index_tuple("u_core.state$_DFF_P_") == ()


def test_ff_function_ignores_drive_and_flavor(library):
    kit = Library.load(expand_patterns([f"{NLDM}/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib",
                                        f"{NLDM}/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib"]))
    assert drop.ff_function(kit, "SDFHx1_ASAP7_75t_R") == drop.ff_function(kit, "SDFHx4_ASAP7_75t_L")
    assert drop.ff_function(kit, "SDFHx1_ASAP7_75t_R") != drop.ff_function(kit, "SDFLx1_ASAP7_75t_R")


# matching

def test_a_renamed_unit_is_matched_from_its_boundary_inward(tmp_path, library, config):
    new = side(read(tmp_path, "new", renamed_pipeline("u_new"), ["din"], ["dout", "watched"]), library, config)
    earlier = side(read(tmp_path, "old", renamed_pipeline("u_old"), ["din"], ["dout", "watched"]), library, config,
                   earlier=True)
    matching = drop.match(new, earlier)
    assert matching.elements == {"keep.watch": "keep.watch", "u_new.first": "u_old.first",
                                 "u_new.middle": "u_old.middle", "u_new.last": "u_old.last"}
    assert (matching.by_name, matching.by_connection) == (1, 3)
    assert [counts["elements"] for counts in matching.rounds] == [2, 1]


def test_scan_connections_of_a_stitched_earlier_netlist_are_not_traced(tmp_path, library, config):
    # R37: the earlier netlist drives the successor's SI pin and a scan-out
    # port, the new one neither
    def cells(prefix, stitched):
        return [
            flop(f"{prefix}.hdr[5]", "din", "hdr_q"),
            gate("INVx1", "hdr_use", A="hdr_q", Y="hdr_n"),
            flop("u_core.cnt[0]", "hdr_n", "cnt_q", scan_in="hdr_q" if stitched else None),
            gate("BUFx2", "cnt_out", A="cnt_q", Y="dout"),
        ] + ([gate("BUFx2", "so_buffer", A="cnt_q", Y="scan_out[0]")] if stitched else [])

    new = side(read(tmp_path, "new", cells("u_in", False), ["din"], ["dout"]), library, config)
    earlier = side(read(tmp_path, "old", cells("u_ing", True), ["din"], ["dout"]), library, config, earlier=True)
    assert drop.match(new, earlier).elements == {stored("u_core.cnt[0]"): stored("u_core.cnt[0]"),
                                                 stored("u_in.hdr[5]"): stored("u_ing.hdr[5]")}


def array(prefix, entries=4, bits=2):
    """A renamed register array: every entry of one bit has the same
    connections, and only the index tuple tells the entries apart."""
    cells = []
    for bit in range(bits):
        for entry in range(entries):
            cells.append(gate("NAND2xp5", f"w_{entry}_{bit}", A="we", B=f"wdata{bit}", Y=f"d_{entry}_{bit}"))
            cells.append(flop(f"{prefix}[{entry}][{bit}]", f"d_{entry}_{bit}", f"q_{entry}_{bit}"))
        cells.append(gate("AND4x1", f"r_{bit}", A=f"q_0_{bit}", B=f"q_1_{bit}", C=f"q_2_{bit}", D=f"q_3_{bit}",
                          Y=f"rd_{bit}"))
        cells.append(flop(f"u_read.data[{bit}]", f"rd_{bit}", f"out_{bit}"))
        cells.append(gate("INVx1", f"o_{bit}", A=f"out_{bit}", Y=f"rdata{bit}"))
    return cells


def test_ties_are_broken_on_the_whole_index_tuple(tmp_path, library, config):
    # R41: a bit index alone would leave the eight entries of each bit ambiguous
    ports = (["we", "wdata0", "wdata1"], ["rdata0", "rdata1"])
    new = side(read(tmp_path, "new", array("u_fifo.slots"), *ports), library, config)
    earlier = side(read(tmp_path, "old", array("u_fifo.memory"), *ports), library, config, earlier=True)
    matching = drop.match(new, earlier)
    assert matching.by_connection == 8
    for entry in range(4):
        for bit in range(2):
            earlier_name = stored(f"u_fifo.memory[{entry}][{bit}]")
            assert matching.elements[stored(f"u_fifo.slots[{entry}][{bit}]")] == earlier_name


def test_an_ambiguous_class_stays_new(tmp_path, library, config):
    def cells(prefix):
        return [flop(f"{prefix}.left", "din", "left_q"), flop(f"{prefix}.right", "din", "right_q"),
                gate("AND2x2", "join", A="left_q", B="right_q", Y="both"), flop("u_out.q", "both", "out_q"),
                gate("INVx1", "out", A="out_q", Y="dout")]

    new = side(read(tmp_path, "new", cells("u_a"), ["din"], ["dout"]), library, config)
    earlier = side(read(tmp_path, "old", cells("u_b"), ["din"], ["dout"]), library, config, earlier=True)
    assert drop.match(new, earlier).elements == {"u_out.q": "u_out.q"}


def test_constants_and_prefixed_cells_are_never_collected(tmp_path, library, config):
    cells = [
        gate("TIEHIx1", "tie", H="one"),
        flop("u_src.q", "din", "src_q"),
        gate("BUFx2", "lulua_chain0_link0", A="src_q", Y="src_buffered"),
        gate("AND3x1", "logic", A="one", B="src_buffered", C="din", Y="d"),
        flop("u_dst.q", "d", "dst_q"),
    ]
    new = side(read(tmp_path, "new", cells, ["din"]), library, config)
    assert new.sets("u_dst.q")[0] == {("port", "din")}
    assert new.sets("u_src.q")[1] == frozenset()


def sram(name, address, data):
    return (SRAM, name, {"clk": "scan_clk", "we_in": "we", "ce_in": "ce", "addr_in": [address] * 8,
                         "wd_in": ["wd"] * 32,
                         "rd_out": [f"{data}{bit}" for bit in range(31, -1, -1)]})


def test_a_renamed_macro_is_matched_and_never_a_chain_member(tmp_path, library, config):
    def cells(prefix):
        return [flop("u_ctl.address", "din", "address"), sram(f"{prefix}.u_ram", "address", "rd"),
                flop(f"{prefix}.data", "rd3", "data_q"), gate("INVx1", "out", A="data_q", Y="dout")]

    ports = (["din", "we", "ce", "wd"], ["dout"])
    new = side(read(tmp_path, "new", cells("u_store"), *ports), library, config)
    earlier = side(read(tmp_path, "old", cells("u_banks"), *ports), library, config, earlier=True)
    matching = drop.match(new, earlier)
    assert matching.macros == {"u_store.u_ram": "u_banks.u_ram"}
    assert matching.elements["u_store.data"] == "u_banks.data"
    assert "u_store.u_ram" not in new.design.elements
    assert matching.rounds == [{"elements": 1, "macros": 1}]


def test_a_renamed_flop_behind_a_macro_kept_by_name_is_matched_through_its_pin(tmp_path, library, config):
    def cells(unit):
        return [flop("u_ctl.address", "din", "address"), sram("u_banks.u_ram", "address", "rd"),
                flop(f"{unit}.data", "rd3", "data_q"), gate("INVx1", "out", A="data_q", Y="dout")]

    ports = (["din", "we", "ce", "wd"], ["dout"])
    new = side(read(tmp_path, "new", cells("u_capture"), *ports), library, config)
    earlier = side(read(tmp_path, "old", cells("u_read"), *ports), library, config, earlier=True)
    matching = drop.match(new, earlier)
    assert matching.macros == {"u_banks.u_ram": "u_banks.u_ram"}
    assert matching.elements["u_capture.data"] == "u_read.data"
    assert matching.rounds == [{"elements": 1, "macros": 0}]


# earlier synchronizers

def synchronized(names, chained=True, source="launch_q"):
    first, second = names
    cells = [flop("u_launch.q", "din", "launch_q", master=FALLING),
             gate("INVx1", "launch_out", A="launch_q", Y="launched"),
             flop(first, source, "stage_q")]
    if chained:
        cells.append(flop(second, "stage_q", "sync_q"))
    else:
        cells += [gate("AND2x2", "cut", A="stage_q", B="din", Y="cut_d"), flop(second, "cut_d", "sync_q")]
    cells += [gate("INVx1", "sync_out", A="sync_q", Y="dout"),
              flop("u_shift.a", "sync_q", "shift_a"), flop("u_shift.b", "shift_a", "shift_b"),
              gate("INVx1", "shift_out", A="shift_b", Y="shifted")]
    return cells


EARLIER_ORDER = [[["u_launch.q"], ["u_sync.stage", "u_sync.q"]], [["u_shift.a", "u_shift.b"]]]


def test_an_earlier_synchronizer_is_found_by_structure(tmp_path, library, config):
    # the shift register is a stage chain too, but its data comes from its own group
    earlier = side(read(tmp_path, "old", synchronized(["u_sync.stage", "u_sync.q"]), ["din"], ["dout", "shifted"]),
                   library, config, earlier=True)
    assert drop.earlier_segments(chains_of(scandef_text(EARLIER_ORDER)), earlier) == [["u_sync.stage", "u_sync.q"]]


def test_a_synchronizer_that_the_configuration_misses_stops_the_stage(tmp_path, library, config):
    cells = synchronized(["u_sync.stage", "u_sync.q"])
    earlier = side(read(tmp_path, "old", cells, ["din"], ["dout", "shifted"]), library, config, earlier=True)
    new = side(read(tmp_path, "new", cells, ["din"], ["dout", "shifted"]), library, config)
    chains = chains_of(scandef_text(EARLIER_ORDER))
    matching = drop.match(new, earlier)
    with pytest.raises(InputError, match="u_sync.stage: matched to an earlier synchronizer stage but is not one"):
        drop.check_synchronizers(drop.earlier_segments(chains, earlier), matching, new)


def test_a_stage_whose_chain_is_gone_is_no_error(tmp_path, library, config):
    earlier = side(read(tmp_path, "old", synchronized(["u_sync.stage", "u_sync.q"]), ["din"], ["dout", "shifted"]),
                   library, config, earlier=True)
    new = side(read(tmp_path, "new", synchronized(["u_sync.stage", "u_sync.q"], chained=False), ["din"],
                    ["dout", "shifted"]), library, config)
    chains = chains_of(scandef_text(EARLIER_ORDER))
    drop.check_synchronizers(drop.earlier_segments(chains, earlier), drop.match(new, earlier), new)


def test_a_last_stage_that_is_no_synchronizer_stops_the_stage(tmp_path, library):
    path = tmp_path / "blk.toml"
    path.write_text(config_text(synchronizer=["u_sync.stage"]))
    partial = config_model.load(path)
    cells = synchronized(["u_sync.stage", "u_sync.q"])
    earlier = side(read(tmp_path, "old", cells, ["din"], ["dout", "shifted"]), library, partial, earlier=True)
    new = side(read(tmp_path, "new", cells, ["din"], ["dout", "shifted"]), library, partial)
    chains = chains_of(scandef_text(EARLIER_ORDER))
    with pytest.raises(InputError, match="u_sync.q: matched to an earlier synchronizer stage"):
        drop.check_synchronizers(drop.earlier_segments(chains, earlier), drop.match(new, earlier), new)


# links and cuts

def test_every_earlier_link_gets_its_reason(tmp_path, library, config):
    path = tmp_path / "blk.toml"
    path.write_text(config_text(synchronizer=["u_sync.*"]))
    synchronizing = config_model.load(path)
    old_cells = synchronized(["u_sync.stage", "u_sync.q"]) + [flop("u_gone.q", "din", "gone_q"),
                                                              flop("u_demoted.q", "din", "demoted_q")]
    new_cells = synchronized(["u_sync.stage", "u_sync.q"]) + [
        ("DFFHQNx1_ASAP7_75t_R", "u_demoted.q", {"CLK": "scan_clk", "D": "din", "QN": "demoted_q"})]
    ports = (["din"], ["dout", "shifted"])
    earlier = side(read(tmp_path, "old", old_cells, *ports), library, synchronizing, earlier=True)
    path.write_text(config_text(synchronizer=["u_sync.*"]) + '\n[[rules.exclude]]\npattern = "u_demoted.q"\n'
                    'reason = "no scan form"\n')
    new = side(read(tmp_path, "new", new_cells, *ports), library, config_model.load(path))
    chains = chains_of(scandef_text([["u_launch.q", "u_sync.stage", "u_sync.q", "u_gone.q", "u_shift.a"],
                                     ["u_demoted.q", "u_shift.b"]]))
    links = drop.earlier_links(chains, drop.match(new, earlier), new)
    assert [(link.source, link.sink, link.reason) for link in links] == [
        ("u_launch.q", "u_sync.stage", drop.GROUPS_DIFFER),
        ("u_sync.stage", "u_sync.q", drop.SEGMENT_BOUNDARY),
        ("u_sync.q", "u_gone.q", drop.NOT_MATCHED),
        ("u_gone.q", "u_shift.a", drop.NOT_MATCHED),
        ("u_demoted.q", "u_shift.b", drop.NOT_ELEMENT),
    ]


def line_links(names):
    return [drop.EarlierLink(first, second, first, second) for first, second in zip(names, names[1:])]


def test_long_links_and_costly_pieces_are_cut():
    points = {"a": 0.0, "b": 1.0, "c": 2.0, "d": 12.0, "e": 13.0, "f": 14.0, "g": 15.0}

    def cost(first, second):
        return abs(points[first] - points[second])

    fresh = {name: 1.0 for name in points}
    links = line_links("abcdefg")
    pieces = drop.cut_links(links, cost, fresh, {"g": 1.0}, lambda name: "g", 3.0, 0.05)
    assert pieces == [["a", "b", "c"], ["d", "e", "f", "g"]]
    assert [link.reason for link in links] == [None, None, drop.LONGER, None, None, None]

    # no link is long against this median, so the piece is cut at its costliest link
    links = line_links("abcdefg")
    pieces = drop.cut_links(links, cost, fresh, {"g": 10.0}, lambda name: "g", 3.0, 0.05)
    assert pieces == [["a", "b", "c"], ["d", "e", "f", "g"]]
    assert links[2].reason == drop.MORE_WIRE


def test_a_piece_within_the_fraction_is_kept_whole():
    costs = {("a", "b"): 1.0, ("b", "c"): 1.04, ("c", "d"): 1.0}
    links = line_links("abcd")
    pieces = drop.cut_links(links, lambda first, second: costs[(first, second)], {"b": 1.0, "c": 1.0, "d": 1.0},
                            {}, lambda name: "g", 3.0, 0.05)
    assert pieces == [["a", "b", "c", "d"]] and all(link.reason is None for link in links)
    links = line_links("abcd")
    pieces = drop.cut_links(links, lambda first, second: costs[(first, second)], {"b": 1.0, "c": 0.5, "d": 1.0},
                            {}, lambda name: "g", 3.0, 0.05)
    assert pieces == [["a", "b"], ["c", "d"]] and links[1].reason == drop.MORE_WIRE


def test_the_first_of_equal_costliest_links_is_cut():
    links = line_links("abc")
    pieces = drop.cut_links(links, lambda first, second: 2.0, {"b": 1.0, "c": 2.0}, {}, lambda name: "g", 3.0, 0.05)
    assert pieces == [["b", "c"]] and [link.reason for link in links] == [drop.MORE_WIRE, None]
    assert drop.median([3.0, 1.0, 2.0]) == 2.0 and drop.median([4.0, 1.0]) == 2.5 and drop.median([]) is None


# the place stage on a drop

def row_netlist(path, library, names, die=(0.0, 0.0, 40.0, 20.0)):
    """A chain of flops along one row, one micron apart, each reading the
    one before it through an inverter."""
    cells = []
    previous = "din"
    for index, name in enumerate(names):
        cells.append(flop(name, previous, f"q{index}"))
        cells.append(gate("INVx1", f"inv{index}", A=f"q{index}", Y=f"n{index}"))
        previous = f"n{index}"
    path.write_text(verilog(cells, ["din"], []))
    netlist = read_verilog([path], library, "blk")
    for index, name in enumerate(names):
        netlist.instances[name].location = (2.0 + index, 5.0)
        netlist.instances[name].size = (1.0, 0.27)
        netlist.instances[f"inv{index}"].location = (2.0 + index, 5.27)
        netlist.instances[f"inv{index}"].size = (0.3, 0.27)
    for port in netlist.ports.values():
        port.location = (0.0, 5.0)
    netlist.ports["scan_out[1]"].location = (0.0, 6.0)
    netlist.ports["scan_in[1]"].location = (0.0, 6.0)
    netlist.die = die
    netlist.core = (1.0, 1.0, die[2] - 1.0, die[3] - 1.0)
    netlist.site = {"width": 0.054, "height": 0.27}
    return netlist


def test_a_piece_longer_than_a_chain_share_is_cut_for_balance(tmp_path, library, config):
    names = [f"u_row.q_{index}" for index in range(8)]
    netlist = row_netlist(tmp_path / "new.v", library, names)
    earlier = scandef_model.parse(scandef_text([names[:6], names[6:]]))
    result = place.place(netlist, library, config, earlier)
    report = result.drop
    assert report["earlier_links"] == 6 and report["eligible_links"] == 6
    assert report["kept_links"] + len(report["cuts"]) == 6
    assert {cut["reason"] for cut in report["cuts"]} <= {drop.BALANCE, drop.LONGER, drop.MORE_WIRE}
    assert any(cut["reason"] == drop.BALANCE for cut in report["cuts"])
    assert [chain.bits for chain in result.chains] == [4, 4]
    ordered = [[entry.instance for entry in piece.ordered] for piece in result.scandef.pieces if piece.ordered]
    assert sorted(len(piece) for piece in ordered) == sorted(report["pieces"]["bits"])
    for piece in ordered:
        assert " ".join(piece) in " ".join(names)


def test_place_on_a_renamed_netlist_keeps_the_earlier_order(tmp_path, library, config):
    old_names = [f"u_old.q_{index}" for index in range(8)]
    new_names = [f"u_new.q_{index}" for index in range(8)]
    row_netlist(tmp_path / "old.v", library, old_names)
    netlist = row_netlist(tmp_path / "new.v", library, new_names)
    first = place.place(row_netlist(tmp_path / "again.v", library, old_names), library, config)
    earlier = scandef_model.parse(scandef_model.format_scandef(first.scandef))
    result = place.place(netlist, library, config, earlier, read_verilog([tmp_path / "old.v"], library, "blk"))
    report = result.drop
    assert report["matched_by_connection"] == 8 and report["new_elements"]["count"] == 0
    assert report["earlier_unmatched"] == []
    assert report["kept_links"] == report["eligible_links"] == 6
    renamed = {old: new for old, new in report["renamed"]}
    for old, new in zip(first.scandef.pieces, result.scandef.pieces):
        assert [renamed[entry.instance] for entry in old.entries] == [entry.instance for entry in new.entries]
        assert new.ordered and not new.floating


def test_earlier_scandef_names_are_checked_against_the_earlier_netlist(tmp_path, library, config):
    names = [f"u_row.q_{index}" for index in range(4)]
    netlist = row_netlist(tmp_path / "new.v", library, names)
    row_netlist(tmp_path / "old.v", library, names + ["u_row.gone"])
    old = read_verilog([tmp_path / "old.v"], library, "blk")
    earlier = scandef_model.parse(scandef_text([names[:2], names[2:] + ["u_row.gone"]]))
    result = place.place(netlist, library, config, earlier, old)
    assert result.drop["earlier_unmatched"] == ["u_row.gone"]
    assert result.drop["new_elements"] == {"count": 0, "names": []}
    assert result.drop["cuts"][-1] == {"source": "u_row.q_3", "sink": "u_row.gone", "reason": drop.NOT_MATCHED}
    with pytest.raises(InputError, match="u_row.gone: SCANDEF element is not a scan element of the netlist"):
        place.place(row_netlist(tmp_path / "new.v", library, names), library, config, earlier)
    twice = scandef_model.parse(scandef_text([names[:2], [names[1], names[2]]]))
    with pytest.raises(InputError, match="SCANDEF lists the element twice"):
        place.place(row_netlist(tmp_path / "new.v", library, names), library, config, twice, old)


def test_earlier_netlist_needs_its_scandef(tmp_path, capsys):
    config = tmp_path / "small.toml"
    config.write_text((CASES / "core" / "small.toml").read_text())
    code = cli.main(["place", "--config", str(config), "--facts", str(CASES / "core" / "small.json"),
                     "--earlier-netlist", str(tmp_path / "old.v"), "--out", str(tmp_path / "out")])
    err = capsys.readouterr().err
    assert code == 2 and err.count("\n") == 1 and "--earlier-netlist is given without the --scandef" in err


@pytest.mark.parametrize("key, text", [
    ("rules.synchronizer", 'synchronizer = ["u_cdc_*"]'),
    ("rules.dont_touch", 'dont_touch = ["sync_*", "u_held*"]'),
    ("rules.exclude", 'pattern = "plain_reg"'),
])
def test_a_pattern_that_matches_nothing_is_bad_input(tmp_path, capsys, key, text):
    source = (CASES / "core" / "small.toml").read_text()
    original = {"rules.synchronizer": 'synchronizer = ["sync_s?"]', "rules.dont_touch": 'dont_touch = ["sync_*"]',
                "rules.exclude": 'pattern = "plain_q"'}[key]
    config = tmp_path / "small.toml"
    config.write_text(source.replace(original, text))
    code = cli.main(["place", "--config", str(config), "--facts", str(CASES / "core" / "small.json"),
                     "--out", str(tmp_path / "out")])
    err = capsys.readouterr().err
    assert code == 2 and err.count("\n") == 1
    assert f"lulua-scan: error: {key} pattern" in err and "configuration pattern matches no instance" in err


def test_check_takes_the_pattern_rule_too(tmp_path, capsys):
    checks = CASES / "checks"
    config = tmp_path / "three_chains.toml"
    config.write_text((checks / "three_chains.toml").read_text().replace('"u_sync_*"', '"u_cdc_*"'))
    code = cli.main(["check", "--config", str(config), "--netlist", str(checks / "three_chains.v"),
                     "--scandef", str(checks / "three_chains.scandef")])
    err = capsys.readouterr().err
    assert code == 2
    assert err == "lulua-scan: error: rules.synchronizer pattern u_cdc_*: configuration pattern matches no instance\n"


def test_the_earlier_netlist_needs_no_pattern_to_match(tmp_path, library):
    path = tmp_path / "blk.toml"
    path.write_text(config_text(synchronizer=["u_cdc.*"], dont_touch=["u_cdc.*"]))
    renamed = config_model.load(path)
    earlier = read_verilog([read(tmp_path, "old", synchronized(["u_sync.stage", "u_sync.q"]), ["din"],
                                 ["dout", "shifted"])], library, "blk")
    design = find_scan_design(earlier, library, renamed, earlier=True)
    assert len(design.elements) == 5 and not design.segments and not design.dont_touch
    with pytest.raises(InputError, match="configuration pattern matches no instance"):
        find_scan_design(earlier, library, renamed)


def test_the_report_text_lists_the_drop(tmp_path, capsys):
    first = tmp_path / "first"
    facts = CASES / "core" / "small.json"
    small = CASES / "core" / "small.toml"
    assert cli.main(["place", "--config", str(small), "--facts", str(facts), "--out", str(first)]) == 0
    assert cli.main(["place", "--config", str(small), "--facts", str(facts), "--scandef", str(first / "scan.def"),
                     "--out", str(tmp_path / "again")]) == 0
    report = json.loads((tmp_path / "again" / "report.json").read_text())
    assert "drop" not in json.loads((first / "report.json").read_text())
    assert report["drop"]["matched_by_name"] == 12 and report["drop"]["kept_links"] == 6
    text = (tmp_path / "again" / "report.txt").read_text()
    assert "Netlist drop" in text and "sync_s1 -> sync_s2: synchronizer segment boundary" in text


# cts on kept pieces

def facts_netlist(netlist, folder):
    """A changed netlist as the design facts of a database that holds it."""
    sys.path.insert(0, str(Path(__file__).resolve().parent / "cts"))
    from cts_cases import facts_of

    path = folder / "stitched.json"
    path.write_text(json.dumps(facts_of(netlist)))
    return from_design_json(path)


def test_cts_keeps_ordered_pieces_and_fixes_a_kept_link(tmp_path):
    sys.path.insert(0, str(Path(__file__).resolve().parent / "cts"))
    from cts_cases import small_config_text, synthetic_timing

    path = tmp_path / "small_cts.toml"
    path.write_text(small_config_text("added_area_fraction = 1.0\n"))
    small = config_model.load(path)
    libraries = {corner: Library.load(expand_patterns(small.liberty[corner])) for corner in ("slow", "fast")}
    facts = CASES / "core" / "small.json"
    first = place.place(from_design_json(facts), libraries["slow"], small)
    earlier = scandef_model.parse(scandef_model.format_scandef(first.scandef))
    netlist = from_design_json(facts)
    kept = place.place(netlist, libraries["slow"], small, earlier)
    ordered = [[entry.instance for entry in piece.ordered] for piece in kept.scandef.pieces if piece.ordered]
    assert ["core_q[4]", "core_q[3]", "core_q[2]"] in ordered

    stitched = change_model.apply(kept.changes, netlist)
    (tmp_path / "scan.def").write_text(scandef_model.format_scandef(kept.scandef))
    # core_q[2] sits behind a clock gate, 60 ps late, so the kept link into it fails hold
    timing = synthetic_timing(stitched, libraries["slow"], small, tmp_path / "scan.def",
                              {"core_leaf": 100.0, "core_gated": 160.0, "eg_clk": 100.0, "eg_clk_n": 100.0})
    result = cts.reorder(facts_netlist(stitched, tmp_path), libraries["slow"], libraries["fast"], small,
                         scandef_model.read(tmp_path / "scan.def"), timing)
    assert [[entry.instance for entry in piece.ordered] for piece in result.scandef.pieces if piece.ordered] == ordered
    link = next(record for record in result.links if record.sink.name == "core_q[2]")
    assert link.source.name == "core_q[3]" and link.state == "fixed" and link.hold_cells

    # a latch after a kept piece keeps its source, so it is not made again
    assert result.latches and all(latch.replaces is None for latch in result.latches)
    assert {latch.source for latch in result.latches} <= {piece[-1] for piece in ordered}


def test_cts_moves_and_swaps_only_free_elements(tmp_path, library, config):
    names = [f"u_row.q_{index}" for index in range(12)]
    netlist = row_netlist(tmp_path / "new.v", library, names)
    earlier = scandef_model.parse(scandef_text([names[0:3], names[6:9]]))
    kept = place.place(netlist, library, config, earlier)
    before = [[entry.instance for entry in piece.ordered] for piece in kept.scandef.pieces if piece.ordered]
    assert sorted(before) == [names[0:3], names[6:9]]

    stitched = change_model.apply(kept.changes, netlist)
    stitched.connect_terminals(library)
    design = find_scan_design(stitched, library, config)
    chains = cts.build_chains(kept.scandef, design, stitched, library, config)
    wiring = cts.Wiring(stitched, library, design, config.prefix)
    origin = {}

    # a link between elements of two pieces is cheap, so every swap pays
    def cost(first, second):
        return 1.0 if origin.get(first) != origin.get(second) else 50.0

    search = cts.Reorder(chains, design, stitched, wiring, cts.scan_nets(chains, wiring), config, cost,
                         random.Random(1))
    assert {name for slot in search.slots for name in slot.elements} == set(names) - set(names[0:3] + names[6:9])
    for position, slot in enumerate(search.slots):
        origin.update({name: position for name in slot.head + slot.elements + slot.tail})
    swaps, _ = search.swap()
    search.optimize()
    assert swaps > 0
    after = cts.write_scandef(config, chains, wiring)
    assert [[entry.instance for entry in piece.ordered] for piece in after.pieces if piece.ordered] == before


# size

def random_block(library, renamed, count=7200, units=10, gates=7, seed=3):
    """count flops in units, each fed by a string of gates from flops of
    mostly its own unit, at about the packet buffer's cell count. The last
    unit carries another instance name when renamed is set."""
    rng = random.Random(seed)
    netlist = Netlist("blk")
    for name in ["scan_clk", "scan_en", "test_mode", "scan_in[0]", "scan_in[1]"]:
        netlist.ports[name] = Port(name, "input", name)
    for name in ["scan_out[0]", "scan_out[1]"]:
        netlist.ports[name] = Port(name, "output", None)
    size = count // units

    def name(index):
        unit = index // size
        prefix = "u_moved" if renamed and unit == units - 1 else f"u_{unit}"
        return f"{prefix}.r_{index % size}"

    for index in range(count):
        unit = index // size
        sources = [rng.randrange(unit * size, (unit + 1) * size) if rng.random() < 0.8 else rng.randrange(count)
                   for _ in range(gates + 1)]
        net = f"q{sources[0]}"
        for position in range(gates):
            master = "NAND2xp5_ASAP7_75t_R" if position % 2 == 0 else "NOR2xp33_ASAP7_75t_R"
            cell = f"g{index}_{position}"
            netlist.instances[cell] = Instance(cell, master, {"A": net, "B": f"q{sources[position + 1]}",
                                                              "Y": f"n{index}_{position}"})
            net = f"n{index}_{position}"
        netlist.instances[name(index)] = Instance(name(index), FLOP, {"CLK": "scan_clk", "D": net, "SE": "scan_en",
                                                                      "SI": None, "QN": f"q{index}"})
    netlist.connect_terminals(library)
    return netlist


def test_a_renamed_tenth_of_a_full_size_block_matches_in_seconds(library, config):
    new_netlist = random_block(library, False)
    earlier_netlist = random_block(library, True)
    assert len(new_netlist.instances) == 57600
    started = time.perf_counter()
    new = drop.Side(new_netlist, library, find_scan_design(new_netlist, library, config), config)
    earlier = drop.Side(earlier_netlist, library, find_scan_design(earlier_netlist, library, config, earlier=True),
                        config)
    matching = drop.match(new, earlier)
    elapsed = time.perf_counter() - started
    assert elapsed < 30.0, f"matching took {elapsed:.1f} s"
    assert (matching.by_name, matching.by_connection) == (6480, 720)
    assert all(old == name.replace("u_9.", "u_moved.") for name, old in matching.elements.items())
