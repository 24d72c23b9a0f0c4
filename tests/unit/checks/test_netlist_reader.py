import time

import pytest

from lulua_scan.check import load_config, load_library
from lulua_scan.errors import InputError
from lulua_scan.netlist import PORT
from lulua_scan.verilog import CONST0, CONST1, constant_bits, database_name, read_verilog, verilog_identifier

from check_cases import CONFIG, case


def read(tmp_path, text, library=None):
    path = tmp_path / "netlist.v"
    path.write_text(text)
    return read_verilog(path, library)


def test_openroad_style_netlist(tmp_path):
    netlist = read(tmp_path, r"""
module top (clk, addr, q, \odd[1] );
 input clk;
 input [1:0] addr;
 output [3:0] q;
 output \odd[1] ;

 wire \u_a.reg[3] ;
 wire [31:0] rdata;

 SDFHx1_ASAP7_75t_R \u_a.r[0]$_DFF_  (.CLK(clk),
    .QN(\u_a.reg[3] ),
    .D(addr[0]),
    .SE(zero_),
    .SI(\u_a.reg[3] ));
 fakeram7_256x32 ram (.rd_out({rdata[31], rdata[30], rdata[29], rdata[28], rdata[27], rdata[26], rdata[25],
    rdata[24], rdata[23], rdata[22], rdata[21], rdata[20], rdata[19], rdata[18], rdata[17], rdata[16],
    rdata[15], rdata[14], rdata[13], rdata[12], rdata[11], rdata[10], rdata[9], rdata[8], rdata[7],
    rdata[6], rdata[5], rdata[4], rdata[3], rdata[2], rdata[1], rdata[0]}),
    .addr_in({6'b0, addr}));
 assign q[0] = rdata[0];
 assign q[3:1] = rdata[3:1];
 assign \odd[1]  = clk;
endmodule
""")
    flop = netlist.instances["u_a.r\\[0\\]$_DFF_"]
    assert flop.pins == {"CLK": "clk", "QN": "u_a.reg\\[3\\]", "D": "addr[0]", "SE": "zero_", "SI": "u_a.reg\\[3\\]"}
    ram = netlist.instances["ram"]
    assert ram.pins["rd_out[31]"] == "rdata[31]"
    assert ram.pins["rd_out[0]"] == "rdata[0]"
    assert ram.pins["addr_in[7]"] == CONST0
    assert ram.pins["addr_in[1]"] == "addr[1]"
    # an assign keeps the right-hand name, as OpenROAD does
    assert netlist.ports["q[0]"].net == "rdata[0]"
    assert netlist.ports["q[3]"].net == "rdata[3]"
    assert netlist.ports["odd\\[1\\]"].net == "clk"
    assert netlist.verilog_ports[1] == ("addr", "input", (1, 0))


def test_yosys_style_netlist(tmp_path):
    netlist = read(tmp_path, r"""
/* Generated */
(* top = 1 *)
module top(a, y);
  (* src = "x.sv:1" *)
  input [3:0] a;
  wire [3:0] a;
  output y;
  wire y;
  wire _1_;
  // a comment
  NAND2xp33_ASAP7_75t_R _2_ (.A(a[0]), .B(1'h1), .Y(_1_));
  INVx1_ASAP7_75t_R \u_x.inv  (.A(_1_), .Y(y));
  TIEHIx1_ASAP7_75t_R tie (.H());
endmodule
""")
    assert netlist.instances["_2_"].pins == {"A": "a[0]", "B": CONST1, "Y": "_1_"}
    assert netlist.instances["u_x.inv"].pins["Y"] == "y"
    assert netlist.instances["tie"].pins == {"H": None}
    assert [name for name in netlist.ports] == ["a[3]", "a[2]", "a[1]", "a[0]", "y"]


def test_constants():
    assert constant_bits("4'b10x1") == [CONST1, CONST0, None, CONST1]
    assert constant_bits("3'h5") == [CONST1, CONST0, CONST1]
    assert constant_bits("2'd2") == [CONST1, CONST0]
    assert constant_bits("30'b0") == [CONST0] * 30


def test_names_round_trip():
    for verilog in ("plain_1", "\\u_a.r[0]$_DFF_ ", "\\a/b[1] "):
        name = database_name(verilog.rstrip(" "))
        assert verilog_identifier(name) == verilog
    assert database_name("\\u_a/r[1]") == "u_a\\/r\\[1\\]"


def test_directions_from_liberty(tmp_path):
    config = load_config(CONFIG)
    library = load_library(config)
    netlist = read_verilog(case("three_chains.v"), library)
    assert netlist.nets["a0_q"].drivers == [("a0", "QN")]
    assert sorted(netlist.nets["a0_q"].loads) == [("lulua_hold_0", "A"), ("u_logic0", "A"), ("u_ram", "addr_in[7]")]
    assert netlist.nets["ram_q[2]"].loads == [(PORT, "dout[1]")]


@pytest.mark.parametrize("text, message", [
    ("module top (a); input a; BUFx2_ASAP7_75t_R u (a, b); endmodule", "only named port connections"),
    ("module top (a); input a; sub u (.A(a)); endmodule\nmodule sub (A); input A; endmodule", "must be flat"),
    ("module top (a); input a; BUFx2_ASAP7_75t_R u (.A(a) endmodule", "expected"),
])
def test_unsupported_input_is_refused(tmp_path, text, message):
    path = tmp_path / "bad.v"
    path.write_text(text)
    with pytest.raises(InputError) as error:
        read_verilog(path, top="top")
    assert message in str(error.value)


def test_fifty_thousand_instances_read_in_seconds(tmp_path):
    lines = ["module big (clk, si, so);", " input clk;", " input si;", " output so;"]
    previous = "si"
    for index in range(50000):
        if index % 5 == 0:
            lines.append(f" SDFHx1_ASAP7_75t_R \\u_core.q_reg[{index}]$_DFF_P_  (.CLK(clk),\n    .QN(\\u_core.n[{index}] ),\n"
                         f"    .D(\\u_core.n[{(index * 7) % 50000}] ),\n    .SE(zero_),\n    .SI({previous}));")
            previous = f"\\u_core.n[{index}] "
        else:
            lines.append(f" NAND2xp5_ASAP7_75t_R _{index}_ (.A(\\u_core.n[{(index * 13) % 50000}] ),\n"
                         f"    .B(\\u_core.n[{(index * 31) % 50000}] ),\n    .Y(\\u_core.n[{index}] ));")
    lines += [f" assign so = {previous};", "endmodule"]
    path = tmp_path / "big.v"
    path.write_text("\n".join(lines) + "\n")
    start = time.monotonic()
    netlist = read_verilog(path)
    elapsed = time.monotonic() - start
    assert len(netlist.instances) == 50000
    assert elapsed < 20, f"reading took {elapsed:.1f} s"


def test_physical_cells_need_no_liberty(tmp_path):
    library = load_library(load_config(CONFIG))
    netlist = read(tmp_path, """
module top (a, y);
 input a;
 output y;
 TAPCELL_ASAP7_75t_R TAP_0 ();
 FILLERxp5_ASAP7_75t_R FILLER_1 ();
 BUFx2_ASAP7_75t_R u (.A(a), .Y(y));
endmodule
""", library)
    assert netlist.nets["y"].drivers == [("u", "Y")]
    with pytest.raises(InputError, match="master NOSUCHx1_ASAP7_75t_R is in no Liberty file"):
        read(tmp_path, "module top (a); input a; NOSUCHx1_ASAP7_75t_R u (.A(a)); endmodule", library)
