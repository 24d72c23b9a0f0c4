import pytest

from lulua_scan.check import load_config, load_library
from lulua_scan.errors import InputError
from lulua_scan.measure import RoutedNet, ScanLoads, scan_length, scan_wirelength
from lulua_scan.netlist import PORT
from lulua_scan.verilog import read_verilog

from check_cases import CONFIG

LINKS = r"""
module links (clk, si, din, so, dout);
  input clk, si, din;
  output so, dout;
  wire q0, h0, h1, q1, b1, q2, q3, n1, n2;
  SDFHx1_ASAP7_75t_R f0 (.CLK(clk), .D(din), .SE(1'b1), .SI(si), .QN(q0));
  HB1xp67_ASAP7_75t_R u_hold_a (.A(q0), .Y(h0));
  HB1xp67_ASAP7_75t_R u_hold_b (.A(h0), .Y(h1));
  SDFHx1_ASAP7_75t_R f1 (.CLK(clk), .D(din), .SE(1'b1), .SI(h1), .QN(q1));
  BUFx2_ASAP7_75t_R u_mid (.A(q1), .Y(b1));
  NAND2xp5_ASAP7_75t_R u_logic1 (.A(q1), .B(din), .Y(n1));
  SDFHx1_ASAP7_75t_R f2 (.CLK(clk), .D(n1), .SE(1'b1), .SI(b1), .QN(q2));
  NAND2xp5_ASAP7_75t_R u_logic2 (.A(q2), .B(din), .Y(n2));
  SDFHx1_ASAP7_75t_R f3 (.CLK(clk), .D(n2), .SE(1'b1), .SI(q2), .QN(q3));
  BUFx2_ASAP7_75t_R u_out (.A(q3), .Y(so));
  INVx1_ASAP7_75t_R u_dout (.A(n2), .Y(dout));
endmodule
"""


@pytest.fixture(scope="module")
def links(tmp_path_factory):
    path = tmp_path_factory.mktemp("links") / "links.v"
    path.write_text(LINKS)
    config = load_config(CONFIG)
    library = load_library(config)
    netlist = read_verilog(path, library)
    return netlist, ScanLoads(netlist, library, ["so"])


def wire(name, segments, pins):
    """Segments are (a, b, length) between named points, pins map a terminal to a point."""
    edges = {}
    for first, second, length in segments:
        edges.setdefault(first, []).append((second, length))
        edges.setdefault(second, []).append((first, length))
    return RoutedNet(name, edges, pins)


def test_scan_loads(links):
    netlist, loads = links
    assert loads.is_scan(("f1", "SI"))
    assert loads.is_scan(("u_hold_b", "A"))
    assert loads.is_scan(("u_hold_a", "A"))
    assert loads.is_scan(("u_mid", "A"))
    assert loads.is_scan((PORT, "so"))
    assert loads.is_scan(("u_out", "A"))
    assert not loads.is_scan(("u_logic1", "A"))
    assert not loads.is_scan(("f2", "D"))


def test_hold_cells_on_a_link_count_whole(links):
    """QN -> HB -> HB -> SI: every net serves scan loads only."""
    netlist, loads = links
    routed = {
        "q0": wire("q0", [("f0", "a", 300), ("a", "h", 200)], {("f0", "QN"): "f0", ("u_hold_a", "A"): "h"}),
        "h0": wire("h0", [("ha", "hb", 150)], {("u_hold_a", "Y"): "ha", ("u_hold_b", "A"): "hb"}),
        "h1": wire("h1", [("hb", "x", 100), ("x", "f1", 250), ("x", "stub", 40)],
                   {("u_hold_b", "Y"): "hb", ("f1", "SI"): "f1"}),
    }
    lengths = scan_wirelength(netlist, loads, ["q0", "h0", "h1"], routed, 1000)
    assert lengths == {"q0": 0.5, "h0": 0.15, "h1": 0.39}


def test_mid_link_buffer_counts_from_the_branch_point(links):
    """The driver of a mid-link buffer also feeds logic: only the branch to the buffer counts."""
    netlist, loads = links
    net = wire("q1", [("f1", "branch", 400), ("branch", "mid", 120), ("branch", "logic", 300)],
               {("f1", "QN"): "f1", ("u_mid", "A"): "mid", ("u_logic1", "A"): "logic"})
    counted, total = scan_length(net, ("f1", "QN"), netlist.nets["q1"].loads, loads.is_scan)
    assert (counted, total) == (120, 820)


def test_one_si_and_one_functional_load(links):
    netlist, loads = links
    net = wire("q2", [("f2", "p", 100), ("p", "q", 50), ("q", "si", 70), ("q", "logic", 90), ("p", "stub", 20),
                      ("si", "pin_end", 6)],
               {("f2", "QN"): "f2", ("f3", "SI"): "si", ("u_logic2", "A"): "logic"})
    counted, total = scan_length(net, ("f2", "QN"), netlist.nets["q2"].loads, loads.is_scan)
    # the stub off the trunk is functional, the one past the SI pin is scan
    assert (counted, total) == (76, 336)


def test_functional_net_counts_nothing(links):
    netlist, loads = links
    net = wire("n2", [("u", "v", 500)], {("u_logic2", "Y"): "u", ("f3", "D"): "v", ("u_dout", "A"): "v"})
    assert scan_length(net, ("u_logic2", "Y"), netlist.nets["n2"].loads, loads.is_scan) == (0.0, 500)


def test_scan_net_without_wire_is_an_error(links):
    netlist, loads = links
    with pytest.raises(InputError, match="net has loads but no routed wire"):
        scan_wirelength(netlist, loads, ["q0"], {}, 1000)
    with pytest.raises(InputError, match="net has loads but no routed wire"):
        scan_length(RoutedNet("q0", {}, {}), ("f0", "QN"), netlist.nets["q0"].loads, loads.is_scan)


def test_wire_that_misses_a_pin_is_an_error(links):
    netlist, loads = links
    net = wire("q1", [("f1", "branch", 400), ("branch", "mid", 120)],
               {("f1", "QN"): "f1", ("u_mid", "A"): "mid", ("u_logic1", "A"): None})
    with pytest.raises(InputError, match="does not reach u_logic1/A"):
        scan_length(net, ("f1", "QN"), netlist.nets["q1"].loads, loads.is_scan)
