import os
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
CASES = HERE.parent
for folder in (CASES / "spec", CASES / "drop"):
    sys.path.insert(0, str(folder))

import drop_cases  # noqa: E402
from make_spec_cases import Design, render  # noqa: E402

PREFIX = "lulua_"
LINK_BUFFER = "BUFx3_ASAP7_75t_R"
HOLD_CELLS = ["HB1xp67_ASAP7_75t_R", "HB2xp67_ASAP7_75t_R", "HB3xp67_ASAP7_75t_R",
              "HB4xp67_ASAP7_75t_R"]
SHIFT_SDC = HERE / "isolation_shift.sdc"
ROUTE_SHIFT_SDC = HERE / "isolation_route_shift.sdc"
ROUTE_FUNCTIONAL_SDC = HERE / "isolation_route_functional.sdc"
ROUTE_BUILD = CASES / "spec" / "link_route_build.tcl"
RCX_RULES = "$FLOW_HOME/platforms/asap7/rcx_patterns.rules"

WIDTH = 110.0
HEIGHT = 40.0
ROW = {"a": 12.15, "b": 21.87, "c": 31.59}
ABOVE = 0.54
LATENCY = {"clk_a_leaf": 100.0, "clk_a_late": 150.0, "clk_b_leaf": 100.0, "clk_c_leaf": 100.0}


def _scan_ports(design, pairs):
    for name_in, name_out, row in pairs:
        design.port(name_in, "input", 0.0, row + 0.135)
        design.port(name_out, "output", WIDTH, row + 0.135)


def _port_net(design, port, net):
    entry = next(item for item in design.ports if item["name"] == port)
    entry["net"] = design.net(net)
    design.nets.pop(port, None)


def _functional(design, name, x, row, **pins):
    design.cell(name, "INVx1", x, row + ABOVE, **pins)


# the main case: three chains of five elements in one row each, far
# apart, so that the place order is the only short one

def main_design():
    design = Design("iso_main", WIDTH, HEIGHT)
    design.clocking(["clk_a", "clk_b", "clk_c"])
    _scan_ports(design, [("si0", "so0", ROW["a"]), ("si1", "so1", ROW["b"]),
                         ("si2", "so2", ROW["c"])])
    for index, row in enumerate(ROW.values()):
        design.port(f"din{index}", "input", 0.0, row + 1.5)

    # chain 0: short, middle and long links with functional loads, the long
    # one into a late leaf, and a long link into the port buffer
    clock, late = design.leaf("clk_a"), "clk_a_late"
    design.net(late, "CLOCK")
    design.cell("u_cbuf_late", "BUFx2", 3.5, 7.02, A="gclk_a", Y=late)
    row = ROW["a"]
    design.flop("a0", "SDFHx1", 2.0, row, clock, se="scan_en", si="si0", data="din0")
    design.flop("a1", "SDFHx1", 6.0, row, clock, se="scan_en", si="a0_qn", data="a0_qn")
    design.flop("a2", "SDFHx1", 16.0, row, clock, se="scan_en", si="a1_qn", data="a1_qn")
    design.flop("a3", "SDFHx1", 46.0, row, late, se="scan_en", si="a2_qn", data="a2_qn")
    design.flop("a4", "SDFHx1", 50.0, row, clock, se="scan_en", si="a3_qn", data="a3_qn")
    _functional(design, "u_fa4", 51.0, row, A="a4_qn")
    design.cell("u_sobuf0", "BUFx2", 106.0, row, A="a4_qn", Y="so0")

    # chain 1: a flagged source net, a dont-touch sink behind its place-stage
    # link buffer, and a bare scan-out port on the last element's net
    clock = design.leaf("clk_b")
    row = ROW["b"]
    design.flop("b0", "SDFHx1", 2.0, row, clock, se="scan_en", si="si1", data="din1")
    design.cell("lulua_chain1_link1", "BUFx3", 26.6, row, A="b0_qn", Y="lulua_chain1_link1_y")
    design.flop("b1", "SDFHx1", 27.0, row, clock, se="scan_en", si="lulua_chain1_link1_y",
                data="b0_qn")
    design.flop("b2", "SDFHx1", 31.0, row, clock, se="scan_en", si="b1_qn", data="b1_qn")
    design.cell("lulua_chain1_link3", "BUFx3", 55.6, row, A="b2_qn", Y="lulua_chain1_link3_y")
    design.flop("b3", "SDFHx1", 56.0, row, clock, se="scan_en", si="lulua_chain1_link3_y",
                data="b2_qn")
    design.flop("b4", "SDFHx1", 60.0, row, clock, se="scan_en", si="b3_qn", data="b3_qn")
    _functional(design, "u_fb4", 61.0, row, A="b4_qn")
    _port_net(design, "so1", "b4_qn")

    # chain 2: a source with scan loads only, links through the netlist's own
    # buffers, and a port on a net of its own name
    clock = design.leaf("clk_c")
    row = ROW["c"]
    design.flop("c0", "SDFHx1", 2.0, row, clock, se="scan_en", si="si2", data="din2")
    design.flop("c1", "SDFHx1", 27.0, row, clock, se="scan_en", si="c0_qn", data="din2")
    design.flop("c2", "SDFHx1", 31.0, row, clock, se="scan_en", si="c1_qn", data="c1_qn")
    _functional(design, "u_fc2", 32.0, row, A="c2_qn")
    design.cell("u_cdrv", "BUFx2", 40.0, row, A="c2_qn", Y="c_drv_y")
    design.flop("c3", "SDFHx1", 56.0, row, clock, se="scan_en", si="c_drv_y", data="din2")
    design.cell("u_cfan", "BUFx2", 64.0, row, A="c3_qn", Y="c_fan_y")
    design.cell("u_fc3", "NAND2xp5", 65.0, row + ABOVE, A="c_fan_y", B="din2")
    design.cell("c4", "SDFHx1", 81.0, row, CLK=clock, D="din2", SE="scan_en", SI="c_fan_y",
                QN="so2")
    _functional(design, "u_fc4", 82.0, row, A="so2")
    return design


MAIN_FLAGGED_NETS = ["b0_qn"]
MAIN_DONT_TOUCH = ["b3"]


def main_facts():
    facts = main_design().facts()
    for net in facts["nets"]:
        net["dont_touch"] = net["name"] in MAIN_FLAGGED_NETS
    return facts


def main_chains():
    return [("si0", "so0", [("free", "clk_a_rise", ["a0", "a1", "a2", "a3", "a4"])]),
            ("si1", "so1", [("free", "clk_b_rise", ["b0", "b1", "b2", "b3", "b4"])]),
            ("si2", "so2", [("free", "clk_c_rise", ["c0", "c1", "c2", "c3", "c4"])])]


# links that the rule skips and that would break a check of the result:
# a scan-in port and a lockup latch with functional loads, a dont-touch sink
# stitched without a link buffer, and links that already start at a
# prefixed buffer, one of them named as an isolation buffer

def skip_design():
    design = Design("iso_skip", WIDTH, HEIGHT)
    design.clocking(["clk_a", "clk_b", "clk_c"])
    _scan_ports(design, [("si0", "so0", ROW["a"]), ("si1", "so1", ROW["b"])])
    design.port("din0", "input", 0.0, ROW["a"] + 1.5)
    design.port("din1", "input", 0.0, ROW["b"] + 1.5)

    row = ROW["a"]
    clock_a, clock_b = design.leaf("clk_a"), design.leaf("clk_b")
    _functional(design, "u_fsi", 1.5, row, A="si0")
    design.flop("d0", "SDFHx1", 26.0, row, clock_a, se="scan_en", si="si0", data="din0")
    design.flop("d1", "SDFHx1", 30.0, row, clock_a, se="scan_en", si="d0_qn", data="d0_qn")
    design.cell("lulua_chain0_lockup0", "DLLx1", 31.6, row, CLK=clock_a, D="d1_qn",
                Q="lulua_chain0_lockup0_q")
    _functional(design, "u_flatch", 33.0, row, A="lulua_chain0_lockup0_q")
    design.flop("e0", "SDFHx1", 57.0, row, clock_b, se="scan_en", si="lulua_chain0_lockup0_q",
                data="din0")
    design.flop("e1", "SDFHx1", 82.0, row, clock_b, se="scan_en", si="e0_qn", data="e0_qn")
    design.cell("u_sobuf0", "BUFx2", 106.0, row, A="e1_qn", Y="so0")

    row = ROW["b"]
    clock = design.leaf("clk_c")
    design.flop("f0", "SDFHx1", 2.0, row, clock, se="scan_en", si="si1", data="din1")
    design.cell("lulua_chain1_link1", "BUFx3", 3.4, row, A="f0_qn", Y="lulua_chain1_link1_y")
    _functional(design, "u_ff0", 3.0, row, A="f0_qn")
    design.flop("f1", "SDFHx1", 27.0, row, clock, se="scan_en", si="lulua_chain1_link1_y",
                data="din1")
    design.flop("f2", "SDFHx1", 52.0, row, clock, se="scan_en", si="f1_qn", data="f1_qn")
    design.cell("lulua_chain1_iso2", "BUFx3", 53.4, row, A="f2_qn", Y="lulua_chain1_iso2_y")
    design.flop("f3", "SDFHx1", 77.0, row, clock, se="scan_en", si="lulua_chain1_iso2_y",
                data="f2_qn")
    design.cell("u_sobuf1", "BUFx2", 106.0, row, A="f3_qn", Y="so1")
    return design


SKIP_DONT_TOUCH = ["e1"]


def skip_facts():
    return skip_design().facts()


def skip_chains():
    return [("si0", "so0", [("free", "clk_a_rise", ["d0", "d1"]), ("latch", "lulua_chain0_lockup0"),
                            ("free", "clk_b_rise", ["e0", "e1"])]),
            ("si1", "so1", [("free", "clk_c_rise", ["f0", "f1", "f2", "f3"])])]


def config_text(top, scan_in, scan_out, dont_touch, fraction=1.0, limit=None, extra=""):
    text = drop_cases.block_config(top, scan_in, scan_out, dont_touch=dont_touch,
                                   margins={"added_area_fraction": fraction})
    text += f'\n[sdc]\nshift = "{SHIFT_SDC}"\n'
    if limit is not None:
        text += f"\n[cts]\nisolate_link_um = {limit}\n"
    return text + extra


def write_case(folder, facts, chains, dont_touch, **config):
    """The case's facts, SCANDEF and configuration in folder."""
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    ports = [chain[0] for chain in chains], [chain[1] for chain in chains]
    paths = {"facts": folder / "design.json", "scandef": folder / "input.def",
             "config": folder / "block.toml"}
    paths["facts"].write_text(render(facts))
    paths["scandef"].write_text(drop_cases.scandef(facts["top"], chains))
    paths["config"].write_text(config_text(facts["top"], *ports, dont_touch, **config))
    return paths


def standard_cell_area(facts):
    """Area of every instance with a signal pin, and of those with the
    prefix, from the facts' cell sizes."""
    total = prefixed = 0.0
    for item in facts["instances"]:
        if not item["pins"]:
            continue
        area = item["size"][0] * item["size"][1]
        total += area
        if item["name"].startswith(PREFIX):
            prefixed += area
    return total, prefixed


# a routed block as the route stage finds it: an isolation buffer beside its
# source, whose sink sits two delay cells later on the clock line

ROUTE_TOP = "iso_route"
ROUTE_SEEDS = {
    "r0": (1.5, 1.9), "lulua_chain0_iso1": (3.0, 1.9), "out0": (1.9, 2.44), "r1": (9.5, 1.9),
    "r2": (9.0, 6.0), "tm_inv": (4.0, 3.8), "mux_a": (4.6, 3.8), "root_a": (5.4, 3.8),
    "clk_a_delay0": (6.0, 4.9), "clk_a_delay1": (6.8, 4.9), "clk_a_early_buffer": (6.2, 3.8),
    "clk_a_late_buffer": (7.0, 3.8),
}


def route_netlist():
    ports = ["clk_a", "scan_clk", "test_mode", "scan_en", "d", "scan_in", "scan_out", "q_out0"]
    wires = ["test_mode_n", "clk_mux_a", "clk_a_line0", "clk_a_line1", "clk_a_line2",
             "clk_a_early", "clk_a_late", "r0_qn", "r1_qn", "lulua_chain0_iso1_y"]
    lines = [f"module {ROUTE_TOP} ({', '.join(ports)});"]
    lines += [f"  input {port};" for port in ports[:6]]
    lines += [f"  output {port};" for port in ports[6:]]
    lines += [f"  wire {name};" for name in wires]
    lines += [
        "  INVx1_ASAP7_75t_R tm_inv (.A(test_mode), .Y(test_mode_n));",
        "  AO22x1_ASAP7_75t_R mux_a (.A1(clk_a), .A2(test_mode_n), .B1(scan_clk), .B2(test_mode),"
        " .Y(clk_mux_a));",
        "  BUFx2_ASAP7_75t_R root_a (.A(clk_mux_a), .Y(clk_a_line0));",
        "  HB4xp67_ASAP7_75t_R clk_a_delay0 (.A(clk_a_line0), .Y(clk_a_line1));",
        "  HB4xp67_ASAP7_75t_R clk_a_delay1 (.A(clk_a_line1), .Y(clk_a_line2));",
        "  BUFx2_ASAP7_75t_R clk_a_early_buffer (.A(clk_a_line0), .Y(clk_a_early));",
        "  BUFx2_ASAP7_75t_R clk_a_late_buffer (.A(clk_a_line2), .Y(clk_a_late));",
        "  SDFHx1_ASAP7_75t_R r0 (.CLK(clk_a_early), .D(d), .SE(scan_en), .SI(scan_in),"
        " .QN(r0_qn));",
        f"  {LINK_BUFFER} lulua_chain0_iso1 (.A(r0_qn), .Y(lulua_chain0_iso1_y));",
        "  INVx1_ASAP7_75t_R out0 (.A(r0_qn), .Y(q_out0));",
        "  SDFHx1_ASAP7_75t_R r1 (.CLK(clk_a_late), .D(d), .SE(scan_en), .SI(lulua_chain0_iso1_y),"
        " .QN(r1_qn));",
        "  SDFHx1_ASAP7_75t_R r2 (.CLK(clk_a_early), .D(r1_qn), .SE(scan_en), .SI(r1_qn),"
        " .QN(scan_out));",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


def route_seeds():
    lines = ["set seeds {"]
    lines += [f"  {name} {x:.3f} {y:.3f}" for name, (x, y) in ROUTE_SEEDS.items()]
    lines += ["}", "set dont_touch_instances {}", "set dont_touch_nets {}"]
    return "\n".join(lines) + "\n"


def route_scandef():
    chains = [("scan_in", "scan_out", [("free", "clk_a_rise", ["r0", "r1", "r2"])])]
    return drop_cases.scandef(ROUTE_TOP, chains)


def route_config():
    text = drop_cases.block_config(ROUTE_TOP, ["scan_in"], ["scan_out"],
                                   margins={"added_area_fraction": 1.0})
    return text + "\n".join([
        "", "[sdc]", f'functional = "{ROUTE_FUNCTIONAL_SDC}"', f'shift = "{ROUTE_SHIFT_SDC}"',
        "", "[route]", f'rcx_rules = "{RCX_RULES}"', 'signal_layers = "M2-M7"',
        'clock_layers = "M2-M7"', 'filler = ["FILLER*"]', "threads = 1", "",
        "[cells.flavor]", '"_R" = "RVT"', ""])


def build_route_case(folder):
    """Write the routed block into folder and build it; returns the paths of
    the routed database, its netlist, the SCANDEF and the configuration."""
    folder = Path(folder).resolve()
    folder.mkdir(parents=True, exist_ok=True)
    paths = {name: folder / name for name in ("source.v", "seeds.tcl", "placed.odb", "routed.odb",
                                              "input.v", "input.def", "route.toml", "build.log",
                                              "build_drc.rpt")}
    paths["source.v"].write_text(route_netlist())
    paths["seeds.tcl"].write_text(route_seeds())
    paths["input.def"].write_text(route_scandef())
    paths["route.toml"].write_text(route_config())
    environment = dict(os.environ)
    environment.update({
        "LINK_CASE_NETLIST": str(paths["source.v"]), "LINK_CASE_TOP": ROUTE_TOP,
        "LINK_CASE_SEEDS": str(paths["seeds.tcl"]), "LINK_CASE_PLACED": str(paths["placed.odb"]),
        "LINK_CASE_ROUTED": str(paths["routed.odb"]), "LINK_CASE_VERILOG": str(paths["input.v"]),
        "LINK_CASE_DRC": str(paths["build_drc.rpt"]),
    })
    command = ["openroad", "-no_init", "-no_splash", "-exit", "-threads", "2", str(ROUTE_BUILD)]
    result = subprocess.run(command, cwd=folder, env=environment, capture_output=True, text=True,
                            timeout=600)
    paths["build.log"].write_text(result.stdout + result.stderr)
    if result.returncode != 0 or "[ERROR" in result.stdout or not paths["routed.odb"].is_file():
        raise AssertionError(f"route case build failed, see {paths['build.log']}:\n"
                             f"{result.stdout[-3000:]}\n{result.stderr[-3000:]}")

    # an input with DRC markers keeps the ECO route busy to its iteration limit
    if not paths["build_drc.rpt"].is_file() or paths["build_drc.rpt"].read_text().strip():
        raise AssertionError(f"route case has DRC violations or no report ({paths['build_drc.rpt']})")
    return paths


def verilog(facts):
    """Flat Verilog of a facts file, with an assign for every port on a net
    of another name."""
    text = drop_cases.verilog(facts)
    assigns = [f"  assign {port['name']} = {port['net']};" for port in facts["ports"]
               if port["net"] and port["net"] != port["name"]]
    return text.replace("endmodule", "\n".join(assigns + ["endmodule"])) if assigns else text
