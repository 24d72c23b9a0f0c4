import json
import re
import subprocess
import sys
from dataclasses import dataclass, field
from pathlib import Path

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parent / "spec"))

from make_spec_cases import Design, render  # noqa: E402

ROW = 19.98
CORE_X0 = 1.026
SITE_WIDTH = 0.054
PITCH = 56

LIBERTY = "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_"
FAMILIES = [("SEQ", "220123", ".lib"), ("INVBUF", "220122", ".lib.gz"),
            ("SIMPLE", "211120", ".lib.gz"), ("AO", "211120", ".lib.gz")]


def column(sites):
    return round(CORE_X0 + SITE_WIDTH * sites, 3)


def row_positions(count, first=74, pitch=PITCH):
    return [column(first + pitch * index) for index in range(count)]


def bus(stem, *indices, suffix=""):
    """A name as the database stores it, with escaped bus brackets."""
    return stem + "".join(f"\\[{index}\\]" for index in indices) + suffix


def output(name):
    return f"{name}_qn"


# file writers

def identifier(name):
    raw = re.sub(r"\\(.)", r"\1", name)
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", raw):
        return raw
    return "\\" + raw + " "


def verilog(facts):
    """Flat structural Verilog of a facts file, which a reader turns back into
    the same database names."""
    port_names = {port["name"] for port in facts["ports"]}
    lines = [f"module {facts['top']} ("
             + ", ".join(identifier(port["name"]) for port in facts["ports"]) + ");"]
    for port in facts["ports"]:
        lines.append(f"  {port['direction']} {identifier(port['name'])};")
    for net in facts["nets"]:
        if net["name"] not in port_names:
            lines.append(f"  wire {identifier(net['name'])};")
    for instance in facts["instances"]:
        pins = ", ".join(f".{pin}({identifier(net) if net else ''})"
                         for pin, net in instance["pins"].items())
        lines.append(f"  {instance['master']} {identifier(instance['name'])} ({pins});")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def scandef(top, chains):
    """SCANDEF text of chains given as (scan_in, scan_out, items). An item is
    ("free", group, names), ("segment", group, names), ("latch", name) or
    ("entry", name); a latch or an entry buffer joins the pieces around it."""
    pieces = []
    for index, (scan_in, scan_out, items) in enumerate(chains):
        own = []
        start = ("PIN", scan_in)
        for item in items:
            if item[0] in ("latch", "entry"):
                pins = ("D", "Q") if item[0] == "latch" else ("A", "Y")
                own[-1]["stop"] = (item[1], pins[0])
                start = (item[1], pins[1])
                continue
            if own and own[-1]["stop"] is None:
                last = own[-1]["names"][-1]
                own[-1]["stop"] = (last, "QN")
                start = (last, "QN")
            own.append({"kind": item[0], "group": item[1], "names": item[2],
                        "start": start, "stop": None})
        own[-1]["stop"] = ("PIN", scan_out)
        for number, piece in enumerate(own):
            piece["name"] = f"chain{index}_{number}"
        pieces += own
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', f"DESIGN {top} ;", "",
             f"SCANCHAINS {len(pieces)} ;"]
    for piece in pieces:
        keyword = "FLOATING" if piece["kind"] == "free" else "ORDERED"
        lines += [f"- {piece['name']}", f"  + PARTITION {piece['group']}",
                  f"  + START {' '.join(piece['start'])}", f"  + {keyword}"]
        lines += [f"    {name} ( IN SI ) ( OUT QN )" for name in piece["names"]]
        lines.append(f"  + STOP {' '.join(piece['stop'])} ;")
    lines += ["END SCANCHAINS", "", "END DESIGN"]
    return "\n".join(lines) + "\n"


def quoted(values):
    return "[" + ", ".join(json.dumps(value) for value in values) + "]"


def block_config(top, scan_in, scan_out, synchronizer=(), dont_touch=(), exclude=(),
                 place=None, margins=None):
    lines = ["[design]", f'top = "{top}"', f"scan_in = {quoted(scan_in)}",
             f"scan_out = {quoted(scan_out)}", 'scan_enable = "scan_en"',
             'test_mode = "test_mode"', 'scan_clock = "scan_clk"', "", "[liberty]"]
    for corner, process in (("fast", "FF"), ("slow", "SS")):
        lines.append(f"{corner} = [")
        for family, date, suffix in FAMILIES:
            lines.append(f'  "{LIBERTY}{family}_RVT_{process}_nldm_{date}{suffix}",')
        lines.append("]")
    lines += ["", "[rules]", f"dont_touch = {quoted(dont_touch)}",
              f"synchronizer = {quoted(synchronizer)}"]
    for pattern, reason in exclude:
        lines += ["", "[[rules.exclude]]", f"pattern = {json.dumps(pattern)}",
                  f"reason = {json.dumps(reason)}"]
    lines += ["", "[cells]", 'lockup_high = "DHLx1_ASAP7_75t_R"',
              'lockup_low = "DLLx1_ASAP7_75t_R"', 'link_buffer = "BUFx3_ASAP7_75t_R"',
              'hold = ["HB1xp67_ASAP7_75t_R", "HB2xp67_ASAP7_75t_R", '
              '"HB3xp67_ASAP7_75t_R", "HB4xp67_ASAP7_75t_R"]',
              'prefix = "lulua_"', "", "[place]", "seed = 1"]
    for key, value in (place or {}).items():
        lines.append(f"{key} = {value}")
    lines += ["", "[margins]", "shift_hold_uncertainty_ps = 10.0", "hold_target_ps = 5.0",
              "setup_margin_ps = 25.0", "estimation_error_ps = 8.0"]
    for key, value in (margins or {}).items():
        lines.append(f"{key} = {value}")
    return "\n".join(lines) + "\n"


@dataclass
class Case:
    """A netlist drop: the new design as facts, the earlier design that is
    written as Verilog, and the earlier SCANDEF."""

    name: str
    new: dict
    earlier: dict
    chains: list
    synchronizer: list = field(default_factory=list)
    dont_touch: list = field(default_factory=list)
    earlier_synchronizer: list = field(default_factory=list)

    @property
    def top(self):
        return self.new["top"]

    def ports(self, direction):
        names = [port["name"] for port in self.new["ports"]]
        stem = "si" if direction == "in" else "so"
        return [name for name in names if re.fullmatch(rf"{stem}\d+", name)]

    def config(self, **options):
        options.setdefault("synchronizer", self.synchronizer)
        options.setdefault("dont_touch", self.dont_touch)
        return block_config(self.top, self.ports("in"), self.ports("out"), **options)

    def earlier_config(self):
        """The configuration as it stood before the drop, for checking the
        earlier design on its own."""
        return block_config(self.top, self.ports("in"), self.ports("out"),
                            synchronizer=self.earlier_synchronizer,
                            dont_touch=self.earlier_synchronizer)

    def scandef(self):
        return scandef(self.top, self.chains)

    def write(self, folder, config=None, scandef_text=None):
        """Write the case's files into folder and return their paths."""
        folder = Path(folder)
        folder.mkdir(parents=True, exist_ok=True)
        paths = {
            "facts": folder / "design.json",
            "config": folder / "block.toml",
            "scandef": folder / "earlier.def",
            "earlier": folder / "earlier.v",
        }
        paths["facts"].write_text(render(self.new))
        paths["config"].write_text(config if config is not None else self.config())
        paths["scandef"].write_text(scandef_text if scandef_text is not None else self.scandef())
        paths["earlier"].write_text(verilog(self.earlier))
        return paths


def instance(facts, name):
    return next(item for item in facts["instances"] if item["name"] == name)


def centre(facts, name):
    item = instance(facts, name)
    return (item["location"][0] + item["size"][0] / 2, item["location"][1] + item["size"][1] / 2)


def distance(facts, first, second):
    (x0, y0), (x1, y1) = centre(facts, first), centre(facts, second)
    return abs(x1 - x0) + abs(y1 - y0)


# renamed units: one unit renamed, a register renamed in a kept unit, and a
# group change in the chain

def units_names(new):
    unit = "u_ingress" if new else "u_ing"
    return {
        "hdr": [bus(f"{unit}.hdr_reg", index) for index in range(4)],
        "cnt": [bus("u_core.cnt_reg", index) for index in range(2)],
        "total": "u_core.total_reg" if new else "u_core.sum_reg",
        "out": [bus("u_eg.out_reg", index) for index in range(2)],
        "last": "u_eg.done_reg" if new else "u_eg.last_reg",
    }


def units_design(new, stitched=False):
    names = units_names(new)
    design = Design("drop_units")
    design.clocking(["clk_a", "clk_b"])
    design.scan_ports(1, tie=not stitched)
    design.port("din", "input", 0.0, 30.0)
    design.port("dout", "output", 40.0, 30.0)
    clock_a, clock_b = design.leaf("clk_a"), design.leaf("clk_b")
    order = names["hdr"] + names["cnt"] + [names["total"]] + names["out"] + [names["last"]]
    x = dict(zip(order, row_positions(len(order))))
    scan = {}
    if stitched:
        # the earlier stitching as the place stage made it: SI pins in chain
        # order, a prefixed link buffer and lockup latch, a port buffer
        previous = "si0"
        for name in order:
            scan[name] = {"se": "scan_en", "si": previous}
            previous = output(name)
        design.cell("lulua_chain0_link5", "BUFx3", x[names["cnt"][1]] - 1.0, ROW + 0.27,
                    A=output(names["cnt"][0]), Y="lulua_chain0_link5_y")
        scan[names["cnt"][1]]["si"] = "lulua_chain0_link5_y"
        design.cell("lulua_chain0_lockup0", "DLLx1", x[names["total"]] + 1.5, ROW + 0.27,
                    CLK=clock_a, D=output(names["total"]), Q="lulua_chain0_lockup0_q")
        scan[names["out"][0]]["si"] = "lulua_chain0_lockup0_q"
        design.cell("so_buf0", "BUFx2", 38.0, ROW, A=output(names["last"]), Y="so0")

    data = "din"
    for name in names["hdr"]:
        data = design.flop(name, "SDFHx1", x[name], ROW, clock_a, data=data, **scan.get(name, {}))
    first, second = names["cnt"]
    design.cell("u_core.cnt_inv", "INVx1", x[first], ROW + 2.7, A=output(second), Y="u_core.cnt_next")
    design.flop(first, "SDFHx1", x[first], ROW, clock_a, data="u_core.cnt_next", **scan.get(first, {}))
    design.flop(second, "SDFHx1", x[second], ROW, clock_a, data=output(first),
                **scan.get(second, {}))
    design.cell("u_core.sum_nand", "NAND2xp5", x[names["total"]], ROW + 2.7,
                A=output(names["hdr"][3]), B=output(second), Y="u_core.sum_next")
    design.flop(names["total"], "SDFHx1", x[names["total"]], ROW, clock_a, data="u_core.sum_next",
                **scan.get(names["total"], {}))
    data = output(names["total"])
    for name in names["out"]:
        data = design.flop(name, "SDFHx1", x[name], ROW, clock_b, data=data, **scan.get(name, {}))
    design.cell("u_eg.done_inv", "INVx1", x[names["last"]], ROW + 2.7, A=data, Y="u_eg.done_next")
    design.flop(names["last"], "SDFHx1", x[names["last"]], ROW, clock_b, data="u_eg.done_next",
                **scan.get(names["last"], {}))
    design.cell("u_eg.dout_buf", "BUFx2", x[names["last"]], ROW + 5.4, A=output(names["last"]),
                Y="dout")
    return design


def renamed_units(stitched=False):
    earlier = units_names(False)
    chains = [("si0", "so0", [
        ("free", "clk_a_rise", earlier["hdr"] + earlier["cnt"] + [earlier["total"]]),
        ("latch", "lulua_chain0_lockup0"),
        ("free", "clk_b_rise", earlier["out"] + [earlier["last"]]),
    ])]
    return Case("renamed_units", units_design(True).facts(),
                units_design(False, stitched).facts(), chains)


# kept links against the fresh order: twelve registers in a row, stitched
# earlier in an order with one swap and two long jumps

WIRE_ORDER = [0, 1, 2, 3, 5, 4, 10, 11, 6, 7, 8, 9]


def wire_names():
    return [bus("u_core.acc_reg", index) for index in range(12)]


def wire_design():
    design = Design("drop_wire", 50.0, 40.0)
    design.clocking(["clk_a"])
    design.scan_ports(1)
    design.port("din", "input", 0.0, 30.0)
    design.port("dout", "output", 50.0, 30.0)
    clock = design.leaf("clk_a")
    names = wire_names()
    data = "din"
    for name, x in zip(names, row_positions(len(names), first=55)):
        data = design.flop(name, "SDFHx1", x, ROW, clock, data=data)
    design.cell("u_core.dout_buf", "BUFx2", 45.0, ROW + 5.4, A=data, Y="dout")
    return design


def wire_cuts():
    names = wire_names()
    chains = [("si0", "so0", [("free", "clk_a_rise", [names[index] for index in WIRE_ORDER])])]
    return Case("wire_cuts", wire_design().facts(), wire_design().facts(), chains)


# a synchronizer segment, in several states after the drop

def sync_names(unit):
    return {
        "free": [bus("u_core.r_reg", index) for index in range(4)],
        "stages": [f"{unit}.stage1_reg", f"{unit}.stage2_reg"],
    }


def sync_design(unit, flagged=True, chain_gone=False):
    names = sync_names(unit)
    design = Design("drop_sync")
    design.clocking(["clk_a"])
    design.scan_ports(1)
    for port, y in (("din", 30.0), ("async_in", 34.0)):
        design.port(port, "input", 0.0, y)
    design.port("dout", "output", 40.0, 30.0)
    clock = design.leaf("clk_a")
    r0, r1, r2, r3 = names["free"]
    first, second = names["stages"]
    x = dict(zip([r0, r1, first, second, r2, r3], row_positions(6)))
    design.flop(r0, "SDFHx1", x[r0], ROW, clock, data="din")
    design.flop(r1, "SDFHx1", x[r1], ROW, clock, data=output(r0))
    design.flop(first, "SDFHx1", x[first], ROW, clock, data="async_in", dont_touch=flagged)
    if chain_gone:
        # the redesign samples the port once and feeds the second register
        # from the core
        design.flop(second, "SDFHx1", x[second], ROW, clock, data=output(r1), dont_touch=flagged)
        source = first
    else:
        design.flop(second, "SDFHx1", x[second], ROW, clock, data=output(first),
                    dont_touch=flagged)
        source = second
    design.cell("u_core.mix_nand", "NAND2xp5", x[r2], ROW + 2.7, A=output(source), B=output(r1),
                Y="u_core.mix")
    design.flop(r2, "SDFHx1", x[r2], ROW, clock, data="u_core.mix")
    design.flop(r3, "SDFHx1", x[r3], ROW, clock, data=output(r2))
    design.cell("u_core.dout_buf", "BUFx2", x[r3], ROW + 5.4, A=output(r3), Y="dout")
    return design


SYNC_VARIANTS = {
    # name: (unit in the new netlist, database flag, chain gone, synchronizer
    # and dont-touch patterns)
    "renamed": ("u_cdc", True, False, ["u_cdc.stage*"], ["u_cdc.stage*"]),
    "stale_dont_touch": ("u_cdc", True, False, ["u_cdc.stage*"], ["u_sync.stage*"]),
    "renamed_not_configured": ("u_cdc", False, False, [], []),
    "not_configured": ("u_sync", False, False, [], []),
    "chain_gone": ("u_sync", False, True, [], []),
}


def synchronizer(variant):
    unit, flagged, chain_gone, patterns, dont_touch = SYNC_VARIANTS[variant]
    earlier = sync_names("u_sync")
    r0, r1, r2, r3 = earlier["free"]
    chains = [("si0", "so0", [
        ("free", "clk_a_rise", [r0, r1]),
        ("entry", "lulua_sync0_entry"),
        ("segment", "clk_a_rise", earlier["stages"]),
        ("free", "clk_a_rise", [r2, r3]),
    ])]
    return Case(f"sync_{variant}", sync_design(unit, flagged, chain_gone).facts(),
                sync_design("u_sync").facts(), chains, synchronizer=patterns,
                dont_touch=dont_touch, earlier_synchronizer=["u_sync.stage*"])


# a drop that removes two debug registers and adds a queue

def removed_names():
    return {
        "core": [bus("u_core.r_reg", index) for index in range(6)],
        "trace": [bus("u_dbg.trace_reg", index) for index in range(2)],
        "slot": [bus("u_q2.slot_reg", index) for index in range(3)],
    }


def removed_design(new):
    names = removed_names()
    design = Design("drop_removed")
    design.clocking(["clk_a"])
    design.scan_ports(1)
    for port, y in (("din", 30.0), ("qin", 34.0)):
        design.port(port, "input", 0.0, y)
    for port, y in (("dout", 30.0), ("qout", 34.0)):
        design.port(port, "output", 40.0, y)
    clock = design.leaf("clk_a")
    core, trace, slot = names["core"], names["trace"], names["slot"]
    x = dict(zip(core + slot, row_positions(len(core) + len(slot))))
    design.flop(core[0], "SDFHx1", x[core[0]], ROW, clock, data="din")
    design.flop(core[1], "SDFHx1", x[core[1]], ROW, clock, data=output(core[0]))
    if new:
        design.cell("u_core.mix_nand", "NAND2xp5", x[core[2]], ROW + 2.7, A=output(core[1]),
                    B=output(core[0]), Y="u_core.mix")
        data = "qin"
        for name in slot:
            data = design.flop(name, "SDFHx1", x[name], ROW, clock, data=data)
        design.cell("u_q2.qout_buf", "BUFx2", x[slot[-1]], ROW + 5.4, A=data, Y="qout")
    else:
        design.flop(trace[0], "SDFHx1", 20.0, ROW + 8.1, clock, data=output(core[1]))
        design.flop(trace[1], "SDFHx1", 24.0, ROW + 8.1, clock, data=output(trace[0]))
        design.cell("u_core.mix_nand", "NAND2xp5", x[core[2]], ROW + 2.7, A=output(core[1]),
                    B=output(trace[1]), Y="u_core.mix")
        design.cell("u_q2.qout_tie", "TIELOx1", 38.0, ROW + 5.4, L="qout")
    design.flop(core[2], "SDFHx1", x[core[2]], ROW, clock, data="u_core.mix")
    data = output(core[2])
    for name in core[3:]:
        data = design.flop(name, "SDFHx1", x[name], ROW, clock, data=data)
    design.cell("u_core.dout_buf", "BUFx2", x[core[-1]], ROW + 5.4, A=data, Y="dout")
    return design


def removed_order():
    names = removed_names()
    core, trace = names["core"], names["trace"]
    return core[:2] + trace + core[2:]


def removed_flops(order=None):
    chains = [("si0", "so0", [("free", "clk_a_rise", order or removed_order())])]
    return Case("removed_flops", removed_design(True).facts(), removed_design(False).facts(),
                chains)


# a renamed two-dimensional register array in two generate banks

def memory_name(unit, bank, entry, bit):
    return bus(f"{unit}.g_bank", bank) + "." + bus("mem", entry, bit, suffix="$_DFFE_PP_")


def memory_order(unit):
    cells = [memory_name(unit, bank, entry, bit)
             for bank in range(2) for entry in range(4) for bit in range(2)]
    return cells + [bus("u_out.rdata_reg", bit) for bit in range(2)]


def memory_design(unit):
    design = Design("drop_memory", 50.0, 40.0)
    design.clocking(["clk_a"])
    design.scan_ports(1)
    for port, y in (("wdata0", 26.0), ("wdata1", 28.0), ("we", 30.0)):
        design.port(port, "input", 0.0, y)
    for port, y in (("rdata0", 26.0), ("rdata1", 28.0)):
        design.port(port, "output", 50.0, y)
    clock = design.leaf("clk_a")
    order = memory_order(unit)
    x = dict(zip(order, row_positions(len(order), first=55, pitch=40)))
    for bit in range(2):
        write = f"{unit}.write{bit}"
        design.cell(f"{unit}.write_nand{bit}", "NAND2xp5", 6.0 + 2.0 * bit, ROW + 2.7,
                    A=f"wdata{bit}", B="we", Y=write)
        level = []
        for bank in range(2):
            for entry in range(4):
                name = memory_name(unit, bank, entry, bit)
                level.append(design.flop(name, "SDFHx1", x[name], ROW, clock, data=write))

        # read tree of two-input gates down to the read register
        depth = 0
        while len(level) > 1:
            merged = []
            for index in range(0, len(level), 2):
                net = f"{unit}.read{bit}_{depth}_{index // 2}"
                design.cell(f"{unit}.read_nand{bit}_{depth}_{index // 2}", "NAND2xp5",
                            10.0 + 3.0 * index, ROW + 5.4 + 2.7 * bit, A=level[index],
                            B=level[index + 1], Y=net)
                merged.append(net)
            level = merged
            depth += 1
        name = bus("u_out.rdata_reg", bit)
        data = design.flop(name, "SDFHx1", x[name], ROW, clock, data=level[0])
        design.cell(f"u_out.rdata_buf{bit}", "BUFx2", 45.0, ROW + 8.1 + 0.27 * bit, A=data,
                    Y=f"rdata{bit}")
    return design


def memory_array():
    chains = [("si0", "so0", [("free", "clk_a_rise", memory_order("u_fifo"))])]
    return Case("memory_array", memory_design("u_queue").facts(),
                memory_design("u_fifo").facts(), chains)


# a kept piece followed by an added queue, with every second register on a
# late leaf, for the cts stage

def cts_names():
    return ([bus("u_core.k_reg", index) for index in range(4)],
            [bus("u_q.n_reg", index) for index in range(4)])


def cts_design(new):
    kept, added = cts_names()
    design = Design("drop_cts")
    design.clocking(["clk_a"])
    design.scan_ports(1)
    design.port("din", "input", 0.0, 30.0)
    design.port("dout", "output", 40.0, 30.0)
    early = design.leaf("clk_a")
    design.net("clk_a_late", "CLOCK")
    design.cell("u_cbuf_late", "BUFx2", 3.5, 7.0, A="gclk_a", Y="clk_a_late")
    members = kept + added if new else kept
    x = dict(zip(kept + added, row_positions(len(kept) + len(added))))
    data = "din"
    for index, name in enumerate(members):
        leaf = "clk_a_late" if index % 2 else early
        data = design.flop(name, "SDFHx1", x[name], ROW, leaf, data=data)
    design.cell("u_core.dout_buf", "BUFx2", 36.0, ROW + 5.4, A=data, Y="dout")
    return design


def kept_for_cts():
    kept, _ = cts_names()
    chains = [("si0", "so0", [("free", "clk_a_rise", kept)])]
    return Case("kept_for_cts", cts_design(True).facts(), cts_design(False).facts(), chains)


# building a placed database from a facts file

def build_database(facts, folder, platform):
    """Write the facts' netlist and a placed OpenROAD database of it; returns
    the database path, or raises with the session's output."""
    folder = Path(folder).resolve()
    folder.mkdir(parents=True, exist_ok=True)
    netlist = folder / "input.v"
    netlist.write_text(verilog(facts))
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
    for item in facts["instances"]:
        x, y = (round(value * facts["dbu_per_micron"]) for value in item["location"])
        lines += [f"set inst [$block findInst {{{item['name']}}}]",
                  f"$inst setLocation {x} {y}", "$inst setPlacementStatus PLACED"]
        if item["dont_touch"]:
            lines.append("$inst setDoNotTouch 1")
    for net in facts["nets"]:
        if net["type"] != "SIGNAL":
            lines.append(f"[$block findNet {{{net['name']}}}] setSigType {net['type']}")
    for port in facts["ports"]:
        x, y = port["location"]
        lines.append(f"place_pin -pin_name {{{port['name']}}} -layer M4 "
                     f"-location {{{x} {y}}} -pin_size {{0.072 0.072}}")
    lines.append(f"write_db {folder / 'input.odb'}")
    script = folder / "build.tcl"
    script.write_text("\n".join(lines) + "\n")
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(script)],
                            cwd=folder, capture_output=True, text=True, timeout=300)
    (folder / "build.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0 or not (folder / "input.odb").exists():
        raise RuntimeError(f"database build failed:\n{result.stdout[-3000:]}\n{result.stderr[-3000:]}")
    return folder / "input.odb"
