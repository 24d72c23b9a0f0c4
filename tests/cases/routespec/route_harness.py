import gzip
import hashlib
import itertools
import json
import os
import re
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
REPO = HERE.parents[2]
sys.path.insert(0, str(REPO / "tests" / "cases" / "spec"))
sys.path.insert(0, str(HERE))

import make_route_case as case  # noqa: E402
import spec_harness as spec  # noqa: E402

PREFIX = case.PREFIX
TARGET_PS = case.HOLD_TARGET_PS
SETUP_MARGIN_PS = case.SETUP_MARGIN_PS
STAGE_TIMEOUT = 600
OUTPUT_PINS = {"QN", "Q", "Y"}
STAGE_OUTPUTS = ("design.json", "scan.def", "changes.tcl", "result.odb", "result.v",
                 "report.txt", "report.json")

# links of the block, by sink register
FIXABLE = ["reg1", "reg3", "reg5"]
DONT_TOUCH_SINK = "reg7"
PASSING = ["reg2", "reg9"]

_cache = {}


# block and stage runs

def block(factory):
    """The routed block, built once for the whole session."""
    if "block" not in _cache:
        spec.require_tool("openroad")
        spec.flow_home()
        paths = case.generate(factory.mktemp("route_block"))
        paths["routed_digest"] = hashlib.sha256(paths["routed"].read_bytes()).hexdigest()
        _cache["block"] = paths
    return _cache["block"]


def run_stage(folder, config, database, scandef, out, *options):
    return spec.lulua("route", "--config", config, "--db", database, "--scandef", scandef,
                      "--out", out, *options, cwd=folder, timeout=STAGE_TIMEOUT)


def stage(factory, name, *options, config=None):
    """One route stage run on the block, made once for the session and kept
    by name."""
    if name not in _cache:
        paths = block(factory)
        folder = paths["config"].parent
        out = folder / name
        result = run_stage(folder, config or paths["config"], paths["routed"], paths["scandef"], out,
                           *options)
        _cache[name] = (result, out)
    return _cache[name]


def input_slacks(factory):
    """Shift hold slacks of the input's links, timed once in a fresh session."""
    if "input_slacks" not in _cache:
        paths = block(factory)
        pins = [f"{name}/SI" for name in FIXABLE + [DONT_TOUCH_SINK] + PASSING]
        _cache["input_slacks"] = shift_hold_slacks(paths["routed"], pins, paths["config"].parent / "timing",
                                                   "input")
    return _cache["input_slacks"]


def write_config(folder, name, **options):
    path = Path(folder) / name
    path.write_text(case.config_text(**options))
    return path


# netlists

def netlist(path):
    """Instance name to (master, {pin: net}); cells with no signal pin, such as
    fillers, are left out."""
    return spec.verilog_instances(Path(path).read_text())


def loads_by_net(instances):
    loads = {}
    for name, (_, pins) in instances.items():
        for pin, net in pins.items():
            if net is not None and pin not in OUTPUT_PINS:
                loads.setdefault(net, set()).add((name, pin))
    return loads


def driver_by_net(instances):
    drivers = {}
    for name, (_, pins) in instances.items():
        for pin, net in pins.items():
            if net is not None and pin in OUTPUT_PINS:
                drivers[net] = (name, pin)
    return drivers


def added_instances(base, result):
    return {name: value for name, value in result.items() if name not in base}


def cells_before(result, sink, pin="SI"):
    """The string of added cells that drives sink/pin, from the sink back
    towards the link's source, with the net where it starts."""
    drivers = driver_by_net(result)
    cells = []
    net = result[sink][1][pin]
    while net in drivers and drivers[net][0].startswith(PREFIX):
        name = drivers[net][0]
        cells.append(name)
        inputs = [n for p, n in result[name][1].items() if p not in OUTPUT_PINS]
        assert len(inputs) == 1, f"added cell {name} has inputs {inputs}"
        net = inputs[0]
    return cells, net


def assert_si_side(base, result, prefix=PREFIX):
    """Every added cell carries the prefix, takes its input from a net of the
    base netlist that a scan output or the scan-in port drives, or from
    another added cell, and drives only SI pins and other added cells. No
    base instance is lost or changes its master."""
    added = added_instances(base, result)
    for name, (master, _) in base.items():
        assert name in result, f"base instance {name} is missing"
        assert result[name][0] == master, f"{name} changed from {master} to {result[name][0]}"
    base_drivers = driver_by_net(base)
    result_loads = loads_by_net(result)
    for name, (master, pins) in added.items():
        assert name.startswith(prefix), f"added instance {name} has no {prefix} prefix"
        inputs = [net for pin, net in pins.items() if pin not in OUTPUT_PINS]
        outputs = [net for pin, net in pins.items() if pin in OUTPUT_PINS]
        assert len(inputs) == 1 and len(outputs) == 1, f"{name} ({master}) pins {pins}"
        source = inputs[0]
        if source in base_drivers:
            driver, pin = base_drivers[source]
            assert pin == "QN" and base[driver][0].startswith("SDF"), \
                f"{name} takes its input from {driver}/{pin}, not a scan output"
        else:
            assert source == "scan_in" or any(net == source for _, other_pins in added.values()
                                              for pin, net in other_pins.items() if pin in OUTPUT_PINS), \
                f"{name} takes its input from {source}, which no scan output or added cell drives"
        for load, pin in result_loads.get(outputs[0], set()):
            if load in added:
                continue
            assert pin == "SI" and result[load][0].startswith("SDF"), \
                f"added cell {name} drives {load}/{pin}, which is not an SI pin"


def assert_loads_kept(base, result, prefix=PREFIX):
    """Every net of the base netlist reaches the same loads in the result,
    through added cells for SI pins only."""
    result_loads = loads_by_net(result)

    def reached(net, seen):
        found = set()
        for load, pin in result_loads.get(net, set()):
            if load.startswith(prefix) and load not in base:
                out = next(n for p, n in result[load][1].items() if p in OUTPUT_PINS)
                if out not in seen:
                    found |= {(name, name_pin, True) for name, name_pin, _ in reached(out, seen | {out})}
            else:
                found.add((load, pin, False))
        return found

    for net, loads in loads_by_net(base).items():
        now = reached(net, {net})
        assert {(load, pin) for load, pin, _ in now} == loads, \
            f"net {net}: loads {sorted(loads)} became {sorted(now)}"
        for load, pin, moved in now:
            assert not moved or pin == "SI", f"net {net}: {load}/{pin} moved behind added cells"


# Liberty

def _liberty_text(path):
    path = Path(os.path.expandvars(path))
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as handle:
        return handle.read()


def _block_of(text, header):
    start = text.find(header)
    if start < 0:
        return None
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start:index + 1]
    raise AssertionError(f"unbalanced Liberty group {header}")


class Liberty:
    """Cells of one corner, read from the block's own Liberty list."""

    def __init__(self, corner):
        self.texts = [_liberty_text(path) for path in case.liberty_files(corner)]
        self.cells = {}
        self.known = {}

    def cell(self, name):
        if name not in self.cells:
            for text in self.texts:
                found = _block_of(text, f"cell ({name})")
                if found:
                    self.cells[name] = found
                    break
            else:
                raise AssertionError(f"no Liberty cell {name}")
        return self.cells[name]

    def area(self, name):
        return float(re.search(r"\barea\s*:\s*([\d.]+)", self.cell(name)).group(1))

    def capacitance(self, name, pin):
        key = ("capacitance", name, pin)
        if key not in self.known:
            self.known[key] = self._capacitance(name, pin)
        return self.known[key]

    def _capacitance(self, name, pin):
        group = _block_of(self.cell(name), f"pin ({pin})")
        return float(re.search(r"\bcapacitance\s*:\s*([\d.]+)", group).group(1))

    def delay(self, name, transition, slew, load, output="Y", related="A"):
        """Delay of a rise or fall at the output, from the NLDM table by
        bilinear interpolation, clamped to the table."""
        key = ("delay", name, transition, slew, load, output, related)
        if key not in self.known:
            self.known[key] = self._delay(name, transition, slew, load, output, related)
        return self.known[key]

    def _delay(self, name, transition, slew, load, output, related):
        group = _block_of(self.cell(name), f"pin ({output})")
        for timing in re.findall(r"timing \(\) \{.*?\n      \}", group, re.S):
            if f'related_pin : "{related}"' not in timing:
                continue
            table = re.search(rf"cell_{transition}\s*\([^)]*\)\s*\{{\s*index_1\s*\(\"([^\"]*)\"\);"
                              rf"\s*index_2\s*\(\"([^\"]*)\"\);\s*values\s*\((.*?)\);", timing, re.S)
            slews = [float(v) for v in table.group(1).split(",")]
            loads = [float(v) for v in table.group(2).split(",")]
            rows = [[float(v) for v in row.split(",")] for row in re.findall(r"\"([^\"]*)\"", table.group(3))]
            return _interpolate(slews, loads, rows, slew, load)
        raise AssertionError(f"{name}: no timing arc {related} to {output}")


def _interpolate(slews, loads, rows, slew, load):
    def place(axis, value):
        value = min(max(value, axis[0]), axis[-1])
        for index in range(len(axis) - 1):
            if value <= axis[index + 1]:
                return index, (value - axis[index]) / (axis[index + 1] - axis[index])
        return len(axis) - 2, 1.0

    i, fx = place(slews, slew)
    j, fy = place(loads, load)
    return (rows[i][j] * (1 - fx) * (1 - fy) + rows[i][j + 1] * (1 - fx) * fy
            + rows[i + 1][j] * fx * (1 - fy) + rows[i + 1][j + 1] * fx * fy)


# fewest cells

# The specification reads a string's delay from Liberty at 20 ps of input
# slew, each cell driving the next and the last twice the SI pin's
# capacitance, the smaller of rise and fall. A string whose delay lies within
# 2 ps of the deficit is close to the boundary, and there either choice is
# accepted. The band covers the driver's own change in delay, which is under
# 1 ps on this block, and any difference between two timing sessions.
CELL_SLEW_PS = 20.0
BOUNDARY_PS = 2.0
SCAN_MASTER = "SDFHx1_ASAP7_75t_R"


def string_delay(liberty, masters, si_capacitance):
    total = 0.0
    for index, master in enumerate(masters):
        if index + 1 < len(masters):
            load = liberty.capacitance(masters[index + 1], "A")
        else:
            load = 2 * si_capacitance
        total += min(liberty.delay(master, edge, CELL_SLEW_PS, load) for edge in ("rise", "fall"))
    return total


def strings(liberty, candidates, count, si_capacitance):
    """(delay, area, masters) of every choice of count candidates, each in
    its best order."""
    found = []
    for chosen in itertools.combinations_with_replacement(candidates, count):
        orders = set(itertools.permutations(chosen))
        delay = max(string_delay(liberty, order, si_capacitance) for order in orders)
        found.append((delay, sum(liberty.area(master) for master in chosen), chosen))
    return found


def allowed_counts(liberty, candidates, deficit, si_capacitance, largest=6):
    """The fewest cells whose delay covers the deficit, with one more or
    fewer accepted where the deficit is within the band of a boundary."""
    def fewest(needed):
        for count in range(1, largest + 1):
            if any(delay >= needed for delay, _, _ in strings(liberty, candidates, count, si_capacitance)):
                return count
        raise AssertionError(f"no {largest} candidates cover {needed:.1f} ps")

    return set(range(fewest(deficit - BOUNDARY_PS), fewest(deficit + BOUNDARY_PS) + 1))


def assert_fewest_cells(chosen, liberty, candidates, deficit, si_capacitance):
    """chosen is the list of masters put on one link, deficit the hold slack
    that it lacks below the target."""
    for master in chosen:
        assert master in candidates, f"{master} is not a hold-cell candidate"
    allowed = allowed_counts(liberty, candidates, deficit, si_capacitance)
    assert len(chosen) in allowed, \
        f"{len(chosen)} cells ({', '.join(chosen)}) for a deficit of {deficit:.1f} ps, not {sorted(allowed)}"
    delay = max(string_delay(liberty, order, si_capacitance) for order in set(itertools.permutations(chosen)))
    assert delay >= deficit - BOUNDARY_PS, \
        f"{', '.join(chosen)} delay the link by {delay:.1f} ps, short of {deficit:.1f} ps"
    area = sum(liberty.area(master) for master in chosen)
    covering = [(other_area, masters) for other_delay, other_area, masters
                in strings(liberty, candidates, len(chosen), si_capacitance)
                if other_delay >= deficit + BOUNDARY_PS]
    if covering:
        least, masters = min(covering)
        assert area <= least + 1e-6, \
            (f"{', '.join(chosen)} take {area:.4f} um2 where {', '.join(masters)} cover {deficit:.1f} ps "
             f"in {least:.4f} um2")


# timing in a fresh session

def shift_hold_slacks(database, pins, folder, name):
    """Fast-corner shift-mode hold slack of each pin, rise and fall, after
    extraction with the block's own rules."""
    folder = Path(folder).resolve()
    folder.mkdir(parents=True, exist_ok=True)
    lines = [f"read_liberty {path}" for path in case.liberty_files("fast")]
    lines += [
        f"read_db {Path(database).resolve()}",
        "set ::clock_tree_built 1",
        f"read_sdc {HERE / 'shift.sdc'}",
        "define_process_corner -ext_model_index 0 X",
        f"extract_parasitics -ext_model_file {case.RCX_RULES}",
        f"write_spef {folder / (name + '.spef')}",
        f"read_spef {folder / (name + '.spef')}",
    ]
    for pin in pins:
        lines.append(f"puts \"slack {pin} [get_property [get_pins {{{pin}}}] slack_min_rise]"
                     f" [get_property [get_pins {{{pin}}}] slack_min_fall]\"")
    output = spec.run_openroad("\n".join(os.path.expandvars(line) for line in lines) + "\n", folder, name)
    slacks = {}
    for line in output.splitlines():
        words = line.split()
        if len(words) == 4 and words[0] == "slack":
            slacks[words[1]] = {"rise": float(words[2]), "fall": float(words[3])}
    assert set(slacks) == set(pins), f"slack not read for {sorted(set(pins) - set(slacks))}"
    return slacks


# routed database

def placement_and_wires(database, folder, name):
    """Signal and clock nets with two or more pins and no wire, instances not
    placed, and the count of filler instances."""
    folder = Path(folder).resolve()
    folder.mkdir(parents=True, exist_ok=True)
    output = spec.run_openroad("\n".join([
        f"read_db {Path(database).resolve()}",
        "set block [ord::get_db_block]",
        "foreach net [$block getNets] {",
        "  if {[lsearch -exact {POWER GROUND} [$net getSigType]] >= 0} { continue }",
        "  set count [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]",
        "  if {$count >= 2 && [$net getWire] == \"NULL\"} { puts \"unrouted [$net getName]\" }",
        "}",
        "set fillers 0",
        "foreach inst [$block getInsts] {",
        "  if {![$inst isPlaced]} { puts \"unplaced [$inst getName]\" }",
        "  if {[string match FILLER* [[$inst getMaster] getName]]} { incr fillers }",
        "}",
        "puts \"fillers $fillers\"", ""]), folder, name)
    unrouted = [line.split(None, 1)[1] for line in output.splitlines() if line.startswith("unrouted ")]
    unplaced = [line.split(None, 1)[1] for line in output.splitlines() if line.startswith("unplaced ")]
    fillers = [int(line.split()[1]) for line in output.splitlines() if line.startswith("fillers ")]
    assert len(fillers) == 1, "filler count not read"
    return unrouted, unplaced, fillers[0]


def instance_boxes(database, names, folder, name):
    """Bounding box of each named instance in microns."""
    folder = Path(folder).resolve()
    folder.mkdir(parents=True, exist_ok=True)
    lines = [f"read_db {Path(database).resolve()}", "set block [ord::get_db_block]",
             "set dbu [$block getDbUnitsPerMicron]"]
    for instance in names:
        lines += [f"set box [[$block findInst {{{instance}}}] getBBox]",
                  f"puts \"box {instance} [expr {{[$box xMin] / double($dbu)}}] [expr {{[$box yMin] / double($dbu)}}]"
                  f" [expr {{[$box xMax] / double($dbu)}}] [expr {{[$box yMax] / double($dbu)}}]\""]
    output = spec.run_openroad("\n".join(lines) + "\n", folder, name)
    boxes = {}
    for line in output.splitlines():
        words = line.split()
        if len(words) == 6 and words[0] == "box":
            boxes[words[1]] = tuple(float(word) for word in words[2:])
    assert set(boxes) == set(names), f"no box for {sorted(set(names) - set(boxes))}"
    return boxes


def centre_distance(first, second):
    return abs((first[0] + first[2]) / 2 - (second[0] + second[2]) / 2) + \
        abs((first[1] + first[3]) / 2 - (second[1] + second[3]) / 2)


# report

def read_report(out):
    return spec.read_report(out)


def find_link(report, sink_instance):
    assert "links" in report, "report.json has no links"
    # the specification gives the link's sink pin but not its spelling; the
    # earlier stages' instance/pin form is taken
    found = [link for link in report["links"] if link.get("sink") == f"{sink_instance}/SI"]
    assert len(found) == 1, f"{len(found)} links into {sink_instance}/SI in report.json"
    return found[0]


def link_slack(link, key):
    """One of the link's slacks, by the specification's key."""
    slacks = link.get("slacks")
    assert isinstance(slacks, dict) and key in slacks, f"link has no {key}: {json_dump(link)}"
    assert is_number(slacks[key]), f"{key} is {slacks[key]!r}"
    return float(slacks[key])


def is_number(value):
    return isinstance(value, (int, float)) and not isinstance(value, bool)


SESSIONS = ("shift_fast_hold", "shift_slow_setup", "functional_slow_setup", "functional_fast_hold")


def sub_value(container, name, pattern, kind):
    """The one entry of a report table whose key matches pattern."""
    assert isinstance(container, dict), f"{name} is {container!r}, not a table"
    found = {key: value for key, value in container.items() if re.search(pattern, key)}
    assert len(found) == 1, f"{name}: keys {sorted(container)} hold no single match of {pattern}"
    (key, value), = found.items()
    if kind == "count":
        assert isinstance(value, int) and not isinstance(value, bool) and value >= 0, f"{name}.{key} is {value!r}"
    else:
        assert is_number(value), f"{name}.{key} is {value!r}"
    return value


def route_values(section, moments=("before", "after", "no_edit")):
    """Every figure of the route section that the specification names, by a
    plain name. Missing or malformed entries are collected and reported
    together."""
    values = {}
    missing = []

    def take(name, getter):
        try:
            values[name] = getter()
        except (AssertionError, KeyError, TypeError) as error:
            missing.append(f"{name}: {error}")

    def exact(key, kind):
        value = section[key]
        checks = {"count": lambda v: isinstance(v, int) and not isinstance(v, bool) and v >= 0,
                  "number": is_number, "list": lambda v: isinstance(v, list),
                  "bool": lambda v: isinstance(v, bool)}
        assert checks[kind](value), f"{key} is {value!r}"
        return value

    # the specification names links_before and links_after and what they
    # hold, but not the keys inside them
    for moment in ("before", "after"):
        table = f"links_{moment}"
        take(f"{table} below target", lambda: sub_value(section[table], table, r"below.?target", "count"))
        take(f"{table} below zero", lambda: sub_value(section[table], table, r"below.?(zero|0)", "count"))
        take(f"{table} worst", lambda: sub_value(section[table], table, r"worst|wns", "number"))

    # the timing after the stage is that of the last round run
    rounds = sorted(key for key in section.get("timing", {}) if re.fullmatch(r"round\d+", key))
    for moment in moments:
        key = {"after": rounds[-1] if rounds else "round1"}.get(moment, moment)
        for session in SESSIONS:
            for figure in ("wns", "tns"):
                name = f"timing {moment} {session} {figure}"
                take(name, lambda: sub_value(section["timing"][key][session], f"timing.{key}.{session}",
                                             figure, "number"))

    for key, kind in (("endpoints_worse", "count"), ("worse", "list"), ("worse_unexplained", "list"),
                      ("removed_links", "list"), ("rounds", "count"), ("second_round", "bool"),
                      ("over_budget", "bool"), ("hold_cells", "count"), ("hold_cell_area_um2", "number"),
                      ("tool_area_um2", "number"), ("area_cap_um2", "number")):
        take(key, lambda: exact(key, kind))

    eco = section.get("eco")
    if not isinstance(eco, dict) or not eco:
        missing.append(f"eco: {eco!r}, not a table of ECO runs")
        eco = {}
    for run, figures in eco.items():
        for key, kind in (("wirelength_um", "number"), ("violations", "count"), ("runtime_s", "number")):
            take(f"eco {run} {key}", lambda: sub_value(figures, f"eco.{run}", f"^{key}$", kind))
    values["eco runs"] = sorted(eco)
    assert not missing, "route section:\n" + "\n".join(missing)
    return values


def json_dump(value):
    return json.dumps(value, indent=1, sort_keys=True)[:3000]


def describe(result):
    return spec.describe(result)
