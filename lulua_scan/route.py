import gzip
import itertools
import json
import math
import os
import re
import shutil
import time
from concurrent.futures import ThreadPoolExecutor
from dataclasses import dataclass, field
from pathlib import Path

from . import changes as change_model
from . import cts
from . import openroad
from . import report as report_writer
from . import scandef as scandef_model
from .config import load as load_config
from .config import matches_any
from .errors import InputError
from .netlist import PORT, from_design_json
from .place import EPSILON, _compare_netlist, _load_libraries
from .scan import find_scan_design

SCRIPTS = Path(__file__).resolve().parent / "tcl"
SESSION_THREADS = 1
TIMING_WORKERS = 4
# an endpoint got worse when it lost more than this against the no-edit rerun
WORSE_BY_PS = 1.0
# legal sites for hold cells are searched this far from the SI pin
REACH_UM = 10.0
# wires of nets on cells in the same row within this distance of a new cell
# are rerouted
NEIGHBOUR_UM = 0.5
# a new cell keeps this far from any cell on a near-critical functional path
CRITICAL_CLEARANCE_UM = 0.5
NO_EDIT = "no-edit rerun"
BUDGET_S = 20 * 60
ECO_TIMEOUT = 3600
SESSIONS = (("shift", "fast", "hold"), ("shift", "slow", "setup"),
            ("functional", "slow", "setup"), ("functional", "fast", "hold"))


@dataclass
class RouteLink:
    chain: str
    source: cts.Stop
    sink: cts.Stop
    terminal: tuple
    endpoint: str
    net: str
    cells: list
    before: dict = field(default_factory=dict)
    after: dict = field(default_factory=dict)
    state: str = "ok"
    reason: str | None = None
    masters: list = field(default_factory=list)
    hold_cells: list = field(default_factory=list)
    locations: list = field(default_factory=list)
    delay_fast: float = 0.0
    delay_slow: float = 0.0
    area: float = 0.0
    new_nets: list = field(default_factory=list)
    buffer: str | None = None
    blocked: str | None = None
    driver: tuple | None = None

    def edited(self):
        return bool(self.hold_cells)

    def clear_edits(self):
        self.hold_cells, self.masters, self.locations, self.new_nets = [], [], [], []
        self.area = self.delay_fast = self.delay_slow = 0.0


def _name(terminal):
    return cts._terminal_name(terminal)


def _session_key(mode, corner):
    return f"{mode}_{corner}"


# inputs

def check_inputs(config, no_edit):
    for attribute, key in (("sdc_functional", "sdc.functional"), ("sdc_shift", "sdc.shift"),
                           ("rcx_rules", "route.rcx_rules"), ("signal_layers", "route.signal_layers"),
                           ("clock_layers", "route.clock_layers"),
                           ("hold_target_ps", "margins.hold_target_ps"),
                           ("setup_margin_ps", "margins.setup_margin_ps"),
                           ("shift_hold_uncertainty_ps", "margins.shift_hold_uncertainty_ps")):
        config.require(attribute, key)
    if not config.filler:
        raise InputError(config.path, "route.filler is required by this stage")
    sdc = [(path, "functional SDC") for path in config.sdc_files("sdc_functional", "sdc.functional")]
    sdc += [(path, "shift SDC") for path in config.sdc_files("sdc_shift", "sdc.shift")]
    for path, what in sdc + [(config.rcx_rules, "OpenRCX rules file of route.rcx_rules")]:
        if not Path(path).is_file():
            raise InputError(path, f"{what} is missing")
    if not no_edit and not config.hold:
        raise InputError(config.path, "cells.hold is required by this stage")


def build_links(chains, wiring, dont_touch):
    """One record for each link, timed at its sink pin. A link into an entry
    buffer is timed at the synchronizer stage behind it. Behind a link
    buffer, net is the net that the buffer drives, as cts.attach gives it,
    and before a bare scan-out port driver is the pin that its string
    takes over."""
    links = []
    for chain in chains:
        pairs = cts.link_pairs(chain)
        for position, (source, sink) in enumerate(pairs):
            if source.kind == "buffer":
                continue
            target = pairs[position + 1][1] if sink.kind == "buffer" else sink
            pin = wiring.sink_terminal(target)
            net = wiring.net_of(pin)
            cells, _ = wiring.behind(net)
            place = cts.attach(wiring, pin, net, cells, dont_touch)
            own = [name for name in cells if wiring.prefix and name.startswith(wiring.prefix)]
            links.append(RouteLink(chain.name, source, sink, pin, _name(pin), place.net or net, own,
                                   buffer=place.buffer, blocked=place.reason, driver=place.driver))
    return links


def timing_requests(links, config, netlist):
    """Shift endpoints, and the other loads of every net that drives a
    scan sink."""
    shift = sorted({link.endpoint for link in links} | set(config.scan_out))
    sinks = {link.terminal for link in links}
    loads = set()
    for link in links:
        for load in netlist.nets[link.net].loads:
            if load not in sinks:
                loads.add(_name(load))
    return {
        "shift": "".join(f"endpoint {openroad.tcl_word(name)}\n" for name in shift),
        "functional": "".join(f"pin {openroad.tcl_word(name)}\n" for name in sorted(loads)),
    }


# OpenROAD sessions

def _liberty_list(libraries, corner, folder):
    path = folder / f"{corner}.liberty"
    path.write_text("".join(f"{Path(item).resolve()}\n" for item in libraries[corner].sources))
    return path


def extract(db, config, folder, require_routed=False):
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    spefs = {corner: folder / f"{corner}.spef" for corner in ("slow", "fast")}
    for path in spefs.values():
        if path.exists():
            path.unlink()
    env = {
        "LULUA_INPUT_DB": Path(db).resolve(),
        "LULUA_RCX_RULES": Path(config.rcx_rules).resolve(),
        "LULUA_SPEF": "\n".join(str(path.resolve()) for path in spefs.values()),
        "LULUA_REQUIRE_ROUTED": int(require_routed),
    }
    openroad.run_tcl(SCRIPTS / "route_extract.tcl", folder / "extract.log", env, threads=SESSION_THREADS)
    for path in spefs.values():
        if not path.is_file():
            raise RuntimeError(f"route_extract.tcl: the session wrote no {path}")
    return spefs


def time_sessions(db, config, libraries, spefs, requests, folder, path_limits):
    """The four mode and corner sessions, in parallel, one corner each."""
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    request_files = {}
    for mode, text in requests.items():
        request_files[mode] = folder / f"requests_{mode}.txt"
        request_files[mode].write_text(text)
    lists = {corner: _liberty_list(libraries, corner, folder) for corner in ("slow", "fast")}

    def session(mode, corner, check):
        key = _session_key(mode, corner)
        output = folder / f"{key}.json"
        if output.exists():
            output.unlink()
        env = {
            "LULUA_INPUT_DB": Path(db).resolve(),
            "LULUA_LIBERTY": lists[corner].resolve(),
            "LULUA_SDC": "\n".join(str(Path(path).resolve()) for path in (
                config.sdc_files("sdc_shift", "sdc.shift") if mode == "shift"
                else config.sdc_files("sdc_functional", "sdc.functional"))),
            "LULUA_SPEF": Path(spefs[corner]).resolve(),
            "LULUA_REQUEST": request_files[mode].resolve(),
            "LULUA_OUTPUT_JSON": output.resolve(),
            "LULUA_CORNER": corner,
            "LULUA_MODE": mode,
            "LULUA_CHECK": check,
            "LULUA_ALL_ENDPOINTS": int(mode == "functional"),
            "LULUA_PATH_LIMIT_PS": path_limits[check],
        }
        openroad.run_tcl(SCRIPTS / "route_timing.tcl", folder / f"{key}.log", env, threads=SESSION_THREADS)
        if not output.is_file():
            raise RuntimeError(f"route_timing.tcl: the {key} session wrote no {output}")
        return key, json.loads(output.read_text())

    with ThreadPoolExecutor(max_workers=TIMING_WORKERS) as pool:
        futures = [pool.submit(session, *item) for item in SESSIONS]
        return dict(future.result() for future in futures)


def check_timing(timing):
    for mode, corner, check in SESSIONS:
        key = _session_key(mode, corner)
        if not isinstance(timing.get(key), dict):
            raise InputError("route timing", f"has no {key} session")
        for section in ("endpoints", "pins", "paths"):
            if section not in timing[key]:
                raise InputError(f"{key} timing", f"has no section {section}")


def check_clocked(timing, links, config):
    unclocked = set()
    for key in ("shift_fast", "shift_slow"):
        endpoints = timing[key]["endpoints"]
        for name in [link.endpoint for link in links] + list(config.scan_out):
            if name not in endpoints:
                raise RuntimeError(f"{name}: the {key} session wrote no slack for it")
            if endpoints[name] is None:
                unclocked.add(name)
    if unclocked:
        names = sorted(unclocked)
        raise InputError(names[0], f"is one of {len(names)} SI pins, latch data pins or scan-out ports"
                                   " left unclocked in the shift session")


ACCESS_ERROR = re.compile(r"\[ERROR DRT-1231\] Pin (\S+)/[^/\s]+ does not have access point")
ACCESS_RETRIES = 2
# the detailed route of an ECO covers the pins and guides of the rerouted
# nets and this much around them
WINDOW_MARGIN_UM = 2.0
CONFINED_MARK = "lulua-scan: detailed route confined to"


def eco_route(db, changes_path, destroy, config, folder, window_nets=None):
    """The ECO steps on db: fillers out, incremental global route around the
    cell edits, detailed route inside the window around the rerouted nets,
    fillers back. destroy maps each net whose wire is rerouted to the reason.
    window_nets are further nets that the window must cover, so that the
    no-edit run reroutes the same window as the edited one. A detailed route
    that stops on a pin without access point (DRT-1231) is run again inside
    the session, on shifted workers or with the stopped instance's nets
    rerouted, and a confined route that fails is run again on the whole die
    in a fresh session."""
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    output = folder / "eco.odb"
    facts = folder / "eco.json"
    log = folder / "eco.log"
    route_log = folder / "detailed_route.log"
    for path in [output, facts, log, *folder.glob("detailed_route*.log"), *folder.glob("drc*.rpt")]:
        if path.exists():
            path.unlink()
    destroy_file = folder / "destroy.txt"
    destroy_file.write_text("".join(f"{name}\t{reason}\n" for name, reason in sorted(destroy.items())))
    window_file = folder / "window_nets.txt"
    window_file.write_text("".join(f"{name}\n" for name in sorted(window_nets or ())))
    env = {
        "LULUA_INPUT_DB": Path(db).resolve(),
        "LULUA_CHANGES": Path(changes_path).resolve(),
        "LULUA_DESTROY": destroy_file.resolve(),
        "LULUA_WINDOW_NETS": window_file.resolve(),
        "LULUA_WINDOW_MARGIN": WINDOW_MARGIN_UM,
        "LULUA_ACCESS_RETRIES": ACCESS_RETRIES,
        "LULUA_OUTPUT_ODB": output.resolve(),
        "LULUA_OUTPUT_JSON": facts.resolve(),
        "LULUA_DRC_REPORT": (folder / "drc.rpt").resolve(),
        "LULUA_ROUTE_LOG": route_log.resolve(),
        "LULUA_REPLAY_SCRIPT": SCRIPTS / "replay.tcl",
        "LULUA_FILLER": " ".join(config.filler),
        "LULUA_SIGNAL_LAYERS": config.signal_layers,
        "LULUA_CLOCK_LAYERS": config.clock_layers,
        "LULUA_LAYER_ADJUSTMENT": config.layer_adjustment,
    }
    started = time.perf_counter()
    confined_failure = None
    try:
        openroad.run_tcl(SCRIPTS / "route_eco.tcl", log, env, timeout=ECO_TIMEOUT, threads=config.route_threads)
    except RuntimeError as error:
        # A confined route that fails is run again on the whole die in a
        # fresh session, because the router's state after a failure is not
        # fit for another run.
        text = log.read_text(errors="replace") if log.is_file() else ""
        if CONFINED_MARK not in text:
            raise
        confined_failure = str(error)
        for path in [log, *folder.glob("detailed_route*.log"), *folder.glob("drc*.rpt")]:
            path.rename(path.with_name(f"{path.stem}_confined{path.suffix}"))
        openroad.run_tcl(SCRIPTS / "route_eco.tcl", log, {**env, "LULUA_WHOLE_DIE": 1}, timeout=ECO_TIMEOUT,
                         threads=config.route_threads)
    if not output.is_file() or not facts.is_file():
        raise RuntimeError(f"route_eco.tcl: session ended without writing {output} (log {log})")
    result = json.loads(facts.read_text())
    result["runtime_s"] = round(time.perf_counter() - started, 3)
    result["odb"] = str(output)
    result["log"] = str(log)
    result["wirelength_um"] = result.pop("kept_wirelength_um")
    result["violations"] = result.pop("kept_violations")
    result["confined_failure"] = confined_failure
    result["access_stops"] = []
    for path in result["route_logs"]:
        text = Path(path).read_text(errors="replace") if Path(path).is_file() else ""
        result["access_stops"] += ACCESS_ERROR.findall(text)
    if result["detailed_route_attempts"]:
        last = Path(result["route_logs"][-1])
        text = last.read_text(errors="replace")
        lengths = re.findall(r"Total wire length = ([\d.]+) um", text)
        violations = re.findall(r"Number of violations = (\d+)", text)
        if not lengths or not violations:
            raise RuntimeError(f"route_eco.tcl: detailed route gave no wire length or violation count (log {last})")
        result["wirelength_um"] = float(lengths[-1])
        result["violations"] = int(violations[-1])
    elif result["violations"] is None:
        raise RuntimeError(f"route_eco.tcl: nothing was rerouted and the input holds no DRC markers of its"
                           f" detailed route, so the session has no violation count (log {log})")
    return result


def beside(links, netlist, library, filler_patterns, dont_touch):
    """Nets on the cells in the same row within NEIGHBOUR_UM of a new cell,
    each with the new cell that it sits beside. Dont-touch nets keep their
    wires. Clock nets are left routed, because a clock net spans far more
    than the cell's neighbourhood and its reroute would move the arrival at
    every flop it feeds, and so are nets that reach a port, whose pin on the
    die edge loses its access in a confined detailed route."""
    nets = {}
    port_nets = {port.net for port in netlist.ports.values() if port.net is not None}
    height = (netlist.site or {}).get("height") or 0.27
    rows = {}
    for instance in netlist.instances.values():
        if instance.location is None or instance.size is None or matches_any(filler_patterns, instance.master):
            continue
        bottom = instance.location[1]
        for row in range(int(round(bottom / height)), int(round((bottom + instance.size[1]) / height))):
            rows.setdefault(row, []).append(instance)
    for link in links:
        for name, master, (x, y, _) in placed_cells(link):
            right = x + _cell_width(library, master, netlist)
            for instance in rows.get(int(round(y / height)), []):
                left = instance.location[0]
                if instance.name == name or left > right + NEIGHBOUR_UM or left + instance.size[0] < x - NEIGHBOUR_UM:
                    continue
                for net in instance.pins.values():
                    record = netlist.nets.get(net)
                    if net is not None and net not in nets and net not in dont_touch \
                            and net not in port_nets and (record is None or record.type != "CLOCK"):
                        nets[net] = f"beside {name}"
    return nets


def placed_cells(link):
    """Name, master and (x, y, orientation) of every cell that a link adds."""
    return list(zip(link.hold_cells, link.masters, link.locations))


def destroy_list(links, touched, netlist, library, config, dont_touch):
    held = sorted(set(touched) & set(dont_touch))
    if held:
        raise RuntimeError(f"{held[0]}: the change list edits a dont-touch net, whose wires must be kept")
    nets = beside(links, netlist, library, config.filler, dont_touch)
    nets.update({name: "touched" for name in touched})
    return nets


# Liberty

class DriveSlopes:
    """Delay added per fF of load on a driver, the steepest first step of
    any of its delay tables at the hold-cell slew."""

    def __init__(self, library):
        self.library = library
        self.texts = {}
        self.values = {}

    def __call__(self, master):
        if master in self.values:
            return self.values[master]
        slope = None
        for path in self.library.sources:
            if path not in self.texts:
                raw = Path(path).read_bytes()
                self.texts[path] = (gzip.decompress(raw) if raw[:2] == b"\x1f\x8b" else raw).decode("utf-8", errors="replace")
            text = self.texts[path]
            group = cts._cell_group(text, master, path)
            if group is None:
                continue
            templates = cts._templates(text, path)
            slope = 0.0
            for pin in group.find("pin"):
                for timing in pin.find("timing"):
                    for table in timing.find("cell_rise") + timing.find("cell_fall"):
                        variables = templates.get(table.args[0] if table.args else "", {})
                        first = table.complex.get("index_1")
                        second = table.complex.get("index_2")
                        rows = table.complex.get("values")
                        if not first or not second or not rows:
                            continue
                        first, second = cts._numbers(first[0][0]), cts._numbers(second[0][0])
                        rows = [cts._numbers(row) for row in rows[0]]
                        load_first = "capacitance" in variables.get("variable_1", "")
                        loads = first if load_first else second
                        if len(loads) < 2:
                            continue
                        low, high = loads[0], loads[1]

                        def at(load):
                            x, y = (load, cts.HOLD_CELL_SLEW_PS) if load_first else (cts.HOLD_CELL_SLEW_PS, load)
                            return cts._interpolate(first, second, rows, x, y)

                        slope = max(slope, (at(high) - at(low)) / (high - low))
            break
        if slope is None:
            raise InputError(master, "driver of a scan net has no Liberty model")
        self.values[master] = slope
        return slope


def string_delay(tables, masters, load, pick):
    """Delay of a string of buffers, each driving the next, the last driving
    load. pick chooses between rise and fall."""
    total = 0.0
    for position, master in enumerate(masters):
        following = masters[position + 1] if position + 1 < len(masters) else None
        capacitance = tables[following].input_capacitance if following else load
        values = []
        for first, second, rows, load_first in tables[master].tables:
            x, y = (capacitance, cts.HOLD_CELL_SLEW_PS) if load_first else (cts.HOLD_CELL_SLEW_PS, capacitance)
            values.append(cts._interpolate(first, second, rows, x, y))
        total += pick(values)
    return total


# legal sites

class Sites:
    """Free stretches of every row, fillers counted as free. Each string of
    hold cells takes one stretch, next to its sink or link buffer where it
    can, clear of near-critical cells in their rows and of dont-touch
    instances in every direction."""

    def __init__(self, netlist, library, filler_patterns, critical, held=frozenset()):
        self.netlist = netlist
        site = netlist.site or {}
        self.width = site.get("width") or 0.054
        self.height = site.get("height") or 0.27
        x0, y0, x1, y1 = netlist.core
        self.x0, self.y0, self.x1 = x0, y0, x1
        self.rows = max(0, int(math.floor((y1 - y0) / self.height + EPSILON)))
        self.used = {row: [] for row in range(self.rows)}
        self.keep_out = {row: [] for row in range(self.rows)}
        self.orients = {row: {} for row in range(self.rows)}
        for instance in netlist.instances.values():
            if instance.location is None or instance.size is None:
                continue
            if matches_any(filler_patterns, instance.master):
                continue
            left, bottom = instance.location
            width, height = instance.size
            for row in self._rows_of(bottom, bottom + height):
                self.used[row].append((left, left + width))
                if instance.name in critical:
                    self.keep_out[row].append((left, left + width, CRITICAL_CLEARANCE_UM))
                if height <= self.height + EPSILON:
                    self.orients[row][instance.orient] = self.orients[row].get(instance.orient, 0) + 1
            if instance.name in held:
                reach = cts.DONT_TOUCH_CLEARANCE_UM
                for row in self._rows_of(bottom - reach, bottom + height + reach):
                    row_bottom = self.y0 + row * self.height
                    gap = max(0.0, row_bottom - (bottom + height), bottom - (row_bottom + self.height))
                    if gap < reach:
                        self.keep_out[row].append((left, left + width, math.sqrt(reach * reach - gap * gap)))
        for box in netlist.blockages:
            for row in self._rows_of(box[1], box[3]):
                self.used[row].append((box[0], box[2]))
        for row in self.used:
            self.used[row].sort()

    def _rows_of(self, bottom, top):
        first = max(0, int(math.floor((bottom - self.y0) / self.height + EPSILON)))
        last = min(self.rows - 1, int(math.ceil((top - self.y0) / self.height - EPSILON)) - 1)
        return range(first, last + 1)

    def orient(self, row):
        counts = self.orients[row]
        if counts:
            return max(sorted(counts), key=lambda name: counts[name])
        return "R0" if row % 2 == 0 else "MX"

    def _gaps(self, row):
        position = self.x0
        for left, right in self.used[row]:
            if left > position + EPSILON:
                yield position, min(left, self.x1)
            position = max(position, right)
        if position < self.x1 - EPSILON:
            yield position, self.x1

    def _clear_spans(self, row, low, high, width):
        """Ranges of left edges in [low, high] whose cell of the given width
        keeps its clearance from every keep-out box of the row."""
        spans = [(low, high)]
        for other_left, other_right, clearance in self.keep_out[row]:
            start, stop = other_left - width - clearance, other_right + clearance
            remaining = []
            for first, last in spans:
                if stop <= first + EPSILON or start >= last - EPSILON:
                    remaining.append((first, last))
                    continue
                if start >= first - EPSILON:
                    remaining.append((first, start))
                if stop <= last + EPSILON:
                    remaining.append((stop, last))
            spans = remaining
        return spans

    def find(self, point, width):
        """Lower-left corner, orientation and row of the nearest free
        stretch of the given width within reach, or None."""
        if point is None or self.rows == 0:
            return None
        px, py = point
        width = math.ceil(width / self.width - EPSILON) * self.width
        centre_row = int(math.floor((py - self.y0) / self.height))
        reach_rows = int(math.ceil(REACH_UM / self.height))
        best = None
        for row in range(max(0, centre_row - reach_rows), min(self.rows, centre_row + reach_rows + 1)):
            y = self.y0 + row * self.height
            dy = abs(y + self.height / 2 - py)
            if dy > REACH_UM:
                continue
            for left, right in self._gaps(row):
                for first, last in self._clear_spans(row, left, right - width, width):
                    low = self.x0 + math.ceil((first - self.x0) / self.width - EPSILON) * self.width
                    high = self.x0 + math.floor((last - self.x0) / self.width + EPSILON) * self.width
                    if high < low - EPSILON:
                        continue
                    x = min(max(px - width / 2, low), high)
                    x = self.x0 + round((x - self.x0) / self.width) * self.width
                    x = min(max(x, low), high)
                    distance = abs(x + width / 2 - px) + dy
                    if distance <= REACH_UM and (best is None or distance < best[0]):
                        best = (distance, x, y, row)
        if best is None:
            return None
        _, x, y, row = best
        self.reserve(x, y, width)
        return (x, y), self.orient(row), row

    def reserve(self, x, y, width):
        row = int(round((y - self.y0) / self.height))
        if 0 <= row < self.rows:
            self.used[row].append((x, x + width))
            self.used[row].sort()


# choosing hold cells

class Chooser:

    def __init__(self, config, netlist, libraries, timing, sinks_load):
        self.config = config
        self.netlist = netlist
        self.libraries = libraries
        self.fast = cts.delay_tables(libraries["fast"], config.hold)
        self.slow = cts.delay_tables(libraries["slow"], config.hold)
        self.areas = {master: libraries["slow"].cell(master).area for master in config.hold}
        self.fast_slopes = DriveSlopes(libraries["fast"])
        self.slow_slopes = DriveSlopes(libraries["slow"])
        self.timing = timing
        self.sinks_load = sinks_load
        self.options = {}
        self.present = {instance.master for instance in netlist.instances.values()}

    def options_for(self, load):
        """The strings of cts.hold_options, each in the order that delays
        the most, because a cell slows with the next one's input load.
        Among strings of one length, those whose masters all stand in the
        design come first: the ECO route reuses their stored pin access,
        where a master new to the block makes the router run pin access
        over the whole block."""
        key = round(load, 4)
        if key not in self.options:
            options = []
            for count, area, _, masters in cts.hold_options(self.fast, self.areas, load):
                orders = sorted(set(itertools.permutations(masters)))
                delay, order = max((string_delay(self.fast, order, load, min), order) for order in orders)
                options.append((count, area, delay, order))
            options.sort(key=lambda item: (item[0], not set(item[3]) <= self.present, round(item[1], 6),
                                           -item[2], item[3]))
            self.options[key] = options
        return self.options[key]

    def other_loads(self, link):
        """Loads that share the string's driver. Behind a link buffer, and
        before a bare scan-out port that keeps its net, the string has a new
        net of its own."""
        if link.buffer is not None or link.driver is not None:
            return []
        return [load for load in self.netlist.nets[link.net].loads if load != link.terminal]

    def keeps_other_loads(self, link, change):
        """True when the driving net's other loads keep their functional
        slow-corner setup margin and fast-corner hold slack with change fF
        more on the driver."""
        others = [_name(load_pin) for load_pin in self.other_loads(link)]
        if not others or abs(change) <= EPSILON:
            return True
        driver = self.netlist.nets[link.net].drivers[0]
        if driver[0] == PORT:
            return True
        driver_master = self.netlist.instances[driver[0]].master
        if change > 0:
            slower = self.slow_slopes(driver_master) * change
            setup = self.timing["functional_slow"]["pins"]
            return not any(setup.get(name) is not None and setup[name] - slower < self.config.setup_margin_ps
                           for name in others)
        faster = self.fast_slopes(driver_master) * -change
        hold = self.timing["functional_fast"]["pins"]
        return not any(hold.get(name) is not None and hold[name] - faster < 0 for name in others)

    def choose(self, link, deficit):
        """The fewest cells whose fast delay covers the deficit and that keep
        every margin, as (masters, fast delay, slow delay, area), or None."""
        margin = self.config.setup_margin_ps
        sink_load = self.sinks_load(link.terminal)
        load = 2 * sink_load
        setup = link.before.get("shift_slow_setup_ps")
        for count, area, delay, masters in self.options_for(load):
            if delay < deficit:
                continue
            slow_delay = string_delay(self.slow, masters, load, max)
            if setup is not None and setup - slow_delay < margin:
                continue
            if not self.keeps_other_loads(link, self.fast[masters[0]].input_capacitance - sink_load):
                continue
            return list(masters), delay, slow_delay, area
        return None


def critical_instances(timing, netlist):
    """Instances on functional slow-corner paths whose slack is within the
    margin."""
    names = set()
    for pins in timing["functional_slow"]["paths"].values():
        for pin in pins:
            instance = pin.rsplit("/", 1)[0] if "/" in pin else None
            if instance in netlist.instances:
                names.add(instance)
    return names


def plan(links, config, netlist, library, chooser, sites, namer, used_area, cap):
    """Hold cells for every link below the target, worst first. Returns the
    added area."""
    target = config.hold_target_ps
    added = 0.0
    count = 0
    for link in sorted(links, key=lambda item: (item.before["shift_fast_hold_ps"], item.chain, item.endpoint)):
        slack = link.before["shift_fast_hold_ps"]
        if link.edited() or slack >= target:
            continue
        if link.blocked is not None:
            link.state, link.reason = "failing", link.blocked
            continue
        choice = chooser.choose(link, target - slack)
        if choice is None:
            link.state, link.reason = "failing", "no candidate meets the margins"
            continue
        masters, delay, slow_delay, area = choice
        if used_area + added + area > cap + EPSILON:
            link.state, link.reason = "failing", "added-area cap reached"
            continue
        locations = string_sites(link, masters, netlist, library, sites)
        if locations is None:
            link.state, link.reason = "failing", "no legal site within reach"
            continue
        link.hold_cells, link.masters, link.locations = [], list(masters), locations
        for _ in masters:
            link.hold_cells.append(namer(f"{config.prefix}route_hold{count}"))
            count += 1
        link.delay_fast, link.delay_slow, link.area = delay, slow_delay, area
        link.state, link.reason = "fixed", None
        added += area
    return added


def string_sites(link, masters, netlist, library, sites):
    """(x, y, orientation) of each cell of a string put in one free stretch
    near the link's buffer, or near its sink where it has none. None when
    nothing is within reach."""
    point = netlist.instances[link.buffer].center() if link.buffer is not None else _sink_point(netlist, link.terminal)
    found = sites.find(point, sum(_cell_width(library, master, netlist) for master in masters))
    if found is None:
        return None
    (x, y), orient, _ = found
    locations = []
    for master in masters:
        locations.append((x, y, orient))
        x += _cell_width(library, master, netlist)
    return locations


def _cell_width(library, master, netlist):
    cell = library.cell(master)
    height = (netlist.site or {}).get("height") or 0.27
    return cell.area / height if cell is not None and height else 0.0


def _sink_point(netlist, terminal):
    """Where a string is placed near: the sink cell, or the core row point
    nearest a scan-out port's pin."""
    instance, pin = terminal
    if instance != PORT:
        return netlist.instances[instance].center()
    return cts.port_anchor(netlist, pin)


def change_list(links, netlist, library, wiring, design, namer, dont_touch):
    """The cell changes of every string, and the nets whose wires they
    touch: the net that the string drives or starts on, and its new nets."""
    changes = change_model.ChangeList("route")
    touched = set()
    dbu = netlist.dbu_per_micron
    for link in links:
        for name, master, (x, y, orient) in zip(link.hold_cells, link.masters, link.locations):
            changes.add_instance(name, master, x * dbu, y * dbu, orient)
    for link in links:
        if not link.hold_cells:
            continue
        cells = [(name, library.cell(master)) for name, master in zip(link.hold_cells, link.masters)]
        touched.add(link.net)
        if link.buffer is not None:
            link.new_nets = cts._behind(changes, namer, (link.buffer, wiring.cell(link.buffer).output_pin),
                                        link.net, cells)
        elif link.driver is not None:
            link.new_nets = cts._behind(changes, namer, link.driver, link.net, cells)
        else:
            net = link.net
            link.new_nets = []
            for name, cell in cells:
                changes.connect(name, cell.input_pin, net)
                net = namer(f"{name}_y")
                changes.add_net(net)
                link.new_nets.append(net)
                changes.connect(name, cell.output_pin, net)
            cts._connect(changes, wiring, link.terminal, net)
        touched.update(link.new_nets)
    change_model.check_dont_touch(changes, netlist, design.dont_touch)
    cts._check_nets(changes, netlist, wiring, dont_touch)
    return changes, touched


# comparing with the no-edit rerun

def summarize(timing):
    """Endpoint count, worst and total negative slack of every session."""
    result = {}
    for mode, corner, check in SESSIONS:
        key = _session_key(mode, corner)
        values = [value for value in timing[key]["endpoints"].values() if value is not None]
        result[f"{key}_{check}"] = {
            "endpoints": len(values),
            "wns_ps": round(min(values), 3) if values else None,
            "tns_ps": round(sum(value for value in values if value < 0), 3),
            "unconstrained": sum(1 for value in timing[key]["endpoints"].values() if value is None),
        }
    return result


def link_slacks(links, timing, key):
    for link in links:
        getattr(link, key).update({
            "shift_fast_hold_ps": timing["shift_fast"]["endpoints"].get(link.endpoint),
            "shift_slow_setup_ps": timing["shift_slow"]["endpoints"].get(link.endpoint),
        })


def regressions(edited, reference, config):
    """Functional endpoints that lost more than WORSE_BY_PS against the
    no-edit rerun and fell below the margin, with the path pins of each."""
    found = []
    for key, limit in (("functional_slow", config.setup_margin_ps), ("functional_fast", 0.0)):
        after = edited[key]["endpoints"]
        before = reference[key]["endpoints"]
        for name, slack in after.items():
            if slack is None:
                continue
            baseline = before.get(name)
            if baseline is None:
                continue
            if slack < baseline - WORSE_BY_PS and slack < limit:
                found.append({"endpoint": name, "session": key, "slack_ps": slack, "no_edit_ps": baseline,
                              "path": edited[key]["paths"].get(name, [])})
    return found


def blame(found, links, netlist, destroyed):
    """Links whose edits touch a net on the path of an endpoint that got
    worse: the driving net, the new nets, and the nets rerouted beside the
    link's cells."""
    footprint = {}
    for link in links:
        if not link.edited():
            continue
        nets = {link.net, *link.new_nets}
        names = [name for name, _, _ in placed_cells(link)]
        for net, reason in destroyed.items():
            if any(reason == f"beside {name}" for name in names):
                nets.add(net)
        footprint[id(link)] = nets
    blamed = {}
    unexplained = []
    for item in found:
        nets = set()
        for pin in item["path"]:
            if "/" in pin:
                instance, name = pin.rsplit("/", 1)
                record = netlist.instances.get(instance)
                net = record.pins.get(name) if record is not None else None
            else:
                port = netlist.ports.get(pin)
                net = port.net if port is not None else None
            if net is not None:
                nets.add(net)
        culprits = [link for link in links if id(link) in footprint and footprint[id(link)] & nets]
        for link in culprits:
            blamed[id(link)] = link
        if not culprits:
            unexplained.append(item["endpoint"])
        item["links"] = [link.endpoint for link in culprits]
    return list(blamed.values()), unexplained


# the stage

def run(args):
    started = time.perf_counter()
    config = load_config(args.config)
    no_edit = bool(getattr(args, "no_edit", False))
    if args.scandef is None and not no_edit:
        raise InputError("route", "--scandef is required unless --no-edit is given")
    libraries = _load_libraries(config)
    library = libraries["slow"]
    check_inputs(config, no_edit)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for name in ("result.odb", "result.v", "scan.def"):
        if (out / name).exists():
            (out / name).unlink()
    steps = {}
    mark = [time.perf_counter()]

    def lap(step):
        now = time.perf_counter()
        steps[step] = round(steps.get(step, 0.0) + now - mark[0], 3)
        mark[0] = now

    inputs = [args.config]
    setup_reference = None
    if getattr(args, "setup_reference", None):
        if no_edit or args.facts:
            raise InputError("--setup-reference", "needs a stage that edits and routes (not --no-edit or --facts)")
        if not config.vt_order:
            raise InputError(config.path, "route.vt_order is required by --setup-reference")
        setup_reference = reference_groups(args.setup_reference)
        inputs.append(args.setup_reference)
    if args.facts:
        facts = args.facts
        try:
            timing = json.loads(Path(facts).read_text()).get("timing")
        except (OSError, ValueError) as error:
            raise InputError(facts, f"design facts cannot be read ({error})")
        if timing is None:
            raise InputError(facts, "design facts hold no timing (key timing), which a route stage needs")
    else:
        if not Path(args.db).is_file():
            raise InputError(args.db, "database is missing")
        facts = str(out / "design.json")
        openroad.dump_design(args.db, facts)
        inputs += [args.db, *config.sdc_files("sdc_shift", "sdc.shift"),
                   *config.sdc_files("sdc_functional", "sdc.functional"), config.rcx_rules]
        timing = None
    inputs.append(facts)
    netlist = from_design_json(facts)
    if netlist.top != config.top:
        raise InputError(str(args.facts or args.db), f"top module is {netlist.top}, the configuration names {config.top}")
    netlist.connect_terminals(library)
    if args.netlist:
        _compare_netlist(netlist, args.netlist, library)
        inputs.append(args.netlist)
    for corner in sorted(libraries):
        inputs.extend(libraries[corner].sources)
    for name in [config.scan_enable, config.test_mode, config.scan_clock] + config.scan_in + config.scan_out:
        if name not in netlist.ports:
            raise InputError(name, "scan port named in the configuration is missing from the database")
    design = find_scan_design(netlist, library, config)
    wiring = cts.Wiring(netlist, library, design, config.prefix)

    # without a SCANDEF, as on a database whose chains another tool made, no link is known
    chains = []
    if args.scandef is not None:
        scandef = scandef_model.read(args.scandef)
        inputs.append(args.scandef)
        chains = cts.build_chains(scandef, design, netlist, library, config)
        cts.scan_nets(chains, wiring)
    dont_touch = cts.dont_touch_nets(netlist, library, design)
    links = build_links(chains, wiring, dont_touch)
    requests = timing_requests(links, config, netlist)
    path_limits = {"setup": config.setup_margin_ps, "hold": 0.0}
    lap("inputs_s")

    # timing of the input
    if timing is None:
        spefs = extract(args.db, config, out / "parasitics", require_routed=True)
        lap("extraction_s")
        timing = time_sessions(args.db, config, libraries, spefs, requests, out / "timing_before", path_limits)
        lap("timing_s")
    check_timing(timing)
    check_clocked(timing, links, config)
    if setup_reference is not None:
        present = timing["functional_slow"].get("groups", {})
        missing = sorted(set(setup_reference) - set(present))
        if missing:
            raise InputError(args.setup_reference, f"path group {missing[0]} of the setup reference has no path"
                                                   " in the design's functional timing")
    link_slacks(links, timing, "before")

    namer = cts.Namer(list(netlist.instances) + list(netlist.nets))
    total_area, tool_area = cts._areas(netlist, library, config.prefix)
    cap = config.added_area_fraction * total_area
    fast_library = libraries["fast"]

    # a bare scan-out port has no Liberty load, so it counts as the largest SI pin
    port_load = max((fast_library.cell(element.master).pins[element.scan_in_pin].capacitance or 0.0
                     for element in design.elements.values()), default=0.0)

    def sinks_load(terminal):
        instance, pin = terminal
        if instance == PORT:
            return port_load
        cell = fast_library.cell(netlist.instances[instance].master)
        return (cell.pins[pin].capacitance or 0.0) if cell is not None and pin in cell.pins else 0.0

    critical = critical_instances(timing, netlist)
    held = {name for name in netlist.instances if wiring.dont_touch(name)}
    sites = Sites(netlist, library, config.filler, critical, held)
    chooser = None
    added_area = 0.0
    if not no_edit:
        chooser = Chooser(config, netlist, libraries, timing, sinks_load)
        added_area = plan(links, config, netlist, library, chooser, sites, namer, tool_area, cap)
    else:
        for link in links:
            if link.before["shift_fast_hold_ps"] < config.hold_target_ps:
                link.state, link.reason = "failing", NO_EDIT
    changes, touched = change_list(links, netlist, library, wiring, design, namer, dont_touch)
    changes_path = out / "changes.tcl"
    changes_path.write_text(change_model.format_tcl(changes, netlist))
    if args.scandef is not None:
        scandef_model.write(cts.write_scandef(config, chains, wiring), out / "scan.def")
    lap("choice_s")

    route = {"rounds": 0, "second_round": False, "eco": {}, "timing": {}}
    removed = []
    unexplained = []
    found = []
    if not args.facts:
        route["timing"]["before"] = summarize(timing)
        route["groups"] = {"before": timing["functional_slow"].get("groups", {})}
        empty = out / "eco_no_edit" / "changes.tcl"
        empty.parent.mkdir(parents=True, exist_ok=True)
        empty.write_text(change_model.format_tcl(change_model.ChangeList("route")))

        def routed_timing(eco, folder):
            started = time.perf_counter()
            spefs = extract(eco["odb"], config, Path(folder) / "parasitics")
            eco["extraction_s"] = round(time.perf_counter() - started, 3)
            timing = time_sessions(eco["odb"], config, libraries, spefs, requests, folder, path_limits)
            eco["timing_s"] = round(time.perf_counter() - started - eco["extraction_s"], 3)
            return timing

        # the edited and the no-edit ECO side by side, over the same window
        edit = len(changes) > 0
        destroy = destroy_list(links, touched, netlist, library, config, dont_touch) if edit else {}
        with ThreadPoolExecutor(max_workers=2) as pool:
            reference_job = pool.submit(eco_route, args.db, empty, {}, config, out / "eco_no_edit", destroy)
            edited_job = None
            if edit:
                round_changes = out / "eco_round1" / "changes.tcl"
                round_changes.parent.mkdir(parents=True, exist_ok=True)
                shutil.copyfile(changes_path, round_changes)
                edited_job = pool.submit(eco_route, args.db, round_changes, destroy, config, out / "eco_round1")
            reference = reference_job.result()
            edited = edited_job.result() if edited_job else None
        route["eco"]["no_edit"] = reference
        route["rounds"] = 1
        lap("eco_route_s")

        with ThreadPoolExecutor(max_workers=2) as pool:
            reference_timing_job = pool.submit(routed_timing, reference, out / "timing_no_edit")
            edited_timing_job = pool.submit(routed_timing, edited, out / "timing_round1") if edited else None
            reference_timing = reference_timing_job.result()
            edited_timing = edited_timing_job.result() if edited_timing_job else reference_timing
        route["timing"]["no_edit"] = summarize(reference_timing)
        route["groups"]["no_edit"] = reference_timing["functional_slow"].get("groups", {})
        lap("routed_timing_s")

        final_db = reference["odb"]
        final_timing, final_folder, final_eco = reference_timing, out / "timing_no_edit", reference
        link_slacks(links, reference_timing, "after")
        if edited is not None:
            route["eco"]["round1"] = edited
            route["timing"]["round1"] = summarize(edited_timing)
            final_db = edited["odb"]
            final_timing, final_folder, final_eco = edited_timing, out / "timing_round1", edited
            route["groups"]["round1"] = edited_timing["functional_slow"].get("groups", {})
            for link in links:
                link.after = {}
            link_slacks(links, edited_timing, "after")
            found = regressions(edited_timing, reference_timing, config)
            blamed, unexplained = blame(found, links, netlist, edited["destroyed"])

            # a second round only for cells behind a regression, for strings
            # short of the target and for links that the reroute made fail
            short = []
            for link in links:
                after = link.after.get("shift_fast_hold_ps")
                limit = config.hold_target_ps if link.edited() else 0.0
                if link not in blamed and link.state != "failing" and (after is None or after < limit):
                    short.append(link)
            if not no_edit and (blamed or short):
                route["second_round"] = True
                removed = remove_blamed(blamed)
                sites = Sites(netlist, library, config.filler, critical, held)
                for link in links:
                    for name, master, (x, y, _) in placed_cells(link):
                        sites.reserve(x, y, _cell_width(library, master, netlist))
                for link in short:
                    retry(link, config, netlist, library, chooser, sites, namer, tool_area, cap, links)
                added_area = sum(link.area for link in links)
                changes, touched = change_list(links, netlist, library, wiring, design, namer, dont_touch)
                changes_path.write_text(change_model.format_tcl(changes, netlist))
                round_changes = out / "eco_round2" / "changes.tcl"
                round_changes.parent.mkdir(parents=True, exist_ok=True)
                shutil.copyfile(changes_path, round_changes)
                lap("choice_s")
                second = eco_route(args.db, round_changes,
                                   destroy_list(links, touched, netlist, library, config, dont_touch),
                                   config, out / "eco_round2")
                route["eco"]["round2"] = second
                lap("eco_route_s")
                second_timing = routed_timing(second, out / "timing_round2")
                route["timing"]["round2"] = summarize(second_timing)
                route["rounds"] = 2
                found = regressions(second_timing, reference_timing, config)
                _, unexplained = blame(found, links, netlist, second["destroyed"])
                for link in links:
                    link.after = {}
                link_slacks(links, second_timing, "after")
                final_db = second["odb"]
                final_timing, final_folder, final_eco = second_timing, out / "timing_round2", second
                route["groups"]["round2"] = second_timing["functional_slow"].get("groups", {})
                lap("routed_timing_s")

        # functional setup recovery against the reference's path groups
        if setup_reference is not None:
            frozen = held | {name for name in netlist.instances if name.startswith(config.prefix)}
            database_names = {name.replace("\\", ""): name for name in netlist.instances if "\\" in name}
            recovery = recover_setup(final_db, final_timing, final_folder, setup_reference, config, libraries,
                                     requests, path_limits, frozen, out / "recovery", database_names)
            route["recovery"] = recovery.record
            if recovery.swaps:
                for name, _, master in recovery.swaps:
                    changes.swap_master(name, master)
                changes_path.write_text(change_model.format_tcl(changes, netlist))
                final_db = recovery.odb
                route["timing"]["recovered"] = summarize(recovery.timing)
                route["groups"]["recovered"] = recovery.timing["functional_slow"].get("groups", {})
                for link in links:
                    link.after = {}
                link_slacks(links, recovery.timing, "after")
                found = regressions(recovery.timing, reference_timing, config)
                _, unexplained = blame(found, links, netlist, final_eco["destroyed"])
            lap("recovery_s")

            # functional hold recovery on the result so far
            masters = {name: inst.master for name, inst in netlist.instances.items()}
            masters.update({name: master for name, _, master in recovery.swaps})
            current_timing = recovery.timing if recovery.swaps else final_timing
            hold = recover_hold(final_db, current_timing, final_folder, setup_reference,
                                config, libraries, requests, path_limits, frozen, masters, out / "hold_recovery")
            route["hold_recovery"] = hold.record
            if hold.swaps:
                for name, _, master in hold.swaps:
                    changes.swap_master(name, master)
                changes_path.write_text(change_model.format_tcl(changes, netlist))
                final_db = hold.odb
                route["timing"]["hold_recovered"] = summarize(hold.timing)
                route["groups"]["hold_recovered"] = hold.timing["functional_slow"].get("groups", {})
                for link in links:
                    link.after = {}
                link_slacks(links, hold.timing, "after")
                found = regressions(hold.timing, reference_timing, config)
                _, unexplained = blame(found, links, netlist, final_eco["destroyed"])
            lap("hold_recovery_s")

        settle(links, config.hold_target_ps)

        # the result: the routed database and the replayed netlist
        shutil.copyfile(final_db, out / "result.odb.partial")
        openroad.replay(args.db, str(changes_path), str(out / "replay" / "result.odb"),
                        str(out / "result.v.partial"), dont_touch_bracket=False)
        os.replace(out / "result.odb.partial", out / "result.odb")
        os.replace(out / "result.v.partial", out / "result.v")
        lap("replay_s")

    runtime = time.perf_counter() - started
    route.update({
        "no_edit": no_edit,
        "hold_target_ps": config.hold_target_ps,
        "setup_margin_ps": config.setup_margin_ps,
        "links_before": _link_counts(links, "before", config.hold_target_ps),
        "links_after": _link_counts(links, "after", config.hold_target_ps) if not args.facts else None,
        "endpoints_worse": len(found),
        "worse": [{key: item[key] for key in ("endpoint", "session", "slack_ps", "no_edit_ps", "links")} for item in found],
        "worse_unexplained": unexplained,
        "removed_links": removed,
        "hold_cells": sum(len(link.hold_cells) for link in links),
        "hold_cell_area_um2": round(added_area, 5),
        "standard_cell_area_um2": round(total_area, 3),
        "area_cap_um2": round(cap, 5),
        "tool_area_um2": round(tool_area + added_area, 5),
        "over_budget": route["second_round"] or runtime > BUDGET_S,
        "budget_s": BUDGET_S,
    })
    report = route_report(config, library, design, wiring, chains, links, changes, inputs, runtime, route, steps)
    (out / "report.json").write_text(json.dumps(report, indent=1) + "\n")
    (out / "report.txt").write_text(format_report(report))
    return 0


# functional setup recovery

# a group is brought this far above the reference's worst slack, because the
# two results are timed on their own extractions
RECOVERY_GUARD_PS = 2.0
RECOVERY_SWAP_LIMIT = 2000
RECOVERY_KINDS = ("combinational", "buffer", "inverter")


@dataclass
class Recovery:
    record: dict
    swaps: list = field(default_factory=list)
    odb: Path | None = None
    timing: dict | None = None


def reference_groups(path):
    """Worst functional setup slack of each path group in a no-edit rerun's report."""
    try:
        report = json.loads(Path(path).read_text())
    except (OSError, ValueError) as error:
        raise InputError(str(path), f"setup reference cannot be read ({error})")
    route = report.get("route") if isinstance(report, dict) else None
    if not isinstance(route, dict) or report.get("stage") != "route" or not route.get("no_edit"):
        raise InputError(str(path), "setup reference is not the report of a route --no-edit run")
    groups = (route.get("groups") or {}).get("no_edit")
    if not groups:
        raise InputError(str(path), "setup reference holds no path-group slacks (route.groups.no_edit)")
    for name, value in groups.items():
        if not isinstance(value, (int, float)):
            raise InputError(str(path), f"path group {name} has no slack in the setup reference")
    return groups


def faster_masters(library, vt_order):
    """Each combinational master and the next faster flavor of the same cell,
    where the library has one."""
    suffixes = sorted(vt_order, key=len, reverse=True)
    names = set(library.names())
    faster = {}
    for name in sorted(names):
        suffix = next((item for item in suffixes if name.endswith(item)), None)
        if suffix is None or suffix == vt_order[-1]:
            continue
        candidate = name[:-len(suffix)] + vt_order[vt_order.index(suffix) + 1]
        if candidate in names and library.cell(name).kind in RECOVERY_KINDS:
            faster[name] = candidate
    return faster


def recover_setup(db, timing, folder, reference, config, libraries, requests, path_limits, frozen, out,
                  database_names=None):
    """Swap cells on the worst paths of each functional path group that ends
    below the reference's to a faster flavor of the same footprint, then undo
    the swaps on any path that they make fail hold."""
    out = Path(out)
    out.mkdir(parents=True, exist_ok=True)
    database_names = database_names or {}
    groups = timing["functional_slow"].get("groups", {})
    record = {"guard_ps": RECOVERY_GUARD_PS, "groups": {}, "swaps": 0, "undone": 0, "by_flavor": {}}
    targets = {}
    for name, wanted in sorted(reference.items()):
        slack = groups.get(name)
        record["groups"][name] = {"reference_ps": wanted, "before_ps": slack, "after_ps": slack}
        if slack is not None and slack < wanted:
            targets[name] = wanted + RECOVERY_GUARD_PS
    if not targets:
        return Recovery(record)

    faster = faster_masters(libraries["slow"], config.vt_order)
    (out / "faster.txt").write_text("".join(f"{name} {master}\n" for name, master in sorted(faster.items())))
    # the timer names instances without the database's escapes before brackets
    frozen_names = set(frozen) | {name.replace("\\", "") for name in frozen}
    (out / "frozen.txt").write_text("".join(f"{name}\n" for name in sorted(frozen_names)))
    (out / "targets.txt").write_text("".join(f"{value:.3f} {name}\n" for name, value in sorted(targets.items())))
    output = out / "swaps.json"
    if output.exists():
        output.unlink()
    env = {
        "LULUA_INPUT_DB": Path(db).resolve(),
        "LULUA_LIBERTY": _liberty_list(libraries, "slow", out).resolve(),
        "LULUA_SDC": "\n".join(str(Path(path).resolve())
                               for path in config.sdc_files("sdc_functional", "sdc.functional")),
        "LULUA_SPEF": (Path(folder) / "parasitics" / "slow.spef").resolve(),
        "LULUA_FASTER": (out / "faster.txt").resolve(),
        "LULUA_FROZEN": (out / "frozen.txt").resolve(),
        "LULUA_PREFIX": config.prefix,
        "LULUA_TARGETS": (out / "targets.txt").resolve(),
        "LULUA_SWAP_LIMIT": RECOVERY_SWAP_LIMIT,
        "LULUA_OUTPUT_JSON": output.resolve(),
    }
    openroad.run_tcl(SCRIPTS / "route_recover.tcl", out / "recover.log", env, threads=SESSION_THREADS)
    if not output.is_file():
        raise RuntimeError(f"route_recover.tcl: the session wrote no {output}")
    found = json.loads(output.read_text())
    swaps = [(database_names.get(name, name), old, new) for name, old, new, _ in found["swaps"]]
    for name, item in found["groups"].items():
        record["groups"][name].update({"target_ps": item["target_ps"], "stuck": item["stuck"]})
    if not swaps:
        return Recovery(record)

    # hold at the fast corner, functional and shift, against the input's
    kept = list(swaps)
    for attempt in (1, 2, 3):
        if attempt == 3 or not kept:
            record["undone"] = len(swaps)
            return Recovery(record)
        recovered = _apply_swaps(db, kept, out / f"apply{attempt}")
        after = time_sessions(recovered, config, libraries, {corner: Path(folder) / "parasitics" / f"{corner}.spef"
                                                                 for corner in ("slow", "fast")},
                              requests, out / f"timing{attempt}", path_limits)
        broken = _hold_broken(after, timing, config)
        if not broken:
            break
        on_paths = {_instance_of(pin) for name in broken for pin in after["functional_fast"]["paths"].get(name, [])}
        shift = any(name not in after["functional_fast"]["endpoints"] for name in broken)
        undo = [swap for swap in kept if shift or swap[0].replace("\\", "") in on_paths]
        if not undo:
            undo = list(kept)
        kept = [swap for swap in kept if swap not in undo]
        record["undone"] += len(undo)

    groups_after = after["functional_slow"].get("groups", {})
    for name, item in record["groups"].items():
        item["after_ps"] = groups_after.get(name)
    record["swaps"] = len(kept)
    for _, _, master in kept:
        suffix = next(item for item in sorted(config.vt_order, key=len, reverse=True) if master.endswith(item))
        record["by_flavor"][suffix] = record["by_flavor"].get(suffix, 0) + 1
    return Recovery(record, kept, recovered, after)


def _apply_swaps(db, swaps, folder):
    changes = change_model.ChangeList("route")
    for name, _, master in swaps:
        changes.swap_master(name, master)
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    path = folder / "changes.tcl"
    path.write_text(change_model.format_tcl(changes))
    odb, _ = openroad.replay(db, path, folder / "result.odb", folder / "result.v", dont_touch_bracket=False)
    return odb


# functional hold recovery

def slower_masters(library, vt_order):
    """Each master and the next slower flavor of the same cell, where the
    library has one. Macros, clock gates and tie cells are left out."""
    suffixes = sorted(vt_order, key=len, reverse=True)
    names = set(library.names())
    slower = {}
    for name in sorted(names):
        suffix = next((item for item in suffixes if name.endswith(item)), None)
        if suffix is None or suffix == vt_order[0]:
            continue
        candidate = name[:-len(suffix)] + vt_order[vt_order.index(suffix) - 1]
        if candidate in names and library.cell(name).kind not in ("macro", "clock_gate", "tie"):
            slower[name] = candidate
    return slower


def hold_path_cells(path, masters, library):
    """The cells of a hold path's data part, the launching register first and
    then the cells from it toward the endpoint. The path lists pins from the
    endpoint back to the clock source by the timer's names, which lack the
    database's escapes before brackets; the data part ends at the first
    sequential instance, and the pins after it are its clock path. Returns
    the database's names."""
    by_timing_name = {name.replace("\\", ""): name for name in masters}
    cells = []
    for pin in path[1:]:
        name = _instance_of(pin) if "/" in pin else None
        if name is not None and name not in masters:
            name = by_timing_name.get(name)
        if name is None:
            break
        if not cells or cells[-1] != name:
            cells.append(name)
        cell = library.cell(masters[name])
        if cell is not None and cell.kind in ("flop", "latch", "sequential"):
            return [name] + list(reversed(cells[:-1]))
    return list(reversed(cells))


def hold_swaps(timing, masters, library, slower, frozen):
    """One swap for each functional endpoint below 0 at the fast corner: the
    first cell of its worst hold path's data part, launching register first,
    that may take a slower flavor. Returns (instance, old, new, endpoint)."""
    fast = timing["functional_fast"]
    swaps, taken = [], set()
    for endpoint, slack in sorted(fast["endpoints"].items(), key=lambda item: (item[1] is None, item[1], item[0])):
        if slack is None or slack >= 0:
            continue
        endpoint_instance = _instance_of(endpoint).replace("\\", "") if "/" in endpoint else None
        for name in hold_path_cells(fast["paths"].get(endpoint, []), masters, library):
            master = masters[name]
            if name in frozen or name.replace("\\", "") == endpoint_instance or master not in slower:
                continue
            if name not in taken:
                taken.add(name)
                swaps.append((name, master, slower[master], endpoint))
            break
    return swaps


def _setup_floors(before_groups, reference):
    """The least slack that each functional path group may keep after the
    hold swaps: its slack before them, or less down to its target where the
    setup recovery gave it one, and down to 0 where the reference does not
    name it."""
    floors = {}
    for name, slack in before_groups.items():
        if slack is None:
            continue
        if name in reference:
            target = reference[name] + RECOVERY_GUARD_PS
            floors[name] = min(slack, target)
        else:
            floors[name] = min(slack, 0.0)
    return floors


def _setup_broken(after, before, floors):
    """Groups below their floor, and functional or shift endpoints at the slow
    corner that the hold swaps made fail."""
    broken = []
    groups = after["functional_slow"].get("groups", {})
    for name, floor in floors.items():
        slack = groups.get(name)
        if slack is not None and slack < floor:
            broken.append(name)
    for key in ("functional_slow", "shift_slow"):
        for name, slack in after[key]["endpoints"].items():
            earlier = before[key]["endpoints"].get(name)
            if slack is not None and earlier is not None and slack < 0 and slack < earlier - WORSE_BY_PS:
                broken.append(name)
    return broken


def recover_hold(db, timing, folder, reference, config, libraries, requests, path_limits,
                 frozen, masters, out):
    """Swap the launching register, or the first cell after it that may
    change, of each functional endpoint that fails hold at the fast corner to
    the next slower flavor; keep the swaps that fail nothing else."""
    out = Path(out)
    out.mkdir(parents=True, exist_ok=True)
    failing = sorted(name for name, slack in timing["functional_fast"]["endpoints"].items()
                     if slack is not None and slack < 0)
    record = {"endpoints_before": len(failing), "endpoints_after": len(failing), "swaps": 0, "undone": 0,
              "worst_before_ps": _worst(timing["functional_fast"]["endpoints"]), "worst_after_ps": None,
              "cells": []}
    record["worst_after_ps"] = record["worst_before_ps"]
    slower = slower_masters(libraries["fast"], config.vt_order)
    swaps = hold_swaps(timing, masters, libraries["fast"], slower, frozen)
    (out / "swaps.txt").write_text("".join(f"{name} {old} {new} {endpoint}\n" for name, old, new, endpoint in swaps))
    if not swaps:
        return Recovery(record)
    floors = _setup_floors(timing["functional_slow"].get("groups", {}), reference)
    kept = list(swaps)
    for attempt in (1, 2, 3):
        if attempt == 3 or not kept:
            record["undone"] = len(swaps)
            return Recovery(record)
        recovered = _apply_swaps(db, [(name, old, new) for name, old, new, _ in kept], out / f"apply{attempt}")
        after = time_sessions(recovered, config, libraries, {corner: Path(folder) / "parasitics" / f"{corner}.spef"
                                                             for corner in ("slow", "fast")},
                              requests, out / f"timing{attempt}", path_limits)
        broken_hold = _hold_broken(after, timing, config)
        broken_setup = _setup_broken(after, timing, floors)
        if not broken_hold and not broken_setup:
            break
        if broken_setup:
            undo = list(kept)
        else:
            on_paths = {_instance_of(pin) for name in broken_hold
                        for pin in after["functional_fast"]["paths"].get(name, []) if "/" in pin}
            shift = any(name not in after["functional_fast"]["endpoints"] for name in broken_hold)
            undo = [swap for swap in kept if shift or swap[0].replace("\\", "") in on_paths] or list(kept)
        kept = [swap for swap in kept if swap not in undo]
        record["undone"] += len(undo)
    endpoints = after["functional_fast"]["endpoints"]
    record["endpoints_after"] = sum(1 for slack in endpoints.values() if slack is not None and slack < 0)
    record["worst_after_ps"] = _worst(endpoints)
    record["swaps"] = len(kept)
    record["cells"] = [{"instance": name, "from": old, "to": new, "endpoint": endpoint,
                        "before_ps": timing["functional_fast"]["endpoints"].get(endpoint),
                        "after_ps": endpoints.get(endpoint)} for name, old, new, endpoint in kept]
    return Recovery(record, [(name, old, new) for name, old, new, _ in kept], recovered, after)


def _worst(endpoints):
    values = [slack for slack in endpoints.values() if slack is not None]
    return min(values) if values else None


def _hold_broken(after, before, config):
    """Fast-corner endpoints that the swaps made fail: functional ones below 0
    and scan ones below the hold target, each worse than before."""
    broken = []
    for key, limit in (("functional_fast", 0.0), ("shift_fast", config.hold_target_ps)):
        for name, slack in after[key]["endpoints"].items():
            earlier = before[key]["endpoints"].get(name)
            if slack is not None and earlier is not None and slack < limit and slack < earlier - WORSE_BY_PS:
                broken.append(name)
    return broken


def _instance_of(pin):
    return pin.rsplit("/", 1)[0]


def settle(links, target):
    """Final states after the last round. The bar is zero, and the target
    only decides which links get cells."""
    for link in links:
        after = link.after.get("shift_fast_hold_ps")
        if after is not None and after >= 0:
            if link.state == "failing" and link.reason not in ("functional regression removed", NO_EDIT):
                link.state, link.reason = ("fixed" if link.edited() else "ok"), None
        elif link.state != "failing":
            untouched = not link.edited() and link.before["shift_fast_hold_ps"] >= target
            link.state = "failing"
            link.reason = "made failing by the reroute" if untouched else "no candidate meets the margins"


def retry(link, config, netlist, library, chooser, sites, namer, tool_area, cap, links):
    """A longer string for a link that the first round left short of the
    target, or a first one for a link that the reroute made fail."""
    after = link.after.get("shift_fast_hold_ps")
    if after is None:
        return
    if link.blocked is not None:
        link.state, link.reason = "failing", link.blocked
        return
    choice = chooser.choose(link, link.delay_fast + config.hold_target_ps - after)
    if choice is None:
        link.state, link.reason = "failing", "no candidate meets the margins"
        return
    masters, delay, slow_delay, area = choice
    if masters == link.masters:
        return
    used = tool_area + sum(item.area for item in links) - link.area
    if used + area > cap + EPSILON:
        link.state, link.reason = "failing", "added-area cap reached"
        return
    locations = string_sites(link, masters, netlist, library, sites)
    if locations is None:
        link.state, link.reason = "failing", "no legal site within reach"
        return
    names = list(link.hold_cells)
    while len(names) < len(masters):
        names.append(namer(f"{config.prefix}route_2hold{len(names)}"))
    link.hold_cells, link.masters, link.locations = names[:len(masters)], list(masters), locations
    link.delay_fast, link.delay_slow, link.area = delay, slow_delay, area
    link.state, link.reason = "fixed", None


def remove_blamed(blamed):
    """Takes out the hold cells of every link behind a regression. A link
    buffer is never among them, because it is part of the input."""
    removed = []
    for link in blamed:
        link.clear_edits()
        link.state, link.reason = "failing", "functional regression removed"
        removed.append(link.endpoint)
    return removed


def _link_counts(links, key, target):
    values = [getattr(link, key).get("shift_fast_hold_ps") for link in links]
    values = [value for value in values if value is not None]
    return {
        "links": len(links),
        "below_zero": sum(1 for value in values if value < 0),
        "below_target": sum(1 for value in values if value < target),
        "worst_ps": round(min(values), 3) if values else None,
        "total_negative_ps": round(sum(value for value in values if value < 0), 3),
    }


def _length(link, wiring):
    """Manhattan distance from the source to the sink, cell centre to cell
    centre, as the earlier stages estimate it."""
    return cts._manhattan(wiring.place(link.source), wiring.location(link.terminal))


def route_report(config, library, design, wiring, chains, links, changes, inputs, runtime, route, steps):
    chain_records = []
    for chain in chains:
        groups = []
        for piece in chain.pieces:
            group = design.elements[piece.elements[0]].group
            if not groups or groups[-1] != group:
                groups.append(group)
        chain_records.append({
            "name": chain.name, "scan_in": chain.scan_in, "scan_out": chain.scan_out, "bits": chain.bits,
            "groups": groups,
            "latches": [junction.name for junction in chain.junctions if junction is not None and junction.kind == "latch"],
            "wirelength_um": round(sum(_length(link, wiring) for link in links if link.chain == chain.name), 3),
            "wirelength_kind": "estimated",
        })
    link_records = []
    for link in links:
        slacks = {f"{key}_before": value for key, value in link.before.items()}
        slacks.update({f"{key}_after": value for key, value in link.after.items()})
        if link.edited():
            slacks["hold_cell_delay_fast_ps"] = round(link.delay_fast, 3)
            slacks["hold_cell_delay_slow_ps"] = round(link.delay_slow, 3)
        link_records.append({
            "chain": link.chain,
            "source": _name(wiring.output_terminal(link.source)),
            "sink": link.endpoint,
            "cells": link.cells + link.hold_cells,
            "hold_cells": [{"name": name, "master": master} for name, master in zip(link.hold_cells, link.masters)],
            "length_um": round(_length(link, wiring), 3),
            "slacks": slacks,
            "state": link.state,
            "reason": link.reason,
        })
    latches = []
    for chain in chains:
        for position, junction in enumerate(chain.junctions):
            if junction is not None and junction.kind == "latch":
                latches.append({"name": junction.name, "source": chain.pieces[position].elements[-1],
                                "sink": chain.pieces[position + 1].elements[0]})
    return {
        "stage": "route",
        "top": config.top,
        "runtime_s": round(runtime, 3),
        "inputs": [{"path": str(path), "sha256": report_writer.file_digest(path)} for path in inputs],
        "chains": chain_records,
        "balance": report_writer.balance([chain.bits for chain in chains]),
        "latches": latches,
        "links": link_records,
        "excluded": [{"name": item.name, "master": item.master, "reason": item.reason} for item in design.excluded],
        "changes": {"counts": changes.counts(), "added_area_um2": round(changes.added_area(library), 5)},
        "route": route,
        "step_times_s": steps,
    }


def format_report(report):
    route = report["route"]
    lines = [f"lulua-scan route on {report['top']}, {report['runtime_s']:.1f} s"
             + (" (no-edit rerun)" if route["no_edit"] else ""), ""]
    lines.append("Inputs")
    lines += [f"  {item['sha256']}  {item['path']}" for item in report["inputs"]]
    lines.append("")
    lines.append("Chains")
    for chain in report["chains"]:
        lines.append(f"  {chain['name']:<10} {chain['scan_in']:<16} {chain['scan_out']:<16} {chain['bits']:>6}"
                     f" {len(chain['latches']):>3} latches  {' '.join(chain['groups'])}")
    balance = report["balance"]
    lines.append(f"  balance: mean {balance['mean']}, shortest {balance['shortest']}, longest {balance['longest']},"
                 f" largest deviation {balance['deviation_bits']} bits ({balance['deviation_percent']}%)")
    lines.append("")

    lines.append("Shift hold at the fast corner")
    lines.append(f"  {'':<10} {'links':>6} {'below 0':>8} {'below target':>13} {'worst ps':>9} {'TNS ps':>10}")
    for label, key in (("before", "links_before"), ("after", "links_after")):
        item = route.get(key)
        if not item:
            continue
        worst = f"{item['worst_ps']:.1f}" if item["worst_ps"] is not None else "-"
        lines.append(f"  {label:<10} {item['links']:>6} {item['below_zero']:>8} {item['below_target']:>13}"
                     f" {worst:>9} {item['total_negative_ps']:>10.1f}")
    lines.append(f"  hold target {route['hold_target_ps']} ps, setup margin {route['setup_margin_ps']} ps")
    lines.append("")

    if route["timing"]:
        lines.append("Timing by session (WNS / TNS in ps)")
        runs = [name for name in ("before", "no_edit", "round1", "round2", "recovered") if name in route["timing"]]
        lines.append("  " + f"{'session':<24}" + "".join(f"{name:>22}" for name in runs))
        for session in route["timing"][runs[0]]:
            cells = []
            for name in runs:
                item = route["timing"][name][session]
                wns = f"{item['wns_ps']:.1f}" if item["wns_ps"] is not None else "-"
                cells.append(f"{wns + ' / ' + format(item['tns_ps'], '.1f'):>22}")
            lines.append(f"  {session:<24}" + "".join(cells))
        lines.append("")

    if route["eco"]:
        lines.append("ECO route")
        for name, eco in route["eco"].items():
            if eco["detailed_route_attempts"]:
                window = " ".join(f"{value:.2f}" for value in eco["window_um"])
                lines.append(f"  {name:<10} wire {eco['wirelength_um']} um, {eco['violations']} violations,"
                             f" {len(eco['destroyed'])} nets rerouted, window {window} um"
                             f"{'' if eco['confined'] else ' (whole die)'},"
                             f" detailed route attempts {eco['detailed_route_attempts']}")
            else:
                lines.append(f"  {name:<10} no net to reroute, so no detailed route; the input's wire"
                             f" {eco['wirelength_um']:.1f} um and {eco['violations']} violations stand")
            lines.append(f"  {'':<10} session {eco['runtime_s']:.1f} s (global route {eco['global_route_s']:.1f},"
                         f" detailed route {eco['detailed_route_s']:.1f}, fill {eco['fill_s']:.1f}),"
                         f" then extraction {eco['extraction_s']:.1f} s, timing {eco['timing_s']:.1f} s")
        lines.append(f"  second round: {'yes, over the time budget' if route['second_round'] else 'no'}")
        lines.append("")

    recovery = route.get("recovery")
    if recovery:
        lines.append("Functional setup recovery (worst slack by path group, ps)")
        lines.append(f"  {'group':<20} {'reference':>10} {'before':>10} {'after':>10}")
        for name, item in recovery["groups"].items():
            cells = [item.get(key) for key in ("reference_ps", "before_ps", "after_ps")]
            lines.append(f"  {name:<20} " + " ".join(f"{value:>10.1f}" if value is not None else f"{'-':>10}"
                                                   for value in cells))
        flavors = ", ".join(f"{count} to {suffix}" for suffix, count in sorted(recovery["by_flavor"].items()))
        lines.append(f"  {recovery['swaps']} cells swapped to a faster flavor ({flavors or 'none'}),"
                     f" {recovery['undone']} swaps undone for hold, guard {recovery['guard_ps']} ps")
    hold = route.get("hold_recovery")
    if hold:
        lines.append("")
        lines.append("Functional hold recovery at the fast corner")
        worst_before = "none" if hold["worst_before_ps"] is None else f"{hold['worst_before_ps']:.1f} ps"
        worst_after = "none" if hold["worst_after_ps"] is None else f"{hold['worst_after_ps']:.1f} ps"
        lines.append(f"  failing endpoints {hold['endpoints_before']} before, {hold['endpoints_after']} after;"
                     f" worst {worst_before} before, {worst_after} after")
        lines.append(f"  {hold['swaps']} cells swapped to a slower flavor, {hold['undone']} swaps undone")
        for item in hold["cells"]:
            before = "-" if item["before_ps"] is None else f"{item['before_ps']:.1f}"
            after = "-" if item["after_ps"] is None else f"{item['after_ps']:.1f}"
            lines.append(f"  {item['instance']} {item['from']} -> {item['to']}: {item['endpoint']} {before} -> {after} ps")
        lines.append("")

    lines.append("Functional endpoints worse than the no-edit rerun")
    lines.append(f"  {route['endpoints_worse']} endpoints, links whose cells were removed: {len(route['removed_links'])}")
    for item in route["worse"]:
        lines.append(f"  {item['session']} {item['endpoint']} {item['slack_ps']} ps against {item['no_edit_ps']} ps"
                     f" ({', '.join(item['links']) or 'no edit on its path'})")
    lines.append("")

    lines.append("Changes")
    for kind, count in report["changes"]["counts"].items():
        lines.append(f"  {kind:<16} {count}")
    lines.append(f"  hold cells {route['hold_cells']}, {report['changes']['added_area_um2']} um2;"
                 f" tool area {route['tool_area_um2']} of a cap of {route['area_cap_um2']} um2")
    lines.append("")

    lines.append("Excluded sequential instances")
    lines += [f"  {item['name']} ({item['master']}): {item['reason']}" for item in report["excluded"]] or ["  none"]
    lines.append("")

    states = {}
    for link in report["links"]:
        states[link["state"]] = states.get(link["state"], 0) + 1
    lines.append("Links")
    lines.append("  " + ", ".join(f"{count} {state}" for state, count in sorted(states.items())))
    for link in report["links"]:
        slacks = link["slacks"]
        before = slacks.get("shift_fast_hold_ps_before")
        after = slacks.get("shift_fast_hold_ps_after")
        text = f"hold {before if before is not None else '-'} ps"
        if after is not None:
            text += f" -> {after} ps"
        cells = f" via {' '.join(link['cells'])}" if link["cells"] else ""
        reason = f" ({link['reason']})" if link["reason"] else ""
        lines.append(f"  {link['chain']} {link['source']} -> {link['sink']}{cells} {text} {link['state']}{reason}")
    lines.append("")
    lines.append("Step times")
    lines += [f"  {name:<18} {value:.1f}" for name, value in report["step_times_s"].items()]
    return "\n".join(lines) + "\n"
